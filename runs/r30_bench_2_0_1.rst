.. ============================================================================
.. r30_bench_2_0_1.rst    runs r30 to r32, release 2.0.1
.. ============================================================================

=======================================
r30 to r32: release 2.0.1
=======================================

1. Bench
========

Release 2.0.1 keeps the layout of release 2.0 and adds phases to the bench
(testbench description, sections 2.1 and 2.2). The sign-off command takes
at most twelve runs, so each phase runs at the end of an existing run, after
its own stimulus and checks, and prints the core edge and SQE count at which
it starts. At 1 GHz in the sign-off these equal the end of the same run on
the bench of release 2.0, as the table below shows.

============  ================================  =========================
Run           Phase starts (edge, SQEs)         Run ends (edge, SQEs)
============  ================================  =========================
abort         20,439, 74                        34,199, 953
reset         6,691, 3,956                      7,642, 3,974
axi           4,395, 15                         8,249, 38
random        9,781, 4,489                      14,462, 5,541
doorbell      4,877, 845                        5,211, 893
holder        10,589, 610                       17,973, 5,240
fused         18,900, 759                       22,514, 965
purge         15,332, 8,460                     19,180, 8,486
reservation   5,796, 1,911                      8,423, 3,447
============  ================================  =========================

The figures that the bench prints are unchanged (``bench_held_wait_max_cycles``
78, ``bench_purge_scan_cycles`` 522 and the rest), so ``runs/signoff.csv``
was not renewed. The twelve runs took 20.6 s of simulation in the
sign-off's bench check of run r30 and 25.5 s in run r32, which shared the
machine with other runs, against 13.9 s in release 2.0 and a limit of 40 s.

No phase found a fault in the RTL. The reference model failed every command
that a purge matched in the ``be_cmd_`` skid entry, because it took a late
offer as the dispatch of a STAGED command. The model was corrected
(testbench description, section 7.2), and no run of release 2.0 had reached
the case.

2. Mutants
==========

Each draw below was made by the sign-off's mutant check on
``signoff/sqf_1ghz.toml``. The release draw is the one without a seed, which
every release run makes. Run r30 is the draw with seed 2026 on the final
bench.

=========  =======  ============  ===============  ================  ==========================
Run        Commit   Draw          All modules      Control logic     Survivors
=========  =======  ============  ===============  ================  ==========================
r28        b75a429  release       27 of 30         18 of 20          five (section 7.1)
(work)     477412d  release       30 of 30         20 of 20          none
(work)     477412d  seed 2026     23 of 30, FAIL   16 of 20          eleven
r30        4163c66  seed 2026     26 of 30         20 of 20          2, 12, 13, 16
r32        4163c66  release       30 of 30         20 of 20          none
=========  =======  ============  ===============  ================  ==========================

The draw with seed 2026 first failed the bar of all modules. Its survivors
lay in the reservation types 4 and 5, the partner lookups of the purge in the
lock table and the fused holder, the lock grant search, the staging free
count, the doorbell read-pointer synchronizer, a walker clock gate and the
context table's prefetched tag count. The reservation type phase and the
partner-lane phase (testbench description, section 2.2) catch seven of them,
each also as a broken copy of the RTL in ``make resv-bad`` and ``make
partner-bad``. A doorbell FIFO phase was tried for the synchronizer bit and
did not catch it, so it was not kept. The verdict on every survivor is
given in the testbench description, section 7.2.

The mutant check's lines of r30 are quoted below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 755 s
     all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
     control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
     survivor 2 (all): rtl/sqf_context_table.sv:259: u_context_table.tags_ready[1] stuck at 1
     survivor 12 (all): rtl/sqf_staging.sv:193: u_clocks.u_core_reset_sync.q stuck at 0 as the
       condition of 'slots_free <= (SLOT_W + 1)'(SLOTS);'
     survivor 13 (all): rtl/sqf_sync2.sv:15: u_doorbell_fifo.u_read_pointer_sync.first_stage[1] stuck at 0
     survivor 16 (all): rtl/sqf_clock_gate.sv:12: u_ring_walker.g_map[15].u_gate.enable stuck at 1

3. Release runs
===============

Run r31, ``make signoff`` from a clean clone of commit 05d4cc2, passed the
1 GHz grade with the release bars (SIGNOFF PASS, 30 checks) and was stopped
during the 900 MHz grade, because the phases for the fresh draw's survivors
were then added to the bench. Run r32 is ``make signoff`` from a clean clone
of commit 4163c66 into an empty build folder, which is release 2.0.1.

Run r32 took 85 minutes (5,079 s) and ended with ``make signoff`` exit 0.
Its lines are quoted below. The routed DEF is identical to that of run r27,
so the layout of release 2.0 is unchanged.

.. code-block:: text

   SIGNOFF PASS sqf_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sqf: 30 passed; not applicable: frozen, antenna, levels, faults
   check_top_axi: 12 passed, 0 failed
   equivalence-routed-bad: rejected as expected
   bench-check-bad: stopped by the purge check as expected
   make signoff rc 0 after 5079 s

The figures of both grades are listed below.

=====================================  ================  ================
Figure                                 1 GHz             900 MHz
=====================================  ================  ================
Setup at SS, func                      +30.1 ps          +141.1 ps
Setup at SS, shift and capture         +516.2 ps         +627.2 ps
Hold at FF, every mode                 +6.1 ps           +6.1 ps
IR drop, VDD and VSS                   0.764%, 0.725%    0.721%, 0.684%
Power of the workload at TT            74.0 mW           69.1 mW
Lines and branches covered             99.5%, 98.4%      99.5%, 98.6%
Mutants caught, all and control        30/30, 20/20      30/30, 20/20
Held command under contention          78 cycles         79 cycles
=====================================  ================  ================

Every own check and its bad case passed, with the new ones: the top AXI
check at two cycles and its bad case at one, the routed-netlist equivalence
and its bad case, and the bench runs on the eleven broken RTL copies of
``make walker-bad``, ``make resv-bad``, ``make partner-bad`` and ``make
bench-check-bad``. The twelve runs passed in the project's simulator, and the
hold report gives at least 4.2 ps at FF in every class and mode (a doorbell tail input into its FIFO entry).

The mutant draw with seed 2026 was not repeated in r32, and the coverage of
that draw's bench was not measured apart from the release run.
