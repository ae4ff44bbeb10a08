yreka-sfr interface
===================

yreka-sfr is a four-port SpaceFibre routing switch. Each port connects to an
off-chip lane and link controller over a byte-wide N-char interface with a K
flag in each direction, timed by a 50 MHz clock that the chip forwards. Packets
are routed by logical address through a shared, ECC-protected buffer. A SPI
slave gives access to the configuration, the routing table, the counters and
the memory BIST. This document specifies what is seen at the pins and in the
registers, and is the reference for the testbench.

Numbers below are requirements on the design unless they are marked as
estimates. A core cycle is one period of clk_core (10 ns) and a port cycle is
one period of clk_port (20 ns).


Pins
----

Top ports
~~~~~~~~~

==================  =====  ===========  ===================================================
port                dir    clock        function
==================  =====  ===========  ===================================================
linkP_txd_o[7:0]    out    clk_port_o   N-char data sent to link controller P (P = 0 to 3)
linkP_txk_o         out    clk_port_o   K flag of the N-char sent to link controller P
linkP_rxd_i[7:0]    in     clk_port_o   N-char data from link controller P
linkP_rxk_i         in     clk_port_o   K flag of the N-char from link controller P
clk_core_i          in     none         core clock, 100 MHz (scan clock in test mode)
clk_port_o          out    none         port clock, clk_core_i divided by 2, to every link controller
rst_n_i             in     async        chip reset, active low
spi_sck_i           in     none         SPI clock, up to 10 MHz, idles low
spi_cs_n_i          in     spi_sck_i    SPI chip select, active low
spi_mosi_i          in     spi_sck_i    SPI data into the chip
spi_miso_o          out    spi_sck_i    SPI data out of the chip, always driven
test_mode_i         in     static       1 for scan test, 0 for functional use and BIST
scan_en_i           in     clk_core_i   scan shift (1) or capture (0), no effect unless test_mode_i is 1
==================  =====  ===========  ===================================================

The chip has 81 signal pads (72 link pads and nine others) and 15 supply pads.
spi_miso_o is an ordinary output pad and is driven in every state, so the chip
cannot share its SPI bus with other slaves without an external buffer.

Pad ring
~~~~~~~~

Each side carries 24 pads, numbered 1 to 24 counter-clockwise. Position 1 is at
the west end of the south side, the south end of the east side, the east end of
the north side and the north end of the west side. Link P's pads lie on one
side: the south side holds link 0, the east side link 1, the north side link 2
and the west side link 3. The pinout is set by the board and must not change.
Supply pad instances are named by net, side and position.

South side, from the west end:

===  ==============  ====================  ===================
pos  pad             instance              cell
===  ==============  ====================  ===================
1    IOVDD           u_pad_iovdd_s1        sg13g2_IOPadIOVdd
2    VDD             u_pad_vdd_s2          sg13g2_IOPadVdd
3    link0_txd_o[0]  u_pad_link0_txd_0     sg13g2_IOPadOut30mA
4    link0_txd_o[1]  u_pad_link0_txd_1     sg13g2_IOPadOut30mA
5    link0_txd_o[2]  u_pad_link0_txd_2     sg13g2_IOPadOut30mA
6    link0_txd_o[3]  u_pad_link0_txd_3     sg13g2_IOPadOut30mA
7    link0_txd_o[4]  u_pad_link0_txd_4     sg13g2_IOPadOut30mA
8    link0_txd_o[5]  u_pad_link0_txd_5     sg13g2_IOPadOut30mA
9    link0_txd_o[6]  u_pad_link0_txd_6     sg13g2_IOPadOut30mA
10   link0_txd_o[7]  u_pad_link0_txd_7     sg13g2_IOPadOut30mA
11   link0_txk_o     u_pad_link0_txk       sg13g2_IOPadOut30mA
12   clk_core_i      u_pad_clk_core        sg13g2_IOPadIn
13   clk_port_o      u_pad_clk_port        sg13g2_IOPadOut30mA
14   link0_rxk_i     u_pad_link0_rxk       sg13g2_IOPadIn
15   link0_rxd_i[7]  u_pad_link0_rxd_7     sg13g2_IOPadIn
16   link0_rxd_i[6]  u_pad_link0_rxd_6     sg13g2_IOPadIn
17   link0_rxd_i[5]  u_pad_link0_rxd_5     sg13g2_IOPadIn
18   link0_rxd_i[4]  u_pad_link0_rxd_4     sg13g2_IOPadIn
19   link0_rxd_i[3]  u_pad_link0_rxd_3     sg13g2_IOPadIn
20   link0_rxd_i[2]  u_pad_link0_rxd_2     sg13g2_IOPadIn
21   link0_rxd_i[1]  u_pad_link0_rxd_1     sg13g2_IOPadIn
22   link0_rxd_i[0]  u_pad_link0_rxd_0     sg13g2_IOPadIn
23   VSS             u_pad_vss_s23         sg13g2_IOPadVss
24   IOVSS           u_pad_iovss_s24       sg13g2_IOPadIOVss
===  ==============  ====================  ===================

East side, from the south end:

