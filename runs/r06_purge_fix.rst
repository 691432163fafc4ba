.. ============================================================================
.. r06_purge_fix.rst      purge lane fix, stronger test-mode trees
.. ============================================================================

=====================================
r06: purge lane fix and test trees
=====================================

A reading of the purge unit against the specification found that both scan
lanes can drop one staged half of a fused pair in the same cycle (review row
W2). The ``purge`` testbench run was extended with that case and failed on
the frozen RTL:

.. code-block:: text

   BENCH FAIL SQE 7942 (sq 9 cid 10c op 01 fuse 2 ns 4) completed twice, with
   05 and then 07 (test purge, core edge 12727)

The main lane now leaves a tag that the partner lane carries in the same
cycle (commit 12a381e), and every testbench run passes.

The first layout of the fixed RTL failed the electrical check, although its
setup and hold were met:

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst u_ring_walker/u_dma_gate/u_cell/SE
        0.3615 ns (at most 0.32), rebuffer3080/A 0.3612 ns (at most 0.32)

The pins are the clock gates' test-enable inputs on the ``test_mode`` tree.
The repair builds that tree while the port is held constant, from INVx1 and
BUFx2 stages, and the routed repair does not time nets under case analysis,
so routed wire took the weakest stages over the limit. In r05 the same tree
had passed with 0.276 ns, which left little room. Every stage of the
``test_mode`` and ``scan_en`` trees is now at least INVx3 or BUFx4 (commit
7745439), which took 12 stages of the first tree and 920 of the second.

The table compares the two layouts.

=============================  ==============  ==============
Figure                         r05             r06
=============================  ==============  ==============
Commit                         455cdd2         84eb910
Synthesized cells              68,378          68,601
Placed cells (sign-off count)  77,931          79,414
Worst slew at SS               0.2756 ns       0.2314 ns
Setup slack, func SS           +26.7 ps        +33.3 ps
Hold slack, worst corner       +6.1 ps         +4.5 ps (func FF)
Router violations              0               0
Power, workload at TT          70.5 mW         70.1 mW
Static IR drop, VDD            0.99%           0.99%
``clk_core`` insertion, skew   326.9, 54.5 ps  316.3, 55.5 ps
Trunk end at SS                131.0 ps        112.1 ps
=============================  ==============  ==============

The whole sign-off run took 82 minutes on 8 cores and ended in
``SIGNOFF PASS sqf: 28 passed``, with frozen, antenna, rebuilt, levels, faults and record not applicable. Its figures replace those of r05 in ``runs/signoff.csv``. The own
checks passed on the layout and rejected their broken inputs, and the placed
database had a setup WNS of -17.5 ps and a TNS of -260 ps at SS with ideal
clocks (``make place-timing``).

As in r05, paths through the SRAMs use their typical-only views with the 10%
derate, the SRAMs' power and IR drop are the specification's figures, the DRC
deck ran on 85 of 425 windows, and the rtl check left 13 of 46,274 compare
points to 20,000 random cycles, which passed. The mutants check caught 27 of
30 and 17 of 20 on this commit, and later tests raised that (doc/testbench.rst).

``make signoff`` was then run on commit 5d85d97, which adds the tests for the
mutant survivors to this layout's RTL and flow. From an emptied build folder
it rebuilt the block to GDS, wrote the hand-off views and pictures, and ran
the whole sign-off and the own checks in 55 minutes. The sign-off ended in
``SIGNOFF PASS sqf: 29 passed``, with the record check comparing every figure
to r06 within its 2%, the mutants check catching 29 of 30 and 20 of 20, and
coverage at 99.1% of lines and 98.2% of branches. The layout was the same as
that of r06, figure for figure, and every own check passed.
