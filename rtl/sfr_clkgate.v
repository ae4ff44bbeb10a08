// Clock gate with a test enable for scan.

module sfr_clkgate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gclk)
  );

endmodule
