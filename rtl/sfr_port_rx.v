// Port receive unit: N-char capture, link state, word assembly, packet screen, credit and word FIFO.

module sfr_port_rx #(
  parameter PORT = 0,
  parameter TOKEN_BUCKETS = 4
) (
  input  wire                       clk_core,
  input  wire                       clk_port,
  input  wire                       rst_core_n,
  input  wire                       rst_port_n,
  input  wire                       scan_en,
  input  wire                       port_phase,
  input  wire [1:0]                 slot,
  input  wire [7:0]                 pad_data,
  input  wire                       pad_k,
  // configuration
  input  wire                       in_service,
  input  wire                       police_enable,
  input  wire [15:0]                rate,
  input  wire [7:0]                 depth,
  input  wire [15:0]                max_len,
  input  wire [9*TOKEN_BUCKETS-1:0] bucket_source,
  input  wire [TOKEN_BUCKETS-1:0]   bucket_write,
  input  wire                       quarantine_write,
  input  wire                       quarantine_value,
  input  wire [7:0]                 quarantine_source,
  output wire                       quarantine_bit,
  output wire                       quarantine_any,
  input  wire                       bist_active,
  input  wire                       bist_finished,
  // route lookup
  output reg                        lookup_request,
  output reg  [7:0]                 lookup_address,
  output reg  [1:0]                 lookup_tag,
  input  wire                       lookup_taken,
  input  wire                       result_valid,
  input  wire [1:0]                 result_tag,
  input  wire                       result_ok,
  input  wire [1:0]                 result_port,
  // queue manager
  output reg                        word_valid,
  output reg                        word_first,
  output reg                        word_last,
  output reg  [1:0]                 word_output,
  output reg  [42:0]                word_data,
  input  wire                       write_accept,
  output wire [5:0]                 reserve,
  output wire                       credit_want,
  input  wire                       credit_grant,
  // transmit unit of the same port
  output reg                        link_up,
  output reg                        lane_up,
  output wire                       link_reset,
  output wire                       restart,
  output wire                       credit_received,
  // status and events
  output reg                        waiting_link,
  output wire                       idle,
  output reg                        port_error,
  output reg                        port_drop,
  output reg                        bist_drop
);

  localparam [8:0] NCHAR_FILL = 9'h100;
  localparam [8:0] NCHAR_EOP  = 9'h101;
  localparam [8:0] NCHAR_EEP  = 9'h102;

  // PORT BOUNDARY
  reg [7:0] boundary_data;
  reg       boundary_k;

  always @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) begin
      boundary_data <= 8'd0;
      boundary_k <= 1'b0;
    end else begin
      boundary_data <= pad_data;
      boundary_k <= pad_k;
    end
  end

  // TRANSFER INTO THE CORE
  // The boundary register changes on the port clock edge that starts a port_phase cycle, so it is read at
  // the end of that cycle, one core period after it was launched.
  reg       nchar_valid;
  reg [7:0] nchar_data;
  reg       nchar_k;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      nchar_valid <= 1'b0;
      nchar_data <= 8'd0;
      nchar_k <= 1'b0;
    end else begin
      nchar_valid <= port_phase;
      if (port_phase) begin
        nchar_data <= boundary_data;
        nchar_k <= boundary_k;
      end
    end
  end

  // CODE DECODE
  wire is_data;
  wire is_eop;
  wire is_eep;
  wire is_end;
  wire carries_fct;
  wire is_link_up;
  wire is_link_down;
  wire is_known;
  wire code_error;

  assign is_data = nchar_valid & ~nchar_k;
  assign is_eop = nchar_valid & nchar_k & ((nchar_data == 8'h01) | (nchar_data == 8'h11));
  assign is_eep = nchar_valid & nchar_k & ((nchar_data == 8'h02) | (nchar_data == 8'h12));
  assign is_end = is_eop | is_eep;
  assign carries_fct = nchar_valid & nchar_k & ((nchar_data == 8'h03) | (nchar_data == 8'h11) | (nchar_data == 8'h12));
  assign is_link_up = nchar_valid & nchar_k & (nchar_data == 8'h20);
  assign is_link_down = nchar_valid & nchar_k & (nchar_data == 8'h21);
  assign is_known = (nchar_data == 8'h00) | (nchar_data == 8'h01) | (nchar_data == 8'h02) | (nchar_data == 8'h03) | (nchar_data == 8'h11) | (nchar_data == 8'h12) | (nchar_data == 8'h20) | (nchar_data == 8'h21) | (nchar_data == 8'h30);
  assign code_error = nchar_valid & nchar_k & ~is_known & link_up & in_service;

  // LINK STATE
  // After each restart event and each LINK_DOWN the port drops everything for a quiet time of 128 cycles, so
  // that no answer to an earlier RESTART can be taken for the answer to the next one
  reg  [7:0] quiet_count;        // cycles of quiet time left
  reg        in_service_seen;
  wire       quiet;
  wire       answer_due;         // RESTART sent, LINK_UP or LINK_DOWN awaited
  wire       restart_event;
  wire       service_lost;
  wire       link_up_event;
  wire       link_down_event;
  wire       answer_down;
  wire       link_up_error;
  wire       quiet_start;
  wire       lane_heard;         // LINK_UP and LINK_DOWN reach PORT_STATUS
  wire       link_event;

  assign quiet = (quiet_count != 8'd0);
  assign restart_event = in_service & (~in_service_seen | bist_finished);
  assign service_lost = ~in_service & in_service_seen;
  assign answer_due = in_service & ~link_up & ~quiet & ~restart_event;
  assign link_up_event = is_link_up & answer_due;
  assign answer_down = is_link_down & answer_due;
  assign link_down_event = is_link_down & in_service & link_up;
  assign link_up_error = is_link_up & in_service & link_up & ~restart_event;
  assign quiet_start = restart_event | link_down_event | answer_down;
  assign lane_heard = ~in_service | answer_due;
  assign link_event = restart_event | service_lost | link_up_event | link_down_event;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      quiet_count <= 8'd0;
    end else if (quiet_start) begin
      quiet_count <= 8'd128;
    end else if (service_lost) begin
      quiet_count <= 8'd0;
    end else if (quiet) begin
      quiet_count <= quiet_count - 8'd1;
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_service_seen <= 1'b0;
      link_up <= 1'b0;
      lane_up <= 1'b0;
      waiting_link <= 1'b0;
    end else begin
      in_service_seen <= in_service;

      // link as the datapath uses it
      if (restart_event || service_lost || link_down_event) begin
        link_up <= 1'b0;
      end else if (link_up_event) begin
        link_up <= 1'b1;
      end

      // lane as the host sees it, kept out of service
      if (restart_event || link_down_event) begin
        lane_up <= 1'b0;
        waiting_link <= 1'b1;
      end else if (is_link_up && lane_heard) begin
        lane_up <= 1'b1;
        waiting_link <= 1'b0;
      end else if (is_link_down && lane_heard) begin
        lane_up <= 1'b0;
      end
    end
  end

  assign link_reset = link_event;
  assign restart = in_service & (quiet_count == 8'd1) & ~restart_event;   // last cycle of the quiet time
  assign credit_received = carries_fct & link_up & in_service & ~link_event;

  // PACKET STATE
  reg        in_packet;
  reg        discard;            // the rest of the packet is dropped up to its end marker
  reg [1:0]  position;
  reg [26:0] assembly;
  reg [15:0] word_count;
  reg [1:0]  packet_tag;         // tells an answer from those of the next three packets
  reg [7:0]  source;
  reg        abort_pending;
  reg        abort_discard;

  reg [4:0]  outstanding;        // credited words not yet arrived
  reg [4:0]  held;               // words arrived and neither written nor dropped

  reg        out_valid;
  reg        end_pending;        // an end-marker-only word waits for the output word
  reg        end_pending_eep;
  reg [35:0] out_word;
  reg        out_first;
  reg        out_last;

  wire accept;
  wire word_start;
  wire credit_ok;
  wire credit_error;

  assign accept = link_up & in_service & ~abort_pending & ~link_event;
  assign word_start = accept & (is_data | is_end) & (~in_packet | (position == 2'd0));
  assign credit_ok = (outstanding != 5'd0);
  assign credit_error = word_start & ~credit_ok;

  // Word being completed by this N-char
  wire [8:0]  nchar;
  wire [8:0]  end_nchar;
  reg  [35:0] completed;
  reg  [35:0] aborted;

  assign nchar = {nchar_k, nchar_data};
  assign end_nchar = is_eep ? NCHAR_EEP : NCHAR_EOP;

  always @(*) begin
    case (position)
      2'd0: completed = {NCHAR_FILL, NCHAR_FILL, NCHAR_FILL, end_nchar};
      2'd1: completed = {NCHAR_FILL, NCHAR_FILL, end_nchar, assembly[8:0]};
      2'd2: completed = {NCHAR_FILL, end_nchar, assembly[17:0]};
      default: completed = {is_end ? end_nchar : nchar, assembly[26:0]};
    endcase
    case (position)
      2'd0: aborted = {NCHAR_FILL, NCHAR_FILL, NCHAR_FILL, NCHAR_EEP};
      2'd1: aborted = {NCHAR_FILL, NCHAR_FILL, NCHAR_EEP, assembly[8:0]};
      2'd2: aborted = {NCHAR_FILL, NCHAR_EEP, assembly[17:0]};
      default: aborted = {NCHAR_EEP, assembly[26:0]};
    endcase
  end

  wire drop_open;
  wire discarding;
  wire normal;
  wire runt;
  wire complete;
  wire length_cut;

  assign normal = in_packet & ~discarding;
  assign runt = accept & normal & is_end & (word_count == 16'd0) & (position != 2'd3) & ~credit_error;
  assign complete = accept & normal & ~credit_error & ~runt & (is_end | (is_data & (position == 2'd3)));
  assign length_cut = complete & ~is_end & ((word_count + 16'd1) == max_len);

  // Abort: a link event or a word without credit ends an open packet with EEP, or drops it whole if
  // nothing of it has reached the FIFO yet
  wire abort_request;
  wire abort_fire;
  wire abort_drop;
  wire abort_word;

  assign abort_request = (link_event & normal) | (credit_error & normal);
  assign abort_fire = (abort_request | abort_pending) & ~out_valid & ~end_pending;
  assign abort_drop = abort_fire & ((word_count == 16'd0) | discard);
  assign abort_word = abort_fire & ~abort_drop;

  // OUTPUT WORD AND PACKET DECISION
  // The screen verdict is always known when the first word completes, the route answer may come later. The
  // first word waits in the output word with its own copy of the decision, so that the next packet can start.
  reg       decision_route;
  reg       route_ok;
  reg [1:0] route_port;
  reg       quarantined;
  reg       police_unassigned;
  reg       police_empty;

  reg [1:0] out_tag;
  reg       out_route;
  reg       out_route_ok;
  reg [1:0] out_port;
  reg       out_screened;     // dropped by quarantine or policer

  wire decision_ready;
  wire decision_drop;
  wire out_push;
  wire out_drop;
  wire fifo_full;

  assign decision_ready = out_route;
  assign decision_drop = ~out_route_ok | out_screened;
  assign out_push = out_valid & ~fifo_full & (~out_first | (decision_ready & ~decision_drop));
  assign out_drop = out_valid & out_first & decision_ready & decision_drop;

  // The N-char taken in the cycle that drops the open packet's first word is dropped with it
  assign drop_open = out_drop & ~out_last & ~end_pending & in_packet;
  assign discarding = discard | drop_open;

  // SOURCE SCREEN
  reg  source_check;
  reg  source_check_late;
  wire hit;
  wire verdict_valid;
  wire drop_unassigned;
  wire drop_empty;
  wire set_request;

  assign set_request = length_cut | (verdict_valid & drop_empty & in_packet);

  sfr_quarantine u_quarantine (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .lookup(source_check),
    .lookup_source(source),
    .hit(hit),
    .set_request(set_request),
    .set_source(source),
    .register_write(quarantine_write),
    .register_value(quarantine_value),
    .register_source(quarantine_source),
    .selected_bit(quarantine_bit),
    .any(quarantine_any)
  );

  sfr_policer #(
    .TOKEN_BUCKETS(TOKEN_BUCKETS)
  ) u_policer (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .police_enable(police_enable),
    .rate(rate),
    .depth(depth),
    .bucket_source(bucket_source),
    .bucket_write(bucket_write),
    .check(source_check),
    .source(source),
    .quarantined(hit),
    .verdict_valid(verdict_valid),
    .drop_unassigned(drop_unassigned),
    .drop_empty(drop_empty)
  );

  // HELD WORDS AND CREDIT
  wire [4:0] held_add;
  wire [4:0] held_sub;

  wire stray_end;

  assign stray_end = accept & is_end & ~in_packet;
  assign held_add = {4'd0, word_start & credit_ok & ((~in_packet & is_data) | normal)} + {4'd0, abort_word & (position == 2'd0)};
  wire drop_following;

  // A dropped first word takes its packet's waiting end word, or else the partial word in assembly
  assign drop_following = out_drop & ~out_last & (end_pending | (in_packet & (position != 2'd0)));
  assign held_sub = {4'd0, write_accept} + {4'd0, out_drop} + {4'd0, drop_following} + {4'd0, abort_drop & (position != 2'd0) & ~discard} + {4'd0, runt};

  assign reserve = {1'b0, outstanding} + {1'b0, held} + 6'd1;
  assign credit_want = link_up & in_service & ~abort_pending & (({1'b0, outstanding} + {1'b0, held}) <= 6'd8);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      outstanding <= 5'd0;
      held <= 5'd0;
    end else begin
      if (link_event) begin
        outstanding <= 5'd0;
      end else if (credit_grant) begin
        outstanding <= outstanding + 5'd8 - {4'd0, word_start & credit_ok};
      end else if (word_start && credit_ok) begin
        outstanding <= outstanding - 5'd1;
      end
      held <= held + held_add - held_sub;
    end
  end

  // ASSEMBLY
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
      position <= 2'd0;
      assembly <= 27'd0;
      word_count <= 16'd0;
      packet_tag <= 2'd0;
      source <= 8'd0;
      source_check <= 1'b0;
      source_check_late <= 1'b0;
      abort_pending <= 1'b0;
      abort_discard <= 1'b0;
      lookup_request <= 1'b0;
      lookup_address <= 8'd0;
      lookup_tag <= 2'd0;
      out_valid <= 1'b0;
      end_pending <= 1'b0;
      end_pending_eep <= 1'b0;
      out_word <= 36'd0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      decision_route <= 1'b0;
      route_ok <= 1'b0;
      route_port <= 2'd0;
      quarantined <= 1'b0;
      police_unassigned <= 1'b0;
      police_empty <= 1'b0;
      out_tag <= 2'd0;
      out_route <= 1'b0;
      out_route_ok <= 1'b0;
      out_port <= 2'd0;
      out_screened <= 1'b0;
    end else begin
      source_check <= 1'b0;
      source_check_late <= source_check;
      if (lookup_taken) begin
        lookup_request <= 1'b0;
      end

      // output word leaves
      if (out_push || out_drop) begin
        out_valid <= 1'b0;
      end
      if (out_drop && !out_last) begin
        if (end_pending) begin
          end_pending <= 1'b0;
        end else if (in_packet) begin
          discard <= 1'b1;
        end
      end else if (end_pending && !out_valid) begin
        end_pending <= 1'b0;
        out_valid <= 1'b1;
        out_word <= {NCHAR_FILL, NCHAR_FILL, NCHAR_FILL, end_pending_eep ? NCHAR_EEP : NCHAR_EOP};
        out_first <= 1'b0;
        out_last <= 1'b1;
      end

      // packet decision parts
      if (result_valid && (result_tag == packet_tag)) begin
        decision_route <= 1'b1;
        route_ok <= result_ok;
        route_port <= result_port;
      end
      if (result_valid && (result_tag == out_tag) && out_valid && out_first) begin
        out_route <= 1'b1;
        out_route_ok <= result_ok;
        out_port <= result_port;
      end
      if (source_check_late) begin
        quarantined <= hit;
      end
      if (verdict_valid) begin
        police_unassigned <= drop_unassigned;
        police_empty <= drop_empty;
      end

      // N-chars
      if (accept && is_data && !in_packet) begin
        in_packet <= 1'b1;
        discard <= ~credit_ok;
        position <= 2'd1;
        assembly[8:0] <= nchar;
        word_count <= 16'd0;
        packet_tag <= packet_tag + 2'd1;
        decision_route <= 1'b0;
        quarantined <= 1'b0;
        police_unassigned <= 1'b0;
        police_empty <= 1'b0;
        if (credit_ok) begin
          lookup_request <= 1'b1;
          lookup_address <= nchar_data;
          lookup_tag <= packet_tag + 2'd1;
        end
      end else if (accept && in_packet && discarding && (is_data || is_end)) begin
        position <= is_end ? 2'd0 : position + 2'd1;
        if (is_end) begin
          in_packet <= 1'b0;
          discard <= 1'b0;
        end
      end else if (accept && normal && (is_data || is_end) && !credit_error) begin
        position <= position + 2'd1;
        case (position)
          2'd0: assembly[8:0] <= nchar;
          2'd1: assembly[17:9] <= nchar;
          default: assembly[26:18] <= nchar;
        endcase
        if (is_data && (position == 2'd1) && (word_count == 16'd0)) begin
          source <= nchar_data;
          source_check <= 1'b1;
        end
        if (runt) begin
          in_packet <= 1'b0;
          position <= 2'd0;
        end else if (complete && is_end && (position == 2'd0) && out_valid) begin
          end_pending <= 1'b1;
          end_pending_eep <= is_eep;
          word_count <= word_count + 16'd1;
          in_packet <= 1'b0;
        end else if (complete) begin
          out_valid <= 1'b1;
          out_word <= length_cut ? {NCHAR_EEP, assembly} : completed;
          out_first <= (word_count == 16'd0);
          out_last <= is_end | length_cut;
          out_tag <= packet_tag;
          out_route <= decision_route | (result_valid & (result_tag == packet_tag));
          out_route_ok <= (result_valid & (result_tag == packet_tag)) ? result_ok : route_ok;
          out_port <= (result_valid & (result_tag == packet_tag)) ? result_port : route_port;
          out_screened <= quarantined | police_unassigned | police_empty;
          word_count <= word_count + 16'd1;
          position <= 2'd0;
          if (is_end) begin
            in_packet <= 1'b0;
          end
          if (length_cut) begin
            discard <= 1'b1;
          end
        end
      end

      // abort of an open packet
      if (abort_request && !abort_fire) begin
        abort_pending <= 1'b1;
        abort_discard <= credit_error & ~is_end;
      end
      if (abort_fire) begin
        abort_pending <= 1'b0;
        position <= 2'd0;
        in_packet <= abort_pending ? abort_discard : (credit_error & ~is_end);
        discard <= abort_pending ? abort_discard : (credit_error & ~is_end);
        if (abort_word) begin
          out_valid <= 1'b1;
          out_word <= aborted;
          out_first <= 1'b0;
          out_last <= 1'b1;
        end
      end
      if (link_event && in_packet && discarding) begin
        in_packet <= 1'b0;
        discard <= 1'b0;
        position <= 2'd0;
      end
    end
  end

  // EVENTS
  // The word phase restarts at each end marker, LINK_UP and LINK_DOWN, because the link controller drops an
  // unfinished packet before it sends either code. Words wait for the port's count slot, one cycle in four.
  reg [4:0] bist_drop_pending;   // words to count in BIST_DROPS
  reg [1:0] drop_position;

  wire bist_word;
  wire bist_count;

  assign bist_word = bist_active & (is_data | is_end) & (drop_position == 2'd0);
  assign bist_count = (bist_drop_pending != 5'd0) & (slot == PORT);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_error <= 1'b0;
      port_drop <= 1'b0;
      bist_drop <= 1'b0;
      bist_drop_pending <= 5'd0;
      drop_position <= 2'd0;
    end else begin
      port_error <= code_error | link_up_error | credit_error | runt | stray_end | length_cut;
      port_drop <= out_drop;
      if (is_end || is_link_up || is_link_down) begin
        drop_position <= 2'd0;
      end else if (is_data) begin
        drop_position <= drop_position + 2'd1;
      end
      bist_drop <= bist_count;
      if (bist_word && !bist_count && (bist_drop_pending != 5'd31)) begin
        bist_drop_pending <= bist_drop_pending + 5'd1;
      end else if (bist_count && !bist_word) begin
        bist_drop_pending <= bist_drop_pending - 5'd1;
      end
    end
  end

  // FIFO
  wire [39:0] fifo_head;
  wire        fifo_empty;
  wire        fifo_pop;

  sfr_rx_fifo #(
    .WIDTH(40)
  ) u_fifo (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .push(out_push),
    .push_data({out_port, out_last, out_first, out_word}),
    .pop(fifo_pop),
    .head(fifo_head),
    .empty(fifo_empty),
    .full(fifo_full)
  );

  // ENCODE INTO THE WRITE STAGE
  wire [6:0] check;

  sfr_secded_encode #(
    .DATA_BITS(36),
    .CHECK_BITS(6)
  ) u_encode (
    .data(fifo_head[35:0]),
    .check(check)
  );

  // The write stage refills only when empty, which keeps the queue manager's accept off the FIFO pointers;
  // the next write slot of this port is eight cycles away
  assign fifo_pop = ~fifo_empty & ~word_valid;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_output <= 2'd0;
      word_data <= 43'd0;
    end else begin
      if (fifo_pop) begin
        word_valid <= 1'b1;
        word_data <= {~check, fifo_head[35:0]};
        word_first <= fifo_head[36];
        word_last <= fifo_head[37];
        word_output <= fifo_head[39:38];
      end else if (write_accept) begin
        word_valid <= 1'b0;
      end
    end
  end

  assign idle = ~in_packet & ~abort_pending & ~end_pending & (held == 5'd0);

endmodule
