Release notes
=============

yreka-sfr is released as layouts of one RTL, pinout and outline. From release 1.5 both parts are
new layouts of RTL that carries the scan-enable qualifier, STATUS[11] and the defect mends; the
100 MHz layout keeps its spare cells. Every run named below has its record in the table of runs
(``runs/runs.rst``).

=======  ============================================  ========================  ========================
release  change                                        layout                    signed off in
=======  ============================================  ========================  ========================
1.6      routing table controls held off the reset,    ``build/final``,          S16 (``2a1dabb``),
         SPI release flag on a scan chain; new         ``build/grade_``          both parts
         layouts of both parts                         ``111mhz``
1.5      six RTL defects mended (receive drops, runt   no longer kept            S15 (``a49dcf2`` and
         routing, SPI after a reset, BIST_DROPS,                                 ``feba558``), both
         scrub write-back, table controls); new                                  parts
         layouts of both parts
1.4      a 100 MHz layout with spare cells (the        ``build/spares``,         Q1 (``6bc750d``), base
         base), and STATUS[11] made of its spare       ``build/quarantine_``     and change; S12
         gates by a metal-only change                  ``status``                (``c5cb3af``), whole
                                                                                 release run
1.3      the 111 MHz grade, a layout of its own from   ``build/grade_111mhz``    S11 (``1db31dd``),
         release 1.2's RTL                                                       S12
1.2      scan enable qualified by test mode, an ECO    ``build/scan_gate``       S9 (``6f5c399``), S10,
         on release 1.1's routed database                                        S11
1.1      every project check passing                   ``build/final``           S8 (``ee2256d``), S9 to
                                                                                 S11
1.0      first layout to pass the release bars         no longer kept            S7 (``e03ccd1``)
=======  ============================================  ========================  ========================

Release 1.6: table controls under reset and full scan
-----------------------------------------------------

Release 1.5 left two faults in the RTL that both parts share (the design review, rows N7 and N8):

- a reset edge just before the edge that took a table write into the macro's control registers
  could change their inputs inside the setup window, so the macro could write a mix of two
  addresses and two entries into another row;
- the SPI release flag was on no scan chain.

Release 1.6 registers each table access once more in flops without reset, which reach the
macro's controls only while the core reset has not cleared slot_enable, and answers a lookup
from the cycle of the check, so its latency is unchanged (the yreka-sfr plan, section Release
1.6). The scan stage puts the flag on a chain. Both parts are laid out again from this RTL, in
``build/final`` and ``build/grade_111mhz``. The ECO stage puts a diode beside one input of a
1024x16 macro in the 100 MHz part, whose antenna ratio sign-off reads higher than the router's
own check.

Runs L13 to S16
~~~~~~~~~~~~~~~

Run S16 signed off both parts with the release bars in clean checkouts with an empty home folder,
one after the other (the table of runs, section Release 1.6). The grade ran ``make signoff-grade``
at commit ``f2720d3``. The 100 MHz part was built and checked by ``make signoff-100mhz`` at commit
``2a1dabb``, where sign-off failed only its record check, on a timed-endpoint count that the
earlier ``--record`` run had left out, and was signed off again on the same layout once the
figure was renewed. Excerpts are in ``runs/s16_signoff.txt``.

- The 100 MHz part: SIGNOFF PASS with the release bars, 31 checks passed (gate simulation 24 of
  24, faults 6 of 6, record 19 of 19), and every project check passed, the timed BIST among them
  with its reports at the SPI request synchronizer's first stage counted apart.
- The 111 MHz grade: SIGNOFF PASS with the release bars, 31 checks passed (gate simulation 24
  of 24, faults 6 of 6, record 19 of 19), and every project check passed.

=================================  ==================  ==================  ==================  ==================
figure                             100 MHz part        100 MHz part        111 MHz grade       111 MHz grade
                                   (S15)               (S16)               (S15)               (S16)
