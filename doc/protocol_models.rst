.. ============================================================================
.. protocol_models.rst    message and tag models of the block
.. ============================================================================

==============================
Protocol Models
==============================

1. Models
=========

The tag, fused-pair, range-lock and purge rules are checked in two
Murphi models before their RTL. Both are explicit-state models at the
smallest sizes at which requests collide. ``formal/run_models.sh`` (``make
model``, outside CI) translates them with Rumur, compiles the verifier with
``gcc -O2 -mcx16``, checks each model within a five-minute budget and then
turns off each rule that the models found, one at a time, and requires that
run to fail. The script fails when Rumur or the compiler is missing, when a
model fails, or when a run exceeds its budget. The failing runs use one
thread, so that the search is breadth first and stops at the shortest trace.

The message model (``formal/sqf_messages.m``) treats the ring walker, the
host DMA, the intake, the tag state table, the fused holder, the lock table
and the back end as agents that exchange fetches, SQEs, commands, retires,
purge requests and completions. Each step is one handshake or one decision,
in any order. The back end holds the tags that it has accepted, retires any
of them at any time, accepts a purge for a tag that it holds and never
retires that tag afterwards, and ignores a purge for a tag that it no longer
holds. A message that arrives in a tag state that does not expect it stops
the check. A fetch is charged when the ring walker loads it into its request
register, and its SQEs enter the host DMA at the ``dma_fetch_`` handshake
(the specification, section 4.1).

The delete run of the message model (``DELETES`` = 1) adds the SQ delete and
create of the interface description, section 3.1. SQ 0 is deleted once,
created again with a new ring and fetched from again, and the other SQ keeps
running. The model records the ring of every SQE, which the block never
sees, so that an SQE of the old ring can be told from one of the new ring
with the same SQ and CID.

The pipeline model (``formal/sqf_pipeline.m``) steps the check pipeline one
core cycle at a time, from cycle 2 to dispatch in cycle 5, with the lock
table, the grant bypass, the valid mask in cycle 4, the held list, the
waiting pairs, re-entry at cycle 3 and the ready queue. Each cycle takes a
new SQE or none, a retire or none, and a choice of whether the back end takes
the head of the ready queue. ``HELD_FORWARD`` selects the rule for held
commands: 1 is the rule of release 1.2 (section 4), 0 that of release 1.0,
with a free choice of which waiting command re-enters first.

2. Sizes and Results
====================

The sizes of each model are listed below, next to the design values.

================  ===========  ==============  ==============  =============
Item              Design       Message model   Delete run      Pipeline model
================  ===========  ==============  ==============  =============
SQs               256          2               2               1
SQEs per ring     (ring size)  2               2, new ring 1   unbounded
Tags              512          3               3               6 in flight
Staging slots     128          2               2               (as tags)
Range locks       8            1               1               2
First halves      16           1               1               (with pair)
Waiting pairs     4            1               1               1
Held entries      16           1               1               1
Ready queue       32           none            none            3
Fetch requests    1            1               1               none
LBA values        2^64         1               1               2 and 1
Namespaces        32           1               1               2
Firmware purges   any          1 per run       1 abort         none
SQ deletes        any          none            1, then create  none
================  ===========  ==============  ==============  =============

The table below gives the result of each run of ``make model``. The failing
runs stop at their first error, which is named in the result column.

============================================  ==========  ======  ============================================
Run                                           States      Time    Result
============================================  ==========  ======  ============================================
Message model                                 6,000,571   231 s   pass
Message model, delete run                     4,404,529   130 s   pass
Pipeline model                                1,166,070   125 s   pass
``CREDIT_RULE`` = 0                           294,412     11 s    deadlock
``CREDIT_TO_DECISION`` = 0                    5,755       0 s     first half always finds a holder entry
``FENCE_TO_COMPARE`` = 0                      9,492       0 s     fence released before an early SQE passed
                                                                  its compare
``DECISION_STALL`` = 0                        1,269,150   35 s    held command finds no held-list entry
Delete run, ``DELETE_PURGE`` = 0              241         0 s     first half of a deleted SQ left waiting
Delete run, ``FENCE_COUNTS_REQUEST`` = 0      950         0 s     delete done with an SQE of the SQ still in
                                                                  flight
Delete run, ``DELETE_WAITS_DISPATCH`` = 0     16,926      1 s     delete done with a command of the SQ still
                                                                  in the block
