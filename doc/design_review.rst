.. ============================================================================
.. design_review.rst      faults found in the design and what covers them
.. ============================================================================

=============
Design review
=============

The faults below were found in the architecture before the RTL was written
(R1 to R12), and a second set later from the architecture and the
requirements alone (S1 to S6). Each was stated with a failing case. Rows W1
to W6 were found by comparing the documents with the RTL after freeze, and
row W7 by reading the interface description against the NVM Express Base
Specification. Rows W8 to W12 were found in the changes since freeze, each
with its failing case, before the layout that follows them. Row W13 was found
in the constraints of release 1.0 after its sign-off. Row W5 was rated again
for release 1.2 with the failing cases of its change, and its fix is the ECO
of that release. Rows P1 to P5 come from the review of the plan of release
1.2 (section 9 of the plan), and rows F1, F2 and D1 from an independent
review of the changed sections of the specification and of the RTL diff. The
``progress`` run of the patched testbench found row W14 in the RTL of release
1.0. The table gives the fix taken into the specification, or the reason for
none, and the test or run that covers it. Section numbers in the table are
those of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A doorbell reset alone clears the write pointer while the read pointer
       stays, so the core side replays stale doorbells. A core reset alone
       replays old entries.
     - high
     - The FIFO is reset as one unit from either reset, ``db_ready`` stays low
       until both sides are out, and queued doorbells are lost
       (specification, section 2.2).
     - testbench run ``reset`` (each reset alone in traffic, a doorbell in the first cycle after each)
   * - R2
     - A purge matches a tag in the ``be_cmd_`` output register. Dropping it
       lets the back end run it later, and purging it sends ``be_purge_``
       before ``be_cmd_``. A retire racing a queued purge frees a tag that is
       then purged after reuse.
     - high
     - Eight tag states. A tag is in the back end only after its handshake, a
       retire cancels a pending purge, and an offered purge frees the tag only
       at its handshake (section 3.3).
     - testbench run ``abort`` (output register with ``be_cmd_ready`` low, retire racing a pending and an offered purge), message model
   * - R3
     - A first half is aborted while its second half is being fetched. The
       second half arrives, finds no first half and runs alone. A conflict on
       the second half leaves the first half in the holder.
     - high
     - Per-SQ fused state, the pair judged as a unit at the second half's
       cycle 4, and both halves end together (section 4.3).
     - testbench runs ``abort``, ``reservation`` and ``fused``, message model
   * - R4
     - A command compared against a lock in the cycle before its release is
       held on a lock that never releases again. Two waiting pairs take
       overlapping locks without a compare.
     - high
     - The decision masks each compare with the lock's current valid bit, held
       commands wait on the valid bit, and waiting pairs re-enter the check at
       cycle 3 (section 4.2).
     - pipeline model (grant bypass, valid masking), testbench run ``fused`` (release and grant edges)
   * - R5
     - A locked pair is purged while staged and never retires, so its lock is
       never released and the locks run out.
     - high
     - A half dropped in the block counts as done for its lock (section 4.4).
     - testbench run ``fused`` (``RANGE_LOCKS`` + 3 aborts of a locked pair, each followed by an overlapping write)
   * - R6
     - One-SQE fetches that all return first halves take every staging slot,
       so second halves never get one. Pairs waiting for a lock overflow a
       holder sized for fetches.
     - high
     - Tags reserved at fetch and slots at arrival, per-SQ first-half entries
       that act as fetch credits, and separate waiting-pair entries (sections
       4.1 and 4.3).
     - testbench run ``holder``, message model
   * - R7
     - Slots reserved at fetch are held through the host round trip, which caps
       the rate at 280 SQEs per thousand cycles.
     - medium
     - Slots are taken at arrival (specification, section 4.2).
     - testbench run ``workload`` (1000 SQEs per kcycle with a 200 to 400 cycle DMA latency)
   * - R8
     - Every word-B change is a read-modify-write, so one-SQE fetches and
       doorbells give 250 SQEs per thousand cycles, and two overlapped updates
       can lose a tail.
     - high
     - One word-B pipeline with forwarding, and the burst figure defined for
       fetches and doorbells of at least four SQEs (section 4.1).
     - testbench runs ``doorbell`` and ``weight1`` (432 SQEs per kcycle at weight 1)
   * - R9
     - Four 64 x 256 macros in a row do not fit the east half, and a facing
       pair puts 1,042 pins into one channel.
     - high
     - Staging as a 2 x 2 group with pin edges facing out, context 2 x 2, SQ
       state as a pair (section 6).
     - ``make check-floorplan`` in CI (macro places, orientation, keep-outs), run r01 (placement) and the routed runs
   * - R10
     - With the divider on the balanced tree ``clk_cfg`` lands near 545 ps,
       and an LVT tree misses 350 ps.
     - medium
     - A trunk of 90 ps and a tree of 260 ps, the divider as its own early
       sink group (section 7).
     - ``make clock-check`` on every clock-tree run, per domain and corner
   * - R11
     - The size ceiling of 100,000 cells is twice the planned 50,000.
     - medium
     - No change. The size is set by ``RANGE_LOCKS`` at the first synthesis
       and tracked by the project's own cell count.
     - cell counts in runs/ and the README
   * - R12
     - A divider register without reset stays unknown in a four-state
       simulation, so every config output is unknown after reset.
     - medium
     - The divider is cleared by the core reset, and the AXI outputs are
       forced low until the config domain leaves reset (section 2.2).
     - ``make reset-x`` (four-state reset simulation), testbench run ``reset``
   * - S1
     - First halves already in flight when the holder fills stall the in-order
       SQE stream, and their second halves are stuck behind it.
     - high
     - First-half entries are taken per SQ at fetch and kept while the SQ has
       SQEs in flight (section 4.1).
     - testbench run ``holder`` (more SQs than first-half entries, each starting on a pair), message model
   * - S2
     - Aborting one half of a pair purges an unrelated command through a stale
       partner tag in the context table.
     - high
     - The other half is found in the lock table or the holder, and taken only
       if it is not done (section 4.5).
     - testbench run ``fence`` (abort of one half among reused tags)
   * - S3
     - A purge during dispatch sends a compare without its write.
     - high
     - The pair is committed as a unit when its first half is selected
       (section 4.3).
     - testbench run ``fence`` (aborts while pairs cross a hesitant ``be_cmd_``)
   * - S4
     - SQEs fetched but not yet delivered escape a namespace reset.
     - high
     - The fence stays armed until every SQE fetched before the purge has
       arrived (section 4.5).
     - testbench run ``fence`` (namespace reset with its SQEs held in the host DMA past the scan), message model
   * - S5
     - SQ enable bits in SRAM are random after power-up and survive a reset.
     - high
     - Enable bits in flops cleared by the core reset, and doorbells for
       disabled SQs are discarded (sections 2.2 and 4.1).
     - testbench runs ``reset`` and ``doorbell``
   * - S6
     - The AXI port takes a write on the first config edge after a core reset
       and loses it.
     - high
     - AXI ready and valid outputs stay low until the config domain's own
       reset ends (section 2.2).
     - testbench run ``reset`` (AXI outputs low through the first two config edges)
   * - W1
     - The purge match values are read live from ``PURGE_SQ_CID`` and
       ``PURGE_NSID``, so a write during a purge changes the fence compare and
       the scan match from the next cycle.
     - medium
     - ``PURGE_SQ_CID`` and ``PURGE_NSID`` refuse writes with SLVERR from the
       write to ``PURGE_CONTROL`` until the purge is done, and a read returns
       the value in use (interface description, section 3.2). RTL change
       after freeze, with the failing test as its reason.
     - testbench run ``fence`` (writes of both registers in the fence window
       and during the scan)
   * - W2
     - When both halves of a pair match a purge and their tags are a and
       a + 256 (or a + 256 and a + 1), the main and partner lanes carry one
       tag in the same cycle. A STAGED half is then completed twice, the
       staging slot is freed twice and the tag can be freed after reuse.
     - high
     - The main lane leaves a tag that the partner lane carries in the same
       cycle, so the half ends once with 0x09 (section 4.5). RTL change after
       freeze, with the failing test as its reason.
     - testbench run ``purge`` (pairs on tags 10 and 266, and 21 and 276,
       under a namespace reset)
   * - W3
     - An SQ deleted while a first half of it waits for its second half
       leaves the first half with its tag, staging slot, holder entry and
       one tag of fetch reserve until a purge or a core reset.
     - high
     - Firmware cannot keep the old rule, because the block fetches the SQEs
       and firmware never sees the first half's CID. A delete now starts a
       purge of its SQ, which ends the waiting first half and every SQE of
       the SQ still in the host DMA with 0x08, and ``SQ_COMMAND`` reads busy
       until it is done, which waits until no command or completion of the
       SQ is on its way out (section 4.5). RTL change after freeze, with the
       failing tests and the message model's counterexamples as its reason.
     - testbench run ``fence`` (delete sequences, ``delete_drains``); message
       model, delete run
   * - W4
     - A first half waiting in the holder is checked against a namespace
       reset with the NSID of its second half, not its own.
     - low
     - The first-half entry keeps the first half's namespace index, and the
       judgement compares the fence on the first half's own NSID. Halves in
       two valid namespaces end with 0x09, and a namespace reset ends the half
       in its namespace with 0x07 and the other with 0x09 (section 4.3). RTL
       change after freeze, with the failing tests as its reason.
     - testbench runs ``fused`` (pairs in namespaces 1 and 2, and with one
       invalid NSID) and ``abort`` (a reset of either namespace while the
       second half is in the host DMA)
   * - W5
     - A held command re-enters at cycle 3 once every lock of its mask is
       invalid and is compared again, and a waiting pair's re-entry goes
       first. Case 1: a read C on range R is held on the lock of pair A, and
       pair B on R from another SQ waits on the same lock. A retires, B
       re-enters first and is granted, and C is compared against B's grant
       and held again. Pair D on R arrives while B is in the back end and
       waits, and the same happens at B's retire. A host that issues
       compare-and-write pairs on one LBA in a loop passes C every time, and C
       ends only by the host's time-out and abort. Case 2: C covers two
       ranges with a stream of pairs on each, so even if held commands went
       first C would meet the other stream's lock at each re-entry. The
       rating of release 1.0 (low, latency bounded by the other pair's
       lifetime) holds for one pair, not for a stream.
     - high
     - No pair takes a lock while a command of its namespace counts as held.
       A held command whose mask locks are all invalid re-enters ahead of the
       waiting pairs and goes to the ready queue without a second compare,
       and waiting pairs are woken by every release and every departure from
       the held list (sections 4.2 and 4.3). ECO of release 1.2.
     - testbench run ``progress`` of the patched bench (one range and two
       ranges, forward-progress bound and pass order); pipeline model,
       ``HELD_FORWARD`` runs
   * - W6
     - The holder can ask for a one-SQE fetch in the cycle that a normal
       fetch of the same SQ is loaded, so one fetch slot can be spent on an
       SQE that the normal fetch also brings.
     - low
     - No change. Throughput only.
     - open, no test
   * - W7
     - The other half of a failed pair completed with 0x05 and a lone half
       with 0x06, which the generic command status values of the NVM Express
       Base Specification give to a power loss notification and to an
       internal error.
     - high
     - 0x09 (Command Aborted due to Failed Fused Command) and 0x0A (Command
       Aborted due to Missing Fused Command). RTL change after freeze, with
       the failing test as its reason.
     - every testbench run, through the reference model
   * - W8
     - A plain SQE of a deleted SQ, still in the host DMA at the delete, is
       fenced with 0x08 and at its cycle 4 evicts the SQ's waiting first half
       with 0x0A, before the scan reaches that first half.
     - medium
     - An evicted first half that the armed fence matches ends with the
       purge's status (section 4.3). RTL change after freeze, with the
       failing test as its reason.
     - testbench run ``fence`` (``delete_evict``)
   * - W9
     - A pair whose second half passed cycle 2 just before a delete's fence
       armed is judged with the fence armed: the first half ends with 0x08
       and the second with 0x09, while the interface description said that
       every command of the SQ ends with 0x08.
     - low
     - The documents follow the RTL: the pair rule of every purge applies,
       and the other half ends with 0x09 (interface description, section
       3.1).
     - testbench run ``fence`` (``delete_pair_pipe``, seven offsets)
   * - W10
     - The per-SQ fused state outlives a delete and a create, so a lone
       second half as the first SQE of the created SQ ends with 0x09
       instead of 0x0A.
     - low
     - A create clears the SQ's fused state (section 4.3). RTL change after
       freeze, with the failing test as its reason.
     - testbench run ``fence`` (``delete_orphan``)
   * - W11
     - A fetch of an SQ that waits on ``dma_fetch_`` when the SQ is deleted
       is handshaken after the delete. The block counts it in the fence, as
       section 4.5 requires, but the testbench and the reference model
       rejected the fetch.
     - low
     - The testbench and the reference model accept a fetch whose request
       was shown before the delete's T0. No RTL change.
     - testbench run ``fence`` (``delete_fetch_wait``)
   * - W12
     - A namespace reset that starts between the acceptance of a pair in two
       namespaces and its judgement meets the first half at the judgement.
       The reference model judged the pair at acceptance and rejected the
       0x07 that the block gives.
     - low
     - The reference model lets the fence of a later purge meet a first half
       until its pair is judged. No RTL change.
     - testbench run ``fence`` (``split_reset_judge``, eleven offsets)
   * - W13
     - Capture cycles (``test_mode`` 1, ``scan_en`` 0) are timed in no mode.
       The config registers then take ``clk_core`` through the test
       multiplexer, so the paths between the core and config domains have
       other clock arrivals than in func, and a hold miss on one fails every
       stuck-at pattern that captures on it.
     - high
     - The mode ``capture`` (``constraints/capture.sdc``) times them at
       every corner with the test modes' 10 ns and 4.0 ns budgets, and the
       hold report gives its worst hold by class. The release 1.0 layout met
       it without repair, because the timer checks a scan flop's data and
       scan inputs in every mode, so the routed hold repair under the shift
       constraints had covered these paths (specification, section 2.3).
     - run r12 (the release 1.0 layout timed in three modes), release run
       r13, ``make hold-report``
   * - W14
     - A held-list entry's age row keeps the bit of an entry that has left.
       When the entry is filled again, two entries can each mark the other
       older, so no entry is the oldest, the pick falls to a free entry, and
       its stale tag is dispatched a second time while the back end holds it.
       Fault of the RTL of release 1.0.
     - high
     - A push clears its entry's bit in every other row, so the age order of
       the valid entries is total (section 4.2). ECO of release 1.2.
     - testbench run ``progress`` of the patched bench (held-list age
       sequence)
   * - P1
     - A held command H waits on lock L0 and the waiting-pair entries fill. A
       pair reaches cycle 4 with no entry and holds the pipeline that H must
       pass to re-enter, so nothing moves.
     - high
     - The intake stops when every waiting-pair entry is full, so the
       pipeline empties and H re-enters, and H goes to the ready queue
       without a second compare (sections 4.2 and 4.3). The plan's direct
       move through a move register is the pipeline model's form.
     - pipeline model (held list and waiting pairs full, ready queue in use);
       testbench run ``progress`` (11 reads held on one lock with every
       waiting-pair entry full and a fifth pair in the host DMA)
   * - P2
     - L0 falls, H enters cycle 3 and leaves the held list, and in the same
       cycle a later pair in cycle 4 sees an empty list, takes a lock, and H
       is held again by the grant bypass. A pair that waited only for the
       held list and missed the "list empty" event is never woken.
     - high
     - H counts as held up to the cycle after it leaves the held list, and
       no pair is decided ahead of it after that. Waiting pairs retry on the
       level condition, which the wake flag set by every release and every
       departure from the held list stands for (sections 4.2 and 4.3).
     - pipeline model (``HELD_UNTIL_WRITTEN``, ``PAIR_LEVEL_RETRY`` and both
       races as cover points); testbench run ``progress`` (release race, 13
       offsets, with an overlapping pair and with a pair that waits for the
       held list alone)
   * - P3
     - With a block-wide rule, a pair in namespace 2 with seven free locks
       waits for a held read in namespace 1.
     - medium
     - The rule works by namespace (section 4.3).
     - testbench run ``progress`` (namespace 4 keeps the dispatch bound of 9
       cycles while namespace 3 is in contention, reserved locks sequence);
       pipeline model (a pair granted while the other namespace holds a
       command)
   * - P4
     - ECOs stack, so each must start from the layout of the release before
       it. The ECO of release 1.2 starts from the layout of release 1.1,
       which is that of release 1.0.
     - not rated
     - ``make signoff`` rebuilds release 1.0 and applies every ECO in order.
     - ``make signoff`` of release 1.2, which applies the ECO on the rebuilt
       layout of release 1.0; the ``[frozen]`` start of the release 1.2
       sign-off configuration (``signoff/sqf_1_2.toml``), the routed DEF of
       release 1.1
   * - P5
     - AXI readies through the config reset. A point of the plan only, which
       the RTL already meets.
     - plan only
     - None needed. The AXI readies are forced low with the config reset
       (section 2.2).
     - testbench run ``reset`` (as S6)
   * - F1
     - In the first form of the change the holder re-entered the lowest
       eligible waiting-pair entry. A pair on a range of its own in a higher
       entry was passed round after round by later pairs of its namespace
       that took a lower entry, were granted and held the namespace through
       reads held on their new locks: "BENCH FAIL placed race: pair SQE 7
       (sq 43 cid 12c op 01 fuse 2 ns 2) on a range of its own passed by 12
       pairs of its namespace on another range, still waiting 1530 cycles
       after acceptance".
     - medium
     - Waiting pairs re-enter oldest first, by an age order kept as for the
       held list (section 4.3). After the fix the pair lost 1 round and was
       offered 198 cycles after acceptance.
     - testbench run ``progress`` (placed race sequence)
   * - F2
     - In the first form of the change a held command's mask reserved its
       lock entries while it was held, so a pair of another namespace found no
       free lock: "BENCH FAIL reserved locks: pair SQE 19 ... of namespace 2
       offered 312 cycles after acceptance with seven lock entries invalid,
       bound 9".
     - medium
     - The reservation is removed. A mask bit falls with its lock, so an
       entry granted again to another namespace never holds the command
       (section 4.2). After the fix the pair was offered 7 cycles after
       acceptance.
     - testbench run ``progress`` (reserved locks sequence); pipeline model,
       ``MASK_FOLLOWS_FALL``
   * - D1
     - The reviewed specification had lost the capture mode paragraph of
       section 2.3 through a stale merge.
     - documentation
     - The paragraph is restored (section 2.3).
     - reading of the specification against that of release 1.1
   * - D2
     - The interface description said that waiting pairs on one range are
       granted in turn, while the first form of the change took the lowest
       waiting-pair entry first, so a pair could be passed (row F1).
     - documentation
     - With the fix of F1 the interface description gives the order in which
       pairs first waited (interface description, section 4).
     - testbench run ``progress`` (placed race sequence)
   * - D3
     - The specification said that pairs of other namespaces keep their
       dispatch latency only while an entry that no held mask names is
       free, which went with the reservation of row F2 and contradicts P3.
     - documentation
     - The reservation is removed, and section 4.3 states the latency of
       other namespaces without it.
     - testbench run ``progress`` (reserved locks sequence, other namespace)

