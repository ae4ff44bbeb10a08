Runs
====

Every run that decided something, on the full design, in the order they were made. Timing
is at the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns setup uncertainty; before
the clock tree the clocks are ideal. Utilization is cell and macro area over the core less
the keep-out. A dash means the stage did not produce the figure.

=====  ==============================  =================  =======  =======  =======  ========  =====  =============  =======
run    change                          stage reached      WNS ns   TNS ns   hold ns  overflow  DRC    area (util.)   record
=====  ==============================  =================  =======  =======  =======  ========  =====  =============  =======
P1     first placement, not timing     detailed place     -4.29    -294     -        135% \*   -      -              [1]
       driven
P2     timing-driven placement         detailed place     -1.98    -16.6    -0.50    0.094     -      50.9%          [1]
P3     scan heads false in func mode,  detailed place     +1.45    0.00     -0.50    0.094     -      50.9%          [1]
       no chain starts on SPI flop
R1     first routed chip, sign-off     GDS, sign-off      +0.65    0.00     -1.32    0 \*\*    7.5M   50.9%          [2]
       run S1                          (scan)
R2     distinct buffer names, scan     GDS, sign-off      +0.54    0.00     +0.14    0 \*\*    -      52%            [3]
       mode repaired, slew margin      groups
R3     test clock muxes fed from pad   GDS, sign-off      +0.67    0.00     +0.13    0 \*\*    -      52%            [3]
       and tap, fill on a grid         groups
S2     scan_en_i tester budget, hold   GDS, whole         met      0.00     met      0 \*\*    open   52%            [3]
       kept; whole sign-off            sign-off
S3     fill on grid, bank pair gap,    GDS, whole         met      0.00     met      0 \*\*    1      52%            [4]
       diode-first antennas            sign-off
P4     quiet time and hold-back        detailed place     +1.42    0.00     -0.46    -         -      51.1%          [5]
       rules, lockup latches
S4     decaps, diodes at gates,        GDS, whole         +0.88    0.00     +0.089   0 \*\*    0      51.9%          [5]
       typical views                   sign-off
S5     chains by clock net, stray      GDS, whole         +0.42    0.00     +0.12    0 \*\*    0      52.4% \*\*\*    [6]
       nets rerouted, macro guard      sign-off
W1     power, IR and EM of S5's        sign-off power     -        -        -        -         -      52.4% \*\*\*    [7]
       layout in the workload window   and ir
T1     one corner a session, hold      routed (flow)      -4.17    -85.7    +0.034   0 \*\*    0      52.2% \*\*\*    [8]
       margin 0.03 ns, macros 0.1
T2     T1, flow timing without the     routed (flow)      +0.58    0.00     +0.024   0 \*\*    0      52.1% \*\*\*    [8]
       bond pad nets' parasitics
T3     T2 and power recovery after     routed (flow)      +0.07    0.00     +0.070   0 \*\*    0      52.0% \*\*\*    [8]
       setup repair (dropped)
T4     T2, buf_2 behind clock gates    routed (flow)      +0.25    0.00     +0.071   0 \*\*    0      52.0% \*\*\*    [8]
T5     T4, routed hold repair mends    routed (flow)      +0.25    0.00     +0.032   0 \*\*    0      51.9% \*\*\*    [8]
       missed ends only
S6     T5, VSS ring closed at the      GDS, whole         +0.74    0.00     +0.014   0 \*\*    0      51.9% \*\*\*    [9]
       keep-out; release bars          sign-off (FAIL)
S7     S6, clock gate buffers sized    GDS, whole         +0.53    0.00     +0.0001  0 \*\*    0      51.9% \*\*\*    [9]
       for slew, clock wires rerouted  sign-off
T6     S7, clock gates off the strap   routed (flow)      +0.20    0.00     +0.031   0 \*\*    0      -               [10]
       columns (2 um)
T7     T6, two free sites beside each  routed (flow)      +0.19    0.00     +0.034   0 \*\*    0      -               [10]
       gate (dropped)
T8     T6, routed hold repair to       routed (flow)      +0.20    0.00     +0.051   0 \*\*    0      51.9% \*\*\*    [10]
       0.05 ns
S8     T8                              GDS, whole         +0.67    0.00     +0.017   0 \*\*    0      51.9% \*\*\*    [10]
                                       sign-off
=====  ==============================  =================  =======  =======  =======  ========  =====  =============  =======

\** Global-route overflow; the router left no marker, and the 7.5 million DRC errors are all in the metal fill.

