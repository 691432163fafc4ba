.. ============================================================================
.. release.rst            releases of sqf
.. ============================================================================

==============
sqf releases
==============

1. Release 2.4
==============

Release 2.4 mends two faults of the RTL of release 2.3.1 (commit 9c8a400,
RTL of release 2.3) that showed at the ports with legal input.

* An urgent fetch moved the ring walker's search pointer to its SQ, as a
  normal fetch does, and the cancel of a refused urgent fetch sent it back
  to just before that SQ. With compare-and-write pairs on one SQ of weight
  1, the SQs after it in the search took two turns a round: among SQs 60 to
  65 with pairs on SQ 62 and ``dma_fetch_ready`` high one cycle in five,
  SQs 63 to 65 took 55 turns each and SQs 60 to 62 took 27, so SQ 61, of
  weight 8, lost its share to SQs of weight 1. A refused fetch that an
  urgent fetch passed lost its place in the same way. Release 2.3 listed
  this as found by reading the RTL, and its specification stated the bound
  of three fetches only for windows without urgent fetches.
* The fused holder could ask for a second half in the cycle in which a
  fetch of the same SQ that carried it was decided or charged. The SQ's
  urgent bit then outlived that fetch, and its next fetch was an extra
  urgent one, which carried a plain SQE or the next first half. With the
  pointer mended, SQ 62 then took four fetches while SQ 65 waited. Release
  2.1 listed this as open (run record r39 to r45, section 4).

=============================================  ===============================================================
Change                                         Files
=============================================  ===============================================================
The search pointer moves on normal fetches     ``rtl/sqf_ring_walker.sv``
only, and a refused urgent fetch keeps the
pointer where it is
No second-half request while the walker's      ``rtl/sqf_fused_holder.sv``
data register holds an operation of the SQ
or a fetch of it is charged
Shares counted in turns, and the bound of      ``doc/spec.rst``
three fetches for every window
(specification, section 4.1)
Urgent turns phase at the end of the holder    ``tb/sqf_tb_urgent.svh``, ``tb/sqf_tb.sv``,
run, and ``+test=urgent_turns`` to run it      ``tb/sqf_tb_tests.svh``
alone (testbench description, section 2)
The model allows the purge's status for a      ``model/sqf_model.sv``
first half evicted in a cycle 4 after the
purge starts (specification, section 4.3)
Repair case ``urgent_turns`` on the RTL of     ``Makefile``,
9c8a400, and broken holder copy                ``tests/cases/bad_holder_request_charge.tcl``
``holder_request_charge``
=============================================  ===============================================================

The urgent turns phase runs SQs of weights 1 and 8 beside an SQ of pairs,
with ``dma_fetch_ready`` high one cycle in five and in six at every phase,
and then under retires one every 6, 8, 12 and 40 cycles and at random gaps
of 4 to 16 cycles. In every window the turns of each SQ lie within 20% of
the mean and at most three fetches of another SQ pass between two of one
SQ. On the RTL of release 2.3.1 the first window fails with "SQ 60 took 27
of 246 turns in 1500 cycles" (``make repairs-bad``, case
``urgent_turns``), and on a holder copy that asks during a charge the phase
fails with "SQ 62 took 4 fetch handshakes ... while SQ 65, holding rung
entries, took none" (``make walker-bad``, case ``holder_request_charge``).

All twelve runs pass at 1.0 and 1.111 ns with every figure of release 2.3:
dispatch 7 cycles, context read 1, burst 1000 and purge 500 SQEs per
kcycle, scan 522 cycles, weight-1 428 (432 at 900 MHz) and held wait 78
(79). The holder run now takes 84,034 cycles. A sweep of the random run over
seeds 1 to 200 at both periods passes 377 of 400 runs, against 371 on
release 2.3.1: the six runs of the holder's extra fetch pass.

The layout was built again from the RTL by the unchanged flow. Release 2.4
is commit ad76782, tag v2.4. The release run r55, every step of ``make
signoff`` in a clean clone of that commit (the 900 MHz grade and the last
steps started by hand in that clone, run record r53 to r55, section 5),
passed the sign-off of the 1 GHz grade with the release bars: SIGNOFF PASS
with 30 checks (setup +30.9 ps at SS, hold +10.9 ps). The 900 MHz grade
passed every check that had ended when the work stopped (setup +141.9 ps,
hold +10.9 ps), but its constraint audit had not ended, so that grade is not
signed off for release 2.4. Coverage
is 99.5% of lines and 98.6% of branches, and the release draw catches 30 of
30 and 20 of 20 mutants. Every own check and its bad case, the bench in the
project's simulator, the seven repair runs, the hold report and the
routed-netlist equivalence passed in the same clone (run record r53 to r55).
The registers, logic and clock network take 15.72 mW at 1 GHz and 14.16 mW
at 900 MHz, 0.42 and 0.39 mW more than on the layout of release 2.3, with
2.4% more wire and 4,501 SLVT cells against 3,291. The goals are 18.3 and
16.5 mW.

Known limitations:

* The bound of three fetches with urgent fetches is checked under
  ``dma_fetch_ready`` patterns and slow retires, not with first-half entries
  short.
* A first half followed in its ring by another first half, against the NVMe
  rules, gets a second urgent fetch for one turn.
* The holder's request term ``!issue_hit[i]`` is implied by
  ``!query_hit[i]`` by reasoning, not by proof, and stays in the layout
  (testbench description, section 7.7).
* The other limitations of release 2.3 stand but the two mended here.

Release 2.3.1 stays signed off. It is rebuilt from its own commit 9c8a400
(tag v2.3.1) with ``git checkout v2.3.1`` and ``make signoff`` in a clean
clone.

2. Release 2.3.1
================

Release 2.3.1 is the RTL and layout of release 2.3, unchanged, with a
testbench that sets every bit of the CIDs that it sends. The CIDs of the
bench of release 2.3 counted up from 0x100 on each SQ, so no CID of any run
had bit 15 set. A main-lane CID loaded from bank 0 without bit 15
(``main_cid_q <= context_bank0[22:8]`` in ``rtl/sqf_purge.sv``) then
passed all twelve runs, though it shows at the ports: a staged command that
a purge drops ends on ``cpl_`` with a CID that the host never sent. The RTL
is right, and no RTL was changed.

