.. ============================================================================
.. testbench.rst          self-checking top-level testbench of sqf
.. ============================================================================

===================
sqf testbench
===================

1. Design
=========

The testbench ``sqf_tb`` drives every port of ``sqf`` and checks every output
against the reference model ``sqf_model_pkg`` (``model/sqf_model.sv``), which
is written from the specification and the interface description. The model
predicts the outcome of every SQE (dispatched to the back end, or completed in
the block with a given status), the cycle of every uncontended dispatch, the
back-to-back dispatch of fused pairs, and the cycle of every drop and purge
request of a context scan. The bench is built from the parts listed below.

=====================  ==========================================  =========================
Part                   Function                                    File
=====================  ==========================================  =========================
Reference model        outcomes, lock table, fence and scan        ``model/sqf_model.sv``
                       timing, tag ownership, fetch rules
Host                   submission rings in host memory, doorbell   ``tb/sqf_tb_pkg.sv``
                       queue, DMA engine with a latency drawn per
                       request and SQEs returned in request
                       order; each SQ's CIDs count up from
                       0xC001 + 0x9E37 x SQ (modulo 0x10000)
Back end               follows the interface description,          ``tb/sqf_tb_pkg.sv``
                       section 2.3, retires after a drawn delay
                       or on command, takes purges, ignores
                       purges of tags it lost
Top                    clocks, resets, port agents, AXI4-Lite      ``tb/sqf_tb.sv``
                       master on ``cfg_phase``, doorbell driver
                       on ``clk_db``, scoreboard calls
Runs                   directed and random sequences               ``tb/sqf_tb_tests.svh``
=====================  ==========================================  =========================

``clk_core`` takes its period from ``+period_ns``. ``clk_db`` runs at 2.0 ns
with a phase of 0.377 ns, so the two clocks drift through every phase. Outputs
are sampled just before each rising edge and inputs change a quarter period
after it, so a zero-delay clock tree in a netlist sees stable inputs. The
AXI4-Lite master samples and drives only at core edges that end a cycle with
``cfg_phase`` high. Random choices come from the bench's own generator seeded
by ``+seed``. A sequence that depends on slot order is run in rounds that
cover each order.

Two forms of the bench are kept, one for each RTL. The bench of releases 1.0
and 1.1 is ``tb/`` and ``model/`` as committed, with twelve runs, among them
``weight1``. Release 1.2 changes the RTL, the reference model and the bench
together in the ECO patch ``eco/held_progress.patch``, which make applies to a
copy of the sources. In the patched bench the ``weight1`` sequence is the
second part of the ``workload`` run, and the new run ``progress`` checks the
forward progress of held commands, so it also has twelve runs. Its reference
model keeps the commands that may be held, makes a pair of their namespace
wait, and fails a pair that is committed while a command accepted before it and
overlapping it is still held. The rest of this description holds for both forms
unless a form is named.

The sign-off command runs the bench in its own simulator, and ``make
bench-sim`` runs the same twelve runs in the team simulator. ``make
eco-bench-sim`` runs the twelve runs of the patched bench on the patched RTL,
in the copy. ``make signoff`` and ``make ci`` run both targets. Both simulators
give the same trace, line for line, in every run of the bench of release 1.0.
They once differed from the first doorbell on (the ``fused`` run took it at
``clk_db`` edge 236 in one and 234 in the other), for two reasons in the bench:

* The kit's cell models in the file list set a time precision of 10 ps, which
  held for the bench files after them in one simulator, so ``clk_core`` ran
  at 1.120 ns there. The bench module now declares its own time unit and
  precision (1 ns and 1 ps), which take priority over a ``timescale``
  directive.
* The language leaves the order in which a call's arguments are evaluated
  undefined, and the two simulators took several random draws within one
  argument list in opposite orders. Every draw is now a statement of its own,
  in the order that the sign-off's simulator used, so its results did not
  move.

With ``STATUS_FAILED_FUSED`` changed from 0x09 to 0x05 in a copy of the RTL,
``make bench-sim`` failed six of the twelve runs (``purge``, ``fused``,
``reservation``, ``abort``, ``fence``, ``random``) and exited with an error.

1.1 Cycle numbering
-------------------

Cycle 0 of a command is the cycle that ends with its accepting edge, and cycle
N ends with the Nth edge after it. Absolute labels in the purge table are read
the same way: E0 is the ``clk_cfg`` edge of the ``PURGE_CONTROL`` write's AW
and W handshake, T0 = E0 + 1 and S = T0 + 4, and the event of cycle X is
sampled at edge X. A plain command
is offered at edge k + 7 after acceptance at edge k, and a scan drop or purge
request of tag (bank, a) is sampled at edge S + 2a + 3 in bank 0 and
S + 2a + 4 in bank 1 while ``cpl_ready`` has stayed high since E0. The other
half of a pair in the back end is taken by the partner lane, so its
purge request is sampled one edge after that of the matched half when the
purge port is free. The fence takes every matching SQE accepted at E0 or later
whose cycle 2 comes before S + 512, and every SQE fetched up to T0.

1.2 Resets
----------

A reset pin changes between edges. If it falls after edge f, the domain is in
reset from cycle f + 3, and every valid and ready output of that domain must be
low at edges f + 4 up to r + 2, where the pin rose after edge r. The doorbell
domain uses the same windows in ``clk_db`` edges for both resets, because
either reset clears the doorbell FIFO. The first two ``clk_cfg`` edges after a
core reset must show every AXI ready and valid low. Outputs are not judged
before edge 4 of the first reset, so a netlist may start from any state.

2. Runs
=======

Each run is selected with ``+test=NAME``. The runs are listed below. The
Cycles column gives the length of each run in the bench of release 1.0. The
``weight1`` run belongs to that bench only, and ``progress`` to the patched
bench only.

============  =======  =====================================================
Run           Cycles   Sequence
============  =======  =====================================================
workload      12,100   16 SQs, weight 32, doorbells of 16 SQEs, DMA latency
                       200 to 400 cycles, back end always ready; in the
                       patched bench followed by the ``weight1`` sequence,
                       22,800 cycles in all
weight1       10,700   16 SQs of weight 1, then a read command among
                       one-SQE fetches every second cycle, which must
                       leave exactly one gap of four cycles, because a
                       command takes one operation slot of the walker
purge         15,400   every tag in use by 496 commands in the back end, a
                       locked pair and 14 held commands, then a namespace
                       reset; a namespace reset and an abort in traffic;
                       all 512 tags in the back end, retired, taken again
                       and purged by a namespace reset; two staged pairs
                       on tags 10 and 266 and on 276 and 21, both halves
                       matched by a namespace reset, each half completed
                       once with 0x07 for the half scanned first and 0x09
                       for the other, then all 512 tags taken again with
                       four more SQEs rung
                       (``purge_pair_both_lanes.txt``); prints
                       ``context_read_cycles``; then the partner-lane,
                       queue entry 30 and CID bits phases (section 2.2),
                       26,500 cycles in all
fused         18,900   pairs in one fetch and split over fetches, commands
                       1 to 3 cycles after a grant, writes from 6 cycles
                       before to 5 after a release, two pairs waiting on one
                       lock, 24 commands held on one lock, missing halves,
                       ``RANGE_LOCKS`` + 3 aborts of a locked pair before
                       dispatch, protocol model traces (section 5.1), a
                       burst beside a waiting pair, an abort of a pair
                       granted at its re-entry, staging filled while the
                       back end is stalled, a pair staged last in a full
                       staging bank aborted and its two slots reused
                       while every other SQE waits, in four rounds so
                       that either bank is filled, each payload checked
                       at ``be_cmd_`` (``staging_drop_reuse.txt``), then
                       pairs whose halves name namespaces 1 and 2 in
                       either order and pairs with one invalid NSID; then
                       the staging phase (section 2.2), 22,500 cycles
                       in all
reservation   5,800    Copy from a non-holder and from the holder under Write
                       Exclusive, every type with holder, registrant and
                       other hosts, eleven opcodes, pairs with a conflict on
                       either half, invalid NSIDs, 48 conflicts while
                       ``cpl_ready`` is held low for 600 cycles, writes
                       from every host to every namespace with each holder
                       and registrant bit at 0 and at 1; then the
                       reservation type phase (section 2.2), 8,400 cycles
                       in all