===  ==============  ====================  ===================
pos  pad             instance              cell
===  ==============  ====================  ===================
1    rst_n_i         u_pad_rst_n           sg13g2_IOPadIn
2    IOVDD           u_pad_iovdd_e2        sg13g2_IOPadIOVdd
3    link1_rxk_i     u_pad_link1_rxk       sg13g2_IOPadIn
4    link1_rxd_i[7]  u_pad_link1_rxd_7     sg13g2_IOPadIn
5    link1_rxd_i[6]  u_pad_link1_rxd_6     sg13g2_IOPadIn
6    link1_rxd_i[5]  u_pad_link1_rxd_5     sg13g2_IOPadIn
7    link1_rxd_i[4]  u_pad_link1_rxd_4     sg13g2_IOPadIn
8    link1_rxd_i[3]  u_pad_link1_rxd_3     sg13g2_IOPadIn
9    link1_rxd_i[2]  u_pad_link1_rxd_2     sg13g2_IOPadIn
10   link1_rxd_i[1]  u_pad_link1_rxd_1     sg13g2_IOPadIn
11   link1_rxd_i[0]  u_pad_link1_rxd_0     sg13g2_IOPadIn
12   VDD             u_pad_vdd_e12         sg13g2_IOPadVdd
13   VSS             u_pad_vss_e13         sg13g2_IOPadVss
14   link1_txd_o[0]  u_pad_link1_txd_0     sg13g2_IOPadOut30mA
15   link1_txd_o[1]  u_pad_link1_txd_1     sg13g2_IOPadOut30mA
16   link1_txd_o[2]  u_pad_link1_txd_2     sg13g2_IOPadOut30mA
17   link1_txd_o[3]  u_pad_link1_txd_3     sg13g2_IOPadOut30mA
18   link1_txd_o[4]  u_pad_link1_txd_4     sg13g2_IOPadOut30mA
19   link1_txd_o[5]  u_pad_link1_txd_5     sg13g2_IOPadOut30mA
20   link1_txd_o[6]  u_pad_link1_txd_6     sg13g2_IOPadOut30mA
21   link1_txd_o[7]  u_pad_link1_txd_7     sg13g2_IOPadOut30mA
22   link1_txk_o     u_pad_link1_txk       sg13g2_IOPadOut30mA
23   spi_miso_o      u_pad_spi_miso        sg13g2_IOPadOut30mA
24   spi_mosi_i      u_pad_spi_mosi        sg13g2_IOPadIn
===  ==============  ====================  ===================

North side, from the east end:

===  ==============  ====================  ===================
pos  pad             instance              cell
===  ==============  ====================  ===================
1    spi_cs_n_i      u_pad_spi_cs_n        sg13g2_IOPadIn
2    spi_sck_i       u_pad_spi_sck         sg13g2_IOPadIn
3    link2_txd_o[0]  u_pad_link2_txd_0     sg13g2_IOPadOut30mA
4    link2_txd_o[1]  u_pad_link2_txd_1     sg13g2_IOPadOut30mA
5    link2_txd_o[2]  u_pad_link2_txd_2     sg13g2_IOPadOut30mA
6    link2_txd_o[3]  u_pad_link2_txd_3     sg13g2_IOPadOut30mA
7    link2_txd_o[4]  u_pad_link2_txd_4     sg13g2_IOPadOut30mA
8    link2_txd_o[5]  u_pad_link2_txd_5     sg13g2_IOPadOut30mA
9    link2_txd_o[6]  u_pad_link2_txd_6     sg13g2_IOPadOut30mA
10   link2_txd_o[7]  u_pad_link2_txd_7     sg13g2_IOPadOut30mA
11   link2_txk_o     u_pad_link2_txk       sg13g2_IOPadOut30mA
12   VDD             u_pad_vdd_n12         sg13g2_IOPadVdd
13   VSS             u_pad_vss_n13         sg13g2_IOPadVss
14   link2_rxk_i     u_pad_link2_rxk       sg13g2_IOPadIn
15   link2_rxd_i[7]  u_pad_link2_rxd_7     sg13g2_IOPadIn
16   link2_rxd_i[6]  u_pad_link2_rxd_6     sg13g2_IOPadIn
17   link2_rxd_i[5]  u_pad_link2_rxd_5     sg13g2_IOPadIn
18   link2_rxd_i[4]  u_pad_link2_rxd_4     sg13g2_IOPadIn
19   link2_rxd_i[3]  u_pad_link2_rxd_3     sg13g2_IOPadIn
20   link2_rxd_i[2]  u_pad_link2_rxd_2     sg13g2_IOPadIn
21   link2_rxd_i[1]  u_pad_link2_rxd_1     sg13g2_IOPadIn
22   link2_rxd_i[0]  u_pad_link2_rxd_0     sg13g2_IOPadIn
23   IOVSS           u_pad_iovss_n23       sg13g2_IOPadIOVss
24   VDD             u_pad_vdd_n24         sg13g2_IOPadVdd
===  ==============  ====================  ===================

West side, from the north end:

===  ==============  ====================  ===================
pos  pad             instance              cell
===  ==============  ====================  ===================
1    VSS             u_pad_vss_w1          sg13g2_IOPadVss
2    IOVDD           u_pad_iovdd_w2        sg13g2_IOPadIOVdd
3    link3_rxk_i     u_pad_link3_rxk       sg13g2_IOPadIn
4    link3_rxd_i[7]  u_pad_link3_rxd_7     sg13g2_IOPadIn
5    link3_rxd_i[6]  u_pad_link3_rxd_6     sg13g2_IOPadIn
6    link3_rxd_i[5]  u_pad_link3_rxd_5     sg13g2_IOPadIn
7    link3_rxd_i[4]  u_pad_link3_rxd_4     sg13g2_IOPadIn
8    link3_rxd_i[3]  u_pad_link3_rxd_3     sg13g2_IOPadIn
9    link3_rxd_i[2]  u_pad_link3_rxd_2     sg13g2_IOPadIn
10   link3_rxd_i[1]  u_pad_link3_rxd_1     sg13g2_IOPadIn
11   link3_rxd_i[0]  u_pad_link3_rxd_0     sg13g2_IOPadIn
12   test_mode_i     u_pad_test_mode       sg13g2_IOPadIn
13   scan_en_i       u_pad_scan_en         sg13g2_IOPadIn
14   link3_txd_o[0]  u_pad_link3_txd_0     sg13g2_IOPadOut30mA
15   link3_txd_o[1]  u_pad_link3_txd_1     sg13g2_IOPadOut30mA
16   link3_txd_o[2]  u_pad_link3_txd_2     sg13g2_IOPadOut30mA
17   link3_txd_o[3]  u_pad_link3_txd_3     sg13g2_IOPadOut30mA
18   link3_txd_o[4]  u_pad_link3_txd_4     sg13g2_IOPadOut30mA
19   link3_txd_o[5]  u_pad_link3_txd_5     sg13g2_IOPadOut30mA
20   link3_txd_o[6]  u_pad_link3_txd_6     sg13g2_IOPadOut30mA
21   link3_txd_o[7]  u_pad_link3_txd_7     sg13g2_IOPadOut30mA
22   link3_txk_o     u_pad_link3_txk       sg13g2_IOPadOut30mA
23   VDD             u_pad_vdd_w23         sg13g2_IOPadVdd
24   VSS             u_pad_vss_w24         sg13g2_IOPadVss
===  ==============  ====================  ===================

