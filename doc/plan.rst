yreka-sfr plan
==============

yreka-sfr is a four-port SpaceFibre routing switch for a satellite's
data-handling network, built in IHP SG13G2 as one flat chip-level block,
``yreka_sfr``, with a 96-pad ring, nine SRAM macros and about 32,000 logic cells
at 100 MHz. The RTL top holds the pads and one instance ``u_core`` of
``sfr_core``. We keep the chip flat because a partition would buy no run time
at this size and would add boundary budgets, abstract views and antenna work.
The sign-off level, the RTL top and the name in the limits file are all
``yreka_sfr``.

This plan is the specification of the block's structure, floorplan and clocking.
What is seen at the pins and in the registers is specified in the yreka-sfr
interface, which the testbench is written from. Figures here are plan
estimates until a run confirms them, and each is marked with the run that will.


Data flow
---------

A packet enters a receive unit as N-chars, one per 50 MHz port clock. The unit
packs four N-chars into a 36-bit word, reads the destination and source from
the first word, checks the source against the quarantine table and the policer,
and holds the words in a 16-word FIFO. On the way out of the FIFO each word gets
seven SEC-DED check bits and is written to the shared buffer in the port's
write slot. The route unit looks the destination up in the routing table and
picks the output, and the queue manager links the packet onto that output's
queue. The output's transmit unit reads the words back in its read slot,
corrects them and serializes them onto its pins.

The buffer has one word-wide bus and four banks, and the bus runs a fixed
schedule of eight slots. Every port moves one word each way every eight core
cycles, so the bus is busy in every cycle and needs no arbiter. Packets are cut
through.

Units
~~~~~

===================  ====================  ==========================  ==============================================
unit                 module                instance                    contents
===================  ====================  ==========================  ==============================================
queue manager        sfr_queue             u_queue                     page link list and packet link list in flops,
                                                                       free list, output queues, per-input write
                                                                       state, page reservations, page cap,
                                                                       cut-through guard
shared buffer        sfr_buffer, sfr_bank  u_buffer, u_bank0-u_bank3   slot counter, write and address registers,
                                                                       capture registers at each bank's pins, bank
                                                                       select and syndrome
port receive (x4)    sfr_port_rx           u_rx0-u_rx3                 N-char capture on clk_port, transfer into
                                                                       clk_core, code decode, word assembly, header
                                                                       extract, quarantine table, policer of
                                                                       TOKEN_BUCKETS buckets, length limit, 16-word
                                                                       FIFO, SEC-DED encode, FCT and status decode,
                                                                       credit grant
route lookup         sfr_route             u_route                     routing table macro, lookup slots, port
                                                                       choice per input, SPI table access, scrubber
port transmit (x4)   sfr_port_tx           u_tx0-u_tx3                 SEC-DED correction, serializer queue of two
                                                                       words, credit counter, FCT insertion,
                                                                       RESTART, clk_port output registers
health monitor       sfr_health            u_health                    error, drop, ECC and BIST drop counters
SPI register port    sfr_spi, sfr_regs     u_spi, u_regs               SPI slave on clk_spi, handshake into clk_core,
                                                                       register file
memory BIST          sfr_mbist             u_mbist                     March C- on all nine macros, ``active``
                                                                       register, enable hold around A_BIST_EN
scan output muxes    sfr_scanmux           u_scan_mux0-u_scan_mux15    one sg13g2_mux2_1 per scan output pad
clocks and resets    sfr_clkrst            u_clkrst                    port clock divider, test clock muxes
                                                                       (u_port_clkmux, u_spi_clkmux), reset
                                                                       synchronizers
===================  ====================  ==========================  ==============================================

Wrappers hold every macro and special cell: ``sfr_sram_1024x32``,
``sfr_sram_1024x16``, ``sfr_sram_256x16`` (macro instance ``u_sram`` inside),
``sfr_clkgate`` (sg13g2_slgcp_1, test enable on scan_en), ``sfr_clkmux``,
``sfr_sync``, ``sfr_rst_sync`` and ``sfr_scanmux``. One clock gate is
instantiated for each row of the page and packet link lists, each word of the
quarantine tables and each receive FIFO entry, about 640 in all, and synthesis
infers the rest.

Pipeline
~~~~~~~~

Receive:

- N-char capture in the clk_port boundary registers, then transfer into
  clk_core. The core samples the divider phase (``port_phase``) and takes each
  N-char from registers that are stable for two core cycles, so the transfer is
  an ordinary synchronous path.
- Code decode, then word assembly. The destination (N-char 0) raises the route
  request, and the source (N-char 1) starts the quarantine and policer checks.
- The assembled word enters the FIFO. An empty FIFO is bypassed, so the word
  reaches the encoder in the next cycle. The encoded word waits in the write
  register for the port's write slot.

Transmit:

- Read in the port's slot. The macro outputs are captured in the cycle of the
  read by ``capture_lo`` and ``capture_hi`` against each bank's pin edge, and
  nothing else lies on that path.
- Bank select and syndrome in the next cycle, across the spine, then correction.
- The corrected word is loaded into a serializer queue of at least two words, so
  line rate holds across a read slot, and sent from clk_port output registers.


Slot schedule
-------------

A free-running 3-bit slot counter in clk_core owns the buffer bus. There is one
access per cycle and no arbiter.

=====  ===================  =====  =====================
slot   access               slot   access
=====  ===================  =====  =====================
0      write for receive 0  4      write for receive 2
1      read for transmit 0  5      read for transmit 2
2      write for receive 1  6      write for receive 3
3      read for transmit 1  7      read for transmit 3
=====  ===================  =====  =====================

The routing table has its own schedule of lookup slots. Input i owns the cycles
where slot[1:0] equals i, so every input has a lookup slot every four cycles. A
slot whose input has no request is free and is used, in this order, by a pending
SPI table access, a scrub write-back and a scrub read. With one-word packets at
line rate each input asks for one lookup every eight cycles, so at least half
of the slots are free. A TABLE_DATA access then waits at most 4 cycles for a
slot, and its answer reaches the SPI logic at most 16 core cycles after the
synchronized request (12 with a free slot).


Latency
-------

First byte in to first byte out on an idle output, worst case in core cycles.
This is the plan's budget, to be confirmed by the latency run
(``test=latency``), whose figure is held to 44. It is the budget of the
yreka-sfr architecture (section Budgets) with one cycle added for the receive
FIFO, which is bypassed when empty.

==============================================  ======
step                                            cycles
==============================================  ======
the other three N-chars of the first word       6
word assembly                                   1
receive FIFO bypass                             1
encode into the write register                  1
wait for the write slot, write                  8
enqueue seen by the transmit unit               1
wait for the read slot, read and capture        9
bank select and syndrome                        1
correct and load the serializer                 2
align to clk_port, output register              2
total inside the chip                           32
capture edge and pad delays                     2
total at the pins, against 44                   34
==============================================  ======

The 10 spare cycles are for registers that timing closure adds. The route and
policer decisions are due before the first word leaves the FIFO. The destination
reaches the core with N-char 0, and the lookup takes at most 3 cycles waiting
for its slot, 1 in the issue registers, 1 for the macro read and capture, and 1
for the check and the choice together. That is 6 cycles, against the 8 that
pass before the first word reaches the encoder. The source arrives one N-char (2 cycles) later and its checks take
3 cycles. No packet is written before its route is known.


