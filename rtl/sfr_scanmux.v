// Output pad multiplexer that shows a scan chain's output in test mode.

module sfr_scanmux (
  input  wire functional,
  input  wire scan_out,
  input  wire test_mode,
  output wire pad_out
);

  sg13g2_mux2_1 u_cell (
    .A0(functional),
    .A1(scan_out),
    .S(test_mode),
    .X(pad_out)
  );

endmodule
