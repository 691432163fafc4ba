.. ============================================================================
.. r22_grid_and_skid.rst  runs r22 and r23, grid and skid entries at 1 GHz
.. ============================================================================

===================================================
r22 and r23: the grid and the skid entries at 1 GHz
===================================================

1. Grid, run r22
================

Release 1.2 drops 0.976% on VDD in the sign-off at 68.0 mW, and its worst
points are the context SRAMs on the north-west, where the SRAMs' Liberty
power and the specification's figure add up. The share of the 1 GHz grade is
1.0% per rail. Before any layout of release 2.0, the release 1.2 layout was
analysed with OpenROAD's static solver (``analyze_power_grid``) with its grid
rebuilt by pdngen from a trial copy of ``flow/pdn.tcl``, read back through
DEF as the sign-off reads it, and with each instance's power of the r18
sign-off raised by a tenth. The unchanged grid gave 0.96% at the r18 power,
close to the sign-off's 0.98%, so the trial tracks the sign-off. The variants
gave the figures below.

=====================================================  ==========
Grid, instance power of r18 plus 10%                   VDD drop
=====================================================  ==========
Release 1.2 grid                                       1.06%
M8 at 10.8 um pitch (half that of M9)                  0.77%
M7 at 5.4 um pitch                                     0.76%
Extra M5 straps over the SRAMs at 1.35 um pitch        1.26%
=====================================================  ==========

M8 carries supply alone, so its denser straps cost no signal track, while
M7 carries signals. The extra M5 straps over the SRAMs raised the drop,
because pdngen left some of them unjoined to the M4 rails. The grid of
release 2.0 takes M8 at 10.8 um (commit d4bc6c4).

Run r22 is that grid with the RTL of release 1.2, ``make gds`` at commit
d4bc6c4 and ``signoff run signoff/sqf_1ghz.toml --only grid,power,ir,slack``.

.. code-block:: text

   PASS  grid         7 of 7 items passed, 63 s
   FAIL  slack        53 of 54 items passed, 214 s
         fail setup/func/SS: -0.034019 ns (at least 0), be_cmd_ready to u_staging/slots_free[7]$_SDFF_PP1_/D; 169 of 30944 endpoints miss
   PASS  power        4 of 4 items passed, 400 s
   PASS  ir           2 of 2 items passed, 502 s
   drop/VDD  0.767 % (at most 1), 5.37 mV at u_context_table/u_bank0_hi/u_ram (49.272, 139.536)
   drop/VSS  0.72357 % (at most 1), 5.07 mV at u_context_table/u_bank0_lo/u_ram (32.552, 139.152)

The power of r22 is 73.8 mW at 1 GHz on the workload at TT, against 68.0 mW
at 900 MHz in r18, and the drop is 0.767% on VDD and 0.724% on VSS.

2. Skid entries and AXI copies, run r23
=======================================

Run r23 is the layout of commit d565fdf: the skid entries on ``be_cmd_`` and
``cpl_``, the AXI copies loaded on the rising edges of ``clk_cfg`` with their
two-cycle exceptions, and the grid of r22. ``make gds`` ran with 6 threads,
then ``signoff run signoff/sqf_1ghz.toml --only slack,clocks,electrical``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 228 s
   PASS  slack        54 of 54 items passed, 229 s
   PASS  clocks       27 of 27 items passed, 2026 s
   figures: period_ns=1 setup_slack_ns=0.024738 hold_slack_ns=0.003656

The groups of run r21 that the skid entries and the copies address are gone
from the report, and the block meets 1.0 ns in the three modes at SS and FF.

==========================  =============  =============  ==============
Figure                      r21            r22            r23
==========================  =============  =============  ==============
RTL                         release 1.2    release 1.2    skid, AXI
Grid                        release 1.2    M8 at 10.8 um  M8 at 10.8 um
Stage                       global route   GDS            GDS
Setup at SS, func           -65.4 ps (GR)  -34.0 ps       +24.7 ps
Hold at FF                  not read       +0.1 ps        +3.7 ps
Static drop VDD             not run        0.767%         not run
==========================  =============  =============  ==============

3. Not run
==========

r22 and r23 ran only the named checks of the sign-off. The changes of
section 10.2 of the specification that go into logic depth came after r23
and are in the release candidate.
