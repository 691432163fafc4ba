.. ============================================================================
.. r49_slow_tags.rst      runs r49 to r51, the walker's order under slow retires
.. ============================================================================

=================================================
r49 to r51: the walker's order under slow retires
=================================================

1. Fault and mend
=================

The ring walker of release 2.2 (commit e7ab81f, RTL unchanged up to commit
84f0c2e) kept a refused fetch in its place for every reason of refusal but
one. A fetch that tags alone refused, when no tag had come back for 31
cycles, gave up its SQ's turn, and the fetches behind it went to the gate.
The counter restarted at every returned tag, so with a back end that
returns tags more slowly than one per 31 cycles every refused SQ gave up its
turn. A returned tag then went to whichever SQ stood at the gate when it
came back, which for a steady period was the same SQ every time, and a
fetch that needed fewer tags always won over one that needed more.

The mend (commit aed4048) takes the exception out. Whatever the reason of a
refusal (tags, a first-half entry or the request register), the refused
fetch holds the walker's pipeline for a slot or cancels the fetch behind it
and sends the search pointer back, so it is decided again before any fetch
behind it. The 31-cycle counter and its copy of the available tags are
gone. No hang needs the exception: the back end retires every tag that it
holds, one tag for each waiting first half is held back, and the urgent
fetch of a second half may use those tags and goes ahead of a refused
normal fetch.

The holder run's urgent-pointer phase had relied on the exception: its SQs
49 and 34 waited for tags that the bench never returned while a first half
of SQ 50 had to be fetched. With the mend that phase stopped at its first
round ("urgent pointer, first half ... never accepted"). Its SQs 49 and 34
are now rung only after the first half is in, SQ 49 first so that the
search pointer stands on or just below SQ 49, and at the end of each round
eight held tags come back so that both drain (commit 51137a3). The broken
copy whose urgent search drops a group bit still fails there with "fetch
issued with 511 commands in the block" (``make walker-bad``).

The holder run now ends with the slow tags phase (testbench description,
section 2). The table gives each window on both RTLs at 1.0 ns, as the
fetch handshakes of each SQ and the most fetches of another SQ between two
of one SQ. The figures of 84f0c2e come from a copy of the bench that
reports a failed window and goes on, made for this table only; the
committed bench stops at the first.

=============================================  =======================  =======================
Window                                         84f0c2e                  aed4048
=============================================  =======================  =======================
SQs 4 and 5 (weights 8, 1), 108 retires,       4: 0, 5: 107; 107        4: 12, 5: 12; 1
one every 40 cycles
the same, 72 retires, one every 64 cycles      4: 0, 5: 73; 73          4: 8, 5: 8; 1
the same, 108 retires at random gaps of 10     4: 0, 5: 108; 108        4: 12, 5: 12; 1
to 70 cycles
SQs 0 to 3 (weight 1), 100 retires, one        50, 0, 50, 0; 50         25 each; 1
every 40 cycles
the same, 80 retires, one every 46 cycles      80, 0, 0, 0; 80          20 each; 1
the same, 100 retires at random gaps           27, 27, 19, 27; 5        25 each; 1
SQs 0 to 3, tags to spare, ready high,         200                      200
fetches in 400 cycles
=============================================  =======================  =======================

On the new RTL SQ 4 takes 96 SQEs for SQ 5's 12 in each window of 108
retires, eight for each of SQ 5's. The committed bench stops on 84f0c2e at
its first window::

    BENCH FAIL fairness: SQs 4 and 5 of weights 8 and 1, 108 retires one
    every 40 cycles: SQ 4 took 0 of 107 fetch handshakes in 4360 cycles
    while holding rung entries, more than 20% below the mean of 53.5

That run is the repair case ``slow_tags`` of ``make repairs-bad``. The last
window's count of 200 fetches in 400 cycles fails with 100 on a copy of the
RTL that takes no fetch while the walker's op register is full (``make
walker-bad``, case ``walker_fetch_slot``).

A copy of the phase with other periods, made for this record only, gave
the same on the new RTL: SQ 4 took 96 SQEs for SQ 5's 12 in 108 retires at
one every 20, 31 and 33 cycles (48 for 6 in 54 retires at one every 100),
and SQs 0 to 3 took equal shares with at most one fetch of another SQ
between two of one SQ at one retire every 32, 38, 39, 42, 44, 50, 64 and
100 cycles and in two more windows of random gaps.

The twelve bench runs and the fairness run pass in the project's simulator
at 1.0, 1.044 and 1.111 ns, and print the figures of release 2.2: dispatch
in cycle 7, context read 1 cycle, 1000 SQEs per kcycle in a burst and 500 in
a purge, the scan done in 522 cycles, and 428 SQEs per kcycle in the
weight-1 sequence at 1.0 ns. The fairness run's windows give the same
handshake counts as on release 2.2. The progress, random and abort runs
change by a few cycles, as the order of refused fetches under their tag
patterns changed.

A sweep of the random run over seeds 1 to 200 at 1.0 and 1.111 ns on the
new RTL gives the same 371 passes of 400 as release 2.2, with the same
failing runs: 22 miss the back-pressure completion case, six show the fused
holder's extra second-half fetch (seeds 1 at 1.111 ns, 16, 27 at both
periods, 36 and 140), and seed 15 at 1.0 ns fails the cycle-7 check. The
random run holds no slow retires, so its order did not change.

2. Layout and records
=====================

