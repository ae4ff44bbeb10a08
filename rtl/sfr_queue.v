// Queue manager: page and packet link lists, free pages, output queues, write and read state.

module sfr_queue (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        scan_en,
  input  wire [2:0]  slot,
  input  wire        hold,             // the BIST owns the macros
  input  wire        rebuild,          // pulse: empty every queue and free every page
  // receive side
  input  wire [3:0]  word_valid,
  input  wire [3:0]  word_first,
  input  wire [3:0]  word_last,
  input  wire [7:0]  word_output,
  output reg  [3:0]  write_accept,
  input  wire [23:0] reserve,          // pages held back for each input's credited words
  input  wire [3:0]  credit_want,
  output reg  [3:0]  credit_grant,
  // transmit side
  input  wire [3:0]  read_ready,
  input  wire [3:0]  read_end,         // pulse: the word last read for that output ended its packet
  output reg  [3:0]  read_grant,
  // buffer
  output reg         write_enable,
  output reg  [11:0] write_address,
  output reg         read_enable,
  output reg  [11:0] read_address,
  // status
  output wire        queues_empty,
  output wire        writers_idle
);

  integer k;

  wire       write_cycle;
  wire [1:0] slot_port;

  assign write_cycle = ~slot[0];
  assign slot_port = slot[2:1];

  // WRITER STATE
  reg [7:0] writer_page [0:3];
  reg [4:0] writer_count [0:3];       // words written in the current page, 0 to 16
  reg [1:0] writer_output [0:3];
  reg [7:0] writer_head [0:3];        // head page of the open packet
  reg [3:0] writer_open;
  reg [3:0] writer_leading;           // the open packet is its output's first packet

  // READER STATE
  reg [7:0] reader_page [0:3];
  reg [3:0] reader_word [0:3];        // next word to read in the current page
  reg [3:0] reader_active;
  reg [3:0] reader_advance;           // word 15 was read, the next read follows the page link
  reg [3:0] reader_end;

  // OUTPUT QUEUES
  reg [7:0] queue_head [0:3];
  reg [7:0] queue_tail [0:3];
  reg [8:0] queue_packets [0:3];
  reg [8:0] queue_pages [0:3];

  // FREE PAGES
  // Pages never used since the last rebuild are handed out first, so a rebuild needs no walk of the list
  reg [8:0] fresh_used;
  reg [7:0] list_head;
  reg [7:0] list_tail;
  reg [8:0] list_count;
  reg       second_valid;

  // LINK LIST READ REGISTERS
  reg [7:0] page_link_read;
  reg [7:0] packet_link_read;
  reg       link_written;
  reg       packet_link_valid;
  reg [8:0] reserved_total;

  // PAGE AND PACKET LINK ARRAYS
  reg         page_link_write;
  reg  [7:0]  page_link_address;
  reg  [7:0]  page_link_data;
  reg         packet_link_write;
  reg  [7:0]  packet_link_address;
  reg  [7:0]  packet_link_data;
  wire [2047:0] page_link_rows;
  wire [2047:0] packet_link_rows;

  genvar r;
  generate
    for (r = 0; r < 256; r = r + 1) begin : g_link
      wire page_clk;
      wire packet_clk;
      reg [7:0] page_next;
      reg [7:0] packet_next;

      sfr_clkgate u_page_gate (
        .clk(clk_core),
        .enable(page_link_write & (page_link_address == r)),
        .test_enable(scan_en),
        .gclk(page_clk)
      );

      sfr_clkgate u_packet_gate (
        .clk(clk_core),
        .enable(packet_link_write & (packet_link_address == r)),
        .test_enable(scan_en),
        .gclk(packet_clk)
      );

      always @(posedge page_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          page_next <= 8'd0;
        end else begin
          page_next <= page_link_data;
        end
      end

      always @(posedge packet_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          packet_next <= 8'd0;
        end else begin
          packet_next <= packet_link_data;
        end
      end

      assign page_link_rows[8*r +: 8] = page_next;
      assign packet_link_rows[8*r +: 8] = packet_next;
    end
  endgenerate

  // LINK READS
  // Each read is a 256-to-1 multiplexer, so it ends in a register. A write cycle reads for the next reader,
  // a read cycle reads the second page of the free list for the next writer.
  wire [7:0] page_link_select;
  wire [7:0] packet_link_select;
  reg        link_busy;

  assign page_link_select = write_cycle ? reader_page[slot_port] : list_head;
  assign packet_link_select = queue_head[slot_port];

  always @(*) begin
    link_busy = 1'b0;
    for (k = 0; k < 4; k = k + 1) begin
      if (writer_open[k] && (writer_page[k] == reader_page[slot_port])) begin
        link_busy = 1'b1;
      end
    end
  end

  // FREE PAGE ACCOUNTING
  wire [8:0] fresh_left;
  wire [8:0] free_total;
  wire       fresh_available;
  wire       page_available;
  wire [7:0] next_free_page;

  assign fresh_left = 9'd256 - fresh_used;
  assign free_total = fresh_left + list_count;
  assign fresh_available = ~fresh_used[8];
  assign page_available = fresh_available | (list_count == 9'd1) | ((list_count > 9'd1) & second_valid);
  assign next_free_page = fresh_available ? fresh_used[7:0] : list_head;

  // WRITE SLOT
  wire [1:0] writer;
  wire [1:0] new_output;
  wire       writer_first;
  wire       writer_last;
  wire       writer_needs_page;
  wire       cap_open;
  wire       write_go;
  wire [1:0] page_owner;

  assign writer = slot_port;
  assign new_output = word_output[2*writer +: 2];
  assign writer_first = word_first[writer];
  assign writer_last = word_last[writer];
  assign writer_needs_page = writer_first | (writer_count[writer] == 5'd16);
  assign cap_open = (queue_pages[new_output] < 9'd32);
  assign write_go = write_cycle & ~hold & word_valid[writer] & (~writer_needs_page | page_available) & (~writer_first | cap_open);
  assign page_owner = writer_first ? new_output : writer_output[writer];

  // READ SLOT
  wire [1:0] reader;
  wire       reader_done;
  wire       reader_start;
  wire       reader_follow;
  wire       reader_next;
  reg        word_written;

  assign reader = slot_port;

  always @(*) begin
    word_written = 1'b1;
    for (k = 0; k < 4; k = k + 1) begin
      if (writer_open[k] && (writer_page[k] == reader_page[reader]) && (writer_count[k] <= {1'b0, reader_word[reader]})) begin
        word_written = 1'b0;
      end
    end
  end

  assign reader_done = ~write_cycle & reader_active[reader] & reader_end[reader];
  assign reader_start = ~write_cycle & ~hold & (~reader_active[reader] | reader_end[reader]) & (queue_packets[reader] != 9'd0) & read_ready[reader] & ((queue_packets[reader] == 9'd1) | packet_link_valid);
  assign reader_follow = ~write_cycle & ~hold & reader_active[reader] & ~reader_end[reader] & reader_advance[reader] & read_ready[reader] & link_written;
  assign reader_next = ~write_cycle & ~hold & reader_active[reader] & ~reader_end[reader] & ~reader_advance[reader] & read_ready[reader] & word_written;

  wire       free_push;
  wire [7:0] freed_page;

  assign free_push = reader_done | reader_follow;
  assign freed_page = reader_page[reader];

  // COMMANDS TO THE BUFFER AND LINK WRITES
  always @(*) begin
    write_accept = 4'd0;
    write_enable = 1'b0;
    write_address = {writer_page[writer], writer_count[writer][3:0]};
    read_grant = 4'd0;
    read_enable = 1'b0;
    read_address = {reader_page[reader], reader_word[reader]};
    page_link_write = 1'b0;
    page_link_address = list_tail;
    page_link_data = freed_page;
    packet_link_write = 1'b0;
    packet_link_address = queue_tail[new_output];
    packet_link_data = next_free_page;
    if (write_go) begin
      write_accept[writer] = 1'b1;
      write_enable = 1'b1;
      if (writer_needs_page) begin
        write_address = {next_free_page, 4'd0};
      end
      if (writer_needs_page && !writer_first) begin
        page_link_write = 1'b1;
        page_link_address = writer_page[writer];
        page_link_data = next_free_page;
      end
      if (writer_first && (queue_packets[new_output] != 9'd0)) begin
        packet_link_write = 1'b1;
      end
    end
    if (free_push && (list_count != 9'd0)) begin
      page_link_write = 1'b1;
    end
    if (reader_start) begin
      read_grant[reader] = 1'b1;
      read_enable = 1'b1;
      read_address = {queue_head[reader], 4'd0};
    end else if (reader_follow) begin
      read_grant[reader] = 1'b1;
      read_enable = 1'b1;
      read_address = {page_link_read, 4'd0};
    end else if (reader_next) begin
      read_grant[reader] = 1'b1;
      read_enable = 1'b1;
    end
  end

  // FIRST PACKETS
  // An open packet becomes its output's first packet when its transmit unit starts it, or when it heads the
  // queue with nothing being read. Both head pages are live then, so the compare cannot hit a reused page.
  reg [3:0] leading_found;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      leading_found[k] = writer_open[k] & (queue_packets[writer_output[k]] != 9'd0) & (queue_head[writer_output[k]] == writer_head[k]) & (~reader_active[writer_output[k]] | (reader_start & (reader == writer_output[k])));
    end
  end

  // The flag rises a cycle after its cause, which only delays a grant, and falls with the write that ends
  // the packet
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      writer_leading <= 4'd0;
    end else if (rebuild) begin
      writer_leading <= 4'd0;
    end else begin
      for (k = 0; k < 4; k = k + 1) begin
        if (leading_found[k]) begin
          writer_leading[k] <= 1'b1;
        end
      end
      if (write_go && (writer_first || writer_last)) begin
        writer_leading[writer] <= 1'b0;
      end
    end
  end

  // CREDIT GRANTS
  // One input may take 8 words of credit in its write slot, if the pages left over all reservations allow it.
  // An input writing a first packet may go down to 8 spare pages and every other input stops at 16, so that a
  // packet queued behind a first packet cannot take the pages that the first packet needs.
  wire [8:0] spare_pages;
  wire       room_for_credit;

  assign spare_pages = free_total - reserved_total;
  assign room_for_credit = (free_total >= reserved_total) & ((spare_pages >= 9'd16) | (writer_leading[writer] & (spare_pages >= 9'd8)));

  always @(*) begin
    credit_grant = 4'd0;
    if (write_cycle && !hold && credit_want[writer] && room_for_credit) begin
      credit_grant[writer] = 1'b1;
    end
  end

  // STATE UPDATE
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (k = 0; k < 4; k = k + 1) begin
        writer_page[k] <= 8'd0;
        writer_count[k] <= 5'd0;
        writer_output[k] <= 2'd0;
        writer_head[k] <= 8'd0;
        reader_page[k] <= 8'd0;
        reader_word[k] <= 4'd0;
        queue_head[k] <= 8'd0;
        queue_tail[k] <= 8'd0;
        queue_packets[k] <= 9'd0;
        queue_pages[k] <= 9'd0;
      end
      writer_open <= 4'd0;
      reader_active <= 4'd0;
      reader_advance <= 4'd0;
      reader_end <= 4'd0;
      fresh_used <= 9'd0;
      list_head <= 8'd0;
      list_tail <= 8'd0;
      list_count <= 9'd0;
      second_valid <= 1'b0;
      page_link_read <= 8'd0;
      packet_link_read <= 8'd0;
      link_written <= 1'b0;
      packet_link_valid <= 1'b0;
      reserved_total <= 9'd0;
    end else if (rebuild) begin
      for (k = 0; k < 4; k = k + 1) begin
        writer_count[k] <= 5'd0;
        queue_packets[k] <= 9'd0;
        queue_pages[k] <= 9'd0;
      end
      writer_open <= 4'd0;
      reader_active <= 4'd0;
      reader_advance <= 4'd0;
      reader_end <= 4'd0;
      fresh_used <= 9'd0;
      list_count <= 9'd0;
      second_valid <= 1'b0;
      link_written <= 1'b0;
      packet_link_valid <= 1'b0;
    end else begin
      // link reads and their validity
      page_link_read <= page_link_rows[8*page_link_select +: 8];
      packet_link_read <= packet_link_rows[8*packet_link_select +: 8];
      reserved_total <= {3'd0, reserve[5:0]} + {3'd0, reserve[11:6]} + {3'd0, reserve[17:12]} + {3'd0, reserve[23:18]};
      if (write_cycle) begin
        link_written <= ~link_busy;
        packet_link_valid <= (queue_packets[slot_port] > 9'd1);
      end else begin
        second_valid <= ~(free_push & (list_count == 9'd1));
      end

      // write slot
      if (write_go) begin
        writer_open[writer] <= ~writer_last;
        if (writer_needs_page) begin
          writer_page[writer] <= next_free_page;
          writer_count[writer] <= 5'd1;
          queue_pages[page_owner] <= queue_pages[page_owner] + 9'd1;
          if (fresh_available) begin
            fresh_used <= fresh_used + 9'd1;
          end else begin
            list_count <= list_count - 9'd1;
            list_head <= page_link_read;
          end
        end else begin
          writer_count[writer] <= writer_count[writer] + 5'd1;
        end
        if (writer_first) begin
          writer_output[writer] <= new_output;
          writer_head[writer] <= next_free_page;
          queue_tail[new_output] <= next_free_page;
          queue_packets[new_output] <= queue_packets[new_output] + 9'd1;
          if (queue_packets[new_output] == 9'd0) begin
            queue_head[new_output] <= next_free_page;
          end
        end
      end

      // end of packet seen by a transmit unit
      for (k = 0; k < 4; k = k + 1) begin
        if (read_end[k]) begin
          reader_end[k] <= 1'b1;
        end
      end

      // read slot
      if (free_push) begin
        queue_pages[reader] <= queue_pages[reader] - 9'd1;
        list_count <= list_count + 9'd1;
        list_tail <= freed_page;
        if (list_count == 9'd0) begin
          list_head <= freed_page;
        end
      end
      if (reader_done) begin
        reader_active[reader] <= 1'b0;
        reader_end[reader] <= 1'b0;
      end
      if (reader_start) begin
        reader_active[reader] <= 1'b1;
        reader_end[reader] <= 1'b0;
        reader_advance[reader] <= 1'b0;
        reader_page[reader] <= queue_head[reader];
        reader_word[reader] <= 4'd1;
        queue_packets[reader] <= queue_packets[reader] - 9'd1;
        queue_head[reader] <= packet_link_read;
      end
      if (reader_follow) begin
        reader_advance[reader] <= 1'b0;
        reader_page[reader] <= page_link_read;
        reader_word[reader] <= 4'd1;
      end
      if (reader_next) begin
        reader_word[reader] <= reader_word[reader] + 4'd1;
        if (reader_word[reader] == 4'd15) begin
          reader_advance[reader] <= 1'b1;
        end
      end
    end
  end

  // STATUS
  reg queues_busy;
  reg writers_busy;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queues_busy <= 1'b0;
      writers_busy <= 1'b0;
    end else begin
      queues_busy <= (queue_packets[0] != 9'd0) | (queue_packets[1] != 9'd0) | (queue_packets[2] != 9'd0) | (queue_packets[3] != 9'd0) | (reader_active != 4'd0);
      writers_busy <= (writer_open != 4'd0);
    end
  end

  assign queues_empty = ~queues_busy;
  assign writers_idle = ~writers_busy;

endmodule