\* For P1 the figure is the worst global-route demand (the placer's overflow was not kept).

\*** Routed, by the project's layout check; the sign-off's own figure over the whole core is 51.2%.

Trials T1 to T8 give the flow's own timing on its corner-scaled extraction (setup at the slow
corner, hold at the fast corner after the last repair) and the router's own check for DRC, not
the kit's deck. In T1 the bond pad nets carried 1.6 pF of extracted parasitics, which sign-off
does not annotate; record [8] gives the cause.

[1] `First placement of the full design`_ below. [2] `First routed chip and first sign-off`_ below.
[3] `Closing the back end`_ below. [4] `Third sign-off`_ below. [5] `Protocol rules, lockup latches
and decaps`_ below. [6] `Fifth sign-off`_ below. [7] `Power in the measuring window`_ below.
[8] `Routed utilization`_ below. [9] `Sixth and seventh sign-offs, with the release bars`_ below.
[10] `Eighth sign-off, with every own check passing`_ below.

First placement of the full design
----------------------------------

The first synthesis of the complete RTL (two token buckets per port, 35,555 cells, 33,538 of
them logic) went through floorplan, scan swap, grid, global placement, chain stitching and
detailed placement in under 20 seconds on four threads.

Without timing-driven placement (P1) the worst path missed by 4.29 ns and the tightest region
asked for 135% of the routing it can take with ease. Timing-driven placement (P2) left nine
failing endpoints, all of them the SCD pins of chain heads:

::

   Startpoint: link3_rxd_i[0] (input port clocked by clk_port_fwd)
   Endpoint: u_core.u_mbist.capture_lo[29]$_DFFE_PN0P_
                            10.00   10.00 v input external delay
                                    -1.98   slack (VIOLATED)

A chain's first flop takes SCD from a link input pad. The 10 ns input delay against the
forwarded clock leaves no time for a core flop at the next edge, but in functional and BIST
mode scan enable is held at 0, so SCD cannot reach Q. A false path from the link inputs to the
SCD pins now states this, and scan mode still times the same paths at 40 ns. One chain began
on an SPI flop, so the false path left a crossing from the port clock to the asynchronous SPI
clock without a bound, which the early sign-off rejected; the stitcher now moves a core flop
to the head of such a chain.

P3 met setup with 1.45 ns to spare (worst path into the BIST capture registers behind the bank
macros) and hold missed by 0.50 ns before any tree, which the clock tree stage must repair.
The early sign-off on P3 passed lock, sdc (33 items), constrained (26) and exceptions (3) in
every mode and corner, and the placed netlist was proved equal to the RTL with scan held off.

Not checked at this stage: clock tree, routing, parasitics and every sign-off check that
needs them.

First routed chip and first sign-off
------------------------------------

The first pass through the clock tree, routing and GDS took 8.5 minutes on four threads, of which
5.6 were metal fill and the GDS merge. The flow's own timing at the end met setup (+0.14 ns slow)
and hold (+0.13 ns fast), and the router's check and the antenna check found nothing. The whole
sign-off run (S1) then gave, in short:

::

   PASS  placement, grid, antenna, macros, corners, sdc, constrained, exceptions, lvs (25 items)
   PASS  bench 15 of 15, coverage 3 of 3
   FAIL  mutants      22 of 30 caught (at least 26)
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim: cell and net both named
         clock_gate_buffer_0 in the final netlist
   FAIL  parasitics   994 of 53256 loaded nets without parasitics (the same clock_gate_buffer nets)
   FAIL  electrical   bank hi macro A_DIN slew 0.6026 ns against 0.5952 (slow)
   FAIL  slack        scan mode only: hold -3.51 ns link2_rxk_i to u_rx2 boundary_k,
                      removal -1.32 ns spi_cs_n_i to u_spi, setup -1.20 ns from scan_en_i
   FAIL  clocks       port_skew/scan/slow 1.655 ns (at most 1.2)
   FAIL  routing      top_layer: 81 signal nets end on TopMetal2 bond pads
   FAIL  drc          7,467,728 markers, all MxFil.a1 (fill narrower than 1 um) and MxFil.b

Functional and BIST timing met at every corner (setup +0.65 ns slow, hold +0.29 ns fast). The
run was stopped while it read the DRC database of 2.2 GB, after every other check had finished.

Causes and fixes that followed:

- Scan removal: synthesis folded the SPI reset select into gates where test mode was not the
  controlling input, so case analysis did not block CS_N. The select is now a kept mux cell.
