// Quarantine table of one receive port: one bit for each of the 256 source addresses.

module sfr_quarantine (
  input  wire       clk_core,
  input  wire       rst_core_n,
  input  wire       scan_en,
  input  wire       lookup,            // read the bit of lookup_source in this cycle
  input  wire [7:0] lookup_source,
  output reg        hit,               // bit of the looked-up source, the cycle after lookup
  input  wire       set_request,       // babbling source found
  input  wire [7:0] set_source,
  input  wire       register_write,
  input  wire       register_value,
  input  wire [7:0] register_source,
  output reg        selected_bit,
  output reg        any
);

  // WRITE PORT
  // A register write takes the port, and a source found in the same cycle is written in the next one
  reg       set_pending;
  reg [7:0] pending_source;

  wire       write;
  wire       write_value;
  wire [7:0] write_source;
  wire       set_now;

  assign set_now = set_request | set_pending;
  assign write = register_write | set_now;
  assign write_value = register_write ? register_value : 1'b1;
  assign write_source = register_write ? register_source : (set_pending ? pending_source : set_source);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      set_pending <= 1'b0;
      pending_source <= 8'd0;
    end else begin
      if (register_write && set_request) begin
        set_pending <= 1'b1;
        pending_source <= set_source;
      end else if (!register_write) begin
        set_pending <= 1'b0;
      end
    end
  end

  // TABLE
  wire [255:0] table_bits;

  genvar w;
  generate
    for (w = 0; w < 32; w = w + 1) begin : g_word
      wire word_clk;
      reg [7:0] bits;

      sfr_clkgate u_gate (
        .clk(clk_core),
        .enable(write & (write_source[7:3] == w)),
        .test_enable(scan_en),
        .gclk(word_clk)
      );

      wire [7:0] next_bits;
      genvar i;

      for (i = 0; i < 8; i = i + 1) begin : g_bit
        assign next_bits[i] = (write_source[2:0] == i) ? write_value : bits[i];
      end

      always @(posedge word_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          bits <= 8'd0;
        end else begin
          bits <= next_bits;
        end
      end

      assign table_bits[8*w +: 8] = bits;
    end
  endgenerate

  // READ
  // One 256-to-1 multiplexer serves both the packet screen and the register read-out
  reg  [7:0] selected_source;
  wire [7:0] read_source;
  wire       read_bit;

  assign read_source = lookup ? lookup_source : selected_source;
  assign read_bit = table_bits[read_source];

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      selected_source <= 8'd0;
      hit <= 1'b0;
      selected_bit <= 1'b0;
      any <= 1'b0;
    end else begin
      if (register_write) begin
        selected_source <= register_source;
      end
      hit <= read_bit;
      if (!lookup) begin
        selected_bit <= read_bit;
      end
      any <= (table_bits != 256'd0);
    end
  end

endmodule
