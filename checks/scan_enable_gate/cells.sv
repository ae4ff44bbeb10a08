// Empty pad and gate cells of the chip top, for the structural query only

(* blackbox *)
module sg13g2_IOPadIn (inout pad, output p2c);
endmodule

(* blackbox *)
module sg13g2_IOPadOut30mA (inout pad, input c2p);
endmodule

(* blackbox *)
module sg13g2_IOPadVdd ();
endmodule

(* blackbox *)
module sg13g2_IOPadVss ();
endmodule

(* blackbox *)
module sg13g2_IOPadIOVdd ();
endmodule

(* blackbox *)
module sg13g2_IOPadIOVss ();
endmodule

(* blackbox *)
module sg13g2_and2_1 (input A, input B, output X);
endmodule
