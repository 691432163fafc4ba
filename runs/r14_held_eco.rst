.. ============================================================================
.. r14_held_eco.rst       functional ECO of release 1.2
.. ============================================================================

===================================================
r14: ECO of release 1.2, held commands not passed
===================================================

1. Failing cases on release 1.1
===============================

Release 1.1 has the RTL of release 1.0. The directed sequences of the new
bench run ``progress`` (testbench description, section 3) were run on that
RTL first, in the project's simulator, with the bench's forward-progress
bound of 413 cycles (retire delay 40, eight locks). Case 1 (a read held on
the lock of one range while 24 pairs follow one another on it) and Case 2 (a
read over two ranges, with a stream of 24 pairs on each) starve the read,
and the held-list age sequence dispatches a stale entry a second time. The
lines below are those of the run before the review's sequences were added
to it, with the reference model of release 1.0; the testbench description,
section 3.3, gives the present run's lines.

.. code-block:: text

   PROGRESS forward progress: SQ 40 CID 0128 tag not yet shown (SQE 9 (sq 40 cid 128 op 02 fuse 0 ns 3)) accepted at edge 1239 still in the block after 414 cycles, bound 413 (core edge 1653)
   PROGRESS held command passed: pair SQ 42 CID 012b accepted at edge 1262 offered before SQ 40 CID 0128 accepted at edge 1239, waiting 41 cycles (core edge 1280)
   PROGRESS forward progress: SQ 40 CID 0129 tag not yet shown (SQE 500 (sq 40 cid 129 op 02 fuse 0 ns 3)) accepted at edge 2456 still in the block after 414 cycles, bound 413 (core edge 2870)
   PROGRESS held command passed: pair SQ 45 CID 012e accepted at edge 2478 offered before SQ 40 CID 0129 accepted at edge 2456, waiting 61 cycles (core edge 2517)
   progress: 2 commands over their bound, 85 passed by later pairs
   ERROR: rtl/sqf_staging.sv:214: free staging slot released again
   BENCH FAIL back end given tag 5, which it still holds (test progress, core edge 10912)

The pipeline model found the same starvation under the rule of release 1.0
at its smallest size (``HELD_FORWARD`` = 0: "held command passed by a later
overlapping pair", 366,316 states), and passes the new rule (1,166,070
states in 125 s). The protocol-model description, section 4, gives the
counterexample and what the model leaves out.

2. Review of the change
=======================

The changed sections and the RTL diff went to a review that had no part in
them. It found two faults in the first form of the change, each with a
failing sequence that the ``progress`` run now holds: a pair on a range of
its own passed round after round by a stream of its namespace (F1, 1530
cycles), and lock entries reserved by a held mask that kept a pair of
another namespace waiting 312 cycles against the 9-cycle bound (F2). Waiting
pairs now re-enter oldest first, and a held mask's bit falls with its lock
instead of reserving the entry. The review table lists both, with three
documentation rows.

3. The ECO
==========

The patch ``eco/held_progress.patch`` is applied to a copy of the sources,
the copy is synthesized with the recipe of release 1.0, and the stages of
``make eco-gds`` put the netlist into the routed layout of release 1.1. Each
attempt below decided something.

==========  ==============================================================  ==================================================
Attempt     What was seen                                                   What followed
==========  ==============================================================  ==================================================
a           the netlist command, given the synthesized netlist as it        the target netlist keeps every scan flop, link and
            comes, turned all 14,707 scan flops into plain flops and took   scan output of the layout
            the detailed wires off 28,004 nets
b           the first form of the change: 1,273 cells added, 580 removed,   placement, size, structure, grid, macros, frozen,
            4,689 nets rerouted; func setup -954.8 ps before the routed     equivalence and routing of the sign-off passed on
            repair and +12.1 ps after it, hold +9.4 ps                      it; the review then changed the RTL
c           the reviewed RTL: func setup -496.9 ps after the routed         the choice of the waiting pair comes from
            repair, on a path from the lock valid bits through the waiting  registers alone, the free lock gates only the
            pairs' age order into the re-entry multiplexer                  request (RTL)
d           setup -378.5 ps before and after the routed repair, which ends  setup repaired on placement estimates before
            short of a clock that misses by a third of its period           routing, then the routed repair closes the rest