Release 2.0
===========

The plan of release 2.0, the 1 GHz speed grade, was reviewed in the same way
from the requirements and section 10 of the plan alone. Its rows are numbered
S1 to S5 within the table below, which is separate from the S rows of the
second architecture review above. Section numbers are those of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The back end holds ``be_cmd_ready`` low with command A (tag 5) in the
       port register while the registered ready is still high, so B (tag 6)
       enters the skid entry. If the handshake moved there, tag 6 would be
       BACKEND, an abort of B would send ``be_purge_`` for tag 6 and free it
       before B leaves on ``be_cmd_``, and tag 6 could reach the back end
       twice. A pair split between register and skid loses one half. A
       completion in the completion skid entry is not counted for its SQ, so
       an SQ delete ends while it is still there.
     - high
     - The handshake stays at the port. A skid entry is a DISPATCHING place,
       marked DISPATCH_PURGE by a purge match as the output register is, and
       both halves of a pair leave in order through the output stage. A
       completion in the skid entry counts for its SQ (section 10.2).
     - release 2.0: RTL assertions on the skid entries' tag state, purge
       mark and SQ count, each seen to fire on a broken copy (``make
       assertions-bad``). The bench of release 2.0 reached the case only
       lightly (no main-lane match on the command skid entry). Release
       2.0.1: the skid entry phases of the testbench runs ``abort`` (main
       and partner lane matches on the skid entry, the output register and
       both, a pair split between them, retires racing the purge), ``axi``
       (SQ delete and namespace reset with a completion in the skid entry,
       the delete ending only after it drains), ``reset`` (both entries
       full through each reset) and ``random`` (back-pressure, seed 11),
       with the bench's own purge check seen to fail on the mutant that
       ignores a main-lane match (``make bench-check-bad``)
   * - S2
     - Release 1.2 drops 0.976% on VDD at 68.0 mW and leaves the top 1.02%.
       A ninth more power gives about 1.08% in the block, so the sum passes
       2% while the block's own 2% check still passes.
     - medium
     - The block's share is 1.0% per rail in the limits of the 1 GHz grade,
       and the top keeps 1.0%. M8 runs at half the pitch of the M9 pins,
       which stay as they are (section 10.5).
     - sign-off ``ir`` of ``signoff/sqf_1ghz.toml``; the grid trial of the
       release 2.0 layout record
   * - S3
     - The floorplan check holds utilization near 54%. The 1.2 RTL is at
       about 54.8%, and a 530-bit skid entry adds 200 to 300 um2, so in the
       fixed outline the check fails on a sound layout or is widened without
       a reason.
     - medium
     - Utilization is a result of the fixed outline. The specification
       derives it from the 2.0 synthesis and the skid entries, and the
       floorplan check holds that figure (section 10.4).
     - ``make check-floorplan-global`` in CI with the derived figure, and
       its bad cases
   * - S4
     - The AXI valid and ready outputs are ``clk_core`` copies that may change
       at any core edge, so one core period reaches the master's ``clk_cfg``
       sampling edge: 2000 + 377 - 890 - 33 - (1000 + 306) = 148 ps, about
       119 ps after OCV, against a clock-to-output and port buffer of about
       135 ps derated.
     - medium
     - The copies load only on the core edges on which ``clk_cfg`` rises, so
       they hold for a whole ``clk_cfg`` period, and their two-cycle paths are
       multicycle exceptions with a written reason (section 10.3).
     - RTL assertion that the AXI outputs change only on those edges, checked
       in every bench run and seen to fire on a broken copy; setup slack at
       SS of the AXI outputs in ``func``
   * - S5
     - The plan fixed the cycle of every port transfer and also allowed
       stages within the 9-cycle and 600-cycle bounds. Splitting dispatch
       cycle 5 would move ``be_cmd_valid`` from cycle 7 to 8, against both
       the drop-in claim and the specification's exact cycle.
     - medium
     - Fixes go into logic depth, precomputation and cell choice, so the
       reference model of release 1.2 holds unchanged. No port cycle moved
       (section 10.2).
     - the locked testbench against the unchanged reference model, with
       dispatch latency 7 cycles and context read 1 cycle

