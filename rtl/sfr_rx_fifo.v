// Receive word FIFO of sixteen entries, one clock gate per entry.

module sfr_rx_fifo #(
  parameter WIDTH = 40
) (
  input  wire             clk_core,
  input  wire             rst_core_n,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head,
  output wire             empty,
  output wire             full
);

  reg [3:0] write_pointer;
  reg [3:0] read_pointer;
  reg [4:0] count;

  // ENTRIES
  wire [16*WIDTH-1:0] entries;

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : g_entry
      wire entry_clk;
      reg [WIDTH-1:0] entry;

      sfr_clkgate u_gate (
        .clk(clk_core),
        .enable(push & (write_pointer == e)),
        .test_enable(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          entry <= {WIDTH{1'b0}};
        end else begin
          entry <= push_data;
        end
      end

      assign entries[WIDTH*e +: WIDTH] = entry;
    end
  endgenerate

  // POINTERS
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  assign head = entries[WIDTH*read_pointer +: WIDTH];
  assign empty = (count == 5'd0);
  assign full = count[4];

endmodule
