.. ============================================================================
.. r29_routed_equivalence.rst  run r29, routed netlist against the RTL
.. ============================================================================

==============================================
r29: equivalence of the routed netlist
==============================================

1. Proof
========

Run r29 proves the routed netlist of release 2.0 (``6_final.v``, scan chains
stitched) equal to the RTL with the equivalence tool, with ``scan_en`` and
``test_mode`` held at 0 and ``scan_out`` taken off both sides. The registers
are compared free, not one to one, and no reset is named, so the claim holds
for every power-up state of the netlist. For each one the RTL has a state
from which every output and every macro pin behaves alike on every input
sequence. The runs were made from commit 9d79c38 on the routed layout of
release 2.0, copied into the build folder with its dates kept, whose
stages make found up to date.

The proof compares 702 outputs and 1,510 pins of the ten SRAM macros, and
holds 15,521 state bits of the netlist against 15,524 of the reference. It
took 26.8 s of the 28 s of the whole target, with 4 threads. Glitches
on clocks and resets are not looked for, because the block has two clocks,
and are left to the timing and crossing checks. The tool's own lines are
quoted in the tool notes (Tools of the sqf build, section 4).

2. Points left to random cycles
===============================

The rtl check of the sign-off compares the same netlist register by register
from matching start states, and in run r28 it left 11 of 48,444 compare
points to 64 random runs of 20,000 cycles:

.. code-block:: text

   undecided registers u_fused_holder.first_halves_waiting[1]
   undecided registers u_config.axi_bresp[0]
   undecided registers u_ring_walker.dma_fetch_addr[0]
   only in the RTL: completion_free[0]

The causes are listed in the table below with the verdict of run r29. The
first row is arithmetic, the other three are constant bits.

=========================================  ================================================  ===============================
Point                                      Cause                                             r29
=========================================  ================================================  ===============================
``u_fused_holder.first_halves_waiting``    Sum of 16 ``has_first_q`` bits, restructured      Proved through the ring
bits 1 to 3                                by synthesis. Each middle bit                     walker's tag count
                                           needs about 7,400 solver conflicts, above the
                                           check's limit of 3,000.
``u_config.axi_bresp[0]``                  Never 1, because both responses in use (OKAY,     Proved at output
                                           SLVERR) have bit 0 clear. Cleared only on a       ``axi_bresp[0]``
                                           ``clk_cfg`` edge, which the core reset parks.
``u_config.axi_rresp[0]``                  As ``axi_bresp[0]``. Synthesis ties its D input   Proved at output
                                           low and drops its reset.                          ``axi_rresp[0]``
``u_ring_walker.dma_fetch_addr``           Byte offset of a 64-byte entry, always 0. No      Proved at outputs
bits 0 to 5                                reset, loaded first by the first fetch, D input   ``dma_fetch_addr[5:0]``
                                           tied low.
=========================================  ================================================  ===============================

The population count is a combinational point with no sequential cause. The
check's remaining miter has exactly three outputs that are not constant,
each on 18 inputs of which 16 are consecutive, and ABC proves all three with
a mean of 7,447 conflicts (``&sat -a -z -C 1000000``, 0.4 s) where the check
stops at 3,000.

The other eight bits are constant 0 from their first load on. The check
decides a constant register of the netlist only where its own reset sequence
sets it, and that sequence holds the core reset, which parks the divider, so
``clk_cfg`` has no edge and the fetch register is never loaded. Before the
first load the netlist bits hold their power-up value. The free comparison
of r29 needs no reset, because the RTL may power up with the same value and
both then agree on every cycle.

The report of the free proof names no register, so the table gives the
outputs through which each point was proved. As a probe of those claims,
netlist copies with the D input of ``axi_bresp[0]`` and of ``axi_rresp[0]``
tied high were refuted at those outputs in about 2 minutes each. Copies with
``dma_fetch_addr[0]`` tied high and with ``first_halves_waiting[2]`` fed from
the next state of bit 1 ended without an answer after about 280 s of a
300 s budget, because only a long sequence from reset (a fetch from a
configured SQ, or fused first halves waiting) shows the difference.

The two RTL-only points, ``completion_free[0]`` and ``ready_free[1]``, are
bits that the comparisons reading these counts never depend on, because
they compare with even numbers and with 12. Synthesis left them out, and no
output depends on them.

3. Bad case
===========

``make equivalence-routed-bad`` writes a copy of the routed netlist in which
the gate in front of ``dma_fetch_valid`` (the AND of the pending fetch with
the inverted core reset) is an OR, and runs the same job, which must report
a difference. The difference was found at ``dma_fetch_valid`` in the fourth
frame, and the changed gate was named first among the suspects.

.. code-block:: text

   bad case: _078533_ before dma_fetch_valid changed from AND2x2_ASAP7_75t_L to OR2x2_ASAP7_75t_L
   equivalence-routed-bad: rejected as expected

A first choice of bad case, the AND-OR gate in front of the D input of
``dma_pending`` turned into an OR-AND, was not refuted. The job ended after
14 minutes with no answer, and with the resets named it had no answer after
30 minutes. That fault shows only after a configured SQ has issued a fetch,
which is a long sequence from reset. The proof still fails on such a
netlist, because only a proof passes, but it gives no trace.

4. Commands and times
=====================

Both targets were run in the build folder of the layout, with the lists of
stage inputs marked old (``-o`` for each of the six files in
``build/stamps``). The equivalence recipes are in the make include that the
synthesis stage hashes, so without the flag make would synthesize again.
The times are listed below.

==============================================  ============  ==========  ===========
Command                                         Result        Wall time   Peak memory
==============================================  ============  ==========  ===========
``make equivalence-routed``                     proved        28 s        1.7 GB
``make equivalence-routed-bad``                 refuted       132 s       1.6 GB
First bad case (``dma_pending``), no reset      no answer     845 s       1.8 GB
First bad case, resets named                    stopped       1,800 s     not read
==============================================  ============  ==========  ===========

``make signoff`` runs ``equivalence-routed`` after the hold report, and
``equivalence-routed-bad`` with the other bad cases, so either failure fails
the target.

5. Not checked
==============

The scan and test modes and glitches on clocks and resets are not covered
by the proof. The free comparison lets the RTL start in whatever state
matches the netlist, so it holds no register without a reset to a value.
The two points that the probes could not refute within 300 s rest on the
full proof alone. ``make signoff`` was not run whole.
