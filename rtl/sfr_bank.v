// One buffer bank: a 32-bit and a 16-bit macro with their read capture registers.

module sfr_bank (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        scan_en,
  input  wire        men,
  input  wire        wen,
  input  wire        ren,
  input  wire [9:0]  addr,
  input  wire [42:0] din,
  input  wire        capture_enable,   // a read of this bank is at the macro in this cycle
  output wire [42:0] dout,
  output wire [31:0] macro_dout_lo,
  output wire [15:0] macro_dout_hi,
  input  wire        bist_en_lo,
  input  wire        bist_men_lo,
  input  wire        bist_wen_lo,
  input  wire        bist_ren_lo,
  input  wire        bist_en_hi,
  input  wire        bist_men_hi,
  input  wire        bist_wen_hi,
  input  wire        bist_ren_hi,
  input  wire [9:0]  bist_addr,
  input  wire [31:0] bist_din
);

  // MACROS
  wire [31:0] ram_lo_dout;
  wire [15:0] ram_hi_dout;

  sfr_sram_1024x32 u_ram_lo (
    .clk(clk_core),
    .men(men),
    .wen(wen),
    .ren(ren),
    .addr(addr),
    .din(din[31:0]),
    .dout(ram_lo_dout),
    .bist_en(bist_en_lo),
    .bist_men(bist_men_lo),
    .bist_wen(bist_wen_lo),
    .bist_ren(bist_ren_lo),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  sfr_sram_1024x16 u_ram_hi (
    .clk(clk_core),
    .men(men),
    .wen(wen),
    .ren(ren),
    .addr(addr),
    .din({5'b00000, din[42:32]}),
    .dout(ram_hi_dout),
    .bist_en(bist_en_hi),
    .bist_men(bist_men_hi),
    .bist_wen(bist_wen_hi),
    .bist_ren(bist_ren_hi),
    .bist_addr(bist_addr),
    .bist_din(bist_din[15:0])
  );

  assign macro_dout_lo = ram_lo_dout;
  assign macro_dout_hi = ram_hi_dout;

  // READ CAPTURE
  // The macro output arrives late in the cycle, so the capture flops take it straight from the pins and the
  // read enable acts through the clock gate.
  wire capture_clk;

  sfr_clkgate u_capture_gate (
    .clk(clk_core),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  reg [31:0] capture_lo;
  reg [10:0] capture_hi;

  always @(posedge capture_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_lo <= 32'd0;
      capture_hi <= 11'd0;
    end else begin
      capture_lo <= ram_lo_dout;
      capture_hi <= ram_hi_dout[10:0];
    end
  end

  assign dout = {capture_hi, capture_lo};

endmodule