The mended RTL was laid out by the flow of release 2.2 unchanged, with 6
threads, in 4 minutes 21 seconds, and the hand-off views and pictures were
written again (commit 70d89d4). Run r49 is the whole sign-off at 1 GHz with
``--record`` on that layout, and run r50 the same at 900 MHz. Both passed
every check, so the record was written without a change to the bench or the
flow. The table compares the layout with that of release 2.2 (runs r46 and
r47).

==================================  ===============  ===============  ===============  ===============
Figure                              r46 (1 GHz)      r49 (1 GHz)      r47 (900 MHz)    r50 (900 MHz)
==================================  ===============  ===============  ===============  ===============
Verdict                             FAIL (gatesim)   PASS, 29 checks  FAIL (bench)     PASS, 29 checks
Cells after synthesis               77,310           78,324           77,310           78,324
Cell area                           13,010 um2       13,173 um2       13,010 um2       13,173 um2
Registers                           15,429           15,413           15,429           15,413
Wire length                         931,801 um       935,562 um       931,801 um       935,562 um
Setup at SS, func                   +25.8 ps         +34.9 ps         +136.8 ps        +145.9 ps
Hold, worst mode and corner         +2.3 ps          +8.9 ps          +2.3 ps          +8.9 ps
Registers, logic and clock network  15.88 mW         15.22 mW         14.31 mW         13.70 mW
Power, workload at TT               68.39 mW         67.72 mW         64.08 mW         63.46 mW
Timed and excepted endpoints        99,493 and 428   99,397 and 428   99,493 and 428   99,397 and 428
SLVT cells                          4,930 (5.6%)     3,291 (3.6%)     same layout      same layout
==================================  ===============  ===============  ===============  ===============

The worst setup path at SS runs from ``cpl_ready`` to the completion unit's
skid entry (``u_completion/skid_cid_q[4]``). The worst hold is +8.9 ps at FF
in every mode, on a scan path from ``u_intake/s4_sq_q[4]`` to
``u_fused_holder/inflight_q[2][3]/SI``; the input path into its port
register that set release 2.2's +2.3 ps is no longer the worst. The
project's hold report, which times the routed database with its own
parasitics, gives at least 9.0 ps in every class of every mode.

The registers, logic and clock network take 0.66 mW less than on the layout
of release 2.2 and 0.13 mW more than on that of release 2.1. The breakdown
of r49 (``scripts/power_breakdown.py``) puts the core clock tree at 2.602 mW
against 2.823 mW in r46, the walker at 6.421 mW against 6.466 mW, and the
leakage at 1.444 mW against 1.517 mW, on a layout with 3,291 SLVT cells
against 4,930.

The own checks on the layout passed, and so did their bad cases once the
routed-netlist equivalence case had the duals of every two-input NAND and
NOR. On this layout the first gate behind ``dma_fetch_valid`` is a
``NOR2x2``, which the case's list did not hold, so the case stopped before
it changed a gate::

    bad case: gate _080011_ of type NOR2x2_ASAP7_75t_L has no dual in the list

With the list extended it turns that gate into a ``NAND2x2``, and the proof
is refuted. The routed netlist is proved equal to the RTL with scan held
inactive. Skew at SS is 57.3 ps for ``clk_core``, insertion 307.0 ps, trunk
84.7 ps, SRAM clock lead 30.3 ps, ``clk_cfg`` 15.1 ps and 383.5 ps,
``clk_db`` 3.9 ps, and 15,413 scan flops in 16 chains are flushed.

3. Release run r51
==================

Run r51 is ``make signoff`` from a clean clone of commit 8e27ba0 into an
empty build folder, which is release 2.3 (tag v2.3). It rebuilt the layout
from the RTL, wrote the hand-off views and the picture, ran the sign-off of
both grades with the release bars, one after the other, and then the own
checks and their bad cases, the bench in the project's simulator, the
walker and repair runs on broken and earlier RTL, the hold report and the
routed-netlist equivalence. It took 124 minutes and ended with ``make
signoff`` exit 0. Its lines are quoted below.

.. code-block:: text

   SIGNOFF PASS sqf_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sqf: 30 passed; not applicable: frozen, antenna, levels, faults
   check_floorplan placed: 19 passed, 0 failed
   check_top_axi: 12 passed, 0 failed
   repairs-bad-slow_tags: the RTL of 84f0c2e failed as expected
   walker-bad-walker_fetch_slot: stopped by its phase as expected
   walker-bad-walker_urgent_group: stopped by its phase as expected
   equivalence-routed-bad: rejected as expected
   make signoff rc 0

The rebuilt layout is that of runs r49 and r50, and its routed DEF is
byte for byte theirs. The record check of each
grade passed its items against their figures, the rebuilt check found the
built views equal to those in ``views/``, and every figure of the two reports equals that
of r49 or r50 but the RTL simulation's run time.

=====================================  ================  ================
Figure                                 1 GHz             900 MHz
=====================================  ================  ================
Setup at SS, func                      +34.9 ps          +145.9 ps
Setup at SS, shift and capture         +418.7 ps         +529.7 ps
Hold, every mode and corner            +8.9 ps           +8.9 ps
Registers, logic and clock network     15.22 mW          13.70 mW
Power, workload at TT                  67.72 mW          63.46 mW
Static IR drop, VDD and VSS            0.765%, 0.723%    0.722%, 0.682%
Lines and branches covered             99.5%, 98.6%      99.5%, 98.6%
Mutants caught, all and control        30 of 30, 20/20   30 of 30, 20/20
Weight-1 rate, held wait               428, 78 cycles    432, 79 cycles
=====================================  ================  ================

Not run in r51: the model checks (``make model``, which needs ``rumur``) and
the random sweep, whose figures in section 1 come from the project's
simulator on the same RTL and bench.