=================================  ==================  ==================  ==================  ==================
setup, func, slow corner           +0.541 ns           +0.489 ns           +0.175 ns           +0.195 ns
setup, scan, slow corner           +6.078 ns           +6.322 ns           +2.842 ns           +3.271 ns
hold, worst mode and corner        +0.037 ns           +0.030 ns           +0.058 ns           +0.051 ns
core clock insertion, skew         2.627, 0.587 ns     2.765, 0.587 ns     2.571, 0.408 ns     2.832, 0.434 ns
macro clock-pin slew, slow         0.152 ns            0.132 ns            0.134 ns            0.128 ns
synthesized cells                  36,092              37,101              36,314              36,448
flops on the 16 chains             11,532 of 11,533    11,554 of 11,554    11,430 of 11,431    11,452 of 11,452
power, peak workload, typical      114.37 mW           113.78 mW           125.68 mW           126.53 mW
static IR at 1.25x, VDD and VSS    0.39%, 0.38%        0.47%, 0.35%        0.42%, 0.35%        0.42%, 0.37%
supply EM, VDD and VSS             70%, 91%            69%, 83%            77%, 80%            81%, 83%
=================================  ==================  ==================  ==================  ==================

.. image:: images/yreka_sfr_111mhz.png
   :width: 400
   :alt: 111 MHz grade: the same pad ring, outline and macro places, its own cells and tree

The picture is the grade's routed layout of run S16, reduced from the layout's own image.


Release 1.5: six RTL defects and new layouts
--------------------------------------------

A simulation of the chip from its pins found six defects in the RTL that both parts shared (the
design review, rows N1 to N6; the yreka-sfr plan, section Release 1.5):

- a packet dropped at its first word lost credit, drove the held count below zero, or wrote a
  stray end word into another packet's page, when its next N-char met the drop;
- a runt's late lookup answer routed the packet after it;
- the tail of an SPI frame cut by rst_n_i was taken as a new access;
- BIST_DROPS counted fewer words than arrived;
- a scrub write-back pending when BIST started was written after it;
- the routing table macro's controls changed at its pins when rst_n_i fell.

Release 1.5 mends them in the RTL, which now also carries release 1.2's scan-enable qualifier and
release 1.4's STATUS[11] itself, and lays out both parts again: the 100 MHz part in
``build/final``, with the spare clusters and trees of release 1.4's base, and the 111 MHz grade in
``build/grade_111mhz``. Both grades now read STATUS[11]. ``make views`` writes the 100 MHz views
to ``build/views`` and the grade's to ``build/views_111mhz``.

Runs S13 to S15
~~~~~~~~~~~~~~~

Run S13, ``make signoff`` with the release bars on a clean checkout of commit ``89b454d``, gave
SIGNOFF PASS for the 100 MHz part (31 checks passed, faults 6 of 6), but the project's clock check
read 0.640 ns of skew at the slow corner against 0.6 ns, because bank 3's low macro took its clock
ahead of every register. The run was stopped, and a routed clock-skew stage
(``flow/clock_skew.tcl``) now delays a macro leaf that leads the registers. It put one trim buffer
ahead of that macro's leaf buffer and left the grade's layout unchanged.

Run S14 signed off both parts again with the release bars, one after the other, in a build of
commit ``3a3d40b`` with an empty home folder: ``make signoff-100mhz``, ``make views`` and ``make
signoff-grade``. Excerpts are in ``runs/s14_signoff.txt``, and the figures in ``runs/signoff.csv``.

- The 100 MHz part: SIGNOFF FAIL with 28 checks passed (faults 6 of 6 and record 19 of 19
  among them). DRC and LVS read a GDS that an earlier trial's merge, still running, had written
  after the final database. On the GDS rebuilt from it, LVS passed and the density deck and four
  of the kit's extra DRC tables found no marker (S14P), and DRC with the main, wells and density
  decks passed (S14D). Gate simulation failed one run of 24, where the bench's scan_pulse case
  compares TABLE_ECC, whose count includes table rows that the case never writes; from seed 3
  of the final netlist those rows were undefined and the count had not saturated. The row in
  ``signoff/pending`` holds it until the case defines every row. Every project check passed,
  the clock tree among them with a skew of 0.587 ns.