e           func setup +12.2 ps and hold +6.4 ps, but the clock check       new and moved flops take the clock leaf of their
            failed on 199.0 ps of core skew, because the netlist command    nearest start flop, four more pins a leaf at most;
            had hung the 128 held-mask flops and the new flops on a few     inputs that lost their port buffer get one again
            early leaves, and the sign-off's port buffer item failed on
            three inputs whose hold buffers the command had removed
f           func setup +11.8 ps and hold +5.6 ps, shift hold +6.4 ps, core  the whole sign-off r15 (section 4)
            skew 59.0 ps at SS, every chain flushed
g           port buffers under dont_touch and no buffer removal in the      the repair on placement estimates changes only
            repair on placement estimates: func setup +11.2 ps and hold     the ECO's new cells and nets
            +6.4 ps, shift hold +6.4 ps by the router's timer, but 16,107
            nets rerouted, because that repair resized 6,735 cells across
            the block
h           the repair on placement estimates holds every cell and every    the layout of release 1.2: whole sign-off r16
            net of the start layout under dont_touch: 3,046 nets to route,  and release run r17 (sections 4 and 5)
            func setup +16.2 ps and hold +9.4 ps, shift hold +9.4 ps by
            the router's timer
==========  ==============================================================  ==================================================

The stages of attempt h, the layout of release 1.2, are listed below with
their figures, from the logs of ``make eco-gds`` in the build of run r16.

==============================  ===================================================
Stage                           Figures
==============================  ===================================================
Target netlist                  14,707 scan flops kept, 18 new scan flops
Netlist into the layout         2,256 nets with other pins; 1,230 cells added,
                                255 removed, 8 dead link buffers swept; 146 flops
                                moved to their neighbours' clock leaves on 40
                                leaves; 146 input ports given their buffer again
New flops into the chains       chains 6, 8 and 9 grow to 954, 964 and 959 flops
Repair on placement estimates   167,021 cells and nets of the start layout held;
                                setup -363.0 ps before, -64.6 ps after
Incremental route               3,046 nets to route, no router violation
Repair in func, routed          setup -70.2 ps and hold -0.85 ps before, +16.2 ps
                                and +9.4 ps after
Repair in shift, routed         setup +584.8 ps and hold +9.4 ps after
==============================  ===================================================

4. Sign-off
===========

Run r15 is the whole sign-off of ``signoff/sqf_1_2.toml`` on the layout of
attempt f, run with ``--record`` in the build of this record (not a release
run). It took 60 minutes and ended in

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 454 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_wdata[18], axi_wdata[7]
   FAIL  goals        7 of 9 items passed, 0 s
           fail cells_added: 3784 (at most 2000)
           fail nets_rerouted: 22408 (at most 6000)
   SIGNOFF FAIL sqf_1_2 (not signed off): 28 passed; failed: electrical, goals; not applicable: antenna, levels, faults, record

Every other check passed, among them frozen, equiv, rtl (13 of 46,425
compare points on random cycles), gatesim, mutants (29 of 30 and 20 of 20,
the survivor being the held-list age reset that release 1.0 already had),
coverage (99.3% and 98.5%), crossings, drc, lvs, ir and the slack of the
three modes. The figures that it wrote to ``runs/signoff.csv`` were not
kept, because the run failed.

The two ports had lost their port buffer twice over. The netlist command
had removed their hold buffers, and the repair on placement estimates had
then taken out some 3,000 buffers of the start layout, the buffers that
``eco_netlist.tcl`` had put back at the ports among them. Attempt g keeps
every port buffer under dont_touch and turns buffer removal off in that
repair. A partial sign-off of attempt g (``--only
electrical,slack,frozen,placement,size,structure,macros,grid``) passed
every one of these checks. Its figures are compared with release 1.1 below.

==============================  ==================  ==================
Figure                          r13 (release 1.1)   attempt g (ECO)
==============================  ==================  ==================
Setup slack, func at SS         +35.0 ps            +28.5 ps
Setup slack, capture at SS      +604.3 ps           +604.5 ps
Hold slack, every mode at FF    +9.1 ps             +6.3 ps
Placed cells                    81,025              82,614
Cells added, removed            0, 0                1,853, 264
Cells resized, moved            0, 0                6,735, 364
Nets rerouted                   0                   16,107
Held wait, progress run         no bound (1261)     79 cycles
Fused pairs on one range        20 per kcycle       20 per kcycle
==============================  ==================  ==================