=============================================  ===============================================================
Change                                         Files
=============================================  ===============================================================
Each SQ's CIDs count up from 0xC001 + 0x9E37   ``tb/sqf_tb_pkg.sv``
x SQ (modulo 0x10000), so half of the SQs
send CIDs with bit 15 set, and SQ 2 wraps
from 0xFFFF to 0x0000 in the doorbell and axi
runs
CID bits phase at the end of the purge run,    ``tb/sqf_tb_cid_bits.svh``, ``tb/sqf_tb.sv``,
and ``+test=purge_cid_bits`` to run it alone   ``tb/sqf_tb_tests.svh``
(testbench description, section 2.2)
Four broken copies with bit 15 of a CID lost:  ``tests/cases/bad_purge_cid_*.tcl``, ``Makefile``
on the bank 0 and bank 1 main lane, and on
the partner lane from the lock table and from
the holder (``make partner-bad``)
=============================================  ===============================================================

The CID bits phase stages commands of three SQs whose CIDs hold every bit
at 0 and at 1 and adjacent bits at unequal values, on tags of bank 0 and
then of bank 1. An abort drops one with bit 15 set and a namespace reset
the rest. Four fused pairs then put such CIDs on the partner lane, two from
the lock table and two from the fused holder. The phase judges each
completion of its SQs before the model does. The copy of the reported fault
fails with ``purge CID bits: cpl_ shows sq 20 cid 7ffe status 07, a CID
that no staged command of that SQ carries``, and the holder copy at the same
check. The bank 1 and lock-table copies fail earlier in the purge run, with
the model's message at SQ 10, whose CIDs start at 0xEE27.

All twelve runs pass at 1.0 and 1.111 ns with every figure of release 2.3:
dispatch 7 cycles, context read 1, burst 1000 and purge 500 SQEs per
kcycle, scan 522 cycles, weight-1 428 (432 at 900 MHz) and held wait 78
(79). The purge run now takes 26,492 cycles.

Release 2.3.1 is commit 9c8a400, tag v2.3.1. The release run r52, ``make
signoff`` from a clean clone of that commit in 111 minutes, rebuilt the
layout of release 2.3 (its hand-off views are byte for byte those
committed) and passed the sign-off of both grades with the release bars:
SIGNOFF PASS with 30 checks at 1 GHz (setup +34.9 ps at SS, hold +8.9 ps)
and at 900 MHz (setup +145.9 ps, hold +8.9 ps). Coverage is 99.5% of lines
and 98.6% of branches, and the release draw catches 30 of 30 and 20 of 20
mutants in both grades. Every own check and its bad case, the bench in the
project's simulator, the repair runs, the hold report and the routed-netlist
equivalence passed in the same run (run record r52). The power check takes
its activity from the workload run, whose SQEs now carry other CIDs, so on
the same layout the registers, logic and clock network read 15.30 mW at
1 GHz and 13.77 mW at 900 MHz, against 15.22 and 13.70 mW in release 2.3
and goals of 18.3 and 16.5 mW.

Known limitations: those of release 2.3 stand.

Release 2.3 stays signed off. It is rebuilt from its own commit 8e27ba0 (tag
v2.3) with ``git checkout v2.3`` and ``make signoff`` in a clean clone.

3. Release 2.3
==============

Release 2.3 mends the ring walker's order under slow retires, a fault of the
RTL of release 2.2 that showed at the ports with legal input. Release 2.2
kept a refused fetch in its place for every reason of refusal but one: a
fetch that tags alone refused, when no tag had come back for 31 cycles, gave
up its SQ's turn. A back end that retires tags more slowly than one per 31
cycles, as one with all 512 commands in flight does in normal work, then
made every refused SQ give up its turn, and a returned tag went to the SQ
that stood at the gate when it came back. With one retire every 40 or 64
cycles an SQ of weight 8 took no fetch while an SQ of weight 1 was
non-empty, and of four SQs of weight 1 two or three were starved.

A refused fetch now keeps its place whatever the reason of the refusal
(specification, section 4.1). It holds the walker's pipeline for a slot, or
cancels the fetch behind it and sends the search pointer back, until tags,
a first-half entry and the request register all let it pass. The walker's
31-cycle counter and its copy of the available tags are gone. The back end
retires every tag that it holds, and the urgent fetch of a second half has
its own tag rule and goes ahead, so no fetch waits for ever. Commands and
doorbells are never delayed, so every port cycle and every latency and rate
of the specification stay those of release 2.2.

==========================================  ==================================================  =============
Fault                                       Mend                                                Run
==========================================  ==================================================  =============
The ring walker gave up the turn of an SQ   A refused fetch keeps its place for every reason    ``slow_tags``
whose fetch waited for tags that came back  of refusal, however slowly tags come back
more slowly than one per 31 cycles          (section 4.1)
==========================================  ==================================================  =============

The holder run ends with the slow tags phase (testbench description, section
2). The back end retires nothing until fetches stop with all 512 tags taken,
then one tag every 40 or 64 cycles, or at random gaps of 10 to 70 cycles,
with SQs of weights 8 and 1 and with four SQs of weight 1. Every window is
held to shares within 20% and at most three fetches of another SQ between
two of one SQ. On the RTL of release 2.2 (commit 84f0c2e) it fails with
"108 retires one every 40 cycles: SQ 4 took 0 of 107 fetch handshakes"
(``make repairs-bad``, case ``slow_tags``). On this release every window
gives at most one fetch of another SQ between two of one SQ, and SQ 4
takes eight SQEs for each of SQ 5's. The phase ends with four SQs of weight
1, tags to spare and ``dma_fetch_ready`` high, which take 200 fetches in 400
cycles.

The other changes are listed below.

