.. ============================================================================
.. README.rst             table of layout and sign-off runs
.. ============================================================================

=========
sqf runs
=========

1. Runs
=======

Every run below was made from committed files with ``make`` and 6 threads for
the layout. The table gives the stage reached and the main figures of each
run. Slack is in ps at the slow corner for setup and at the worst corner for
hold. The overflow is that of global routing over the real tracks, or of
global placement where the run stopped there. The DRC count is that of the
detailed router, or of the sign-off routing check where it ran.

=====  =======  ====================  ========  ==========  ========  ==========  ========  ========================
Run    Commit   Stage reached         WNS ps    TNS ps      Hold ps   Overflow    DRC       Area
=====  =======  ====================  ========  ==========  ========  ==========  ========  ========================
r01    6d47320  detailed placement    -119.0    -29,595     n/a       0.0988      n/a       core 257.4 x 171.7 um
r02    aa5221b  GDS                   met       0           -0.4      0           3         98,170 cells
r03    e4f9bae  GDS, whole sign-off   +39.9     0           -1.3      0           3         core 38,873 um2
r04    6c43e17  GDS                   not kept  not kept    not kept  0           not kept  82,920 cells
r05    455cdd2  GDS, whole sign-off   +26.7     0           +6.1      0           0         77,931 cells, 37,499 um2
r06    84eb910  GDS, whole sign-off   +33.3     0           +4.5      0           0         79,414 cells, 37,508 um2
r07    2353d98  GDS, whole sign-off   +26.0     0           -1.5      0           0         80,719 cells, 37,508 um2
r08    7a20c9b  GDS, release run      +35.0     0           +9.1      0           0         81,025 cells, 37,508 um2
r09    7a20c9b  whole sign-off        +35.0     0           +9.1      0           0         81,025 cells, the record
r10    6cc3237  GDS, release run      +35.0     0           +9.1      0           0         81,025 cells, as r08
r11    3bef0d0  GDS, release run      +35.0     0           +9.1      0           0         81,025 cells, release 1.0
r12    3bef0d0  timing in 3 modes     +35.0     0           +9.1      0           0         the layout of r11
r13    90e3055  GDS, release run      +35.0     0           +9.1      0           0         81,025 cells, release 1.1
r14    4a7c826  ECO to GDS, partial   +28.5     0           +6.3      0           0         82,614 cells, attempt g
r15    37274c6  ECO, whole sign-off   +29.1     0           +1.3      0           0         attempt f, FAIL
r16    676e478  ECO, whole sign-off   +10.4     0           +9.1      0           0         82,496 cells, the record
r17    f66293c  ECO, release run      +10.4     0           +9.1      0           0         82,496 cells, release 1.2
r18    e556dc9  whole sign-off        +10.4     0           +9.1      0           0         82,496 cells, rebuilt 1.2
r19    14c5265  release run           +10.4     0           +9.1      0           0         82,496 cells, lock not run
r20    ffd14f1  release run           +10.4     0           +9.1      0           0         82,496 cells, release 1.2.1
r21    8bdccd8  global route, 1.0 ns  -65.4     -10,626     n/a       0           n/a       1.2 RTL at 1 GHz, 60.8%
r22    d4bc6c4  GDS, partial checks   -34.0     -2,866      +0.1      0           not kept  1.2 RTL, 2.0 grid, 73.8 mW
r23    d565fdf  GDS, partial checks   +24.7     0           +3.7      0           not kept  skid entries, AXI copies
r24    e22cd0c  GDS, record, 1 GHz    +30.1     0           +6.1      0           0         89,009 cells, 2.0 candidate
r25    e22cd0c  record, 900 MHz       +141.1    0           +6.1      0           0         FAIL, bench at 1 ns
r26    02a4bfb  record, 900 MHz       not run   not run     not run   0           0         power 69.1 mW at 1.111 ns
r27    0aa76f1  release run           +30.1     0           +6.1      0           0         1 GHz PASS, 900 MHz record
r28    b75a429  release run, 900 MHz  +141.1    0           +6.1      0           0         900 MHz PASS, release 2.0
r29    9d79c38  routed equivalence    n/a       n/a         n/a       n/a         n/a       release 2.0 layout, proved
r30    4163c66  mutant draws          n/a       n/a         n/a       n/a         n/a       bench of 2.0.1, seed 2026
r31    05d4cc2  release run, stopped  +30.1     0           +6.1      0           0         1 GHz PASS, then stopped
r32    4163c66  release run           +30.1     0           +6.1      0           0         2.0.1 PASS, both grades
r33    4163c66  power check           n/a       n/a         n/a       n/a         n/a       2.0.1 layout, 21.50 mW
r34    d730a7d  GDS, partial checks   not kept  not kept    -0.3      0           not kept  first clock gates, 15.19 mW
r35    c1819ab  GDS, record, 1 GHz    not kept  not kept    not kept  0           not kept  audits timed out at 60 min
r36    d021680  GDS, whole sign-off   not kept  not kept    not kept  0           not kept  rtl check ERROR, names
r37    2dadbd9  GDS, whole sign-off   not kept  not kept    not kept  0           0         electrical FAIL, scan_en
r38    9085944  GDS, record, 1 GHz    +32.5     0           +10.0     0           0         2.1 layout PASS, 15.47 mW
r39    0d00f79  GDS, record, 1 GHz    +40.2     0           +10.1     0           0         repaired RTL, 15.09 mW
r40    2d873f2  record, 900 MHz       +151.2    0           +10.1     0           0         13.59 mW, bench FAIL
r41    5bc50ca  release run, stopped  +40.2     0           +10.1     0           0         1 GHz FAIL, clocks, record
r42    c8454e9  GDS, whole sign-off   +33.0     0           +5.9      0           0         1 GHz PASS, the record
r43    c8454e9  whole sign-off        +144.0    0           +5.9      0           0         900 MHz PASS, the record
r44    af22ed9  release bars, 1 GHz   +33.0     0           +5.9      0           0         1 GHz PASS, working build
r45    c36de80  release run           +33.0     0           +5.9      0           0         2.1 PASS, both grades
r46    8a8e357  GDS, whole sign-off   +25.8     0           +2.3      0           0         1 GHz gatesim FAIL, record
r47    b4d0df2  whole sign-off        +136.8    0           +2.3      0           0         900 MHz bench FAIL, record
r48    e7ab81f  release run           +25.8     0           +2.3      0           0         2.2 PASS, both grades
r49    70d89d4  GDS, whole sign-off   +34.9     0           +8.9      0           0         1 GHz PASS, the record
r50    84089be  whole sign-off        +145.9    0           +8.9      0           0         900 MHz PASS, the record
r51    8e27ba0  release run           +34.9     0           +8.9      0           0         2.3 PASS, both grades
r52    9c8a400  release run           +34.9     0           +8.9      0           0         2.3.1 PASS, both grades
r53    383c4ee  GDS, whole sign-off   +30.9     0           +10.9     0           0         1 GHz PASS, the record
r54    8f48c02  record, 900 MHz       +141.9    0           +10.9     0           0         size, slack, power only
r55    ad76782  release run           +30.9     0           +10.9     0           0         1 GHz PASS, 900 MHz cut
=====  =======  ====================  ========  ==========  ========  ==========  ========  ========================

