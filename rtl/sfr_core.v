// Switch core: clocks and resets, four ports, route, queue manager, buffer and the register side.

module sfr_core #(
  parameter TOKEN_BUCKETS = 2
) (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [31:0] rx_data,
  input  wire [3:0]  rx_k,
  output wire [31:0] tx_data,
  output wire [3:0]  tx_k,
  output wire        clk_port_fwd,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso
);

  localparam TB = TOKEN_BUCKETS;

  // CLOCKS AND RESETS
  wire clk_port;
  wire clk_spi;
  wire port_phase;
  wire rst_core_n;
  wire rst_port_n;
  wire rst_spi_n;
  wire port_ready;

  sfr_clkrst u_clkrst (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .clk_port(clk_port),
    .port_phase(port_phase),
    .clk_spi(clk_spi),
    .rst_core_n(rst_core_n),
    .rst_port_n(rst_port_n),
    .port_ready(port_ready),
    .rst_spi_n(rst_spi_n)
  );

  assign clk_port_fwd = clk_port;

  // REGISTER PORT
  wire        reg_req;
  wire        reg_write;
  wire [6:0]  reg_addr;
  wire [15:0] reg_wdata;
  wire        reg_done;
  wire [15:0] reg_rdata;

  sfr_spi u_spi (
    .clk_spi(clk_spi),
    .rst_spi_n(rst_spi_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata)
  );

  wire [3:0]        port_in_service;
  wire [3:0]        police_en;
  wire [63:0]       rate;
  wire [31:0]       depth;
  wire [63:0]       max_len;
  wire [4*TB*9-1:0] bucket_src;
  wire [4*TB-1:0]   bucket_write;
  wire [1:0]        inject_buffer;
  wire [1:0]        inject_table;
  wire              bist_start;
  wire [3:0]        quarantine_write;
  wire              quarantine_value;
  wire [7:0]        quarantine_source;
  wire              table_req;
  wire              table_write;
  wire [7:0]        table_addr;
  wire [3:0]        table_wdata;
  wire [13:0]       counter_clear;
  wire              inject_buffer_done;
  wire              inject_table_done;
  wire              table_done;
  wire [9:0]        table_rdata;
  wire [3:0]        link_up;
  wire [3:0]        lane_up;
  wire [3:0]        waiting_link;
  wire              queues_empty;
  wire              no_open_packets;
  wire              bist_running;
  wire [8:0]        bist_done;
  wire [8:0]        bist_fail;
  wire [3:0]        quarantine_bit;
  wire [3:0]        quarantine_any;
  wire [63:0]       errors;
  wire [63:0]       drops;
  wire [15:0]       table_ecc;
  wire [15:0]       buffer_ecc;
  wire [15:0]       bist_drops;

  sfr_regs #(
    .TOKEN_BUCKETS(TB)
  ) u_regs (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .port_in_service(port_in_service),
    .police_en(police_en),
    .rate(rate),
    .depth(depth),
    .max_len(max_len),
    .bucket_src(bucket_src),
    .bucket_write(bucket_write),
    .inject_buffer(inject_buffer),
    .inject_table(inject_table),
    .bist_start(bist_start),
    .quarantine_write(quarantine_write),
    .quarantine_value(quarantine_value),
    .quarantine_source(quarantine_source),
    .table_req(table_req),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .counter_clear(counter_clear),
    .inject_buffer_done(inject_buffer_done),
    .inject_table_done(inject_table_done),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .link_up(lane_up),
    .waiting_link(waiting_link),
    .queues_empty(queues_empty),
    .no_open_packets(no_open_packets),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .quarantine_bit(quarantine_bit),
    .quarantine_any(quarantine_any),
    .errors(errors),
    .drops(drops),
    .table_ecc(table_ecc),
    .buffer_ecc(buffer_ecc),
    .bist_drops(bist_drops)
  );

  // HEALTH COUNTERS
  wire [3:0] port_error;
  wire [3:0] port_drop;
  wire       table_single;
  wire       table_double;
  wire       buffer_single;
  wire       buffer_double;
  wire       bist_drop;

  sfr_health u_health (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .counter_clear(counter_clear),
    .port_error(port_error),
    .port_drop(port_drop),
    .table_single(table_single),
    .table_double(table_double),
    .buffer_single(buffer_single),
    .buffer_double(buffer_double),
    .bist_drop(bist_drop),
    .errors(errors),
    .drops(drops),
    .table_ecc(table_ecc),
    .buffer_ecc(buffer_ecc),
    .bist_drops(bist_drops)
  );

  // MEMORY BIST
  wire         active;
  wire         bist_finished;
  wire [8:0]   bist_en;
  wire [8:0]   bist_men;
  wire [8:0]   bist_wen;
  wire [8:0]   bist_ren;
  wire [9:0]   bist_addr;
  wire [31:0]  bist_din_wide;
  wire         func_hold;
  wire [127:0] bank_dout_lo;
  wire [63:0]  bank_dout_hi;
  wire [15:0]  table_dout;

  sfr_mbist u_mbist (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .bist_start(bist_start),
    .active(active),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_finished(bist_finished),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din_wide(bist_din_wide),
    .func_hold(func_hold),
    .bank_dout_lo(bank_dout_lo),
    .bank_dout_hi(bank_dout_hi),
    .table_dout(table_dout)
  );

  // BUFFER
  wire [2:0]   slot;
  wire         write_enable;
  wire [11:0]  write_address;
  wire [171:0] write_words;
  wire         read_enable;
  wire [11:0]  read_address;
  wire         read_valid;
  wire [1:0]   read_port;
  wire [35:0]  read_data;
  wire [5:0]   read_syndrome;
  wire         read_parity;

  sfr_buffer u_buffer (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .slot(slot),
    .func_hold(func_hold),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_words(write_words),
    .read_enable(read_enable),
    .read_address(read_address),
    .inject(inject_buffer),
    .inject_done(inject_buffer_done),
    .read_valid(read_valid),
    .read_port(read_port),
    .read_data(read_data),
    .read_syndrome(read_syndrome),
    .read_parity(read_parity),
    .bist_en(bist_en[7:0]),
    .bist_men(bist_men[7:0]),
    .bist_wen(bist_wen[7:0]),
    .bist_ren(bist_ren[7:0]),
    .bist_addr(bist_addr),
    .bist_din(bist_din_wide),
    .bank_dout_lo(bank_dout_lo),
    .bank_dout_hi(bank_dout_hi)
  );

  // QUEUE MANAGER
  wire [3:0]  word_valid;
  wire [3:0]  word_first;
  wire [3:0]  word_last;
  wire [7:0]  word_output;
  wire [3:0]  write_accept;
  wire [23:0] reserve;
  wire [3:0]  credit_want;
  wire [3:0]  credit_grant;
  wire [3:0]  read_ready;
  wire [3:0]  read_end;
  wire [3:0]  read_grant;
  wire        writers_idle;

  sfr_queue u_queue (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .slot(slot),
    .hold(func_hold),
    .rebuild(bist_finished),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_last(word_last),
    .word_output(word_output),
    .write_accept(write_accept),
    .reserve(reserve),
    .credit_want(credit_want),
    .credit_grant(credit_grant),
    .read_ready(read_ready),
    .read_end(read_end),
    .read_grant(read_grant),
    .write_enable(write_enable),
    .write_address(write_address),
    .read_enable(read_enable),
    .read_address(read_address),
    .queues_empty(queues_empty),
    .writers_idle(writers_idle)
  );

  // ROUTE
  wire [3:0]  lookup_request;
  wire [31:0] lookup_address;
  wire [7:0]  lookup_tag;
  wire [3:0]  lookup_taken;
  wire [3:0]  result_valid;
  wire [1:0]  result_tag;
  wire        result_ok;
  wire [1:0]  result_port;
  wire [3:0]  healthy;
  wire [3:0]  has_credit;

  wire [3:0] in_service;

  // Ports count as out of service until the port domain is out of reset
  assign in_service = port_in_service & {4{port_ready}};
  assign healthy = link_up & in_service;

  sfr_route u_route (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .slot(slot[1:0]),
    .hold(func_hold),
    .lookup_request(lookup_request),
    .lookup_address(lookup_address),
    .lookup_tag(lookup_tag),
    .lookup_taken(lookup_taken),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_ok(result_ok),
    .result_port(result_port),
    .healthy(healthy),
    .has_credit(has_credit),
    .table_req(table_req),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .inject_table(inject_table),
    .inject_table_done(inject_table_done),
    .table_single(table_single),
    .table_double(table_double),
    .bist_en(bist_en[8]),
    .bist_men(bist_men[8]),
    .bist_wen(bist_wen[8]),
    .bist_ren(bist_ren[8]),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din_wide[15:0]),
    .table_dout(table_dout)
  );

  // PORTS
  wire [3:0]  link_reset;
  wire [3:0]  restart;
  wire [3:0]  credit_received;
  wire [3:0]  rx_idle;
  wire [3:0]  rx_error;
  wire [3:0]  rx_drop;
  wire [3:0]  rx_bist_drop;
  wire [3:0]  tx_error;
  wire [3:0]  tx_drop;
  wire [3:0]  tx_single;
  wire [3:0]  tx_double;
  wire [31:0] tx_functional;

  // PORT 0
  sfr_port_rx #(
    .PORT(0),
    .TOKEN_BUCKETS(TB)
  ) u_rx0 (
    .clk_core(clk_core),
    .clk_port(clk_port),
    .rst_core_n(rst_core_n),
    .rst_port_n(rst_port_n),
    .scan_en(scan_en),
    .port_phase(port_phase),
    .slot(slot[1:0]),
    .pad_data(rx_data[7:0]),
    .pad_k(rx_k[0]),
    .in_service(in_service[0]),
    .police_enable(police_en[0]),
    .rate(rate[15:0]),
    .depth(depth[7:0]),
    .max_len(max_len[15:0]),
    .bucket_source(bucket_src[9*TB*0 +: 9*TB]),
    .bucket_write(bucket_write[TB*0 +: TB]),
    .quarantine_write(quarantine_write[0]),
    .quarantine_value(quarantine_value),
    .quarantine_source(quarantine_source),
    .quarantine_bit(quarantine_bit[0]),
    .quarantine_any(quarantine_any[0]),
    .bist_active(active),
    .bist_finished(bist_finished),
    .lookup_request(lookup_request[0]),
    .lookup_address(lookup_address[7:0]),
    .lookup_tag(lookup_tag[1:0]),
    .lookup_taken(lookup_taken[0]),
    .result_valid(result_valid[0]),
    .result_tag(result_tag),
    .result_ok(result_ok),
    .result_port(result_port),
    .word_valid(word_valid[0]),
    .word_first(word_first[0]),
    .word_last(word_last[0]),
    .word_output(word_output[1:0]),
    .word_data(write_words[42:0]),
    .write_accept(write_accept[0]),
    .reserve(reserve[5:0]),
    .credit_want(credit_want[0]),
    .credit_grant(credit_grant[0]),
    .link_up(link_up[0]),
    .lane_up(lane_up[0]),
    .link_reset(link_reset[0]),
    .restart(restart[0]),
    .credit_received(credit_received[0]),
    .waiting_link(waiting_link[0]),
    .idle(rx_idle[0]),
    .port_error(rx_error[0]),
    .port_drop(rx_drop[0]),
    .bist_drop(rx_bist_drop[0])
  );

  sfr_port_tx u_tx0 (
    .clk_core(clk_core),
    .clk_port(clk_port),
    .rst_core_n(rst_core_n),
    .rst_port_n(rst_port_n),
    .port_phase(port_phase),
    .pad_data(tx_functional[7:0]),
    .pad_k(tx_k[0]),
    .in_service(in_service[0]),
    .link_up(link_up[0]),
    .link_reset(link_reset[0]),
    .restart(restart[0]),
    .credit_received(credit_received[0]),
    .credit_grant(credit_grant[0]),
    .read_ready(read_ready[0]),
    .read_grant(read_grant[0]),
    .read_end(read_end[0]),
    .read_valid(read_valid & (read_port == 2'd0)),
    .read_data(read_data),
    .read_syndrome(read_syndrome),
    .read_parity(read_parity),
    .has_credit(has_credit[0]),
    .buffer_single(tx_single[0]),
    .buffer_double(tx_double[0]),
    .port_error(tx_error[0]),
    .port_drop(tx_drop[0])
  );

  // PORT 1
  sfr_port_rx #(
    .PORT(1),
    .TOKEN_BUCKETS(TB)
  ) u_rx1 (
    .clk_core(clk_core),
    .clk_port(clk_port),
    .rst_core_n(rst_core_n),
    .rst_port_n(rst_port_n),
    .scan_en(scan_en),
    .port_phase(port_phase),
    .slot(slot[1:0]),
    .pad_data(rx_data[15:8]),
    .pad_k(rx_k[1]),
    .in_service(in_service[1]),
    .police_enable(police_en[1]),
    .rate(rate[31:16]),
    .depth(depth[15:8]),
    .max_len(max_len[31:16]),
    .bucket_source(bucket_src[9*TB*1 +: 9*TB]),
    .bucket_write(bucket_write[TB*1 +: TB]),
    .quarantine_write(quarantine_write[1]),
    .quarantine_value(quarantine_value),
    .quarantine_source(quarantine_source),
    .quarantine_bit(quarantine_bit[1]),
    .quarantine_any(quarantine_any[1]),
    .bist_active(active),
    .bist_finished(bist_finished),
    .lookup_request(lookup_request[1]),
    .lookup_address(lookup_address[15:8]),
    .lookup_tag(lookup_tag[3:2]),
    .lookup_taken(lookup_taken[1]),
    .result_valid(result_valid[1]),
    .result_tag(result_tag),
    .result_ok(result_ok),
    .result_port(result_port),
    .word_valid(word_valid[1]),
    .word_first(word_first[1]),
    .word_last(word_last[1]),
    .word_output(word_output[3:2]),
    .word_data(write_words[85:43]),
    .write_accept(write_accept[1]),
    .reserve(reserve[11:6]),
    .credit_want(credit_want[1]),
    .credit_grant(credit_grant[1]),
    .link_up(link_up[1]),
    .lane_up(lane_up[1]),
    .link_reset(link_reset[1]),
    .restart(restart[1]),
    .credit_received(credit_received[1]),
    .waiting_link(waiting_link[1]),
    .idle(rx_idle[1]),
    .port_error(rx_error[1]),
    .port_drop(rx_drop[1]),
    .bist_drop(rx_bist_drop[1])
  );

  sfr_port_tx u_tx1 (
    .clk_core(clk_core),
    .clk_port(clk_port),
    .rst_core_n(rst_core_n),
    .rst_port_n(rst_port_n),
    .port_phase(port_phase),
    .pad_data(tx_functional[15:8]),
    .pad_k(tx_k[1]),
    .in_service(in_service[1]),
    .link_up(link_up[1]),
    .link_reset(link_reset[1]),
    .restart(restart[1]),
    .credit_received(credit_received[1]),
    .credit_grant(credit_grant[1]),
    .read_ready(read_ready[1]),
    .read_grant(read_grant[1]),
    .read_end(read_end[1]),
    .read_valid(read_valid & (read_port == 2'd1)),
    .read_data(read_data),
    .read_syndrome(read_syndrome),
    .read_parity(read_parity),
    .has_credit(has_credit[1]),
    .buffer_single(tx_single[1]),
    .buffer_double(tx_double[1]),
    .port_error(tx_error[1]),
    .port_drop(tx_drop[1])
  );

  // PORT 2
  sfr_port_rx #(
    .PORT(2),
    .TOKEN_BUCKETS(TB)
  ) u_rx2 (
    .clk_core(clk_core),
    .clk_port(clk_port),
    .rst_core_n(rst_core_n),
    .rst_port_n(rst_port_n),
    .scan_en(scan_en),
    .port_phase(port_phase),
    .slot(slot[1:0]),
    .pad_data(rx_data[23:16]),
    .pad_k(rx_k[2]),
    .in_service(in_service[2]),
    .police_enable(police_en[2]),
    .rate(rate[47:32]),
    .depth(depth[23:16]),
    .max_len(max_len[47:32]),
    .bucket_source(bucket_src[9*TB*2 +: 9*TB]),
    .bucket_write(bucket_write[TB*2 +: TB]),
    .quarantine_write(quarantine_write[2]),
    .quarantine_value(quarantine_value),
    .quarantine_source(quarantine_source),
    .quarantine_bit(quarantine_bit[2]),
    .quarantine_any(quarantine_any[2]),
    .bist_active(active),
    .bist_finished(bist_finished),
    .lookup_request(lookup_request[2]),
    .lookup_address(lookup_address[23:16]),
    .lookup_tag(lookup_tag[5:4]),
    .lookup_taken(lookup_taken[2]),
    .result_valid(result_valid[2]),
    .result_tag(result_tag),
    .result_ok(result_ok),
    .result_port(result_port),
    .word_valid(word_valid[2]),
    .word_first(word_first[2]),
    .word_last(word_last[2]),
    .word_output(word_output[5:4]),
    .word_data(write_words[128:86]),
    .write_accept(write_accept[2]),
    .reserve(reserve[17:12]),
    .credit_want(credit_want[2]),
    .credit_grant(credit_grant[2]),
    .link_up(link_up[2]),
    .lane_up(lane_up[2]),
    .link_reset(link_reset[2]),
    .restart(restart[2]),
    .credit_received(credit_received[2]),
    .waiting_link(waiting_link[2]),
    .idle(rx_idle[2]),
    .port_error(rx_error[2]),
    .port_drop(rx_drop[2]),
    .bist_drop(rx_bist_drop[2])
  );

  sfr_port_tx u_tx2 (
    .clk_core(clk_core),
    .clk_port(clk_port),
    .rst_core_n(rst_core_n),
    .rst_port_n(rst_port_n),
    .port_phase(port_phase),
    .pad_data(tx_functional[23:16]),
    .pad_k(tx_k[2]),
    .in_service(in_service[2]),
    .link_up(link_up[2]),
    .link_reset(link_reset[2]),
    .restart(restart[2]),
    .credit_received(credit_received[2]),
    .credit_grant(credit_grant[2]),
    .read_ready(read_ready[2]),
    .read_grant(read_grant[2]),
    .read_end(read_end[2]),
    .read_valid(read_valid & (read_port == 2'd2)),
    .read_data(read_data),
    .read_syndrome(read_syndrome),
    .read_parity(read_parity),
    .has_credit(has_credit[2]),
    .buffer_single(tx_single[2]),
    .buffer_double(tx_double[2]),
    .port_error(tx_error[2]),
    .port_drop(tx_drop[2])
  );

  // PORT 3
  sfr_port_rx #(
    .PORT(3),
    .TOKEN_BUCKETS(TB)
  ) u_rx3 (
    .clk_core(clk_core),
    .clk_port(clk_port),
    .rst_core_n(rst_core_n),
    .rst_port_n(rst_port_n),
    .scan_en(scan_en),
    .port_phase(port_phase),
    .slot(slot[1:0]),
    .pad_data(rx_data[31:24]),
    .pad_k(rx_k[3]),
    .in_service(in_service[3]),
    .police_enable(police_en[3]),
    .rate(rate[63:48]),
    .depth(depth[31:24]),
    .max_len(max_len[63:48]),
    .bucket_source(bucket_src[9*TB*3 +: 9*TB]),
    .bucket_write(bucket_write[TB*3 +: TB]),
    .quarantine_write(quarantine_write[3]),
    .quarantine_value(quarantine_value),
    .quarantine_source(quarantine_source),
    .quarantine_bit(quarantine_bit[3]),
    .quarantine_any(quarantine_any[3]),
    .bist_active(active),
    .bist_finished(bist_finished),
    .lookup_request(lookup_request[3]),
    .lookup_address(lookup_address[31:24]),
    .lookup_tag(lookup_tag[7:6]),
    .lookup_taken(lookup_taken[3]),
    .result_valid(result_valid[3]),
    .result_tag(result_tag),
    .result_ok(result_ok),
    .result_port(result_port),
    .word_valid(word_valid[3]),
    .word_first(word_first[3]),
    .word_last(word_last[3]),
    .word_output(word_output[7:6]),
    .word_data(write_words[171:129]),
    .write_accept(write_accept[3]),
    .reserve(reserve[23:18]),
    .credit_want(credit_want[3]),
    .credit_grant(credit_grant[3]),
    .link_up(link_up[3]),
    .lane_up(lane_up[3]),
    .link_reset(link_reset[3]),
    .restart(restart[3]),
    .credit_received(credit_received[3]),
    .waiting_link(waiting_link[3]),
    .idle(rx_idle[3]),
    .port_error(rx_error[3]),
    .port_drop(rx_drop[3]),
    .bist_drop(rx_bist_drop[3])
  );

  sfr_port_tx u_tx3 (
    .clk_core(clk_core),
    .clk_port(clk_port),
    .rst_core_n(rst_core_n),
    .rst_port_n(rst_port_n),
    .port_phase(port_phase),
    .pad_data(tx_functional[31:24]),
    .pad_k(tx_k[3]),
    .in_service(in_service[3]),
    .link_up(link_up[3]),
    .link_reset(link_reset[3]),
    .restart(restart[3]),
    .credit_received(credit_received[3]),
    .credit_grant(credit_grant[3]),
    .read_ready(read_ready[3]),
    .read_grant(read_grant[3]),
    .read_end(read_end[3]),
    .read_valid(read_valid & (read_port == 2'd3)),
    .read_data(read_data),
    .read_syndrome(read_syndrome),
    .read_parity(read_parity),
    .has_credit(has_credit[3]),
    .buffer_single(tx_single[3]),
    .buffer_double(tx_double[3]),
    .port_error(tx_error[3]),
    .port_drop(tx_drop[3])
  );

  // EVENT MERGE
  // A receive and a transmit event of one port in the same cycle are counted one cycle apart
  reg [3:0] error_pending;
  reg [3:0] drop_pending;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      error_pending <= 4'd0;
      drop_pending <= 4'd0;
    end else begin
      error_pending <= (rx_error & tx_error) | (error_pending & (rx_error | tx_error));
      drop_pending <= (rx_drop & tx_drop) | (drop_pending & (rx_drop | tx_drop));
    end
  end

  assign port_error = rx_error | tx_error | error_pending;
  assign port_drop = rx_drop | tx_drop | drop_pending;
  assign buffer_single = tx_single != 4'd0;
  assign buffer_double = tx_double != 4'd0;
  assign bist_drop = rx_bist_drop != 4'd0;
  assign no_open_packets = writers_idle & (rx_idle == 4'hF);

  // SCAN OUTPUTS
  // Chain i leaves on the low four data pins of each port; the stitch script connects scan_out
  sfr_scanmux u_scan_mux0 (
    .functional(tx_functional[0]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[0])
  );

  sfr_scanmux u_scan_mux1 (
    .functional(tx_functional[1]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[1])
  );

  sfr_scanmux u_scan_mux2 (
    .functional(tx_functional[2]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[2])
  );

  sfr_scanmux u_scan_mux3 (
    .functional(tx_functional[3]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[3])
  );

  sfr_scanmux u_scan_mux4 (
    .functional(tx_functional[8]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[8])
  );

  sfr_scanmux u_scan_mux5 (
    .functional(tx_functional[9]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[9])
  );

  sfr_scanmux u_scan_mux6 (
    .functional(tx_functional[10]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[10])
  );

  sfr_scanmux u_scan_mux7 (
    .functional(tx_functional[11]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[11])
  );

  sfr_scanmux u_scan_mux8 (
    .functional(tx_functional[16]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[16])
  );

  sfr_scanmux u_scan_mux9 (
    .functional(tx_functional[17]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[17])
  );

  sfr_scanmux u_scan_mux10 (
    .functional(tx_functional[18]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[18])
  );

  sfr_scanmux u_scan_mux11 (
    .functional(tx_functional[19]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[19])
  );

  sfr_scanmux u_scan_mux12 (
    .functional(tx_functional[24]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[24])
  );

  sfr_scanmux u_scan_mux13 (
    .functional(tx_functional[25]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[25])
  );

  sfr_scanmux u_scan_mux14 (
    .functional(tx_functional[26]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[26])
  );

  sfr_scanmux u_scan_mux15 (
    .functional(tx_functional[27]),
    .scan_out(1'b0),
    .test_mode(test_mode),
    .pad_out(tx_data[27])
  );

  assign tx_data[7:4] = tx_functional[7:4];
  assign tx_data[15:12] = tx_functional[15:12];
  assign tx_data[23:20] = tx_functional[23:20];
  assign tx_data[31:28] = tx_functional[31:28];

endmodule