- Scan enable setup: scan_en_i had only a 10 ns bound to 11,316 flops. It now has the tester's
  input delay at 25% of the scan period, like the other tester pins.
- Scan hold at link inputs: the flow repairs hold against the functional constraints only, where
  the same paths have a 2 ns minimum input delay against the forwarded clock. A hold repair in
  scan mode was added to the back end.
- Mutants: six of the eight survivors were caught by new checks in the testbench (26 of 30).
- The name clash, parasitics, macro input slew, scan port skew and the fill width went to the
  back end.
- top_layer: the requirements put the pad connections on TopMetal2, and the locked limit counts
  them as signal wires. The item stands open as a limit that misstates the requirements.

Closing the back end
--------------------

R2 named every hand-placed clock buffer apart from its net (``NAME_buffer`` driving ``NAME``),
timed and repaired the scan mode beside the functional one in every back-end stage, and kept a
10% slew margin in design repair. Sign-off groups on R2 passed structure, equiv, parasitics,
electrical, slack (60 items) and clocks (21 items). The project's clock script still failed skew
in scan mode at the slow corner (1.066 ns against 0.6), with the port registers early (1.96 ns)
and the SPI registers late (3.02 ns), because in test mode both muxes took clk_core from leaves of
the core tree.

R3 fed the port clock mux from the pad's net through one delay cell and the SPI clock mux from its
quadrant tap. The clock script then gave 2.621 ns of insertion and 0.471 ns of skew at worst
(scan mode, slow corner), both within target in every mode and corner, but failed its taper
check on two nets (5.28 um into a pin on ``clock_tap_north_east``, 3.90 um on a leaf net,
against one cell row of 3.78 um).

Fill went to whole tiles of at least 1 um on a fixed grid, which cleared every MxFil.a1 and
MxFil.b marker (0.65 to 1.8 million a layer in S1). The kit's deck still finds Metal1 fill off
the 5 nm grid, where the tiles follow off-grid corners of the free area, Metal2 density at 32.1%
against 35%, and Activ and GatPoly density below their minimums, with M1.b and NW.b markers where
the two macros of each bank pair abut.

S2 added the scan enable budget (the early sign-off had refused a tester input with its hold cut)
and ran the whole sign-off. Every check passed but routing (the bond pad wires on TopMetal2,
counted by the locked limit), antenna (one net, ratio 472 on Metal3 into a hold buffer) and DRC
(the fill and macro pair markers above). IR drop was 0.26% on VDD and 0.23% on VSS at the
workload's power, LVS passed 25 items, and the bench, coverage, mutants and gate simulations
passed on the RTL and both netlists.

Not checked on S2: the project's own scripts, because the layout in the build folder was rebuilt
with unfinished floorplan settings before they ran; their last results are those of R3 above.

Third sign-off
--------------

The fill was laid on the 5 nm grid from a fixed origin, Metal2 fill kept the kit's 0.42 um
clearance and covered the I/O cells, Activ and GatPoly fill ran in three passes, and the two
macros of each bank pair were set 1.8 um apart (the NWell spacing at their edges). The first
antenna round added diodes only. The kit's deck on that GDS before sign-off, and then the whole
sign-off run S3, showed:

=================================  ==================  ==================
DRC item                           S2 layout           S3
=================================  ==================  ==================
Metal1 fill off the 5 nm grid      about 458,000       0
M2.j Metal2 density                32.1%               46.5%
GFil.g GatPoly density             13.6%               15.27%
AFil.g Activ density               31.1%               34.11% (open)
AFil.g2 Activ windows              3                   0
NW.b, M1.b at bank pairs           1,154, 802          0, 0
=================================  ==================  ==================

In S3 every check passed but routing (top_layer, the locked limit), antenna (net3695 and net3696
into hold buffers, ratios 410 and 436 on Metal3) and DRC (AFil.g). IR drop was 0.26% on VDD and
0.25% on VSS. The project's checks on the same layout gave clock insertion 2.830 ns and skew
0.556 ns at worst (scan mode, slow corner), clock nets above the leaf at twice minimum width but
three pin tapers of up to 3.90 um against one cell row (3.78 um), supply current density at most
71% of 35% of the LEF's limits, the scan shift through all 16 chains and the BIST run on the
routed netlist passing (zero delay, BIST reads through A_BIST_CLK unannotated).

Not checked in S3: the DRC deck's extra rule set on the whole chip had not finished when these
figures were written, and the project's IR script, which reads the sign-off's final report, could
not run before that report was written. The 1.25 times figures in the README are the sign-off's
drop scaled by 1.25, since static drop scales with current.

