.. ============================================================================
.. r53_urgent_turns.rst   runs r53 to r55, turns beside urgent fetches
.. ============================================================================

=====================================================
r53 to r55: fetch turns beside urgent second halves
=====================================================

1. Faults and mends
===================

The ring walker of release 2.3.1 (commit 9c8a400, RTL of release 2.3) moved
the search pointer to the SQ of every fetch taken, urgent fetches included.
An urgent fetch fetches the second half of a pair whose first half ended
its SQ's turn, so with compare-and-write pairs on one SQ the pointer went
back to that SQ once a round, and the SQs after it took a second turn. The
cancel of a refused urgent fetch also sent the pointer back to just before
its SQ. The mend (commit 1007508) moves the pointer on normal fetches only:

::

    old: if (cancel_now) ... else if (take_fetch)
    new: if (cancel_now & ~data_urgent) ... else if (take_fetch & ~pick_urgent)

A refused urgent fetch keeps its SQ's urgent bit, so the urgent search
picks it again. While an urgent SQ waits, the search takes only urgent SQs
and leaves out the SQs in the op and data registers, so no normal fetch
stands in the op register behind an urgent one that is refused, and the
cancel never needs to undo a normal fetch's move. This was found by reading
the pipeline and is not checked by an assertion.

With the pointer mended, the new phase showed a second fault, listed as
open since release 2.1 (run record r39 to r45, section 4). The fused holder
asked for a second half in the cycle in which a fetch of the same SQ that
carried it was decided or charged, since its in-flight count rises only at
the end of the charge cycle. The urgent bit then outlived that fetch, and
the SQ's next fetch was an extra urgent one. The mend, proposed in that
record, leaves out the request while the walker's data register holds an
operation of the SQ (``query_hit``) or a fetch of it is charged
(``issue_hit``).

2. Tests
========

The holder run ends with the urgent turns phase (testbench description,
section 2). SQs 60 to 65 (SQ 61 of weight 8, the others of weight 1) hold
rung entries, and SQ 62 holds only compare-and-write pairs. A one-SQE fetch
that follows a fetch ending on a first half is a second-half fetch and no
turn. Each window holds the turns of every SQ within 20% of the mean and
at most three fetches of another SQ, second halves included, between two of
one SQ. The table gives the first windows on three RTLs at 1.0 ns, as turns
per SQ, second-half fetches of SQ 62, and the most fetches of another SQ
between two of one SQ.

=================================  ==============================  ==============================
Window                             9c8a400                         1007508
=================================  ==============================  ==============================
ready 1 in 5, phase 0              60 to 62: 27, 63 to 65: 55;     37 or 38 each; 38; 2
                                   27; 2
ready 1 in 6, phase 5              not reached                     43, 43, 42, 43, 43, 43; 43; 2
=================================  ==============================  ==============================

The committed bench stops on 9c8a400 at its first window::

    BENCH FAIL urgent turns: SQs 60 to 65, pairs on SQ 62, ready 1 in 5 at
    phase 0: SQ 60 took 27 of 246 turns in 1500 cycles while holding rung
    entries, more than 20% below the mean of 41.0

That run is the repair case ``urgent_turns`` of ``make repairs-bad``. With
the walker mended and the holder not, the phase passes the windows of one
in five and stops at one in six, phase 5: "SQ 62 took 4 fetch handshakes up
to edge 17537 while SQ 65, holding rung entries, took none". The trace shows
a normal turn of SQ 62 that fetched the second half, then an urgent fetch
that fetched the next first half, its urgent second half, a normal turn and
another urgent fetch. The case ``holder_request_charge`` of ``make
walker-bad`` keeps that copy of the holder.

The phase then runs SQs 80 to 84 alike under slow retires. The back end
keeps plain commands until the window retires them, and retires each half
of a pair 4 cycles after dispatch, because a pair holds one of the eight
range locks: a first form that kept pairs too filled the locks and stalled
the intake while fetches went on. At one retire every 40 or 64 cycles the
RTL of 9c8a400 passes, since the urgent fetch is asked for long before the
next retire and only passes the SQ right after its own. At one retire every
6 cycles it fails, with SQ 81 (weight 8) at 9 turns against 17 of SQs 83 and
84, on a copy of the phase made for this record. The committed windows are
one retire every 6, 8, 12 and 40 cycles and at random gaps of 4 to 16
cycles. On the mended RTL they give 10 or 11 turns per SQ in 120 retires
and 6 each in 60, with at most three fetches of another SQ between two of
one SQ.

