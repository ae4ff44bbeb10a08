yreka-sfr design review
=======================

The plan was reviewed before any design work against the requirements alone,
and a finding was taken only with a concrete failing case. A second review of
the settled interface and micro-architecture followed the same rules, and the
protocol models added their own counterexamples. The plan and the interface
carry every fix below.

The last column names the check that holds each fix, a bench run (by its
``test=`` plusarg), a property of the link protocol model or the queue pipeline
model, or a flow run, and its result. Bench, timing, layout and project check
results are those of the whole sign-off run S9 on a clean checkout, which
signed off the release 1.1 layout and the ECO layout of release 1.2 alike, and
model results those of ``make model`` as recorded in the model notes. The
rows E1 to E3 are the review of the release 1.2 plan, the scan-enable
qualifier made as an ECO. The rows G1 to G5 are the review of the release 1.3
plan, the 111 MHz speed grade, and their results are those of run S11 and of
the project's checks on the same layout. The rows M1 to M6 are the review of
the release 1.4 plan, spare cells and a metal-only change, and their results
are those of run Q1, the sign-off of the layout with spare cells and of the
change on a clean checkout, with the project's checks on both layouts. The rows N1 to N6
are defects that a simulation of the chip from its pins found after release
1.4. Release 1.5 mends them in the RTL, and their results are those of run
S15, the release sign-off of both layouts. The rows N7 and N8 were found in
release 1.5 and are mended in release 1.6, with the results of run S16.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 32 18

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by, result
   * - O1
     - Input 0 sends a 17-word packet to output 2 in pages 10 and 11. After its
       first word, input 1 queues a one-word packet into page 20, so the single
       link of page 10 points to page 20. Linking page 11 then either loses the
       second packet and leaks its page, or sends it as word 16 of the first.
     - high
     - The page link list chains only the pages of one packet and the free
       list. A separate packet link list, indexed by head page, chains the
       packets of each output queue.
     - queue pipeline model (ownership, order), ``test=mixed`` with this
       interleaving
       (result: passed: model (no violation), bench in S9)
   * - O2
     - With one-word packets both ways, every 8 words need one FCT in the
       other direction, so each direction carries 33 N-chars per 8 words
       (8.25 cycles a word). The figure counted FCTs as traffic and showed 8.0.
     - high
     - EOP and EEP twins that carry an FCT, lone FCTs only by the FCT rules,
       and a throughput figure that counts packet N-chars alone.
     - ``test=workload`` (``cycles_per_word``)
       (result: passed in S9: 8.000 cycles a word)
   * - O3
     - Six sources on a port with four fixed buckets leave two sources
       unmeasured, or make a well-behaved source share a babbling one's bucket
       and be quarantined with it.
     - medium
     - Buckets keyed by source, with rate and depth per port. The keying was
       replaced by register assignment (second review 5).
     - ``test=policer`` with more sources than buckets, one of them babbling
       (result: passed in S9)
   * - O4
     - A packet of five N-chars takes two slots (16 cycles) for 10 cycles on
       the line, 62.5% of line rate.
     - medium
     - None within a fully booked bus. The interface states the rate of every
       length, and flow control throttles the link controller without loss.
     - ``test=odd_length``
       (result: passed in S9)
   * - O5
     - BIST started during traffic changes A_BIST_EN in cycles that carry a bus
       access, which the macro forbids. Words already credited arrive and are
       linked into pages that BIST overwrites. March C- leaves zeros, which a
       plain code reads as valid data and as an empty routing entry.
     - high
     - Start refused unless every port is out of service and every queue is
       empty, enables low one cycle each side of an A_BIST_EN change, arrivals
       dropped and counted, check bits stored inverted, free list and queues
       rebuilt, table invalid until rewritten, links restarted.
     - ``test=bist``, in traffic and after quiescing
       (result: passed in S9, and on the routed netlist with and without delays)
   * - L1
     - After rst_n_i in mid-traffic the link controller still counts up to 32
       words outstanding while the switch starts at zero. The transmit side
       deadlocks, or the switch grants 32 more words and one-word packets find
       no page.
     - high
     - RESTART after every reset and on each return to service (BIST runs
       only with every port out of service, so each link is restarted when
       its port comes back), each link down until LINK_UP answers, both
       credit counts from zero.
     - ``test=reset`` with a link partner that keeps its state through the
       reset, link protocol model
       (result: passed in S9 and in the model)
   * - L3
     - A_DOUT of every macro has read arcs from A_CLK only and A_BIST_EN has
       none, so case analysis on A_BIST_EN changes no path. A BIST read through
       A_BIST_CLK is untimed and, in a timed simulation, unannotated.
     - medium
     - A_BIST_CLK on the leaf net of A_CLK in every wrapper, case analysis on
       u_mbist ``active`` in mode bist, and the unannotated BIST read path
       stated in the log of the netlist BIST simulation.
     - sign-off timing in mode bist, ``test=bist`` on the routed netlist
       (result: passed in S9: bist mode timed at every corner; timed netlist BIST passes at both corners, with the A_CLK read delay standing in for the unannotated BIST read)
   * - L4
     - A corrected single error in a routing entry is never written back, so a
       second upset in the same entry years later is uncorrectable.
     - medium
     - A scrubber in free lookup slots writes back corrected entries and counts
       single and double errors. An SPI write wins over a pending write-back.
     - ``test=ecc`` (a single error injected and read back scrubbed)
       (result: passed in S9)
   * - B1
     - The limits record insertion delay and skew over one level's registers,
       not from the pad over every register and macro pin, so a tree of 3.9 ns
       and 0.8 ns could pass.
     - high
     - No change to the limits. The project's clock script, run by make
       signoff, measures both from clk_core_i over every register and macro
       clock pin and fails above 3.5 ns or 0.6 ns.
     - clock insertion and skew script of make signoff
       (result: passed in S9: insertion at most 2.6 ns, skew at most 0.45 ns)
   * - B2
     - East-west trunk branches on TopMetal1 along the spine would cross about
       20 vertical TopMetal1 straps.
     - high
     - TopMetal1 only for the vertical trunk and risers in strap gaps, and
       double-width Metal5 branches in reserved spine tracks.
     - layer and floorplan check, routing DRC and LVS of the first full layout
       (result: passed in S9: DRC 0, LVS clean, no signal above Metal5)
   * - B3
     - The VSS pad offers no TopMetal2 at its core edge, so a TopMetal2 feed
       lands on nothing and the VSS grid has no pad. The east-middle VDD pad
       carries about 25 mA at 1.25 times the power, well above the average
       share.
     - medium
     - Each pad joins on the layers it offers, VSS on TopMetal1 through sized
       TopVia2 arrays, the landings named as supply sources, each feed sized
       from its own pad's share.
     - placement (unconnected supply check), sign-off grid and IR, EM script
       (result: passed in S9: grid, IR and EM)
   * - B4
     - The cell ceiling of 64,000 lets 96,000 cells pass the size check, and
       TopMetal1 admits signal routing.
     - medium
     - No change to the ceiling, which is twice the estimate because synthesis
       settings alone move the count by half. The planned 32,000 cells are
       reported against the first synthesis, with TOKEN_BUCKETS set to come
       nearest. Any non-clock net above Metal5 fails the layer check.
     - synthesis record in runs, layer and floorplan check
       (result: passed: 35,877 cells at first synthesis (runs, synthesis record); layer check in S9)
   * - B5
     - The ring needs about 2,290 um a side before the seal ring, and a core
       at 52% is about 1.8 mm, so a 1.9 mm core broke the rule that the die is
       the larger of the two needs.
     - medium
     - Both needs derived in the plan (section Floorplan) and the larger
       taken. With the settled state the core need sets the die.
     - utilization figure of the layer and floorplan check at RTL freeze
       (result: passed at RTL freeze (run P3); utilization 51.9% routed in S9)
   * - second review 1
     - A link controller with credit sends 5-N-char packets back to back. Each
       takes two write slots (16 cycles) but arrives in 10, so the receive
       unit has no room for a word that was already credited.
     - high
     - 16-word receive FIFO, credit window of 16 words, and credit returned
       only for words that have left the FIFO.
     - ``test=odd_length`` (no loss, no credit error), link protocol model (no
       credited word lost)
       (result: passed in S9 and in the model)
   * - second review 2
     - An output without credit fills its 32-entry head FIFO with one-word
       packets, and the next credited packet for it has no entry and is lost.
       A long packet at the head is stopped by the page cap in mid-packet, so
       its output waits on a packet that cannot finish.
     - high
     - Packet link list in place of the head FIFO, page cap applied only at
       admission, and a page reserved for every credited word.
     - queue pipeline model (deadlock, ownership), ``test=mixed``
       (result: passed in S9 and in the model)
   * - second review 3
     - Both ends of a link have used their credit while sending long packets.
       Each holds its FCT for the next end of packet, which it cannot send
       without credit, so neither side ever gets credit.
     - high
     - A pending FCT is sent alone when the sender has no word ready or no
       credit, and after 8 words without an end marker.
     - link protocol model (deadlock), ``test=link``
       (result: passed in S9 and in the model)
   * - second review 4
     - The switch is reset while a packet arrives. After LINK_UP the link
       controller goes on with that packet's cargo, which the switch takes as
       a new header, and the switch's half-sent packet is joined to the next
       one at the controller.
     - high
     - RESTART makes the link controller end open packets both ways, and the
       first data N-char after LINK_UP starts a packet.
     - ``test=reset`` in mid-packet, link protocol model
       (result: passed in S9 and in the model)
   * - second review 5
     - With every bucket held by an active source below full, a new source
       finds no full bucket to take, and the plan gives no rule for it.
     - medium
     - Buckets assigned to sources by register (BUCKET_SRC). With the policer
       on, packets from a source without a bucket are dropped and counted, so
       a policed port admits TOKEN_BUCKETS sources.
     - ``test=policer``
       (result: passed in S9)
   * - second review 6
     - Mode scan set scan_en_i by case analysis, so only shift paths were
       timed. Capture paths, the SPI to core crossings included, were timed in
       no mode.
     - medium
     - Mode scan sets no case on scan_en_i, so shift and capture are both
       timed at 40 ns.
     - sign-off timing in mode scan
       (result: passed in S9)
   * - protocol model 1
     - Input 0 has written the first word of a packet to output 0. A long
       packet of input 1 queued behind it takes every free page, so input 0
       is never granted credit and output 0 stops (about 3,800 words at full
       size).
     - high
     - Free pages less reservations must be at least 8 for an input writing
       its output's first packet and at least 16 for every other input.
     - queue pipeline model (deadlock), ``test=mixed`` (a 4,100-word packet
       held by credit behind a stopped 300-word one, both delivered)
       (result: passed in S9 and in the model)
   * - protocol model 2
     - The partner's lane drops and comes back before the switch's RESTART,
       or while an FCT is on the wire. Its own LINK_UP and the answer to
       RESTART arrive in turn, and a word comes without credit.
     - high
     - The partner sends LINK_UP only to answer RESTART. The switch keeps a
       quiet time of 128 core cycles before every RESTART, and a LINK_UP while
       up is a code error.
     - link protocol model (credit never negative), ``test=link`` (quiet
       time, RESTART answered with LINK_DOWN, LINK_UP while up, FCT lost
       across a lane loss)
       (result: passed in S9 and in the model)
   * - release 1.2 review E1
     - The layout check follows the scan_en pad's net through buffers,
       inverters and lockup latches alone. With the new AND gate every scan
       flop and clock gate reads as not reached, and the check that make
       signoff runs fails.
     - medium
     - The ECO's copy of the check (a patch in ``eco/``) passes through the
       gate, found by its instance name, and fails unless the gate's other
       input is on the test_mode pad's net.
     - the layout check on the ECO layout in make signoff (result: the
       release check fails on the ECO layout and the patched one passes in
       S9; the patched check fails on the release layout and on a test layout
       with the other input on the rst_n pad's net)
   * - release 1.2 review E2
     - The table-read proof's miter drives the route unit's scan enable and
       has no test_mode. Freed, scan enable loads the capture register one
       cycle after a BIST write, and the assertion fails.
     - medium
     - The proof stays as in release 1.1, and a structural query on the
       patched chip top shows that the core's scan enable is the AND of the
       scan_en_i and test_mode_i pad outputs.
     - ``make scan-enable-query`` (result: passed on the patched top in S9,
       failed on the release 1.1 top)
   * - release 1.2 review E3
     - The scan_en pad lies between the link 3 pads, and the 60 um strip in
       front of them is region port3, closed to cells outside it, so the
       gate legalized alone would fail or stay illegal.
     - low
     - The ECO script adds the gate to region port3 before it legalizes it.
     - sign-off placement and frozen placement of the ECO (result: passed in
       S9; the gate did not move in legalization, and no other cell moved)
   * - release 1.3 review G1
     - The plan let a macro's clock pin lead its capture flops by what the
       macro inputs' setup leaves, several nanoseconds at 9 ns. The clock
       script measures skew over register and macro pins alike, so a lead of
       0.7 ns fails the 0.6 ns limit with a perfect tree, and a lead over about
       1.7 ns breaks hold at the routing table's capture flops (DOUT at 1.80 ns
       at the fast corner).
     - medium
     - No lead is counted on, for setup or for hold cells. The capture flops
       are clocked behind their bank's clock gate (u_capture_gate), so they
       cannot share the ungated leaf net of the macro's clock pin. The macro
       pin and its capture gate hang on the same tree, and the 0.6 ns skew
       limit over register and macro pins bounds any lead. A capture flop
       further than 45 um from its DOUT pin is moved beside it before
       legalization.
     - clock script (``checks/clock_tree.tcl``, skew over register and macro
       pins), sign-off slack on the grade
       (result: passed in S11; skew 0.491 ns at most at the slow corner, read
       capture setup +0.323 ns; in S10 the macro clock pins stood 0.27 to
       0.41 ns ahead of their capture flops; the capture flops behind the bank's clock gate do not
       share the macro's leaf net, which would take an RTL change)
   * - release 1.3 review G2
     - 84% of the supply EM budget at 100 MHz comes to about 93% at 9 ns before
       upsizing, which lands in the densest cells. Taken at 1.25 times, as the
       plan could be read, it would be 117%.
     - medium
     - IR at 1.25 times and supply EM at 1 times the grade's own peak workload,
       the workload run at 9 ns. Where an EM figure passed 90% of its budget
       (98% on a VDD rail east of banks 1 and 3 in S10), the grade's grid adds
       a companion TopMetal1 strap of the other net beside each strap of that
       column (``strap_companions`` in the grade's settings), so that a rail
       there meets a strap of its net every 40 or 60 um, not 100.
     - ``checks/supply_em.tcl`` on the grade's layout at the grade's workload,
       ``checks/ir_drop.py``
       (result: passed in S11; IR 0.41% on both rails at 1.25 times, EM 71%
       of its budget on VDD and 83% on VSS at the workload; S10, without the
       companions, read 98% and 73%)
   * - release 1.3 review G3
     - 7.40 ns with 5% OCV is 7.77 ns, which leaves 0.6 ns of the 9 ns cycle,
       not 0.7 ns, and the read delay rises with the A_CLK slew (7.44 ns at
       0.6 ns).
     - low
     - 0.6 ns in the plan, and at most 0.2 ns of slew at every macro clock pin
       at the slow corner. The tree builder's clusters are at most 150 um
       across, and a leaf net that still reaches round a macro pair is parted
       by side after the tree is built.
     - clock script's macro clock-pin slew at the slow corner, at most 0.2 ns
       (result: passed in S11; 0.134 ns at most, and no leaf net round a macro
       pair)
   * - release 1.3 review G4
     - The scan budget lets the tester change link inputs at the clock pad's
       edge, so about 2 ns of hold cells sit on the D pins that func times
       against the 18 ns port period, and about 0.6 ns of the 3 ns is left.
     - low
     - No change to the flow. Hold repair adds delay cells only up to its
       margin, so the link inputs carry what scan mode needs and no more, and
       the grade's sign-off measures what is left in func.
     - sign-off slack in func and scan on the link input D pins
       (result: passed in S11; +0.177 ns func setup at the slow corner, the
       grade's worst in func behind scan mode's reset bound at +0.156 ns, and
       +0.038 ns scan hold at the fast corner)
   * - release 1.3 review G5
     - Without the Q-only scan flop the grade has about 3,000 um2, 0.1% of the
       core, for upsizing inside 52%.
     - low
     - The scan stage puts sg13g2_sdfrbpq_1 (63.5 um2 against 68.9 um2)
       wherever a flop's Q_N drives nothing. The flop map, like the tree
       clustering, stands in the grade's own files, which release 1.1's
       scripts read only through GRADE_SETTINGS, so that release 1.1 rebuilds
       byte for byte.
     - the layout check's utilization on the placed and routed grade, sign-off
       LVS and gate simulations of the grade, DEF comparison of release 1.1's
       rebuild
       (result: passed in S11; 8,453 of 11,396 scan flops Q-only, 50.1%
       placed and 51.0% routed, release 1.1's and the ECO's DEF the same as
       S9's byte for byte)
   * - release 1.4 review M1
     - With SCD and SCE tied low, about 100 spare flops are on no chain: the
       layout check fails on chain membership and on scan enable at every SCE
       pin, and a spare flop put into service could not be loaded or observed.
     - high
     - The spare flops are made before the stitch, which puts them on the
       chains like every other scan flop. SCE takes the qualified scan enable,
       D is tied low and RESET_B high, and they hang on the clock tree.
     - layout check, chain lengths and scan shift on the base and the change
       (result: passed in Q1; 11,498 scan flops on 16 chains of 718 or 719,
       102 of them spares)
   * - release 1.4 review M2
     - A joined quarantine_any net runs 1.2 to 1.6 mm and uses Metal5 and
       Via4. Rerouting whole nets, as the release 1.2 ECO does, moves those
       shapes, and a new via onto an old Metal5 run would change Via4 unseen
       if Via4 were not frozen.
     - high
     - Only new branches are routed, from each spare pin to the nearest Metal1
       to Metal4 piece of its net, on a scratch copy in which every other wire
       is fixed metal. The new wiring is written back behind each joined net's
       old wire data, and the script stops on any other change. Via4 is among
       the frozen layers.
     - sign-off frozen (base layers and the layers from Metal5 up) and the
       layer-by-layer comparison of the two GDS (result: passed in Q1; only
       Metal1 to Metal4, Via1 to Via3 and the fill of Metal2 to Metal4
       differ)
   * - release 1.4 review M3
     - reg_rdata loads 0 on a write, so the term without NOT access_write
       loads 1 on a write to STATUS with a flag set, and the term has 13 to 14
       inputs, not six to eight gates.
     - medium
     - NOT access_write is in the term, and its gates come from the
       synthesized netlist's own register nets, twelve gates of one cluster.
     - sign-off equiv and rtl on the change, and the new bench case
       (result: passed in Q1)
   * - release 1.4 review M4
     - A metal-only change may add no diode, and a long branch on Metal3 into
       small gate inputs breaks the antenna ratio.
     - medium
     - Four spare diodes in each cluster. The branch route checks each routed
       net and joins a spare diode to any net over the limit.
     - sign-off antenna on the change (result: passed in Q1; no diode needed,
       the worst branch 176 against 200 on Metal4 at the rx3 flag's spare pin)
   * - release 1.4 review M5
     - The tie repair after placement disconnects every load of a tie net that
       is not don't-touch, and a don't-touch spare gate refuses it (ODB-0370);
       the change script meets the same refusal.
     - medium
     - Tie cells, tie nets and spare gates are don't-touch, at most eight
       loads to a tie net. The change releases don't-touch on exactly the
       twelve gates it uses and the six tie nets they leave.
     - the base's flow run and sign-off electrical on the base and the change
       (result: passed in Q1; fanout 8 at most on every net)
   * - release 1.4, found by sign-off equiv
     - The first trial of the change failed sign-off's equivalence on
       reg_rdata[11]: in a state where a decode and a table read's answer
       meet, the RTL loads the table answer and the term loaded 1. No run
       reaches that state, since a request is decoded only while no table
       access waits, but the proof compares next states from every state.
     - medium
     - The term also holds NOT (table_wait AND table_done), by one more nand2
       and the cluster's and2.
     - sign-off equiv on the change (result: passed on the second trial and
       in Q1)

   * - release 1.5 finding N1
     - A packet dropped at its first word (no route, quarantine, no bucket)
       with its N-chars back to back: the N-char taken in the cycle of the
       drop was counted as held, could complete a word into the buffer, or
       wrote a 5-N-char packet's end word into another packet's page. Credit
       was lost for good, the held count went below zero, or a page was
       handed out twice.
     - high
     - The receive unit drops the N-char that meets the drop with the packet.
     - bench run drop_credit, and the fault that takes the mend back (result:
       passed in S15; the fault failed the run)
   * - release 1.5 finding N2
     - One-data-N-char runts back to back start a packet every 4 core cycles
       and a lookup answers in up to 6, so a runt's answer with a one-bit tag
       was taken by the next packet, which left on the runt's port.
     - high
     - A two-bit lookup tag that steps at each packet. An answer comes at most
       two packet starts after its lookup, so it is told apart from the next
       three.
     - bench run runt_route, and the fault with a one-bit tag (result: passed
       in S15; the fault failed the run)
   * - release 1.5 finding N3
     - rst_n_i low for a few SCK periods in the middle of a frame with CS_N
       held low: the SPI logic left reset when rst_n_i rose, between two SCK
       edges, and took the frame's tail as a new access (RATE(0) written).
     - high
     - The SPI logic leaves reset only after CS_N has been high, by a flag
       that rst_n_i clears and CS_N high sets at its asynchronous pins, so its
       release always comes with CS_N falling, while SCK is stopped.
     - bench run spi_reset_frame, the fault that releases at rst_n_i, and
       sign-off crossings (result: passed in S15; the fault failed the run)
   * - release 1.5 finding N4
     - BIST_DROPS counted fewer words than arrived: data N-chars with no end
       marker after them put the word phase out of step, and a word that
       started while another waited for the count slot was lost.
     - medium
     - The phase restarts at LINK_UP and LINK_DOWN as at an end marker, and a
       counter holds the words that wait for the slot.
     - bench run bist_drops, and the fault that restarts the phase at end
       markers alone (result: passed in S15; the fault failed the run)
   * - release 1.5 finding N5
     - A scrub write-back pending when BIST starts was written after BIST over
       the all-zero row, so one entry routed by its old port set while every
       other read invalid.
     - medium
     - The route unit drops the pending write-back and the scrub reads in
       flight when BIST holds it.
     - the route unit's bench (``make route-bench``, in CI), which raises the
       hold at 30 edges round a scrub, 14 of them inside the window, and
       fails on the earlier unit; bench run scrub_bist checks the outcome at
       the pins, where BIST cannot start inside the window (result: passed
       in S15)
   * - release 1.5 finding N6
     - The table macro's controls were reset by rst_n_i at once, so a reset
       inside the macro's setup window before a write edge made that write
       undefined, possibly on another row.
     - medium
     - The controls take no reset, so rst_n_i changes them only at clock
       edges. Their inputs are held off the reset by row N7.
     - the route unit's bench, which pulses the core reset at six points of
       the period in 24 macro accesses and fails on any pin change between
       clock edges (the earlier unit moved them 81 times); bench run
       table_reset checks the outcome at the pins (result: passed in S15)
   * - release 1.6 finding N7
     - The inputs of the table macro's control registers followed the slot
       choice, which the core reset changed between clock edges. A reset
       0.05 to 0.2 ns before the edge that took a write into them fell in
       their setup window, so the macro could write a mix of the old and new
       address and data into another row, with valid check bits.
     - high
     - The slot's access is registered once more in flops without reset, and
       the controls' enables take it only while slot_enable is set, which the
       core reset clears at once and holds over the next edge. An access that
       a reset edge upset is never enabled, and a reset edge at the next edge
       only decides whether an intact access goes ahead. A lookup is answered
       from the cycle of the check, so its latency is unchanged.
     - the route unit's bench, which lets the core reset fall 0.05 to 1.00 ns
       before four edges around a register write and a scrub write-back and
       fails where the macro's address or data would differ while a write can
       be taken (the earlier unit at all 40 such edges); the chip bench for
       latency and routing (result: passed in S16)
   * - release 1.6 finding N8
     - The SPI release flag (u_spi_release) was on no scan chain, although
       scan is full with 16 chains.
     - medium
     - The scan stage joins the flops that the RTL instantiates as scan cells
       to the scan enable, and the stitcher chains them with the rest.
     - the scan-shift check, which first fails on any flop of the netlist
       that is on no chain (it fails on S15's netlist, one flop off), then
       shifts a pattern through every chain (result: passed in S16)
