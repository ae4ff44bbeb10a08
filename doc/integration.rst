yreka-sfr integration notes
===========================

yreka-sfr is delivered as a whole chip: the block ``yreka_sfr`` in IHP SG13G2
with its 96-pad ring, bond pads, seal ring and fill. It connects four off-chip
SpaceFibre lane and link controllers and one SPI host. These notes give what
the chip team and the board need from it. The pinout, timing and registers are
specified in the yreka-sfr interface, and the floorplan and its derivation in
the yreka-sfr plan.

Figures below come from the whole sign-off run S5 unless they are marked as
estimates. The outline was fixed at RTL freeze.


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

- Sign-off gives 58.0 mW at the peak workload at the typical corner (run S5,
  activity of the bench's workload run), of which 28.6 mW is counted in the pad
  cells and 29.4 mW in the core (9.4 mW of it in the clock trees), about 25 mA
  on VDD for the core.
- The supply pads do not share the current evenly. The east-middle VDD pad
  (east 12) carries about a third of the core current in our estimate.
- The I/O supply drives the 38 output pads into up to 10 pF each. With the 36
  link outputs changing in every port cycle and clk_port_o running, C x V^2 x f
  gives about 100 mW from IOVDD, an estimate for the board's supply design.
- The core grid, its IR budget (1.6% at the workload's power) and its
  electromigration limits are in the yreka-sfr plan, section Power grid.


Pads
----

The pinout is set by the board. Each side carries 24 pads, counted
counter-clockwise, and one port's 18 link pads:

=======  ==============================================================
side     pads
=======  ==============================================================
south    link 0, clk_core_i and clk_port_o in the middle (12, 13)
east     link 1, rst_n_i (1), spi_miso_o and spi_mosi_i (23, 24)
north    link 2, spi_cs_n_i and spi_sck_i (1, 2)
west     link 3, test_mode_i and scan_en_i in the middle (12, 13)
=======  ==============================================================

The full table of positions, instance names and cell types is in the
yreka-sfr interface, section Pad ring.

- Inputs are sg13g2_IOPadIn and outputs sg13g2_IOPadOut30mA. spi_miso_o is
  always driven, so a shared SPI bus needs an external buffer.
- Pads sit on a pitch of about 83 um, with 70 um bond pads outside the pad
  cells and the seal ring outside those, 140 um from the die edge to the pad
  cells.
- The die is 2,721.6 um square, with the core 1,995.84 um square from
  (362.88, 362.88) um.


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

rst_n_i is asynchronous and active low, with a minimum low time of 100 ns. It
resets the whole chip, and the SPI logic is also reset between frames while
spi_cs_n_i is high. rst_n_i should be held low until both supplies and
clk_core_i are stable.

After release every port keeps a quiet time of 128 core cycles, sends RESTART
and waits for the answer, with every port in service. The routing table is not cleared by reset and its
content after power-up is undefined, so we suggest this bring-up from the SPI
host:

1. Write CONTROL = 0x0000 to take every port out of service.
2. Run BIST (write BIST_CONTROL = 1 and poll BIST_STATUS until bit 15 falls,
   within 11,000 core cycles), and read BIST_FAIL.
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

- test_mode_i and scan_en_i are tied low on the flight board.
- For scan test the tester sets test_mode_i to 1, drives clk_core_i at up to
  25 MHz and uses the 16 chains on link pins: chain i enters on
  link(i/4)_rxd_i[i%4] and leaves on link(i/4)_txd_o[i%4]. The chains are
  balanced by the stitch at about 645 flops each (estimate).
- The tester changes scan_en_i, and rst_n_i in test mode, only while
  clk_core_i is held, because both reach every flop without a synchronizer.
  Tester inputs change within 10 ns of the rising edge of clk_core_i and outputs
  are valid within 30 ns of it.
- Memory BIST runs March C- on all nine macros at once from the SPI registers.
  It is accepted only when every port is out of service and every queue is
  empty, and it leaves the routing table invalid until it is rewritten.


Analog keep-out
---------------

A 300 x 300 um square at the north-east corner of the core is kept for the
analog team's temperature sensor and process monitor. In the plan's estimate it
spans x and y from 1,984.8 um to 2,284.8 um in die coordinates.

- It takes no standard cells, no routing on any layer and no power grid.
- The nearest grid is a TopMetal2 strap of each net along its south side, 10 um
  away, and the TopMetal1 straps that end on it. Supply and signal connections
  into the square are the analog team's, and the RTL has no port for the sensor
  or the monitor.
- North pads 1 to 4 and east pads 21 to 24 face the square. Their wires run in
  the band between the pad cells and the core, outside the square.


Hand-off views
--------------

The Makefile builds these views of ``yreka_sfr`` (target ``views``) from the
final routed layout:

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


Open items
----------

- The chip is not signed off. The sign-off verdict of run S5 is OPEN on one
  item, the locked routing limit top_layer, which counts the bond pad
  connections on TopMetal2 that the requirements put there.
- The routed layout fills 52.4% of the core less the keep-out, against the 52%
  target, with the outline frozen.
- The I/O supply figure above is an estimate from C x V^2 x f, not a sign-off
  result.