Delete run, ``DELETE_WAITS_COMPLETION`` = 0   8,343       0 s     delete done with a completion of the SQ
                                                                  still queued
Delete run, ``CREATE_CLEARS_FUSED`` = 0       430,891     12 s    fused state of the deleted SQ applied to
                                                                  the re-created SQ
``GRANT_BYPASS`` = 0                          558         0 s     command passes a valid overlapping lock
``PAIR_WAKE_STICKY`` = 0, release 1.0 rule    123,879     44 s    waiting pair left waiting with its way free
``STRONG_EXCLUSION`` = 1                      821         0 s     locked pair alone on its range in the back
                                                                  end
``HELD_FORWARD`` = 0, ``PASS_LIMIT`` = 2      366,316     157 s   held command passed by a later overlapping
                                                                  pair
``HELD_UNTIL_WRITTEN`` = 0                    26,164      5 s     held command passed by a later overlapping
                                                                  pair
``PAIR_LEVEL_RETRY`` = 0                      125,098     24 s    waiting pair left waiting with its way free
``MASK_FOLLOWS_FALL`` = 0, 5 tags             294,848     94 s    held command outlasts the locks of its mask
============================================  ==========  ======  ============================================

The design runs use four threads and the failing runs one. The whole target
took 19 minutes. The pipeline rows are those of the release 1.2 model, in
which only the release 1.0 runs select the old rule. Splitting a fetch into its load and its ``dma_fetch_``
handshake raised the message model from 5,508,985 states to 6,000,571.

The message model checks the following properties:

* A tag is owned by exactly one side. Every tag that the back end holds is
  in the back-end or purge states, no tag is sent while the back end holds
  it, and a free tag is in no queue, holder entry, lock or port register.
* A lock falls only when both of its halves are done.
* Every fetched SQE reaches the back end exactly once or completes in the
  block exactly once, and from every reachable state all SQEs can drain
  while the back end keeps retiring.
* The halves of a pair are offered on ``be_cmd_`` back to back, and one half
  never reaches the back end while the other completes in the block.
* A purge takes only a matching command or the other half of its pair, and
  when the purge reports done no matching command is left staged,
  dispatching or in the back end. Status 0x08 (Command Aborted due to SQ
  Deletion) is given only to commands of the deleted ring.
* When ``SQ_COMMAND`` stops reading busy after a delete, no SQE of the SQ is
  in flight or in the block and no completion of the SQ is queued. A first
  half of the deleted SQ never stays in the holder after that.
* No SQE of the old ring is decided or completed after the create, no first
  half of the old ring is judged with an SQE of the new ring, and the fused
  state of the old ring never decides an SQE of the new ring.
* Every tag, staging slot, holder entry and reserved tag returns, and none is
  freed twice.

The pipeline model checks that no command is written to the ready queue
while an overlapping lock is valid, which includes a lock granted in the
previous cycle (the two-cycle interlock). It also checks that no two valid
locks overlap, that each valid lock is owned by its two halves, that the two
ready entries of a pair are adjacent, that the ready queue never overflows,
and the order and wait bounds of held commands and waiting pairs given in
section 4.2.

3. Rules Found
==============

Each rule below was needed for the models to pass. Turning it off in
``run_models.sh`` fails the model with the counterexample named in the
table. The counterexamples of the first seven rows are kept as traces for
directed tests in ``tests/cases``. The counterexamples of the SQ delete rows
became directed sequences of the ``fence`` testbench run (section 3.7).

===========================  ===========================================  ================================
Switch                       Failure without the rule                     Trace
===========================  ===========================================  ================================
``CREDIT_RULE``              deadlock: a first half cannot be decided     ``model_first_half_credit.txt``
``CREDIT_TO_DECISION``       first half decided with no holder entry      ``model_credit_release.txt``
``FENCE_TO_COMPARE``         aborted SQE passes a released fence          ``model_fence_release.txt``
``DECISION_STALL``           held command with no held-list entry         ``model_held_overflow.txt``
``GRANT_BYPASS``             write passes a lock granted a cycle earlier  ``model_grant_bypass.txt``
``PAIR_WAKE_STICKY``         waiting pair never re-enters                 ``model_pair_wakeup.txt``
``STRONG_EXCLUSION``         write and locked pair in the back end        ``model_prior_overlap.txt``
``DELETE_PURGE``             first half of a deleted SQ kept (W3)         none
``FENCE_COUNTS_REQUEST``     delete done before a requested SQE arrives   none
``DELETE_WAITS_DISPATCH``    delete done with a command dispatching       none
``DELETE_WAITS_COMPLETION``  delete done with a completion queued         none
``CREATE_CLEARS_FUSED``      new ring's first second half ends with 0x09  none
===========================  ===========================================  ================================