Release 2.1
===========

The plan of release 2.1, the power recovery of section 11, was reviewed from
the requirements and that section alone before the RTL changes, with cases
worked for a gate enable at SS, an enable that misses a load, scan shift and
capture, each domain's reset, and the SRAM clock lead and the trunk. Its rows
are G1 to G3. No load that a planned enable misses was found, no register of
the four groups has an asynchronous reset, ``test_mode`` holds every gate
open in shift and in capture, and no new gate lies in front of an SRAM or on
the trunk.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan said that every enable starts at registers and passes at most
       a 5-bit difference and compare. The completion queue's push count
       counts the purge drop lanes, whose valids pass the 512-way tag-state
       lookup (about 20 cells after ``u_purge`` ``partner_tag``), and the
       ready queue's pushes come from the intake cycle 4 decision. A gate's
       clock arrives about 100 ps before its registers' and the gate takes
       65 to 77 ps of setup, so such an enable has about 140 ps less than the
       tail pointer, which had 97 ps of slack in release 2.0.1. The estimate
       was -45 to +35 ps at SS.
     - medium
     - The claim is corrected (section 11.2). The enables stay as planned,
       because the built layout times them with margin.
     - sign-off ``slack`` at SS in ``func``, which holds the gating checks;
       the enable report of the release 2.1 run record
   * - G2
     - The plan took each group's saving as its present power, but a gate
       that serves 32 tags opens whenever any of them changes. On the
       workload the first state gate opens on about two thirds of the edges
       and the second on a quarter, and the gates' own clock pins were not
       counted, so the plan's sum of about 16.5 mW was too low.
     - low
     - The savings count each gate's open rate (section 11.2).
     - sign-off ``power`` of both grades, with the breakdown by gate of
       ``make power-breakdown``
   * - G3
     - The context table and completion units have no ``test_mode`` port. A
       gate with its test enable tied low would leave 2,688 flops of these
       units without a clock in shift unless their functional enables were
       high, and cut the chains.
     - low
     - Both units get the port, wired to ``test_mode`` at the top, and the
       port tables list it (sections 9.9 and 9.13).
     - ``make scan-shift``, which shifts through every chain of the routed
       netlist with ``test_mode`` high

