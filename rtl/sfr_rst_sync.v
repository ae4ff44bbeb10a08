// Reset synchronizer: asserts at once, releases two edges after the input.

module sfr_rst_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // A kept cell, so synthesis cannot fold the raw reset into the release path
  // and let the board reset reach the flops around the synchronizer.
  sg13g2_mux2_1 u_cell (
    .A0(stage2),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
