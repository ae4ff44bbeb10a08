First synthesis and the bucket count
====================================

We synthesized the complete RTL at the slow corner (1.08 V, 125 C) with the flow's
synthesis script, register keep policy on and clock gates kept, and counted the
cells of the netlist. The count includes the 96 pads and nine macros. Logic cells
leave out pads, macros, buffers and ties, as the size check counts them.

===============  ========  ===========  ======  ===========  ======================================
TOKEN_BUCKETS    cells     logic cells  flops   clock gates  run
===============  ========  ===========  ======  ===========  ======================================
4 (planned)      36,739    34,250       11,464  709          first synthesis of the full RTL
2                35,555    33,538       11,316  709          the same RTL with two buckets per port
===============  ========  ===========  ======  ===========  ======================================

Each bucket costs about 90 logic cells per port, so no legal value (2 to 8) reaches
the planned 32,000 logic cells. We set TOKEN_BUCKETS to 2, the value nearest the plan.
The count stays below the ceiling of 64,000 cells in the limits.

Where the cells go
------------------

A run that kept the unit hierarchy (four buckets) gave the split below. The queue
manager's two link lists of 256 entries and the four 16-word receive FIFOs hold
most of the flops. The FIFOs were added by the second review of the plan (5-N-char
packets overran the receive unit), and the packet link list replaced the 32-deep
head FIFOs for the same review (credited packets could be lost at the page cap), so
the plan's estimate of 32,000 predates about 3,400 of these flops.

===============  ======  =========
unit             cells   registers
===============  ======  =========
sfr_queue        11,263  4,419
sfr_port_rx x4   17,520  4,796
sfr_port_tx x4    3,472    672
sfr_regs          2,310    453
sfr_mbist         1,197    271
sfr_buffer        1,016    295
sfr_health          962    189
sfr_route           627    168
sfr_spi             321     98
===============  ======  =========
