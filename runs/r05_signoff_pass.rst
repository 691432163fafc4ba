.. ============================================================================
.. r05_signoff_pass.rst   first whole sign-off run that passes
.. ============================================================================

================================
r05: whole sign-off run passes
================================

The layout of commit 455cdd2 (``RANGE_LOCKS`` 8, RTL frozen at d1abf27, 68,378
synthesized cells) was built from a clean build folder with ``make gds`` on 6
threads in 7.8 minutes and judged by the whole sign-off run on 6 cores, which
took 100 minutes. The run ended in ``SIGNOFF PASS sqf: 28 passed``, with
frozen, antenna, rebuilt, levels, faults and record not applicable. Its
figures were written to ``runs/signoff.csv``.

Against run r03 the layout differs in four ways: ``RANGE_LOCKS`` of 8, the
tag-state array as a packed vector, buffer trees on the ``test_mode`` and
``scan_en`` nets with port buffers on the scan outputs, and scan chains
re-ordered by clock leaf after the tree (leaf changes from 9,481 to 1,685).
Hold is repaired once more on the extracted routed wires with a 2 ps margin.

The main figures of r03 and r05 are compared below.

=============================  ==============  ==============
Figure                         r03             r05
=============================  ==============  ==============
Synthesized cells              72,252          68,378
Placed cells (sign-off count)  not read        77,931
Core area                      38,873 um2      37,499 um2
Utilization (sign-off count)   not read        59.6%
Setup slack, func SS           +39.9 ps        +26.7 ps
Hold slack, worst corner       -1.3 ps         +6.1 ps (func FF)
Router violations              3               0
Power, workload at TT          70.8 mW         70.5 mW
Static IR drop, VDD            1.11%           0.99%
Mutants caught, all / control  20/30, 15/20    27/30, 17/20
Coverage, lines / branches     not read        98.7% / 98.0%
=============================  ==============  ==============

The report's lines for the closest items are listed below.

.. code-block:: text

   setup/func/SS    0.026689 ns, cpl_ready to u_completion/completion_free[5]$_SDFF_PP1_/D
   hold/func/FF     0.006062 ns (worst of every mode and corner)
   slew/func/SS     0 pins over; worst u_dispatch/g_held[4].u_gate/u_cell/SE 0.2756 ns (at most 0.32)
   port_skew/func/SS/clk_core  0.014909 ns (at most 0.05555)
   drop/VDD         0.99271 % (at most 2), 6.95 mV at u_context_table/u_bank0_hi/u_ram
   rtl              not a full proof: 14 of 46274 compare points rest on 20000 random cycles
   drc              the deck ran on 85 of the die's 425 windows

The project's own checks passed on the same layout (``make own-checks``), and
each rejected its broken input (``make own-checks-bad``). The clock check
gave an insertion delay of 326.9 ps and a skew of 54.5 ps for ``clk_core`` at
SS, 336.8 ps for ``clk_cfg``, SRAM clock pins at most 35.9 ps ahead of the
register mean, and 6.2% SLVT cells. The trunk ends at 131.0 ps at SS, over its
70 ps budget, and the tree below it takes 196 ps of its 260.

Three things in the run are estimates or samples. Paths through the SRAMs use
their typical-only timing views with the 10% derate, the SRAMs' power and IR
drop are the specification's figures, and the DRC deck ran on a sample of 85
of 425 windows. The rtl check left 14 of 46,274 compare points (the dispatch
unit's held-list free bits) to 20,000 random cycles, which passed.

The worst slew at the clock gates' test-enable pins, 0.276 ns against 0.32,
left little room. Run r06 showed that a different placement takes this net
over the limit.