=============================================  ===============================================================
Change                                         Files
=============================================  ===============================================================
The urgent-pointer phase rings its waiting     ``tb/sqf_tb_walker.svh``
SQs only after the first half is fetched, and
drains them on eight released tags each round
A broken copy that halves the fetch rate       ``tests/cases/bad_walker_fetch_slot.tcl``, ``Makefile``
(``make walker-bad``, case
``walker_fetch_slot``)
The routed-netlist equivalence bad case knows  ``tests/cases/bad_equivalence_changed_cell.tcl``
the duals of every two-input NAND and NOR
The release 1.2 ECO files are back in the      ``eco/``, ``flow/eco_*.tcl``, ``scripts/eco_design.py``,
tree, outside the build and CI                 ``signoff/sqf_1_2.toml``, ``tools/eco_options.tcl``
=============================================  ===============================================================

The RTL has 16 registers fewer than release 2.2. The layout was built again
from the RTL by the flow of release 2.2 unchanged, so it is a new layout and
not an ECO. Its outline, pins, SRAM macros and M9 straps are those of release
1.2.

Release 2.3 is commit 8e27ba0, tag v2.3. Runs r49 (1 GHz) and r50 (900 MHz)
recorded the new layout. The release run r51, ``make signoff`` from a clean
clone of commit 8e27ba0, rebuilt the same layout and passed the sign-off of
both grades with the release bars: SIGNOFF PASS with 30 checks at 1 GHz
(setup +34.9 ps at SS, hold +8.9 ps) and at 900 MHz (setup +145.9 ps at SS,
hold +8.9 ps). The registers, logic and clock network take 15.22 mW at
1 GHz and 13.70 mW at 900 MHz, against goals of 18.3 and 16.5 mW and 15.88
and 14.31 mW in release 2.2. Every own check and its bad case, the bench in
the project's simulator, the repair runs, the hold report and the
routed-netlist equivalence passed in the same run (run record r49 to r51).

The limitation of release 2.2 on a turn given up for tags is closed. Known
limitations, beyond those of release 2.2 and 2.1 that stand:

* A sweep of the random run over seeds 1 to 200 at 1.0 and 1.111 ns passes
  371 of 400 runs on this RTL, the same runs as on release 2.2: 22 miss the
  back-pressure completion case, six show the fused holder's extra
  second-half fetch, and seed 15 at 1.0 ns fails the reference model's
  cycle-7 check (release 2.2, known limitations). The sign-off's seed 7
  passes.
* An urgent fetch moves the search pointer to its SQ, as every fetch does,
  so an SQ whose refused fetch an urgent fetch passes is picked again only
  after the SQs that follow the urgent one. No bench window has urgent
  fetches under slow retires, and this was found by reading the RTL, not by
  a run.

Release 2.2 stays signed off. It is rebuilt from its own commit e7ab81f (tag
v2.2) with ``git checkout v2.2`` and ``make signoff`` in a clean clone.

4. Release 2.2
==============

Release 2.2 mends the ring walker's order under refused fetches, a fault of
the RTL of release 2.1 that showed at the ports with legal input. With
``dma_fetch_ready`` high one cycle in three, four non-empty SQs of weight 1
were served in turns of three: up to 12 fetches of one SQ passed while
another waited, and one cycle in five, six or eight or a random pattern
showed the same. The walker of release 2.1 retried a refused SQ three fetch
slots after the refusal while the two fetches behind it went on, so a
pattern of refusals with that period met every retry.

A refused fetch now keeps its place (specification, section 4.1). While no
SQ command, doorbell or urgent SQ waits, it holds the walker's pipeline for
one slot and is decided again ahead of the fetch behind it, and it holds
again while the request register alone refuses it. Otherwise the fetch
behind it is cancelled and the search pointer goes back to just before the
refused SQ. Only a fetch refused for tags that have not come back for 31
cycles gives up its turn, so that a smaller fetch can use the free tags.
``dma_fetch_ready`` therefore changes the fetch rate but never the SQs
served or their order, and commands and doorbells are never delayed, so
every port cycle and every latency and rate of the specification stay those
of release 2.1.

==========================================  ==================================================  ==================
Fault                                       Mend                                                Run
==========================================  ==================================================  ==================
The ring walker passed over a non-empty SQ  A refused fetch holds the pipeline, or cancels the  ``fairness_phase``
for many turns when ``dma_fetch_ready``     fetch behind it and sends the pointer back, so no
followed patterns other than one cycle in   fetch is loaded ahead of it (section 4.1)
two
==========================================  ==================================================  ==================

The bench's fairness phase holds every window to shares within 20% of the
mean and at most three fetches of another SQ between two of one SQ, adds
``dma_fetch_ready`` high one edge in five, six and eight at every phase and
30% of edges, and runs the weights, tag and first-half entry windows at one
edge in three as well (testbench description, section 2). On the RTL of
release 2.1 (commit 401d5d0) it fails with "ready 1 in 3 at phase 0: SQ 2
took 61 of 200 fetch handshakes" (``make repairs-bad``, case
``fairness_phase``). On this release every window gives at most one fetch
of another SQ between two of one SQ, except the first-half entry window at
one edge in three, which gives two.

The other changes are listed below.

=============================================  ===============================================================
Change                                         Files
=============================================  ===============================================================
Repair cases name their own base commit, and   ``Makefile``
``fairness_phase`` runs on that of 401d5d0
The doorbell reset check leaves ``scan_out``   ``tb/sqf_tb_reset_pulse.svh``
out, since a netlist drives it from each
chain's last flop in the function mode
The back-pressure phase aims its aborts at     ``tb/sqf_tb_skid.svh``
the command in the skid entry, with
``be_cmd_ready`` held low around the write
=============================================  ===============================================================

The RTL drops the retry LFSR and the resume and rewind pointers of release
2.1 (28 registers) and adds 20. The layout was built again from the RTL by
the flow of release 2.1 unchanged, so it is a new layout and not an ECO. Its
outline, pins, SRAM macros and M9 straps are those of release 1.2.