Pages and credit
----------------

The queue manager keeps these structures in flops:

- ``page_next[256]`` (8 bits each) chains the pages of one packet and threads
  the free list.
- ``packet_next[256]`` (8 bits each), indexed by a packet's head page, chains
  the packets of one output queue. Each queue has head and tail packet pointers
  and counts of the packets and pages that it holds.
- Per input, the write state is the current page, the word index, the head page
  of the open packet and its output.

A queue is a FIFO of packets and a packet is a chain of pages. One link list
cannot hold both, because a long packet still arriving must link its next page
after other packets have joined the same queue.

Rules:

- Reservation. Each input holds a reservation for every credited word not yet
  written, which is its outstanding credit plus its FIFO occupancy. An FCT is
  granted only if free pages less all reservations is at least 8. A word that
  opens a page consumes a reservation and a free page, and a word that lands in
  the current page releases its reservation. A dropped word releases its
  reservation. With one-word packets each word opens a page, so this is the case
  that sets the rule.
- Cap. An output queue that holds 32 pages or more admits no new packet. The
  input with a new packet for it waits, with the words in its FIFO and its
  credit stopped, until the queue falls below 32. The cap is applied only at
  admission, so the words of an admitted packet are not stopped and a long
  packet at the head of a queue always completes.
- Cut-through guard. A transmit unit reads a packet while its tail arrives but
  never past the last word written. The writer links the next page before it
  writes that page's first word, and the reader waits at a page end until the
  link is written.
- Freeing. The transmit side frees each page after its last word has been read
  (word 15, or the word with the end marker).
- Credit window. Each receive port keeps at most 16 words of credit outstanding,
  matching its 16-word FIFO, and returns credit only for words that have left
  the FIFO into the buffer or been dropped. Four inputs therefore reserve at
  most 64 of the 256 pages.

The credit, FCT and link rules seen at the pins are in the yreka-sfr interface,
sections Credit, FCT rules and Link state.


Memories
--------

=========================================  ================================  ==================================
instance                                   macro                             holds
=========================================  ================================  ==================================
u_core/u_buffer/u_bankN/u_ram_lo/u_sram    RM_IHPSG13_1P_1024x32_c2_bm_bist  word bits 0 to 31 (N = 0 to 3)
u_core/u_buffer/u_bankN/u_ram_hi/u_sram    RM_IHPSG13_1P_1024x16_c2_bm_bist  word bits 32 to 35, 7 check bits,
                                                                             5 spare bits
u_core/u_route/u_ram_table/u_sram          RM_IHPSG13_1P_256x16_c2_bm_bist   one entry per logical address
=========================================  ================================  ==================================

A buffer address is a page (8 bits) and a word (4 bits). The bank is page[1:0]
and the row is {page[7:2], word}, so consecutive pages lie in different banks.

==========  ==============  ==============================================
macro       bits            content
==========  ==============  ==============================================
bank lo     [31:0]          data[31:0]
bank hi     [3:0]           data[35:32]
bank hi     [10:4]          ~c[6:0]
bank hi     [15:11]         0 (spare)
table       [7:0]           data: [3:0] port set, [7:4] 0
table       [12:8]          ~c[4:0]
table       [15:13]         0 (spare)
==========  ==============  ==============================================

Every macro has A_DLY tied to 1, A_BM tied to all ones, its BIST port driven by
u_mbist and A_BIST_CLK on the same leaf clock net as A_CLK, because the
Liberty has read arcs from A_CLK alone. At the slow corner the 1024-deep macros
give data 7.25 ns after the clock and the 256-deep one 5.0 ns.


SEC-DED
-------

Both memories use a Hamming code with an overall parity bit, with n data bits
and r + 1 check bits (n = 36 and r = 6 for the buffer, n = 8 and r = 4 for the table).

- Data bit j sits at codeword position p(j), the j-th integer from 3 up that is
  not a power of two (3, 5, 6, 7, 9, 10 and so on). The buffer uses positions
  3 to 42 and the table positions 3 to 12.
- Check bit c[i], for i below r, is the XOR of the data bits whose position has
  bit i set. c[r] is the XOR of all data bits and of c[0] to c[r-1].
- The check bits are stored inverted (~c), so that a cleared row does not read as
  valid.
- Decode: s is the recomputed c[0..r-1] XOR the un-inverted stored c[0..r-1],
  and q is the XOR of every received data bit and every un-inverted check bit
  c[0..r].

=======  ==================  =====================================================
q        s                   result
=======  ==================  =====================================================
0        0                   clean
1        0                   single error in the overall bit, data good
1        a data position     single error, that data bit is flipped
1        a power of two      single error in a check bit, data good
1        any other value     uncorrectable (no such position)
0        not 0               uncorrectable (double error)
=======  ==================  =====================================================

Rows of all zeros and all ones, computed from this definition:

==========  ==========  ==========  =====  ====================================
memory      row         s           q      result
==========  ==========  ==========  =====  ====================================
buffer      all zeros   63 (0x3F)   1      uncorrectable, no position 63
buffer      all ones    20 (0x14)   0      uncorrectable, double
table       all zeros   15 (0x0F)   1      uncorrectable, no position 15
table       all ones    3 (0x03)    0      uncorrectable, double
==========  ==========  ==========  =====  ====================================

An all-zero row stores un-inverted check bits of all ones against data that
checks to all zeros, so s is all ones and q is the parity of r + 1 ones. Both
codes have an odd r + 1 and a largest position below 2^r - 1, so a cleared row
is always uncorrectable. This is what makes the routing table read as invalid
after BIST. The error injection of the yreka-sfr interface flips data bit 0 (s = 3,
q = 1, corrected) or bits 0 and 1 (s = 6, q = 0, uncorrectable).


Clocks, resets and modes
------------------------

=============  ==============================================  ======================  =================================
SDC clock      source                                          period                  drives
=============  ==============================================  ======================  =================================
clk_core       pad clk_core_i                                  10 ns, 40 ns in scan    all logic but the port boundary
                                                                                       and SPI
clk_port       clk_core divided by 2, generated on             20 ns                   port boundary registers
               u_core/u_clkrst/u_port_clkmux/u_cell/X
clk_port_fwd   clk_port at pad clk_port_o                      20 ns                   reference of the port budgets
spi_sck        pad spi_sck_i                                   100 ns, asynchronous    SPI shift logic
=============  ==============================================  ======================  =================================

clk_port is synchronous to clk_core, and its rising edges coincide with every
second rising edge of clk_core, so paths between them are timed as ordinary
paths. Only the SPI to core crossings are asynchronous. The request and the
acknowledge cross through two-flop synchronizers (``sfr_sync``), and the command,
write data and read data cross as buses that stay stable while the handshake
runs. Each crossing has set_max_delay of 10 ns (-ignore_clock_latency) and
set_false_path -hold, because the synchronizers and the handshake tolerate any
hold outcome and the bound keeps the buses settled before they are taken.

=====  ===========  ===========  ====================================================
mode   test_mode_i  scan_en_i    clocks and case analysis
=====  ===========  ===========  ====================================================
func   0            0            clk_core, clk_port, clk_port_fwd, spi_sck
scan   1            free         clk_core alone at 40 ns on every flop
bist   0            0            as func, with case analysis 1 on u_mbist ``active``
=====  ===========  ===========  ====================================================

