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
g           port buffers under dont_touch and no buffer removal in the      the layout of this record
            repair on placement estimates: func setup +11.2 ps and hold
            +6.4 ps, shift hold +6.4 ps by the router's timer
==========  ==============================================================  ==================================================

The stages of attempt f are listed below with their figures, from the logs
of ``make eco-gds`` in the build of this record.

==============================  ===================================================
Stage                           Figures
==============================  ===================================================
Target netlist                  14,707 scan flops kept, 18 new scan flops
Netlist into the layout         2,256 nets with other pins; 1,230 cells added,
                                255 removed; 146 flops moved to their neighbours'
                                clock leaves on 40 leaves; 145 input ports given
                                their buffer again
New flops into the chains       chains 6, 8 and 9 grow to 954, 964 and 959 flops
Repair on placement estimates   setup -363.0 ps before, +15.0 ps after
Incremental route               19,176 nets routed, no router violation
Repair in func, routed          setup +0.9 ps and hold -27.7 ps before, +11.8 ps
                                and +5.6 ps after
Repair in shift, routed         hold -17.4 ps before, +6.4 ps after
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

Open: the ECO reroutes 16,107 nets against its own target of 6,000,
because the repair on placement estimates resizes 6,735 cells across the
block; a repair limited to the changed cones is the next step. The whole
sign-off of attempt g, its record, the committed views of its layout and the
release run of 1.2 from a clean checkout have not been run, so release 1.2
is not signed off. Wire length, power and IR drop of attempt g were not
measured (r15 gave 848,490 um, 68.0 mW and 0.98% on attempt f).