Signal inputs use sg13g2_IOPadIn and signal outputs sg13g2_IOPadOut30mA, which
drives up to 10 pF. The core supply pads (sg13g2_IOPadVdd, sg13g2_IOPadVss)
carry VDD at 1.2 V and VSS, and the I/O supply pads (sg13g2_IOPadIOVdd,
sg13g2_IOPadIOVss) carry IOVDD at 3.3 V and IOVSS. Every supply pad has an I/O
filler on each side.


Clocks
------

===========  ==========  =========  ============================================
clock        source      frequency  relation
===========  ==========  =========  ============================================
clk_core     clk_core_i  100 MHz    reference of the chip
clk_port     clk_core/2  50 MHz     rising edges coincide with every second rising edge of clk_core
clk_port_o   clk_port    50 MHz     clk_port through an output pad, about 5 ns after the divider (estimate)
spi_sck      spi_sck_i   10 MHz     asynchronous to clk_core
===========  ==========  =========  ============================================

clk_core_i must run at 100 MHz with a duty cycle between 40% and 60%. The chip
uses only its rising edges. clk_port is made by a divider flop that is reset by
the core reset, so the phase of clk_port against clk_core is known after every
reset. clk_port_o is held low while the core is in reset. Its first rising edge
comes within 4 core cycles after rst_n_i rises.

The link controllers use clk_port_o as their clock, so both directions of every
link are timed against the rising edge of clk_port_o at its pad:

- The chip launches txd_o and txk_o from clk_port. At the pins they change no
  earlier than the rising edge of clk_port_o and are valid within 12 ns of it.
  The link controller samples them at the next rising edge of clk_port_o.
- The link controller launches rxd_i and rxk_i from the rising edge of
  clk_port_o. At the pins they may change from 2 ns to 10 ns after that edge.
  The chip captures each N-char at the rising edge of clk_port that follows the
  edge that launched it.
- These figures hold with up to 10 pF on every output.

In a zero-delay simulation this means that the testbench drives rx N-chars just
after a rising edge of clk_port_o, and reads tx N-chars just before one.

spi_sck_i runs at up to 10 MHz with high and low times of at least 45 ns. Its
timing is given with the SPI frame. In test mode clk_core_i also clocks the port
and SPI logic, and clk_port_o follows clk_core_i.

Speed grades
~~~~~~~~~~~~

The chip is made in two speed grades. Figures in this document are those of
the 100 MHz part unless they name the grade.

=========================  ====================  ====================
clock                      100 MHz part          111 MHz grade
=========================  ====================  ====================
clk_core_i                 10 ns (100 MHz)       9 ns (111 MHz)
clk_port, clk_port_o       20 ns (50 MHz)        18 ns (55.6 MHz)
spi_sck_i                  100 ns at least       100 ns at least
clk_core_i in scan test    40 ns (25 MHz)        40 ns (25 MHz)
=========================  ====================  ====================

Both grades have the same pinout, registers and behaviour.


Link interface
--------------

N-chars
~~~~~~~

An N-char is a K flag and a data byte D, one per port cycle in each direction.
A data N-char has K = 0. The control codes have K = 1:

===========  ====  =======================  ===================================================
code         D     sent by                  meaning
===========  ====  =======================  ===================================================
FILL         0x00  both                     nothing to send, not traffic
EOP          0x01  both                     end of packet
EEP          0x02  both                     end of packet in error
FCT          0x03  both                     lone flow-control token, grants 8 words of credit
EOP_FCT      0x11  both                     EOP that also carries one FCT
EEP_FCT      0x12  both                     EEP that also carries one FCT
LINK_UP      0x20  link controller          answer to RESTART: the lane is up
LINK_DOWN    0x21  link controller          the lane is down, or answer to RESTART with the lane down
RESTART      0x30  switch                   drop credit state, end open packets, answer LINK_UP
===========  ====  =======================  ===================================================

Any other code with K = 1 is a code error. It is counted in the port's ERRORS
register and dropped, and a packet that it interrupts goes on. FILL, FCT,
LINK_UP, LINK_DOWN and RESTART may appear between any two N-chars, inside a
packet too, and the receiver removes them from the packet stream. The switch
ignores a RESTART that it receives.

Packets
~~~~~~~

A packet is a destination address, a source address and at least one cargo
byte, all data N-chars, followed by an end marker (EOP, EEP or one of their
twins). Both addresses are logical addresses from 0 to 255. The shortest packet
is one word: destination, source, one cargo byte and EOP.

- A packet with fewer than three data N-chars before its end marker is a runt.
  It is dropped whole and counted in ERRORS. An end marker with no packet open
  is a runt of no data N-chars. A runt is counted in ERRORS and in no drop
  count, whatever its destination or source.