3. Bench, model and sweep
=========================

All twelve runs and the fairness, slow tags and urgent turns runs pass at
1.0 and 1.111 ns in the project's simulator, with the figures of release
2.3: dispatch in cycle 7, context read 1 cycle, 1000 SQEs per kcycle in a
burst and 500 in a purge, the scan done in 522 cycles, 428 SQEs per kcycle
in the weight-1 sequence and a held wait of 78 cycles at 1.0 ns. The
holder run takes 84,034 cycles. The random run at seed 7 changes by a few
cycles, and still reaches every back-pressure case.

A sweep of the random run over seeds 1 to 200 at 1.0 and 1.111 ns first
gave 376 passes of 400. The six runs of the holder's extra fetch passed,
and seed 139 at 1.0 ns failed anew: a first half of SQ 103, evicted by a
plain SQE accepted one edge before a namespace reset of its NSID started,
ended with 0x07 where the model expected 0x0A. The specification, section
4.3, gives the purge's status when the armed fence matches the first half
at the judgement, which is in the evicting SQE's cycle 4, after the fence
is armed. The model decided the first half at that SQE's acceptance. It
now allows the purge's status for a first half evicted in a cycle 4 after
the purge starts (commit 1007508). The sweep then gave 377 of 400: 22 runs
miss the back-pressure completion case, and seed 15 at 1.0 ns fails the
cycle-7 check, as on release 2.3.

4. Layout and records
=====================

The mended RTL was laid out by the flow of release 2.3 unchanged, with 6
threads, in 3 minutes 52 seconds (commit da3995d, RTL of 383c4ee). Run r53
is the whole sign-off at 1 GHz with ``--record`` on that layout, started at
commit 383c4ee with the timing views that ``make views`` had just written
from it, which commit ad76782 holds: SIGNOFF PASS with 29 checks. Run r54 recorded the 900 MHz
figures on the same layout with ``--record --only``, first size, power,
slack and routing and then power, goals and placement (commit 8f48c02),
which the sign-off renews check by check. Its goals check failed there, as
it must in a partial run, because the bench's figures were not measured.
It is not a whole sign-off of the 900 MHz grade. The table compares the layout with
that of release 2.3 (runs r49 to r52).

==================================  ===============  ===============  ===============  ===============
Figure                              r49 (1 GHz)      r53 (1 GHz)      r50 (900 MHz)    r54 (900 MHz)
==================================  ===============  ===============  ===============  ===============
Verdict                             PASS, 29 checks  PASS, 29 checks  PASS, 29 checks  partial record
Cells after synthesis               78,324           78,266           78,324           78,266
Cell area                           13,173 um2       13,301 um2       13,173 um2       13,301 um2
Wire length                         935,562 um       958,506 um       935,562 um       958,506 um
Setup at SS, func                   +34.9 ps         +30.9 ps         +145.9 ps        +141.9 ps
Hold, worst mode and corner         +8.9 ps          +10.9 ps         +8.9 ps          +10.9 ps
Registers, logic and clock network  15.22 mW         15.72 mW         13.70 mW         14.16 mW
Power, workload at TT               67.72 mW         68.22 mW         63.46 mW         63.92 mW
Timed and excepted endpoints        99,397 and 428   99,397 and 430   99,397 and 428   not run
SLVT cells                          3,291 (3.6%)     4,501 (4.8%)     same layout      same layout
==================================  ===============  ===============  ===============  ===============

The worst setup path at SS in ``func`` runs from
``u_dispatch/purge_handshake_tag[5]`` to ``u_dispatch/be_purge_tag[0]``,
and the worst hold is +10.9 ps at FF in every mode, on a scan path from
``u_config/axi_bresp[0]`` to ``u_config/axi_bresp[1]/SI``. The project's
hold report gives at least 11.5 ps in every class of every mode. Setup in
``shift`` and ``capture`` is +444.3 ps at SS.