Release 2.2 is commit e7ab81f, tag v2.2. Runs r46 (1 GHz) and r47 (900 MHz)
recorded the new layout. Each failed only in the bench: at 1 GHz the doorbell
reset check compared ``scan_out``, which two chains of this layout end at
flops that the doorbell reset clears, and at 900 MHz the back-pressure phase
missed a case that it had reached by chance. Both checks were mended in the
bench. The release run r48, ``make signoff`` from a clean clone of commit
e7ab81f, rebuilt the same layout and passed the sign-off of both grades with
the release bars: SIGNOFF PASS with 30 checks at 1 GHz (setup +25.8 ps at SS,
hold +2.3 ps) and at 900 MHz (setup +136.8 ps at SS, hold +2.3 ps). The
registers, logic and clock network take 15.88 mW at 1 GHz and 14.31 mW at
900 MHz, against goals of 18.3 and 16.5 mW and 15.09 and 13.59 mW in
release 2.1; the walker's own share fell, and the rise is in the core clock
tree, the register cells and the leakage of a layout with more SLVT cells.
Every own check and its bad case, the bench in the project's simulator, the
repair runs, the hold report and the routed-netlist equivalence passed in
the same run (run record r46 to r48).

The limitation of release 2.1 on the walker's order under refusals is
closed. Known limitations, beyond those of release 2.1 that stand:

* A fetch refused for tags that have not come back for 31 cycles gives up
  its SQ's turn, and the bound of three fetches between two of one SQ does
  not hold across such a turn. A back end that returns tags rarely, in step
  with the walker's turns, could still favour one SQ of equal weight.
* A sweep of the random run over seeds 1 to 200 at 1.0 and 1.111 ns, with
  the bench of this release, passes 371 of 400 runs on this RTL and 382 on
  that of release 2.1. The fused holder's extra second-half fetch (release
  2.1, known limitations) shows on 6 runs against 2. The back-pressure
  phase misses its completion case on 22 runs against 16, since that case
  is still reached by chance. Seed 15 at 1.0 ns fails the reference
  model's check that an uncontended command is offered in cycle 7. That
  command was pushed to the ready queue behind older commands in a
  namespace reset under a slow ``be_cmd_ready``, and ``be_cmd_`` showed
  nothing for four cycles at its cycle 7, so the model took it as
  uncontended. Whether the gap or the model's count of contention is at
  fault has not been traced. The sign-off's seed 7 passes.

Release 2.1 stays signed off. It is rebuilt from its own commit c36de80 (tag
v2.1) with ``git checkout v2.1`` and ``make signoff`` in a clean clone.

5. Release 2.1
==============

Release 2.1 lowers the power of the block's registers, logic and clock
network, and mends four faults of the RTL that showed at the ports with legal
input. Ninety-six clock gates stand in front of the largest register groups
that kept their values on nearly every clock edge of the workload (the
specification, section 11): the context table's tag states, the completion
queue, the ready queue of dispatch and the per-SQ first-half flags. The
outline, the pins, the SRAM macros and every latency and rate of the
specification stay those of release 2.0.1.

The repairs are listed below. Each has a bench run that fails on the RTL
before it (commit 83de713) with its own message (``make repairs-bad``).

==========================================  ==================================================  ==============
Fault                                       Mend                                                Run
==========================================  ==================================================  ==============
The ring walker passed over a non-empty SQ  The search pointer moves past an SQ only when its   ``fairness``
whose fetch found the request register      fetch is loaded (specification, section 4.1)
full, or lacked tags or a first-half entry
A purge scan was starved of completion      The intake keeps 10 more completion entries while   ``purge_room``
room by SQEs that end at intake             the fence is armed, and the scan has a bound under
                                            a slow ``cpl_ready`` (section 4.5)
An abort of a second half missed it while   A waiting first half of the aborted SQ holds the    ``abort_waiting``
its fetch had not been taken                fence until its second half has met it (section
                                            4.5, interface description, section 3.2)
The doorbell FIFO replayed stale doorbells  Each side of the FIFO leaves reset only after the   ``reset_pulse``
after a reset of the minimum low time       other side's cleared pointer has crossed to it
                                            (section 2.2), and the minimum low time is
                                            simulated (integration datasheet, section 5)
==========================================  ==================================================  ==============

The other changes are listed below.

=============================================  ===============================================================
Change                                         Files
=============================================  ===============================================================
Clock gates for the tag state groups, the      ``rtl/sqf_context_table.sv``, ``rtl/sqf_completion.sv``,
completion and ready queue entries and the     ``rtl/sqf_dispatch.sv``, ``rtl/sqf_intake.sv``, ``rtl/sqf.sv``
first-half flags, with ``test_mode`` ports
for the context table and completion units
The bench's back-pressure phase runs until     ``tb/sqf_tb_skid.svh``, ``tb/sqf_tb_tests.svh``,
both of its cases are reached; the random run  ``model/sqf_model.sv``
closes a lone first half before an abort; the
reference model allows 0x09 for a second half
whose waiting first half meets the fence at
the judgement
Power breakdown of a sign-off run by part,     ``scripts/power_breakdown.py``, ``make power-breakdown``,
unit, register group, cell kind and gate       ``make power-breakdown-bad``
Goal on the sum of register, logic and clock   ``signoff/sqf_1ghz.toml``, ``signoff/sqf.toml``
network power, 18.3 mW at 1 GHz and 16.5 mW
at 900 MHz, and doubled sign-off time-outs
Routed hold margin of 5 ps, utilization        ``flow/config.mk``
target from the 2.1 synthesis
Clock tree and route stages redone when the    ``Makefile``
flow settings change
Kit clock inverters accepted in the scan       ``scripts/check_floorplan.tcl``
enable tree
=============================================  ===============================================================

The clock-gated RTL of commit 83de713 is proved equal to that of release
2.0.1 at every output in every cycle with scan inactive, in both directions
(``make equivalence-release``, run at that commit). The repairs change the
function, so that proof is not run on this release, and the target with its
bad and mask cases is outside CI and ``make signoff``.