3.1 Holder credit
-----------------

The walker issues a fetch to an SQ only if the SQ owns a holder entry or an
entry is free. Without this rule, two SQs each return a first half with one
entry: the second first half stalls the intake, the first SQ's second half
waits behind it in the SQE stream, and the tags left are reserved for SQEs
that cannot arrive. An SQ keeps its entry until its last fetched SQE has
been decided in cycle 4. If the credit were released when the SQE is
accepted, another SQ could take the entry while the first half is still in
cycles 1 to 3.

3.2 Purge fence
---------------

The fence stays armed until every SQE fetched before the purge started has
passed the fence compare in cycle 2. An SQE that is accepted but not yet in
cycle 2 has no context entry for the scan to read, so releasing the fence at
acceptance lets it through.

3.3 Intake stall
----------------

A complete pair releases its SQ's holder entry, so more pairs than
``WAITING_PAIRS`` can reach cycle 4 needing an entry, and more plain
commands than ``HELD_ENTRIES`` can overlap a lock. The intake therefore
holds ``dma_sqe_ready`` low while the free held entries, or the free
waiting-pair entries, are no more than the commands in cycles 1 to 4. The
stall cannot deadlock, because every valid lock belongs to a pair that is
already in the ready queue or the back end.

3.4 Re-entry
------------

This section gives the rule of release 1.0. Release 1.2 moves held commands
to the ready queue instead (section 4). A command that re-enters at cycle 3 takes that cycle ahead of the intake,
and cycle 2 and the SQE stream stall for one cycle. The order between the
held list and the waiting pairs is free. The model checks both orders.

A waiting pair keeps a wake flag, which every lock release sets and only
its own re-entry clears. A pair that re-entered only in the cycle of a
release loses it when a held command re-enters in that cycle, and with no
lock left valid it then waits forever. Held commands wait on the valid bit
of their lock and need no flag.

3.5 Lock membership
-------------------

A retired half's tag can be reissued while the other half still holds the
lock. A tag therefore counts as a member of a lock only while its own done
flag is clear, both when the purge looks for the other half of a pair and
when a retire or purge handshake marks a half done.

3.6 Scope of a lock
-------------------

A lock orders only the commands decided after its grant. A write decided
one cycle before an overlapping pair is granted goes to the ready queue, and
the write and the pair can then be in the back end together. This is the
intended outcome. The back end must order commands that overlap on one
range, as it does for plain commands.

3.7 SQ delete
-------------

A delete clears the SQ's enable bit, and in the same cycle the ring walker
starts a purge of kind 3 for the SQ. The purge runs as an abort does, but it
matches every command of the SQ, and the fence and the scan end matching SQEs
and STAGED commands with 0x08. The model leaves DISPATCHING commands and
commands in the back end alone, while the RTL purges them as an abort does;
the abort paths of the model cover those purges. A waiting first half is
STAGED, so the scan ends it and its tag, slot and holder entry return.
``SQ_COMMAND`` reads busy until the purge is done, and a create of the SQ
waits for that.

Without the purge (``DELETE_PURGE`` = 0) the delete only clears the enable
bit, which is row W3 of the design review. The shortest trace has five
steps: a one-SQE fetch of SQ 0 is loaded and handshaken, the SQE arrives as
a first half and waits in the holder, and SQ 0 is deleted. The first half
then keeps its resources, and firmware cannot abort it because it never sees
its CID. A search of the same run with four threads can stop instead at a
second fault of the old behaviour, in which an SQE that is in the intake at
the delete is decided after an immediate create, as a command of the new SQ.

The fence count of a delete must include the fetch that still waits on
``dma_fetch_`` at the start, because the walker loaded it before the enable
bit fell. Without it (``FENCE_COUNTS_REQUEST`` = 0) a one-SQE fetch of SQ 0 is
loaded, SQ 0 is deleted, the scan finds nothing and the purge is done before
the SQE has been requested from the host. An abort does not count that
fetch, because its SQEs are treated as submitted after the abort.