The power check's activity comes from the workload run, which is unchanged,
so the 0.50 mW more than r49 at 1 GHz (0.42 mW more than r52) come from the
layout: 2.4% more wire and 1,210 more SLVT cells. The goals are 18.3 and
16.5 mW. The clock check on the routed database (``make clock-check``) gives
a ``clk_core`` skew of 61.5 ps at SS against 57.3 ps, an insertion delay of
320.8 ps against 307.0 ps, a trunk of 83.5 ps and an SRAM clock lead of
33.3 ps, all within their limits. Two more endpoints fall under the
exceptions (430 against 428), from the renamed registers of the new
netlist; the constraints are unchanged.

The own checks on the layout passed: 61.9% placed utilization with 87,846
cells, 15,413 scan flops in 16 chains all flushed, every control output
known after reset, and the clock, SRAM release, abstract and top AXI
checks. ``make walker-bad``, ``make repairs-bad``, ``make assertions-bad``
and ``make partner-bad`` passed with the new cases. ``.ci/run`` passed in
12 minutes 57 seconds on a clean clone of commit 8f48c02 with an empty
HOME, while the records ran beside it.

5. Release run r55
==================

Release run r55 is the sign-off of both grades with the release bars and
every step of ``make signoff`` in a clean clone of commit ad76782 (tag
v2.4). ``make signoff`` there rebuilt the layout of r53 in its clean build,
and the hand-off views and the routed netlist are byte for byte those of
r53 and the committed views. It then ran the 1 GHz grade and its power
breakdown. On this machine the 1 GHz grade took 98 minutes, 82 of them in
the sign-off's constraint audit, so the 900 MHz grade and the remaining
steps were started by hand in the same clone and build, beside that audit,
to end within the working day: ``signoff run signoff/sqf.toml --release``
(with its own ``--out``), then the power breakdown of that grade, ``make
own-checks``, ``own-checks-bad``, ``bench-sim``, ``hold-report`` and
``equivalence-routed``. ``make signoff`` was stopped once its 1 GHz grade
and breakdown had ended, so that the 900 MHz grade ran once. The whole took
a time that was not measured, because the 900 MHz grade's constraint audit
had not ended when the work stopped. The 1 GHz grade passed, and the 900 MHz
grade passed every check that had ended:

::

    SIGNOFF PASS sqf_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    sqf (900 MHz): lock, rebuilt, placement, size, structure, grid, design,
    crossings, equiv, macros, lvs, parasitics, electrical, slack, corners,
    bench, coverage, gatesim, drc, routing, mutants, power, ir and rtl passed;
    sdc, constrained, clocks and exceptions (the constraint audit), goals and
    record had not ended

The 900 MHz grade is therefore not signed off for release 2.4, and its
power breakdown, which reads the finished report, was not made. The figures
that ended equal those of r53 and r54: setup +30.9 ps at 1 GHz and +141.9 ps
at 900 MHz at SS, hold +10.9 ps, 15.72 and 14.16 mW for registers, logic
and clock network, and a static IR drop of 0.762% on VDD and 0.726% on VSS
at 1 GHz and 0.719% and 0.685% at 900 MHz (estimates, the 900 MHz figures
read from the drop analysis' own output). Coverage is 99.5% of lines and
98.6% of branches, and the release draw catches 30 of 30 and 20 of 20
mutants in both grades. The power breakdown of the 1 GHz grade, every own
check and its bad case, the bench in the project's simulator, the seven
repair runs, the hold report and the routed-netlist equivalence passed in
the same clone. The constraint audit of the 1 GHz grade took 82 minutes
here, against 41 in run r52, and in r53 it took 55 to 69 minutes.

6. Open
=======

* The bound of three fetches with urgent fetches is checked under
  ``dma_fetch_ready`` patterns and slow retires, not with first-half
  entries short, where the fairness run allows another SQ two turns
  between two of one SQ.
* A first half followed in its ring by another first half, against the
  NVMe rules, gets a second urgent fetch for one turn. The urgent turns
  phase writes whole pairs only, so none of its windows holds that case.
* The random sweep's misses of section 3 stand.