The IR script was run afterwards on S3's final report: 0.33% on VDD and 0.31% on VSS at 1.25
times the workload, as the hand-scaled figures had said.

Protocol rules, lockup latches and decaps
-----------------------------------------

The two rules that the protocol models had found went into the RTL after freeze (commit
``589ed2e``): the page hold-back for first packets in the queue manager and the quiet time before
RESTART in each receive unit, 68 flops in all. Synthesis gave 35,901 cells, 33,947 of them
logic. The bench was brought to the new link rules at the same time, and every run failed on
the RTL before the rules and passed on it.

P4 placed that RTL with scan chains ordered by clock branch and a lockup latch at each change of
branch (28 latches in 16 chains). Setup at the slow corner was +1.42 ns (+1.45 ns before the
rules) and utilization 51.1% of the core less the keep-out.

The back end then took three changes, each judged on the old RTL first:

- Decap cells in three row gaps out of four before detailed routing, locked, with repairs on
  the routed design taking out only fill cells. Activ density in the fill script's count went
  from 33.5% to 35.1%. With decaps right beside clock buffers the router's tapers into pins grew
  to 18.5 um; decaps kept 5 um from every clock tree cell brought the longest back to 3.62 um.
- A diode beside each gate that check_antennas still reports after the ECO's repair. On S3's
  database it cleared net3695 and net3696 with two diodes.
- The quadrant of each clk_core sink recorded at stitching, because the first try placed 8
  chain links between taps without a latch and 2 latches on the wrong tap, as cells near the
  quadrant lines moved in detailed placement. The clock tree check follows every chain link in
  scan mode and failed on that layout; with the recorded quadrants it passes.

The flow's own timing of the routed design reads about -2 ns of setup at the port inputs'
boundary registers. That is the known mix of corners on the generated port clock in a session
that holds both corners. Sign-off, one corner at a time, met setup with +1.21 ns on the first
decap layout of the old RTL (a run of the slack group alone), and with +0.88 ns in S4 below.

S4 was the whole sign-off run by ``make signoff`` from a clean checkout of commit ``8b79e9d``:

::

   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed, 5049 s
   PASS  lvs          25 of 25 items passed
   PASS  slack        60 of 60 items passed
   FAIL  mutants      1 of 2 items passed (25 of 30 caught)
   OPEN  routing      5 of 6 items passed (top_layer)

=============================  ==================  ==================
item                           S3                  S4
=============================  ==================  ==================
antenna nets                   2                   0
AFil.g Activ density           34.11%              met (no marker)
clock pin tapers over 3.78 um  3                   0 (longest 3.62 um)
lockup latches                 none                28, every branch
                                                   change covered
setup / hold slack             met / met           +0.88 / +0.089 ns
IR drop VDD / VSS              0.26% / 0.25%       0.24% / 0.20%
supply EM, worst share         71%                 85% (VSS Metal1)
power at the workload          59.63 mW            59.16 mW
=============================  ==================  ==================

