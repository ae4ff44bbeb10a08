// Bond pad of the pad ring, a layout cell that the kit ships without a simulation model.

module bondpad_70x70 (
  inout wire pad
);

endmodule
