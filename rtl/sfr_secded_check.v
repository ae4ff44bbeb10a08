// SEC-DED syndrome and overall parity of a stored word.

module sfr_secded_check #(
  parameter DATA_BITS  = 36,
  parameter CHECK_BITS = 6
) (
  input  wire [DATA_BITS-1:0]  data,
  input  wire [CHECK_BITS:0]   stored_n,   // check bits as stored, inverted
  output wire [CHECK_BITS-1:0] syndrome,
  output wire                  parity
);

  wire [CHECK_BITS:0] recomputed;
  wire [CHECK_BITS:0] stored;

  assign stored = ~stored_n;

  sfr_secded_encode #(
    .DATA_BITS(DATA_BITS),
    .CHECK_BITS(CHECK_BITS)
  ) u_encode (
    .data(data),
    .check(recomputed)
  );

  assign syndrome = recomputed[CHECK_BITS-1:0] ^ stored[CHECK_BITS-1:0];
  // Overall parity of the received word, sharing the data tree of the recomputed overall bit
  assign parity = recomputed[CHECK_BITS] ^ stored[CHECK_BITS] ^ (^syndrome);

endmodule
