// The table macro here has one memory shared by two output registers: A_DOUT from the read enable
// as wired, and a second register whose BIST read enable is held at 1. Writes do not depend on the
// read enable, so the stored word is the same for both and is left free at each read.
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);

  (* anyseq *) wire [15:0] stored;
  reg  [15:0] dout;
  reg  [15:0] dout_read_always;

  wire        men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire        ren_read_always = A_BIST_EN ? 1'b1 : A_REN;
  wire [15:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [15:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [15:0] written = (stored & ~mask) | (din & mask);

  reg started = 1'b0;
  always @(posedge A_CLK) started <= 1'b1;
  always @* if (!started) assume (dout_read_always == dout);

  // WRITE-THROUGH AND READ
  always @(posedge A_CLK) begin
    if (men && wen) begin
      if (ren) dout <= written;
      if (ren_read_always) dout_read_always <= written;
    end else if (men) begin
      if (ren) dout <= stored;
      if (ren_read_always) dout_read_always <= stored;
    end
  end

  assign A_DOUT = dout;
endmodule

// The capture register behind the gate loads on the gate's enable, which is what is checked
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK;
endmodule

module table_read_miter #(
  parameter LOAD_STAGE = 0
) (
  input          clk,
  input          rst_core_n,
  input          scan_en,
  input          bist_start,
  input  [1:0]   slot,
  input  [3:0]   lookup_request,
  input  [31:0]  lookup_address,
  input  [3:0]   lookup_tag,
  input  [3:0]   healthy,
  input  [3:0]   has_credit,
  input          table_req,
  input          table_write,
  input  [7:0]   table_addr,
  input  [3:0]   table_wdata,
  input  [1:0]   inject_table,
  input  [127:0] bank_dout_lo,
  input  [63:0]  bank_dout_hi
);

  wire        active, bist_running, bist_finished, func_hold;
  wire [8:0]  bist_done, bist_fail, bist_en, bist_men, bist_wen, bist_ren;
  wire [9:0]  bist_addr;
  wire [31:0] bist_din_wide;
  wire [15:0] table_dout;
  wire [3:0]  lookup_taken, result_valid;
  wire        result_tag, result_ok, table_done, inject_table_done, table_single, table_double;
  wire [1:0]  result_port;
  wire [9:0]  table_rdata;

  sfr_mbist u_mbist (
    .clk_core(clk), .rst_core_n(rst_core_n), .bist_start(bist_start), .active(active),
    .bist_running(bist_running), .bist_done(bist_done), .bist_fail(bist_fail),
    .bist_finished(bist_finished), .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen),
    .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_din_wide(bist_din_wide), .func_hold(func_hold),
    .bank_dout_lo(bank_dout_lo), .bank_dout_hi(bank_dout_hi), .table_dout(table_dout));

  sfr_route u_route (
    .clk_core(clk), .rst_core_n(rst_core_n), .scan_en(scan_en), .slot(slot), .hold(func_hold),
    .lookup_request(lookup_request), .lookup_address(lookup_address), .lookup_tag(lookup_tag),
    .lookup_taken(lookup_taken), .result_valid(result_valid), .result_tag(result_tag),
    .result_ok(result_ok), .result_port(result_port), .healthy(healthy), .has_credit(has_credit),
    .table_req(table_req), .table_write(table_write), .table_addr(table_addr),
    .table_wdata(table_wdata), .table_done(table_done), .table_rdata(table_rdata),
    .inject_table(inject_table), .inject_table_done(inject_table_done),
    .table_single(table_single), .table_double(table_double), .bist_en(bist_en[8]),
    .bist_men(bist_men[8]), .bist_wen(bist_wen[8]), .bist_ren(bist_ren[8]),
    .bist_addr(bist_addr[7:0]), .bist_din(bist_din_wide[15:0]), .table_dout(table_dout));

  // FUNCTIONAL USE
  // Scan enable stays low outside scan test. Reset is asserted first and is free afterwards.
  reg first = 1'b1;
  always @(posedge clk) first <= 1'b0;
  always @* begin
    assume (!scan_en);
    if (first) assume (!rst_core_n);
  end

  // CAPTURES
  // Both registers that read the macro's output must load the same word from either register.
  // LOAD_STAGE 1 moves the BIST compare a cycle late, which must fail.
  wire [15:0] dout_read_always = u_route.u_ram_table.u_sram.dout_read_always;
  wire        bist_loads = u_mbist.table_valid_pipe[LOAD_STAGE];
  wire        route_loads = u_route.stage2_read | scan_en;

  always @* begin
    if (!first && rst_core_n && bist_loads) assert (table_dout == dout_read_always);
    if (!first && rst_core_n && route_loads) assert (table_dout == dout_read_always);
  end
endmodule
