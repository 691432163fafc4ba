.. ============================================================================
.. r01_first_placement.rst   first placement of the full-size RTL
.. ============================================================================

==================================
r01: first placement of the block
==================================

The first full-size RTL (commit 6d47320) was synthesized at the slow corner
and placed on the designed floorplan with ideal clocks, 4 threads.

The run gave the figures below.

==========================  ==========================
Item                        Value
==========================  ==========================
Synthesized cells           94,310 (19,400 registers)
Cell area, macros           13,431 um2, 10,438 um2
Core at 54%                 257.4 x 171.7 um
Placed cells                108,570 with buffers and taps
Utilization after placing   59.8%
WNS, TNS after global       -127.8 ps, -35,671 ps
WNS, TNS after detailed     -119.0 ps, -29,595 ps
Global placement overflow   0.0988
==========================  ==========================

The block came out at almost twice the planned 50,000 cells, so the core grew
from the planned 224 x 149 um. Synthesis by unit put most of the excess in
two places: the 512 x 3 tag-state array with twelve write ports (26.6k cells
in the context table) and the 128-entry ready queue (23.4k cells in
dispatch). ``RANGE_LOCKS`` alone moves the count by about 4,000 cells from 16
to 8, so it cannot bring the block near 50,000.

The worst placed path starts at ``be_cmd_ready`` (555 ps outside) and ends in
``u_dispatch/s_sq_q``, because the ready input fed the staging read enable
directly. Synthesis also estimated a 252 ps miss from the core reset
synchronizer to ``axi_wready``, which the reset gated combinationally on a
``clk_cfg`` output.

The next RTL round shrinks the ready queue to 32 commands, funnels the rare
tag-state changes through fewer ports, registers every port path and moves the
AXI output forcing onto registers. The floorplan check passed at the
floorplan (6 of 6) and after placement (17 of 17), equivalence of the placed
netlist with the RTL was proved, and the early sign-off run passed lock,
placement, constrained, exceptions and sdc in both modes.
