// SEC-DED correction of a data word from its syndrome and overall parity.

module sfr_secded_correct #(
  parameter DATA_BITS  = 36,
  parameter CHECK_BITS = 6
) (
  input  wire [DATA_BITS-1:0]  data,
  input  wire [CHECK_BITS-1:0] syndrome,
  input  wire                  parity,
  output wire [DATA_BITS-1:0]  corrected,
  output wire                  single,
  output wire                  double
);

  function integer position;
    input integer index;
    integer candidate;
    integer count;
    begin
      candidate = 3;
      count = 0;
      position = 3;
      while (count <= index) begin
        if ((candidate & (candidate - 1)) != 0) begin
          if (count == index) begin
            position = candidate;
          end
          count = count + 1;
        end
        candidate = candidate + 1;
      end
    end
  endfunction

  localparam integer LAST_POSITION = position(DATA_BITS - 1);

  // BIT FLIP
  genvar j;
  generate
    for (j = 0; j < DATA_BITS; j = j + 1) begin : g_flip
      localparam integer POSITION = position(j);
      assign corrected[j] = data[j] ^ (parity & (syndrome == POSITION[CHECK_BITS-1:0]));
    end
  endgenerate

  // Every syndrome up to the last data position names a data bit, a check bit or the parity bit
  wire known_position;

  assign known_position = (syndrome <= LAST_POSITION[CHECK_BITS-1:0]);
  assign single = parity & known_position;
  assign double = (parity & ~known_position) | (~parity & (syndrome != {CHECK_BITS{1'b0}}));

endmodule