Scan mode sets no case on scan_en_i, so both shift and capture paths are timed
at 40 ns, the SPI to core crossings included. In test mode the clock muxes put
clk_core on the port and SPI logic and the asynchronous resets come straight
from rst_n_i. Bist mode's case analysis makes the BIST paths through the macros
the timed ones, which works because A_BIST_CLK shares the leaf net of A_CLK.

Resets out of u_clkrst are rst_core_n (clk_core), rst_port_n (clk_port) and
rst_spi_n (clk_spi, also low while spi_cs_n is high). Every flop has an
asynchronous active-low reset. The reset lengths and what each port does
during a reset are in the yreka-sfr interface, section Resets.


Floorplan
---------

Sizes
~~~~~

The die is the larger of what the pad ring needs and what the core needs at
52% utilization. Utilization is cell and macro area over the core less the
keep-out. The sizes below come from the kit's LEF files. Die and core corners
lie on a 3.36 um grid, the common multiple of the 0.48 um and 0.42 um track
pitches of Metal1 to Metal5.

Pad ring need. A side holds 24 pads of 80 um and two corners of 180 um. Every
supply pad gets a 2 um I/O filler (sg13g2_Filler400) on each side, and two supply
pads side by side share the one between them. The south, north and west sides
then need six fillers and the east side five, so the longest side needs
2 x 180 + 24 x 80 + 6 x 2 = 2,292 um corner to corner. Outside the pad cells
lie the 70 um bond pads and a 70 um band for the seal ring, which takes about
36 um from the die edge (its 25 um edge box and the ring) and leaves 34 um to
the bond pad against a recommended 25 um. The ring therefore needs a die of
2,292 + 2 x 140 = 2,572 um.

Core need:

=====================================================  ====================
item                                                   area
=====================================================  ====================
4 x RM_IHPSG13_1P_1024x32 (416.64 x 336.46 um)         560,734 um2
4 x RM_IHPSG13_1P_1024x16 (236.80 x 336.46 um)         318,695 um2
1 x RM_IHPSG13_1P_256x16 (236.80 x 118.78 um)          28,127 um2
macros                                                 907,553 um2
10,315 scan flops, sg13g2_sdfrbp_1 (68.95 um2)         711,190 um2
640 clock gates, sg13g2_slgcp_1 (30.84 um2)            19,741 um2
21,045 other cells at 11.0 um2                         231,495 um2
cells (32,000)                                         962,426 um2
cells and macros                                       1,869,979 um2
=====================================================  ====================

The flop count is our inventory of the planned state: the two link lists
(4,096), the receive FIFOs (2,344), the quarantine tables (1,024), the rest of
the receive units (792), the transmit units (480), the queue state (371), the
buffer registers (352), the registers and counters (556), and the route, SPI,
BIST and clock logic (300). The 11.0 um2 average for the remaining cells is an
estimate for this library's mix of gates, muxes and buffers. The cell area is
an estimate until trial synthesis. It is larger than the 0.7 to 0.8 mm2 of the
yreka-sfr architecture (section Floorplan) because the receive FIFOs and the
packet link list add about 3,400 flops.

At 52% the core must be at least sqrt(1,869,979 / 0.52 + 300^2) = 1,919.9 um
square. Between the pad cells and the core we keep 40 um for the core ring
(a 9 um gap, two 10 um rings 5 um apart, and 6 um to the core), so
the core starts 140 + 180 + 40 = 360 um inside the die edge, 362.88 um on the
grid. The core need is therefore a die of 1,921.92 + 2 x 362.88 = 2,647.68 um,
which is larger than the ring need, and the core sets the die.

==================  =====================================================
quantity            value
==================  =====================================================
die                 2,647.68 x 2,647.68 um
pad ring outline    2,367.68 um corner to corner, 140 um inside the die
                    edge
core                1,921.92 x 1,921.92 um, from (362.88, 362.88) um
rows                508 rows of 3.78 um, 4,004 sites of 0.48 um
keep-out            300 x 300 um at the north-east core corner
utilization         1,869,979 / (1,921.92^2 - 300^2) = 51.9% (estimate)
pad row per side    2,007.68 um, of which 1,920 um pads, 12 um supply
                    fillers and about 76 um spread as 3 um per gap
==================  =====================================================

The core is sized to the limit, so the estimate leaves 0.1% (about 4,000 um2 of
cells). The floorplan script repeats this derivation from the synthesized
netlist, with each flop counted at the size of its scan twin, and the outline
is fixed from it at RTL freeze. With pads on an 83 um pitch at least, the bond
pads are 13 um apart against a recommended 8.4 um.

Regions
~~~~~~~

Coordinates are in um from the core's south-west corner, rounded.

=================  ===========================  ====================================================
region             x, y                         contents
=================  ===========================  ====================================================
west port          0-227, 0-1922                link 3
east port          1694-1922, 0-1622            link 1
south port         227-1694, 0-474              link 0, clock and reset block by clk_core_i
north port         227-1622, 1447-1922          link 2, SPI, register and health units west of the
                                                keep-out
south banks        227-881 and 1041-1694,       banks 0 (west) and 1 (east), mirrored (MX), pins
                   474-811                      facing north
spine              227-1694, 811-1111           write and address registers, capture registers
                                                against each bank's pin edge, bank select and
                                                syndrome at the centre, queue manager, route unit
                                                and routing-table macro
north banks        227-881 and 1041-1694,       banks 2 (west) and 3 (east), R0, pins facing south
                   1111-1447
column             881-1041, 474-811 and        north and south port buses to the spine, clock trunk
                   1111-1447
keep-out           1622-1922, 1622-1922         nothing: no cells, routing or grid on any layer
=================  ===========================  ====================================================

- Each bank pair is the x32 macro beside the x16 macro (653.44 by 336.46 um),
  with the x32 on the column side. The macros keep a 20 um halo.
- The north-east pair ends about 175 um short of the keep-out. The east and west
  port regions join the spine at its ends.
- The routing-table macro sits in the spine between the two west banks, west of
  the trunk, at about x = 484 to 721 and y = 902 to 1020, R0 with pins facing
  south.
- The column is kept at 30% cell density, since it carries the buses and the
  trunk.
- Each port's boundary registers on clk_port are held in a 60 um strip along
  its own pads. The rest of its receive and transmit units lie between that
  strip and the banks.
- clk_core_i and clk_port_o are south pads 12 and 13, at about x = 879 to 959
  and 962 to 1042, so they meet the column's south end and the trunk runs
  straight north.
- North pads 1 to 4 (spi_cs_n_i, spi_sck_i, link2_txd_o[0] and [1]) and east
  pads 21 to 24 (link1_txd_o[7], link1_txk_o, spi_miso_o, spi_mosi_i) face the
  keep-out. Their wires run in the band between the pad cells and the core to
  reach the core south or west of the keep-out.


Power grid
----------

Structure
~~~~~~~~~

- Pad ring rails. Every pad cell and filler carries the core rails through the
  ring on TopMetal1, Metal5, Metal4 and Metal3, each about 16 to 18 um wide, so
  current from a supply pad spreads along the ring in the pad cells themselves.