- The first data N-char after an end marker, and the first after LINK_UP,
  starts a new packet.
- The switch forwards a packet unchanged, header included. The end marker keeps
  its type unless the switch ends the packet in error. FCT twins are received as
  plain EOP or EEP plus one FCT, and the switch sends an end marker as a twin
  only when it has an FCT of its own to send.
- Packets from one input to one output leave in the order in which they
  arrived. There is no order between packets from different inputs, or between
  packets that take different outputs.

Words
~~~~~

The receive unit packs each packet into 36-bit words of four N-chars, each
stored as 9 bits with K above D:

==========  =========  ============
word bits   N-char     field
==========  =========  ============
[7:0]       0 (first)  D
[8]         0          K
[16:9]      1          D
[17]        1          K
[25:18]     2          D
[26]        2          K
[34:27]     3          D
[35]        3          K
==========  =========  ============

A packet starts on a word boundary, so in its first word N-char 0 is the
destination and N-char 1 the source. After the end marker the rest of the word
is padded with FILL. A packet of n N-chars, end marker included, takes
ceil(n/4) words. The transmit unit sends a word's N-chars up to and including
the end marker and does not send the padding. It sends the N-chars of one word on
consecutive port cycles. Between words it may send FILL or a lone FCT, inside a
packet too, for example when a packet is cut through and its next word has not
yet arrived.

Credit
~~~~~~

Credit counts words, and an FCT (or a twin) grants 8. A word is counted against
credit when its first N-char is sent, and a word starts only when the sender's
credit is at least 1, and credit does not split a word. The same rules bind the
link controller and the switch.

The switch grants credit to the link controller:

- The credit outstanding at the link controller, 8 words for each FCT sent
  since LINK_UP less the credited words received since then, never exceeds 16.
- Each receive port has a 16-word FIFO. Credit for a word is returned, towards
  the next FCT, only when the word has left the FIFO into the buffer or has been
  dropped. The credit outstanding plus the words in the FIFO never exceed 16.
- An FCT is granted only when the FIFO has room for 8 more credited words and
  the queue manager can reserve a page for each of them. Free pages less every
  reservation held by the inputs must be at least 8 for an input whose open
  packet is its output's first packet (the packet being sent, or the head of the
  queue while nothing is being sent), and at least 16 for every other input.
  The 8 pages held back keep a long packet queued behind an unfinished first
  packet from taking the last free pages and locking the output.
- A word whose first N-char arrives while the link controller has no credit is
  a credit error. It is counted in ERRORS and dropped. A packet that loses a
  word in this way is ended with EEP in the buffer, and the rest of it is
  dropped up to its end marker. If nothing of it has been written, it is dropped
  whole.

The switch uses credit from the link controller:

- Its transmit credit counter holds up to 32 words. Credit that would take it
  above 32 is a credit error, counted in ERRORS, and the counter stays at 32.
- With one-word packets, every FCT rides on an EOP and costs no N-char.

FCT rules
~~~~~~~~~

The switch sends FCTs by these rules, and the link controller must do the
same:

- A pending FCT rides on the next end marker sent (EOP becomes EOP_FCT and EEP
  becomes EEP_FCT). An end marker carries at most one FCT.
- A pending FCT is sent alone at once when the transmitter has no word ready to
  send or no credit.
- A pending FCT is also sent alone after 8 words have been sent while it waited
  without an end marker to carry it.

A sender that held its FCTs for the next end marker instead could wait forever
for credit on both sides of a link, so the second and third rules must not be
left out by a link controller model.

Link state
~~~~~~~~~~

A port is healthy when its link is up and it is in service (CONTROL). The route
unit chooses only healthy ports.

- After the core reset, when a port is put back in service, after BIST for a
  port in service and after every LINK_DOWN, the port is down and keeps a quiet
  time of 128 core cycles. Then its transmit side sends one RESTART and FILL,
  and the port waits for the answer, with PORT_STATUS waiting for LINK_UP.
  RESTART reaches the pins between 128 and 160 core cycles after the event
  (the release of rst_n_i, the CONTROL write, the end of BIST or the LINK_DOWN).
- While the port waits, LINK_UP brings it up and LINK_DOWN starts another quiet
  time, after which RESTART is sent again. If no answer comes, the host can try
  again by taking the port out of service and putting it back.
- A port out of service sends no RESTART. BIST runs only with every port out
  of service, so each link is restarted after BIST by the RESTART that its port
  sends when it is put back in service. A port that is put back in service
  while BIST runs restarts its link then and again after the end of BIST.
- The link controller sends LINK_UP only to answer RESTART. It answers every
  RESTART within 32 port cycles, with LINK_UP when its lane is up and LINK_DOWN
  when it is down. In both cases it closes any packet that it had partly
  received from the switch with EEP towards its host, discards the rest of the
  packet it was sending and drops its credit state.
- When its lane is lost while the link is up, the link controller sends
  LINK_DOWN, drops its credit state and open packets as for RESTART, and ignores
  every N-char from the switch until the next RESTART.
- The quiet time must exceed the round trip on the board plus the link
  controller's answer time, so that no answer to an earlier RESTART and no FCT
  sent before a LINK_DOWN can arrive while the port waits. 128 core cycles cover
  an answer within 32 port cycles and a board round trip of up to 600 ns.
- At LINK_UP both credit counts of the link start at zero and no packet is open
  in either direction. The receive side then sends FCTs, two of them to reach
  16 words, as it can reserve pages. With pages free, the first FCT reaches the
  pins within 32 core cycles of LINK_UP.
- A LINK_UP while the link is up is a code error. It is counted in ERRORS and
  otherwise ignored.