- The 111 MHz grade: SIGNOFF PASS with the release bars (31 checks passed), on a layout that
  is S13's clean rebuild byte for byte. Every project check passed but the clock tree's tapers:
  seven default-width stretches of clock nets above the leaf level ran longer than a cell row,
  the longest 18.48 um. Its VSS supply EM read 92% of the budget, above the 90% at which the
  plan gives the grade local grid additions.

After S14 the scan_pulse case was made to run BIST first, so that every table row it does not
write is defined, and the route unit got a bench of its own for the scrub write-back across BIST
and for its table macro pins under the asynchronous core reset, which fails on the earlier unit.
The grade's clock nets above the leaves are now routed on Metal3 to Metal5, where the router
keeps their double width, and a TopMetal2 bridge joins the grade's east VSS pad landing to the
nearest VSS strap (the plan, section Release 1.5). Run S15 signed off both parts with the release
bars on clean checkouts with an empty home folder: ``make signoff-100mhz`` on commit ``a49dcf2``
and ``make signoff-grade`` on commit ``feba558``. The 100 MHz part's layout is S14's byte for
byte, at both commits. Excerpts are in ``runs/s15_signoff.txt``.

- The 100 MHz part: SIGNOFF PASS with the release bars, 31 checks passed (gate simulation 24 of
  24, faults 6 of 6, record 19 of 19), and every project check passed.
- The 111 MHz grade: SIGNOFF PASS with the release bars, 31 checks passed (gate simulation 24
  of 24, faults 6 of 6, record 19 of 19), and every project check passed, the clock tree among
  them with tapers of at most 3.62 um and the supply EM with 77% and 80% of the budget.


=================================  ==================  ==================  ==================  ==================
figure                             release 1.4         100 MHz part        111 MHz grade       111 MHz grade
                                   hand-off (S12)      (S14, S15)          (S14)               (S15)
=================================  ==================  ==================  ==================  ==================
setup, func, slow corner           +0.822 ns           +0.541 ns           +0.121 ns           +0.175 ns
setup, scan, slow corner           +6.185 ns           +6.078 ns           +3.180 ns           +2.842 ns
hold, worst mode, fast corner      +0.046 ns           +0.037 ns           +0.047 ns           +0.058 ns
core clock insertion, skew         2.634, 0.560 ns     2.627, 0.587 ns     2.594, 0.444 ns     2.571, 0.408 ns
macro clock-pin slew, slow         0.147 ns            0.152 ns            0.131 ns            0.134 ns
longest clock taper                -                   3.62 um             18.48 um            3.62 um
synthesized cells                  33,752              36,092              36,314              36,314
power, peak workload, typical      113.97 mW           114.37 mW           125.78 mW           125.68 mW
static IR at 1.25x, VDD and VSS    0.40%, 0.34%        0.39%, 0.38%        0.41%, 0.36%        0.42%, 0.35%
supply EM, VDD and VSS             73%, 78%            70%, 91%            83%, 92%            77%, 80%
=================================  ==================  ==================  ==================  ==================


Release 1.4: spare cells and a metal-only change
------------------------------------------------

Release 1.4 is a new layout of the 100 MHz part, from release 1.2's RTL, with 51 clusters of spare
cells under its metal (the base, ``build/spares``, files in ``flow/spares``), and a first
metal-only change on it: STATUS[11] reads 1 while any port has a source quarantined
(``build/quarantine_status``, files in ``eco/``). The yreka-sfr plan gives the clusters, the
reset and scan-enable trees and the change (section Release 1.4). The change's layout was the
100 MHz hand-off of release 1.4. Release 1.1, the release 1.2 ECO and the grade were unchanged,
and release 1.4's ``make signoff`` compared release 1.1's and the ECO's rebuilt DEF with S11's
digests. Its make rules run at commit ``0d03930``.

Run Q1
~~~~~~

Run Q1 was ``make signoff-spares``, ``make signoff-quarantine`` and ``make views``, each with
``SIGNOFF_FLAGS="--release -j 8" THREADS=4``, on a clean checkout of commit ``6bc750d`` with an
empty home folder. Each sign-off was followed by the project's checks on its layout. Short
excerpts are in ``runs/q1_signoff.txt`` and the figures in ``runs/signoff.csv``.