Attempt g rerouted 16,107 nets against the ECO's own target of 6,000,
because the repair on placement estimates resized 6,735 cells across the
block. Attempt h holds every cell and net of the start layout for that
repair (section 3).

Run r16 is the whole sign-off of ``signoff/sqf_1_2.toml`` with ``--record``
on the layout of attempt h (commit 676e478, whose committed views equal
those that ``make handoff`` wrote from the rebuilt layout), run alone in a
build rebuilt from committed files. It took 30 minutes and ended in

.. code-block:: text

   FAIL  goals        9 of 10 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row sqf_1_2:goals:nets_rerouted: remove the row
   SIGNOFF FAIL sqf_1_2 (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

Every check passed, the three goals of the ECO among them, and the one item
that failed is the pending row of the nets rerouted, which nothing failed
under any more. The row was removed and the 21 figures that r16 wrote to
``runs/signoff.csv`` were committed (b654c6c). The record therefore comes from
a run whose verdict was FAIL on that row alone; the release run r17 compares
its figures with it under the release bars (section 5). The figures of r16
are compared with those of release 1.1 below. Slack, power, IR drop and
wire length are the sign-off's; the clock figures are those of ``make
clock-check`` on the same layout.

==============================  ===========================  ===========================
Figure                          r13 (release 1.1)            r16 (release 1.2)
==============================  ===========================  ===========================
Setup slack, func at SS/TT/FF   +35.0, +76.5, +87.6 ps       +10.4, +66.3, +80.4 ps
Setup slack, shift and capture  +604.3, +780.7, +877.0 ps    +604.3, +780.7, +877.0 ps
at SS/TT/FF
Hold slack, func at FF/SS/TT    +9.1, +21.8, +16.2 ps        +9.1, +21.8, +16.2 ps
Hold slack, shift and capture   +9.1, +21.8, +16.0 ps        +9.1, +21.8, +16.2 ps
at FF/SS/TT
Placed cells                    81,025                       82,496
Cell area                       12,002.2 um2                 12,137.3 um2
Wire length                     842,728 um                   853,435 um
Static IR drop, VDD             0.979% (6.85 mV)             0.976% (6.83 mV)
Power, workload at TT           69.8 mW                      68.0 mW
Mutants, all and control        100%, 100%                   100%, 100%
Coverage, lines and branches    99.1%, 98.3%                 99.3%, 98.5%
Skew and insertion, clk_core    58.9 ps, 316.3 ps            58.5 ps, 316.0 ps
SS
Held wait, progress run         no bound (1261 cycles)       79 cycles (goal 413)
Fused pairs on one range        20 per kcycle                20 per kcycle
==============================  ===========================  ===========================

The ECO's figures from the sign-off's frozen check of r16 are listed below.

=================  =======  ========
Figure             r16      Target
=================  =======  ========
``cells_added``    1,730    2,000
``cells_removed``  259
``cells_resized``  330
``cells_moved``    53
``nets_rerouted``  4,459    6,000
=================  =======  ========

The frozen table keeps ports, pins, pin order and outline, not the clock
tree: the 18 new scan flops need sinks, and the 128 held-mask flops that
leave their clock gates, with 18 others, take leaves of their neighbours
(146 flops on 40 leaves). Setup in func falls at every corner, at SS from
+35.0 to +10.4 ps, on the new logic. Setup in the test modes and hold in
every mode equal those of release 1.1 or are better. The cause of the
1.8 mW lower power was not looked into.

5. Release run (r17)
====================

r17 is ``make signoff`` from a fresh clone of commit f66293c into an empty
build folder: the rebuild of release 1.0 to GDS, the ECO of release 1.2,
the hand-off views and the picture, the sign-off of ``signoff/sqf_1_2.toml``
with the release bars in the three modes, every own check and its bad case,
the twelve bench runs and the twelve runs of the patched bench in the
project's simulator, and the hold report. It took 36 minutes and ended in

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sqf_1_2: 31 passed; not applicable: antenna, levels, faults

with exit status 0: every own check passed, every bad case was rejected,
and all 24 bench runs printed BENCH PASS. Release 1.2 is commit f66293c.