The mutant figure fell because the new rule made a LINK_UP while up count as a code error, so a
decoder that took 0x22 for LINK_UP no longer showed. The bench now sends the undefined
neighbours of LINK_UP to ports that wait for their answer, and further checks caught three of
the four older survivors (a cut-through pace check, a test-mode SPI write and a guard on the
macros' enables around BIST enable changes in a second bench top): 29 of 30 with both benches.
The survivor left inverts bit 2 of a port's free-running policer prescaler, which then steps
4, 1, 6, 3, 0 and so on and still reaches 15 exactly every 16 cycles, so no test can tell it
apart.

S4 also showed 4,856 hold cells, 2,427 of them on scan inputs: chains ran from one clock
gate's registers to another's, whose arrivals differ. Ordering each chain by clock net within
its branch brought these to 2,040 and 384, with sign-off slack and clocks passing on that
layout (setup +0.42 ns, hold +0.12 ns). An antenna bridge had also taken one signal net onto
TopMetal1 in that layout; such a net now gets new global routes below TopMetal1 before it is
routed again.

Fifth sign-off
--------------

S5 is the whole sign-off of commit ``ef9d3c2``, run by ``make signoff SIGNOFF_FLAGS=--record`` on
a clean checkout with an empty home folder. It recorded ``runs/signoff.csv``, and the lines of its
log and of the project's checks are in ``runs/s5_signoff.txt``. The verdict was SIGNOFF OPEN:
28 checks passed and routing stayed open on top_layer alone, which the pending list gives as a
locked limit that misstates the requirements.

=============================  ==================  ==================
item                           S4                  S5
=============================  ==================  ==================
setup / hold slack             +0.88 / +0.089 ns   +0.42 / +0.12 ns
hold cells (on scan inputs)    4,856 (2,427)       2,040 (384)
mutants caught                 25 of 30            29 of 30
core clock insertion / skew    2.705 / 0.458 ns    2.760 / 0.530 ns
IR drop VDD / VSS at 1.25x     0.30% / 0.25%       0.28% / 0.26%
supply EM, worst share         85%                 82%
power at the workload          59.16 mW            58.01 mW
DRC markers, antenna nets      0, 0                0, 0
=============================  ==================  ==================

Clock figures are the project's script, from clk_core_i to every register and macro clock pin,
worst over modes and corners.

After S5 the project's layout check, until then run on the placed design only, was added to
``make signoff`` for the routed layout. On S5's layout it passes the keep-out, pad order, macro
orientation, chains and routing layer items and fails utilization: cells and macros take 52.4% of
the core less the keep-out against 52%, where placement left 51.1%. The outline is frozen, so
the area must come back from the back end. The hold repair keeps 0.1 ns of margin on every
endpoint, which only the macro inputs need; a smaller margin elsewhere is the next run, not yet
made. Utilization stands open in the pending list.


Power in the measuring window
-----------------------------

Until S5 the power check took the activity of the whole workload run, so bring-up, warm-up and
drain diluted the peak workload's power, and the IR figure at 1.25 times and the supply EM
shares inherited that average. The workload run now prints the bounds of its measuring window
(``FIGURE window_start_ns`` and ``window_end_ns``, 55,975 ns to 95,975 ns), where every port
carries minimum-length packets at line rate both ways, and ``[power]`` in the sign-off
configuration takes its activity from that window alone. W1 reran power and ir on S5's layout,
and the IR and EM scripts on its files.

==========================================  ==================  ==================
figure (S5's layout, typical corner)        whole run (S5)      window (W1)
==========================================  ==================  ==================
power                                       58.0 mW             112.8 mW
of it in the pads                           28.6 mW             72.0 mW
core: clock, registers, logic, macros       29.4 mW             40.8 mW
static drop VDD / VSS at the workload       -                   3.57 / 3.19 mV
static drop VDD / VSS at 1.25 times         0.28% / 0.26%       0.37% / 0.33%
worst supply EM share, at 1.25 times        82%                 109% (VSS Metal1)
worst supply EM share, at the workload      -                   87% (VSS Metal1)
==========================================  ==================  ==================

The EM script had applied the 1.25 factor of the IR target to the currents as well. The
specification sets the EM budget at the peak workload, so the script now judges the currents
at the workload, as sign-off gives them, and lists the worst segment or via of every layer. At
the workload the worst share is 87%, a Metal1 piece where the solver joins a cell's supply pin to
its rail, 15 um west of a VSS strap at x = 2,236 um (0.078 mA; the 0.44 um rail itself carries it
at 51% of its budget). Every other layer stays under 14%.

The same window at the other corners, on S5's layout (runs of the power check alone):

=====================  ==========  ===========  ===========  =================
corner                 power       pads         core         core current
=====================  ==========  ===========  ===========  =================
slow, 1.08 V, 125 C    91.0 mW     57.9 mW      33.1 mW      30.6 mA
typical, 1.20 V, 25 C  112.8 mW    72.0 mW      40.8 mW      34.0 mA
fast, 1.32 V, -40 C    139.0 mW    88.5 mW      50.5 mW      38.3 mA
=====================  ==========  ===========  ===========  =================

The IR and EM figures use the typical corner, the supply that the chip runs at; the plan
(section Power grid) gives the reasons.


Routed utilization
------------------

On S5's layout placement left 51.1% of the core less the keep-out, and the routed layout held
52.4% against 52%. The area that each class of cells holds, from ``runs/area_classes.tcl`` on
each stage's DEF (classes by instance name; fill, decap, tap and antenna cells do not count):

=================================  ===========  ============  ===========  ============
class, um2 (cells)                 S5 placed    S5 routed     S7 placed    S7 routed
=================================  ===========  ============  ===========  ============
macros                             907,553      907,553       907,553      907,553
synthesized logic                  1,011,599    1,011,263     1,011,599    1,011,181
placement buffers (timing-driven)  62,504       59,899        62,504       53,886
repair buffers                     4,275        7,840         4,275        7,417
clock tree and trunk               -            13,118        -            15,450
clock gate buffers                 -            14,457 (996)  -            10,467 (996)
hold cells                         -            20,731        -            11,333
                                                (2,040)                    (867)
lockup latches and tie cells       4,246        4,232         4,246        4,232
total                              1,990,176    2,039,092     1,990,176    2,021,518
utilization                        51.1%        52.4%         51.1%        51.9%
=================================  ===========  ============  ===========  ============

Hold cells by the endpoints that they reach through further buffers (S5 routed, S7 routed):

====================================  ==============  ==============
endpoint                              S5              S7
====================================  ==============  ==============
scan inputs (SCD)                     638 (4,819)     19 (191)
port boundary registers               430 (5,396)     255 (3,948)
port boundary registers and SCD       148 (1,566)     69 (1,085)
other registers                       423 (4,160)     143 (1,776)
SRAM functional pins                  181 (2,067)     169 (1,805)
SRAM BIST pins                        189 (2,267)     150 (1,762)
pads                                  31 (457)        62 (766)
====================================  ==============  ==============

In S5 the routed-design repair added 1,073 of the 2,040 hold cells. It timed both corners in
one session, and setup repair at the slow corner read the link inputs 2 to 5 ns late, because
the extraction puts 1.6 pF on each bond pad's net at the pad cell's pin, where sign-off's
extraction annotates nothing. Setup repair then took out hold cells on those inputs, hold repair
put them back, and each round padded every endpoint under the 0.1 ns margin, most of them the
scan inputs. The fixes, judged one at a time on full routed trials (T1 to T5):

- T1: repairs load one corner per session, design rules, setup and hold at the slow corner and
  hold alone at the fast corner. The hold margin is 0.03 ns, and the macro inputs keep 0.1 ns
  through 0.07 ns of extra hold uncertainty on the macros' clock pins. 52.2%, 1,167 hold cells,
  but the routed-design repair still ran two rounds on the link inputs.
- T2: the flow's timing reads the corner parasitics without the nets of the top's ports. Setup
  at the slow corner read +0.58 ns in the flow and the routed-design repair had nothing to do.
  52.1%, 823 hold cells.
- T3: power recovery after setup repair took 5,400 um2 of placement buffers, but hold repair
  then added 390 more cells and the flow's setup fell to +0.07 ns. Dropped.
- T4: buf_2 in place of buf_4 behind the clock gates, one for each group of up to eight
  registers, saves 5,400 um2; core skew in the flow fell from 0.49 to 0.41 ns. 52.0%.
- T5: on the routed design, hold repair mends only the ends that miss the margin. At the fast
  corner it had padded 361 cells for 9 ends that missed by 3 ps. 51.9%, 870 hold cells.

Placement itself was tried without the buffers of timing-driven placement (the repair then
falls to the design-rule repair after placement): placed area rose by 8,800 um2, since
synthesis's own buffers then stay, and it was not pursued.

The remaining hold area is mostly real. In scan mode the tester's inputs count from the clock
pad with a minimum delay of 0, while the port boundary registers see clk_core through the tree
and the port clock mux, so each link input needs 2 to 4 ns of delay cells. Their functional
hold at sign-off is then several nanoseconds positive.

The routed layout holds 51.9% (S6), 0.14% under the limit, about 5,500 um2 or some 400 hold
cells of today's average size for later ECOs. Core clock skew and insertion stay within their limits (record
[9]).


Sixth and seventh sign-offs, with the release bars
--------------------------------------------------

Both are whole runs of ``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean checkout with an
empty home folder and an empty build folder. The release bars compare the figures with
``runs/signoff.csv``, which a run may not record at the same time, so before each a run of the
checks that give figures renewed the file on the same layout (commits ``a153024`` and
``e03ccd1``).

S6 (commit ``a153024``, the flow of T5 with the VSS ring closed) ended SIGNOFF FAIL on clocks
alone, 29 checks passing:

::

   FAIL  clocks       18 of 21 items passed, 1380 s
           fail slew/func/typ_1p20V_25C: 190.95 ps (at most 150),
           u_core.u_rx2.u_fifo.g_entry[3].entry[27]$_DFF_PN0_/CLK; 291 of 11424 pins over

The 291 pins sat behind 38 of the 996 clock gate buffers, which T4 had made buf_2. On those nets
the slow corner's slew is about 1.6 times the typical, so the flow, which times the slow corner
alone, now makes a gate buffer a buf_4 where its estimated slew at its registers passes 0.15 ns
there (263 of 996; a first limit of 0.18 ns left 4 pins at 150.4 ps in a trial). The project's
clock check also failed its pin tapers on S6: two clock gate outputs left their double-width rule
for 5.88 um at the GCLK pin, where a register abutted the gate. Each gate now keeps a free site on
either side from global routing on, with no decap in it, and clock nets with a default-width
stretch longer than a cell row are routed again ahead of the others. In trials this cut five such
nets to two; the two left are not cleared.

S7 (commit ``e03ccd1``) gave **SIGNOFF PASS** with the release bars: 30 checks passed and 4 had
nothing to judge. Its log's lines are in ``runs/s7_signoff.txt``.

=============================  ==================  ==================  ==================
item                           S5                  S6                  S7
=============================  ==================  ==================  ==================
verdict                        OPEN (top_layer)    FAIL (clocks)       PASS, release bars
setup / hold slack             +0.42 / +0.12 ns    +0.74 / +0.014 ns   +0.53 / +0.0001 ns
clock-pin slew at typical      met                 191 ps              113 ps (of 150)
routed utilization             52.4%               51.9%               51.9%
hold cells                     2,040               865                 867
core clock insertion / skew    2.760 / 0.530 ns    2.569 / 0.437 ns    2.577 / 0.425 ns
pin tapers over one row        0                   2 (5.88 um)         2 (7.98 um)
power in the workload window   112.8 mW (W1)       113.5 mW            113.5 mW
IR drop VDD / VSS at 1.25x     0.37% / 0.33% (W1)  0.38% / 0.32%       0.37% / 0.32%
supply EM, worst share         87% (W1)            83%                 84%
mutants (main bench alone)     29 of 30 (both)     28 of 30, 20 of 20  28 of 30, 20 of 20
DRC markers, LVS               0, clean            0, clean            0, clean
timed memory BIST              not run             passed              passed
=============================  ==================  ==================  ==================

What limits the figures of S7:

- Setup (+0.53 ns, slow corner) ends in the queue manager's page link read: a register of the
  buffer's slot counter in the south-east quadrant fans out through four levels of buffers into
  a 256-way and-or tree of the link registers (``page_link_read[7]``) in the south-west quadrant,
  8.4 ns of logic and wire. The next paths are the same tree's other bits.
- Hold (+0.0001 ns, fast corner, scan and functional modes) is a one-gate path in port 0's
  receive unit, ``assembly[20]`` to ``out_word[20]``, whose capture clock arrives 0.29 ns after
  the launch clock on another leaf. The flow read it at about +0.03 ns and left it, since routed
  hold repair now mends only ends that miss its margin. It meets the limit with the 50 ps of
  uncertainty, and leaves no room for a later ECO on that path.
- Utilization (51.9%, 3,000 um2 under the limit) is mostly the synthesized logic and the
  macros (49.3%). Placement and the back end add 2.6% of the core, 1.4% of it the timing-driven
  placement's buffers and 0.8% the tree, repairs and hold cells after placement.
- Supply EM (84%) is a Metal1 piece where the solver joins a cell's supply pin to its rail near
  a VSS strap in the spine's east half; every layer above Metal1 stays under 14%.

The layout picture of S7 shows the banks in the four quadrants with the spine between them
carrying most of the Metal3 and Metal4 wiring, the port logic along the pads, and the keep-out
at the north-east corner empty. Not checked in S7: the kit's extra DRC rules, which sign-off
leaves out above 10,000 cells, and the typical corner in the timed BIST simulation.


Eighth sign-off, with every own check passing
---------------------------------------------

S7 left one of the project's checks failing: two clock nets from a clock gate's GCLK pin to its
gate buffers left their double-width rule for 5.46 and 7.98 um, against the one cell row (3.78
um) that the clock check takes as pin access. Both gates sat under a TopMetal1 strap, one with its
GCLK pin 0.3 um from the strap's edge and one 1.4 um from it, next to another gate's GCLK pin. Each
strap drops a via stack onto every rail beneath it, which fills Metal2 to Metal4 with supply
shapes every 3.78 um, so the router took the wire out at default width until it was clear of the
column. The earlier measures (no decap beside clock cells, a free site beside each gate, clock
nets rerouted first) had not touched that cause.

Before global routing, every clock gate with a CLK or GCLK pin within 2 um of a TopMetal1 strap is
now moved sideways out of the strap's column, the shorter way, and locked while the other cells
are legalized around it (182 of 709 gates). In trial T6, from S7's netlist, the project's clock
check gave a longest taper of 3.62 um, and T7, with two free sites beside each gate, gave the
same, so one site was kept.

S7's worst hold (+0.0001 ns) came from the gap between the flow's extraction and sign-off's: the
flow read that path at about +0.03 ns after its routed repair. The routed hold repair now aims at
0.05 ns. Sign-off's slack check on the trials gave a worst hold of +0.007 ns on T6 and +0.017 ns
on T8, which cost 1,350 um2 of hold cells; the routed layout still holds less area than S7's.

The mutant with the table macro's BIST read enable stuck at 1 is now answered by a proof
(``make table-read-proof``). With the enable stuck, the macro's output register takes the written
word after every BIST write. A structural query over the whole core finds two registers that read
the macro's output (the route unit's ``table_capture`` and the BIST's ``capture_table``) and no
port. An abc pdr proof on the route and BIST units, with a macro model that holds both output
registers over one memory, shows that each capture register loads the same word from both,
whenever it loads, from reset, with scan enable low; a BIST compare taken one cycle late fails
it (step 1030), and the structural query fails on a bank macro. What the proof does not cover:
scan enable high outside test mode (``table_capture`` then loads every cycle), and the scanned
netlist, where a tester could shift out the output register after stopping BIST.

S8 (commit ``ee2256d``) gave **SIGNOFF PASS** with the release bars (30 checks passed, 4 had
nothing to judge), and every project check passed. Its log's lines are in ``runs/s8_signoff.txt``.
Before it, ``--record`` renewed ``runs/signoff.csv`` on the same layout (commit ``22b450f``).

=============================  ==================  ==================
item                           S7                  S8
=============================  ==================  ==================
verdict                        PASS, release bars  PASS, release bars
setup / hold slack             +0.53 / +0.0001 ns  +0.666 / +0.017 ns
clock-pin slew at typical      113 ps (of 150)     130 ps (of 150)
pin tapers over one row        2 (7.98 um)         0 (longest 3.62 um)
core clock insertion / skew    2.577 / 0.425 ns    2.560 / 0.404 ns
routed utilization             51.9%               51.9%
cells after placement, um2     2,021,518           2,021,404
hold cells                     867                 845
power in the workload window   113.5 mW            113.5 mW
IR drop VDD / VSS at 1.25x     0.37% / 0.32%       0.37% / 0.32%
supply EM, worst share         84%                 84%
mutants (main bench alone)     28 of 30, 20 of 20  28 of 30, 20 of 20
surviving mutants proved       1 of 2              2 of 2
DRC markers, LVS               0, clean            0, clean
timed memory BIST              passed              passed
=============================  ==================  ==================

What limits the figures of S8:

- Setup (+0.666 ns, slow corner) ends in port 3's receive unit: ``held[4]``, which counts the
  words the port holds in the buffer, is updated from port 0's ``word_output`` through the
  buffer's write accounting, from the north-east quadrant to the north-west one. The queue's page
  link read from the slot counter follows at +0.670 ns, as in S7.
- Hold (+0.017 ns, fast corner, scan mode) is S7's path, ``assembly[20]`` to ``out_word[20]`` in
  port 0's receive unit, whose capture clock arrives after the launch clock on another leaf; in
  the functional and BIST modes the worst hold is +0.206 ns.
- Clock-pin slew at typical is 130 ps, at a register of port 1's receive unit
  (``assembly[10]``), against 113 ps in S7 and the limit of 150 ps. The rise was not traced
  to a cause.
- The longest taper into a clock pin is 3.62 um, 0.16 um under the allowance.
- Utilization (51.9%) and EM (84%, a Metal1 piece where a cell's supply pin meets its rail near a
  VSS strap) are as in S7.

The layout picture of S8 shows the same floorplan as S7. Not checked in S8: the typical corner
in the timed BIST simulation.

The kit's extra DRC rules, which sign-off leaves out above 10,000 cells, were tried apart on the
same layout's GDS, with the kit's own runner on four parts and density left to sign-off
(``run_drc.py --mp=4 --no_density``), under a limit of 2.5 hours. The 37 rule tables of the
standard deck finished. Their only markers lie inside the kit's cells, which sign-off reads as
black boxes: 1,195 Pad.fR markers where a bond pad meets its I/O cell (those that sign-off
reports as not counted) and 3,784 off-grid Metal1 pin shapes inside the SRAM macros (3,328) and
the output pad cells (456). The table of extra rules (``sg13g2_maximal``), which runs on one core,
had not finished when the limit stopped it, so it stays unchecked.
