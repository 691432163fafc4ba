.. ============================================================================
.. r39_repairs.rst        runs r39 to r45, the repaired layout
.. ============================================================================

=====================================
r39 to r45: the repaired layout
=====================================

1. Repairs
==========

Four faults of the RTL of commit 83de713 showed at the ports with legal
input. Each was mended in the RTL, and each has a bench run that fails on the
RTL of 83de713 with its own message and passes after the mend
(``make repairs-bad``). The table lists them.

==============  ===============================================  ===========================================
Run             Fault at 83de713                                 Mend
==============  ===============================================  ===========================================
fairness        With ``dma_fetch_ready`` high one cycle in two,  A fetch that the gate refuses sends the
                SQs 1 and 3 took no fetch in 400 cycles while    search pointer back to just before its SQ
                SQs 0 and 2 took 50 each: the search pointer     (``rtl/sqf_ring_walker.sv``, 28 registers)
                moved past an SQ at its pick, and the gate
                refused the fetch three cycles later
purge_room      With ``cpl_ready`` high one cycle in three and   While the fence is armed the intake keeps
                every SQE ending at intake, the scan was not     10 more completion entries free
                done 570 cycles after the start (bound 562)      (``rtl/sqf_intake.sv``, no register)
abort_waiting   An abort of a second half whose one-SQE fetch    A first half of the aborted SQ that waits
                waited on ``dma_fetch_`` read done after 522     holds the fence until its second half has
                cycles, and the pair then went to the back end   met it (``rtl/sqf_purge.sv``,
                                                                 ``rtl/sqf_fused_holder.sv``,
                                                                 ``rtl/sqf_intake.sv``, 6 registers)
reset_pulse     ``rst_db_n`` low for 4.03 ns just after a        The read side stays in reset for six core
                ``clk_db`` edge replayed stale doorbells, and    cycles after both of its resets fall, the
                SQ 0 asked for 4 SQEs beyond its doorbelled      write side until the read pointer it sees
                tail                                             is zero (``rtl/sqf_doorbell_fifo.sv``, 5
                                                                 registers)
==============  ===============================================  ===========================================

The sign-off takes at most twelve bench runs. ``reset_pulse`` holds the
``reset`` sequence and takes its place, and the other three run as phases at
the end of the doorbell, axi and progress runs, after the figures that those
runs print.

The first sign-off bench at 900 MHz (run r40) failed the random run's
back-pressure phase, whose matched command was never offered from the skid
entry in its 4,000 cycles: the walker's new order moved the stimulus. The
phase now runs on until both of its cases are reached, for at most 12,000
more cycles, and its aborts then name commands queued behind the stalled
``be_cmd_``. A sweep of the random run over seeds 1 to 40 at 1.0 and 1.111 ns
then found three more things. Seed 1 at 1.0 ns ran into the watchdog,
because the random run's host waited for an abort while its own lone first
half held that abort's fence, and it now closes such a first half before an
abort, as a host that goes on writing its ring would. The reference model
wanted 0x83 for a second half whose waiting first half met the fence at the
pair's judgement (seeds 7 at 1.0 ns, 12, 30 and 43, and 28 on the RTL of
83de713). The specification, section 4.3, gives 0x09, which the RTL gives,
and the model was corrected. The open ones are listed in section 4.

2. Layout and records
=====================

The repaired RTL (commit 87281c1, unchanged since) was laid out by the flow
of release 2.1 unchanged, with 6 threads, in about four minutes. Runs r39 (1 GHz) and r40 (900 MHz) recorded
it with the sign-off's bench, size, placement, routing, power, slack and
goals checks (``signoff run CONFIG --record --only ...``), which renew those
checks' figures in ``runs/signoff.csv``. The other recorded figures
(exceptions, excepted and timed endpoints, multicycles) were left at those of
release 2.0.1 and 2.1, since the repairs add 39 registers to 99,307 timed
endpoints. The table compares the layout with the 2.1 layout of run r38 at
1 GHz.

==================================  ===============  ===============  ===============
Figure                              r38 (1 GHz)      r39 (1 GHz)      r40 (900 MHz)
==================================  ===============  ===============  ===============
Cells after synthesis               77,179           78,842           78,842
Cell area                           13,088.6 um2     13,200.9 um2     13,200.9 um2
Wire length                         918,701 um       924,363 um       924,363 um
Setup at SS, func                   +32.5 ps         +40.2 ps         +151.2 ps
Hold, worst corner                  +10.0 ps         +10.1 ps         +10.1 ps
Power, workload at TT               67.97 mW         67.59 mW         63.35 mW
Registers, logic and clock network  15.47 mW         15.09 mW         13.59 mW
``bench_weight1_sqe_per_kcycle``    435              428              431
``bench_held_wait_max_cycles``      78               78               79
==================================  ===============  ===============  ===============

