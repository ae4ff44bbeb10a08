yreka-sfr integration notes
===========================

yreka-sfr is delivered as a whole chip: the block ``yreka_sfr`` in IHP SG13G2
with its 96-pad ring, bond pads, seal ring and fill. It connects four off-chip
SpaceFibre lane and link controllers and one SPI host. These notes give what
the chip team and the board need from it. The pinout, timing and registers are
specified in the yreka-sfr interface, and the floorplan and its derivation in
the yreka-sfr plan.

Figures below name the run that gave them. The hand-off figures come from run
S16, the release sign-off of both parts of release 1.6. The outline was fixed at
RTL freeze.


Supplies
--------

=======  =========  ===================  ==========================================
net      nominal    corners              pads (side and position)
=======  =========  ===================  ==========================================
VDD      1.20 V     1.08 V to 1.32 V     south 2, east 12, north 12, north 24,
                                         west 23
VSS      0 V                             south 23, east 13, north 13, west 1,
                                         west 24
IOVDD    3.3 V      3.0 V to 3.6 V       south 1, east 2, west 2
IOVSS    0 V                             south 24, north 23
=======  =========  ===================  ==========================================

- Sign-off gives 113.5 mW at the peak workload at the typical corner (run S9,
  activity of the workload run's measuring window), of which 72.0 mW is counted
  in the pad cells and 41.5 mW in the core (10.3 mW of it in the clock trees),
  about 35 mA on VDD for the core. The same window on the layout of run S5 gave
  91.0 mW at the slow corner and 139.0 mW at the fast one (run W1).
- The supply pads do not share the current evenly. The east-middle VDD pad
  (east 12) carries about a third of the core current in our estimate.
- The I/O supply drives the 38 output pads into up to 10 pF each. With the 36
  link outputs changing in every port cycle and clk_port_o running, C x V^2 x f
  gives about 100 mW from IOVDD, an estimate for the board's supply design.
- The core grid, its IR budget (1.6% at the workload's power) and its
  electromigration limits are in the yreka-sfr plan, section Power grid.


Pads
----

The pinout is set by the board and specified in the yreka-sfr interface,
section Pad ring. Each side carries 24 pads, numbered 1 to 24
counter-clockwise, and one link's 18 pads. Position 1 is at the west end of the
south side, the south end of the east side, the east end of the north side and
the north end of the west side. Supply pads are marked ``supply`` and their
instances are named by net, side and position.

The centre column gives the middle of each pad cell and of its bond pad along
the side, in um in die coordinates (x on the south and north sides, y on the
east and west sides), as placed in the routed layout.

South side, from the west end:

===  ==============  ======  ====================  ===================  ======
pos  pin or net      dir     instance              cell                 centre
===  ==============  ======  ====================  ===================  ======
1    IOVDD           supply  u_pad_iovdd_s1        sg13g2_IOPadIOVdd    367
2    VDD             supply  u_pad_vdd_s2          sg13g2_IOPadVdd      454
3    link0_txd_o[0]  out     u_pad_link0_txd_0     sg13g2_IOPadOut30mA  541
4    link0_txd_o[1]  out     u_pad_link0_txd_1     sg13g2_IOPadOut30mA  626
5    link0_txd_o[2]  out     u_pad_link0_txd_2     sg13g2_IOPadOut30mA  711
6    link0_txd_o[3]  out     u_pad_link0_txd_3     sg13g2_IOPadOut30mA  796
7    link0_txd_o[4]  out     u_pad_link0_txd_4     sg13g2_IOPadOut30mA  881
8    link0_txd_o[5]  out     u_pad_link0_txd_5     sg13g2_IOPadOut30mA  966
9    link0_txd_o[6]  out     u_pad_link0_txd_6     sg13g2_IOPadOut30mA  1,051
10   link0_txd_o[7]  out     u_pad_link0_txd_7     sg13g2_IOPadOut30mA  1,136
11   link0_txk_o     out     u_pad_link0_txk       sg13g2_IOPadOut30mA  1,221
12   clk_core_i      in      u_pad_clk_core        sg13g2_IOPadIn       1,306
13   clk_port_o      out     u_pad_clk_port        sg13g2_IOPadOut30mA  1,391
14   link0_rxk_i     in      u_pad_link0_rxk       sg13g2_IOPadIn       1,476
15   link0_rxd_i[7]  in      u_pad_link0_rxd_7     sg13g2_IOPadIn       1,561
16   link0_rxd_i[6]  in      u_pad_link0_rxd_6     sg13g2_IOPadIn       1,646
17   link0_rxd_i[5]  in      u_pad_link0_rxd_5     sg13g2_IOPadIn       1,731
18   link0_rxd_i[4]  in      u_pad_link0_rxd_4     sg13g2_IOPadIn       1,816
19   link0_rxd_i[3]  in      u_pad_link0_rxd_3     sg13g2_IOPadIn       1,901
20   link0_rxd_i[2]  in      u_pad_link0_rxd_2     sg13g2_IOPadIn       1,986
21   link0_rxd_i[1]  in      u_pad_link0_rxd_1     sg13g2_IOPadIn       2,071
22   link0_rxd_i[0]  in      u_pad_link0_rxd_0     sg13g2_IOPadIn       2,156
23   VSS             supply  u_pad_vss_s23         sg13g2_IOPadVss      2,243
24   IOVSS           supply  u_pad_iovss_s24       sg13g2_IOPadIOVss    2,330
===  ==============  ======  ====================  ===================  ======

East side, from the south end:

===  ==============  ======  ====================  ===================  ======
pos  pin or net      dir     instance              cell                 centre
===  ==============  ======  ====================  ===================  ======
1    rst_n_i         in      u_pad_rst_n           sg13g2_IOPadIn       366
2    IOVDD           supply  u_pad_iovdd_e2        sg13g2_IOPadIOVdd    454
3    link1_rxk_i     in      u_pad_link1_rxk       sg13g2_IOPadIn       542
4    link1_rxd_i[7]  in      u_pad_link1_rxd_7     sg13g2_IOPadIn       628
5    link1_rxd_i[6]  in      u_pad_link1_rxd_6     sg13g2_IOPadIn       714
6    link1_rxd_i[5]  in      u_pad_link1_rxd_5     sg13g2_IOPadIn       800
7    link1_rxd_i[4]  in      u_pad_link1_rxd_4     sg13g2_IOPadIn       886
8    link1_rxd_i[3]  in      u_pad_link1_rxd_3     sg13g2_IOPadIn       972
9    link1_rxd_i[2]  in      u_pad_link1_rxd_2     sg13g2_IOPadIn       1,058
10   link1_rxd_i[1]  in      u_pad_link1_rxd_1     sg13g2_IOPadIn       1,144
11   link1_rxd_i[0]  in      u_pad_link1_rxd_0     sg13g2_IOPadIn       1,230
12   VDD             supply  u_pad_vdd_e12         sg13g2_IOPadVdd      1,318
13   VSS             supply  u_pad_vss_e13         sg13g2_IOPadVss      1,406
14   link1_txd_o[0]  out     u_pad_link1_txd_0     sg13g2_IOPadOut30mA  1,494
15   link1_txd_o[1]  out     u_pad_link1_txd_1     sg13g2_IOPadOut30mA  1,580
16   link1_txd_o[2]  out     u_pad_link1_txd_2     sg13g2_IOPadOut30mA  1,666
17   link1_txd_o[3]  out     u_pad_link1_txd_3     sg13g2_IOPadOut30mA  1,752
18   link1_txd_o[4]  out     u_pad_link1_txd_4     sg13g2_IOPadOut30mA  1,838
19   link1_txd_o[5]  out     u_pad_link1_txd_5     sg13g2_IOPadOut30mA  1,924
20   link1_txd_o[6]  out     u_pad_link1_txd_6     sg13g2_IOPadOut30mA  2,010
21   link1_txd_o[7]  out     u_pad_link1_txd_7     sg13g2_IOPadOut30mA  2,096
22   link1_txk_o     out     u_pad_link1_txk       sg13g2_IOPadOut30mA  2,182
23   spi_miso_o      out     u_pad_spi_miso        sg13g2_IOPadOut30mA  2,268
24   spi_mosi_i      in      u_pad_spi_mosi        sg13g2_IOPadIn       2,354
===  ==============  ======  ====================  ===================  ======

North side, from the east end:

===  ==============  ======  ====================  ===================  ======
pos  pin or net      dir     instance              cell                 centre
===  ==============  ======  ====================  ===================  ======
1    spi_cs_n_i      in      u_pad_spi_cs_n        sg13g2_IOPadIn       2,356
2    spi_sck_i       in      u_pad_spi_sck         sg13g2_IOPadIn       2,271
3    link2_txd_o[0]  out     u_pad_link2_txd_0     sg13g2_IOPadOut30mA  2,186
4    link2_txd_o[1]  out     u_pad_link2_txd_1     sg13g2_IOPadOut30mA  2,101
5    link2_txd_o[2]  out     u_pad_link2_txd_2     sg13g2_IOPadOut30mA  2,016
6    link2_txd_o[3]  out     u_pad_link2_txd_3     sg13g2_IOPadOut30mA  1,931
7    link2_txd_o[4]  out     u_pad_link2_txd_4     sg13g2_IOPadOut30mA  1,846
8    link2_txd_o[5]  out     u_pad_link2_txd_5     sg13g2_IOPadOut30mA  1,761
9    link2_txd_o[6]  out     u_pad_link2_txd_6     sg13g2_IOPadOut30mA  1,676
10   link2_txd_o[7]  out     u_pad_link2_txd_7     sg13g2_IOPadOut30mA  1,591
11   link2_txk_o     out     u_pad_link2_txk       sg13g2_IOPadOut30mA  1,506
12   VDD             supply  u_pad_vdd_n12         sg13g2_IOPadVdd      1,419
13   VSS             supply  u_pad_vss_n13         sg13g2_IOPadVss      1,332
14   link2_rxk_i     in      u_pad_link2_rxk       sg13g2_IOPadIn       1,245
15   link2_rxd_i[7]  in      u_pad_link2_rxd_7     sg13g2_IOPadIn       1,160
16   link2_rxd_i[6]  in      u_pad_link2_rxd_6     sg13g2_IOPadIn       1,075
17   link2_rxd_i[5]  in      u_pad_link2_rxd_5     sg13g2_IOPadIn       990
18   link2_rxd_i[4]  in      u_pad_link2_rxd_4     sg13g2_IOPadIn       905
19   link2_rxd_i[3]  in      u_pad_link2_rxd_3     sg13g2_IOPadIn       820
20   link2_rxd_i[2]  in      u_pad_link2_rxd_2     sg13g2_IOPadIn       735
21   link2_rxd_i[1]  in      u_pad_link2_rxd_1     sg13g2_IOPadIn       650
22   link2_rxd_i[0]  in      u_pad_link2_rxd_0     sg13g2_IOPadIn       565
23   IOVSS           supply  u_pad_iovss_n23       sg13g2_IOPadIOVss    478
24   VDD             supply  u_pad_vdd_n24         sg13g2_IOPadVdd      391
===  ==============  ======  ====================  ===================  ======

West side, from the north end:

===  ==============  ======  ====================  ===================  ======
pos  pin or net      dir     instance              cell                 centre
===  ==============  ======  ====================  ===================  ======
1    VSS             supply  u_pad_vss_w1          sg13g2_IOPadVss      2,354
2    IOVDD           supply  u_pad_iovdd_w2        sg13g2_IOPadIOVdd    2,267
3    link3_rxk_i     in      u_pad_link3_rxk       sg13g2_IOPadIn       2,180
4    link3_rxd_i[7]  in      u_pad_link3_rxd_7     sg13g2_IOPadIn       2,095
5    link3_rxd_i[6]  in      u_pad_link3_rxd_6     sg13g2_IOPadIn       2,010
6    link3_rxd_i[5]  in      u_pad_link3_rxd_5     sg13g2_IOPadIn       1,925
7    link3_rxd_i[4]  in      u_pad_link3_rxd_4     sg13g2_IOPadIn       1,840
8    link3_rxd_i[3]  in      u_pad_link3_rxd_3     sg13g2_IOPadIn       1,755
9    link3_rxd_i[2]  in      u_pad_link3_rxd_2     sg13g2_IOPadIn       1,670
10   link3_rxd_i[1]  in      u_pad_link3_rxd_1     sg13g2_IOPadIn       1,585
11   link3_rxd_i[0]  in      u_pad_link3_rxd_0     sg13g2_IOPadIn       1,500
12   test_mode_i     in      u_pad_test_mode       sg13g2_IOPadIn       1,415
13   scan_en_i       in      u_pad_scan_en         sg13g2_IOPadIn       1,330
14   link3_txd_o[0]  out     u_pad_link3_txd_0     sg13g2_IOPadOut30mA  1,245
15   link3_txd_o[1]  out     u_pad_link3_txd_1     sg13g2_IOPadOut30mA  1,160
16   link3_txd_o[2]  out     u_pad_link3_txd_2     sg13g2_IOPadOut30mA  1,075
17   link3_txd_o[3]  out     u_pad_link3_txd_3     sg13g2_IOPadOut30mA  990
18   link3_txd_o[4]  out     u_pad_link3_txd_4     sg13g2_IOPadOut30mA  905
19   link3_txd_o[5]  out     u_pad_link3_txd_5     sg13g2_IOPadOut30mA  820
20   link3_txd_o[6]  out     u_pad_link3_txd_6     sg13g2_IOPadOut30mA  735
21   link3_txd_o[7]  out     u_pad_link3_txd_7     sg13g2_IOPadOut30mA  650
22   link3_txk_o     out     u_pad_link3_txk       sg13g2_IOPadOut30mA  565
23   VDD             supply  u_pad_vdd_w23         sg13g2_IOPadVdd      478
24   VSS             supply  u_pad_vss_w24         sg13g2_IOPadVss      391
===  ==============  ======  ====================  ===================  ======

- Signal inputs are sg13g2_IOPadIn (43 pads) and signal outputs
  sg13g2_IOPadOut30mA (38 pads). The 15 supply pads are five VDD
  (sg13g2_IOPadVdd), five VSS (sg13g2_IOPadVss), three IOVDD
  (sg13g2_IOPadIOVdd) and two IOVSS (sg13g2_IOPadIOVss).
- Pads sit on a pitch of 85 um (86 um on the east side). The gaps on either
  side of a supply pad are 2 um wider, for its I/O fillers.
- The pad cells are 80 um wide and 180 um deep and start about 140 um inside
  the die edge. The 70 um bond pads lie outside them, about 70 um to 140 um from
  the die edge, and the seal ring lies outside those.
- The die is 2,721.6 um square, with the core 1,995.84 um square from
  (362.88, 362.88) um.


Board requirements
------------------

The constraints model the board as follows, and the board must stay within
that model:

- Loads. Every output drives at most 10 pF, traces and receiver inputs
  together. The constraints put 10 pF on every output (set_load), and the link,
  SPI and scan output figures hold up to that load.
- Drivers. The constraints model every input as driven by the kit's
  sg13g2_buf_4 (set_driving_cell), an edge of about 0.3 ns to 0.4 ns into the
  input pad's 0.22 pF at the slow corner. The input pad accepts edges of up to
  3.5 ns, but a slower edge adds delay inside the pad that the timing has not
  seen, up to about 1.7 ns on a falling edge of 3.5 ns (slow corner, from the
  kit's Liberty). Board drivers should therefore give sharp edges at the pins.
- Clocks. clk_core_i and spi_sck_i as given under Clocks below.
- Reset. rst_n_i must stay low for at least 100 ns (the yreka-sfr interface,
  section Resets), and until both supplies and clk_core_i are stable.
- I/O supply. IOVDD powers every signal pad, and the pins are driven and
  received at IOVDD levels. The board's IOVDD supply must also deliver the
  output switching power, about 100 mW in the estimate under Supplies.
- Test pins. test_mode_i and scan_en_i are tied low on the flight board.
- SPI bus. spi_miso_o is always driven, so a shared SPI bus needs an external
  buffer.


Clocks
------

The board provides two clocks:

- clk_core_i at 100 MHz, duty cycle 40% to 60%. It must run whenever rst_n_i is
  released. The 0.3 ns setup uncertainty of the timing must also cover its
  jitter.
- spi_sck_i from the SPI host at up to 10 MHz, idle low, high and low times of
  at least 45 ns. It is asynchronous to clk_core_i.

The chip forwards clk_port_o (clk_core_i divided by 2, 50 MHz) to the four link
controllers, which use it for both directions of their links. Notes for the
board:

- The link budgets are given at the chip's pins against clk_port_o at its pad.
  Board trace delays of the clock and the data, and the controllers' own
  clock-to-out, must fit inside them: link inputs may change from 2 ns to 10 ns
  after the rising edge of clk_port_o at the chip, and link outputs are valid
  within 12 ns of it.
- clk_port_o drives at most 10 pF, like every output, so its four loads and its
  traces must stay within that or be buffered on the board.
- clk_port_o is held low while the core is in reset. The pulse under way when
  rst_n_i falls can be cut short, and the first rising edge comes within 4 core
  cycles of the release. The link controllers must tolerate a stopped clock.
- In test mode clk_port_o follows clk_core_i.


Link controllers
----------------

The link controllers must follow the link rules of the yreka-sfr interface
(sections Credit, FCT rules and Link state). Three of them bind the board and
the controller's design rather than the protocol alone:

- A controller sends LINK_UP only as the answer to RESTART, and answers every
  RESTART within 32 port cycles, with LINK_DOWN while its lane is down.
- After losing its lane while linked, it sends LINK_DOWN and ignores what the
  chip sends until the next RESTART.
- The chip waits 128 core cycles (1.28 us) after a LINK_DOWN before each
  RESTART. The board's round trip, clock and data together, plus the
  controller's answer time must stay below that, which leaves about 600 ns for
  the board with a controller answering in 32 port cycles.

Resets and bring-up
-------------------

rst_n_i is asynchronous and active low, with its minimum low time under Board
requirements. It resets the whole chip, and the SPI logic is also reset between
frames while spi_cs_n_i is high.

After release every port keeps a quiet time of 128 core cycles, sends RESTART
and waits for the answer, with every port in service. The routing table is not cleared by reset and its
content after power-up is undefined, so we suggest this bring-up from the SPI
host:

1. Write CONTROL = 0x0000 to take every port out of service.
2. Run BIST as under Memory BIST below, and read BIST_FAIL.
3. Write the routing table (TABLE_ADDR, TABLE_DATA) for every destination in
   use, with port set 0 for the others.
4. Set the policer, length limit and bucket registers, and clear TABLE_ECC and
   the other counters.
5. Write CONTROL = 0x000F. Each port sends RESTART and comes up on LINK_UP.

Until step 1 is done, a link controller that answers the first RESTART at once
can send packets that are routed by the undefined table. Where that matters,
the link controllers must hold their traffic until the host has finished.


Scan and BIST
-------------

The tester runs scan test with test_mode_i at 1, and memory BIST in functional
mode from the SPI registers.

Scan test
~~~~~~~~~

For scan test the tester holds test_mode_i at 1 throughout and drives
clk_core_i at up to 25 MHz (40 ns). scan_en_i at 1 shifts and at 0 captures.
In test mode clk_core_i clocks every flop, the port and SPI logic included, so
spi_sck_i is not used, and the asynchronous resets come straight from rst_n_i.

- The tester changes scan_en_i, and rst_n_i in test mode, only while
  clk_core_i is held, because both reach every flop without a synchronizer.
- scan_en_i acts only while test_mode_i is 1 (release 1.2). The board ties
  test_mode_i low in use, and scan_en_i may then float high or glitch.
- Tester inputs change within 10 ns of the rising edge of clk_core_i, and
  outputs change no earlier than that edge and are valid within 30 ns of it.
- The 16 scan outputs show the last flops of their chains for as long as
  test_mode_i is 1. The other outputs keep their functional values.

Scan enable qualifier
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 added one AND gate (u_scan_en_gate, sg13g2_and2_1) between the
scan_en pad and the scan-enable tree, with its other input on the test_mode
pad's net, as an ECO on release 1.1's routed layout. From release 1.5 the
gate is part of the RTL. It sits at the west core edge beside the scan_en pad,
at (422.88, 1323.00) um, and drives the root of the scan-enable tree. Scan
patterns and their timing are otherwise unchanged.

A production test can check the gate in functional mode: with test_mode_i at
0, scan_en_i held high during traffic or BIST must change no output and no
register. The bench case ``scan_pulse`` does this with one cycle and with 100
to 150 cycles of scan_en_i high; release 1.1 fails it and release 1.2 passes.

Chain i enters on link(i/4)_rxd_i[i%4] and leaves on link(i/4)_txd_o[i%4].
Lengths and lockup latches below are from the scan stitch of the current
layout. A lockup latch sits where a chain passes from one clock branch to the
next and adds no shift cycle, so a full load or unload takes 723 shift cycles,
28.9 us at 25 MHz. The order of the flops in each chain is that of the routed
netlist among the hand-off views.

=====  ==============  ========  ==============  ========  ======  ==============
chain  scan in         pad       scan out        pad       flops   lockup latches
=====  ==============  ========  ==============  ========  ======  ==============
0      link0_rxd_i[0]  south 22  link0_txd_o[0]  south 3   722     2
1      link0_rxd_i[1]  south 21  link0_txd_o[1]  south 4   722     2
2      link0_rxd_i[2]  south 20  link0_txd_o[2]  south 5   722     2
3      link0_rxd_i[3]  south 19  link0_txd_o[3]  south 6   722     2
4      link1_rxd_i[0]  east 11   link1_txd_o[0]  east 14   723     3
5      link1_rxd_i[1]  east 10   link1_txd_o[1]  east 15   722     2
6      link1_rxd_i[2]  east 9    link1_txd_o[2]  east 16   722     3
7      link1_rxd_i[3]  east 8    link1_txd_o[3]  east 17   722     2
8      link2_rxd_i[0]  north 22  link2_txd_o[0]  north 3   722     2
9      link2_rxd_i[1]  north 21  link2_txd_o[1]  north 4   722     2
10     link2_rxd_i[2]  north 20  link2_txd_o[2]  north 5   722     4
11     link2_rxd_i[3]  north 19  link2_txd_o[3]  north 6   722     3
12     link3_rxd_i[0]  west 11   link3_txd_o[0]  west 14   723     1
13     link3_rxd_i[1]  west 10   link3_txd_o[1]  west 15   722     0
14     link3_rxd_i[2]  west 9    link3_txd_o[2]  west 16   722     0
15     link3_rxd_i[3]  west 8    link3_txd_o[3]  west 17   722     2
total                                                      11,554  32
=====  ==============  ========  ==============  ========  ======  ==============

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all nine macros at once at 100 MHz, with test_mode_i and
scan_en_i at 0. The host reaches its registers through SPI frames (the
yreka-sfr interface, section Frame). A start is accepted only when every port is
out of service, no packet is open and every queue is empty, and the run ends
within 11,000 core cycles (110 us) of an accepted start.

1. Write CONTROL = 0x0000, and read STATUS until bits 9 and 10 are both 1.
2. Write BIST_CONTROL = 0x0001.
3. Read BIST_STATUS. Bit 14 set means that the start was refused. Otherwise
   poll until bit 15 falls, which leaves BIST_STATUS at 0x01FF with every done
   bit set.
4. Read BIST_FAIL. 0x0000 is a pass, and each bit that is set names a failing
   macro.

Afterwards the routing table reads as invalid until the host rewrites it, and
the words that arrived from the links during the run are counted in
BIST_DROPS.

=====  ============  ======  ===============================================
addr   register      access  bits
=====  ============  ======  ===============================================
0x01   STATUS        RO      [8] BIST running, [9] all queues empty,
                             [10] no open packets
0x02   CONTROL       RW      [3:0] port in service
0x03   BIST_CONTROL  W       write [0] = 1 to start BIST
0x04   BIST_STATUS   RO      [8:0] done per macro, [14] last start refused,
                             [15] running
0x05   BIST_FAIL     RO      [8:0] fail per macro
0x0B   BIST_DROPS    WC      [15:0] words that arrived while BIST ran
=====  ============  ======  ===============================================

The macro bits of BIST_STATUS and BIST_FAIL:

=====  ==============  =================================  ==========================================
bit    macro           cell                               instance
=====  ==============  =================================  ==========================================
0      bank 0 low      RM_IHPSG13_1P_1024x32_c2_bm_bist   u_core.u_buffer.u_bank0.u_ram_lo.u_sram
1      bank 0 high     RM_IHPSG13_1P_1024x16_c2_bm_bist   u_core.u_buffer.u_bank0.u_ram_hi.u_sram
2      bank 1 low      RM_IHPSG13_1P_1024x32_c2_bm_bist   u_core.u_buffer.u_bank1.u_ram_lo.u_sram
3      bank 1 high     RM_IHPSG13_1P_1024x16_c2_bm_bist   u_core.u_buffer.u_bank1.u_ram_hi.u_sram
4      bank 2 low      RM_IHPSG13_1P_1024x32_c2_bm_bist   u_core.u_buffer.u_bank2.u_ram_lo.u_sram
5      bank 2 high     RM_IHPSG13_1P_1024x16_c2_bm_bist   u_core.u_buffer.u_bank2.u_ram_hi.u_sram
6      bank 3 low      RM_IHPSG13_1P_1024x32_c2_bm_bist   u_core.u_buffer.u_bank3.u_ram_lo.u_sram
7      bank 3 high     RM_IHPSG13_1P_1024x16_c2_bm_bist   u_core.u_buffer.u_bank3.u_ram_hi.u_sram
8      routing table   RM_IHPSG13_1P_256x16_c2_bm_bist    u_core.u_route.u_ram_table.u_sram
=====  ==============  =================================  ==========================================


Analog keep-out
---------------

A 300 um square at the north-east corner of the core is kept for the analog
team's temperature sensor and process monitor. In the routed layout it spans x
and y from 2,058.72 um to 2,358.72 um in die coordinates, so its north and east
sides lie on the edges of the core. Coordinates below are in um in die
coordinates, taken from the routed layout.

- A full placement blockage covers it, and the cell rows that would reach into
  it are cut back to its west edge, so it holds no cell, filler or decap.
- Routing blockages cover it on every routing layer, Metal1 to Metal5,
  TopMetal1 and TopMetal2, and on every cut layer from Cont to TopVia2.
- It holds no power grid and no other special wire.

The project's layout check tests these blockages and that the square is
empty.

The grid is cut by the square. The TopMetal2 straps are laid from an anchor
chosen so that one strap runs 10 um south of the square, and they alternate
between VDD and VSS every 50 um from there. Every strap that would cross the
square is cut, and it ends at its last connection outside the square. Around
the square this gives:

- South side. The VDD TopMetal2 strap (y = 2,042.72 to 2,048.72) runs 10 um
  below the square across the whole core, from ring to ring. The nearest VSS
  TopMetal2 strap (y = 1,992.72 to 1,998.72) is 60 um below it. The TopMetal1
  straps that would cross the square (VDD centred at x = 2,085.8, 2,185.8 and
  2,285.8, VSS at 2,135.8, 2,235.8 and 2,335.8, each 6 um wide) come up from
  the south ring and end at the rail of the last cell row below the square. The
  VDD ones end at y = 2,053.17, just past the VDD TopMetal2 strap, and the VSS
  ones at y = 2,056.95.
- West side. The TopMetal2 straps that would cross the square (VSS centred at
  y = 2,095.72, 2,195.72 and 2,295.72, VDD at 2,145.72, 2,245.72 and 2,345.72)
  end on the last TopMetal1 strap of their own net west of it. The VSS ones end
  at x = 2,038.8, about 20 um from the square, and the VDD ones at x = 1,988.8,
  about 70 um from it. Those two TopMetal1 straps run the full height of the
  core. The Metal1 rails of the rows beside the square end at its west edge.
- North and east sides. The core ring runs outside them, both nets whole.
  The VSS ring, 6 um from the square, runs on TopMetal2 along the north side
  (y = 2,364.72 to 2,374.72) and on TopMetal1 along the east side
  (x = 2,364.72 to 2,374.72). The VDD ring lies 5 um outside it, on TopMetal2
  along the north side (y = 2,379.72 to 2,389.72) and on TopMetal1 along the
  east side (x = 2,379.72 to 2,389.72).

The chip has no separate analog supply, so the analog block takes the core's
VDD and VSS. The grid offers it these points:

- VDD from the TopMetal2 strap along the south side, from the ends of the
  three VDD TopMetal1 straps below the square and of the three VDD TopMetal2
  straps west of it, and from the VDD ring along the north and east sides.
- VSS from the ends of the three VSS TopMetal1 straps below the square and of
  the three VSS TopMetal2 straps west of it, and from the VSS ring along the
  north and east sides.

Supply and signal connections into the square are drawn with the analog block,
and the RTL has no port for the sensor or the monitor. North pads 1 to 4 and
east pads 21 to 24 face the square. Their wires run in the band between the
pad cells and the core, outside the square.


Sign-off figures
----------------

The IR, electromigration and clock limits are those of the yreka-sfr plan
(sections Power grid and Clock structure). The figures are those of the 100 MHz
layout of release 1.6 in run S16.

=============================================  ================================  ==========
figure                                         limit                             value
=============================================  ================================  ==========
setup slack, worst over modes and corners      0 ns or more                      +0.489 ns
hold slack, worst over modes and corners       0 ns or more                      +0.030 ns
clk_core insertion, clk_core_i to every sink   3.5 ns                            2.765 ns
clk_core skew                                  0.6 ns                            0.587 ns
power at the peak workload, typical corner     none                              113.78 mW
static IR drop, VDD, at 1.25 times             24 mV (2%)                        5.69 mV
static IR drop, VSS, at 1.25 times             24 mV (2%)                        4.20 mV
worst supply EM share, VDD                     35% of the LEF's DC limit         69%
worst supply EM share, VSS                     35% of the LEF's DC limit         83%
DRC                                            0 violations                      0
LVS                                            netlists match                    match
antenna                                        0 violations                      0
=============================================  ================================  ==========


IR drop and electromigration
----------------------------

The tables below are from run S9 (commit ``6f5c399``), on release 1.2's ECO layout, at the
peak workload's measuring window, typical corner. Release 1.6's 100 MHz layout, on the same grid,
reads 0.47% (VDD) and 0.35% (VSS) at 1.25 times and 69% and 83% of the EM budget in run S16, the
83% on a Metal1 VSS rail east of bank 3 at (2358, 1368) um. The
static drop is against ideal supplies at the five pads of each net, with the pads' own current
left out. The worst share of each layer's EM budget (35% of the technology LEF's DC limit) comes
from the project's EM script on sign-off's current files.

=======  ===========  ================================  ========================
net      core power   worst drop at the workload        worst drop at 1.25 times
=======  ===========  ================================  ========================
VDD      41.5 mW      3.55 mV (0.30%) at (1873, 1440)   4.44 mV (0.37%)
VSS      41.5 mW      3.03 mV (0.25%) at (1162, 1338)   3.79 mV (0.32%)
=======  ===========  ================================  ========================

=========  ==========  ==========  =================================================
layer      VDD share   VSS share   worst place (um)
=========  ==========  ==========  =================================================
Metal1     78%         84%         rail beside a strap, (2222, 1429) for VSS
Metal2     3.7%        6.2%        rail stack beside a strap, (2234, 1308)
Metal3     13.3%       13.7%       pad ring rail, (289, 2313) for VSS
Metal4     13.4%       13.7%       pad ring rail, (310, 2313) for VSS
Metal5     13.3%       13.7%       pad ring rail, (309, 2313) for VSS
TopMetal1  7.0%        7.5%        pad ring rail, (2412, 1406) for VSS
TopMetal2  5.1%        3.7%        strap end at the east ring, (2286, 1446) for VDD
Via1-Via4  3.6%        3.3%        rail stack under a strap, (1786, 1455) for VDD
TopVia1    2.4%        2.2%        strap to macro stripe, (1836, 1682) for VSS
TopVia2    3.3%        2.6%        ring landing, (2385, 1446) for VDD
=========  ==========  ==========  =================================================

.. image:: images/ir_VDD.png
   :width: 200
   :alt: static drop of VDD, worst 3.55 mV in the east half of the spine

.. image:: images/ir_VSS.png
   :width: 200
   :alt: static drop of VSS, worst 3.03 mV in the spine

The pictures (``make ir-maps``, from sign-off's voltage files of the ECO
layout in run S9) show the worst drop in
each 13.6 um bin, from 0 (dark) to the net's worst value (yellow); grey bins hold no cell.


Hand-off views
--------------

The Makefile builds these views of ``yreka_sfr`` (target ``views``) from the
100 MHz layout of release 1.6 (``build/final``) into ``build/views``, and the
111 MHz grade's from ``build/grade_111mhz/final`` into ``build/views_111mhz``.

=============  ===================================================================
view           content
=============  ===================================================================
GDS            the whole chip with pad ring, bond pads, seal ring and fill
LEF            abstract of the chip: outline, pins and blockages
Liberty        timing model of the chip, one per corner: slow (1.08 V, 125 C),
               typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
netlist        Verilog gate-level netlist after routing, with scan stitched
SPEF           extracted parasitics, one per corner
SDC            constraints, one per mode: func, scan and bist
=============  ===================================================================

Every timing exception in the SDC carries its reason as a comment.

111 MHz grade
~~~~~~~~~~~~~

The 111 MHz grade has views of its own, built from its own layout
(``build/grade_111mhz/final``). ``make views`` writes them to
``build/views_111mhz``, beside the 100 MHz part's in ``build/views``, with the
same set of files: ``yreka_sfr.gds``, ``yreka_sfr.lef``, ``yreka_sfr.v``,
``yreka_sfr_physical.v``, Liberty and SPEF for the slow, typical and fast
corners (``yreka_sfr_slow.lib``, ``yreka_sfr_slow.spef`` and so on) and SDC for
the func, scan and bist modes (``yreka_sfr_func.sdc`` and so on). The grade's
SDC sets clk_core to 9 ns and clk_port and clk_port_fwd to 18 ns in func and
bist.

The link budgets at 55.6 MHz are taken, as for the 100 MHz part, at the chip's
pins against clk_port_o at its pad:

- Link inputs may change from 2 ns to 10 ns after the rising edge of
  clk_port_o at the chip (input delay 10 ns maximum and 2 ns minimum against
  clk_port_fwd).
- Link outputs are valid within 12 ns of that edge, which is an output delay
  of 6 ns in the 18 ns period.
- The SPI budgets (45% of the spi_sck period) and the scan budgets (25% of the
  40 ns scan period) are the same as for the 100 MHz part.

At this grade the quiet time of 128 core cycles before each RESTART is
1.152 us, and an answer within 32 port cycles takes up to 576 ns, so the
board's round trip must stay below 576 ns. About 540 ns leaves the same margin
as the 600 ns of the 100 MHz part.


Spare cells and later changes
-----------------------------

The 100 MHz layout keeps 51 clusters of spare cells on a 250 um grid (the
yreka-sfr plan, section Release 1.4), so that a late logic
change can be made in Metal1 to Metal4 and Via1 to Via3 alone. Each cluster,
named ``spare_COLUMN_ROW``, holds four nand2, four nor2, two nand3, two nor3,
two inv, two buf_4, one each of and2, or2, xor2, mux2, a21oi and o21ai, four
antenna diodes and two scan flops with reset. Gate inputs are tied low in
groups of at most eight, and the gates, diodes, tie cells and tie nets are
don't-touch. The spare flops are on the scan chains and on the clock tree
already, with D tied low and RESET_B tied high.

A later change follows the STATUS[11] change of release 1.4
(``eco/quarantine_status.tcl``, which runs at commit ``0d03930`` on that
release's base):

- Write the RTL change and a bench case as patches in ``eco/``, and show the
  case failing on the base's RTL and routed netlist before the change.
- Build the term from the registers' own nets, and take its gates from the
  cluster nearest the register that it feeds. Release don't-touch on exactly
  the gates used and the tie nets they leave.
- Route with ``eco/branch_route.tcl``: each new input joins the nearest Metal1
  to Metal4 piece of its net by a new branch, the split tie nets and the new
  nets are routed, every other wire is held, and the script stops on any
  change outside these nets, on a router marker or on a wiring fault. A branch
  over the antenna limit is joined to a spare diode of the cluster.
- Sign off with a ``[frozen]`` table against the base's routed DEF (base
  layers, placement, clock tree, ports, pins, pin order and outline, and the
  layers from Metal5 and Via4 up), goals of 0 on cells added, removed, moved
  and resized, and compare the two GDS layer by layer
  (``eco/mask_compare.py``).

In release 1.5 STATUS[11] is part of the RTL, so every cluster is whole. A
spare flop put into service adds no clock sink and keeps full scan.

Open items
----------

- The worst hold slack of the 100 MHz part is +0.030 ns, from port 1's tx_out
  register to its boundary register at the typical corner. A later
  change near it should be timed on sign-off's parasitics.
- The kit's extra DRC rules are left out of a release sign-off at this size.
  Run D6 ran them on both GDS of release 1.5 (S15's) and found no marker
  outside the kit's pad cells, as D1, D2 and D4 did on releases 1.2 to 1.4.
  They have not been run on release 1.6's GDS.
- The I/O supply figure above is an estimate from C x V^2 x f, not a sign-off
  result.