abort         20,400   a waiting pair that re-enters in the cycle that the
                       scan drops a held command of its lock, which must
                       still dispatch (``abort_pair_reentry_drop.txt``);
                       aborts of each half in the holder, in the host DMA,
                       namespace resets of either NSID of a pair in
                       namespaces 1 and 2 (and of the valid NSID of a pair
                       with one invalid NSID) with the second half in the
                       host DMA until after the scan or until the start,
                       in the check pipeline, in the ready queue, in the
                       ``be_cmd_`` output register and in the back end,
                       with the partner's purge request at the edge that
                       section 1.1 gives; retires racing a pending and an
                       offered purge; fence and reservation conflict on
                       one command; then the command skid phase
                       (section 2.1), 34,200 cycles in all
reset         6,700    doorbell reset alone in traffic, core reset alone in
                       traffic with locks held, a first half waiting and a
                       scan running, an AXI read and write, a doorbell and
                       an SQE offered through each reset, pairs and an
                       abort after it; then the reset phase (section 2.1),
                       7,700 cycles in all; run among the twelve as part
                       of ``reset_pulse``
reset_pulse   71,500   the ``reset`` sequence, then each reset pin held low
                       alone for 4.0 to 8.0 ns at ten ``clk_db`` phases with
                       ``clk_core`` at 1.0 and 1.111 ns, then random pins,
                       low times and phases, some with doorbells rung while
                       the pin is low; after each pulse nothing may be
                       fetched beyond the doorbelled tail, a doorbell pulse
                       may change no other port, ``db_ready`` must be back
                       at the fourth ``clk_db`` edge after the pin rises, and
                       reads rung afterwards must be fetched in full
doorbell      4,300    one doorbell per SQE on rings of 8 to 32 entries with
                       weights 0, 1, 4 and 255, doorbells to SQs never
                       created, deleted and recreated, tails beyond the
                       ring; then the doorbell turns phase (section 2.2)
                       and the fairness phase (below), 43,400 cycles in
                       all
axi           3,400    every register, reserved bits, reset values, SLVERR,
                       a write and a read at once, SQ create, read and
                       delete, the last command kept through a refused
                       command and a write to ``SQ_FLAGS``, window rewrites
                       after a command, purge start while busy; then the
                       completion skid phase (section 2.1) and the purge
                       room phase (below), 30,400 cycles in all
holder        10,600   24 SQs each starting on a pair while every lock is
                       held in the back end, DMA latency 300 to 450 cycles,
                       protocol model traces (section 5.1), 17 SQs above
                       127 starting on pairs, an SQ with 80 SQEs in flight
                       while every other first-half entry is taken, fetched
                       once after the other 15 SQs and once before them,
                       so that it holds first-half entry 0; then the fetch
                       bound phase (section 2.2), the slow tags phase and
                       the urgent turns phase (below), 84,000 cycles in
                       all
fence         27,900   namespace reset with its SQEs held in the host DMA
                       through the scan, writes of ``PURGE_NSID`` and
                       ``PURGE_SQ_CID`` in the fence window and during the
                       scan, which must be refused and leave the purge
                       unchanged, aborts among reused tags, aborts
                       while pairs cross a hesitant ``be_cmd_``, protocol
                       model trace (section 5.1); then SQ deletes: a
                       delete with its fetch waiting on ``dma_fetch_``, a
                       namespace reset meeting a pair in two namespaces
                       at its judgement (eleven offsets), a pair accepted
                       around a delete's T0 (seven offsets), a lone second
                       half as the first SQE of a re-created SQ, a first
                       half evicted by a fenced SQE, a delete held by a
                       stalled ``be_cmd_`` and by a low ``cpl_ready``, and
                       a delete while a first half waits, once with its
                       second half not yet written and once with it and
                       a plain SQE held in the host DMA past the scan,
                       which must all end with 0x08 while ``SQ_COMMAND``
                       reads busy; ``PURGE_CONTROL`` busy with kind 3 and
                       refusing a write during a delete; a delete refused
                       during a namespace reset; both SQs created again
                       with pairs, every tag taken twice and first halves
                       on 16 SQs at once
random        12,000   12 random SQs, random opcodes, pairs, missing halves,
                       invalid NSIDs, reservations, port stalls, aborts and
                       namespace resets; then the back-pressure phase
                       (section 2.1), 14,600 cycles in all
progress      12,700   a read held on a lock of its range while 24 pairs
                       from three other SQs follow one another on that
                       range, each lock released while a burst of reads
                       of namespace 2 passes the intake; a read over two
                       ranges with a stream of 24 pairs on each, out of
                       step; pairs and writes of namespace 4 beside both;
                       pairs from two SQs on one range, each followed by a
                       read of it; a pair accepted 8 cycles before to 4
                       after the release of the lock that holds a read,
                       overlapping the read and not; 11 reads held on one
                       lock with every waiting-pair entry full and a fifth
                       pair waiting in the host DMA; a read of namespace 1
                       held on all eight locks beside a pair of namespace
                       2 (reserved locks); a pair of namespace 2 on a
                       range of its own beside a stream of pairs on
                       another range of its namespace (placed race); four
                       held reads that reuse a held-list entry in the
                       order that leaves two entries each marked older
                       than the other; the held list filled to 10 and 11
                       entries beside a stream of another namespace, in
                       three rounds (held-list room); then the abort
                       waiting phase (below), 33,600 cycles in all
============  =======  =====================================================

Five phases check rules at the ports under patterns of ready inputs,
retires and purges. Each also runs alone as a run of its own name, outside
the twelve.

=============  =======  =====================================================
Phase          Cycles   Sequence
=============  =======  =====================================================
fairness       38,200   4 and 10 SQs of weight 1 with 600 reads each and
                        ``dma_fetch_ready`` high one edge in 2, 4 and 3, for
                        the four SQs also one in 5, 6 and 8 (each at every
                        phase), and at 50% and 30% of edges; weights 1, 2, 4
                        and 8 at one edge in 2 and in 3; four SQs of weight 4
                        short of tags, with ``dma_fetch_ready`` high and at
                        one edge in 3; twenty SQs of weight 8 short of
                        first-half entries, likewise. In every window the
                        fetch share of each SQ must lie within 20% of the
                        mean, and at most three fetches of another SQ may
                        pass between two of one SQ.
slow_tags      32,400   SQs 4 and 5 of weights 8 and 1, then SQs 0 to 3 of
                        weight 1, with ``dma_fetch_ready`` high and the
                        host DMA returning each SQE 4 cycles after its
                        fetch. The back end retires nothing until fetches
                        stop with all 512 tags taken, then retires one tag,
                        the oldest it holds, every 40 and 64 cycles (pair)
                        or 40 and 46 cycles (four), and then one tag that
                        it holds at random gaps of 10 to 70 cycles, 72 to
                        108 retires a window. Every window is held to the
                        fairness phase's bounds; the model checks each
                        fetch's count against the weight, so equal turns
                        give the weights' shares of SQEs. Last, the four
                        SQs with tags to spare and ``dma_fetch_ready`` high
                        must take 200 fetches in 400 cycles.
urgent_turns   32,300   SQs 60 to 65 of weight 1 but SQ 61 (weight 8), with
                        only compare-and-write pairs on SQ 62, so that each
                        turn of SQ 62 fetches a first half and the fused
                        holder asks for its second half;
                        ``dma_fetch_ready`` high one edge in 5 and in 6, at
                        every phase. Then SQs 80 to 84 alike, with pairs on
                        SQ 82, under slow retires as in ``slow_tags``: one
                        every 6, 8, 12 and 40 cycles and at random gaps of
                        4 to 16 cycles. The back end retires each half of a
                        pair 4 cycles after dispatch, since a pair holds
                        one of eight range locks. A fetch of one SQE that
                        follows a fetch ending on a first half carries a
                        second half and is no turn. In every window the
                        turns of each SQ must lie within 20% of the mean,
                        at most three fetches of another SQ, second halves
                        included, may pass between two of one SQ, and SQ 62
                        or 82 must have taken a second-half fetch.