Release 2.1 is commit c36de80, tag v2.1. The release run r45, ``make
signoff`` from a clean clone of that commit, rebuilt the layout of commit
c8454e9 and passed the sign-off of both grades with the release bars:
SIGNOFF PASS with 30 checks at 1 GHz (setup +33.0 ps at SS, hold +5.9 ps)
and at 900 MHz (setup +144.0 ps at SS, hold +5.9 ps). The registers, logic
and clock network take 15.09 mW at 1 GHz and 13.59 mW at 900 MHz, against
goals of 18.3 and 16.5 mW. Every own check and its bad case, the bench in
the project's simulator, the hold report and the routed-netlist equivalence
passed in the same run. The first release attempt, r41 on commit 5bc50ca,
failed at 1 GHz on the port skew of the ``clk_cfg`` divider, which the scan
order had put at the head of a chain, and on the record of two new excepted
endpoints; both were mended before the recording runs r42 and r43 (run
record r39 to r45).

Known limitations, beyond those of release 2.0.1 that stand:

* The fused holder can ask for a one-SQE second-half fetch in the cycle in
  which a fetch that already carries the second half is charged. The SQ's
  next fetch then carries one plain SQE, against section 4.1 of the
  specification, which costs rate but not order or data. The random run
  shows it on seed 27 at 1.0 ns, on this RTL and on that of 83de713 (run
  record r39 to r45, section 4). It is not mended in this layout. The
  sign-off's seed 7 passes.
* The back-pressure phase reaches its cases by chance. Seeds 4, 19 and 20 of
  a sweep end without a completion offered from the skid entry.
* An abort whose SQ holds a waiting first half stays busy until the next SQE
  of that SQ arrives (specification, section 4.5).
* Under refusals the walker's order is not strict round robin. With
  ``dma_fetch_ready`` high one cycle in three the shares are within 40% of
  the mean.
* The doorbell FIFO's write-side hold acts only for pulses below the minimum
  low time in a zero-delay simulation, so no bench run reaches it.
* The constraint audit of the sign-off takes about 45 minutes for each mode
  at SS, against 28 minutes in release 2.0.1, so the sign-off's time-outs are
  doubled (``patience = 6``).
* The floorplan check holds 56.7%, derived from the first synthesis of the
  2.1 RTL. The repaired RTL gives 57.1% at the floorplan, within the check's
  half point.
* Runs r33 to r38 of the power work have no record file of their own. Their
  figures are in the specification's section 11 and below.

Runs r33 to r38 lowered the registers, logic and clock network from 21.50 mW
(release 2.0.1, run r33) to 15.47 mW at 1 GHz on the layout of commit
9085944 (run r38: SIGNOFF PASS at 1 GHz, 29 checks, setup +32.5 ps at SS and
hold +10.0 ps). Run r37 on the layout before had failed only the electrical
check, on a weak inverter at the root of the scan enable tree, which the flow
now keeps strong. The plan was reviewed in rows G1 to G3 of the design
review.

Release 2.0.1 stays signed off. It is rebuilt from its own commit 4163c66
(tag v2.0.1) with ``git checkout v2.0.1`` and ``make signoff`` in a clean
clone, which takes the files of that commit only. That rebuild was not run
again in this release.

6. Release 2.0.1
================

Release 2.0.1 is the layout of release 2.0, unchanged, with a testbench that
reaches the skid entries under back-pressure and purge, an answer to every
surviving mutant of release 2.0, the routed netlist proved equal to the RTL,
and hand-off constraints that a top can use whole. No run found a fault in
the RTL, so no ECO was needed, and the routed DEF of the release run
r32 is identical to that of run r27. The release is commit 4163c66,
tag v2.0.1, signed off in both grades with the release bars in run r32
(``make signoff`` from a clean clone into an empty build folder).

The changes are listed below.

=============================================  ===============================================================
Change                                         Files
=============================================  ===============================================================
Skid entry phases after the abort, axi,        ``tb/sqf_tb_skid.svh``, ``make bench-check-bad``
reset and random runs (testbench
description, section 2.1)
The reference model allows a command that a    ``model/sqf_model.sv``
purge matched in the skid entry to be
offered late while ``be_cmd_`` is stalled
Ring walker and staging phases after the       ``tb/sqf_tb_walker.svh``, ``make walker-bad``
doorbell, holder and fused runs
Reservation type and partner-lane phases       ``tb/sqf_tb_reservation.svh``, ``tb/sqf_tb_partner.svh``,
after the reservation and purge runs, for      ``make resv-bad``, ``make partner-bad``
the survivors of a fresh mutant draw
Routed netlist proved equal to the RTL with    ``make equivalence-routed``, ``make equivalence-routed-bad``,
scan held inactive                             run r29
One pick of each reference register for the    ``flow/write_sdc.tcl``
hand-off constraints and their table
Untimed endpoints of the test modes counted    ``scripts/check_sdc.tcl``, ``scripts/clock_gates.tcl``
in both timers
Two-cycle lines of the AXI ready and valid     ``constraints/sqf_top_axi.sdc``, ``make top-axi-check``,
outputs for the top, read against a small      ``make top-axi-check-bad``
top in OpenSTA
Small layout picture with the macros named     ``scripts/picture_small.py``, ``make picture``
Routing redone when the shift constraints      ``Makefile``
change
=============================================  ===============================================================

The testbench keeps the twelve runs of release 2.0, because the sign-off
command takes at most twelve. Each new phase starts after its run's own
stimulus and checks, and prints the core edge and SQE count at which it
starts, which equal the end of that run in release 2.0. The figures that the
bench prints are unchanged, so ``runs/signoff.csv`` is unchanged.

Known limitations, beyond those of release 2.0 and 1.2.1 that stand:

* A fresh draw of mutants with seed 2026 catches 26 of 30 and 20 of 20
  (run r30). Of its four survivors, the staging free count held at its
  reset value and an always-open clock gate of walker map group 15 are
  argued equivalent without a proof. Bit 1 of the doorbell read-pointer
  synchronizer stuck at 0 and the context table's prefetched tag count stuck
  high remain open (testbench description, section 7.2).
* OpenSTA 3.1.0 leaves the 9,125 registers behind the clock gates untimed in
  the test modes, 20,348 endpoints in all, because it disables the kit
  clock gate's unconditional arc while the test enable is held at 1
  (integration datasheet, section 3.3). The layout tool and the sign-off
  time them.
* The test-mode reference register of ``clk_db`` in the hand-off lies
  3.43 ps after the mean arrival of its domain at FF.