The worst setup path at SS runs between two bits of ``u_dispatch``'s
``be_purge_tag``. Hold is worst in ``u_dispatch`` at FF on a scan path.

The weight-1 figure is the accepted rate of sixteen weight-1 SQs in the last
2,000 cycles of the workload run, which follows the random stream that the
run's first phase leaves. With the bench of this release the RTL of 83de713
gives 435 at 1.111 ns and the repaired RTL 431 (428 in the sign-off's
simulator at 1 GHz). With the random stream set at the start of the weight-1
sequence the two give 429 and 428 at 1.111 ns and 429 and 433 at 1.0 ns, and
the ``weight1`` run alone gives 432 for both. The walker still gives one fetch
every two cycles with weight 1, and the difference is that of the stream.

The own checks on the layout (``make own-checks``) passed. Skew at SS is
71.6 ps for ``clk_core`` (55.9 ps on the layout of run r37), insertion
323.0 ps, trunk 85.7 ps, SRAM clock lead 35.2 ps, ``clk_cfg`` 16.3 ps and
347.0 ps, ``clk_db`` 3.5 ps, 3.0% SLVT cells, 15,437 scan flops in 16 chains,
every chain flushed. The routed netlist is proved equal to the RTL with scan
held inactive (``make equivalence-routed``).

3. Release run r41 and the divider
==================================

r41 was ``make signoff`` from a clean clone of commit 5bc50ca into an empty
build folder. It rebuilt the layout of r39 exactly, and the 1 GHz sign-off
with the release bars passed 28 checks and failed two, after which the run
was stopped. The failing lines are below.

::

    FAIL  clocks       24 of 27 items passed, 3639 s
            fail port_skew/func/SS/clk_core: 0.22395 ns (at most 0.05),
                 u_clocks/divider$_SDFF_PP0_/CLK at 0.0768, mean 0.3008;
                 1 of 1274 port registers over
    FAIL  record       24 of 25 items passed, 0 s
            fail excepted_endpoints: 430, recorded as 428 (within 0.02)

The scan reorder by clock leaf (``flow/scan_order.tcl``) had put the
``clk_cfg`` divider, a sink group of its own about 220 ps ahead of the core
mean, at the head of chain 7, so ``scan_in[7]`` reached it and it became a
port register. An early flop at a chain end now moves one unit inwards, and
on the new layout the divider's scan input comes from a completion skid
register. The excepted endpoints grew by two with the new registers of the
repairs, which the recording runs r39 and r40 had not renewed because they
left out the exceptions check.

The layout was rebuilt from the clock tree on, and runs r42 (1 GHz) and r43
(900 MHz) are whole sign-off runs with ``--record`` on it, one after the
other, in the working build of commit c8454e9.

Run r42 passed the whole sign-off at 1 GHz, SIGNOFF PASS with 29 checks
(frozen, antenna, levels and faults not applicable), and renewed the
record. Run r43 did the same at 900 MHz, SIGNOFF PASS with 29 checks. The clocks check now finds the ``clk_core`` port
registers within 30.0 ps of the mean at SS (50 ps allowed). The table
compares the two layouts.

==================================  ===============  ===============  ===============
Figure                              r39 (1 GHz)      r42 (1 GHz)      r43 (900 MHz)
==================================  ===============  ===============  ===============
Setup at SS, func                   +40.2 ps         +33.0 ps         +144.0 ps
Hold, worst mode and corner         +10.1 ps         +5.9 ps          +5.9 ps
Wire length                         924,363 um       926,442 um       926,442 um
Registers, logic and clock network  15.09 mW         15.09 mW         13.59 mW
Power, workload at TT               67.59 mW         67.59 mW         63.35 mW
Static IR drop, VDD and VSS         not run          0.766%, 0.725%   0.723%, 0.684%
Timed and excepted endpoints        not run          99,541 and 430   99,541 and 430
Coverage, lines and branches        not run          99.5%, 98.7%     99.5%, 98.7%
Mutants, all and control            not run          30/30, 19/20     30/30, 19/20
==================================  ===============  ===============  ===============

The worst hold at 1 GHz is +5.9 ps at FF in the shift and capture modes, from
a config register to the write data of an SRAM. The own checks and their bad
cases passed on the new layout, and so did the routed-netlist equivalence and
the hold report. Skew at SS is 71.7 ps for ``clk_core``, insertion 324.2 ps,
trunk 84.4 ps, SRAM clock lead 33.6 ps, ``clk_cfg`` 16.3 ps and 345.4 ps,
``clk_db`` 3.7 ps, with 3,393 SLVT cells (3.7%).