purge_room     22,200   about 1000 reads on each of four SQs of weight 16,
                        ``cpl_ready`` high one cycle in k, then a namespace
                        reset (k = 3) whose SQEs end at the fence, again
                        with reads of NSID 0 ending with 0x0B, an abort
                        (k = 2), an SQ delete (k = 4), a random 30% duty and
                        staged commands behind a low ``be_cmd_ready``
                        (k = 5). Scan done must come within
                        522 + k x (10 + D) cycles, and with ``cpl_ready``
                        high the scan takes 522 cycles and the intake 500
                        SQEs per kcycle.
abort_waiting  22,900   a Compare accepted and waiting while the one-SQE
                        fetch of its Write waits on ``dma_fetch_``, with the
                        Write aborted; the first half fetched during the
                        scan, the second half in the ring or not yet rung,
                        an abort of the first half, namespace resets of
                        either half's NSID, and random pairs rung around an
                        abort with ``dma_fetch_ready`` high. Neither half
                        of an aborted pair may reach ``be_cmd_``, and the
                        endings follow the interface description,
                        section 4.
=============  =======  =====================================================

Each of these three runs and ``reset_pulse`` fails on the RTL before the
repairs of release 2.1 (commit 83de713) with its own message, and
``fairness`` fails on the RTL of release 2.1 (commit 401d5d0) with another:
with ``dma_fetch_ready`` high one edge in three, SQ 2 takes 61 of 200
fetches (``make repairs-bad``, case ``fairness_phase``). ``slow_tags``
fails on the RTL of release 2.2 (commit 84f0c2e): at one retire in 40
cycles SQ 4 takes none of 107 fetches (``make repairs-bad``, case
``slow_tags``). Its count of 200 fetches in 400 cycles fails with 100 on a
copy of the RTL that takes no fetch while the walker's op register is full
(``make walker-bad``, case ``walker_fetch_slot``). ``urgent_turns`` fails
on the RTL of release 2.3.1 (commit 9c8a400): with ``dma_fetch_ready`` high
one edge in five, SQs 63 to 65 take 55 turns and SQ 60 takes 27 of 246
(``make repairs-bad``, case ``urgent_turns``). On a copy of the fused holder
that asks for a second half while a fetch of its SQ is decided or charged,
SQ 62 takes four fetches while SQ 65 waits (``make walker-bad``, case
``holder_request_charge``). The fairness phase sets the watchdog 50,000
cycles past its start, the slow tags and urgent turns phases 60,000.

In the patched bench ``+test=weight1`` still selects the ``weight1``
sequence alone, and ``+test=progress_review`` the reserved locks and placed
race sequences alone (``+review=reserved`` for the first, and
``+review_low``, ``+review_high`` and ``+review_rounds`` for the offsets and
rounds of the second). Neither is among the twelve runs.

Every run ends by draining the block and fails if a command never ends, a
rung ring entry is never fetched, or the watchdog (``+cycles``, 40,000 by
default) expires. A run prints ``BENCH PASS`` as its last line only when every
check passed, and ``BENCH FAIL`` with the first mismatch otherwise.

2.1 Skid entry phases
---------------------

Four runs end with a phase for the skid entries of ``be_cmd_`` and ``cpl_``.
Each phase starts once the run of release 2.0 is complete, so the part
before it is unchanged, and it prints a ``PHASE`` line with the core edge and
SQE count at which it starts. The phases are listed below.

============  =================================================================
Run           Phase
============  =================================================================
abort         Command skid: with ``be_cmd_ready`` low, three commands fill the
              output register, the skid entry and the staging read, and one
              purge runs while they wait. Ten lines are held through a whole
              purge: an abort of the skid entry and of the output register, a
              pair split between them with each half aborted in turn, and a
              namespace reset and an SQ delete that match the skid entry
              alone, the output register alone and both. Four lines are
              released one edge after, at and one edge before the main lane
              names the command in the skid entry, with a retire 1 to 4 edges
              after its handshake racing its purge request. A split pair is
              released as its main lane and as its partner lane names the
              half in the skid entry. Then ``be_cmd_ready`` follows the
              pattern (2, 1, 5, 3) edges low and (1, 1, 2, 1) high while two
              namespace resets meet a stream of commands and pairs.
axi           Completion skid: with ``cpl_ready`` low, three intake endings
              fill the output register, the skid entry and the queue. An SQ
              delete matches the skid entry alone, the output register alone
              and both, and must read busy until the last completion of its
              SQ is taken. Two namespace resets run with both ports stalled,
              one with a reservation conflict of the reset namespace in the
              skid entry, which ends once, and the scan drops must follow the
              skid entry on ``cpl_``.
reset         Both skid entries full through a doorbell reset, then through a
              core reset. After the doorbell reset the output registers are
              taken at the first core edge and a doorbell at the first
              ``clk_db`` edge out of reset. After the core reset nothing of
              the entries reaches a port, and an AXI write and a doorbell
              offered through the reset are taken.
random        Back-pressure: 4,000 cycles of random traffic on 8 new SQs with
              aborts and namespace resets every 100 to 400 cycles, from a
              generator of its own with seed 11. ``be_cmd_ready`` is high at
              25% of edges and ``cpl_ready`` at 50%, drawn edge by edge. The
              phase then runs on, for at most 12,000 cycles, until both of
              its cases are reached, with an abort every 40 to 120 cycles.
              Until a matched command has left the skid entry, each abort
              names the oldest plain command settled behind the command on
              ``be_cmd_``, which is the one in the skid entry, and
              ``be_cmd_ready`` is held low from that choice until two edges
              after the abort's write. The completion case is still reached
              by chance.
============  =================================================================

Every matched command that leaves on ``be_cmd_`` must then be purged, or
retired before its purge request, and both halves of a pair alike. A phase
counts where the lane found each matched command, read from the ports, and
fails if a case that it names was never reached. The counts are printed as
``SKID`` lines.

2.2 Mutant phases
-----------------

Five more runs end with a phase written against a mutant that had survived
the sign-off's mutant check (section 7). Each starts after the run's own
stimulus, checks and skid phase, and prints the edge and SQE count at which
it starts. Each fault is also kept as a broken copy of the RTL, with the RTL
assertions taken out as the mutant check takes them out, and ``make
walker-bad``, ``make resv-bad``, ``make partner-bad`` and ``make
bench-check-bad`` run the phase on each copy and expect the bench's own
message. The purge run ends with a second such phase, for completion queue
entry 30, after its partner-lane phase. That phase judges each word on
``cpl_`` before the model does, so a wrong completion fails with the phase's
message rather than the model's.

The purge run's last phase, CID bits, answers a fault that the sign-off's
draw did not plant: the main lane's CID loaded from bank 0 without bit 15
(``main_cid_q <= context_bank0[22:8]`` in ``rtl/sqf_purge.sv``). It passed
all twelve runs of release 2.3, whose CIDs counted up from 0x100 on each SQ,
so that no CID had bit 15 set. Each SQ's CIDs now count up from a point of
its own (section 1), so the CIDs of the runs spread over the 16-bit
range, with bit 15 set on half of the SQs, and SQ 2 wraps from 0xFFFF to
0x0000 in the doorbell and axi runs. The phase puts
chosen CIDs on every purge lane, and judges each completion of its SQs
before the model does, so a CID that no staged command of that SQ carries
fails with the phase's message. ``make partner-bad`` runs the purge run on
four broken copies, each with the RTL assertions taken out and bit 15 of a
CID lost: on the bank 0 main lane (the fault above) and on the partner lane
from the fused holder, which fail at the phase's check, and on the bank 1
stage of the main lane and on the partner lane from the lock table, which
fail earlier in the run with the model's message, at commands of SQ 10
(CIDs from 0xEE27).
``+test=purge_cid_bits`` runs the phase alone after a reset. The phase's
bank check was seen to fail once, on a copy of the bench whose bank 1 round
frees tags 200 to 213 instead of 300 to 313: "the abort dropped SQE 528 (sq
20 cid 8000 ...) at scan offset 406, not on a tag of the round". That copy
is not kept.

============  =================================================================
Run           Phase
============  =================================================================
doorbell      SQs 5 and 10 (weight 1, 24 entries each) are served under 40
              discarded doorbells for SQ 26. One SQ must never be fetched more
              than three times in a row while both hold entries.