* The bad case of the routed-netlist equivalence is a fault near an output,
  which the equivalence tool refutes with a trace. A fault deep in the logic
  ended without an answer, which fails the target without a trace (run r29).
* The sign-off's rtl check still leaves 11 compare points to random cycles.
  The equivalence tool proves the outputs that they drive (run r29).
* The phases rely on the order in which the lock table and the fused holder
  hand out entries, so a change there can move a case that a phase aims at
  without a failure. Each phase fails only where it counts its own cases
  (the skid entry phases).

Release 2.0 is rebuilt from its own commit b75a429 (tag v2.0) with ``make
signoff``. That rebuild was not run again in this release.

7. Release 2.0
==============

Release 2.0 is the 1 GHz speed grade of sqf and replaces release 1.2 without
change at the top: the outline, pins, pin order, SRAM macros and M9 supply
straps are those of release 1.2, and every port transfer takes the cycle that
it took there. One layout, built by make from commit e22cd0c, is signed off
in two grades: at 1 GHz with ``signoff/sqf_1ghz.toml`` and its limits
``signoff/sqf_1ghz.limits.toml``, and at 900 MHz with ``signoff/sqf.toml``
and ``signoff/sqf.limits.toml``, which read ``constraints/grade_900mhz.sdc``
ahead of each mode's constraints. Its figures are those of run r24 (1 GHz)
and run r26 (900 MHz), which ran the checks with recorded figures on that
layout, and of the hand-off views, own checks and hold
report of the same layout. The full sign-off of both grades from a
clean clone ended in SIGNOFF PASS at 1 GHz (``signoff/sqf_1ghz.toml``, 30 checks passed, the
release bars applied) and, at 900 MHz, in SIGNOFF FAIL on the record check
alone (run r27, commit 0aa76f1), because five figures of the 900 MHz grade's
constraint audit had not been recorded. Its other 29 checks passed, and
with those figures recorded (commit b75a429) the 900 MHz grade ended in
SIGNOFF PASS with the release bars from a clean clone of that commit (run
r28). Release 2.0 is commit b75a429, tag v2.0. The records of the work
are ``runs/r21_baseline_1ghz.rst`` and ``runs/r22_grid_and_skid.rst``, and
the plan was reviewed in rows S1 to S5 of the design review.

The held-command patch of release 1.2 is folded into the sources, so the
layout is built from RTL and the ECO stages of release 1.2 are gone. The
configuration of releases 1.2 and 1.2.1, ``signoff/sqf_1_2.toml``, became
``signoff/sqf_1ghz.toml``, and ``signoff/sqf.toml`` now signs off the 900 MHz
grade of release 2.0. The changes are listed below.

=============================================  ===============================================================
Change                                         Files
=============================================  ===============================================================
Core period of the grade, 1000 ps unless       ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``,
``grade_900mhz.sdc`` sets 1111 ps              ``constraints/grade_900mhz.sdc``
Sign-off of both grades on one layout          ``signoff/sqf_1ghz.toml``, ``signoff/sqf_1ghz.limits.toml``,
                                               ``signoff/sqf.toml``, ``signoff/sqf.limits.toml``
Skid entry behind the ``be_cmd_`` and          ``rtl/sqf_dispatch.sv``, ``sqf_completion.sv``,
``cpl_`` output registers                      ``sqf_context_table.sv``, review row S1
AXI ready and valid copies loaded only         ``rtl/sqf_config.sv``, ``constraints/func.sdc``, review row S4
where ``clk_cfg`` rises, two-cycle
exceptions
Logic depth, precomputation and cell           ``rtl/sqf_dispatch.sv``, ``sqf_intake.sv``, ``sqf_reservation.sv``,
choice, no port cycle moved                    ``sqf_ring_walker.sv``, ``sqf_range_locks.sv``,
                                               ``sqf_context_table.sv``, ``sqf_purge.sv``, review row S5
M8 straps at a pitch of 10.8 um, half that     ``flow/pdn.tcl``, review row S2
of M9, for a block drop of 1.0% per rail
Utilization derived for the fixed outline,     ``flow/config.mk``, ``scripts/check_floorplan.tcl``, review row S3
56.4% at the floorplan
Pins and M9 straps held to those of            ``scripts/check_floorplan.tcl``, ``tests/cases/release_1_2_*.txt``,
release 1.2                                    ``make check-floorplan-bad``
RTL assertions on the skid entries and the     ``tests/cases/bad_skid_*.tcl``, ``bad_completion_skid_watch.tcl``,
AXI copies, each seen to fire on a broken      ``bad_axi_copy_every_edge.tcl``, ``make assertions-bad``
copy
Hand-off constraints for each grade            ``flow/write_sdc.tcl``, ``make handoff``, ``sqf_MODE_900mhz.sdc``
Timing views of the new layout                 ``views/sqf_MODE_CORNER.lib``; ``views/sqf.lef`` is unchanged
Datasheet of both grades                       ``doc/integration.rst``
=============================================  ===============================================================

The power of the workload in the func mode at TT at 1 GHz is listed below in
mW, from the power check of run r24. The SRAMs' figures are estimates.

=====================================================  =======
Part                                                   Power
=====================================================  =======
Standard cells, clock network left out                 15.99
Clock network                                          5.51
SRAMs, internal power of their Liberty views           28.49
SRAMs, the specification's figure                      24.00
Total of the sign-off                                  74.00
Block with the specification's SRAM figure alone       45.50
=====================================================  =======

The 900 MHz grade takes 69.11 mW in the sign-off and 43.4 mW with the
specification's SRAM figure alone (run r26). The block's
share of the IR drop is 1.0% per rail, and the top keeps 1.0% of the 2%
limit on each rail in both grades. The block's drop in the sign-off of the
1 GHz grade is 0.764% on VDD and 0.725% on VSS.

Known limitations, beyond those of release 1.2.1 that stand:

* The block's IR drop at the power of the top's budget was not computed.
* The reference register of ``clk_cfg`` that the hand-off constraints name
  (``u_config/axi_rdata[17]$_SDFF_PP0_``) is not the one in the write-out's
  offset table (``axi_rdata[23]``), so its offset from the mean was not
  reported (integration datasheet, section 3.2). Closed in release 2.0.1.
