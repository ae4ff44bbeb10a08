`timescale 1ns/1ps

// The earlier route units have one tag bit for each input (ROUTE_TAG_BITS=1), and no issue registers
// ahead of the table macro's controls (ROUTE_WITHOUT_ISSUE)
`ifndef ROUTE_TAG_BITS
`define ROUTE_TAG_BITS 2
`endif

module sfr_route_tb;

  localparam real PERIOD = 10.0;
  localparam int  TAG_BITS = `ROUTE_TAG_BITS;
  localparam int  ROWS = 256;
  localparam int  SWEPT_ROW = 40;           // upset row whose scrub is swept against the hold
  localparam int  EARLY_ROW = 9;            // upset row scrubbed well before BIST
  localparam int  LATE_ROW = 170;           // upset row that BIST clears before the scrubber reaches it
  localparam int  LOOKUP_ROW = 200;         // input i looks up row LOOKUP_ROW + i
  localparam int  LATE_HOLD_EDGE = 120;     // the calibration run's hold, after the swept row is mended
  localparam int  AFTER_CYCLES = 4 * ROWS + 64;
  localparam int  SWEEP_BEFORE = 3;
  localparam int  SWEEP_AFTER = 3;
  localparam bit [2:0] OP_LOOKUP = 3'd1;
  localparam bit [2:0] OP_SCRUB = 3'd3;     // the scrubber's read in the route unit's pipeline
  localparam bit [2:0] OP_WRITE = 3'd4;

  // PINS
  logic                  clk_core = 1'b0;
  logic                  rst_core_n = 1'b0;
  logic [2:0]            slot = 3'd0;
  logic                  hold = 1'b0;
  logic [3:0]            lookup_request = 4'd0;
  logic [31:0]           lookup_address = 32'd0;
  logic [4*TAG_BITS-1:0] lookup_tag = '0;
  wire  [3:0]            lookup_taken;
  wire  [3:0]            result_valid;
  wire  [TAG_BITS-1:0]   result_tag;
  wire                   result_ok;
  wire  [1:0]            result_port;
  logic                  table_req = 1'b0;
  logic                  table_write = 1'b0;
  logic [7:0]            table_addr = 8'd0;
  logic [3:0]            table_wdata = 4'd0;
  wire                   table_done;
  wire  [9:0]            table_rdata;
  logic [1:0]            inject_table = 2'b00;
  wire                   inject_table_done;
  wire                   table_single;
  wire                   table_double;
  logic                  bist_en = 1'b0;
  logic                  bist_men = 1'b0;
  logic                  bist_wen = 1'b0;
  logic                  bist_ren = 1'b0;
  logic [7:0]            bist_addr = 8'd0;
  logic [15:0]           bist_din = 16'd0;
  wire  [15:0]           table_dout;

  sfr_route dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(1'b0),
    .slot(slot[1:0]),
    .hold(hold),
    .lookup_request(lookup_request),
    .lookup_address(lookup_address),
    .lookup_tag(lookup_tag),
    .lookup_taken(lookup_taken),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_ok(result_ok),
    .result_port(result_port),
    .healthy(4'hF),
    .has_credit(4'hF),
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
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .table_dout(table_dout)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  // The core's slot counter
  always @(posedge clk_core) slot <= slot + 3'd1;

  // TABLE CODE
  // Hamming positions 3, 5, 6, 7, 9, 10, 11 and 12 for data bits 0 to 7, overall parity on top,
  // check bits stored inverted above the data
  function automatic bit [15:0] table_row(input bit [7:0] data);
    int  position [8] = '{3, 5, 6, 7, 9, 10, 11, 12};
    bit [4:0] check = '0;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 8; j++)
        if (position[j][i])
          check[i] ^= data[j];
    check[4] = ^data ^ ^check[3:0];
    return {3'b000, ~check, data};
  endfunction

  function automatic bit [3:0] port_set(input int row);
    return 4'((row * 7 + 3) % 15 + 1);
  endfunction

  function automatic bit upset_row(input int row);
    return row == SWEPT_ROW || row == EARLY_ROW || row == LATE_ROW;
  endfunction

  // BENCH STATE
  typedef enum {FILL, SCRUB, BIST, AFTER, READBACK, RESETS, WRITE_RESETS} phase_t;

  int     errors = 0;
  phase_t phase = FILL;
  int     edge_count = 0;         // rising edges since the hold fell after the fill
  int     flip_bit = 0;
  int     read_edge;              // edge of the scrub read of SWEPT_ROW
  int     write_edge;             // edge of its write-back
  bit [15:0] write_data;
  bit     early_mended;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // One core cycle: inputs change 2 ns after the rising edge, as a flop's would
  task automatic tick();
    @(posedge clk_core);
    #2;
    edge_count++;
  endtask

  // MACRO PINS
  // Sampled at the falling edge, so each line tells what the next rising edge does
  always @(negedge clk_core) begin
    if (!dut.u_ram_table.bist_en && dut.u_ram_table.men) begin
      if (dut.u_ram_table.wen) begin
        if (phase == SCRUB && int'(dut.u_ram_table.addr) == SWEPT_ROW && write_edge < 0) begin
          write_edge = edge_count + 1;
          write_data = dut.u_ram_table.din;
        end
        if (phase == SCRUB && int'(dut.u_ram_table.addr) == EARLY_ROW)
          early_mended = (dut.u_ram_table.din == table_row({4'd0, port_set(EARLY_ROW)}));
        if (phase == AFTER || phase == READBACK)
          fail($sformatf("row %0d written with %04h after BIST, with no register write", dut.u_ram_table.addr,
                         dut.u_ram_table.din));
      end else if (dut.u_ram_table.ren && phase == SCRUB && int'(dut.u_ram_table.addr) == SWEPT_ROW
                   && read_edge < 0) begin
        read_edge = edge_count + 1;
      end
    end
  end

  // LOOKUP RESULTS BEFORE BIST
  // Rows LOOKUP_ROW and up hold valid entries, so each result must name a port of the entry's set
  bit [3:0] entry_ports;

  always @(negedge clk_core) begin
    if (phase == SCRUB && result_valid != 4'd0) begin
      for (int i = 0; i < 4; i++) begin
        entry_ports = port_set(LOOKUP_ROW + i);
        if (result_valid[i] && (!result_ok || !entry_ports[result_port] || table_double))
          fail($sformatf("lookup of row %0d before BIST: ok %b, port %0d, double %b, set %04b", LOOKUP_ROW + i,
                         result_ok, result_port, table_double, entry_ports));
      end
    end
  end

  // MACRO PIN TIMING
  // With zero delays a pin that a clock edge moves changes in that edge's time step, and one that
  // moves at any other time was reached by the asynchronous core reset, inside the setup window of
  // the access under way. The enables are gated by hold, which the bench drives 2 ns after an edge,
  // so they are watched only in the reset phase, where hold stays low.
  wire        pin_bist_en = dut.u_ram_table.u_sram.A_BIST_EN;
  wire        pin_men = dut.u_ram_table.u_sram.A_MEN;
  wire        pin_wen = dut.u_ram_table.u_sram.A_WEN;
  wire        pin_ren = dut.u_ram_table.u_sram.A_REN;
  wire [7:0]  pin_addr = dut.u_ram_table.u_sram.A_ADDR;
  wire [15:0] pin_din = dut.u_ram_table.u_sram.A_DIN;
  wire [15:0] pin_bm = dut.u_ram_table.u_sram.A_BM;

  realtime rise_time = -1.0;
  bit      watch_enables = 1'b0;
  int      pin_changes = 0;
  int      pin_faults = 0;
  int      phase_pin_faults [phase_t];

  always @(posedge clk_core)
    rise_time = $realtime;

  function automatic void pin_change(input string pins);
    if (pin_bist_en !== 1'b0 || rise_time < 0.0)
      return;
    pin_changes++;
    if ($realtime != rise_time) begin
      pin_faults++;
      phase_pin_faults[phase]++;
      if (phase_pin_faults[phase] <= 5)
        $display("BENCH ERROR at %0.3f ns: table macro %s changed %0.3f ns after the rising edge, in phase %s",
                 $realtime, pins, $realtime - rise_time, phase.name());
    end
  endfunction

  always @(pin_addr or pin_din or pin_bm)
    pin_change("address or data");

  always @(pin_men or pin_wen or pin_ren)
    if (watch_enables)
      pin_change("enables");

  // BIST PORT
  // The macro's own BIST inputs stand in for the March run while the hold is high, with the
  // enables low for one cycle on each side of the BIST enable, as sfr_mbist drives them
  task automatic bist_write_table(input bit clear, input bit upsets = 1'b1);
    tick();
    bist_en = 1'b1;
    for (int row = 0; row < ROWS; row++) begin
      tick();
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_addr = 8'(row);
      if (clear)
        bist_din = 16'd0;
      else if (upsets && upset_row(row))
        bist_din = table_row({4'd0, port_set(row)}) ^ (16'd1 << flip_bit);
      else
        bist_din = table_row({4'd0, port_set(row)});
    end
    tick();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    tick();
    bist_en = 1'b0;
    tick();
  endtask

  // Every row through the BIST port, one read in flight
  task automatic bist_read_table(output int nonzero, output int first_row, output bit [15:0] first_data);
    nonzero = 0;
    first_row = -1;
    first_data = 16'd0;
    tick();
    bist_en = 1'b1;
    for (int row = 0; row <= ROWS; row++) begin
      tick();
      if (row > 0 && table_dout != 16'd0) begin
        if (nonzero == 0) begin
          first_row = row - 1;
          first_data = table_dout;
        end
        nonzero++;
      end
      bist_men = (row < ROWS);
      bist_ren = (row < ROWS);
      bist_addr = 8'(row);
    end
    tick();
    bist_en = 1'b0;
    tick();
  endtask

  // LOOKUP AND TABLE READ AFTER BIST
  task automatic refused_lookup(input int row);
    int input_index = row % 4;
    int waited = 0;
    bit taken = 1'b0;
    lookup_address[8 * input_index +: 8] = 8'(row);
    lookup_request[input_index] = 1'b1;
    while (!taken && waited < 16) begin
      #1;
      taken = lookup_taken[input_index];
      tick();
      waited++;
    end
    lookup_request[input_index] = 1'b0;
    if (!taken) begin
      fail($sformatf("lookup of row %0d after BIST not taken", row));
      return;
    end
    waited = 0;
    while (!result_valid[input_index] && waited < 16) begin
      tick();
      waited++;
    end
    if (!result_valid[input_index])
      fail($sformatf("lookup of row %0d after BIST: no result", row));
    else if (result_ok || !table_double)
      fail($sformatf("lookup of row %0d after BIST: ok %b to port %0d, double %b, expected refused as uncorrectable",
                     row, result_ok, result_port, table_double));
  endtask

  task automatic uncorrectable_read(input int row);
    int waited = 0;
    table_addr = 8'(row);
    table_req = 1'b1;
    tick();
    table_req = 1'b0;
    while (!table_done && waited < 16) begin
      tick();
      waited++;
    end
    if (!table_done)
      fail($sformatf("TABLE_DATA read of row %0d after BIST not done", row));
    else if (table_rdata[9:8] != 2'b10)
      fail($sformatf("TABLE_DATA read of row %0d after BIST: %03h, expected the uncorrectable flag alone", row,
                     table_rdata));
  endtask

  // RESET PULSES
  // The core reset falls at several points of the period, in cycles whose edge has just put a
  // register write, a scrub write-back, a lookup or a scrub read on the macro's pins, and stays low
  // for a few cycles. Row INJECT_ROW takes a register write with a flipped bit, so the scrubber
  // writes it back.
  typedef enum {REGISTER_WRITE, WRITE_BACK, LOOKUP, SCRUB_READ} access_t;

  function automatic string access_name(input access_t kind);
    case (kind)
      REGISTER_WRITE: return "register write";
      WRITE_BACK: return "scrub write-back";
      LOOKUP: return "lookup";
      default: return "scrub read";
    endcase
  endfunction

  localparam int  WRITE_ROW = 20;
  localparam int  INJECT_ROW = 6;
  localparam int  PULSE_CYCLES = 3;
  localparam real PULSE_OFFSETS [6] = '{1.0, 3.0, 5.0, 7.0, 9.0, 9.5};

  int pulses = 0;
  int pulses_on_access = 0;
  int pulses_on_write = 0;
  int pulse_kinds [string];

  task automatic register_write(input int row, input bit [3:0] data, input bit [1:0] flip);
    tick();
    table_req = 1'b1;
    table_write = 1'b1;
    table_addr = 8'(row);
    table_wdata = data;
    inject_table = flip;
    tick();
    table_req = 1'b0;
    table_write = 1'b0;
  endtask

  // Waits for the first edge that puts the access on the pins, and returns offset ns after it
  task automatic find_access(input access_t kind, input real offset, input int row, output bit found);
    int waited = 0;
    found = 1'b0;
    while (!found && waited < 2 * ROWS + 64) begin
      @(posedge clk_core);
      #(offset);
      waited++;
      case (kind)
        REGISTER_WRITE, WRITE_BACK: found = pin_men && pin_wen && int'(pin_addr) == row;
        LOOKUP: found = pin_men && pin_ren && dut.stage1_op == OP_LOOKUP;
        SCRUB_READ: found = pin_men && pin_ren && dut.stage1_op == OP_SCRUB;
      endcase
    end
    if (!found)
      fail($sformatf("no %s at the table macro within %0d cycles", access_name(kind), waited));
  endtask

  task automatic reset_pulse(input access_t kind, input real offset);
    bit found;
    case (kind)
      REGISTER_WRITE: begin
        register_write(WRITE_ROW + pulses % 8, 4'(pulses), 2'b00);
        find_access(kind, offset, WRITE_ROW + pulses % 8, found);
      end
      WRITE_BACK: begin
        register_write(INJECT_ROW, 4'(pulses), 2'b01);
        find_access(REGISTER_WRITE, 0.5, INJECT_ROW, found);
        inject_table = 2'b00;
        if (found)
          find_access(kind, offset, INJECT_ROW, found);
      end
      LOOKUP: begin
        lookup_request = 4'hF;
        find_access(kind, offset, 0, found);
      end
      SCRUB_READ:
        find_access(kind, offset, 0, found);
    endcase
    if (!found)
      return;

    pulses++;
    if (pin_men && (pin_wen || pin_ren))
      pulses_on_access++;
    if (pin_men && pin_wen)
      pulses_on_write++;
    pulse_kinds[access_name(kind)]++;
    rst_core_n = 1'b0;
    repeat (PULSE_CYCLES)
      tick();
    rst_core_n = 1'b1;
    lookup_request = 4'd0;
    repeat (4)
      tick();
  endtask

  task automatic reset_pulses();
    access_t kinds [4] = '{REGISTER_WRITE, WRITE_BACK, LOOKUP, SCRUB_READ};

    phase = RESETS;
    lookup_request = 4'd0;
    for (int i = 0; i < 4; i++)
      lookup_address[8 * i +: 8] = 8'(LOOKUP_ROW + i);
    hold = 1'b1;
    rst_core_n = 1'b0;
    tick();
    tick();
    rst_core_n = 1'b1;
    flip_bit = 0;
    bist_write_table(1'b0);
    hold = 1'b0;
    tick();
    watch_enables = 1'b1;

    foreach (kinds[k])
      foreach (PULSE_OFFSETS[i])
        reset_pulse(kinds[k], PULSE_OFFSETS[i]);

    watch_enables = 1'b0;
    $display("reset pulses: %0d, %0d in a cycle with the macro enabled, %0d of them writes", pulses, pulses_on_access,
             pulses_on_write);
    foreach (pulse_kinds[kind])
      $display("  reset in a %s: %0d", kind, pulse_kinds[kind]);
    $display("table macro pins with bist_en low: %0d changes, %0d between rising edges, %0d of them in the reset phase",
             pin_changes, pin_faults, phase_pin_faults.exists(RESETS) ? phase_pin_faults[RESETS] : 0);
    if (pulses_on_access == 0)
      fail("no reset pulse met a read or write at the table macro");
    if (pin_changes == 0)
      fail("no change seen at the table macro's pins");
    if (pin_faults > 0)
      fail($sformatf("%0d changes of the table macro's pins between clock edges", pin_faults));
  endtask

  // RESET BEFORE A WRITE
  // The macro's control registers take no reset, so a bit whose input the core reset changes just
  // before an edge may take either value. Each swept edge is run with the reset falling lead ns
  // before it and again LATE_RESET ns after it. Address or data bits that differ between the two
  // while either run writes could send a mixed write to another row.
  localparam int  REQUEST_EDGE = 4;         // edge after the release whose cycle raises table_req
  localparam int  LAST_TRACE_EDGE = 2 * ROWS + 64;
  localparam int  LEADS = 20;
  localparam real LEAD_STEP = 0.05;
  localparam real SAMPLE_DELAY = 0.25;
  localparam real LATE_RESET = 0.5;
  localparam bit [3:0] RESET_WRITE_DATA = 4'hB;
  localparam int  FLUSH_ROW = 100;

  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [15:0] din;
  } macro_pins_t;

  typedef macro_pins_t pin_trace_t [LAST_TRACE_EDGE + 2];

  int write_runs = 0;
  int writes_met [string];
  int write_upsets [string];
  int unrepeatable = 0;

  function automatic bit write_on(input macro_pins_t pins);
    return pins.men === 1'b1 && pins.wen === 1'b1;
  endfunction

  function automatic bit may_write(input macro_pins_t pins);
    return pins.men !== 1'b0 && pins.wen !== 1'b0;
  endfunction

  function automatic string pin_differences(input macro_pins_t early, input macro_pins_t late);
    string text = "";
    if (early.addr !== late.addr)
      text = {text, $sformatf(" A_ADDR %02h against %02h,", early.addr, late.addr)};
    if (early.din !== late.din)
      text = {text, $sformatf(" A_DIN %04h against %04h,", early.din, late.din)};
    if (early.men !== late.men)
      text = {text, $sformatf(" A_MEN %b against %b,", early.men, late.men)};
    if (early.wen !== late.wen)
      text = {text, $sformatf(" A_WEN %b against %b,", early.wen, late.wen)};
    return text.substr(0, text.len() - 2);
  endfunction

  // One run from a clean table with the reset released at slot 0. The reset falls reset_delay ns
  // from edge reset_edge (before it when negative), or never when reset_edge is negative. With
  // last_edge negative the run ends one edge after the write first shows on the pins.
  task automatic write_run(input access_t kind, input int reset_edge, input real reset_delay, input int last_edge,
                           output pin_trace_t trace, output int write_edge);
    int row = (kind == REGISTER_WRITE) ? WRITE_ROW : INJECT_ROW;
    int row_writes = 0;
    int stop = (last_edge < 0) ? LAST_TRACE_EDGE : last_edge;
    bit was_writing = 1'b0;
    bit writing;
    bit flushed;

    write_edge = -1;

    // clean table
    table_req = 1'b0;
    table_write = 1'b0;
    inject_table = 2'b00;
    lookup_request = 4'd0;
    hold = 1'b1;
    rst_core_n = 1'b0;
    tick();
    tick();
    rst_core_n = 1'b1;
    bist_write_table(1'b0, 1'b0);
    hold = 1'b0;

    // The macro's address and data registers keep the last access of the run before, which the
    // reset does not clear, so the same register write goes ahead of every run.
    register_write(FLUSH_ROW, port_set(FLUSH_ROW), 2'b00);
    find_access(REGISTER_WRITE, SAMPLE_DELAY, FLUSH_ROW, flushed);
    if (!flushed)
      return;
    tick();

    // release in step with the slot counter
    rst_core_n = 1'b0;
    tick();
    while (slot != 3'd0)
      tick();
    rst_core_n = 1'b1;
    write_runs++;

    for (int n = 1; n <= stop; n++) begin
      @(posedge clk_core);
      #(SAMPLE_DELAY);
      trace[n] = '{pin_men, pin_wen, pin_ren, pin_addr, pin_din};

      writing = write_on(trace[n]) && trace[n].addr === 8'(row);
      if (writing && !was_writing) begin
        row_writes++;
        if (row_writes == 1)
          inject_table = 2'b00;
        if (write_edge < 0 && row_writes == ((kind == REGISTER_WRITE) ? 1 : 2))
          write_edge = n;
      end
      was_writing = writing;
      if (last_edge < 0 && write_edge > 0 && n == write_edge + 1)
        break;

      if (n == reset_edge && reset_delay > 0.0) begin
        #(reset_delay - SAMPLE_DELAY);
        rst_core_n = 1'b0;
        #(2.0 - reset_delay);
      end else begin
        #(2.0 - SAMPLE_DELAY);
      end

      // stimulus
      if (n == REQUEST_EDGE) begin
        table_req = 1'b1;
        table_write = 1'b1;
        table_addr = 8'(row);
        table_wdata = RESET_WRITE_DATA;
        inject_table = (kind == WRITE_BACK) ? 2'b01 : 2'b00;
      end
      if (n == REQUEST_EDGE + 1) begin
        table_req = 1'b0;
        table_write = 1'b0;
      end

      if (n + 1 == reset_edge && reset_delay < 0.0) begin
        #(PERIOD - 2.0 + reset_delay);
        rst_core_n = 1'b0;
      end
    end
  endtask

  // Samples taken before a run's reset fell must repeat the run without a reset
  task automatic check_repeated(input string what, input pin_trace_t trace, input pin_trace_t reference,
                                input int last_edge);
    for (int n = 1; n <= last_edge; n++)
      if (trace[n] !== reference[n]) begin
        errors++;
        unrepeatable++;
        if (unrepeatable <= 5)
          $display("BENCH ERROR at %0.3f ns: %s differs from the run without a reset after edge %0d:%s", $realtime,
                   what, n, pin_differences(trace[n], reference[n]));
        return;
      end
  endtask

  int upset_lines = 0;
  int upsets_by_lead [string][int];

  function automatic string edge_name(input int n, input int write_edge);
    if (n == write_edge)
      return $sformatf("edge %0d (the write's)", n);
    if (n < write_edge)
      return $sformatf("edge %0d (%0d before the write's)", n, write_edge - n);
    return $sformatf("edge %0d (%0d after the write's)", n, n - write_edge);
  endfunction

  task automatic reset_before_write(input access_t kind);
    string      name = access_name(kind);
    int         row = (kind == REGISTER_WRITE) ? WRITE_ROW : INJECT_ROW;
    pin_trace_t reference;
    pin_trace_t late;
    pin_trace_t early;
    int         write_edge;
    int         found;
    real        lead;

    phase = WRITE_RESETS;
    writes_met[name] = 0;
    write_upsets[name] = 0;
    write_run(kind, -1, 0.0, -1, reference, write_edge);
    if (write_edge < 0) begin
      fail($sformatf("no %s of row %0d at the table macro within %0d edges of the release", name, row,
                     LAST_TRACE_EDGE));
      return;
    end
    if (write_edge - SWEEP_BEFORE < 2) begin
      fail($sformatf("%s of row %0d at edge %0d of the release, too early to sweep", name, row, write_edge));
      return;
    end
    $display("%s of row %0d first on the pins after edge %0d of the release", name, row, write_edge);

    for (int reset_edge = write_edge - SWEEP_BEFORE; reset_edge <= write_edge; reset_edge++) begin
      write_run(kind, reset_edge, LATE_RESET, reset_edge + 1, late, found);
      check_repeated($sformatf("%s with the reset after edge %0d", name, reset_edge), late, reference, reset_edge);

      for (int step = 1; step <= LEADS; step++) begin
        lead = step * LEAD_STEP;
        write_run(kind, reset_edge, -lead, reset_edge + 1, early, found);
        check_repeated($sformatf("%s with the reset %0.2f ns before edge %0d", name, lead, reset_edge), early,
                       reference, reset_edge - 1);

        for (int n = reset_edge; n <= reset_edge + 1; n++) begin
          if (write_on(late[n]))
            writes_met[name]++;
          if ((may_write(early[n]) || may_write(late[n]))
              && (early[n].addr !== late[n].addr || early[n].din !== late[n].din)) begin
            errors++;
            write_upsets[name]++;
            upsets_by_lead[name][step]++;
            upset_lines++;
            if (upset_lines <= 5)
              $display("BENCH ERROR at %0.3f ns: %s of row %0d, reset %0.2f ns before %s, after edge %0d:%s %s",
                       $realtime, name, row, lead, edge_name(reset_edge, write_edge), n,
                       pin_differences(early[n], late[n]), "(early reset against late)");
          end
        end
      end
    end
  endtask

  task automatic reset_before_writes();
    access_t kinds [2] = '{REGISTER_WRITE, WRITE_BACK};
    int      met = 0;
    int      upsets = 0;
    string   leads;

    foreach (kinds[k])
      reset_before_write(kinds[k]);

    foreach (writes_met[name]) begin
      met += writes_met[name];
      upsets += write_upsets[name];
    end
    $display("reset before a write: %0d runs, %0d compared edges with a write, %0d upsets", write_runs, met, upsets);
    foreach (kinds[k]) begin
      string name = access_name(kinds[k]);
      if (!writes_met.exists(name))
        continue;
      $display("  compared edges with a %s: %0d", name, writes_met[name]);
      $display("  upsets at a %s: %0d", name, write_upsets[name]);
      if (upsets_by_lead.exists(name)) begin
        leads = "";
        foreach (upsets_by_lead[name][step])
          leads = {leads, $sformatf(" %0.2f ns %0d,", step * LEAD_STEP, upsets_by_lead[name][step])};
        $display("  %s upsets by reset lead:%s", name, leads.substr(0, leads.len() - 2));
      end
      if (writes_met[name] == 0)
        fail($sformatf("no reset pulse met a %s", name));
    end
    if (phase_pin_faults.exists(WRITE_RESETS))
      fail($sformatf("%0d changes of the table macro's pins between clock edges with the reset before a write",
                     phase_pin_faults[WRITE_RESETS]));
  endtask

  // ONE RUN
  // hold_edge is the first rising edge that sees the hold high, counted from the end of the fill.
  // Returns the pipeline state that the hold met.
  task automatic run(input int hold_edge, input int busy_cycles, input int busy_edge, output string met);
    int  nonzero;
    int  first_row;
    bit [15:0] first_data;
    int  check_rows [6] = '{SWEPT_ROW, EARLY_ROW, LATE_ROW, 0, LOOKUP_ROW, ROWS - 1};

    // reset and fill
    phase = FILL;
    read_edge = -1;
    write_edge = -1;
    early_mended = 1'b0;
    lookup_request = 4'd0;
    for (int i = 0; i < 4; i++)
      lookup_address[8 * i +: 8] = 8'(LOOKUP_ROW + i);
    hold = 1'b1;
    rst_core_n = 1'b0;
    tick();
    tick();
    rst_core_n = 1'b1;
    bist_write_table(1'b0);

    // scrub until the hold
    hold = 1'b0;
    phase = SCRUB;
    edge_count = 0;
    met = "nothing";
    while (edge_count < hold_edge - 1) begin
      tick();
      if (busy_cycles > 0 && edge_count == busy_edge - 1)
        lookup_request = 4'hF;
      if (edge_count == busy_edge - 1 + busy_cycles)
        lookup_request = 4'd0;
    end
    hold = 1'b1;
    lookup_request = 4'd0;
    #1;
    if (dut.writeback_pending && upset_row(int'(dut.writeback_address)))
      met = "write-back pending";
    else if (dut.stage4_op == OP_SCRUB && upset_row(int'(dut.stage4_address)))
      met = "scrub in stage 4";
    else if (dut.stage3_op == OP_SCRUB && upset_row(int'(dut.stage3_address)))
      met = "scrub in stage 3";
    else if (dut.stage2_op == OP_SCRUB && dut.stage2_read && upset_row(int'(dut.stage2_address)))
      met = "scrub in stage 2";
`ifndef ROUTE_WITHOUT_ISSUE
    else if (dut.issue_op == OP_WRITE && upset_row(int'(dut.issue_address)))
      met = "write-back in the issue registers";
`endif

    // BIST clears every row
    phase = BIST;
    bist_write_table(1'b1);
    hold = 1'b0;
    phase = AFTER;
    repeat (AFTER_CYCLES)
      tick();
    foreach (check_rows[i])
      refused_lookup(check_rows[i]);
    uncorrectable_read(SWEPT_ROW);
    repeat (8)
      tick();

    // every row still all zeros
    phase = READBACK;
    hold = 1'b1;
    bist_read_table(nonzero, first_row, first_data);
    hold = 1'b0;
    if (nonzero > 0)
      fail($sformatf("%0d rows not all zeros after BIST and %0d scrub passes, the first row %0d with %04h", nonzero,
                     AFTER_CYCLES / ROWS, first_row, first_data));
  endtask

  // SWEEP
  int    hits = 0;
  int    offsets = 0;
  int    hit_kinds [string];
  string met;

  initial begin : sweep
    int busy_list [2];
    int busy;
    int reference;
    int mended;
    int errors_before;
    string verdict;

    busy_list = '{0, 6};
    foreach (busy_list[v]) begin
      busy = busy_list[v];

      // calibration: the hold comes after the swept row is mended
      flip_bit = 3 + v;
      run(LATE_HOLD_EDGE, busy, 0, met);
      if (read_edge < 0 || write_edge < 0) begin
        fail($sformatf("wait %0d: no scrub read or write-back of row %0d before edge %0d", busy, SWEPT_ROW,
                       LATE_HOLD_EDGE));
        continue;
      end
      if (write_data != table_row({4'd0, port_set(SWEPT_ROW)}))
        fail($sformatf("wait %0d: row %0d written back as %04h, expected %04h", busy, SWEPT_ROW, write_data,
                       table_row({4'd0, port_set(SWEPT_ROW)})));
      if (!early_mended)
        fail($sformatf("wait %0d: row %0d not written back with its corrected entry", busy, EARLY_ROW));
      reference = read_edge;
      mended = write_edge;

      // lookups in every slot from the edge after the read's result keep the write-back waiting
      if (busy > 0) begin
        run(LATE_HOLD_EDGE, busy, reference + 4, met);
        if (read_edge != reference || write_edge != mended + busy)
          fail($sformatf("wait %0d: read at edge %0d and write-back at %0d, expected %0d and %0d", busy, read_edge,
                         write_edge, reference, mended + busy));
        mended = mended + busy;
      end
      $display("wait %0d: scrub read of row %0d at edge %0d, write-back at edge %0d", busy, SWEPT_ROW, reference,
               mended);

      // The hold's first edge is swept from before the read to past the write-back. Every edge
      // strictly between the two must find the entry in flight, which the probe names.
      for (int offset = -SWEEP_BEFORE; offset <= mended - reference + SWEEP_AFTER; offset++) begin
        errors_before = errors;
        flip_bit = (offset + SWEEP_BEFORE + 5 * v) % 13;
        run(reference + offset, busy, reference + 4, met);
        offsets++;
        if (met != "nothing") begin
          hits++;
          hit_kinds[met]++;
        end
        if ((met != "nothing") != (offset > 0 && reference + offset < mended))
          fail($sformatf("wait %0d, hold %0d edges from the read: the hold met %s", busy, offset, met));
        verdict = (errors == errors_before) ? "table clear after BIST" : "FAILED";
        $display("wait %0d, hold from edge %0d after the read, bit %0d flipped: hold met %s, %s", busy, offset,
                 flip_bit, met, verdict);
      end
    end

    $display("hold offsets in the window: %0d of %0d", hits, offsets);
    foreach (hit_kinds[kind])
      $display("  %s: %0d", kind, hit_kinds[kind]);
    if (hits == 0)
      fail("no hold offset met a pending write-back or a scrub in stages 2 to 4");

    reset_pulses();
    reset_before_writes();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "sfr_route_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