The delete rule as first stated fails three checks, and the delete run
passes only with the three changes below. All three are in the specification
and the RTL, and each has a directed sequence in the ``fence`` run
(``delete_drains`` for the first two, ``delete_orphan`` for the third). In
the RTL the first two wait for no DISPATCH_PURGE tag in the dispatch unit
and no completion of the SQ in the completion queue, held for eight cycles.

* The delete purge is done only when no tag of the SQ is DISPATCHING or
  DISPATCH_PURGE (``DELETE_WAITS_DISPATCH``). In the trace a plain SQE of
  SQ 0 is fetched, decided and selected for dispatch, SQ 0 is deleted, the
  scan leaves the DISPATCHING tag alone and the purge is done while the
  command waits for ``be_cmd_ready``. Busy then falls while the command has
  neither ended nor reached the back end, so firmware cannot abort it there.
  After the scan no other tag of the SQ can become DISPATCHING, so the wait
  ends with the handshakes of the commands already selected.
* The delete purge is done only when no tag of the SQ is ENDED
  (``DELETE_WAITS_COMPLETION``). In the trace a plain SQE of SQ 0 waits in
  the ready queue, SQ 0 is deleted, the scan ends it with 0x08 and the purge
  is done before ``cpl_ready`` takes the completion. The completion then
  leaves the block after busy has fallen, and after a create it carries the
  SQ and possibly the CID of a command of the new SQ. Firmware cannot see
  the completion queue, so it cannot hold the completion of the delete
  back until that completion has left.
* A create clears the SQ's fused state (``CREATE_CLEARS_FUSED``). In the
  trace a first half of SQ 0 waits, SQ 0 is deleted, the scan ends the first
  half with 0x08, the purge is done and SQ 0 is created again. The first SQE
  of the new ring is a second half, which finds the fused state of the old
  ring set and ends with 0x09 instead of 0x0A. No SQE of the SQ is in the
  intake at the create, so clearing the state then is safe.

4. Forward Progress of Held Commands
====================================

4.1 Rule of release 1.2
-----------------------

In release 1.0 a held command re-enters the check at cycle 3 once every lock
of its mask is invalid, and is compared again. A pair accepted after it can
take the lock first, and the command is then held again. Release 1.2
replaces this with the rule below, which the pipeline model checks with
``HELD_FORWARD`` = 1.

* No pair takes a lock while a command of its namespace is held. A pair that
  would otherwise be granted waits in a waiting-pair entry.
* A held command leaves the held list when every lock of its mask is
  invalid, the oldest first, and moves to the ready queue without a second
  compare. It passes through a move register, where it stays for at least
  one cycle, and counts as held until it is written to the ready queue.
* A mask bit is cleared when its lock falls, so a lock entry that is granted
  again to a pair of another namespace does not hold the command again.
* A waiting pair re-enters when no command of its namespace is held, a lock
  is free, and either a release has set its wake flag or it waited only for
  the held list.
* Pairs of a namespace without a held command are judged as in release 1.0.

The ready queue takes two entries a cycle. Cycle 4 writes first, and the
move register writes only in a cycle in which cycle 4 writes at most one
entry, so a moved command waits while cycle 4 grants pairs.

4.2 Properties
--------------

The checker follows one plain command, chosen freely at its acceptance, from
the cycle 4 in which it is first held until it is written to the ready
queue. A pair is later than it when the pair entered cycle 2 after it. The
properties below are checked in addition to those of section 1.

==============================================  ===========================================
Property                                        Checked as
==============================================  ===========================================
held command passed by a later overlapping      a later pair on an overlapping range is
pair                                            granted a lock while the command is held
                                                (fewer than ``PASS_LIMIT`` times, 1 as
                                                designed)
held mask covers every overlapping lock         every valid lock that overlaps a held
                                                command is in its mask, which the move
                                                without a second compare relies on
held command outlasts the locks of its mask     the locks of its mask fall at most
                                                ``LOCKS`` times while it is held
held command with a clear mask left waiting     fewer than ``HELD_ENTRIES`` cycles with an
                                                empty mask, a free move register and room
                                                in the ready queue
direct move waits behind cycle 4 without bound  at most ``LOCKS`` cycles in the move register
waiting pair left waiting with its way free     at most 1 + ``WAITING_PAIRS`` cycles with no
                                                held command of its namespace, no
                                                overlapping lock, a free lock and room