* The timing models leave out the two-cycle exceptions of the AXI ready and
  valid outputs, so the top gives them in its own constraints (integration
  datasheet, section 4.2). Release 2.0.1 hands the top these lines as
  ``sqf_top_axi.sdc``.

The hand-off views are listed with their sizes in the integration datasheet,
section 1.

8. Release 1.2.1
================

Release 1.2.1 completes the hand-off of the release 1.2 layout and changes
no cell or wire of it. Its figures are those of run r20, ``make signoff``
from a clean clone of commit ffd14f1 into an empty build folder, whose
sign-off of ``signoff/sqf_1_2.toml`` with the release bars ended in SIGNOFF
PASS. The record is ``runs/r18_handoff.rst``. ``signoff/sqf_1_2.toml`` is the
released configuration. ``signoff/sqf.toml`` signs off the layout of the
releases 1.0 and 1.1 and is kept for their history. It no longer lists the
committed views, which are those of release 1.2.1, and it was not run for
this release.

The changes are listed below.

=======================================  ===============================================================
Change                                   Files
=======================================  ===============================================================
Constraints of each mode as plain SDC,   ``flow/write_sdc.tcl``, ``make handoff``
every reference register written out
Read of each written file in the         ``scripts/check_sdc.tcl``, ``make handoff``,
layout tool and in OpenSTA               ``make sdc-read-bad``
Timing views of func at TT and of shift  ``flow/write_views.tcl``, ``views/sqf_MODE_CORNER.lib``
and capture at SS and FF
Abstract with M1 to M8 obstructed and    ``flow/write_views.tcl``, ``views/sqf.lef``,
M9 free but for the supply pins          ``scripts/check_abstract.tcl``, ``make abstract-check-bad``
Views renamed by mode and corner         ``sqf_slow.lib`` and ``sqf_fast.lib`` of release 1.2 are now
                                         ``sqf_func_slow.lib`` and ``sqf_func_fast.lib``, equal but for
                                         their names
Picture of the released layout           ``make picture``, ``doc/sqf_routed.png``
Datasheet of the released layout         ``doc/integration.rst``: every figure from run r20, the power
                                         breakdown with the SRAM power counted once for the top, the
                                         top's share of the IR drop and the rule for its M9 straps
=======================================  ===============================================================

The power breakdown of run r20 is listed below in mW, from the sign-off's
power check on the workload in the func mode at TT.

=====================================================  =======
Part                                                   Power
=====================================================  =======
Standard cells, clock network left out                 13.51
Clock network                                          4.73
SRAMs, internal power of their Liberty views           25.76
SRAMs, the specification's figure                      24.00
Total of the sign-off                                  67.99
Block with the specification's SRAM figure alone       42.24
=====================================================  =======

The IR drop of the sign-off (VDD 0.976%, VSS 0.891%) was computed at
67.99 mW and is conservative by the SRAMs' Liberty share. The top keeps
1.024% of the 2% limit on VDD and 1.109% on VSS.

Known limitations, beyond those of release 1.2 that stand:

* No timing view of the test modes exists at TT, and no top-level run has
  used the views yet.
* OpenSTA leaves the registers behind the clock gates untimed in the test
  modes, so a top timed there in OpenSTA reads larger test-mode slacks than
  the sign-off (integration datasheet, section 3.2).
* The IR drop at the 42.2 mW of the top's budget was not computed.

The hand-off views of run r20 are listed with their sizes in the
integration datasheet, section 1.

9. Release 1.2
==============

Release 1.2 changes the function: a held command is never passed by a
fused pair accepted after it whose range overlaps it (design review, row
W5), with the rule and its bound in the specification, sections 4.2 to 4.4.
It is a functional ECO on the routed layout of release 1.1: the RTL and
bench change as the patch ``eco/held_progress.patch``, which make applies to
a copy, and the stages of ``make eco-gds`` put the netlist of the patched
copy into the routed database. Its figures are those of run r17, ``make
signoff`` from a clean clone of commit f66293c into an empty build folder,
whose sign-off of ``signoff/sqf_1_2.toml`` with the release bars ended in
SIGNOFF PASS. The record is ``runs/r14_held_eco.rst``.

=====================================  ===========================================================
Change                                 Files
=====================================  ===========================================================
Held command not passed, W5            ``eco/held_progress.patch`` (RTL, reference model, bench)
Held-list age rows cleared at push     ``eco/held_progress.patch``
Waiting pairs re-enter oldest first    ``eco/held_progress.patch``, review row F1
Free lock entry of a released mask     ``eco/held_progress.patch``, review row F2
ECO stages on the routed layout        ``flow/eco_*.tcl``, ``make eco-gds``
Sign-off configuration                 ``signoff/sqf_1_2.toml``, with ``[frozen]`` and its goals
Views renewed                          ``views/sqf_slow.lib``, ``views/sqf_fast.lib``
=====================================  ===========================================================

The longest wait of a held command in the ``progress`` run falls from no
bound (1261 cycles, where the streams ran out) to 79 cycles, and the fused
pair rate on one range stays 20 per kcycle. The ECO added 1,730 cells,
removed 259, resized 330, moved 53 and rerouted 4,459 nets. Setup in func
at SS falls from +35.0 to +10.4 ps; hold stays +9.1 ps at FF.

Known limitations, beyond those of release 1.1 that stand:

* The frozen table does not keep the clock tree: 18 new scan flops and
  the 128 held-mask flops that leave their clock gates take leaves of the
  tree. Chains 6, 8 and 9 grow to 954, 964 and 959 flops, so chains 6 and 8
  now pass bits unchanged and chain 9 inverts them.
* ``signoff/sqf.toml`` (release 1.0 and 1.1) fails its ``rebuilt`` check,
  because the committed views are those of release 1.2. Release 1.2.1 drops
  those entries.
* The record of release 1.2 was written by run r16, whose only failing
  item was the pending row that it showed to be met.
* The integration datasheet gives the figures of release 1.1 except where
  it names release 1.2. Release 1.2.1 renews it.