holder        A ring of 0x8000 entries is fetched to head 0x1000 and rung to
              0x4000 while 300 tags are held, and no fetch may go. Then 510
              tags are held, and in four rounds a first half is fetched from
              SQ 50, SQ 49 and then SQ 34 are rung and wait for tags, with
              the search pointer on or just below SQ 49, and the second half
              is rung, so only the urgent fetch from SQ 50 may take the spare
              tag. Eight held tags then come back so that SQs 49 and 34
              drain, and eight are held again.
fused         The back end is stalled in three rounds so that one staging
              bank fills past slot 42, the pair staged last is aborted, and
              its two slots must be reused with no waiting SQE overwritten.
purge         Eight pairs stalled at ``be_cmd_`` fill every lock entry. A
              plain command, the second half in entries 7 and 5 and the first
              half in entry 3 are aborted, and each named half must end with
              0x07 and its partner with 0x09. A write on the range of lock 0
              must wait until pair 0 retires. Two pairs waiting in the fused
              holder are then aborted on the second half of the newer pair
              and the first half of the older one.

              Queue entry 30: intake endings with ``cpl_ready`` high move the
              completion queue's tail to entry 23, counted from the
              completions taken since the last core reset. Six more endings
              then wait behind a low ``cpl_ready``, and an abort of the
              second half of a staged pair sends that half into entry 29 and
              its first half, on the partner lane, into entry 30. Every
              completion of the phase must leave ``cpl_`` in that order, and
              the first half must be completion 30 modulo 32.

              CID bits: SQs 20 to 22 stage three commands each behind three
              commands stalled at ``be_cmd_``, with CIDs 0xFFFE, 0x8000,
              0x0000, 0x7FFF, 0xAAAA, 0x5555, 0xFF00, 0x00FF and 0x8001,
              first with the back end empty (tags of bank 0), then with
              every tag but 300 to 313 held in the back end, with 0x8000,
              0xFFFE, 0x5555, 0xAAAA, 0x0001, 0x7FFE, 0x0F0F, 0xF0F0 and
              0xFFFD (tags of bank 1). In each round an abort names the
              first command (CID bit 15 at 1), whose drop edge must give a
              tag of the round's bank, and a namespace reset ends the rest;
              each must end once with 0x07 and its own CID. Then two locked
              pairs staged behind stalled commands (CIDs 0xFFFE and 0x0001,
              0x5555 and 0xAAAA) and two pairs waiting in the fused holder
              behind a lock in the back end (0x7FFF and 0x8000, 0xFF00 and
              0x00FF) have one half aborted, and the other half must end on
              the partner lane with 0x09 and its own CID.
reservation   Reservation types 3, 4 and 5 are set on all 32 namespaces in
              turn, with the holder and its one registrant moving with the
              type. Each host sends a read and a write to every namespace, 512
              commands a round, and the model checks every status.
============  =================================================================

3. Checks
=========

The checks below are made in every run.

=============================  ================================================
Check                          Rule
=============================  ================================================
Outcome                        each SQE is dispatched or completed with the
                               status the model allows, exactly once
Dispatch data                  ``be_cmd_data`` equals the SQE as fetched,
                               ``be_cmd_sq`` its queue
Uncontended dispatch           offered at edge k + 7 when ``be_cmd_ready`` was
                               high since edge k + 1 and no other command is
                               offered at k + 7, never earlier
Fused pair                     first half at edge k + 7 after its second
                               half's acceptance, second half in the cycle
                               after the first half's handshake, nothing in
                               between, never one half alone
Interlock                      a command decided after a grant that overlaps
                               the lock is offered only after both halves
                               retired, no two overlapping pairs are in the
                               back end together, and commands held on one
                               lock leave oldest first
Intake rate                    a burst of SQEs that overlap no lock is taken
                               in consecutive cycles while a pair waits and no
                               lock is released
Tags                           a tag is offered only when free, a tag whose
                               purge was offered is not reused before the
                               purge handshake, and after every tag has
                               retired once the back end can hold all 512
                               again
Purge requests                 only for matched commands or their partners,
                               after their ``be_cmd_`` handshake, never first
                               offered after a retire, at the edge of section
                               1.1 for a command in the back end when the
                               purge port is free, never earlier
Scan drops                     a main-lane drop (0x07) at the edge of section
                               1.1 of a tag that no other command holds, a
                               partner-lane drop (0x09) at the edge of either
                               bank for such a tag, never before S + 3, never
                               for a command that the scan found staged and
                               later dispatched
Fence                          matching SQEs end with 0x07 as section 1.1
                               gives, and ``PURGE_CONTROL`` shows done only
                               after every SQE fetched up to T0 arrived
Fetch                          address base + 64 x head, host of the SQ, count
                               from 1 to the weight within the rung entries
                               and the ring end, at least the count the
                               settled doorbells allow, only created SQs
Fetch credit                   tags in use plus SQEs in flight plus one per
                               waiting first half at most 512, at most 16 SQs
                               with SQEs in flight or a first half waiting,
                               and an SQ waiting for an entry is not fetched
                               before a holding SQ's last SQE is decided
Purge status                   busy until done, scan done not before S + 512,
                               done only after every SQE fetched before the
                               purge arrived
Handshakes                     every valid output holds its payload until
                               taken, ``be_retire_ready`` high out of reset
Resets                         section 1.2, no control output unknown after
                               reset
=============================  ================================================

The ``progress`` run of the patched bench adds the checks below. Each violation
is printed as a ``PROGRESS`` line when it happens, and the run fails at its end
with the first one, so that the later sequences and the figures still run. The
count of violations is printed before the held-list age sequence, because a
fault of the held list fails the run at once through the outcome and tag
checks.

=============================  ================================================
Check                          Rule
=============================  ================================================
Forward progress               every accepted command leaves the block (its
                               ``be_cmd_`` handshake, or ``cpl_valid``) within
                               the bound of section 3.1, counted from its
                               acceptance, or for a first half from its
                               second half's acceptance
Pass order                     a pair accepted after an overlapping plain
                               command is not offered before that command
