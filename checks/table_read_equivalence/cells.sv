// Empty cells and macros, for the structural query only

(* blackbox *)
module sg13g2_mux2_1 (input A0, input A1, input S, output X);
endmodule

(* blackbox *)
module sg13g2_mux2_2 (input A0, input A1, input S, output X);
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule

`define MACRO(NAME, AW, DW) \
(* blackbox *) \
module NAME ( \
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [AW-1:0] A_ADDR, input [DW-1:0] A_DIN, \
  input A_DLY, output [DW-1:0] A_DOUT, input [DW-1:0] A_BM, \
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, \
  input [AW-1:0] A_BIST_ADDR, input [DW-1:0] A_BIST_DIN, input [DW-1:0] A_BIST_BM \
); \
endmodule

`MACRO(RM_IHPSG13_1P_1024x32_c2_bm_bist, 10, 32)
`MACRO(RM_IHPSG13_1P_1024x16_c2_bm_bist, 10, 16)
`MACRO(RM_IHPSG13_1P_256x16_c2_bm_bist, 8, 16)

(* blackbox *)
module sg13g2_sdfbbp_1 (input CLK, input D, input SCD, input SCE, input SET_B, input RESET_B, output Q, output Q_N);
endmodule
