Runs
====

Every run that decided something, on the full design, in the order they were made. Timing
is at the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns setup uncertainty; before
the clock tree the clocks are ideal. Utilization is cell and macro area over the core less
the keep-out. A dash means the stage did not produce the figure.

=====  ==============================  =================  =======  =======  =======  ========  =====  =============  =======
run    change                          stage reached      WNS ns   TNS ns   hold ns  overflow  DRC    area (util.)   record
=====  ==============================  =================  =======  =======  =======  ========  =====  =============  =======
P1     first placement, not timing     detailed place     -4.29    -294     -        135% *    -      -              [1]
       driven
P2     timing-driven placement         detailed place     -1.98    -16.6    -0.50    0.094     -      50.9%          [1]
P3     scan heads false in func mode,  detailed place     +1.45    0.00     -0.50    0.094     -      50.9%          [1]
       no chain starts on SPI flop
=====  ==============================  =================  =======  =======  =======  ========  =====  =============  =======

\* For P1 the figure is the worst global-route demand (the placer's overflow was not kept).

[1] `First placement of the full design`_ below.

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