The record of each run that decided something is listed below.

======  ==================================  =================================================
Run     Record                              Decision
======  ==================================  =================================================
r01     ``r01_first_placement.rst``         ready queue, tag-state ports and port registers
                                            reworked before routing
r02     ``r02_first_route.rst``             the trial netlist routes clean enough for a
                                            whole sign-off run
r03     ``r03_first_signoff.rst``           every class of violation known; crossings, the
                                            RTL reader and the test-mode nets mended
r04     (table row only)                    ``RANGE_LOCKS`` of 8 routes with the same flow
r05     ``r05_signoff_pass.rst``            the first layout that passes the whole sign-off
r06     ``r06_purge_fix.rst``               purge lane fix, stronger test-mode trees; the
                                            signed-off layout
r07     ``r08_closure.rst``                 changes since freeze; shift-mode hold and the
                                            divider's clock slew mended
r08     ``r08_closure.rst``                 the release layout; every check but the record
                                            passes, the record is renewed in r09
r09     ``r08_closure.rst``                 the release layout passes the whole sign-off and
                                            renews the record
r10     ``r11_release.rst``                 the release run passes on the layout of r08
r11     ``r11_release.rst``                 release 1.0 signed off, with the bench in both
                                            simulators
r12     ``r12_capture.rst``                 the release 1.0 layout meets the capture mode
                                            without repair