- Core ring. VDD and VSS rings 10 um wide with 5 um between them, 6 um outside
  the core, on TopMetal2 along the north and south sides and TopMetal1 along the
  east and west sides. The keep-out's TopMetal2 blockage reaches the core's
  north edge, and at 5 um or less from it the grid tool drops the inner (VSS)
  ring along the keep-out, so the ring stands 6 um out.
- Pad connections. The core ring joins the pad ring's rails at every pad on the
  layers that the pad offers at its core edge. VDD has TopMetal1 and, in the VDD
  pads, TopMetal2. VSS has no TopMetal2, so it joins on TopMetal1 and reaches the
  TopMetal2 ring sides through TopVia2 arrays. The supply pads' landings are the
  supply sources for the IR analysis.
- Straps. TopMetal1 vertical and TopMetal2 horizontal straps 6 um wide, VDD and
  VSS alternating every 50 um, so each net has a strap every 100 um, with stacked
  vias from TopMetal1 to the Metal1 rails (0.44 um). TopMetal1 leaves 40 um gaps
  for the clock trunk up the column and for the risers to the quadrant taps.
- Keep-out. It takes no grid. The TopMetal2 pattern is anchored so that a strap
  runs along the keep-out's south edge, 10 um from it, and the TopMetal1 straps
  that the keep-out cuts end on it. The TopMetal2 straps that it cuts end on the
  last TopMetal1 strap west of it. Current reaches the north-east region around
  the keep-out through these two straps.
- Decoupling. Before detailed routing, decap cells (sg13g2_decap_8 and _4) fill
  three row gaps out of four, except within 5 um of a clock tree cell. The
  fourth gap stays for repairs on the routed design, which take out only the
  plain fill cells. The decaps also bring the Activ density over the kit's
  global minimum of 35%, which the fill in the channels around the core cannot
  reach alone (33.5% in run S3).
- Macros. Metal5 stripes 4 um wide on a 40 um pitch run across each macro's
  Metal4 VDD, VDDARRAY and VSS pins and are tied to the TopMetal1 straps above.
  Metal5 elsewhere is left to signals.

IR budget
~~~~~~~~~

The chip is flat, so the whole limit belongs to this level. The static drop
must stay within 1.6% of the supply at the workload's power, which is 2% at
1.25 times its power since static drop scales with current. At 1.20 V that is
19.2 mV per rail.

A first power estimate of 30 to 80 mW gives 25 to 67 mA a rail, and we size the
grid at 80 mW. A resistive model of one rail (the straps as sheets of
0.35 ohm/sq vertically and 0.24 ohm/sq horizontally, the core ring in parallel
with the pad ring's rails, and the five supply pads of the net, with the load
spread evenly over the core less the keep-out) gives the first two rows below.
It is a hand model, not the sign-off analysis.

====================================  ==============  ============================
part                                  drop at 80 mW   basis
====================================  ==============  ============================
pads, rings and straps (VDD)          2.8 mV          resistive model
pads, rings and straps (VSS)          2.6 mV          resistive model
via stacks and Metal1 rails           2 mV            hand estimate, 3 times the
                                                      average density
total per rail                        4.8 mV          against 19.2 mV (1.6%)
====================================  ==============  ============================

Pads do not share the current evenly. In the model the east-middle VDD pad
takes 31% of its rail (21 mA at 80 mW, 26 mA at 1.25 times) and the
east-middle VSS pad 23%, so each connection is sized from its own pad's share
and not from the average. The sign-off IR analysis decides.

Power at the peak workload. The workload run prints the bounds of its measuring
window, where every port carries minimum-length packets at line rate both ways,
and sign-off takes its power from that window alone. The IR and EM figures use
the typical corner (1.20 V, 25 C):

- The IR limit is a share of the supply, and the chip runs at 1.20 V. The fast
  corner draws 1.13 times the typical core current (38.3 mA against 34.0 mA in
  run W1), inside the 1.25 factor that the IR target applies, and its supply is
  10% higher, so its drop is a smaller share.
- Electromigration wears at high temperature over the mission. The fast
  corner's extra current comes at -40 C, where the DC limits bind least, and the
  slow corner at 125 C draws less (30.6 mA). The 125 C derating of the limits is
  already in the 35% budget.

For comparison, run W1 gives 91.0 mW at the slow corner, 112.8 mW at the
typical and 139.0 mW at the fast corner on the same layout and window, of which
the pads take 58 to 89 mW.

Electromigration
~~~~~~~~~~~~~~~~

Current density must stay within 35% of the technology LEF's DC limits, which
is 70% of the limits halved for a 125 C junction over 15 years. The LEF gives
DCCURRENTDENSITY AVERAGE per layer, in mA per um of width for the metals. For
the cuts it gives 0.4 (Via1 to Via4), 1.4 (TopVia1) and 10 (TopVia2), which the
SG13G2 process specification (section Maximum Current Densities) states per via.

==========  ===========  ==========  ==========================  ==========  =================
layer       LEF limit    35% limit   planned use                 width       allowed current
==========  ===========  ==========  ==========================  ==========  =================
Metal1      1 mA/um      0.35 mA/um  cell rails                  0.44 um     0.154 mA
Metal2      2 mA/um      0.70 mA/um  signals only                n/a         n/a
Metal3      2 mA/um      0.70 mA/um  pad ring VSS rail (kit)     18 um       12.6 mA
Metal4      2 mA/um      0.70 mA/um  macro pins (kit)            2.81 um     1.97 mA
Metal5      2 mA/um      0.70 mA/um  macro stripes               4 um        2.8 mA
TopMetal1   15 mA/um     5.25 mA/um  straps                      6 um        31.5 mA
TopMetal1   15 mA/um     5.25 mA/um  ring, east and west         10 um       52.5 mA
TopMetal1   15 mA/um     5.25 mA/um  pad ring rails (kit)        18 um       94.5 mA
TopMetal2   16 mA/um     5.6 mA/um   straps                      6 um        33.6 mA
TopMetal2   16 mA/um     5.6 mA/um   ring, north and south       10 um       56 mA
Via1-Via4   0.4 mA/cut   0.14 mA     rail stacks                 n/a         per cut
TopVia1     1.4 mA/cut   0.49 mA     strap to Metal5             n/a         per cut
TopVia2     10 mA/cut    3.5 mA      VSS ring landings           n/a         per cut
==========  ===========  ==========  ==========================  ==========  =================

At 1.25 times the 80 mW estimate, the largest pad share (26 mA) is half the
allowance of one 10 um ring side and flows both ways along the ring and the pad
rails. A strap carries about 2.2 mA, a via stack under a strap about 0.03 mA at
average density against 0.7 mA for five Via1 cuts, and a VSS landing needs at
least 8 TopVia2 cuts. The grid is set by IR, not by electromigration. The
electromigration script checks the routed grid at the peak workload's currents
from sign-off's IR analysis, against the budgets above, and lists the worst
segment or via of every layer. Its figures are in the runs records.


Metal5 track budget
-------------------

Signals route on Metal1 to Metal5, and the macros block Metal1 to Metal4 with
their pins on one edge, so Metal5 is the only horizontal signal layer over the
banks and the busiest one along the spine. The estimate below is for a
north-south cut through the spine's east half, 300 um tall, where the longest
buses run side by side.

