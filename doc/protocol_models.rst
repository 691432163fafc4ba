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
model fails, or when a run exceeds its budget.

The message model (``formal/sqf_messages.m``) treats the ring walker, the
host DMA, the intake, the tag state table, the fused holder, the lock table
and the back end as agents that exchange fetches, SQEs, commands, retires,
purge requests and completions. Each step is one handshake or one decision,
in any order. The back end holds the tags that it has accepted, retires any
of them at any time, accepts a purge for a tag that it holds and never
retires that tag afterwards, and ignores a purge for a tag that it no longer
holds. A message that arrives in a tag state that does not expect it stops
the check.

The pipeline model (``formal/sqf_pipeline.m``) steps the check pipeline one
core cycle at a time, from cycle 2 to dispatch in cycle 5, with the lock
table, the grant bypass, the valid mask in cycle 4, the held list, the
waiting pairs and re-entry at cycle 3. Each cycle takes a new SQE or none, a
retire or none, and a free choice of which waiting command re-enters first.

2. Sizes and Results
====================

The sizes of each model are listed below, next to the design values.

================  ===========  ==============  =============
Item              Design       Message model   Pipeline model
================  ===========  ==============  =============
SQs               256          2               1
SQEs per ring     (ring size)  2               unbounded
Tags              512          3               6 in flight
Staging slots     128          2               (as tags)
Range locks       16           1               2
First halves      16           1               (with pair)
Waiting pairs     4            1               2
Held entries      16           1               2
LBA values        2^64         1               2
Namespaces        32           1               1
Purges            any          1 per run       none
================  ===========  ==============  =============

The table below gives the result of each check.

==============================  ==========  ========  ======
Model                           States      Time      Result
==============================  ==========  ========  ======
Message model                   5,508,985   172 s     pass
Pipeline model                  292,675     44 s      pass
==============================  ==========  ========  ======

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
  dispatching or in the back end.

The pipeline model checks that no command leaves cycle 4 for the ready
queue while an overlapping lock is valid, which includes a lock granted in
the previous cycle (the two-cycle interlock). It also checks that no two
valid locks overlap, that the two ready entries of a pair are adjacent, that
every held command waits on a lock, and that every command can drain.

3. Rules Found
==============

Each rule below was needed for the models to pass. Turning it off in
``run_models.sh`` fails the model with the counterexample named in the
table, and each counterexample is kept as a trace for a directed test in
``tests/cases``.

==========================  ===========================================  ================================
Switch                      Failure without the rule                     Trace
==========================  ===========================================  ================================
``CREDIT_RULE``             deadlock: a first half cannot be decided     ``model_first_half_credit.txt``
``CREDIT_TO_DECISION``      first half decided with no holder entry      ``model_credit_release.txt``
``FENCE_TO_COMPARE``        aborted SQE passes a released fence          ``model_fence_release.txt``
``DECISION_STALL``          held command with no held-list entry         ``model_held_overflow.txt``
``GRANT_BYPASS``            write passes a lock granted a cycle earlier  ``model_grant_bypass.txt``
``PAIR_WAKE_STICKY``        waiting pair never re-enters                 ``model_pair_wakeup.txt``
``STRONG_EXCLUSION``        write and locked pair in the back end        ``model_prior_overlap.txt``
==========================  ===========================================  ================================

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

A command that re-enters at cycle 3 takes that cycle ahead of the intake,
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

4. Decisions in the Models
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

5. Limits
=========

The message model has one lock, and every command overlaps it. Ring
contents are chosen when an SQE arrives, and a ring never ends on a first
half, because such a half correctly waits in the holder until the host
writes the next entry. Three SQEs per ring ran past the time budget (more
than 47 million states), so rings hold two, which still give every fused
sequence of two SQEs from each SQ. Reservation conflicts are a free choice
per SQE. Cycle timing is reduced to acceptance and decision, and the ring
walker's weights, ring wrap and doorbells are left out.

The pipeline model has one namespace and no purge or reservation
conflicts, and a pair enters cycle 2 as its second half with the first half
already waiting. Dispatch cycles 6 and 7 are folded into cycle 5, and the
back end takes one command per cycle without back pressure.

Both liveness checks require that the block can drain from every state,
not that every command is eventually served under fair scheduling. A held
command that samples the valid bit of a lock that is released and granted
again in consecutive cycles can be passed over repeatedly, and the models
do not check that case.
