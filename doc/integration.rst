.. ============================================================================
.. integration.rst        notes for placing sqf in the controller
.. ============================================================================

=====================
sqf integration notes
=====================

1. Views
========

``make handoff`` writes the views below into ``build/handoff``. Each is built
from the committed files and the installed kit, and none is committed.

==================  ==========================================================
View                Contents
==================  ==========================================================
GDS                 the routed block, with the SRAMs as abstracts
LEF                 the block's abstract, supply pins on M9
Liberty             one timing view per corner (slow, fast), each written in a
                    session of its own and from constraints without a driving
                    cell, so that the fast view keeps the fast clock-to-output
Netlist             the routed netlist, with the scan chains stitched
SPEF                extracted parasitics per corner
SDC                 ``constraints/func.sdc`` and ``constraints/shift.sdc``
Macro map           section 3.2 of the specification
Pin order           ``flow/pins.tcl``
==================  ==========================================================

The routed netlist instantiates only ``fakeram_256x64`` and
``fakeram7_64x256``, the shapes of the release. ``make release-check`` holds it
to that.

2. Clocks and Resets
====================

``clk_core`` (900 MHz) and ``clk_db`` (500 MHz, asynchronous) enter at the
south-west corner, next to ``rst_core_n`` and ``rst_db_n``. The block derives
``clk_cfg`` itself, and the AXI4-Lite master must run on ``clk_core`` and use
``cfg_phase`` to find the config edges (interface description, section 2.1).

The core clock's insertion delay inside the block is at most 350 ps and the
config clock's at most 420 ps at the slow corner. The port budgets of the
specification's limits count from the mean clock arrival at the port
registers, so the top level must deliver ``clk_core`` to the pin with the
latency that its own budget assumes.

Both resets are asynchronous at the pins and must stay low for at least four
``clk_db`` cycles, so that each domain and the doorbell FIFO see them. The host
DMA and the back end must share ``rst_core_n``, because tags and commands in
flight are lost with it on both sides.

3. Supply
=========

VDD and VSS have their block pins on M9, which carries supply only with M8.
The static IR drop inside the block was within 1.1% per rail at the
specification's SRAM power, and the top level's own drop adds to it, so the
2% of the limits is shared between the levels.

4. Test
=======

``test_mode`` and ``scan_en`` are 0 in function mode. In shift mode both are
1, ``clk_core`` and ``clk_db`` run at up to 100 MHz, and the block shifts
through 16 chains (``scan_in`` and ``scan_out``, chain 15 on ``clk_db``). The
chains are stitched by location in the layout, and the scan flops of ASAP7 have
an inverting output, so a pattern leaves a chain inverted once per flop. The
chain lengths are written to ``scan_chains.txt`` in the flow's results.