- Everything that arrives during the quiet time, LINK_UP and LINK_DOWN
  included, is dropped without being counted, and so are data N-chars, FCTs
  and undefined control codes that arrive while the port waits for LINK_UP.
- On LINK_DOWN the port is down. Its receive side ends an open packet with EEP
  in the buffer, so that its output sees EEP, and drops the rest of it. The
  EEP takes the place of the packet's next N-char, so the N-chars already
  received are kept. A packet with no complete word yet is dropped whole and
  not counted. Words already in the receive FIFO are written as usual, so the
  packets that they complete are forwarded. Its
  transmit side discards the rest of the packet it was sending, frees its pages
  and sends FILL until its RESTART. Packets queued to a down output are
  discarded, their pages are freed and each is counted in that output's DROPS
  register. A packet that the transmit side has started to read is not counted
  in DROPS.

Taking a port out of service (clearing its CONTROL bit):

- Its receive side ends an open packet with EEP in the buffer, grants no more
  credit and drops what arrives, without counting it (except during BIST). The
  EEP takes the place of the packet's next N-char, so the N-chars already
  received are kept. A packet with no complete word yet is dropped whole and
  not counted. Words already in the receive FIFO are written as usual, so the
  packets that they complete are forwarded.
- Its transmit side sends nothing more of the packet it was sending. It sends
  EEP at once, as the next N-char of the word in progress if that word has room,
  or as a word of its own if it has credit. With neither it sends no EEP, and
  the link controller closes the packet at the next RESTART. Then it sends FILL.
- Its queue is discarded and each packet in it is counted in its DROPS register.
  A packet that the transmit side has started to read is not counted in DROPS.
- PORT_STATUS keeps showing the state of the lane (link up, LINK_UP awaited),
  and LINK_UP and LINK_DOWN still change it.

Receive checks
~~~~~~~~~~~~~~

A packet is forwarded only when it passes the checks below, in this order. A
packet dropped by one check is counted once and is not seen by the later
checks.

1. Quarantine. Each port has a quarantine bit for each of the 256 source
   addresses. A packet from a quarantined source is dropped whole and counted in
   DROPS. The bits are set by the babbling-node detector (length limit and
   policer) and by the host, and cleared only by the host (QUARANTINE) or by
   rst_n_i.
2. Policer. With POLICE_EN at 0 (the default) every source passes and the
   buckets are idle. With it at 1, each of the port's TOKEN_BUCKETS buckets
   serves the one source in its BUCKET_SRC register, when enabled, so a policed
   port admits TOKEN_BUCKETS sources at most. A packet from a source without a
   bucket is dropped and counted in DROPS, and its source is not quarantined. A
   packet from a source with a bucket takes one token. With no token left it is
   dropped, counted in DROPS and its source is quarantined. If two enabled
   buckets name one source, the lower-numbered bucket serves it.
3. Route. The destination is looked up in the routing table (see Routing). A
   packet with no candidate port is dropped and counted in DROPS.

Tokens are taken when the source N-char arrives. Each bucket holds up to DEPTH
tokens and gains one every RATE x 16 core cycles, up to DEPTH. All buckets of a
port share the port's RATE. A bucket is full (DEPTH tokens) after reset and
whenever its BUCKET_SRC register is written. Lowering DEPTH limits every bucket
of the port to the new depth at once.

Length limit. A packet may take at most MAX_LEN words, end marker included. When
its (4 x MAX_LEN)-th N-char is a data N-char, the receive unit writes EEP in its
place, drops the rest of the packet up to and including its end marker,
quarantines the source and counts a length error in ERRORS. The packet leaves
the switch as MAX_LEN words ending in EEP.

Words dropped by any of these checks return their credit. A runt is not
written to the buffer, because it ends within its first word.

Note that a packet admitted to an output keeps taking pages until its end, even
when that output has no credit (see Buffer). With MAX_LEN at its default of 256
words, a packet holds at most 16 pages. A larger MAX_LEN lets one blocked output
hold more of the shared buffer.

Any MAX_LEN up to 65,535 words is safe for the buffer. A packet queued behind
an unfinished first packet cannot take the pages that the first packet needs,
because 8 free pages are held back for the inputs writing first packets (see
Credit).

Routing
~~~~~~~

The routing table has one entry for each destination address. An entry holds a
port set (bit p selects output port p) with SEC-DED check bits. The entry may
include the input's own port, and the packet is then sent back on it.

- The candidates are the port set AND the healthy ports. An empty port set, an
  uncorrectable entry or no healthy port leaves no candidate.
- Each input keeps a round-robin pointer at its last choice. The search starts
  at the port after it. The first candidate with transmit credit above zero is
  taken. If no candidate has credit, the first candidate in the search order is
  taken. The pointer moves to the port taken. After reset every pointer is at
  port 0, so an input's first search starts at port 1.
- The route is known before the packet's first word is written.

The routing table is not cleared by rst_n_i. Its content after power-up is
undefined, so the host must write every entry, or run BIST, which leaves every
entry invalid, before the links carry traffic.

Buffer
~~~~~~

The buffer holds 256 pages of 16 words. A packet takes a chain of pages, and
each output has a queue of packets in arrival order. A packet joins its
output's queue when its first word is written, and is cut through. The transmit
unit can send a packet while its tail is still arriving, but never reads past
the last word written.

- An output queue that holds 32 pages or more admits no new packet. The input
  whose next packet is for that output waits with the packet's words in its
  FIFO, and its credit stops, until the queue falls below 32 pages. The packets
  behind it on that input wait too. The cap does not stop the words of a packet
  already admitted, so a long packet at the head of a queue always completes.
- Each page is freed after its last word (word 15, or the word with the end
  marker) has been read.

ECC
~~~

Buffer words carry 7 check bits and routing table entries 5 (the code is given
in the yreka-sfr plan, section SEC-DED). The check bits are stored inverted, so a row of
all zeros reads as uncorrectable.