r13     ``r12_capture.rst``                 release 1.1 signed off in three modes
r14     ``r14_held_eco.rst``                the ECO of release 1.2 on the routed layout
r15     ``r14_held_eco.rst``                two port buffers and the ECO's size fail; port
                                            buffers mended in attempt g
r16     ``r14_held_eco.rst``                attempt h passes every check; the record of
                                            release 1.2 is written
r17     ``r14_held_eco.rst``                release 1.2 signed off
r18     ``r18_handoff.rst``                 the release 1.2 layout rebuilds exactly; power
                                            breakdown with the SRAMs counted twice
r19     ``r18_handoff.rst``                 the hand-off passes in a clone where the lock
                                            check had nothing to compare, so it did not run
r20     ``r18_handoff.rst``                 release 1.2.1, the hand-off of the same layout,
                                            signed off
r21     ``r21_baseline_1ghz.rst``           the release 1.2 RTL misses 1.0 ns by 65 ps after
                                            repair; the fixes of release 2.0 by group
r22     ``r22_grid_and_skid.rst``           M8 at half the pitch of M9 keeps the drop at
                                            0.77% at 1 GHz
r23     ``r22_grid_and_skid.rst``           the skid entries and AXI copies meet 1.0 ns
r24     ``r24_release_2_0.rst``             the release 2.0 layout, recorded at 1 GHz
r25     ``r24_release_2_0.rst``             the 900 MHz grade needs its own design
                                            description for the bench's period
r26     ``r24_release_2_0.rst``             the 900 MHz grade recorded
r27     ``r24_release_2_0.rst``             release 2.0, the release run in both grades
r28     ``r24_release_2_0.rst``             the 900 MHz grade signed off with its record
r29     ``r29_routed_equivalence.rst``      the routed netlist equals the RTL; causes of the
                                            11 points left to random cycles
r30     ``r30_bench_2_0_1.rst``             the skid and mutant phases; the release draw and
                                            a fresh draw with seed 2026
r31     ``r30_bench_2_0_1.rst``             stopped after the 1 GHz grade passed, for the
                                            phases of the fresh draw's survivors
r32     ``r30_bench_2_0_1.rst``             release 2.0.1, the release run in both grades
r33-38  (release notes, section 5)          the clock gates of release 2.1; no record file
r39     ``r39_repairs.rst``                 the repaired layout recorded at 1 GHz
r40     ``r39_repairs.rst``                 recorded at 900 MHz; the back-pressure phase
                                            strengthened after its bench failure
r41     ``r39_repairs.rst``                 the divider heads a scan chain; excepted
                                            endpoints not recorded
r42     ``r39_repairs.rst``                 the final layout passes the whole sign-off at
                                            1 GHz and is recorded
r43     ``r39_repairs.rst``                 the final layout passes the whole sign-off at
                                            900 MHz and is recorded
r44     ``r39_repairs.rst``                 the final layout passes the release bars at
                                            1 GHz in the working build
r45     ``r39_repairs.rst``                 release 2.1, the release run in both grades
r46     ``r46_walker_order.rst``            the walker's new layout recorded at 1 GHz; the
                                            doorbell reset check left ``scan_out`` out
r47     ``r46_walker_order.rst``            recorded at 900 MHz; the back-pressure phase
                                            aims its aborts at the skid entry
r48     ``r46_walker_order.rst``            release 2.2, the release run in both grades
r49     ``r49_slow_tags.rst``               the walker's layout under slow retires recorded
                                            at 1 GHz
r50     ``r49_slow_tags.rst``               recorded at 900 MHz
r51     ``r49_slow_tags.rst``               release 2.3, the release run in both grades
r52     ``r52_cid_bits.rst``                release 2.3.1, the bench with every CID bit, the
                                            release run in both grades
r53     ``r53_urgent_turns.rst``            the layout of the mended walker and holder
                                            recorded at 1 GHz
r54     ``r53_urgent_turns.rst``            its 900 MHz figures recorded check by check
r55     ``r53_urgent_turns.rst``            release 2.4, the release run; the 900 MHz grade's
                                            audit had not ended when the work stopped
======  ==================================  =================================================

Run r04 kept only its cell count, because its database and reports were not
kept. It reached GDS, so its global route had no overflow, since the flow
stops on one.