==========================================================  ======
use                                                         tracks
==========================================================  ======
Metal5 tracks in 300 um at 0.42 um                          714
landings of the TopMetal1 via stacks (4 of every 18)        -159
clock branch at double width, with a free track each side   -5
write and address bus to the east banks                     -56
capture buses of the two east banks to the centre           -96
east port buses and control, 60% of them on Metal5          -78
left                                                        320
==========================================================  ======

About 45% of the spine's Metal5 stays free, which leaves room for the buses
that move off Metal3 under congestion. Over the banks the macro stripes take
20% of Metal5. Global routing overflow in the placement run checks this budget,
and the layer check holds every non-clock net to Metal5 and below.


Clock structure
---------------

- clk_core_i enters at the south middle. A double-width TopMetal1 trunk runs
  north up the column to the spine. TopMetal1 is vertical and carries the
  vertical straps, so the east and west branches along the spine run on Metal5
  at double width in reserved tracks. Short TopMetal1 risers in strap gaps reach
  a tap in each quadrant, and the tree builder builds below the taps.
- Every clock net above the leaf level is at least twice minimum width.
- clk_port's divider and mux sit by the clock pad. Its tree reaches the boundary
  registers on all four sides, balanced to within 500 ps of their mean, and its
  forwarded branch to clk_port_o is short.