Other namespace                every plain command and first half of
                               namespace 4 is offered at most 9 cycles after
                               its (second half's) acceptance while
                               namespace 3 is in contention
Full entries                   with one lock held and every waiting-pair
                               entry full, a fifth pair is not taken
Held-list room                 with 10 of 16 held entries in use, SQEs of
                               another namespace are taken in every cycle and
                               offered within 9 cycles; with 11 the intake
                               leaves a gap
=============================  ================================================

3.1 Forward-progress bound
--------------------------

A held command waits only for the locks of pairs granted before it, of which at
most ``RANGE_LOCKS`` are valid. In the ``progress`` run the back end is always
ready and retires each tag after a fixed delay R (40 cycles, and 20 to 32 in
the sequences after the contention sequences, which keep the bound of 40), so a
lock lives from its grant for at most the rest of the dispatch bound (9 - 4
cycles), one cycle to the second half, R, and two cycles until its valid bit
falls, 48 cycles in all. The held command is decided in cycle 4, waits for
every such lock in turn, and then leaves behind at most the other
``HELD_ENTRIES`` held commands and within the dispatch bound. The bound is
therefore

    4 + RANGE_LOCKS x (5 + 1 + R + 2) + HELD_ENTRIES + 9

which is 413 cycles at 8 locks. A pair may also wait for the held commands of
its namespace, so its bound is larger by ``RANGE_LOCKS`` lock lives (797
cycles). The bench computes both from ``PARAMS`` and R and prints them at the
start of the run. The sum over every lock is loose, because the locks granted
before a command live side by side, but a starved command exceeds it after
about ten lock lives.

A stream pair is rung only after the pair before it was offered, so one pair
of a stream waits at a time, and each release of the stream's lock meets one
waiting pair beside the held read, which is the race of Case 1 of the change.
The patched RTL re-enters waiting pairs oldest first (specification, section
4.3), so pairs of one stream waiting together would be taken in the order of
their acceptance. Release 1.0 takes the lowest eligible waiting-pair entry
instead, and there such pairs could also pass one another, which would mix a
second starvation into the result on release 1.0.

3.2 Contention sequences
------------------------

On release 1.0 a held command can re-enter in the cycle that the valid bit of
its lock falls, while a waiting pair is woken one cycle later. With cycle 2
free in that cycle the held read of the one-range sequence leaves at the first
release, and the stream never passes it. Each pair of that stream is therefore
held in the back end and released by the bench once the next pair has been
decided and the first of 12 reads of namespace 2, rung behind it, has been
accepted. The held read then finds cycle 2 taken, and the intake gives the
woken pair the next free cycle ahead of it. On the patched RTL the woken pair
waits again, because its namespace has a held command, and the held read
re-enters first. The bench retires each pair at most R cycles after the later
of its second half's dispatch and the held read's acceptance, so every lock
keeps within the lock life of section 3.1. Namespace 2 has no pairs and is not
checked against the dispatch bound.

Two sequences check the waiting pairs beside held reads, with the back end
retiring after 20 cycles. In the reserved locks sequence a read of namespace 1
over eight ranges is held on all eight locks, and seven of them are released.
A pair of namespace 2 is then accepted while the eighth lock stays valid for
another 300 cycles, and it must be offered within the dispatch bound of 9
cycles. In the placed race sequence a read of namespace 2 is held on the lock
of a pair in the back end, the next pair of a stream on that range waits, and
a separate pair of namespace 2 on a range of its own waits for the held read.
In each of 12 rounds eight reads of the stream's range are kept in the host
DMA and released 2 cycles before the lock's retire, so the intake is busy
while the held reads and both pairs re-enter. The reads are held again on the
stream pair's new lock, and a new stream pair is rung. The sequence prints the
rounds that the separate pair lost and its latency, and fails if it still
waits after the 12th round.

The held-list age sequence uses three locks on separate ranges of namespace 1
and four reads. The held list places a command in its lowest free entry, and
an entry's age row, written when the entry is filled, marks every entry valid
at that moment as older. The steps are listed below.

====  ============================================  ==========================
Step  Action                                        Held list afterwards
====  ============================================  ==========================
1     reads X, Y and Z held on locks 0, 1 and 2     X in 0, Y in 1, Z in 2
2     lock 1 released, Y dispatched                 X in 0, Z in 2, Z's row
                                                    still marks entry 1 older
3     read W held on lock 2                         W in 1, W's row marks
                                                    entries 0 and 2 older
4     lock 0 released, X dispatched and kept in     W in 1, Z in 2, entry 0
      the back end                                  free with X's fields
5     lock 2 released                               W and Z leave, oldest
                                                    first
====  ============================================  ==========================

In step 5 each of W and Z has the other marked older. The sequence passes if
both dispatch, X is dispatched once, and every command ends.

The held-list room sequence fills the held list with reads of namespace 8 on
three locks, so that the six reads of the middle lock sit in entries ``low``
to ``low`` + 5, and then releases that lock. The intake counts the SQE that it
takes in a cycle, the four commands in cycles 1 to 4 and one more against the
free entries of the cycle before, so it must keep the full rate with six
entries free. With ten entries in use, 24 reads of namespace 9 presented back
to back must be accepted in consecutive cycles and offered within the
dispatch bound. One more held read then takes entry ``low``, and a second
stream of 24 must be accepted with at least one gap. Three rounds with
``low`` at 0, 5 and 10 place a free entry at every index, so a held-list
count that loses any single entry stalls the intake in one of them. The
sequence was added for a surviving mutant of the free count
(``'!h_valid_q[i]' stuck at 0`` in ``u_dispatch.held_free``), and fails on
hand-made copies of that mutant at entry 3, at entry 12 and at every entry.

3.3 Results on release 1.0
--------------------------

On the RTL of release 1.0 the patched bench fails the ``progress`` run, and
every other run passes. Its reference model fails the run at the first pass,
at core edge 1280 of the one-range sequence ("pair of SQE 14 ... passed SQE
9 ..., which was held before it and overlaps it"). The results below were
therefore taken with the reference model of release 1.0, so that every
sequence runs.

=====================  ====================================================
Sequence               Result on release 1.0
=====================  ====================================================
One range (Case 1)     the held read (SQ 40, CID 0x0128) is passed by all
                       24 pairs and exceeds the 413-cycle bound
Two ranges (Case 2)    the held read (SQ 40, CID 0x0129) is passed 48
                       times and exceeds the bound
Release race (P2)      at 4 of the 13 offsets the overlapping pair is
                       offered before the held read
Full entries (P1)      at the release, 5 pairs are offered before 9 of
                       the 11 held reads
Namespace 4 (P3)       no failure, largest dispatch latency 9 cycles
Reserved locks         the pair of namespace 2 is offered 7 cycles after
                       acceptance
Placed race            the separate pair is offered 7 cycles after
                       acceptance in the first round, and one stream
                       pair passes the held read of SQ 48
Held-list age          no entry is the oldest, the pick falls to the free
                       entry 0, and X is dispatched a second time on the
                       tag that the back end still holds; the run ends
=====================  ====================================================

Some of the bench's lines of that run are given below. The second dispatch of
X also releases its staging slot a second time, which the staging assertion
reports. The sign-off's simulator stops the run at that assertion, before the
``BENCH FAIL`` line.

::

    PROGRESS held command passed: pair SQ 42 CID 012b accepted at edge 1262 offered before SQ 40 CID 0128 accepted at edge 1239, waiting 41 cycles (core edge 1280)
    PROGRESS forward progress: SQ 40 CID 0128 tag not yet shown (SQE 9 (sq 40 cid 128 op 02 fuse 0 ns 3)) accepted at edge 1239 still in the block after 414 cycles, bound 413 (core edge 1653)
    PROGRESS held command passed: pair SQ 45 CID 012e accepted at edge 2478 offered before SQ 40 CID 0129 accepted at edge 2456, waiting 61 cycles (core edge 2517)
    PROGRESS forward progress: SQ 40 CID 0129 tag not yet shown (SQE 500 (sq 40 cid 129 op 02 fuse 0 ns 3)) accepted at edge 2456 still in the block after 414 cycles, bound 413 (core edge 2870)
    PROGRESS held command passed: pair SQ 41 CID 0140 accepted at edge 11387 offered before SQ 48 CID 0131 accepted at edge 11359, waiting 124 cycles (core edge 11483)
    progress: 2 commands over their bound, 86 passed by later pairs
    ERROR: rtl/sqf_staging.sv:214: free staging slot released again
    BENCH FAIL back end given tag 5, which it still holds (test progress, core edge 11797)

Before the reserved locks and placed race sequences were added to the run, it
gave 85 passes and ended at core edge 10912, with the other lines unchanged.

3.4 Results on release 1.2
--------------------------

On the patched RTL every one of the twelve runs of the patched bench passes.
The ``progress`` run ends after 12,721 cycles with no command over its bound
and no pass, and its review sequences print the lines below.

::

    review: pair of namespace 2 with seven lock entries invalid offered 7 cycles after acceptance, bound 9
    review: offset -2, separate pair SQE 1070 (sq 43 cid 142 op 01 fuse 2 ns 2) lost 1 rounds, offered 198 cycles after acceptance
    progress: 0 commands over their bound, 0 passed by later pairs

The figures of the ``progress`` run on both RTLs are compared below. On release
1.0 the held wait has no bound, and 1261 cycles is only where the streams of
the two contention sequences ran out.

==================================  ===========  ===========
Figure                              Release 1.0  Release 1.2
==================================  ===========  ===========
``held_wait_max_cycles``            1261         79
``fused_pair_rate_per_kcycle``      20           20
==================================  ===========  ===========

The first form of the change failed both sequences, run alone in
``progress_review``. The reserved locks sequence gave "BENCH FAIL reserved
locks: pair SQE 19 ... of namespace 2 offered 312 cycles after acceptance with
seven lock entries invalid, bound 9" (design review, row F2), and the placed
race "BENCH FAIL placed race: pair SQE 7 (sq 43 cid 12c op 01 fuse 2 ns 2) on a
range of its own passed by 12 pairs of its namespace on another range, still
waiting 1530 cycles after acceptance" (row F1).

4. Figures
==========

The figures printed as ``FIGURE`` lines are listed below. The last two are
printed by the patched bench only.

==============================  =========  =====================================
Figure                          Run        Definition
==============================  =========  =====================================
``burst_sqe_per_kcycle``        workload   SQEs accepted per 1000 cycles in a
                                           4,000-cycle window that starts 300
                                           cycles after the 400th acceptance
``dispatch_latency_cycles``     workload   largest acceptance-to-offer latency
                                           of uncontended dispatches (the run
                                           fails if fewer than 1000 are seen)
``purge_sqe_per_kcycle``        purge      SQEs accepted per 1000 cycles among
                                           the 512 acceptances whose context
                                           write falls in the scan (edges
                                           S - 1 to S + 510)
``purge_scan_cycles``           purge      edges from the ``PURGE_CONTROL``
                                           write to the read that shows scan
                                           done, the larger of the two scans
``weight1_sqe_per_kcycle``      weight1    SQEs accepted per 1000 cycles in a
                                           2,000-cycle window of the weight 1
                                           sequence, printed by ``workload``
                                           in the patched bench
``context_read_cycles``         purge      largest context read seen at the
                                           ports: one cycle plus the edges by
                                           which a purge request or main-lane
                                           drop checked against its edge of
                                           section 1.1 came late, over every
                                           scan of the run
``held_wait_max_cycles``        progress   largest time from acceptance to the
                                           ``be_cmd_`` handshake of a plain
                                           command of the two contention
                                           sequences, a command still in the
                                           block counted with its age
``fused_pair_rate_per_kcycle``  progress   pairs whose second half retired, per
                                           1000 cycles in a 2,000-cycle window,
                                           on one range with a read after each
                                           pair
==============================  =========  =====================================

The ``weight1`` sequence gives 432 SQEs per 1000 cycles as a run of its own
and 435 as the second part of ``workload``, where it starts from the state
that the first part left, on either RTL.

The purge run fails if fewer than 498 purge and drop cycles of the full scan
were checked exactly, so the timing check cannot pass by being skipped. A
purge request held back by a busy purge port, a drop that may have waited
behind another completion, a scan stretched by a low ``cpl_ready`` and a
partner-lane drop give no sample of ``context_read_cycles``. A run without a
sample fails rather than print the figure, and a late purge request with the
port free fails the run with its read cycles named.

5. Review coverage
==================

The cases of the design review are covered as listed below. Rows W5, W14,
P1 to P3, F1 and F2 are covered by the patched bench only.

====  ===========  =============================================================
ID    Run          Check
====  ===========  =============================================================
R1    reset        ``db_ready`` low through each reset, more than 16 doorbells
                   before each reset, so a replayed entry fetches an entry
                   never rung; first doorbell after each reset applied or, for
                   a disabled SQ, never fetched
R2    abort        command and pair aborted in the output register with
                   ``be_cmd_ready`` low: sent, then purged, purge never first;
                   retire of a pending purge cancels it; retire of an offered
                   purge frees the tag only at the purge handshake
R3    abort        abort of each half in the holder, in the host DMA, in the
                   pipeline and in the back end; reservation run: conflict on
                   each half; fused run: missing second half
R4    fused        writes accepted 6 cycles before to 5 after a release all
                   dispatch; two pairs waiting on one lock never both in the
                   back end
R5    fused        ``RANGE_LOCKS`` + 3 aborts of a locked pair in the ready
                   queue, each followed by an overlapping write that must
                   dispatch
R6    holder       24 SQs start on pairs with every lock held and DMA latency
                   up to 450 cycles; every SQE must end
R7    workload     full rate with DMA latency up to 400 cycles
R8    doorbell     one doorbell per SQE, so doorbells and fetches of one SQ
                   meet; every head and tail checked through fetch addresses
                   and ``SQ_STATUS``; weight1 prints its rate
R12   reset        AXI read and write offered through a core reset and taken
                   at the third config edge or earlier; no unknown output
S1    holder       more SQs than first-half entries, every one starting on a
                   pair
S2    fence        abort of a waiting first half after pairs retired and their
                   tags were reused; abort of one half of a pair among
                   unrelated commands; any purge of an unmatched command fails
S3    fence        aborts while pairs cross a hesitant ``be_cmd_``; the pair
                   check fails a compare sent without its write
S4    fence        namespace reset with its SQEs held in the host DMA for 150
                   cycles past the scan; done must wait and the SQEs end with
                   0x07
S5    reset        SQ enables read 0 after a core reset and doorbells to them
                   are never fetched; doorbell run: doorbells to SQs never
                   created or deleted
S6    reset        AXI readies and valids low through the core reset and the
                   first two config edges after it
W2    purge        two pairs on tags 10 and 266, and 21 and 276, staged under a
                   namespace reset: each half completes exactly once, the
                   first-scanned half with 0x07, and every tag fills again
W4    fused        pairs in namespaces 1 and 2, in either order, end with 0x09
                   on both halves, and a pair with one invalid NSID ends that
                   half with 0x0B
W4    abort        a first half waits while its second half is in the host DMA,
                   in namespaces 1 and 2, and a namespace reset names either
                   NSID: the half in that namespace completes once with 0x07
                   and the other once with 0x09, whether the reset meets the
                   first half in the scan or at the judgement, or the second
                   half at the fence
W5    progress     a read held on one lock while a stream of pairs follows
                   on its range, each lock released with the intake busy,
                   and a read over two ranges with a stream on each:
                   forward progress and pass order
P1    progress     11 reads held on one lock, every waiting-pair entry full
                   and a fifth pair in the host DMA, then the release: every
                   command ends within its bound
P2    progress     a pair in cycle 4 around the cycle that a held read leaves
                   the held list (13 offsets), and a pair of the read's
                   namespace on a free range at the same offsets, which may
                   wait only for the held list
P3    progress     namespace 4 keeps the dispatch bound of 9 cycles while
                   namespace 3 is in contention; reserved locks, as F2
P5    reset        AXI readies and valids low through the core reset and the
                   first two config edges after it, as S6
W14   progress     held-list age: four held reads reuse an entry so that two
                   entries each mark the other older; both dispatch, and the
                   read whose free entry still holds its fields is
                   dispatched once
F1    progress     placed race: a pair on a range of its own, waiting for a
                   held read of its namespace, is offered before the 12th
                   round of a stream of pairs on another range
F2    progress     reserved locks: a pair of namespace 2 accepted with seven
                   lock entries invalid beside a read of namespace 1 held on
                   the eighth is offered within 9 cycles
====  ===========  =============================================================

5.1 Protocol model traces
-------------------------

Each counterexample of the protocol models in ``tests/cases`` is replayed as
a directed sequence at full size, as listed below.

=================================  =======  ===========================================
Trace                              Run      Check
=================================  =======  ===========================================
``model_first_half_credit.txt``    holder   17 SQs start on pairs with DMA latency 80
                                            to 100 cycles; the 17th SQ is fetched only
                                            after a pair was decided, every pair
                                            dispatches
``model_credit_release.txt``       holder   the same on SQs 128 to 144, with the 17th
                                            doorbell rung after the 16th first half
                                            was fetched
``model_fence_release.txt``        fence    abort of an SQE held in the host DMA until
                                            the scan has ended; it ends with 0x07 and
                                            done waits for it
``model_grant_bypass.txt``         fused    write accepted the cycle after the second
                                            half is offered only after both halves
                                            retired
``model_held_overflow.txt``        fused    20 overlapping writes behind a locked pair,
                                            at most 16 taken while it holds, all
                                            dispatched oldest first after the release
``model_pair_wakeup.txt``          fused    waiting pair and held write on one lock,
                                            halves retired in consecutive cycles; both
                                            dispatch and no lock is left valid
``model_prior_overlap.txt``        fused    write accepted the cycle before the second
                                            half is offered first, and the pair is
                                            offered before the write retires
=================================  =======  ===========================================

6. Readings of the specification
================================

The bench takes the readings below where the specification leaves a choice.

* A first half in conflict with a reservation, with its second half also in
  conflict, ends with 0x83 like its second half.
* A pair of which both halves match a namespace reset ends with 0x07 for at
  least one half and 0x09 or 0x07 for the other, because the scan takes the
  partner with 0x09.
* A waiting first half may be ended by a fence armed before its pair is
  judged, so its drop is not held to the scan cycle.
* A second half with no first half waiting that also matches the fence may end
  with either 0x0A or 0x07.
* A doorbell whose tail equals the ring size is beyond the ring.

7. Coverage and Mutants
=======================

The sign-off command measures coverage over all twelve runs and plants 30
mutants over every module and 20 more in control logic. The figures of the
bench of release 1.0 in the release run r11 (commit 3bef0d0) are listed
below. The coverage and mutant figures of the patched bench on the patched
RTL are not yet measured.

==============================  ==========  ==========
Figure                          Result      Limit
==============================  ==========  ==========
Lines covered                   99.1%       90%
Branches covered                98.3%       90%
Mutants caught, all modules     30 of 30    85%
Mutants caught, control logic   20 of 20    70%
==============================  ==========  ==========

No coverage exclusion is used. One mutant drops the reset of the dispatch
unit's held-list age rows (``h_older_q``). A row is read only while its
entry is valid, the reset clears every valid bit, and the cycle that makes
an entry valid writes its whole row, so the reset value never reaches an
output. The check proves it equivalent in some draws and not in others. It
did in r10 and r11 (and on commit 06037b5), which gave 30 of 30, while r08
and commit 5d85d97 counted it as a survivor and gave 29 of 30.

7.1 Release 2.0
---------------

The bench is unchanged for release 2.0, so it reaches the skid entries and
the AXI copies through its existing runs. Four RTL assertions hold the rules
that the new logic must keep, and every bench run checks them: a command in
the ``be_cmd_`` skid entry has a STAGED tag in the context table, a skid
entry matched by a purge lane carries the DISPATCH_PURGE mark, a completion
in the ``cpl_`` skid entry is counted for its SQ, and the AXI ready and valid
outputs change only on the core edges on which ``clk_cfg`` rises. ``make
assertions-bad`` runs one bench run on each of four copies of the RTL with one
line broken, and each run stops on its assertion. Two more assertions hold
the held list's registered free count to its empty entries and keep a
staging slot out of two held entries.

The figures of the release run r27 (commit 0aa76f1) are listed below.

==============================  ==========  ==========
Figure                          Result      Limit
==============================  ==========  ==========
Lines covered                   99.2%       90%
Branches covered                98.3%       90%
Mutants caught, all modules     27 of 30    85%
Mutants caught, control logic   18 of 20    70%
==============================  ==========  ==========

Five mutants survive. The control mutant that ignores a main-lane purge match
on the command skid entry survives because no run has the main purge lane
match a command while it waits in the skid entry, and the partner lane does so
once, in the abort run. The assertion on the purge mark catches the mutant
whenever such a match occurs. Three survivors lie in the new ring-walker
logic (the busy map, the group pick after the last SQ, and the carry chain of
the fetch bound), and one in the staging unit's release of a dropped slot.
The bench was locked for that release, so no run was added for them.
Release 2.0.1 answers each of them (section 7.2).

7.2 Release 2.0.1
-----------------

The bench of release 2.0.1 adds the phases of sections 2.1 and 2.2 to the
twelve runs. The figures of the release run r32 (commit 4163c66) at 1 GHz are
listed below with those of a fresh draw of mutants with another seed
(``signoff run signoff/sqf_1ghz.toml --only design,bench,mutants --seed
2026``, run r30, on the same bench).

==============================  ==============  ==============  ==========
Figure                          Release draw    Seed 2026       Limit
==============================  ==============  ==============  ==========
Lines covered                   99.5%           not measured    90%
Branches covered                98.4%           not measured    90%
Mutants caught, all modules     30 of 30        26 of 30        85%
Mutants caught, control logic   20 of 20        20 of 20        70%
==============================  ==============  ==============  ==========

The skid logic is covered in full. No line or branch of the command skid
entry (``rtl/sqf_dispatch.sv`` lines 304 to 352 and the DISPATCH_PURGE
lines 402, 403, 413, 419 to 421, 430 and 450 to 457) or of the completion
skid entry (``rtl/sqf_completion.sv`` lines 150 to 153, 229 to 275 and 318
to 323) is among the misses of the coverage check, in either grade. The
check reports only what it misses, so these ranges were read against its
list of misses. The partner-lane phase also reaches the fused holder's partner
lookup (``rtl/sqf_fused_holder.sv`` line 420), which no run of release 2.0
reached.

Every survivor of the release draws is listed below with its verdict.
Survivors of the draw with seed 2026 before the phases of section 2.2 are
included, since they led to those phases.

=======  ============================================  ==========================================================
Draw     Mutant                                        Verdict
=======  ============================================  ==========================================================
1.0      reset of ``u_dispatch.h_older_q`` dropped     equivalent: a row is read only while its entry is valid,
                                                       and the cycle that makes it valid writes the whole row
                                                       (section 7); proved by the check in r10 and r11
1.2      reset of ``u_dispatch.h_older_q`` dropped     the same mutant and verdict (run r14)
2.0      main-lane match on the command skid entry     caught by the command skid phase of ``abort``: "matched
         ignored (``u_dispatch.skid_purge``)           by the purge left on ``be_cmd_`` and was never purged"
                                                       (``make bench-check-bad``)
2.0      ``op_group[0]`` stuck at 1 in the busy map    caught by the doorbell turns phase: "one SQ fetched 20
         (``u_ring_walker.busy_map``)                  times in a row while SQs 5 and 10 both held entries"
2.0      bit 42 set on every partner drop              caught by the staging phase of ``fused``: an SQE leaves
         (``u_staging.released``)                      on ``be_cmd_`` with another SQE's payload
2.0      ``last_sq[4]`` stuck at 0 in the urgent       caught by the fetch bound phase of ``holder``: "fetch
         group pick (``u_ring_walker.mode_group``)     issued with 511 commands in the block"
2.0      propagate term stuck at 1 in the tail bound   caught by the fetch bound phase of ``holder``: "fetch
         (``u_ring_walker.tags_cover_tail``)           issued with 300 commands in the block, 255 SQEs in
                                                       flight"
2026     reservation type 4 case lost for NSID 28,     caught by the reservation type phase: a conflicting read
         host 6 (``u_reservation.read_conflict``)      is dispatched where status set 10 is expected
2026     type 5 compare of namespace 8 (write          caught by the reservation type phase: a conflicting
         conflict of host 3)                           write is dispatched
2026     lock entry 5, second-half partner match       caught by the partner-lane phase of ``purge``: the
         stuck at 0 (``u_purge.lock_partner_cid``)     partner of the aborted half never ends
2026     lock entry 5, first-half partner match        caught by the partner-lane phase: a completion for a
         inverted                                      command that is not outstanding
2026     lock entry 7 valid stuck at 0 in the partner  caught by the partner-lane phase: the partner never
         lookup                                        ends
2026     fused holder pair 1, second-tag match         caught by the partner-lane phase: the partner never
         inverted (``u_fused_holder.partner_cid``)     ends
2026     lock entry 7 valid inverted in the grant      caught by the partner-lane phase: a write is decided
         search (``u_range_locks.grant_index``)        before the lock it overlaps is released
2026     core reset stuck as the reset condition of    equivalent by reasoning, not proved: the mutant holds
         ``u_staging.slots_free``                      ``slots_free`` at 128, and its only reader compares it
                                                       with at most 3, while the intake's queues hold at most
                                                       about 76 slots
2026     clock gate of walker map group 15 always      equivalent by reasoning, not proved: with the gate shut
         open                                          the group's next enable, non-empty and urgent bits equal
                                                       the stored ones, so an open gate reloads the same values
2026     doorbell read-pointer synchronizer, first     open: a write side that sees room while the read pointer
         stage bit 1 stuck at 0                        is 4 or 5 overwrites an entry only if the walker stops
                                                       reading with the FIFO full, which no run reaches
2026     ``tags_ready[1]`` stuck at 1 in the context   open: it raises ``dma_sqe_ready`` early when few
         table                                         quarters hold a prefetched tag, and the model does not
                                                       predict that timing
=======  ============================================  ==========================================================

With the phases of section 2.2, the draw with seed 2026 catches 26 of 30
mutants over all modules and 20 of 20 in control logic (run r30, commit
4163c66). The same draw on the bench before those phases caught 23 of 30 and
16 of 20, below the bar of all modules (commit 477412d). Its four survivors
are the last four rows of the table, two of them argued equivalent without a
proof and two open.

The reference model was changed once for the skid phases. It failed every
command that a purge matched in the ``be_cmd_`` skid entry, because it took
an offer more than six cycles after the match as a command that had been
STAGED there. Such a command is DISPATCHING (the specification, section
10.2), so a late offer is now allowed while ``be_cmd_`` offers a command at
every edge since the match and at most one other command (two for a second
half) is first offered in between. No run of release 2.0 reached that case.

7.3 Release 2.1
---------------

The RTL of release 2.1 adds the clock gates of the specification, section
11, and the four repairs of the runs ``fairness``, ``purge_room``,
``abort_waiting`` and ``reset_pulse`` (section 2). The figures of the whole
sign-off run r42 at 1 GHz are listed below; the release run r45 gave the
same. The bench printed the figures of release
2.0.1 but one: dispatch latency 7 cycles, context read 1 cycle, burst 1000
and purge 500 SQEs per kcycle, purge scan 522 cycles and held wait 78 cycles,
with the weight-1 rate at 428 SQEs per kcycle against 435 (run record r39 to
r45, section 2).

==============================  ==============  ==========
Figure                          Release draw    Limit
==============================  ==============  ==========
Lines covered                   99.5%           90%
Branches covered                98.7%           90%
Mutants caught, all modules     30 of 30        85%
Mutants caught, control logic   19 of 20        70%
==============================  ==============  ==========

The draw differs from that of release 2.0.1 because the RTL differs. Its
survivors in control logic are listed below with the row of the draw on the
gated RTL before the repairs (commit 83de713), whose completion queue survivor
was not analysed while the bench was locked.

=======  ============================================  ==========================================================
Draw     Mutant                                        Verdict
=======  ============================================  ==========================================================
2.1      load condition of ``code_r`` in completion    open: the entry then takes the code of the last lane that
         queue entry 8 inverted                        does not write it. The code reaches ``cpl_status`` only
         (``u_completion.g_entry[8]``)                 when entry 8 is read back while completions wait behind
                                                       the output stage, and no run was seen to fail on it. Not
                                                       analysed further with the bench locked.
2.1      ``rewind_on_take`` stuck at 1 in the load of  equivalent by reasoning, not proved: ``resume_sq`` is
         ``u_ring_walker.resume_sq``                   read only by a take while ``rewound`` is set, and is
                                                       loaded only while ``rewound`` is clear. The edge that
                                                       sets ``rewound`` loads it alike with and without the
                                                       mutant, and later loads wait for ``rewound`` to clear
2.1      partner-lane load of completion queue entry   caught by the queue entry 30 phase of ``purge``:
         30 inverted (``u_completion.q_cid_q``)        "completion queue entry 30: ``cpl_`` shows sq 14 cid
                                                       114 status 07 where the partner-lane drop of ... was
                                                       due with 09" (``bad_survivor_queue_entry30.tcl``)
=======  ============================================  ==========================================================

The last two rows are the survivors of the release draw of run r41, on the
bench before the queue entry 30 phase. With that phase the draw of run r42
catches 19 of 20 in control logic, and the walker mutant is its survivor.
The walker mutant loads ``resume_sq`` on more edges, but only on edges where
``rewound`` is clear and stays clear. ``last_sq`` takes ``resume_sq`` only on a
take with ``rewound`` set, and the edge that set ``rewound`` loaded the same
value with and without the mutant, so no port can differ. The queue mutant changes entry 30
only when a partner-lane drop arrives at tail 30, because at any other tail a
later lane overwrites the entry in the same cycle. The old entry then reaches
``cpl_`` when the drop has queued behind other completions.

The four survivors of the draw with seed 2026 (section 7.2) stay listed
with their verdicts. That draw was not repeated on the release 2.1 RTL.

7.4 Release 2.2
---------------

The RTL of release 2.2 mends the walker's order under refused fetches, and
the fairness phase holds every window to the bounds of the specification,
section 4.1 (section 2). The release draw of the sign-off on this RTL is
listed below. The bench printed every figure of release 2.1.

==============================  ==============  ==========
Figure                          Release draw    Limit
==============================  ==============  ==========
Lines covered                   99.5%           90%
Branches covered                98.6%           90%
Mutants caught, all modules     30 of 30        85%
Mutants caught, control logic   20 of 20        70%
==============================  ==============  ==========

The draw has no survivor. Besides the 50 that it counts, the sign-off proved
four mutants equivalent, none in the walker, and set two aside by its own
rule (a clock gate's scan enable and a ready-queue pair flag). The walker mutant
of release 2.1 (section 7.3) has left with the registers that it changed.
The survivors of the draw with seed 2026 (section 7.2) and the open
completion queue mutant of section 7.3 stay listed with their verdicts.

7.5 Release 2.3
---------------

The RTL of release 2.3 keeps a refused fetch in its place however slowly
tags come back, and the holder run ends with the slow tags phase (section
2). The release draw of the sign-off on this RTL (run r49) is listed below.
The bench printed every figure of release 2.2.

==============================  ==============  ==========
Figure                          Release draw    Limit
==============================  ==============  ==========
Lines covered                   99.5%           90%
Branches covered                98.6%           90%
Mutants caught, all modules     30 of 30        85%
Mutants caught, control logic   20 of 20        70%
==============================  ==============  ==========

The draw has no survivor. Besides the 50 that it counts, the sign-off proved
four mutants equivalent, in the intake's range adder, the dispatch unit's
held-list order, the context table's group write and the completion unit's
skid entry, none in the walker, and set two aside by its own rule (a clock
gate's scan enable and a ready-queue pair flag). The survivors of the draw
with seed 2026 (section 7.2) and the open completion queue mutant of section
7.3 stay listed with their verdicts.

7.6 Release 2.3.1
-----------------

The RTL is that of release 2.3. The bench of release 2.3.1 sends CIDs from
a point of each SQ's own and ends the purge run with the CID bits phase
(section 2.2). The release draw of the sign-off in the release run r52 is
listed below, for both grades. The bench printed every figure of release
2.3.

==============================  ==============  ==============  ==========
Figure                          1 GHz           900 MHz         Limit
==============================  ==============  ==============  ==========
Lines covered                   99.5%           99.5%           90%
Branches covered                98.6%           98.6%           90%
Mutants caught, all modules     30 of 30        30 of 30        85%
Mutants caught, control logic   20 of 20        20 of 20        70%
==============================  ==============  ==============  ==========

The draw has no survivor. At 1 GHz the coverage check misses 8 of 1,663
lines and 8 of 587 branches: six branches of the intake's self-drop logic
(``rtl/sqf_intake.sv`` lines 796 to 868), the purge unit's delete start in
the cycle of a fetch load (``rtl/sqf_purge.sv`` line 135) and one slot take
of the staging unit (``rtl/sqf_staging.sv`` line 176). The reported fault
was not among the draw's mutants; ``make partner-bad`` keeps it and three
faults of its kind as broken copies (section 2.2).

7.7 Release 2.4
---------------

The RTL of release 2.4 moves the walker's search pointer on normal fetches
only, and the fused holder asks for no second half while an operation of
its SQ is in the walker's data register or a fetch of it is charged. The
holder run ends with the urgent turns phase (section 2). The release draw
of the sign-off on this RTL at 1 GHz (run r53) is listed below. The bench
printed every figure of release 2.3.

==============================  ==============  ==========
Figure                          Release draw    Limit
==============================  ==============  ==========
Lines covered                   99.5%           90%
Branches covered                98.6%           90%
Mutants caught, all modules     30 of 30        85%
Mutants caught, control logic   20 of 20        70%
==============================  ==============  ==========

The draw has no survivor. The coverage check misses 8 of 1,664 lines and
the 8 branches of release 2.3.1. Besides the 50 that it counts, the
sign-off proved four mutants equivalent and set three aside by its own
rule. One of those is new: control mutant 99 drops ``!issue_hit[i]`` from
the holder's request condition. A copy of the RTL with that mutant passes
the holder and urgent turns runs in the project's simulator. By reasoning,
not by proof, the term is implied by ``!query_hit[i]``: a fetch is charged
in the cycle after its load, and the walker's data register still holds it
then. The term is redundant but stays in the layout of this release.