- A single error in a buffer word is corrected and counted in BUFFER_ECC and in
  the ERRORS register of the transmit port that read it.
- A buffer word with an uncorrectable error is sent as it reads, up to the
  first end marker in it, which is sent as EEP. If the word holds no end marker,
  its four N-chars are sent and an EEP follows as a word of its own, with credit
  like any word, and the rest of the packet is discarded. The error is counted
  in BUFFER_ECC and in that port's ERRORS.
- A routing entry with a single error is corrected for the lookup. Lookups and
  the scrubber count single and double errors in TABLE_ECC. The scrubber reads
  the entries in turn in free lookup slots, writes back a corrected entry in the
  next free slot and counts it. SPI reads of TABLE_DATA report errors in the
  register and are not counted.

Note that the scrubber counts an uncorrectable entry each time it reads it. The
double-error count therefore saturates within a few hundred core cycles while
any entry is invalid (after power-up or BIST), and the host should clear
TABLE_ECC once the table is written.

Rates and latency
~~~~~~~~~~~~~~~~~

Each port has one buffer write slot and one read slot every 8 core cycles, so it
moves one word each way every 8 core cycles, all four ports at once. The line
carries one N-char every 2 core cycles, so 4 N-chars every 8. Because every
packet starts on a word boundary, a packet of n N-chars takes ceil(n/4) slots
and moves at n / (4 x ceil(n/4)) of line rate. Only lengths that are a multiple
of four move at line rate:

==================  ====  =====  =====  =====  ====  =====  =====  ====
N-chars in packet   4     5      6      7      8     9      10     11
==================  ====  =====  =====  =====  ====  =====  =====  ====
slots               1     2      2      2      2     3      3      3
share of line rate  1     0.625  0.75   0.875  1     0.75   0.833  0.917
==================  ====  =====  =====  =====  ====  =====  =====  ====

A slower packet stream fills the receive FIFO, and credit throttles the link
controller without loss.

First-byte latency. On an idle output (its queue empty, nothing being sent and
transmit credit of at least 1), for a packet with nothing ahead of it in its
input's FIFO, the first N-char of a packet appears at the tx
pins at most 44 core cycles after it appeared at the rx pins. Both times are
taken at the rising edge of clk_port_o that launches the N-char. The latency run
prints ``FIGURE latency_cycles N``, the worst value it saw.

Throughput figure. The workload run drives all four ports at line rate in both
directions with one-word packets, in a pattern that offers no output more than
line rate. It prints ``FIGURE cycles_per_word X``, where X is the window's core
cycles divided by the words carried in it, for the one of the eight directions
that carried the fewest. A word is four packet N-chars (data, EOP and EEP, with
an FCT twin counted once). FCTs, FILL and status codes are not counted. X must
be at most 8.0.


SPI register port
-----------------

Frame
~~~~~

A frame starts when spi_cs_n_i falls and holds 48 SCK cycles, numbered 0 to 47
by their rising edges. Bits go MSB first. The chip samples MOSI at each rising
edge. It launches each MISO bit at a rising edge, and the master reads that bit
at the next rising edge, so the MISO bit of cycle k is read at edge k+1. To read
the last status bit the master therefore gives one more rising edge, edge 48,
before spi_cs_n_i rises. The chip ignores that edge and any later ones in the
frame. SCK idles low.

======  ==========================================  ==================================
cycle   MOSI (sampled at edge k)                    MISO (launched at edge k)
======  ==========================================  ==================================
0       R/W (1 read, 0 write)                       0
1-7     register address, bit 6 first               0
8-15    ignored (turnaround)                        0
16-31   write data, bit 15 first (read: ignored)    read data, bit 15 first (write: 0)
32-39   ignored                                     0
40-47   ignored                                     status, bit 7 first
48      ignored (edge only)                         0
======  ==========================================  ==================================

The status byte is 0xA5 when the access was done and 0x00 when it was not, that
is when the core was in reset or did not answer in time. Between frames
spi_cs_n_i stays high for at least 100 ns.

Timing at the pins, for a 100 ns SCK period:

- MOSI changes no earlier than the falling edge of SCK and at most 45 ns after
  it (45% of the period). The first MOSI bit is set up before edge 0.
- spi_cs_n_i falls at least 50 ns before edge 0 and rises at least 50 ns after
  edge 48.
- MISO changes no earlier than the rising edge of SCK that launches it and is
  valid at most 55 ns after it, which leaves 45 ns (45% of the period) to the
  master's sampling edge.

Handshake
~~~~~~~~~

The SPI logic runs on spi_sck_i and the registers on clk_core. A frame crosses
between them with a level handshake:

- A read request is raised at edge 8 and a write request at edge 32, so a frame
  whose CS_N rises before that edge is not done.
  The request passes a two-flop synchronizer into clk_core.
- The core does the access once, on the rising edge of the request, and raises
  an acknowledge. The answer comes within 4 core cycles of the synchronized
  request, or within 16 for TABLE_DATA, which waits for a slot of the routing
  table. A write takes effect within 16 core cycles of edge 32.
- The acknowledge is synchronized back into the SPI clock. Read data is loaded
  into the shift register at edge 16 only if the synchronized acknowledge is
  set, otherwise zeros are loaded and the status is 0x00. The status of a write
  is decided at edge 40 in the same way.
- The request falls when spi_cs_n_i rises, since the SPI logic is then held in
  reset. The core drops its acknowledge when it sees the request low.
- The core ignores a request that is already high when its own reset ends. It
  must see the request low once first, so an access cut by a core reset is
  never done late.


Register map
------------