lock owned by its two halves                    each half of a valid lock is in the ready
                                                queue or the back end exactly until it is
                                                done
ready queue overflow                            no write to a full ready queue
==============================================  ===========================================

The four wait bounds stand for liveness. Rumur's check that every state
can drain proved about 50 states a second on this model and ran far past
the budget, so it is kept as ``DRAIN_CHECK`` but is off in every run. No lock
of a held command's namespace is granted while it is held, so its mask only
shrinks as the back end retires the pairs that own the locks. Once the mask
is empty the command waits only for older moves and for room in the ready
queue, and in the move register only for pairs that cycle 4 writes. Every
held command therefore leaves while the back end keeps taking and retiring
commands. Deadlock detection (``--deadlock-detection stuck``) is on in every
run.

The design run must also reach the cover points below, and fails if one of
them is never hit.

======================================================================  ============
Cover point                                                             Review row
======================================================================  ============
held list and waiting pairs full, ready queue in use                    P1
pair in cycle 4 as the last held command of its namespace is written    P2
pair waits for the held list alone with every lock free                 P2
pair granted while the other namespace holds a command                  P3
held command waits on two locks                                         case 2 of W5
======================================================================  ============

4.3 Results
-----------

The model of release 1.0 fails the order property with ``PASS_LIMIT`` = 2,
so one held command is passed twice by the same mechanism. The state after
cycle 10 of the trace in section 4.4 equals the state after cycle 5 with B
in the place of A, so the passes can repeat without bound. The release 1.2
rule
passes every property at the sizes of section 2. The three switches below
were found to be needed by the model, and each fails when turned off.

* ``HELD_UNTIL_WRITTEN``. If the move register does not count as held, a
  later pair in cycle 4 is granted a lock on the moving command's range in
  the cycle in which the last held command of the namespace enters the move
  register, which fails the order property. Cycle 4 then writes the pair,
  and the moved command waits in the move register and is written behind
  the pair while its lock is valid, which the data check finds when the
  order property is off (row P2).
* ``PAIR_LEVEL_RETRY``. A pair that waited only for the held list gets no
  wake flag, because no lock falls after the held command leaves. With
  every lock free it waits without bound (row P2).
* ``MASK_FOLLOWS_FALL``. If the mask keeps its bits, a held command with two
  locks in its mask (case 2 of the change) waits while one lock entry falls
  and is granted to a pair of the other namespace before the second lock
  falls. The command then waits for that pair too, and the same can repeat
  on every grant. This is row W5 again, caused by the other namespace.

With the new rule only pairs re-enter at cycle 3. ``PAIR_WAKE_STICKY`` = 0
then passes at the model's size with one waiting-pair entry, and it fails
only with the release 1.0 rule, where a held re-entry takes cycle 3 in the
cycle of the release. The wake flag is kept, because with four entries
pairs compete for cycle 3.

4.4 Counterexample of release 1.0 as a directed test
----------------------------------------------------

The shortest trace of the release 1.0 run uses one namespace, one LBA and
one lock. The passing pair is not a waiting pair. It is one stage ahead of
the held command when the lock falls, because the command re-enters at
cycle 3 only after the release, and the pair reaches cycle 4 with the lock
invalid and is granted it. The command is then compared against that grant
and held again. For D the compare in cycle 3 still sees the lock valid,
but cycle 4 masks it with the current valid bit. A host that keeps one
compare-and-write in flight on a lock sector meets this at every release. The trace below gives the cycle at which each
second half or plain SQE enters cycle 2, counted from the first.

.. code-block:: text

   cycle  event                                                   state after the cycle
   1      pair A (SQ 0, CID 0/1, NSID 1, SLBA 0x20, NLB 0) in c2
   2      read C (SQ 1, NSID 1, SLBA 0x20, NLB 0) in c2
   4      A granted lock 0 in c4, C compared with the grant in c3  A in ready queue
   5      C held on lock 0, be_cmd A first half                   C held
   6      pair B (SQ 2, NSID 1, SLBA 0x20, NLB 0) in c2,
          be_cmd A second half, be_retire A first half
   7      be_retire A second half                                 lock 0 falls
   8      B in c4, C re-enters c3
   9      B granted lock 0 in c4, C compared with the grant in c3  passed once
   10     C held again, be_cmd B first half
   11     pair D (SQ 3, NSID 1, SLBA 0x20, NLB 0) in c2,
          be_retire B first half
   12     be_cmd B second half, D in c3 sees lock 0 valid
   13     be_retire B second half                                 lock 0 falls
   14     D granted lock 0 in c4, C re-enters c3                  passed twice
   15     C compared with D's lock in c3
   16     C held again

   expect (release 1.0)  C is written to the ready queue only after D
   expect (release 1.2)  B and D wait in waiting-pair entries, C is
                         dispatched as soon as A has retired, then B and D

