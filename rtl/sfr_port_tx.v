// Port transmit unit: correction, serializer queue, credit, FCT insertion and N-char output.

module sfr_port_tx (
  input  wire        clk_core,
  input  wire        clk_port,
  input  wire        rst_core_n,
  input  wire        rst_port_n,
  input  wire        port_phase,
  output wire [7:0]  pad_data,
  output wire        pad_k,
  // link state from the receive unit of the same port
  input  wire        in_service,
  input  wire        link_up,
  input  wire        link_reset,
  input  wire        restart,
  input  wire        credit_received,
  input  wire        credit_grant,      // our receiver took 8 words of credit: send one FCT
  // queue manager
  output wire        read_ready,
  input  wire        read_grant,
  output reg         read_end,
  // buffer read data for this port
  input  wire        read_valid,
  input  wire [35:0] read_data,
  input  wire [5:0]  read_syndrome,
  input  wire        read_parity,
  // status and events
  output wire        has_credit,
  output reg         buffer_single,
  output reg         buffer_double,
  output reg         port_error,
  output reg         port_drop
);

  localparam [8:0] NCHAR_FILL    = 9'h100;
  localparam [8:0] NCHAR_EOP     = 9'h101;
  localparam [8:0] NCHAR_EEP     = 9'h102;
  localparam [8:0] NCHAR_FCT     = 9'h103;
  localparam [8:0] NCHAR_EOP_FCT = 9'h111;
  localparam [8:0] NCHAR_EEP_FCT = 9'h112;
  localparam [8:0] NCHAR_RESTART = 9'h130;

  // CORRECTION
  wire [35:0] corrected;
  wire        single;
  wire        double;

  sfr_secded_correct #(
    .DATA_BITS(36),
    .CHECK_BITS(6)
  ) u_correct (
    .data(read_data),
    .syndrome(read_syndrome),
    .parity(read_parity),
    .corrected(corrected),
    .single(single),
    .double(double)
  );

  // END MARKER SEARCH
  wire [3:0] end_at;
  wire       end_found;
  wire [1:0] end_position;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_end
      assign end_at[n] = corrected[9*n+8] & ((corrected[9*n +: 8] == 8'h01) | (corrected[9*n +: 8] == 8'h02));
    end
  endgenerate

  assign end_found = end_at != 4'd0;
  assign end_position = end_at[0] ? 2'd0 : (end_at[1] ? 2'd1 : (end_at[2] ? 2'd2 : 2'd3));

  // ARRIVAL
  // Words are dropped while the output is down, and after an uncorrectable word up to its packet's end
  reg  drop_rest;
  reg  packet_open;
  reg  in_flight;
  wire arrival_keep;

  assign arrival_keep = read_valid & link_up & ~drop_rest & ~link_reset;

  // SERIALIZER QUEUE
  // Entry: {append EEP, uncorrectable, end found, end position, word}
  reg [40:0] entry0;
  reg [40:0] entry1;
  reg [1:0]  queue_count;
  wire       queue_pop;
  wire [40:0] arrival_entry;

  assign arrival_entry = {double & ~end_found, double, end_found, end_position, corrected};

  // CREDIT AND FCT STATE
  reg [5:0] credit;
  reg [1:0] fct_pending;
  reg [3:0] fct_wait;
  reg       restart_pending;

  // SEND REGISTER
  reg        send_active;
  reg [35:0] send_word;
  reg [1:0]  send_position;
  reg [1:0]  send_last;
  reg        send_end;
  reg        send_uncorrectable;
  reg        send_append;
  reg        eep_owed;
  reg        packet_sent_open;  // a packet has started at the pins and its end marker has not
  reg        close_owed;        // the port left service: end the packet at the pins

  // SENDER
  // One N-char is chosen in each port_phase cycle and held in tx_out for the port boundary register
  wire        tick;
  reg  [8:0]  emit;
  reg         emit_start;       // a word starts: one credit
  reg         emit_fct;         // a pending FCT leaves, alone or on an end marker
  reg         emit_restart;
  reg         emit_load;        // the queue head moves into the send register
  reg         emit_finish;      // the send register empties
  reg         emit_eep;
  reg         emit_close;
  reg         emit_advance;

  wire [40:0] head;
  wire        head_valid;
  wire        fct_alone_due;
  wire        service_lost;     // no new word starts as the port leaves service

  assign tick = port_phase;
  assign head = entry0;
  assign head_valid = (queue_count != 2'd0);
  assign fct_alone_due = (fct_pending != 2'd0) & (~head_valid | (credit == 6'd0) | fct_wait[3]);
  assign service_lost = link_reset & ~in_service;

  // N-char of a word at a position, with end markers turned into EEP or twins as needed
  function [8:0] word_nchar;
    input [35:0] word;
    input [1:0]  position;
    input        at_end;
    input        uncorrectable;
    input        with_fct;
    reg   [8:0]  raw;
    reg          error_end;
    begin
      raw = word[9*position +: 9];
      error_end = uncorrectable | (raw == NCHAR_EEP);
      if (at_end) begin
        if (error_end) begin
          word_nchar = with_fct ? NCHAR_EEP_FCT : NCHAR_EEP;
        end else begin
          word_nchar = with_fct ? NCHAR_EOP_FCT : NCHAR_EOP;
        end
      end else begin
        word_nchar = raw;
      end
    end
  endfunction

  wire       fct_ready;
  wire       head_at_end;
  wire [1:0] head_last;
  wire       send_at_end;

  assign fct_ready = (fct_pending != 2'd0);
  assign head_at_end = head[38] & (head[37:36] == 2'd0);
  assign head_last = head[38] ? head[37:36] : 2'd3;
  assign send_at_end = send_end & (send_position == send_last);

  always @(*) begin
    emit = NCHAR_FILL;
    emit_start = 1'b0;
    emit_fct = 1'b0;
    emit_restart = 1'b0;
    emit_load = 1'b0;
    emit_finish = 1'b0;
    emit_eep = 1'b0;
    emit_close = 1'b0;
    emit_advance = 1'b0;
    if (restart_pending && in_service) begin
      emit = NCHAR_RESTART;
      emit_restart = 1'b1;
    end else if (close_owed) begin
      // EEP in the word under way, else as a word of its own with credit, else nothing
      if (send_active || (packet_sent_open && (credit != 6'd0))) begin
        emit = NCHAR_EEP;
        emit_close = 1'b1;
      end
    end else if (!link_up) begin
      emit = NCHAR_FILL;
    end else if (send_active) begin
      emit = word_nchar(send_word, send_position, send_at_end, send_uncorrectable, fct_ready);
      emit_fct = send_at_end & fct_ready;
      emit_advance = 1'b1;
      emit_finish = (send_position == send_last);
    end else if (eep_owed) begin
      if (credit != 6'd0) begin
        emit = fct_ready ? NCHAR_EEP_FCT : NCHAR_EEP;
        emit_fct = fct_ready;
        emit_start = 1'b1;
        emit_eep = 1'b1;
      end else if (fct_ready) begin
        emit = NCHAR_FCT;
        emit_fct = 1'b1;
      end
    end else if (fct_alone_due) begin
      emit = NCHAR_FCT;
      emit_fct = 1'b1;
    end else if (head_valid && (credit != 6'd0) && !service_lost) begin
      emit = word_nchar(head[35:0], 2'd0, head_at_end, head[39], fct_ready);
      emit_fct = head_at_end & fct_ready;
      emit_start = 1'b1;
      emit_load = 1'b1;
    end
  end

  assign queue_pop = tick & emit_load;

  // PACKET AT THE PINS
  wire emit_end;

  assign emit_end = emit_eep | emit_close | (emit_load & head_at_end) | (emit_advance & send_at_end);

  // STATE UPDATE
  reg [8:0] tx_out;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tx_out <= 9'd0;
      entry0 <= 41'd0;
      entry1 <= 41'd0;
      queue_count <= 2'd0;
      credit <= 6'd0;
      fct_pending <= 2'd0;
      fct_wait <= 4'd0;
      restart_pending <= 1'b0;
      send_active <= 1'b0;
      send_word <= 36'd0;
      send_position <= 2'd0;
      send_last <= 2'd0;
      send_end <= 1'b0;
      send_uncorrectable <= 1'b0;
      send_append <= 1'b0;
      eep_owed <= 1'b0;
      packet_sent_open <= 1'b0;
      close_owed <= 1'b0;
      drop_rest <= 1'b0;
      packet_open <= 1'b0;
      in_flight <= 1'b0;
      read_end <= 1'b0;
      buffer_single <= 1'b0;
      buffer_double <= 1'b0;
      port_error <= 1'b0;
      port_drop <= 1'b0;
    end else begin
      // output N-char, stored with K inverted so that reset shows FILL
      if (tick) begin
        tx_out <= {~emit[8], emit[7:0]};
      end

      // read requests in flight
      if (read_grant) begin
        in_flight <= 1'b1;
      end else if (read_valid) begin
        in_flight <= 1'b0;
      end

      // arrival
      read_end <= read_valid & end_found;
      buffer_single <= read_valid & single;
      buffer_double <= read_valid & double;
      port_error <= read_valid & (single | double);
      port_drop <= read_valid & end_found & ~link_up & ~drop_rest;
      if (read_valid) begin
        packet_open <= ~end_found;
        if (end_found) begin
          drop_rest <= 1'b0;
        end else if (arrival_keep && double) begin
          drop_rest <= 1'b1;
        end
      end

      // serializer queue
      if (link_reset) begin
        queue_count <= 2'd0;
      end else begin
        case ({arrival_keep, queue_pop})
          2'b10: begin
            if (queue_count == 2'd0) begin
              entry0 <= arrival_entry;
            end else begin
              entry1 <= arrival_entry;
            end
            queue_count <= queue_count + 2'd1;
          end
          2'b01: begin
            entry0 <= entry1;
            queue_count <= queue_count - 2'd1;
          end
          2'b11: begin
            if (queue_count == 2'd1) begin
              entry0 <= arrival_entry;
            end else begin
              entry0 <= entry1;
              entry1 <= arrival_entry;
            end
          end
          default: begin
          end
        endcase
      end

      // send register
      // Leaving service keeps the word under way for one more N-char, which closes the packet
      if (link_reset && !service_lost) begin
        send_active <= 1'b0;
        eep_owed <= 1'b0;
      end else if (tick) begin
        if (close_owed) begin
          send_active <= 1'b0;
          eep_owed <= 1'b0;
        end else if (emit_load) begin
          send_word <= head[35:0];
          send_end <= head[38];
          send_last <= head_last;
          send_uncorrectable <= head[39];
          send_append <= head[40];
          send_position <= 2'd1;
          send_active <= (head_last != 2'd0);
          eep_owed <= (head_last == 2'd0) & head[40];
        end else if (emit_advance) begin
          send_position <= send_position + 2'd1;
          if (emit_finish) begin
            send_active <= 1'b0;
            eep_owed <= send_append;
          end
        end else if (emit_eep) begin
          eep_owed <= 1'b0;
        end
      end
      if (link_reset) begin
        drop_rest <= packet_open | (read_valid & ~end_found);
      end

      // packet open at the pins
      if (link_reset && !service_lost) begin
        packet_sent_open <= 1'b0;
      end else if (tick) begin
        if (close_owed || emit_end) begin
          packet_sent_open <= 1'b0;
        end else if (emit_start) begin
          packet_sent_open <= 1'b1;
        end
      end
      if (link_reset) begin
        close_owed <= service_lost;
      end else if (tick) begin
        close_owed <= 1'b0;
      end

      // credit from the partner
      if ((link_reset && !service_lost) || (tick && close_owed)) begin
        credit <= 6'd0;
      end else begin
        if (credit_received && (credit > 6'd24)) begin
          credit <= 6'd32 - {5'd0, tick & emit_start};
        end else begin
          credit <= credit + (credit_received ? 6'd8 : 6'd0) - {5'd0, tick & emit_start};
        end
      end
      if (credit_received && (credit > 6'd24)) begin
        port_error <= 1'b1;
      end

      // FCTs owed to the partner
      if (link_reset) begin
        fct_pending <= 2'd0;
        fct_wait <= 4'd0;
      end else begin
        fct_pending <= fct_pending + {1'b0, credit_grant} - {1'b0, tick & emit_fct};
        if (tick && emit_fct) begin
          fct_wait <= 4'd0;
        end else if (tick && emit_start && fct_ready) begin
          fct_wait <= fct_wait + 4'd1;
        end
      end

      // restart
      if (restart) begin
        restart_pending <= 1'b1;
      end else if (!in_service || (tick && emit_restart)) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // READ REQUESTS
  wire [1:0] waiting_words;

  assign waiting_words = queue_count + {1'b0, in_flight};
  // While words are only dropped, reads go on one at a time to find the packet's end
  assign read_ready = (link_up & ~drop_rest) ? ((waiting_words < 2'd2) & (credit > {4'd0, waiting_words})) : ~in_flight;
  assign has_credit = (credit != 6'd0);

  // PORT BOUNDARY
  reg [8:0] boundary;

  always @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) begin
      boundary <= 9'd0;
    end else begin
      boundary <= tx_out;
    end
  end

  assign pad_data = boundary[7:0];
  assign pad_k = ~boundary[8];

endmodule