Registers are 16 bits wide at 7-bit addresses. Unlisted addresses and unlisted
bits read 0 and ignore writes. Access codes are RO (read only), RW (read and
write), W (write only, reads 0) and WC (read only, and any write clears it).
Counters saturate at their maximum.

Chip registers
~~~~~~~~~~~~~~

=====  ============  ======  ======  ===========================================================
addr   name          access  reset   bits
=====  ============  ======  ======  ===========================================================
0x00   ID            RO      0x5346  constant
0x01   STATUS        RO      n/a     [3:0] link up per port, [7:4] in service per port,
                                     [8] BIST running, [9] all queues empty, [10] no open
                                     packets, [11] any source quarantined (from release 1.4),
                                     [12] TOKEN_BUCKETS is not 0 (reads 1)
0x02   CONTROL       RW      0x000F  [3:0] port in service
0x03   BIST_CONTROL  W       n/a     write [0] = 1 to start BIST
0x04   BIST_STATUS   RO      0x0000  [8:0] done per macro, [14] last start refused, [15] running
0x05   BIST_FAIL     RO      0x0000  [8:0] fail per macro
0x06   TABLE_ADDR    RW      0x0000  [7:0] routing entry address
0x07   TABLE_DATA    RW      n/a     write: [3:0] port set, read: [3:0] port set, [8] single
                                     error corrected, [9] uncorrectable
0x08   TABLE_ECC     WC      0x0000  [7:0] single errors, [15:8] double errors
0x09   BUFFER_ECC    WC      0x0000  [7:0] single errors corrected, [15:8] uncorrectable errors
0x0A   ERR_INJECT    RW      0x0000  [1:0] buffer injection, [3:2] table injection, self-clearing
0x0B   BIST_DROPS    WC      0x0000  [15:0] words that arrived while BIST ran
=====  ============  ======  ======  ===========================================================

Port registers
~~~~~~~~~~~~~~

Port p (0 to 3) has eight registers at 0x10 + 8p (port 0 at 0x10 to 0x17,
port 1 at 0x18 to 0x1F, port 2 at 0x20 to 0x27, port 3 at 0x28 to 0x2F), and
its buckets at 0x40 + 8p + k.

==============  ============  ======  ======  ===================================================
addr            name          access  reset   bits
==============  ============  ======  ======  ===================================================
0x10 + 8p       PORT_STATUS   RO      n/a     [0] link up, [1] in service, [2] waiting for
                                              LINK_UP, [3] policer on
0x11 + 8p       PORT_CONFIG   RW      0x0000  [0] POLICE_EN
0x12 + 8p       RATE          RW      0x0001  [15:0] token interval in units of 16 core cycles
0x13 + 8p       DEPTH         RW      0x0008  [7:0] bucket depth in tokens
0x14 + 8p       MAX_LEN       RW      0x0100  [15:0] packet length limit in words
0x15 + 8p       ERRORS        WC      0x0000  [15:0] code, credit, runt, length and ECC errors
0x16 + 8p       DROPS         WC      0x0000  [15:0] packets dropped
0x17 + 8p       QUARANTINE    RW      0x0000  write: [15] value, [7:0] source, read: [15] bit of
                                              the selected source, [14] any source quarantined,
                                              [7:0] selected source
0x40 + 8p + k   BUCKET_SRC    RW      0x0000  [8] enable, [7:0] source address of bucket k
==============  ============  ======  ======  ===================================================

BUCKET_SRC exists for k below TOKEN_BUCKETS, the number of buckets per port.
It is 2 in this design: 4 were planned and 2 to 8 are accepted, and the first
synthesis put the logic above the planned 32,000 cells at every value, so the
smallest was taken. The other
addresses of each range read 0 and ignore writes.

Fields
~~~~~~

- STATUS. Bit 9 is 1 when no output queue holds a packet. Bit 10 is 1 when no
  receive side has a packet open and no transmit side is in the middle of one.
  From release 1.4, bit 11 is 1 while any port has a source quarantined, which
  is the OR of QUARANTINE[14] of the four ports, so that one read gives the
  state of the health monitor. It follows the quarantine bits in the cycle of
  the read, as QUARANTINE[14] does. In release 1.2 and earlier, and on the
  111 MHz grade of releases 1.3 and 1.4, it reads 0.
- CONTROL. Clearing bit p takes port p out of service (see Link state).
  Setting it puts the port back in service and sends RESTART.
- BIST_CONTROL. A start is refused unless every port is out of service, no
  packet is open and every queue is empty. A refused start sets BIST_STATUS[14].
  An accepted start clears BIST_STATUS[14] and the done and fail bits.
- BIST_STATUS and BIST_FAIL. Macro bits are ordered bank 0 low, bank 0 high,
  bank 1 low, bank 1 high, up to bank 3 high, then the routing table (bit 8).
- TABLE_DATA. A write stores the port set of the entry at TABLE_ADDR with its
  check bits. A read returns that entry, corrected. Bits [7:4] of an entry are
  always 0. TABLE_ADDR does not step.
- ERR_INJECT. [1:0] = 01 flips data bit 0, and 11 flips data bits 0 and 1, of
  the next word written to the buffer by any receive port. [3:2] does the same
  to the next entry written through TABLE_DATA. Each field clears itself when
  its injection is done. The value 10 is reserved.
- RATE and MAX_LEN. The value 0 is reserved.
- ERRORS counts code errors, credit errors, runts and length errors seen on the
  port's receive side, credit errors on its transmit side and ECC errors in
  words read for its transmit side.
- DROPS counts packets dropped at the port's receive side for no route,
  quarantine, policer or a source without a bucket, and packets discarded from
  the port's output queue when it is down or out of service.
- QUARANTINE. A write sets ([15] = 1) or clears ([15] = 0) the bit of the source
  in [7:0] and selects that source for reading.