- The base: SIGNOFF PASS with the release bars (31 checks passed), and every project check passed.
  It took 47 minutes with its flow and GDS.
- The change: SIGNOFF PASS with the release bars (32 checks passed, frozen and goals among them:
  no cell added, removed, moved or resized, 34 nets rerouted), and every project check passed.
  The new case failed on the base's routed netlist and passed on the change's. Only Metal1 to
  Metal4, Via1 to Via3 and their fill differ between the two GDS. The record of the change
  (spares, nets, branches, antenna ratios, slack) is in ``runs/runs.rst`` under run Q1.

Run S12
~~~~~~~

The whole release run, ``make signoff SIGNOFF_FLAGS="--release -j 8" THREADS=4`` on a clean
checkout of commit ``c5cb3af`` with an empty home folder, took 184 minutes and ended with exit 0.
It built and signed off the base, the change and the grade, wrote the hand-off views, and rebuilt
release 1.1's and the ECO's DEF.

- SIGNOFF PASS with the release bars for the base (31 checks passed), the change (32) and the
  grade (31), and every project check passed on all three layouts.
- The base's and the change's DEF are Q1's byte for byte, their GDS hold the same shapes on all
  57 layers, and sign-off's figures of both are Q1's. The grade's sign-off figures are S11's.
- Release 1.1's, the ECO's and the grade's DEF match S11's digests (``runs/s11_def.sha256``).

Excerpts are in ``runs/s12_signoff.txt``.

Beside the release run, the kit's extra DRC rules ran on the hand-off's GDS in a sign-off drc run
without the release bars (D4): 863 rules with density, the 179-rule front-end table among them (62
minutes on one core), and no marker outside the kit's pad cells. A copy of the kit's antenna deck
that credits a diode only from the layer that joins it found no marker on the same GDS (D5).

Figures of the base and the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ==================  ==================  ==================
figure                             release 1.2         base (Q1)           change (Q1)
                                   hand-off (S11)
=================================  ==================  ==================  ==================
setup, func, slow corner           +0.666 ns           +0.822 ns           +0.822 ns
setup, scan, slow corner           +4.574 ns           +6.185 ns           +6.185 ns
hold, worst mode, fast corner      +0.017 ns           +0.046 ns           +0.046 ns
worst reset path, func             +4.63 ns            +6.39 ns            +6.39 ns
worst reset path, scan             +4.57 ns            +6.18 ns            +6.18 ns
core clock insertion, skew         2.560, 0.404 ns     2.633, 0.559 ns     2.634, 0.560 ns
utilization, placed and routed     51.1%, 51.9%        50.6%, 51.5%        50.6%, 51.5%
without spares                     -                   50.1%, 50.9%        50.1%, 50.9%
cells, not fill or pads            45,510              46,614              46,614
spare cells, area                  none                1,836, 21,468 um2   1,836, 12 gates used
hold cells (hold repair, delay)    845, 587            842, 591            842, 591
power, peak workload, typical      113.5 mW            113.97 mW           113.97 mW
static IR at 1.25x, VDD and VSS    0.37%, 0.32%        0.40%, 0.34%        0.40%, 0.34%
supply EM, VDD and VSS             78%, 84%            73%, 78%            73%, 78%
=================================  ==================  ==================  ==================

The worst reset paths of the base: the core reset, from its synchronizer through the test mux and
five tree levels to 11,270 RESET_B pins, at +6.39 ns (func recovery), and rst_n_i through the
reset pad, two buffers, the mux and three levels of the port reset's tree, at +6.18 ns (scan
recovery). In scan mode rst_n_i reaches a bank capture register in ten stages (pad, two buffers,
mux, buf_16 root and four levels) at +6.41 ns, against +0.156 ns through 62 chained buffers in
the grade.

Release 1.3: the 111 MHz grade
------------------------------