- The SPI clock has its own small tree in the north region from spi_sck_i.
- Clock gates are sg13g2_slgcp_1 with their test enable on scan_en. Each gate
  sits at the middle of its registers and drives one buffer for every group of
  up to eight of them, a buf_2, or a buf_4 where the estimated slew at the
  registers passes 0.15 ns at the slow corner (about 1.6 times the typical slew
  on these nets, against sign-off's 150 ps at the typical corner). Each gate
  keeps a free site on either side, without decap, so that its double-width
  output wire reaches the GCLK pin. Before global routing, a gate whose CLK or
  GCLK pin lies within 2 um of a TopMetal1 strap is moved sideways out of the
  strap's column, since the strap's via stacks fill Metal2 to Metal4 at every
  rail and leave the wide wire no way into the pin.
- Scan chains pass each clock branch once: the four quadrant taps, the port
  tree and the SPI tree, which in test mode hang on a tap. Where a chain changes
  branch, a lockup latch (sg13g2_dllrq_1, open while its clock is low) on the
  leaf of the flop before it holds the bit through the high phase, so the next
  flop may be clocked up to half the 40 ns scan period later. Each clk_core
  sink keeps the quadrant that the stitcher saw, and the tree follows it.
  Within a branch a chain takes the flops of one clock net (one clock gate's
  registers, say) in a row, so that neighbours share their clock's arrival and
  shift needs few hold cells.

Insertion and skew budget of clk_core, from clk_core_i to every register and
macro clock pin, at the slow corner:

=====================================  ========
part                                   estimate
=====================================  ========
input pad                              0.3 ns
trunk, two buffers                     0.5 ns
spine branch and riser                 0.4 ns
tree below the tap, four levels        1.3 ns
clock gate                             0.25 ns
total, against 3.5 ns                  2.75 ns
=====================================  ========

The skew limit is 0.6 ns. We allow 0.05 ns for the symmetry of the trunk and
branches, 0.1 ns between taps and 0.35 ns for the tree builder within a tap
(its -max_skew), which leaves 0.1 ns. The clock-to-out budget of the ports rests
on the 3.5 ns insertion limit. The project's clock script, run by make signoff,
measures both figures from clk_core_i over every register and macro clock pin
and fails above 3.5 ns or 0.6 ns. The measured figures are in the runs table.


Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV, hold at the
slow and fast corners, with 0.3 ns setup and 50 ps hold uncertainty. The port
budgets are taken against clk_port_fwd at its pad.

- SRAM read capture. About 7.3 ns plus 5% OCV is 7.65 ns. With 0.3 ns of
  uncertainty and 0.33 ns of scan-flop setup, about 1.7 ns is left for wire and
  clock skew between the macro's clock pin and the capture flops.
- SRAM inputs. Setup is at most 0.37 ns, but hold reaches 0.9 ns at the slow
  corner and 0.36 ns at the fast one, so every macro input needs hold buffering.
- Port inputs. They are captured by clk_port at the edge after the forwarded
  one. The forwarded edge reaches its pad about 5 ns after the divider (4.1 ns of
  it in the 30 mA pad into 10 pF), the board takes 10 ns and the input pad
  about 0.8 ns, and the capture latency of the boundary registers comes back on
  the other side. About 5 ns of slack is expected at the slow corner.
- Port outputs. They are launched by clk_port through the same pad type, so
  they lag the forwarded edge only by the extra latency of their branch. They
  need about 3 ns of the 12. Hold (-min 0) needs them to change after the
  forwarded edge, so the boundary registers' clock must not lead the forwarded
  branch.
- SPI. MOSI and CS_N change up to 45 ns after the falling SCK edge and are
  sampled on the rising one, which leaves about 4 ns after the 0.8 ns input pad.
  MISO is launched on the rising edge and has 55 ns.


Timing repair
~~~~~~~~~~~~~

The flow repairs with one corner loaded at a time, as sign-off times them:
design rules, setup and hold at the slow corner, then hold alone at the fast
corner, once after the clock tree and once on the routed design. With both
corners in one session the port clocks, which are divided from clk_core, take
the slow corner's latency up to the divider at the fast corner too.

- Hold margin. The registers are repaired to 0.03 ns. The macro inputs keep
  the 0.1 ns of the earlier layouts, given to the repair as 0.07 ns of extra
  hold uncertainty on the macros' clock pins. This is a flow setting, and the
  constraints that sign-off reads do not carry it.
- On the routed design, hold repair mends only the endpoints that miss its
  margin of 0.05 ns. Padding endpoints that meet it narrowly took 360 cells in
  one trial. The margin is wider than before routing because sign-off read up
  to 0.03 ns less hold than the flow's extraction on scan-mode paths of the
  port clock.
- The flow's extraction puts about 1.6 pF on each bond pad's net at the pad
  cell's pin, where sign-off's extraction annotates nothing. With it the link
  inputs read 2 to 5 ns late at the slow corner, and setup repair took out the
  hold cells that scan mode needs on them. The flow's timing therefore reads
  the corner parasitics without the nets of the top's ports.
- In scan mode the tester's inputs count from the clock pad with a minimum
  delay of 0 (the scan port budget), while the port boundary registers see
  clk_core through the tree and the port clock mux. Their paths from the link
  pads need about 2 to 4 ns of delay cells, which is most of the hold area at
  the port boundary.

The cells that each stage adds after placement, by class, and the hold cells
by endpoint are in the runs records (Routed utilization).


Protocol models
---------------

The page and credit protocol is the switch's main job, so it is model-checked
in Murphi before the queue manager and buffer RTL is written, while the other
units go ahead. There are two models, each at the smallest size at which
requests collide.

- The link protocol model has one switch port and one link controller exchanging
  N-chars, FCTs, RESTART and LINK_UP and LINK_DOWN. A message that a state does
  not expect is an error. It checks that credit never goes negative, that no
  more than 16 words are outstanding, that no credited word is lost, that a
  restart in mid-packet closes the open packets both ways, and that neither side
  can wait forever for credit.
- The queue pipeline model follows the queue manager cycle by cycle, with the
  slot schedule, both link lists, the free list, the reservations, the page cap
  and the cut-through guard, and only the stalls and bypasses that this plan
  states. It checks ownership (each page is free or in one packet), data (a
  reader never passes the last word written), order (packets of one input leave
  an output in arrival order) and deadlock (every admitted packet completes
  while its output has credit).

What the models found, what their writer had to decide, their sizes and what
they leave out are recorded in the model notes. Their rules and where the RTL
stands against each:

=========================================  ======================================
rule from a counterexample                 in the RTL
=========================================  ======================================
every credited word that leaves the        yes: dropped words return their credit
receive FIFO returns its credit, written   and release their reservation
or discarded
a transmit unit frees a page only in its   yes: frees in the read slot, following
own read slot, so frees and allocations    the link or after the end marker
never meet and no bypass is needed
a word that fills a page keeps a page for  yes: each input keeps one spare page
an EEP word if its packet is cut           reserved for that EEP word
an input writing its output's first        yes: the queue manager keeps the head page
packet is granted credit at 8 free pages,  of each input's open packet and flags an
every other input at 16                    input whose packet heads its output's
                                           queue or is being sent
the partner sends LINK_UP only to answer   yes: each receive unit counts a quiet time
RESTART, and the switch waits a quiet      of 128 core cycles before every RESTART,
time before each RESTART                   and a LINK_UP while up is a code error
=========================================  ======================================

Both rules were built after RTL freeze, for the reason that the models gave.
They added 68 flops, and placed setup at the slow corner stayed at +1.42 ns
(run P4).


RTL freeze
----------

RTL freeze is declared at the RTL that the first routed chip and the second
sign-off run were built from. The floorplan script repeated the derivation above
from the synthesized netlist (33,538 logic cells, 11,316 flops counted at their
scan size, plus 8% for what placement adds), and the outline is fixed from it:

==================  =====================================================
quantity            value at freeze
==================  =====================================================
die                 2,721.60 x 2,721.60 um
core                1,995.84 x 1,995.84 um, from (362.88, 362.88) um
utilization         51.6% planned, 50.9% placed (run P3), of the core less
                    the keep-out
==================  =====================================================

The core need still sets the die, since the pad ring needs only 2,572 um. From
freeze on, coverage is collected in CI, and an RTL change needs a reason from a
report, a review or a failing test. The two rules of the protocol models built
after freeze (section Protocol models) are such changes.

Release 1.2: scan enable qualified by test mode
-----------------------------------------------

In release 1.1 scan_en_i goes from its pad to the SE pin of every scan flop and
the TE pin of every clock gate. In functional use a high level or a glitch on
that pad, from a board fault or a transient on the input buffer in orbit,
shifts every chain for as long as it lasts and corrupts routing, queue and
credit state. Functional timing and the table-read proof both hold scan_en_i
at 0, so neither covers that case. Release 1.2 gives the core the AND of the
scan_en and test_mode pad outputs, with one sg13g2_and2_1 (u_scan_en_gate)
between the scan_en pad and the root of the existing scan-enable tree.

The change is made as a functional ECO on the routed release 1.1 database, as
after hand-off. Release 1.1's RTL, scripts and targets are unchanged and still
rebuild that database.

- ``eco/`` holds the RTL patch, the bench patch (test ``scan_pulse``) and the
  patch of the layout check. Make applies them to a copy under
  ``build/scan_gate/src`` and synthesizes the patched RTL again. That netlist
  is the reference of sign-off's equivalence check.
- The ECO stage (``eco/scan_gate.tcl``) reads the routed database and
  sign-off's parasitics of it. It takes out the fill and decap cells of the
  site nearest the scan_en pad's pin inside region port3, where the gate
  must be added to the region before it can be legalized, and legalizes the
  gate with every other cell locked. It then moves the tree root and its
  antenna diode from the pad net to the gate's output, joins the gate's
  other input to the test_mode pad net and reroutes the three changed nets
  alone.
- Antenna and hold repair follow in the same script if the route breaks
  them, at the slow corner and then, in a second session, at the fast one.
  Refill, the release's final stage, seal ring, GDS merge and the hand-off
  views follow.
- The ECO has a sign-off configuration of its own with the same locked
  limits. It is frozen against the release 1.1 database on ports, pins, pin
  order, outline, clock tree and placement, and its goals allow one added
  cell, none removed or moved and three rerouted nets.
- Modes are unchanged. Func and bist hold test_mode_i at 0, so scan_en_i then
  reaches nothing. Scan holds test_mode_i at 1 and leaves scan_en_i free.
- The table-read proof stays as it was, with the route unit's scan enable
  held low. A structural query on the patched chip top shows that the core's
  scan enable is the AND of the two pad outputs, so the proof's assumption
  holds whenever test_mode_i is low.

Release 1.3: a 111 MHz speed grade
----------------------------------

Release 1.3 adds a faster grade of the same chip, for missions whose lanes
run faster. The core clock is 9 ns (111 MHz) and the port clock and the
forwarded clock 18 ns (55.6 MHz). The grade keeps release 1.2's RTL, pinout,
pad ring, outline and macro placement, and the same power grid with local
additions where its current needs them. Release 1.2 stayed the hand-off of the
100 MHz part.

Period
~~~~~~

The read of a bank macro sets the period. At the slow corner the bank macros
read in 7.25 to 7.40 ns, and the read delay rises with the slew at the clock
pin (7.33 ns at 0.2 ns, 7.44 ns at 0.6 ns). With 5% OCV, 7.40 ns becomes about
7.77 ns. The 0.3 ns setup uncertainty and about 0.33 ns of scan-flop setup then
leave about 0.6 ns of a 9 ns cycle for the DOUT wires and the skew between the
macro's clock pin and its capture flops. At 8 ns the read would need a second
cycle, which the requirements exclude, because they put the bank select and the
syndrome in the cycle after the registered read. 9 ns is therefore the fastest
grade of this architecture.

Budgets at 9 ns
~~~~~~~~~~~~~~~

======================  ====================  ==========
SDC clock               func, bist            scan
======================  ====================  ==========
clk_core                9 ns                  40 ns
clk_port, clk_port_fwd  18 ns                 not used
spi_sck                 100 ns, asynchronous  not used
======================  ====================  ==========

- Port budgets are the board's and do not scale with the clock. Link inputs
  have 10 ns maximum and 2 ns minimum input delay against clk_port_fwd at its
  pad. Link outputs are valid within 12 ns of the forwarded edge, which is an
  output delay of 6 ns in the 18 ns period. SPI inputs and outputs keep 45% of
  the spi_sck period, and the scan tester's pins 25% of the 40 ns scan period.
- The SPI to core crossings are bounded to one core period, 9 ns.
- clk_core insertion stays at most 3.5 ns and skew at most 0.6 ns, over every
  register and macro clock pin. Every macro clock pin must also see at most
  0.2 ns of slew at the slow corner, so that the read delay stays near the
  lower figure above.
- Utilization is at most 52%, placed and routed.
- The static IR drop is taken at 1.25 times, and supply EM at 1 times, the
  grade's own peak workload, which is the workload run at 9 ns. Where an EM
  figure passes 90% of its budget, the grade's grid takes local via stacks,
  straps or a density cap in the grade's own files.

Every other target of the requirements applies at this grade as well,
throughput and first-byte latency in core cycles and memory BIST of the routed
netlist at 9 ns included.

Implementation
~~~~~~~~~~~~~~

The grade is a new layout through the whole flow, from the RTL (release 1.2's
until release 1.5), in a build folder of its own (``build/grade_111mhz``). Its files stand in
``flow/grade_111mhz``:

- ``settings.tcl`` is read after the settings of the 100 MHz part and holds the
  grade's flop map, tree clustering, capture distance and the x ranges of its
  companion supply straps.
- ``clock_groups.tcl`` holds the procedures that part leaf nets and move
  capture flops, which the settings hand to the clock tree and placement stages.
- ``constraints/grade.sdc`` sets core_period 9, crossing_bound 9 and
  link_output_max 6.
- ``constraints/func.sdc``, ``scan.sdc`` and ``bist.sdc`` read ``grade.sdc``
  and then the 100 MHz mode constraints of ``flow/constraints``, which take
  their figures from it. Func and bist then read ``shift_paths.sdc``.
- ``shift_paths.sdc`` (in ``flow/constraints`` since release 1.4, where the
  layout with spare cells reads it too) bounds the paths from the lockup
  latches to one core period in func and bist, with no hold check. A lockup latch's Q drives only SCD pins, and the next flop
  takes SCD only while scan enable is high, which test_mode_i low prevents at
  the qualifying gate. Scan mode times these paths at 40 ns, and the
  scan-enable query and the layout check cover the gate. The timed BIST
  simulation, a functional run, fails if the gate's output leaves 0 after the
  first reset release.

The layout scripts read the grade's files only through GRADE_SETTINGS, so that
the 100 MHz part's layout does not change with them.

The grade changes the flow as follows:

- Scan flop. A flop whose Q_N drives nothing becomes the Q-only scan flop
  sg13g2_sdfrbpq_1 (63.5 um2 against 68.9 um2 for sg13g2_sdfrbp_1). Synthesis
  still maps to flops with Q_N, so the choice is made in the scan stage, where
  the scan twin is picked. The grade's LVS and gate simulations are the trial
  of the cell.
- Scan enable. The scan stage takes the core's scan enable from the output of
  the qualifying gate (u_scan_en_gate). Release 1.1's netlist has no gate, and
  its scan stage stitches as before.
- Clock tree. The tree builder's clusters are at most 150 um across. After the
  tree is built, a leaf net whose pins still reach round a macro pair is parted
  by the side of the pair that each sink lies on, with a buffer of the leaf's
  size for each part. A leaf net round bank 3's pair set the worst clock-pin
  slew of release 1.1.
- Read capture. A register that takes a macro's DOUT pin and stands further
  than 45 um from it is moved beside the pin, just outside the macro's halo,
  before legalization.
- Supply grid. Release 1.1's grid, with a companion TopMetal1 strap of the
  other net 10 um beside each strap between x = 1,900 and 2,280 um, the logic
  column east of banks 1 and 3. There a VDD rail between the bank rows read
  98% of its EM budget at the grade's workload; with the companions a rail
  meets a strap of its net every 40 or 60 um in place of 100. The range stops
  before the strap pair nearest the east ring, where a companion raised the
  VSS rails that run on to the ring to 92%.

Note that the bank capture flops are clocked behind their bank's clock gate
(u_capture_gate) in the RTL, so they cannot share a leaf net with the macro's
clock pin, which is not gated. The macro pin hangs on the core tree like a
register, and any lead of the macro's clock over its capture flops is bounded
by the skew that the clock script measures over register and macro pins alike.
The budgets count on no such lead, for setup or for hold cells.

The first layouts of the grade also showed three needs that the plan had not
listed, and the grade's files cover them. Outside scan mode the lockup
latches' paths to SCD pins pair clk_core's falling edge with spi_sck and
clk_port edges 0.5 ns apart, so ``shift_paths.sdc`` bounds them to one core
period with no hold check. The SPI tree came out about 0.5 ns shallower than
the core tree, so a delay cell before the SPI clock mux's test input keeps the
SPI registers and their lockup latches within the core's spread in scan mode.
Two free sites beside each clock gate, against one in the 100 MHz part, leave a
tree buffer's double-width output room to reach its pin.


Release 1.4: spare cells and a metal-only change
------------------------------------------------

Release 1.4 is a new layout of the 100 MHz part with spare cells under its
metal, and a first metal-only change on it. Release 1.1, the release 1.2 ECO
and the 111 MHz grade stayed as they were released. The change's layout was the
100 MHz hand-off of release 1.4.

Spare clusters
~~~~~~~~~~~~~~

A late change must find its gates within a short wire of the logic it
touches, and must not need new base layers. We place one cluster of spare
cells at each point of a 250 um grid over the core. A point whose cluster
would meet a macro's 20 um halo, the keep-out or a port region moves to the
nearest free place within 80 um, and a point with none is dropped. Of the 64
points of the 1,995.84 um core, 51 keep a cluster and 12 of those moved.

=====================  =====  ============  =====================================
cell                   count  area, um2     use
=====================  =====  ============  =====================================
sg13g2_nand2_1         4      29.0          any two-input term
sg13g2_nor2_1          4      29.0          any two-input term
sg13g2_nand3_1         2      18.1          wide decodes
sg13g2_nor3_1          2      18.1          wide decodes
sg13g2_inv_1           2      10.9          polarity
sg13g2_buf_4           2      29.0          a long new wire
sg13g2_and2_1, or2_1   1 + 1  18.1          the last stage of a term
sg13g2_xor2_1          1      14.5          a compare or parity bit
sg13g2_mux2_1          1      18.1          a select
sg13g2_a21oi_1,        1 + 1  18.1          and-or terms
o21ai_1
sg13g2_sdfrbp_1        2      137.9         a new register
sg13g2_antennanp       4      21.8          antenna repair of a new branch
sg13g2_tielo           7      50.8          gate inputs and flop D, 8 loads each
sg13g2_tiehi           1      7.3           the flops' RESET_B
=====================  =====  ============  =====================================

A cluster holds 36 cells in four rows of at most 28.8 um (15.12 um high), 421
um2 in all. The 51 clusters add 1,836 cells and 21,468 um2, 0.55 points of the
3.89 mm2 of core outside the keep-out. The Q-only scan flop, which the layout
takes over from the 111 MHz grade, gives back more than that: 8,239 flops
are 5.4 um2 smaller each, about 1.1 points. No row point outside the macros and
the keep-out lies further than about 180 um from a cluster's centre.

- The cells are placed as fixed cells named spare_COLUMN_ROW_* after global
  placement, ahead of the scan stitch and the clock tree.
- Every gate input and each flop's D pin is tied low, at most eight pins to a
  tie cell of the cluster, because the kit's fanout limit of 8 holds on every
  net. The flops' RESET_B pins share one tie-high cell.
- The gates, diodes, tie cells and tie nets are don't-touch, so that the tie
  repair after placement leaves them alone. A change releases exactly the cells
  and nets that it rewires.
- The spare flops are ordinary scan flops. The stitch puts them on the chains
  (the 16 chains hold 718 or 719 flops), their SCE takes the qualified scan
  enable, and they hang on the nearest clk_core leaf. A change that puts one
  into service therefore adds no clock sink and keeps full scan. They are not
  don't-touch, because the tree builder stops on a don't-touch sink.

Reset and scan-enable trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the grade, rst_n_i's scan bypass reached its registers through 62
buffers in a chain, which timing repair had strung onto the fanout tree
of placement, and it was that layout's worst setup path. The layout with
spare cells builds its own trees, in the same stage as the clusters. The
buffers that placement's repair put on the scan enable and on each reset
with more than eight loads are removed, and each such net gets a tree that
splits its sinks into groups by their place, eight at most to a buffer, so
that every sink lies the same number of buffers below the root:

- A buf_16 beside the driving gate, then buf_16, buf_8 and buf_4 levels, and
  buf_2 leaves that drive at most eight pins each.
- Scan enable (12,207 SCE pins) and the core reset (11,270 RESET_B pins) take
  five levels, the port reset (72) three and the SPI reset (26) two.
- The tree's buffers and nets are don't-touch. Timing repair cannot then
  rebuffer them, and the hold delay that scan mode asks for at the SCE and
  RESET_B pins (their inputs switch with no more than the tester's skew
  against a clock 2.5 ns deep) goes ahead of the root.


The change: STATUS[11]
~~~~~~~~~~~~~~~~~~~~~~

STATUS[11] reads 1 while any port has a source quarantined (doc/interface.rst),
the OR of the four quarantine_any flags, which are registers in the receive
units. In the decode cycle reg_rdata loads 0 for a write and read_value for a
read, and read_value[11] is 0 at the STATUS address, so the change is one term
ORed into reg_rdata[11]'s D input. A table read's answer also loads reg_rdata
and takes precedence in the RTL. No reachable state holds a decode and that
answer at once, but sign-off's equivalence compares next states from every
state, so the term holds that case off as well::

    decode AND NOT access_write AND (access_addr = 0x01) AND (any flag)
    AND NOT (table_wait AND table_done)

Every literal is a register's own net, 15 nets in all. The term takes twelve
gates of the cluster nearest the register (spare_0_4, 20 um away): two nor2
and a nand2 for the flags, two nor3 for the six upper address bits, an
inverter for access_write, two nand3 and a nor2 for the rest, a nand2 and
the and2 for the table case, and the or2 that joins the present D input.
nand2_1 is left out, because a Metal2 wire of the base runs over its output
pin, where every router seed left a spacing marker. The RTL change and the
bench case are patches in ``eco/``. ``eco/quarantine_status.tcl`` makes the
change on the base's routed database with sign-off's parasitics, and
``eco/branch_route.tcl`` routes it:

- Each spare input joins the nearest Metal1 to Metal4 piece, 2 um long or
  more, of its net by a new branch. The six tie nets that the gates leave, the
  register's old D net (now ending at the or2) and the twelve new nets are
  routed anew, 34 nets in all.
- The router works on a scratch copy in which every other net is special, so
  that its wires are fixed metal, and each joined net carries its old wire as
  special wire with a temporary port on the target piece. The new wiring is
  read off, the design goes back to its snapshot and the wiring is written in
  again, each branch behind its net's old wire data.
- The script stops if any other net, special wire, cell or port changed, if a
  joined net's old wire data is not intact, if a routed net gained or lost a
  shape above Metal4, on any router marker or wiring fault, and on an antenna
  violation left after joining a spare diode.


Release 1.5: receive, routing and SPI mends in new layouts
----------------------------------------------------------

A simulation of the chip from its pins found six defects in the RTL that both
parts share (design review, rows N1 to N6). Release 1.5 mends them in the RTL
and lays out both parts again from it:

- A packet dropped at its first word also drops the N-char that arrives in the
  cycle of the drop (``sfr_port_rx``).
- The lookup tag is two bits and steps at each packet, so a runt's late answer
  is not taken by the packet after it (``sfr_port_rx``, ``sfr_route``).
- After rst_n_i the SPI logic stays in reset until CS_N has been high. A flag
  in ``sfr_clkrst`` (u_spi_release, sg13g2_sdfbbp_1, whose Q feeds its D) is
  cleared by rst_n_i and set by CS_N high at its asynchronous pins, so the SPI
  logic still leaves reset only as CS_N falls, while SCK is stopped, and no
  signal crosses into or out of clk_core. Test mode holds the set off.
- The BIST_DROPS word phase restarts at LINK_UP and LINK_DOWN, and a counter
  holds the words that wait for the port's count slot (``sfr_port_rx``).
- A scrub write-back pending when BIST starts is dropped, and the table macro's
  controls take no reset, so that rst_n_i changes them only at clock edges
  (``sfr_route``).

The RTL now carries the scan-enable qualifier of release 1.2 and STATUS[11] of
release 1.4 itself, so both grades read STATUS[11]. The 100 MHz part is laid
out by the flow of release 1.4's base, with its 51 spare clusters and its
reset and scan-enable trees, in ``build/``; the grade by its own files in
``build/grade_111mhz``. The flag's set is timed against spi_sck like the SPI
resets that CS_N drives, and its clear with rst_n_i's bound.

Two changes to the grade's layout came with it. Its clock nets above the leaves
are routed on Metal3 to Metal5, because on Metal2 the access vias of the pins
below left no room for the double-width wire. And the east VSS pad's landing is
joined to the nearest VSS TopMetal1 strap by a TopMetal2 bridge, because the
grid tool ends the VSS TopMetal2 straps near that landing on the last strap,
26 um short of the ring, and the east edge's Metal1 rails then carried the pad's
current to the mesh (92% of the EM budget on one of them).

Release 1.2's ECO and release 1.4's metal-only change are no longer built. Their
scripts and patches stay in ``eco/``, with their make rules in ``tools/`` and
their sign-off configurations in ``signoff/``, and run at commit ``0d03930``.


Release 1.6: table controls under reset and full scan
-----------------------------------------------------

Release 1.6 is a new layout of both parts from RTL with two more mends (design
review, rows N7 and N8):

- The route unit registers each slot's access (operation, address and entry)
  once more in flops without reset, the issue registers, ahead of the table
  macro's control registers. The controls' enables take the issued operation
  only while slot_enable is set. The core reset clears slot_enable at once and
  holds it over the next edge, so a reset edge that upsets the issue
  registers never lets their contents reach the macro, and one at the next
  edge only decides whether an intact access goes ahead, since the address and
  data come from the issue registers alone. Every table access takes one more
  cycle from its slot to the macro. A lookup is answered from the cycle of the
  check, where the output choice now sits, 4 edges after the issue registers
  take it, which the latency budget above counts. Register reads, the ECC counters
  and the scrubber's write-back decision keep their own stage after the check.
- The scan stage joins the flops that the RTL instantiates as scan cells
  (``scan_flop_kept``, the SPI release flag) to the scan enable, and the
  stitcher chains them by location with the rest. In test mode the flag's set
  is held off, its reset is rst_n_i and its clock clk_core.

The 100 MHz layout also gets one antenna diode beside A_ADDR[2] of bank 2's
1024x16 macro after routing (``antenna_macro_pins``). Sign-off counts about 160
of the 200 allowed in Metal2 at such an input, where the router's own check
counts almost none, so the flow's repair did not see that net.

