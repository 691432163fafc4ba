.. ============================================================================
.. r12_capture.rst        capture mode on the release 1.0 layout
.. ============================================================================

==========================================
r12 and r13: capture mode, release 1.1
==========================================

1. Capture timed on the release 1.0 layout (r12)
================================================

Release 1.0 was signed off in the func and shift modes only. The capture
cycles of a stuck-at pattern (``test_mode`` 1, ``scan_en`` 0) clock the
config registers from ``clk_core`` through the test multiplexer while the
functional inputs are selected, and no mode timed them. The mode
``capture`` (``constraints/capture.sdc``) was written, added to the sign-off
configuration, and timed on the routed database of run r11 before any
change:

.. code-block:: text

   signoff run signoff/sqf.toml --only slack,clocks,electrical,sdc --out build/signoff/capture10

The worst setup and hold slack of each mode and corner are listed below in
ps, from the timing reports of that run.

=========  ======  ======  ======  ======  ======  ======
Mode       Setup                   Hold
---------  ----------------------  ----------------------
           SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
func       +35.0   +76.5   +87.6   +21.8   +16.2   +9.1
shift      +604.3  +780.7  +877.0  +21.8   +16.0   +9.1
capture    +604.3  +780.7  +877.0  +21.8   +16.0   +9.1
=========  ======  ======  ======  ======  ======  ======

Capture meets setup and hold at every corner, and its figures equal those
of shift in every position. Both test modes time the same set of 31,612
hold endpoints with the same slacks, because the timer checks the data and
the scan input of a scan flop in every mode, whatever ``scan_en`` is. The
capture paths between the two domains were therefore already timed under
the shift constraints, and the routed hold repair under those constraints
(run r07) had repaired them. The clock arrivals moved as expected: the
paths from config registers into core registers have +24.4 ps at FF in
capture against +50.4 ps in func, because the divided clock reaches the
config registers later in func.

.. code-block:: text

   func    FF  hold  +0.050  u_ring_walker/op_sq[1]$_DFFE_PP_/D  from u_config/sq_command_sq[1]$_DFF_P_
   capture FF  hold  +0.024  u_ring_walker/op_sq[1]$_DFFE_PP_/D  from u_config/sq_command_sq[1]$_DFF_P_

``make hold-report`` now times the layout in all three modes and gives the
paths that end on a functional data input apart from those that end on a
scan input or enable. At FF in capture it gives, in ps:

.. code-block:: text

   input_to_register           11.2  clk_db    db_tail[5] -> u_doorbell_fifo/g_entry[10].entry[5]$_DFF_P_/D
   register_to_output          27.2  clk_core  u_dispatch/be_cmd_data[213]$_DFF_P_/QN -> be_cmd_data[213]
   into_sram                   19.0  clk_core  u_config/sq_command_base[15]$_DFF_P_/QN -> u_ring_walker/u_sq_word_a/u_ram/wd_in[15]
   register_to_data            15.2  clk_core  u_config/sq_base_lo[28]$_DFF_P_/QN -> u_config/sq_command_base[16]$_DFF_P_/D
   register_to_scan             9.4  clk_core  u_config/axi_awready$_SDFF_PP0_/QN -> u_completion/q_cid_q[3][5]$_DFFE_PP_/SI

No repair was needed, so release 1.1 has no ECO. It is the layout of
release 1.0, signed off in three modes, and ``make`` rebuilds it unchanged.
The timing above is that of the layout built by run r11 from commit 3bef0d0,
timed with the constraints of commit 72d8ea1.

2. Release run (r13)
====================

r13 is ``make signoff`` from a fresh clone of commit 90e3055 under the
project's folder into an empty build folder: the rebuild of release 1.0 to
GDS, the hand-off views with ``sqf_capture.sdc`` and the picture, the
sign-off with the release bars in the three modes, every own check and its
bad case, the twelve bench runs in the project's simulator and the hold
report in the three modes. Before it, the record was renewed for the figures
that the third mode moves (24 exceptions over 216 endpoints against 16 over
148, 94,870 timed endpoints against 63,248), with
``signoff run signoff/sqf.toml --only exceptions,constrained,crossings
--record``. A first attempt of r13 stopped when the sign-off process was
killed for lack of memory, while a partial sign-off of another layout ran
beside it. The run was repeated alone. It took 67 minutes and ended in

.. code-block:: text

   PASS  sdc          33 of 33 items passed, 3494 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sqf: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed and every bad case was rejected. The figures of r13
equal those of r11 in every position, and those of capture equal those of
r12, as listed below.

=============================  ==================  ==================
Figure                         r11 (release 1.0)   r13 (release 1.1)
=============================  ==================  ==================
Modes signed off               func, shift         func, shift, capture
Setup slack at SS              +35.0 ps (func)     +35.0 ps (func),
                                                   +604.3 ps (capture)
Hold slack at FF               +9.1 ps             +9.1 ps in each mode
Placed cells                   81,025              81,025
Wire length                    842,728 um          842,728 um
Static IR drop, VDD and VSS    0.98%, 0.89%        unchanged (estimate)
Power, workload at TT          69.8 mW             69.8 mW (estimate)
Mutants, all and control       30 of 30, 20 of 20  30 of 30, 20 of 20
Coverage, lines and branches   99.1%, 98.3%        99.1%, 98.3%
Exceptions, timed endpoints    16, 63,248          24, 94,870
=============================  ==================  ==================

Not checked: the DRC deck ran on 85 of 425 windows, the rtl check left 14
of 46,367 compare points to 20,000 random cycles as in r11, the SRAM figures
rest on typical-only views, and ``make model`` was not run in this release
run.