* The mutant of the held-list age reset stays as described for release 1.0.

10. Release 1.1
===============

Release 1.1 is the layout of release 1.0, signed off in three modes:
``func``, ``shift`` and the new ``capture`` mode, which times the stuck-at
capture cycles between a scan load and an unload (``test_mode`` 1,
``scan_en`` 0). Its figures are those of run r13, ``make signoff`` from a
clean clone of commit 90e3055 into an empty build folder, whose
sign-off with the release bars ended in SIGNOFF PASS. The record of the
capture timing and of the release run is ``runs/r12_capture.rst``.

The release 1.0 layout met the capture mode at every corner without repair
(run r12), so release 1.1 has no ECO, and ``make`` rebuilds its database as
that of release 1.0. The timer checks the data and scan inputs of a scan flop
in every mode, so the shift mode had timed the capture paths as well, and
the routed hold repair under the shift constraints had covered them. The
worst capture slack is +604.3 ps for setup at SS and +9.1 ps for hold at FF.

The changes of release 1.1 are listed below.

==============================  =================================================================
Change                          Files
==============================  =================================================================
Capture mode constraints        ``constraints/capture.sdc``, the sign-off's third mode
Limits of the test modes        the 10 ns clock and 4.0 ns port budgets bind shift and capture
Hold report by mode             ``make hold-report`` in all three modes, data and scan inputs apart
Capture SDC in the hand-off     ``sqf_capture.sdc`` written by ``make handoff``
Datasheet                       capture sequence, budgets and hold margins of both test modes
==============================  =================================================================

At-speed (transition) capture is not part of the release, because the config
domain would then run at the core rate through the test multiplexer. The
known limitations of release 1.0 stand, less the untimed capture cycles.

11. Release 1.0
===============

Release 1.0 hands sqf to the controller's top level. Its layout and figures
are those of run r11, ``make signoff`` from a clean clone of commit 3bef0d0
into an empty build folder, which rebuilt the block to GDS, wrote every
hand-off view and ran the sign-off with the release bars, every own check
and its bad case, the bench runs in the project's simulator and the hold
report. The sign-off ended in SIGNOFF PASS with 30 checks passed, and every
own check passed. The record of the run is ``runs/r11_release.rst``.

6.1 Changes since RTL freeze
----------------------------

The RTL was frozen at commit d1abf27. The changes since are listed below,
each with its reason and the testbench run that failed before it.

=========================================  ================================================================  =====================
Change                                     Reason                                                            Failing run
=========================================  ================================================================  =====================
Purge lane fix                             review row W2, a half completed twice                             ``purge``
Status codes 0x09 and 0x0A                 review row W7, the NVMe generic status values                     ``fused``
Purge match registers refuse writes        review row W1, one purge matched two sets                         ``fence``
SQ delete purges its SQ, with 0x08         review row W3 and the message model                               ``fence``
Halves in two namespaces fail with 0x09    review row W4                                                     ``fused``, ``abort``
Fence rule of a pair, other half 0x09      specification, section 4.3                                        ``abort``
Copy in the reservation write group        NVM Express NVM Command Set Specification, section Reservations   ``reservation``
Evicted first half keeps the purge status  review row W8                                                     ``fence``
Create clears the SQ's fused state         review row W10 and the message model                              ``fence``
Delete waits for its SQ's commands         review row W3 and the message model                               ``fence``
=========================================  ================================================================  =====================

The layout changed as follows: the outline is fixed at the figures of RTL
freeze, the clock trunk keeps its two BUFx24 stages on 0.16 um wires without
added buffers, the divider register has a clock buffer of its own, and the
routed layout gets a hold repair under the shift constraints.

The testbench declares its own time precision and draws each random value in
a statement of its own, so that the sign-off's simulator and the project's
simulator give the same trace. The sign-off's simulator gives the same
results as before the change.

6.2 Known limitations
---------------------

The known limitations of this release are listed below.

* The abstract obstructs every layer over the whole block, so the top reaches
  the supply only through the M9 pins and cannot route its own straps across
  the block.
* The SPEF is one file from the one set of RC rules of ASAP7, and there is no
  timing view at TT or of the shift mode.
* SRAM timing, power and IR drop rest on the SRAMs' typical-only views and
  the specification's macro power, so they are estimates.
* The DRC deck ran on 85 of the die's 425 windows, and the rtl check left 14
  of 46,367 compare points to random cycles.
* No constraint file times the scan capture cycles (test mode on, scan enable
  off). Release 1.1 adds it.
* The placed block has 81,025 cells, against the planned 50,000 corrected
  after the first synthesis (specification, section 5.2), under the ceiling
  of 100,000.
* Review rows W5 and W6 are performance notes with no change.
* ``make model`` needs the ``rumur`` package and is not run in CI.

6.3 Hand-off views
------------------

``make handoff`` writes the views below into ``build/handoff``, and the
integration datasheet describes each. The views of run r11 are listed below
with their sizes.

=====================  ===========  ==========================================================
View                   Bytes        Contents
=====================  ===========  ==========================================================
``sqf.gds``            129,193,822  routed block, the SRAMs as references without layout
``sqf.lef``            220,111      abstract, supply pins on M9 (also in ``views/``)
``sqf_slow.lib``       3,641,086    timing view at SS, func mode (also in ``views/``)
``sqf_fast.lib``       3,669,320    timing view at FF, func mode (also in ``views/``)
``sqf_synth.v``        9,666,028    synthesized netlist
``sqf.v``              10,759,245   routed netlist for timing and simulation, chains stitched
``sqf_lvs.v``          20,370,433   routed netlist with taps, fill, decap and supply, for LVS
``sqf.spef``           127,185,841  parasitics of the routed block
``sqf_func.sdc``       7,538        func mode constraints
``sqf_shift.sdc``      5,181        shift mode constraints
``sqf_macro_map.txt``  1,522        SRAM instances with memory, words, bits, place, orientation
``sqf_pin_list.txt``   101,853      ports by edge with direction, layer and position
``README``             1,722        the list of the views
=====================  ===========  ==========================================================
