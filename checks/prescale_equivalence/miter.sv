module prescale_miter #(
  parameter TOKEN_BUCKETS = 2
) (
  input wire                       clk_core,
  input wire                       rst_core_n,
  input wire                       police_enable,
  input wire [15:0]                rate,
  input wire [7:0]                 depth,
  input wire [9*TOKEN_BUCKETS-1:0] bucket_source,
  input wire [TOKEN_BUCKETS-1:0]   bucket_write,
  input wire                       check,
  input wire [7:0]                 source,
  input wire                       quarantined
);

  wire [2:0] reference_out;
  wire [2:0] mutant_out;

  sfr_policer_reference u_reference (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .police_enable(police_enable),
    .rate(rate),
    .depth(depth),
    .bucket_source(bucket_source),
    .bucket_write(bucket_write),
    .check(check),
    .source(source),
    .quarantined(quarantined),
    .verdict_valid(reference_out[0]),
    .drop_unassigned(reference_out[1]),
    .drop_empty(reference_out[2])
  );

  sfr_policer_mutant u_mutant (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .police_enable(police_enable),
    .rate(rate),
    .depth(depth),
    .bucket_source(bucket_source),
    .bucket_write(bucket_write),
    .check(check),
    .source(source),
    .quarantined(quarantined),
    .verdict_valid(mutant_out[0]),
    .drop_unassigned(mutant_out[1]),
    .drop_empty(mutant_out[2])
  );

  // Reset is assumed in the first step only, and is a free input after it
  reg first = 1'b1;

  always @(posedge clk_core) begin
    first <= 1'b0;
  end

  always @(*) begin
    if (first) begin
      assume (!rst_core_n);
    end
    assert (reference_out == mutant_out);
  end

endmodule
