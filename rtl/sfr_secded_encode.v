// SEC-DED check bits of a data word, before inversion for storage.

module sfr_secded_encode #(
  parameter DATA_BITS  = 36,
  parameter CHECK_BITS = 6
) (
  input  wire [DATA_BITS-1:0]  data,
  output wire [CHECK_BITS:0]   check
);

  // Codeword position of data bit j: the j-th integer from 3 that is not a power of two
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

  function [DATA_BITS-1:0] check_mask;
    input integer bit_index;
    integer j;
    begin
      check_mask = {DATA_BITS{1'b0}};
      for (j = 0; j < DATA_BITS; j = j + 1) begin
        if (((position(j) >> bit_index) & 1) == 1) begin
          check_mask[j] = 1'b1;
        end
      end
    end
  endfunction

  // HAMMING CHECKS
  genvar i;
  generate
    for (i = 0; i < CHECK_BITS; i = i + 1) begin : g_check
      localparam [DATA_BITS-1:0] MASK = check_mask(i);
      assign check[i] = ^(data & MASK);
    end
  endgenerate

  // OVERALL PARITY
  assign check[CHECK_BITS] = (^data) ^ (^check[CHECK_BITS-1:0]);

endmodule
