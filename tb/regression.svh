  // DROPPED PACKETS AND CREDIT
  // Packets for an empty port set run back to back with the packets after them, so that the drop of a
  // first word meets the next N-chars on the link in every phase of the lookup slots. Every word of a
  // dropped packet must come back as credit and none may reach the buffer, so each input goes on carrying
  // the packets between them, and after a restart of its link it is granted its 16 words again.
  localparam int DST_EMPTY = 8'h09;

  task automatic wait_taken(input int p, output bit taken);
    int waited;
    waited = 0;
    while (send_queue[p].size() > 0 && waited < 1000) begin
      @(negedge clk_port);
      waited++;
    end
    taken = send_queue[p].size() == 0;
  endtask

  // Every length after every gap of 0 to 3 port cycles. A packet is queued only once the partner has taken
  // the one before, so that each gap goes between the right pair. An input left without credit stops it.
  task automatic drop_sequence(input int p, input int lengths [6]);
    bit taken;
    for (int n = 0; n < 24; n++) begin
      int q;
      q = (p + 1 + n % 3) % 4;
      wait_taken(p, taken);
      if (!taken)
        break;
      packet_gap[p] = (n / 6 + p) % 4;
      send(p, DST_EMPTY, lengths[n % 6] - 1, 1, 4'b1111, FATE_DROP);
      expected_drops[p]++;
      if (n % 3 == 2) begin
        wait_taken(p, taken);
        if (!taken)
          break;
        packet_gap[p] = 0;
        send(p, DST_PORT + q, 4 * (n % 4) + 3, 1, 1 << q, FATE_DELIVER);
      end
    end
    wait_taken(p, taken);
    packet_gap[p] = 0;
  endtask

  task automatic test_drop_credit();
    int lengths [6];
    int dropped;
    int waited;

    bring_up();
    routes_single();
    route_write(DST_EMPTY, 4'b0000);
    lengths = '{5, 6, 7, 9, 10, 13};

    group.delete();
    fork
      drop_sequence(0, lengths);
      drop_sequence(1, lengths);
      drop_sequence(2, lengths);
      drop_sequence(3, lengths);
    join

    waited = 0;
    while (!partners_idle() && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    for (int p = 0; p < 4; p++)
      if (send_queue[p].size() > 0 || tx_packet[p] != null) begin
        fail($sformatf("drop_credit: port %0d partner still has %0d packets to send after 3000 cycles, with %0d words of credit",
                       p, send_queue[p].size() + (tx_packet[p] != null), tx_credit[p]));
        send_queue[p].delete();
        partner_abort_tx(p, 1);
      end
    sb_wait_quiet(2000, "drop_credit: packets between the dropped ones");
    sb_flush(dropped);
    if (dropped != expected_drops[0] + expected_drops[1] + expected_drops[2] + expected_drops[3])
      fail($sformatf("drop_credit: %0d of %0d packets for an empty port set were dropped", dropped,
                     expected_drops[0] + expected_drops[1] + expected_drops[2] + expected_drops[3]));
    check_counters("drop_credit");

    // A restarted link is granted 16 words again, which a word still held by the switch would prevent
    write_control(4'h0);
    wait_cycles(50);
    write_control(4'hF);
    wait_links_up(4'hF, 2000, "drop_credit: links restarted after the dropped packets");

    // 48 words on each input, three times its credit
    for (int p = 0; p < 4; p++)
      send(p, DST_PORT + (p + 2) % 4, 15, 12, 1 << ((p + 2) % 4), FATE_DELIVER);
    sb_wait_quiet(3000, "drop_credit: traffic after the restart");
  endtask

  // RUNTS AHEAD OF A PACKET
  // Runts of one data N-char back to back start a packet every 4 core cycles, faster than a lookup answers.
  // The packet that follows them at once must leave by its own destination's port.
  task automatic test_runt_route();
    Packet runt;
    int dropped;

    bring_up();
    routes_single();
    group.delete();
    for (int count = 1; count <= 3; count++)
      for (int p = 0; p < 4; p++) begin
        int runt_port;
        int q;
        runt_port = (p + count) % 4;
        q = (runt_port + 2) % 4;
        for (int r = 0; r < count; r++) begin
          runt = new;
          runt.code_error_at = -1;
          runt.allowed = 4'b1111;
          runt.fate = FATE_DROP;
          runt.nchar.push_back({1'b0, 8'(DST_PORT + runt_port)});
          runt.nchar.push_back(EOP);
          send_queue[p].push_back(runt);
          group.push_back(runt);
        end
        send(p, DST_PORT + q, 6, 1, 1 << q, FATE_DELIVER);
      end
    sb_wait_quiet(3000, "runt_route: packets behind runts");
    sb_flush(dropped);
    if (dropped != 24)
      fail($sformatf("runt_route: %0d of 24 runts were dropped", dropped));
  endtask

  // RESET INSIDE AN SPI FRAME
  // A write frame to RATE of port 3 with SCK at 300 ns. rst_n_i falls 20 ns after SCK edge j and rises
  // before edge j + 1 while CS_N stays low, and the master finishes the frame. From edge j + 1 the MOSI
  // bits form a write of 5A5A to RATE of port 0. The frame is lost, so both registers keep their reset value.
  localparam real SLOW_SCK_NS = 300.0;

  task automatic reset_in_frame(input int j);
    bit [47:0] before_bits;
    bit [47:0] after_bits;
    real half;

    while (spi_busy)
      #(spi_period / 2.0);
    spi_busy = 1;
    before_bits = {1'b0, port_reg(3, PORT_RATE), 8'h00, 16'h1234, 16'h0000};
    after_bits = {1'b0, port_reg(0, PORT_RATE), 8'h00, 16'h5A5A, 16'h0000};
    half = SLOW_SCK_NS / 2.0;
    if ($realtime < spi_cs_rise_time + spi_period)
      #(spi_cs_rise_time + spi_period - $realtime);
    spi_cs_n = 1'b0;
    #(20.0);
    spi_mosi = before_bits[47];
    #(half - 20.0);
    for (int k = 0; k <= 48; k++) begin
      spi_sck = 1'b1;
      if (k == j)
        fork
          begin
            #(20.0);
            reset_pulse(150.0);
          end
        join_none
      #(half);
      spi_sck = 1'b0;
      #(20.0);
      if (k + 1 <= j)
        spi_mosi = before_bits[46 - k];
      else if (k - j <= 47)
        spi_mosi = after_bits[47 - (k - j)];
      else
        spi_mosi = 1'b0;
      #(half - 20.0);
    end
    #(50.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_time = $realtime;
    spi_busy = 0;
  endtask

  task automatic test_spi_reset_frame();
    int edges [2];

    bring_up();
    edges = '{7, 15};
    foreach (edges[i]) begin
      reset_in_frame(edges[i]);
      reg_expect(port_reg(0, PORT_RATE), 16'h0001, 16'hFFFF,
                 $sformatf("spi_reset_frame: RATE of port 0 after rst_n_i at SCK edge %0d of a frame to port 3", edges[i]));
      reg_expect(port_reg(3, PORT_RATE), 16'h0001, 16'hFFFF,
                 $sformatf("spi_reset_frame: RATE of port 3 after rst_n_i at SCK edge %0d of its frame", edges[i]));
    end
    settle_links("spi_reset_frame: links after the resets");
    check_idle_status("spi_reset_frame: status at the end");
  endtask

  // WORDS COUNTED DURING BIST
  // Each link controller sends three data N-chars in the quiet time after a reset, which the port drops.
  // During BIST the words that arrive are counted whole: first a 9-N-char packet on credit still held, then
  // packets back to back on three ports, where a 5-N-char packet puts two word starts 2 core cycles apart.
  task automatic test_bist_drops();
    int lengths [8];
    int words;
    int waited;

    bring_up();
    reset_pulse(100.0);
    wait_cycles(30);
    for (int p = 0; p < 4; p++)
      repeat (3)
        rogue[p].push_back(9'h000);
    settle_links("bist_drops: links after data N-chars in the quiet time");

    write_control(4'h0);
    for (int p = 0; p < 4; p++)
      silent_expected[p] = 1;
    reg_write(REG_BIST_CONTROL, 16'h0001);
    reg_expect(REG_BIST_STATUS, 16'h8000, 16'hFFFF, "bist_drops: BIST running");
    reg_expect(REG_BIST_DROPS, 16'h0000, 16'hFFFF, "bist_drops: BIST_DROPS before any word");

    send(0, 8'h03, 8, 1, 4'b1111, FATE_DROP);
    wait_partner_sent(0, 1000, "bist_drops: 9-N-char packet during BIST");
    wait_cycles(40);
    reg_expect(REG_BIST_DROPS, 16'd3, 16'hFFFF, "bist_drops: a 9-N-char packet after three data N-chars in the quiet time");

    lengths = '{5, 4, 5, 6, 5, 9, 5, 13};
    words = 0;
    for (int p = 1; p < 4; p++) begin
      ignore_credit[p] = 1;
      for (int i = 0; i < 8; i++) begin
        int length;
        length = lengths[(i + p) % 8];
        send(p, DST_PORT + (p + 1) % 4, length - 1, 1, 4'b1111, FATE_DROP);
        words += (length + 3) / 4;
      end
    end
    for (int p = 1; p < 4; p++) begin
      wait_partner_sent(p, 2000, "bist_drops: packets back to back during BIST");
      ignore_credit[p] = 0;
    end
    wait_cycles(40);
    reg_expect(REG_BIST_DROPS, 16'(3 + words), 16'hFFFF,
               $sformatf("bist_drops: %0d words of packets back to back on three ports", words));
  endtask

  // SCRUBBING AROUND A BIST START
  // An entry with a single error, planted through ERR_INJECT, is followed by a BIST start at the earliest the
  // host can give it. The entry must read invalid after BIST.
  localparam int SCRUB_ENTRY = 8'h5A;

  task automatic test_scrub_bist();
    realtime started;
    bit [15:0] data;

    bring_up();
    write_control(4'h0);
    for (int p = 0; p < 4; p++)
      silent_expected[p] = 1;
    reg_write(REG_ERR_INJECT, 16'h0004);
    route_write(SCRUB_ENTRY, 4'b0100);
    reg_write(REG_BIST_CONTROL, 16'h0001);
    started = spi_edge32_time + 16 * period_ns;
    wait_until(started + (11000 - 70) * period_ns);
    reg_read(REG_BIST_STATUS, data);
    if (data != 16'h01FF)
      fail($sformatf("scrub_bist: BIST_STATUS %04h 11000 cycles after the start, expected 01FF", data));
    reg_write(REG_TABLE_ADDR, 16'(SCRUB_ENTRY));
    reg_expect(REG_TABLE_DATA, 16'h0200, 16'hFFFF, "scrub_bist: entry written with a single error just before BIST");
    for (int p = 0; p < 4; p++)
      silent_expected[p] = 0;
    write_control(4'hF);
    wait_links_up(4'hF, 3000, "scrub_bist: back in service");
  endtask

  // RESET AT A TABLE WRITE
  // rst_n_i falls half a nanosecond before one core edge after another across the handshake of a TABLE_DATA
  // write. The routing table is not cleared by rst_n_i, so the entry holds its old or its new port set, and
  // row 0 keeps what the host wrote.
  localparam int RESET_ENTRY = 8'h5C;
  localparam int RESET_FIRST_EDGE = 6;
  localparam int RESET_LAST_EDGE = 10;

  task automatic test_table_reset();
    bit [47:0] bits;
    bit unknown;
    bit [15:0] data;
    bit [15:0] previous;
    bit [15:0] value;

    bring_up();
    route_write(8'h00, 4'b0101);
    route_write(RESET_ENTRY, 4'b0001);
    previous = 16'h0001;
    for (int j = RESET_FIRST_EDGE; j <= RESET_LAST_EDGE + 1; j++) begin
      if (j > RESET_FIRST_EDGE) begin
        reg_write(REG_TABLE_ADDR, 16'(RESET_ENTRY));
        reg_read(REG_TABLE_DATA, data);
        if (data != previous && data != value)
          fail($sformatf("table_reset: entry %02h reads %04h after rst_n_i fell before core edge %0d from SCK edge 32 of a write of %04h over %04h",
                         RESET_ENTRY, data, j - 1, value, previous));
        $display("table_reset: rst_n_i before core edge %0d from SCK edge 32: the write %s", j - 1,
                 data == value ? "was done" : "was lost");
        previous = data;
      end
      if (j > RESET_LAST_EDGE)
        break;
      value = previous ^ 16'h000F;
      fork
        spi_frame(1'b0, REG_TABLE_DATA, value, 49, bits, unknown);
        begin
          wait (spi_edges >= 33);
          repeat (j - 1) @(posedge clk_core);
          #(period_ns - 0.5);
          reset_pulse(100.0);
        end
      join
    end
    reg_write(REG_TABLE_ADDR, 16'h0000);
    reg_expect(REG_TABLE_DATA, 16'h0005, 16'hFFFF, "table_reset: row 0 after the resets");
    settle_links("table_reset: links after the resets");
  endtask