The bench can repeat cycles 6 to 15 with new pairs for as long as it likes,
and C stays held. The cycle offsets are those of the model, whose retire
takes effect on the lock in the next cycle. The bench should sweep the
offset between D's acceptance and B's last retire by one cycle either way.

4.5 Decisions and omissions
---------------------------

The following points are not fixed by the change and were decided in the
model. Each must be stated in the specification or changed there.

* The direct move passes through a one-cycle move register, and a held
  command is taken into it only when it is empty and the ready queue has
  room. The move adds no third write port to the ready queue, so no cycle
  writes more than two entries, which is what the intake's fixed margin of
  12 free entries counts on. The model does not check that margin, because
  it uses the rule of the fifth point below.
* A moved command keeps the judgement of the cycle 4 that held it. The fence,
  namespace and reservation results of that cycle stand, and no second fence
  or reservation compare is made. The model has no fence or reservations,
  so it does not check this judgement.
* The mask is taken in cycle 4 against the valid bits after that cycle's
  release, so a lock that falls in the decision cycle is not in it.
* Read literally, the level condition would let a pair that overlaps a
  valid lock re-enter in every cycle while some other lock is free, and
  take cycle 3 from the intake. The model keeps the wake flag for a pair
  that met a lock, and uses the level condition only for a pair that
  waited for the held list alone (a flag stored with the entry).
* A waiting pair re-enters, a held command moves and an SQE is accepted
  only when the ready queue has room for it beside every command in cycles
  2 to 4 and the move register. This is the model's form of the intake
  margin.
* The namespace of a held command includes every range in that namespace,
  so a pair on a disjoint range of the namespace waits too. This is the cost
  that the change accepts.

The model leaves the following out:

* a ready queue that is full while the held list and the waiting-pair entries
  are full. The model's intake keeps room in the ready queue for every
  command in cycles 2 to 4, and the intake stops for a full held list or
  full waiting-pair entries, so this state needs at least eight commands and
  two entries in each table. Two entries in each table with seven tags
  already ran past the budget (more than 3.6 million states after 284 s).
  The run reaches full tables with the ready queue in use, and does not
  reach a full ready queue with a held command and a waiting pair;
* the drain check, replaced by the wait bounds of section 4.2;
* more than one held entry and one waiting-pair entry, so the oldest-first
  order of moves and the competition of waiting pairs for cycle 3 are
  checked only in the smaller form that these sizes allow;
* namespace 1 has a single LBA, and there are two namespaces;
* the dispatch latency of pairs of the other namespace (row P3) as a
  number of cycles. The model shows only that such a pair is granted while
  a command of the other namespace is held;
* purges of a command in the move register or of a waiting pair, and the
  intake stop when every waiting-pair entry is full, which the model takes
  from release 1.0 unchanged.

4.6 Form of the rule in the RTL
-------------------------------

The RTL of release 1.2 gives the rule of section 4.1 another form in the
three points below. The specification states the RTL's form in its sections
4.2 and 4.3, and the pipeline model does not check it.

* The model moves a held command through a one-cycle move register into the
  ready queue. The RTL re-enters it at cycle 3 through the re-entry slot of
  release 1.0, ahead of the waiting pairs, and passes it through cycle 4 to
  the ready queue without a second compare. Like an acceptance, the re-entry
  needs 12 free ready-queue entries. The command counts as held up to the
  cycle after it leaves the held list, and from then on no pair can be
  decided ahead of it.
* The model retries a pair that waited only for the held list on the level
  condition, and keeps the wake flag for a pair that met a lock. The RTL keeps
  one sticky wake flag for every waiting pair, set by every lock release and
  by every departure from the held list. Section 4.3 of the specification
  argues that this flag stands for the level condition. Held commands take
  cycle 3 again in the RTL, so the pass of ``PAIR_WAKE_STICKY`` = 0 under the
  new rule (section 4.3 above) does not carry over to it.
