.. ============================================================================
.. r21_baseline_1ghz.rst  run r21, release 1.2 RTL at 1.0 ns
.. ============================================================================

=============================================
r21: the release 1.2 RTL at 1.0 ns, unchanged
=============================================

1. Run
======

r21 is the RTL of release 1.2 (release 1.0 with the held-command patch
folded in, commit 8bdccd8), synthesized and laid out with the floorplan,
grid, clock tree and repair scripts of release 1.2 and the constraints of the
1 GHz grade: ``clk_core`` at 1000 ps, ``clk_cfg`` at 2000 ps, 33 ps of setup
uncertainty and 5% OCV. Scan flops and clock gates are in from the floorplan
on. ``make place`` and then ``make global-route`` ran with 6 threads, and
``scripts/timing_groups.tcl`` grouped the failing setup endpoints at SS by
unit and class twice: on the placement with ideal clocks, before any timing
repair, and on the global route with the clock tree and the repair of the
tree stage, on placement parasitics.

2. Placement, ideal clocks
==========================

The placement misses by 377 ps at 5,338 endpoints. Its worst paths start at
the purge lane tags (``u_purge/main_tag``) and end in the free counts of the
held list, the completion queue and the tag array, 27 to 35 cells deep. The
table below gives each group with its count, its worst slack and the depth
of its deepest path.

================  ============  =====  ========  =====
Unit              Class         Count  Worst ps  Depth
================  ============  =====  ========  =====
u_dispatch        register       1301    -376.9     35
u_completion      register       1223    -372.0     27
u_context_table   register       2047    -352.3     28
u_fused_holder    register        223    -335.4     26
u_staging         register        150    -333.6     27
u_intake          register        153    -312.2     27
u_range_locks     register         51    -303.9     25
u_ring_walker     register        106    -295.0     25
u_purge           register         73    -231.1     22
u_purge           port input        6    -150.3     17
u_intake          port input        1     -82.4     11
u_staging         SRAM write        3     -32.1     22
u_config          port output       1     -14.4      2
================  ============  =====  ========  =====

3. Global route, clock tree and repair
======================================

The flow's repair after the clock tree recovers most of it. At global route
the block misses by 65.4 ps at 235 endpoints (TNS -10.6 ns), with 86,604
components and a utilization of 60.8%. What is left sorts into the groups
below.

================  ============  =====  ========  =====  ==========================================
Unit              Class         Count  Worst ps  Depth  Worst path
================  ============  =====  ========  =====  ==========================================
u_staging         port input      154     -65.4     20  ``be_cmd_ready`` to a staging SRAM enable
u_dispatch        port input       23     -59.0     19  ``be_cmd_ready`` to ``ready_free``
u_completion      port input       18     -55.7     14  ``cpl_ready`` to ``out_tag_q``
u_config          port output       5     -51.8      5  ``axi_awready`` copy to its port
u_range_locks     register          9     -48.2     25  ``s3_start_q`` to ``hit_q``
u_dispatch        register         11     -46.9     30  lock ``valid_q`` to ``held_free``
u_purge           port input        3     -41.4     17  ``dma_fetch_ready`` to ``outstanding_q``
u_intake          port input        8     -37.8     17  ``be_cmd_ready`` to ``last_bank_q``
u_intake          register          2     -26.2     25  ``s2_data_q`` to ``s3_code_q``
u_ring_walker     register          1     -19.5     21  ``urgent_any`` to ``pick_valid``
u_clocks          port input        1     -13.1      2  ``scan_in[5]`` to the divider's scan input
================  ============  =====  ========  =====  ==========================================

The worst path runs from the back end's ready through the output stage's
move, the ready queue's pop and the staging read to an SRAM enable. The
port's 555 ps leave 412 ps for it after the uncertainty.

.. code-block:: text

   555.0  888.2 ^ input external delay
    20.6  913.8 ^ input848/Y (BUFx6f_ASAP7_75t_SL)
    ...       (12 more cells, SLVT already)
    64.9 1255.9 ^ u_staging/u_bank0_hi/u_ram/ce_in (fakeram7_64x256)
         1190.5   data required time
   -65.4   slack (VIOLATED)

4. Plan of fixes
================

Each change of release 2.0 names one of the groups of section 3.

1. ``be_cmd_ready`` (185 endpoints in three units) and ``cpl_ready`` (18): a
   skid entry at each port, so that the ready drives only the output stage.
2. AXI outputs (5): the ``clk_core`` copies load only on the core edges on
   which ``clk_cfg`` rises, with a two-cycle exception to the outputs.
3. ``hit_q`` of the range locks and ``held_free`` of the held list: less
   depth behind the 48-bit compare and the free count, by precomputation,
   with the two-cycle interlock kept.
4. ``dma_fetch_ready`` into the purge's outstanding count, ``s3_code_q`` of the
   intake and ``pick_valid`` of the ring walker: depth after the port and in
   the decode.
5. ``scan_in[5]``: a layout fix, because the port's budget and the hold
   buffers of the scan input meet at the divider's scan flop.

The placement groups of section 2 show where the repair works hardest. The
purge lane tags fan out to five units, and the free counts end in adders, so
these are reduced too where the margin at global route stays under about
50 ps.

5. Not run
==========

Detailed routing, extraction and the sign-off were not run on r21, because
the layout of release 1.2 at 1.0 ns is only the baseline of the changes.
Hold was not read at this stage.