Release 2.4
===========

The two faults below were found in the RTL of release 2.3.1 with legal
input at the ports, the first by reading the ring walker against section
4.1 and the second in a sweep of the random run. Neither changes the
architecture. Section numbers are those of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - An urgent fetch moved the search pointer to its SQ. With an SQ of
       compare-and-write pairs of weight 1 among SQs 60 to 65 and
       ``dma_fetch_ready`` high one cycle in five, SQs 63 to 65 took 55
       turns each and SQs 60 to 62 took 27, so the weight-8 SQ 61 lost its
       share to SQs of weight 1. A refused fetch that an urgent fetch passed
       lost its place in the same way.
     - medium
     - An urgent fetch, and the cancel of a refused one, leave the pointer
       (section 4.1). The bound of three fetches and the shares hold in
       windows with urgent fetches, counted in turns.
     - testbench run ``holder`` (urgent turns phase), which fails on the RTL
       of 9c8a400 (``make repairs-bad``, case ``urgent_turns``)
   * - U2
     - The fused holder could ask for a second half in the cycle in which a
       fetch of the SQ that carried it was decided or charged. The SQ's
       urgent bit then stayed set, and its next fetch was an extra urgent
       one: SQ 62 took four fetches while SQ 65 waited, and the random run
       fetched one SQE from an SQ of weight 2 at seed 27.
     - low
     - No request while the walker's data register holds an operation of
       the SQ or a fetch of it is charged (section 4.1).
     - testbench run ``holder`` (urgent turns phase), which fails on a copy
       that asks in those cycles (``make walker-bad``, case
       ``holder_request_charge``)