Release 1.3 adds the 111 MHz grade (core clock 9 ns, port clock 55.6 MHz) as a layout of its
own, built from release 1.2's RTL in ``build/grade_111mhz`` with its files in
``flow/grade_111mhz``. The yreka-sfr plan derives its period and budgets (section Release 1.3).
Its GDS is ``build/grade_111mhz/final/yreka_sfr.gds``, and its views are in
``build/views_111mhz``. The 100 MHz part was unchanged, and its hand-off was release 1.2's ECO
layout.

Run S11
~~~~~~~

Run S11 was the whole sign-off, ``make signoff SIGNOFF_FLAGS="--release -j 8"``, on a clean
checkout of commit ``1db31dd`` with an empty home folder. It signed off release 1.1's layout,
then made the ECO and signed off its layout, then built the grade's layout and signed it off with
``signoff/yreka_sfr_111mhz.toml``. The project's own checks followed each sign-off on the same
layout. Short excerpts are in ``runs/s11_signoff.txt`` and the figures in ``runs/signoff.csv``.

- The verdict is SIGNOFF PASS with the release bars for all three configurations, with 30, 32
  and 31 checks passed.
- Every project check passes on all three layouts.
- The two 100 MHz layouts' DEF files are S9's byte for byte, and the grade's is that of its
  layout L9.
- ``signoff/pending`` is empty.

Figures of the grade
~~~~~~~~~~~~~~~~~~~~

=================================  ===================  ==============================  ==========
target (grade's limits)            limit                measured (grade's layout)       run
=================================  ===================  ==============================  ==========
setup, slow corner, every mode     WNS >= 0 at 9 ns     +0.156 ns (slack, 60 of 60)     S11
hold, slow and fast corners        >= 0                 +0.038 ns                       S11
port budgets at 18 ns, clock-pin   as locked            met (clocks 21 of 21,           S11
slew, port register skew                                electrical 28 of 28)
link input D pins, func setup and  >= 0                 +0.177 ns setup (slow),         S11
scan hold                                               +0.038 ns scan hold (fast)
core clock insertion from the pad  at most 3.5 ns       2.726 ns                        S11 checks
core clock skew, register and      at most 0.6 ns       0.491 ns at most over modes     S11 checks
macro clock pins
macro clock-pin slew, slow corner  at most 0.2 ns       0.134 ns                        S11 checks
leaf nets round a macro pair       none                 none                            S11 checks
clock nets above the leaf          2x minimum width     met, tapers at most 3.62 um     S11 checks
synthesized cells                  about 32,000         36,853 at 9 ns (8,453 Q-only    S11
                                                        scan flops of 11,396)
core utilization, core less the    at most 52%          50.1% placed, 51.0% routed      S11 checks
keep-out
die area goal                      7,407,107 um2        7,407,107 um2 (release 1.1's    S11
                                                        outline)
power, peak workload at 9 ns       (for IR and EM)      125.6 mW typical                S11
static IR drop at 1.25x peak       2% per rail          VDD 0.41%, VSS 0.41%            S11 checks
supply EM at 125 C, 15 years       35% of LEF DC limit  VDD 71%, VSS 83% of it, with    S11 checks
                                   (plan: additions     companion straps east of banks
                                   above 90%)           1 and 3
memory BIST on routed netlist      all nine pass        passed, zero delay and timed    S11 checks
at 9 ns                                                 (SDF, slow, typical, fast)
scan shift through 16 chains       every chain          passed on the routed netlist    S11 checks
first byte in to out, idle output  at most 44 cycles    36 cycles                       S11 bench
cycles per word, peak workload     at most 8.0          8.000                           S11 bench
coverage, lines and branches       at least 90%         98.1%, 96.7%                    S11
mutants caught (release: main      26 of 30, 14 of 20   28 of 30, 20 of 20, the same    S11
bench alone)                       in control logic     two survivors as at 100 MHz
DRC (kit deck, no waiver)          no marker            0                               S11
LVS                                clean                clean, 25 of 25                 S11
=================================  ===================  ==============================  ==========

Closed for the grade
~~~~~~~~~~~~~~~~~~~~

- A layout of its own through the whole flow from release 1.2's RTL. Synthesis runs at 9 ns, and
  the layout keeps release 1.1's pad ring, outline and macro places. It is signed off at the
  grade's locked limits with the release bars (S11), and every project check on it passes.
