.. ============================================================================
.. r24_release_2_0.rst    runs r24 to r26, release 2.0 in both grades
.. ============================================================================

==========================================
r24 to r26: release 2.0 in both grades
==========================================

1. Layout
=========

The layout of release 2.0 was built by ``make gds handoff picture`` with 6
threads from the sources of commit a02aba9 (the RTL of runs r22 and r23 with
the depth changes of section 10.2 of the specification, and the derived
utilization of section 10.4). Runs r24 and r25 are sign-off runs on that
layout in the build folder, with ``--record``, of ``signoff/sqf_1ghz.toml``
and of ``signoff/sqf.toml`` at commit e22cd0c, which adds only the committed
views and the picture. They ran the checks that hold recorded figures (bench,
size, sdc, power, slack and routing, then placement, constrained and
exceptions), and their figures went into ``runs/signoff.csv``. Run r26 is
``make signoff`` from a clean clone of the release commit into an empty build
folder.

2. Timing
=========

The grades differ only in the core period, so the same paths bind in both.
The worst setup path at 1 GHz runs from the purge handshake register into
the purge offer register of dispatch, and the worst hold path is a doorbell
tail bit into its FIFO entry on ``clk_db``. The worst slacks at SS (setup) and
FF (hold) are listed below in ps.

=====================  ==============  ==============  ==============
Figure                 r21, 1.2 RTL    r24, 1 GHz      r25, 900 MHz
=====================  ==============  ==============  ==============
Setup, func            -65.4 (GR)      +30.1           +141.1
Setup, shift, capture  not run         +516.2          +627.2
Hold, every mode       not run         +6.1            +6.1
Power at TT            not run         74.0 mW         69.1 mW (r26)
=====================  ==============  ==============  ==============

.. code-block:: text

   setup/func/SS | 0.030084 ns (at least 0), u_dispatch/purge_handshake_tag[6]$_SDFF_PP0_/QN to u_dispatch/be_purge_tag[7]$_SDFFE_PP0P_/D
   output_setup/func/SS | 0.11165 ns (at least 0), u_clocks/phase$_SDFF_PP0_/QN to cfg_phase
   hold/func/FF | 0.00607 ns (at least 0), db_tail[9] to u_doorbell_fifo/g_entry[12].entry[9]$_DFF_P_/D
   output_hold/func/FF | 0.038826 ns (at least 0), u_dispatch/be_cmd_data[379]$_DFF_P_/QN to be_cmd_data[379]

3. Release run
==============

Run r25 was the first record run of ``signoff/sqf.toml``. Its power check
failed on the period, because the bench and the workload took ``clk_core``
at 1 ns from ``design.json``, and its sdc check failed on the design's target
of 1 ns. The 900 MHz configuration now names a design description with the
core clock at 1.111 ns, which make writes from ``design.json``
(``scripts/grade_design.py``), and run r26 recorded the bench, placement and
power of that grade (69.1 mW).

Run r27 is ``make signoff`` from a clean clone of commit 0aa76f1 into an
empty build folder, with 6 threads. It took 84 minutes. The layout it built
is the one of r24: its routed DEF is identical, and its timing views equal
the committed ones. Its verdicts are

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS sqf_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   FAIL  record       18 of 19 items passed, 0 s
         fail listed: 5 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, multicycles, timed_endpoints
   SIGNOFF FAIL sqf (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The record runs of the 900 MHz grade had left out the constrained and
exceptions checks, whose constraint audit gives those five figures, so the
release bars of that grade failed on the record alone. Every own check and
its bad case, the twelve bench runs in the project's simulator and the hold
report passed. The drop of the 1 GHz grade is 0.764% on VDD and 0.725% on
VSS against its 1.0%, and that of the 900 MHz grade 0.721% and 0.684%
against 2%.

Run r28 recorded those five figures first, on the same layout in the
project's build folder, with the constrained and exceptions checks of
``signoff/sqf.toml`` and ``--record`` (commit b75a429). A clean clone of that
commit then built the layout into an empty build folder (``make gds handoff
picture``, 311 s) and ran ``signoff run signoff/sqf.toml --release``:

.. code-block:: text

   SIGNOFF PASS sqf: 30 passed; not applicable: frozen, antenna, levels, faults

4. Not run or open
==================

The rtl check of both
grades leaves 11 of 48,444 compare points to random cycles. The five surviving
mutants of the sign-off (the testbench description, section 7.1) and the
skid entries' light use by the locked bench stand as open items.