In the build of r42, run r44 applied the release bars at 1 GHz (``signoff
run signoff/sqf_1ghz.toml --release`` after the record of r42 and r43 was
committed as af22ed9): SIGNOFF PASS with 30 checks, the record among them.
The release run of both grades is r45 (section 5).

4. Open
=======

* The random run fails on seed 27 at 1.0 ns with a fetch of one SQE from an
  SQ of weight 2 where the model expects two, on this RTL and on that of
  83de713. The fused holder asks for a one-SQE second-half fetch in the cycle
  in which a fetch that already carries that second half is being charged
  (``second_wanted`` in ``rtl/sqf_fused_holder.sv`` reads ``inflight_q``
  before the charge). The SQ's urgent bit then stays set after that fetch,
  and the next fetch of the SQ carries one plain SQE, which section 4.1 of
  the specification allows only for a second half. It costs rate, not order
  or data. Leaving out the request in the charge cycle
  (``!issue_hit[i]``), and in the load cycle (``!query_hit[i]``), passes seed
  27 and changes no other of seeds 1 to 60 in a copy. It was found after this
  layout and is not mended in it.
* The back-pressure phase's cases are reached by chance. In the sweep, seeds 4
  at 1.0 ns and 19 and 20 at 1.111 ns end without a completion offered from
  the skid entry. The sign-off runs seed 7, which reaches both.
* An abort whose SQ holds a waiting first half stays busy until the next SQE
  of that SQ arrives, by the rule of the specification, section 4.5.
* The order of fetches under refusals is not strict round robin. With
  ``dma_fetch_ready`` high one cycle in three, shares reach 22% from the mean
  and up to ten fetches of one SQ can pass while another waits.
* The doorbell FIFO's write-side hold (``write_hold``) acts only for pulses
  shorter than the datasheet's minimum in a zero-delay simulation, so no run
  reaches it.

5. Release run r45
==================

Run r45 is ``make signoff`` from a clean clone of commit c36de80 into an
empty build folder, which is release 2.1 (tag v2.1). It rebuilt the layout
from the RTL, wrote the hand-off views and the picture, ran the sign-off of
both grades with the release bars, one after the other, and then the own
checks and their bad cases, the bench in the project's simulator, the hold
report and the routed-netlist equivalence. It took 123 minutes (7,351 s) and
ended with ``make signoff`` exit 0. Its lines are quoted below.

.. code-block:: text

   SIGNOFF PASS sqf_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sqf: 30 passed; not applicable: frozen, antenna, levels, faults
   check_floorplan placed: 19 passed, 0 failed
   check_top_axi: 12 passed, 0 failed
   repairs-bad-fairness: the RTL of 83de713 failed as expected
   repairs-bad-purge_room: the RTL of 83de713 failed as expected
   repairs-bad-abort_waiting: the RTL of 83de713 failed as expected
   repairs-bad-reset_pulse: the RTL of 83de713 failed as expected
   equivalence-routed-bad: rejected as expected
   make signoff rc 0 after 7351 s

The rebuilt layout is that of runs r42 and r43: every recorded figure of
both grades came out equal to theirs, and the hand-off views that the run
wrote are byte for byte those committed in ``views/``. The figures of both
grades are listed below.

=====================================  ================  ================
Figure                                 1 GHz             900 MHz
=====================================  ================  ================
Setup at SS, func                      +33.0 ps          +144.0 ps
Setup at SS, shift and capture         +441.6 ps         +552.6 ps
Hold, every mode and corner            +5.9 ps           +5.9 ps
IR drop, VDD and VSS                   0.766%, 0.725%    0.723%, 0.684%
Registers, logic and clock network     15.09 mW          13.59 mW
Power of the workload at TT            67.59 mW          63.35 mW
Lines and branches covered             99.5%, 98.7%      99.5%, 98.7%
Mutants caught, all and control        30/30, 19/20      30/30, 19/20
Weight-1 rate                          428 per kcycle    431 per kcycle
Held command under contention          78 cycles         79 cycles
Timed and excepted endpoints           99,541 and 430    99,541 and 430
=====================================  ================  ================

The twelve bench runs passed in the project's simulator, and the routed
netlist was proved equal to the RTL with ``scan_en`` and ``test_mode`` held
at 0. The clock check at
SS gives the figures of section 3 (``clk_core`` skew 71.7 ps, insertion
324.2 ps, trunk 84.4 ps, SRAM clock lead 33.6 ps), and the hold report at FF
gives at least 7.9 ps in every class of the shift and capture modes and
10.3 ps in the functional mode (a doorbell tail input into its FIFO entry).