- Supply EM under 90% of its budget. The grid is release 1.1's with companion TopMetal1 straps
  over the logic column east of banks 1 and 3 (``strap_companions`` in the grade's settings).
  They took the worst VDD rail piece from 98% to 71%, and VSS reads 83%.
- The timed memory BIST at the slow corner. Its one report in S10 was an SCD setup check that the
  kit's Liberty applies only with SCE high, on a flop whose scan enable the bench holds low. Such
  checks now leave the SDF, and the simulation asserts the enable low.
- The kit's extra DRC rules on the grade's GDS, in run D2 (a sign-off drc run without the release
  bars on L9, whose DEF S11 rebuilt). They found no marker outside the kit's pad cells, as on the
  hand-off GDS.
- Read capture. The tree drives every macro clock pin with at most 0.2 ns of slew at the slow
  corner, and capture flops further than 45 um from their DOUT pin are moved beside it.
- No leaf net reaches round a macro pair. The tree builder's clusters span at most 150 um, and a
  leaf that still does is parted by side once the tree is built.
- The Q-only scan flop sg13g2_sdfrbpq_1 wherever Q_N drives nothing, through LVS and the gate
  simulations of the synthesized and routed netlists.
- The grade's views (``make views``, ``build/views_111mhz``): GDS, abstract LEF, netlists, the
  SDC of each mode at 9 ns, and Liberty and SPEF at three corners.

Open for the grade
~~~~~~~~~~~~~~~~~~

- The bank capture flops are clocked behind their bank's clock gate in the RTL, so they cannot
  share a leaf net with the macro's ungated clock pin as the plan asks. The skew over register and
  macro pins bounds the macro's lead instead. Clocking the capture registers without the gate, or
  the macro behind it, is an RTL change, which this release excludes.
- The worst setup path is scan mode's reset, from rst_n_i through the reset synchronizer's scan
  bypass to the flops' resets, at +0.156 ns against its 9 ns bound. Timing repair strung 62
  buffers on it, which a buffer tree in a later layout would replace.
- The link inputs follow at +0.177 ns (func, slow corner), and scan hold on the same D pins has
  +0.038 ns at the fast corner. The scan delay cells on those pins sit near the pad and drive the
  wire to the boundary register, which a later layout could shorten.
- The open items of the 100 MHz part apply as well: the table-read proof on the scanned netlist,
  and the timed BIST's reset windows and A_CLK stand-in.

Closed since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's extra DRC rules on the hand-off GDS (run D1).
- The scan stage of a new layout now takes the core's scan enable from the qualifying gate where
  the netlist has it, and the grade's layout is built so.
- The typical corner in the timed memory BIST (S11).

Release 1.2: scan enable qualified by test mode
-----------------------------------------------

Release 1.2 was the hand-off of the 100 MHz part until release 1.4. It is release 1.1's routed
layout with one AND gate that qualifies the scan_en pad by the test_mode pad, made as an ECO
(``eco/``, which runs at commit ``0d03930``). The yreka-sfr plan gives the reason and the
procedure (section Release 1.2).

Figures of the 100 MHz part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ===================  ==============================  ==========
target (specification)             limit                measured (ECO layout)           run
=================================  ===================  ==============================  ==========
setup, slow corner, every mode     WNS >= 0 at 10 ns    +0.67 ns (slack, 60 of 60)      S11
hold, slow and fast corners        >= 0                 +0.017 ns                       S11
port budgets, clock-pin slew,      as locked            met (clocks 21 of 21,           S11
port register skew                                      electrical 28 of 28)
core clock insertion from the pad  at most 3.5 ns       2.560 ns                        S11 checks
core clock skew                    at most 0.6 ns       0.404 ns                        S11 checks
clock nets above the leaf          2x minimum width     met, tapers into pins at most   S11 checks
                                                        3.62 um (one row allowed)
scan lockup latches                at each change of    28, every change covered        S11 checks
                                   clock branch
logic cells                        about 32,000         33,842 (TOKEN_BUCKETS 2) and    S11
                                                        the gate, as release 1.1
core utilization, core less the    at most 52%          51.1% placed, 51.9% routed      S11 checks
keep-out
die, core (um)                     larger of ring and   2721.6 die, 1995.84 core        floorplan
                                   52% core
die area goal                      7,407,107 um2        7,407,107 um2                   S11
routing layers                     signals Metal1 to    met, pad connections on         S11, S11
                                   Metal5, clock trunk  TopMetal2, locked top layer     checks
                                   TopMetal1            TopMetal2
power at the peak workload         (for IR and EM)      113.5 mW typical (72.0 in the   S11
                                                        pads), window of the workload
static IR drop at 1.25x peak       2% per rail          VDD 0.37%, VSS 0.32%            S11 checks
supply EM at 125 C, 15 years       35% of LEF DC limit  at most 84% of it (VSS Metal1)  S11 checks
antenna                            no net over limit    0 nets                          S11
memory BIST on routed netlist      all nine pass        passed, zero delay and timed    S11 checks
                                                        (SDF, slow, typical, fast)
scan shift through 16 chains       every chain          passed on the routed netlist    S11 checks
first byte in to out, idle output  at most 44 cycles    36 cycles                       S11 bench
cycles per word, peak workload     at most 8.0          8.000                           S11 bench
coverage, lines and branches       at least 90%         98.1%, 96.7%                    S11
mutants caught (release: main      26 of 30, 14 of 20   28 of 30, 20 of 20, the two     S11
bench alone)                       in control logic     survivors proved unobservable
DRC (kit deck, no waiver)          no marker            0 (591 rules and density)       S11
LVS                                clean                clean, 25 of 25                 S11
=================================  ===================  ==============================  ==========

The release 1.1 layout, signed off in the same run, reads the same figures. The ECO added one
cell, moved none and rerouted three nets. Sign-off's frozen check shows this against the release
1.1 database, with ports, pins, pin order, outline, clock tree and placement unchanged. The
project's layout check holds every signal wire to Metal1 to Metal5 and every clock wire to
TopMetal1 at most. The bond pad connections on TopMetal2 are within the locked routing limit.

Closed for the 100 MHz part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL of every unit at full size, frozen with its outline. The two rules that the protocol models
  found were built after freeze for that reason. Bench, coverage and mutants pass with the main
  bench alone. Both surviving mutants are answered by proofs. An inverted bit of a free-running
  policer prescaler is equal to the design at every output from reset (``make prescale-proof``).
  With the table macro's BIST read enable stuck at 1, both registers that read the macro load the
  same word in functional use (``make table-read-proof``). The gate simulations pass and the
  routed netlist is proved equal to the RTL.
- The scan-enable qualifier, as an ECO on the routed release 1.1 database (``eco/``). The bench
  case ``scan_pulse`` fails on release 1.1 and passes with the gate, which sign-off shows on every
  ECO run by planting release 1.1's chip top as a fault. The ECO's netlist is proved equal to the
  resynthesized patched RTL with test_mode_i low and scan_en_i free. A structural query on the
  patched chip top (``make scan-enable-query``) shows that the core's scan enable is the AND of the
  two pad outputs, which the table-read proof's held scan enable rests on.
- Protocol models of the link and the queue pipeline, with their counterexamples and bench cases.
- The layout from synthesis to a merged GDS with seal ring, fill and decap cells, and the whole
  sign-off in every mode at every corner with the release bars, for release 1.1 and for the ECO.
  Every clock net above the leaves keeps its double-width rule up to one cell row from its pins,
  and clock gates stand clear of the supply straps' via stacks for that.
- Power, IR and supply EM at the peak workload's measuring window, with a picture of each rail's
  drop (``doc/images/ir_VDD.png`` and ``doc/images/ir_VSS.png``, from ``make ir-maps``).
- Memory BIST of the routed netlist, zero-delay and with SDF at the slow, typical and fast
  corners. The kit's Liberty applies the scan flops' SCD setup checks only with SCE high, so those
  checks leave the SDF for the flops whose SCE the bench's scan enable holds low, and the
  simulation fails if that enable leaves 0.
- Hand-off views from ``make views``, of the ECO layout: GDS, abstract LEF, netlist with and
  without physical cells, the SDC of each mode, and Liberty and SPEF for the slow, typical and
  fast corners, each corner written in a session of its own.

Open for the 100 MHz part
~~~~~~~~~~~~~~~~~~~~~~~~~

- The worst hold slack is +0.017 ns at the fast corner, the same one-gate path in every mode, in
  port 0's receive unit (``assembly[20]`` to ``out_word[20]``). The flow's extraction reads it
  about 0.03 ns better than sign-off's, so a later ECO there should be judged on sign-off's
  parasitics.
- The table macro proof covers functional use, where scan enable is now held low by the gate. On
  the scanned netlist a tester could stop BIST and shift out the capture register, and there the
  mutant could be seen. That is not a documented use.
- The timed BIST simulation counts timing-check violations inside the reset windows apart (all
  setup checks at reset assertion and release). It has no Liberty arc for reads through
  A_BIST_CLK, for which the A_CLK read delay stands in.
- The kit's extra DRC rules are not part of a release sign-off, which leaves them out above
  10,000 cells. They ran to the end on the hand-off GDS in run D1, a sign-off drc run without the
  release bars: 863 rules with density, the 179-rule front-end table among them (56 minutes on
  one core), and no marker outside the kit's cells. They are not repeated in every release run.

Release 1.1
-----------

Release 1.1 was the first release with every project check passing, signed off in run S8 (commit
``ee2256d``) with the release bars: 30 checks passed and 4 had nothing to judge. Its layout
was rebuilt byte for byte and signed off again in S9, S10 and S11. The changes from release 1.0:

- Clock gates near a TopMetal1 strap are moved out of the strap's column before global routing,
  which cleared the two long clock-pin tapers of release 1.0.
- The routed hold repair aims at 0.05 ns, since the flow's extraction reads hold about 0.03 ns
  better than sign-off's.
- The mutant with the table macro's BIST read enable stuck at 1 is answered by the table-read
  proof.

=============================  ==================  ==================
item                           1.0 (S7)            1.1 (S8)
=============================  ==================  ==================
setup / hold slack             +0.53 / +0.0001 ns  +0.666 / +0.017 ns
pin tapers over one row        2 (7.98 um)         0 (longest 3.62 um)
core clock insertion / skew    2.577 / 0.425 ns    2.560 / 0.404 ns
surviving mutants proved       1 of 2              2 of 2
=============================  ==================  ==================

Release 1.0
-----------

Release 1.0 was the first layout to pass the whole sign-off with the release bars, in run S7
(commit ``e03ccd1``) on a clean checkout, with 30 checks passed and 4 not applicable. Every project check
passed but the clock wire tapers, where two clock gate outputs left their double-width rule for
5.5 and 8.0 um. Not checked in S7: the kit's extra DRC rules and the typical corner in the timed
BIST simulation.

Building and checking
---------------------

``make ci`` runs the sign-off command's lock, design, bench, coverage and mutant checks, the 100
MHz part's flow through detailed placement, the early sign-off on the placed layout, the layout
check (``flow/check_layout.tcl``) and the equivalence proof of the placed netlist against the RTL
(``make equivalence``). It then does the same for the 111 MHz grade (``make grade-ci``).

=================================  ===============================================================
target                             builds or runs
=================================  ===============================================================
``make place``                     synthesis through detailed placement
``make model``                     the protocol models, outside CI
``make signoff``                   both parts to GDS, their sign-offs, the project's checks of
                                   each layout and the hand-off views, outside CI.
                                   ``SIGNOFF_FLAGS`` passes options such as ``--release``, and a
                                   run of its own with ``--record`` renews ``runs/signoff.csv``.
``make signoff-100mhz``,           each part alone
``make signoff-grade``
``make grade-layout``              the grade
``make views``                     the views of both grades
``make picture``,                  the layout pictures of both parts
``make grade-picture``
``make checks``                    the project's checks alone
``make ir-maps``                   the drop pictures from the last sign-off
``make prescale-proof``,           the mutant proofs and the scan-enable query
``make table-read-proof``,
``make scan-enable-query``
=================================  ===============================================================
