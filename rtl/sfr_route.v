// Route lookup: routing table macro, lookup slots, output choice, table access and scrubber.

module sfr_route (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        scan_en,
  input  wire [1:0]  slot,
  input  wire        hold,
  // lookups
  input  wire [3:0]  lookup_request,    // level until taken
  input  wire [31:0] lookup_address,
  input  wire [7:0]  lookup_tag,
  output reg  [3:0]  lookup_taken,
  output reg  [3:0]  result_valid,
  output reg  [1:0]  result_tag,
  output reg         result_ok,
  output reg  [1:0]  result_port,
  input  wire [3:0]  healthy,
  input  wire [3:0]  has_credit,
  // register access
  input  wire        table_req,
  input  wire        table_write,
  input  wire [7:0]  table_addr,
  input  wire [3:0]  table_wdata,
  output reg         table_done,
  output reg  [9:0]  table_rdata,
  input  wire [1:0]  inject_table,
  output reg         inject_table_done,
  output reg         table_single,
  output reg         table_double,
  // memory BIST
  input  wire        bist_en,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [7:0]  bist_addr,
  input  wire [15:0] bist_din,
  output wire [15:0] table_dout
);

  localparam [2:0] OP_NONE   = 3'd0;
  localparam [2:0] OP_LOOKUP = 3'd1;
  localparam [2:0] OP_READ   = 3'd2;
  localparam [2:0] OP_SCRUB  = 3'd3;
  localparam [2:0] OP_WRITE  = 3'd4;

  integer k;

  // REGISTER ACCESS REQUEST
  reg       access_pending;
  reg       access_write;
  reg [7:0] access_address;
  reg [3:0] access_data;

  // WRITE-BACK AND SCRUB STATE
  reg       writeback_pending;
  reg [7:0] writeback_address;
  reg [7:0] writeback_data;
  reg [7:0] scrub_address;

  // SLOT CHOICE
  reg        slot_enable;        // low in the core reset
  wire [1:0] slot_input;
  wire       slot_free;
  wire       lookup_go;
  wire       access_go;
  wire       writeback_go;
  wire       scrub_go;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_enable <= 1'b0;
    end else begin
      slot_enable <= 1'b1;
    end
  end

  assign slot_input = slot;
  assign slot_free = slot_enable & ~hold;
  assign lookup_go = slot_free & lookup_request[slot_input];
  assign access_go = slot_free & ~lookup_go & access_pending;
  assign writeback_go = slot_free & ~lookup_go & ~access_pending & writeback_pending;
  assign scrub_go = slot_free & ~lookup_go & ~access_pending & ~writeback_pending;

  always @(*) begin
    lookup_taken = 4'd0;
    if (lookup_go) begin
      lookup_taken[slot_input] = 1'b1;
    end
  end

  // SLOT ACCESS
  wire [7:0] write_entry;
  wire [1:0] write_flip;
  wire       spi_write_go;
  wire [7:0] slot_address;
  wire [2:0] slot_op;

  assign spi_write_go = access_go & access_write;
  assign write_entry = spi_write_go ? {4'd0, access_data} : writeback_data;
  assign write_flip = spi_write_go ? inject_table : 2'd0;
  assign slot_address = lookup_go ? lookup_address[8*slot_input +: 8] : (access_go ? access_address : (writeback_go ? writeback_address : scrub_address));
  assign slot_op = lookup_go ? OP_LOOKUP : (access_go ? (access_write ? OP_WRITE : OP_READ) : (writeback_go ? OP_WRITE : (scrub_go ? OP_SCRUB : OP_NONE)));

  // ISSUE REGISTERS
  // The slot's access is registered once without reset before it reaches the macro's controls, and its enables
  // pass only while slot_enable is set. The core reset clears slot_enable at once and holds it for the next edge,
  // so an access that a reset edge upset on its way in here is never enabled. A reset edge just before the next
  // edge can only stop an intact access, because the address and data come from these registers alone.
  reg [2:0] issue_op;
  reg [1:0] issue_input;
  reg [1:0] issue_tag;
  reg [7:0] issue_address;
  reg [7:0] issue_entry;
  reg [1:0] issue_flip;

  always @(posedge clk_core) begin
    issue_op <= slot_op;
    issue_input <= slot_input;
    issue_tag <= lookup_tag[2*slot_input +: 2];
    issue_address <= slot_address;
    if (slot_op == OP_WRITE) begin
      issue_entry <= write_entry;
      issue_flip <= write_flip;
    end
  end

  // ENTRY ENCODING
  wire [4:0] write_check;

  sfr_secded_encode #(
    .DATA_BITS(8),
    .CHECK_BITS(4)
  ) u_encode (
    .data(issue_entry),
    .check(write_check)
  );

  // MACRO ACCESS REGISTERS
  reg        macro_men;
  reg        macro_wen;
  reg        macro_ren;
  reg [7:0]  macro_addr;
  reg [15:0] macro_din;

  reg [2:0]  stage1_op;
  reg [1:0]  stage1_input;
  reg [1:0]  stage1_tag;
  reg [7:0]  stage1_address;
  reg        stage1_stale;

  wire [2:0] issued_op;

  assign issued_op = slot_enable ? issue_op : OP_NONE;

  // The macro's controls take no reset, so that rst_n_i cannot change them at its pins between clock edges
  always @(posedge clk_core) begin
    macro_men <= (issued_op != OP_NONE);
    macro_wen <= (issued_op == OP_WRITE);
    macro_ren <= (issued_op != OP_NONE) & (issued_op != OP_WRITE);
    macro_addr <= issue_address;
    if (issue_op == OP_WRITE) begin
      macro_din <= {3'd0, ~write_check, issue_entry ^ {6'd0, issue_flip}};
    end
  end

  // A register write slotted now reaches the macro after every read in flight, so a scrub read of its entry is stale
  wire write_now;

  assign write_now = (slot_op == OP_WRITE);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage1_op <= OP_NONE;
      stage1_input <= 2'd0;
      stage1_tag <= 2'd0;
      stage1_address <= 8'd0;
      stage1_stale <= 1'b0;
    end else begin
      stage1_op <= issued_op;
      stage1_input <= issue_input;
      stage1_tag <= issue_tag;
      stage1_address <= issue_address;
      stage1_stale <= write_now & (slot_address == issue_address);
    end
  end

  // TABLE MACRO
  wire [15:0] ram_dout;

  sfr_sram_256x16 u_ram_table (
    .clk(clk_core),
    .men(macro_men & ~hold),
    .wen(macro_wen & ~hold),
    .ren(macro_ren & ~hold),
    .addr(macro_addr),
    .din(macro_din),
    .dout(ram_dout),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  assign table_dout = ram_dout;

  // READ PIPELINE
  reg [2:0]  stage2_op;
  reg [1:0]  stage2_input;
  reg [1:0]  stage2_tag;
  reg [7:0]  stage2_address;
  reg        stage2_stale;
  reg [2:0]  stage3_op;
  reg [1:0]  stage3_input;
  reg [1:0]  stage3_tag;
  reg [7:0]  stage3_address;
  reg        stage3_stale;

  wire       stage1_read;
  wire       capture_clk;
  reg [12:0] table_capture;

  assign stage1_read = (stage1_op == OP_LOOKUP) | (stage1_op == OP_READ) | (stage1_op == OP_SCRUB);

  reg       stage2_read;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage2_op <= OP_NONE;
      stage2_input <= 2'd0;
      stage2_tag <= 2'd0;
      stage2_address <= 8'd0;
      stage2_stale <= 1'b0;
      stage2_read <= 1'b0;
      stage3_op <= OP_NONE;
      stage3_input <= 2'd0;
      stage3_tag <= 2'd0;
      stage3_address <= 8'd0;
      stage3_stale <= 1'b0;
    end else begin
      stage2_op <= hold ? OP_NONE : stage1_op;
      stage2_input <= stage1_input;
      stage2_tag <= stage1_tag;
      stage2_address <= stage1_address;
      stage2_stale <= stage1_stale | (write_now & (slot_address == stage1_address));
      stage2_read <= stage1_read & ~hold;
      stage3_op <= stage2_op;
      stage3_input <= stage2_input;
      stage3_tag <= stage2_tag;
      stage3_address <= stage2_address;
      stage3_stale <= stage2_stale | (write_now & (slot_address == stage2_address));
    end
  end

  sfr_clkgate u_capture_gate (
    .clk(clk_core),
    .enable(stage2_read),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  always @(posedge capture_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      table_capture <= 13'd0;
    end else begin
      table_capture <= ram_dout[12:0];
    end
  end

  // SYNDROME AND CORRECTION
  wire [3:0] syndrome;
  wire       parity;
  wire [7:0] corrected;
  wire       single;
  wire       double;

  sfr_secded_check #(
    .DATA_BITS(8),
    .CHECK_BITS(4)
  ) u_check (
    .data(table_capture[7:0]),
    .stored_n(table_capture[12:8]),
    .syndrome(syndrome),
    .parity(parity)
  );

  sfr_secded_correct #(
    .DATA_BITS(8),
    .CHECK_BITS(4)
  ) u_correct (
    .data(table_capture[7:0]),
    .syndrome(syndrome),
    .parity(parity),
    .corrected(corrected),
    .single(single),
    .double(double)
  );

  reg [2:0] stage4_op;
  reg [7:0] stage4_address;
  reg       stage4_stale;
  reg [7:0] entry;
  reg       entry_single;
  reg       entry_double;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage4_op <= OP_NONE;
      stage4_address <= 8'd0;
      stage4_stale <= 1'b0;
      entry <= 8'd0;
      entry_single <= 1'b0;
      entry_double <= 1'b0;
    end else begin
      stage4_op <= stage3_op;
      stage4_address <= stage3_address;
      stage4_stale <= stage3_stale | (write_now & (slot_address == stage3_address));
      entry <= corrected;
      entry_single <= single;
      entry_double <= double;
    end
  end

  // OUTPUT CHOICE
  // Round robin from the port after the input's last choice, ports with credit before ports without. A lookup
  // is answered from the cycle of the check, so that its answer comes within the receive unit's 8 cycles.
  reg  [1:0] last_choice [0:3];
  wire [3:0] candidates;
  wire [3:0] with_credit;
  wire [3:0] choice_set;
  wire [1:0] last;
  reg  [1:0] chosen;
  reg        chosen_found;
  reg  [1:0] probe;

  assign candidates = double ? 4'd0 : (corrected[3:0] & healthy);
  assign with_credit = candidates & has_credit;
  assign choice_set = (with_credit != 4'd0) ? with_credit : candidates;
  assign last = last_choice[stage3_input];

  always @(*) begin
    chosen = 2'd0;
    chosen_found = 1'b0;
    probe = 2'd0;
    for (k = 4; k >= 1; k = k - 1) begin
      probe = last + k[1:0];
      if (choice_set[probe]) begin
        chosen = probe;
        chosen_found = 1'b1;
      end
    end
  end

  // RESULTS, REGISTER ANSWERS, WRITE-BACK
  wire stage3_lookup;
  wire stage4_lookup;
  wire stage4_read;
  wire stage4_scrub;

  assign stage3_lookup = (stage3_op == OP_LOOKUP);
  assign stage4_lookup = (stage4_op == OP_LOOKUP);
  assign stage4_read = (stage4_op == OP_READ);
  assign stage4_scrub = (stage4_op == OP_SCRUB);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      result_valid <= 4'd0;
      result_tag <= 2'd0;
      result_ok <= 1'b0;
      result_port <= 2'd0;
      for (k = 0; k < 4; k = k + 1) begin
        last_choice[k] <= 2'd0;
      end
      table_done <= 1'b0;
      table_rdata <= 10'd0;
      table_single <= 1'b0;
      table_double <= 1'b0;
      inject_table_done <= 1'b0;
      access_pending <= 1'b0;
      access_write <= 1'b0;
      access_address <= 8'd0;
      access_data <= 4'd0;
      writeback_pending <= 1'b0;
      writeback_address <= 8'd0;
      writeback_data <= 8'd0;
      scrub_address <= 8'd0;
    end else begin
      result_valid <= 4'd0;
      if (stage3_lookup) begin
        result_valid[stage3_input] <= 1'b1;
      end
      result_tag <= stage3_tag;
      result_ok <= chosen_found;
      result_port <= chosen;
      if (stage3_lookup && chosen_found) begin
        last_choice[stage3_input] <= chosen;
      end

      table_single <= (stage4_lookup | stage4_scrub) & entry_single;
      table_double <= (stage4_lookup | stage4_scrub) & entry_double;

      // register access
      table_done <= (access_go & access_write) | stage4_read;
      if (stage4_read) begin
        table_rdata <= {entry_double, entry_single, entry};
      end
      inject_table_done <= spi_write_go & (inject_table != 2'b00);
      if (table_req) begin
        access_pending <= 1'b1;
        access_write <= table_write;
        access_address <= table_addr;
        access_data <= table_wdata;
      end else if (access_go) begin
        access_pending <= 1'b0;
      end

      // scrubber
      if (scrub_go) begin
        scrub_address <= scrub_address + 8'd1;
      end
      if (hold) begin
        writeback_pending <= 1'b0;
      end else if (writeback_go) begin
        writeback_pending <= 1'b0;
      end else if (spi_write_go && (access_address == writeback_address)) begin
        writeback_pending <= 1'b0;
      end else if (stage4_scrub && entry_single && !stage4_stale && !(spi_write_go && (access_address == stage4_address))) begin
        writeback_pending <= 1'b1;
        writeback_address <= stage4_address;
        writeback_data <= entry;
      end
    end
  end

endmodule