* The RTL re-enters waiting pairs oldest first, by an age order kept as for
  the held list. With one waiting-pair entry the model cannot show this
  order.

The RTL's form is covered by the ``progress`` run of the patched testbench
instead. Its release race sequence puts a pair in cycle 4 around the cycle in
which a held read leaves the held list, and a pair that waits for the held
list alone while every lock is free. The full entries sequence releases 11
held reads with every waiting-pair entry full, and the placed race sequence
checks the oldest-first order. The run passes on the patched RTL
(testbench description, section 3.4).

5. Decisions in the Models
==========================

The following points were not fixed by the rules and were decided as
stated in the models:

* A retire is one event. The block accepts every retire in the cycle it is
  offered, so the back end never has a retire pending on ``be_retire_``
  while it answers a purge for the same tag.
* The purge handshake does not tell the block whether the back end accepted
  or ignored the purge. A retire seen before the handshake shows that the
  back end completed the command. Otherwise the back end owns its
  completion.
* A first half dropped in the holder sets its SQ's fused state to drop the
  next second half, which completes with status 0x09. A plain SQE or first
  half clears that state.
* A fused or conflicting SQE dropped by the fence still updates its SQ's
  fused state. The half taken by a namespace reset that is scanned first
  completes with 0x07 and its partner with 0x09.
* The scan reads the tags in any order, which covers the in-order scan.
* A delete is refused while a purge is busy or pending, and a write to
  ``PURGE_CONTROL`` while a delete is in progress, so one fence count and one
  scan serve every purge. A delete that started during an abort would need a
  second fence count, because the two purges match different commands and
  end them with different codes. The delete run checks a delete that follows
  an abort of CID 0 of the SQ, which can leave DISPATCH_PURGE, PURGE_PENDING
  and ENDED tags of the abort at the delete.
* The fence count of a delete holds the SQEs of every fetch handshaken by the
  start and of the fetch waiting on ``dma_fetch_``, whatever their SQ.
  Counting the fetches of other SQs only delays done.
* The enable bit falls and the purge starts in one step, so no fetch of the
  SQ is loaded between them. The holder entry of the SQ is released through
  the ordinary credit rule, once no SQE of the SQ is in flight and no first
  half of it waits.

6. Limits
=========

The message model has one lock, and every command overlaps it. Ring
contents are chosen when an SQE arrives, and a ring never ends on a first
half, because such a half correctly waits in the holder until the host
writes the next entry. Three SQEs per ring ran past the time budget (more
than 47 million states), so rings hold two, which still give every fused
sequence of two SQEs from each SQ. Reservation conflicts are a free choice
per SQE. Cycle timing is reduced to acceptance and decision, and the ring
walker's weights, ring wrap and doorbells are left out.

The pipeline model has no purge or reservation conflicts, and a pair
enters cycle 2 as its second half with the first half already waiting.
Dispatch cycles 6 and 7 are folded into cycle 5, and the back end takes at
most one command per cycle. Its other limits are given in section 4.5.

The delete run is cut to stay within the time budget. Only SQ 0 is
deleted, once, and its new ring holds one SQE, so a pair in the re-created
SQ is checked only by the message model without a delete. The only firmware
purge of the run is an abort of SQ 0, CID 0, before the delete. A namespace
reset, an abort of another command and an abort after the delete or the
create are therefore not checked together with a delete, and the refusals
between the delete and ``PURGE_CONTROL`` are guards that the model obeys,
not checks. A rewrite of ``SQ_SELECT`` while the delete is busy is left out,
and the delete purge always compares against the deleted SQ. The purge must
therefore keep its own copy of that SQ, unlike an abort, which reads
``PURGE_SQ_CID`` in every cycle. With every
firmware purge at any time the search found no error in 69 million states,
but its liveness check ran far past the budget and was stopped. Without the
liveness check, a namespace reset at any time gave 30.5 million states, any
firmware purge before the delete 25.5 million and a new ring of two SQEs
14.8 million.

Both liveness checks require that the block can drain from every state,
not that every command is eventually served under fair scheduling. A held
command that samples the valid bit of a lock that is released and granted
again in consecutive cycles can be passed over repeatedly, and the models
do not check that case.