An SPI access always completes, with status 0xA5, while the core is out of
reset, with one exception: a TABLE_DATA read or write while BIST runs is not
done and reports 0x00.


Memory BIST
-----------

BIST is started by writing BIST_CONTROL and runs March C- on all nine macros at
once at 100 MHz: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
up(r0). It ends within 11,000 core cycles of the accepted start, when
BIST_STATUS[15] falls with the nine done bits set.

- Each macro's enables are low for one cycle on each side of every change of
  its BIST enable, as the macro requires.
- Words that arrive from the links during BIST are dropped and counted in
  BIST_DROPS. The transmit sides send FILL.
- Afterwards the free list is rebuilt and every queue is empty. The routing
  table reads as invalid, since its all-zero rows decode as uncorrectable, until
  the host rewrites it. The ports stay silent until they are put back in
  service, and each then restarts its link with RESTART (see Link state).


Scan
----

Scan is full, with 16 chains, and used only with test_mode_i at 1.

- Chain i enters on link(i/4)_rxd_i[i%4] and leaves on link(i/4)_txd_o[i%4],
  so link 0 bits 0 to 3 carry chains 0 to 3 and link 3 bits 0 to 3 carry chains
  12 to 15. The other outputs keep their functional values.
- scan_en_i at 1 shifts and at 0 captures. Both are clocked by clk_core_i at
  up to 25 MHz (40 ns).
- scan_en_i reaches the scan flops and clock gates through an AND with
  test_mode_i, so with test_mode_i at 0 any level or glitch on scan_en_i has no
  effect. Release 1.1 lacked this gate, and a high scan_en_i in functional use
  shifted the chains.
- The tester changes scan_en_i, and rst_n_i while test_mode_i is 1, only while
  clk_core_i is held between edges, because both reach the flops without a
  synchronizer.
- In test mode clk_core_i clocks every flop, including the port and SPI logic,
  and the asynchronous resets come straight from rst_n_i.
- At the pins, scan inputs change between 0 and 10 ns after the rising edge of
  clk_core_i, and scan outputs change no earlier than that edge and are valid
  within 30 ns of it.


Resets
------

rst_n_i is the only chip reset and resets every clock domain. The SPI logic is
also held in reset whenever spi_cs_n_i is high. There is no separate reset of
the core or the port logic.

================  =========  ============================================================
reset             minimum    effect
================  =========  ============================================================
rst_n_i low       100 ns     resets the core, port and SPI logic, stops clk_port_o
spi_cs_n_i high   100 ns     resets the SPI shift logic and drops its request to the core
================  =========  ============================================================

A reset of the SPI logic alone touches nothing else, so the links, the
registers and an access that the core has already done are not affected. The
first frame after it is taken normally.

rst_n_i is asynchronous. Its assertion takes effect at once, and clk_core_i must
run when it is released. After release the core leaves reset within 4 core
cycles and the port logic within 8. The ports during a reset of the core:

- Each receive side grants no credit and drops the N-chars that arrive.
- Each transmit side sends FILL (txk_o = 1, txd_o = 0x00). clk_port_o is low.
  The divider is reset at once, so the clk_port_o pulse under way when rst_n_i
  falls can be cut short.
- The SPI port answers reads with zeros and status 0x00 and ignores writes.
- After release every link keeps its quiet time and sends RESTART.
- A BIST run is stopped, and the macro contents are undefined afterwards, as
  after power-up.

An SPI frame that is under way while rst_n_i is low is lost, and the master must
repeat it after spi_cs_n_i has been high for 100 ns. After rst_n_i the SPI logic
stays in reset until spi_cs_n_i has been high, so the rest of a cut frame is
ignored. A frame that begins within 4 core cycles after rst_n_i rises may
report status 0x00. Its access is then not done.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A lookup and an SPI table access want the same lookup slot.
     - The lookup takes the slot. The SPI access takes the next free slot and
       is answered within 16 core cycles, so the order is free for the user.
   * - A lookup falls in the cycle of a table write to the same entry.
     - The lookup reads the old entry.
   * - An SPI access, a scrub write-back and a scrub read wait for one free
       slot.
     - The SPI access goes first, then the write-back, then the scrub read.
   * - An SPI write goes to an entry with a scrub write-back pending.
     - The SPI write is done and the write-back is dropped, so the entry holds
       the SPI data.
   * - A lookup reads an entry whose write-back is pending.
     - The lookup corrects the entry itself and counts the single error again.
   * - BIST is started while traffic flows.
     - The start is refused (BIST_STATUS[14]) until every port is out of
       service, no packet is open and every queue is empty.
   * - Words arrive during BIST.
     - They are dropped and counted in BIST_DROPS.
   * - TABLE_DATA is accessed during BIST.
     - The access is not done and reports status 0x00.
   * - An SPI frame meets rst_n_i.
     - See Resets.
   * - Two inputs have packets for one output.
     - Each packet joins the queue when its first word is written, with one
       write per cycle. The order between inputs is free.
   * - Several inputs wait on a capped queue.
     - They are admitted as the queue falls below 32 pages, in a free order.
   * - Several inputs want FCTs while few pages are free.
     - The order is free, and every FCT sent is backed by 8 reserved pages.
   * - A reader reaches the page that its writer is filling.
     - The reader never reads past the last word written, and waits at a page
       end until the next page is linked.
   * - An output goes down or out of service as a packet is routed to it.
     - The packet is dropped and counted once, on its input or on that output.
   * - The babbling-node detector sets a quarantine bit in the cycle in which an
       SPI write clears it.
     - The bit ends set.
   * - A counter is cleared in the cycle of an event.
     - The event is kept and the counter reads 1.
   * - BUCKET_SRC is written as a packet of the old or the new source is
       checked.
     - The packet sees the old or the new assignment, in a free order.
