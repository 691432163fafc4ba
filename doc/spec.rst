.. ============================================================================
.. spec.rst               specification of the sqf block
.. ============================================================================

=================
sqf specification
=================

1. Design
=========

sqf takes NVMe submission queue entries (SQEs) from host memory and hands them
to the SSD back end. It walks 256 submission rings on doorbell updates, fetches
SQEs through the host DMA, gives each accepted SQE one of 512 context tags,
checks it against the namespace reservations and against the LBA range locks of
fused compare-and-write pairs, and dispatches it to the back end. Aborts,
namespace resets and SQ deletes purge commands that are queued in the block or already in the
back end. The controller has one instance, implemented flat as one level named
``sqf`` in ASAP7. Its ports and registers are given in the interface
description, which is part of this specification.

The main figures are listed below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock                     1 GHz (1.000 ns) at SS, 0.63 V, 100 C, and
                               900 MHz (1.111 ns) in the 900 MHz grade
                               (section 10)
SQE rate                       one per cycle in bursts, one per two cycles
                               during a purge scan
Dispatch latency               accepted SQE offered to the back end in cycle 7
                               after acceptance (bound 9), without contention
Purge scan                     512 tags, done 522 cycles after the request
                               (bound 600)
Submission queues              256
Context tags                   512
Staging slots                  128, in two banks of 64
Namespaces                     32 (NSID 1 to 32)
Hosts                          8
Range locks                    ``RANGE_LOCKS`` = 8 (allowed 8 to 32)
First-half entries             ``FIRST_HALVES`` = 16
Waiting pairs                  ``WAITING_PAIRS`` = 4
Held commands                  ``HELD_ENTRIES`` = 16
Doorbell FIFO                  16 entries of {SQ 8 b, tail 16 b}
Completion queue               32 entries
Macros                         6 x ``fakeram_256x64``, 4 x ``fakeram7_64x256``
=============================  ==============================================

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The block has three clocks, with the names below.

============  =============================================  =========  ==============================
Clock         Source                                         Period     Domain
============  =============================================  =========  ==============================
``clk_core``  port, south-west corner                        1.111 ns   all logic not listed below
``clk_cfg``   ``clk_core`` divided by two in ``sqf_clocks``  2.222 ns   AXI4-Lite slave, register file
``clk_db``    port, south-west corner, asynchronous          2.0 ns     write side of the doorbell FIFO
============  =============================================  =========  ==============================

The divider register drives a kit buffer, and ``clk_cfg`` is defined as a
generated clock on that buffer's output, after which the test multiplexer
passes it in function mode. It is timed against ``clk_core`` and is never
false-pathed. Its insertion delay target is 420 ps, against 350 ps for
``clk_core``, so that the divider's own delay fits. ``cfg_phase`` is a
``clk_core`` register that is high in each core cycle that ends with a
``clk_cfg`` rising edge.

Data between ``clk_cfg`` and ``clk_core`` crosses without synchronizers,
because the two clocks are synchronous. A config register is read by core
logic in the core cycles after its ``clk_cfg`` edge, and a request from the
config domain to the core (an SQ command, a purge start) is a level held until
the core answers with a level, which the config domain samples at its next
edge.

Doorbells cross from ``clk_db`` to ``clk_core`` through a Gray-coded FIFO of
16 entries. Each pointer crosses through a two-register synchronizer, and the
entry is read only after the synchronized write pointer shows it (Clock Skew,
Jitter and Metastability, section 18). Every path between
``clk_db`` and ``clk_core`` is bounded to one core period by a maximum delay,
and hold is not checked on them.

2.2 Resets
----------

``rst_core_n`` and ``rst_db_n`` are asynchronous at the pins. Each is released
into its domain by a two-register synchronizer that samples the raw reset as
data, and every register then uses the synchronized reset as a synchronous
reset (Clock Skew, Jitter and Metastability, section 19). The synchronized
reset therefore rises at the second edge after the pin falls, and the
registers are cleared at the third.

A core reset clears every core register, the SQ enable bits, the non-empty map
and the per-SQ fused state included. SQ ring state in the SRAM is not cleared,
and an SQ is fetched from only after firmware has created it again. Tags and
commands in flight are lost on both sides, because the host DMA and the back
end share the core reset.

The core reset also parks ``clk_cfg`` low by clearing the divider. The
register file sees no edge while the divider is parked, so it keeps its
contents until the core reset has been released. Its reset ``cfg_reset`` is
the core reset extended by two ``clk_core`` registers that advance only at
core edges where ``clk_cfg`` falls (section 9.1). No synchronizer on
``clk_cfg`` is needed, because ``clk_cfg`` is derived from ``clk_core``. The
release is listed below, where C0 is the last core edge at which the core
registers see the reset (the second edge after ``rst_core_n`` rises).

=========  ============  ==================================================
Core edge  ``clk_cfg``   Event
=========  ============  ==================================================
C0         none          last core edge in reset
C0 + 1     none          ``cfg_phase`` rises
C0 + 2     rise 1        register file cleared
C0 + 3     fall 1        first extension register cleared
C0 + 4     rise 2        register file cleared again
C0 + 5     fall 2        ``cfg_reset`` falls
C0 + 6     rise 3        register file out of reset, may set its ready
                         registers, AXI ready and valid outputs with them
C0 + 8     rise 4        earliest AXI handshake
=========  ============  ==================================================

The five AXI ready and valid outputs are ``clk_core`` registers (section 9.3).
They are low from the third core edge after ``rst_core_n`` falls until C0 + 6.
``axi_bresp``, ``axi_rdata`` and ``axi_rresp`` keep their values through the
core reset and are cleared at C0 + 2.

The doorbell FIFO is reset as one unit. Each raw reset is also synchronized
into the other domain, and either reset clears both Gray pointers. Each side
leaves reset only after the other side's cleared pointer has crossed to it.
The read side stays in reset for six core cycles after both of its
synchronized resets have fallen, which covers the write side's clear at up to
the third ``clk_db`` edge after the pin falls and its crossing. The write side
stays in reset until its synchronized read pointer reads zero, and
``db_ready`` rises at the fourth ``clk_db`` edge after the pin rises.
Doorbells still in the FIFO at either reset are lost, and none is popped again
afterwards. A doorbell reset alone touches nothing else.

2.3 Modes
---------

The block has three modes, ``func``, ``shift`` and ``capture``, with one
constraint file each. In ``shift``, ``test_mode`` and ``scan_en`` are 1,
``clk_core`` and ``clk_db`` run at 100 MHz, and the test multiplexer feeds the
config domain from ``clk_core``. Chains 0 to 14 hold the core and config
registers, and chain 15 holds the ``clk_db`` registers. Clock gates are the
kit's ICG cells with their test enable tied to ``test_mode``. No chain ends on
a synchronizer's first stage.

``capture`` times the stuck-at capture cycles between a load and an unload.
``test_mode`` stays 1 and ``scan_en`` is 0, so every flop takes its
functional input, and the config registers take ``clk_core`` through the test
multiplexer. Both port clocks run at 100 MHz, stay asynchronous to each
other, and keep the bounded doorbell crossing of ``func``. The tester holds
both resets high in both test modes, so the synchronized resets come from
the synchronizer flops, which the patterns load. The timer checks the data
and scan inputs of a scan flop in every mode, whatever ``scan_en`` is, so
``shift`` and ``capture`` time the same paths. At-speed capture is not
supported, because the config domain would then run at the core rate.

3. Units and Memories
=====================

3.1 Units
---------

Each unit is one module in one file, and the top contains one instance of
each, named as listed below. SRAMs, clock gates, the divider buffer, the
clock multiplexer and synchronizers sit behind wrappers (section 9.14).

========================  ===================  ===============================================
Unit                      Instance             Function
========================  ===================  ===============================================
``sqf_clocks``            ``u_clocks``         divider, test clock multiplexer, reset
                                               synchronizers, config reset, ``cfg_phase``
``sqf_doorbell_fifo``     ``u_doorbell_fifo``  Gray-coded asynchronous FIFO
``sqf_config``            ``u_config``         AXI4-Lite slave and register file (config
                                               domain)
``sqf_ring_walker``       ``u_ring_walker``    SQ state pipeline, SQ commands, enable bits,
                                               non-empty map, weighted round robin, fetch
                                               requests, fetch gate
``sqf_intake``            ``u_intake``         SQE acceptance, slot and tag binding, field
                                               decode, fence compare, per-SQ fused state,
                                               decision in cycle 4
``sqf_reservation``       ``u_reservation``    reservation lookup and conflict decision
``sqf_range_locks``       ``u_range_locks``    lock table, two-stage range compare, grants,
                                               releases
``sqf_fused_holder``      ``u_fused_holder``   first halves, waiting pairs, per-SQ fetch
                                               credits, second-half fetch requests
``sqf_context_table``     ``u_context_table``  per-tag context in SRAM, tag states, free tags
``sqf_staging``           ``u_staging``        SQE payloads in SRAM, free slots
``sqf_purge``             ``u_purge``          fence, context scan, match lanes, drops
``sqf_dispatch``          ``u_dispatch``       ready queue, held list, staging read, output
                                               register, back-end ports, purge requests
``sqf_completion``        ``u_completion``     completion queue for commands that end in the
                                               block
========================  ===================  ===============================================

3.2 SRAM mapping
----------------

The release withdraws the 256 x 128 shape. The three memories are mapped onto
its single-port shapes as listed below, with ten macros in all and a one-cycle
read in every macro.

============  ==========  ========================  ====================================
Memory        Size        Macros                    Instances
============  ==========  ========================  ====================================
SQ state      256 x 128   2 x ``fakeram_256x64``    ``u_ring_walker/u_sq_word_a``, ``u_sq_word_b``
Context       512 x 128   4 x ``fakeram_256x64``    ``u_context_table/u_bank{0,1}_{lo,hi}``
Staging       128 x 512   4 x ``fakeram7_64x256``   ``u_staging/u_bank{0,1}_{lo,hi}``
============  ==========  ========================  ====================================

SQ state is two words per SQ at the same address. Word A holds base address
bits 63:12 [51:0], weight [59:52] and host [62:60]. Word B holds head [15:0],
tail [31:16] and size minus one [47:32]. The enable bits are flops, so that a
reset clears them. The macros have no write mask, so every change of word B is
a read-modify-write in one access pipeline of the ring walker (section 4.1).

The context table is two banks on tag bit 8, each bank two macros wide (lo
holds bits 63:0, hi bits 127:64). An entry holds SQ [7:0], CID [23:8], opcode
[31:24], NSID [63:32], fuse [65:64], host [68:66] and slot [75:69]. The read of
either bank returns its data one cycle after the address, as the withdrawn
shape did, and the bank multiplexer lies in that same cycle.

Staging is two banks of 64 slots on slot bit 6, each bank two macros wide (lo
holds SQE bits 255:0, hi bits 511:256). In every cycle intake may write one
slot and dispatch may read one, always in different banks (section 4.2).

The SRAM views are built at build time from the installed kit by the macro-set
script, which copies every shape of the kit except the withdrawn one. The
kit's simulation models are replaced by the project's own (the 64 x 256 model
is an empty stub and the 256 x 64 model ORs writes into the array).

3.3 Tag states
--------------

Each tag is in one of the states listed below.

==================  ========================================================
State               Meaning
==================  ========================================================
FREE                not bound to a command
STAGED              in the block: check pipeline, holder, held list or
                    ready queue
DISPATCHING         selected for dispatch, up to its ``be_cmd_`` handshake
DISPATCH_PURGE      DISPATCHING and matched by a purge
BACKEND             accepted by the back end
PURGE_PENDING       in the back end, its purge request queued
PURGE_OFFERED       its purge request on ``be_purge_``
ENDED               ended in the block, its completion queued
==================  ========================================================

A fetch reserves a count of tags and a specific tag is bound to each SQE when
it arrives. The tag-state array holds FREE, STAGED, BACKEND, PURGE_PENDING and
ENDED. A tag is DISPATCHING from its selection until the cycle after its
``be_cmd_`` handshake, and in that time it is held in one of five places: the
second half of a pair waiting at the head of the ready queue, the staging read
stage, the skid entry, the output register and the handshake register. Each
place keeps a flag that marks DISPATCH_PURGE. The PURGE_PENDING tag in the
purge offer register or in the purge handshake register is the PURGE_OFFERED
one. Command, retire,
purge and completion handshakes change the array one cycle after the port, and
every unit sees them in that cycle. An intake ending is written one cycle after
cycle 4, and the purge sees it as ENDED in that cycle. A retire on
``be_retire_`` blocks a purge offer of the same tag in the same cycle. An ENDED tag is freed at its completion handshake, a BACKEND or
PURGE_PENDING tag at its retire, and a PURGE_OFFERED tag at its purge
handshake. A DISPATCH_PURGE tag moves to PURGE_PENDING at its ``be_cmd_``
handshake, so ``be_purge_`` never comes before ``be_cmd_`` for a tag.

4. Operation
============

4.1 Fetch
---------

The ring walker applies each doorbell from the FIFO to word B of its SQ and
sets the SQ's bit in the non-empty map when head and tail differ. A doorbell
for a disabled SQ, or with a tail equal to or above the ring size, is
discarded. The walker
picks the next non-empty enabled SQ after the last one served, in a two-level
search over 16 groups of 16, and requests up to ``weight`` SQEs from it, fewer
when the ring holds fewer or when the ring's end comes first. The request
address is the base plus 64 times the head, and the head advances by the
count.

Word B takes one access per cycle, so a fetch costs two cycles (read, then head
write) and a doorbell two. A write in flight is forwarded to the next read of
the same SQ, so a doorbell and a fetch on one SQ never undo each other. The
walker keeps the SQE stream full when fetches carry at least four SQEs and
doorbells cover at least four SQEs each. With weight 1 it gives one fetch every
two cycles at best.

A fetch is loaded into the request register only when all of these hold:

* the free tags, less the tags reserved by earlier fetches and one for each
  waiting first half, cover its count;
* its SQ owns a first-half entry of the fused holder, or a free entry exists;
* ``dma_fetch_valid`` is low.

The search pointer moves to an SQ when a normal fetch of that SQ is taken
into the pipeline. An urgent fetch (below) fetches the second half for a turn
that its SQ has already taken, so it leaves the pointer where it is. The gate
above decides three cycles later, and a refusal, for any of its reasons, is
seen in the next cycle, when the fetch behind it is already in the pipeline.
While no SQ command, doorbell or urgent SQ waits, a refused fetch holds the
pipeline for one fetch slot, in which nothing is taken, and is decided again
ahead of the fetch behind it. It holds again for
as long as the request register alone refuses it, since that register
empties without the walker. Otherwise the fetch behind it is cancelled, no
fetch is taken in that slot, and the pointer goes back to just before the
refused SQ, so that the search picks it again; a waiting command or doorbell
takes the slot. A refused urgent fetch keeps its SQ's urgent bit, so the
urgent search picks it again, and the pointer stays. Commands and doorbells
are never delayed by a refusal.

No fetch is therefore loaded ahead of a refused fetch that the search would
pick first, whatever the pattern of ``dma_fetch_ready``, of the first-half
entries, or of the retires that bring tags back, however slow. A refused
fetch is loaded in the end: the back end retires every tag that it holds
(interface, section 2.3), one tag for each waiting first half is held
back, and the urgent fetch of that first half's second half may use those
tags and goes ahead of a refused normal fetch. The refused fetch is decided
again two cycles after a hold, or three fetch slots after a cancel. Without
refusals the pointer moves as described above.

Every non-empty SQ takes an equal share of the turns within 20%, and each
turn carries up to the SQ's weight of SQEs, so SQs of weights 8 and 1 take
eight SQEs to one. At most three fetches of another SQ pass between two of an
SQ's own. A turn is a normal fetch. An urgent fetch is no turn, but it
counts among the fetches that pass another SQ. An SQ whose pairs stand in its
ring as the NVMe rules require, each first half followed by its second half,
takes at most one urgent fetch for each of its turns.

``dma_fetch_valid`` rises at the edge that loads the request. The fetch is
charged in the first cycle of ``dma_fetch_valid``, whether or not
``dma_fetch_ready`` is high then. At the end of that cycle its count is added
to the reserved tags and to its SQ's first-half entry, which is taken from
the free entries if the SQ owns none. A reserved tag is released when a tag is
bound in cycle 1, and the entry's count falls by one for each SQE of the SQ
decided in cycle 4. The SQ owns its entry until that count is zero and no
first half of it is waiting. At most ``FIRST_HALVES`` SQs therefore have SQEs
in flight or in the check pipeline, and a first half always finds its entry.
Releasing the entry at arrival instead would let another SQ take it while a
first half is still in cycles 1 to 3.

When a first half is waiting in its SQ's entry (section 4.3), the entry's
count is zero and no fetch has yet been asked for that first half, the fused
holder sends the walker a one-cycle request for the second half, which sets
the SQ's urgent bit. It sends none while the walker's data register holds
an operation of that SQ or a fetch of that SQ is charged, because such a
fetch may carry the second half before the count shows it. While any
enabled non-empty SQ is urgent, the walker searches only the urgent SQs. A
fetch from an urgent SQ carries one SQE and needs only one tag that no
earlier fetch has reserved, so it may use the tags held back for waiting
first halves. The urgent bit is
cleared when a fetch from the SQ is loaded, or by a create or delete of the
SQ. SQ commands still go ahead of fetches, and doorbells still alternate with
them.

4.2 Intake and check
--------------------

The intake pipeline takes one SQE per cycle. Cycle 0 is the acceptance cycle.

=====  ==================================================================
Cycle  Work
=====  ==================================================================
1      input register, staging slot, tag bound to the SQE
2      field decode, reservation lookup, fence compare, range end
       (SLBA + NLB), context and staging writes, fused state
3      range compare against every lock and against the grant in cycle 4
4      OR of the compare results, each masked by its lock's current valid
       bit, decision, lock grant
5      dispatch selection, staging read address
6      staging data through the bank multiplexer into the output register
7      ``be_cmd_valid`` from the output register
=====  ==================================================================

The SQE fields are the NVMe ones: opcode in bits 7:0, fuse in bits 9:8 (01
first half, 10 second half, 00 and 11 plain), CID in bits 31:16, NSID in bits
63:32, SLBA in bits 367:320 (48 bits used) and the 0-based NLB in bits
399:384. The range is SLBA to SLBA + NLB inclusive. Opcodes 0x01, 0x02, 0x04,
0x05, 0x08 and 0x0C carry a range. Other opcodes take no part in range
checks, and Copy (0x19) and Dataset Management (0x09) are among them because
they carry their ranges in a data buffer, which the block does not read. Two
ranges overlap when they are in the same namespace and each starts at or
before the other's end.

The decision in cycle 4 sends a plain command to one of four places:

* a command that matches the purge fence ends with 0x07;
* an NSID of 0 or above 32 ends with 0x0B, and a reservation conflict with
  0x83 (interface description, section 3.3);
* a command that overlaps a lock goes to the held list, without blocking the
  commands behind it;
* every other command goes to the ready queue.

A lock is granted only in cycle 4, at most one per cycle, so every grant passes
the grant bypass of cycle 3. A command whose compare coincides with a grant is
compared against the granted range, and every command decided after the grant
is blocked by it. A newly granted lock therefore blocks an overlapping command
accepted two cycles after the pair's second half.

A held command keeps the mask of the lock entries that it overlapped in cycle
4. Every lock in the mask is valid in that cycle, because the compare results
are masked by the current valid bits. A mask bit is cleared at the first edge
at which its lock is invalid, so an entry that is granted again to a pair of
another namespace never holds the command. The mask registers therefore run on
the core clock, while the other fields of a held entry are written only at
push. Once every lock in its mask is invalid, the command re-enters at cycle 3
and goes from cycle 4 to the ready queue without a second compare. The
judgement of its first pass stands, that is the fence compare and the
reservation lookup of its cycle 2 and the range compare of its cycle 3. No pair
of its namespace takes a lock while it is held (section 4.3), so every lock
that overlaps it was granted before its first decision and is in its mask. A
re-entry needs an empty cycle 3, which the intake makes by holding
``dma_sqe_ready`` low for one cycle, and 12 free ready-queue entries, as an
acceptance does. Held commands re-enter ahead of waiting pairs, and of the held
commands that may re-enter the oldest goes first.

A lock of the mask released at the edge that ends the command's cycle 4 is
still set in the pushed mask for one cycle. Its entry can be granted at the
next edge at the earliest, and the bit is cleared at that same edge, so the
new lock never holds the command.

The held list orders its entries by age, with one row of older entries for
each entry. A push writes the new entry's row from the valid entries and
clears the new entry's bit in every other row, because the new command is
younger than all of them. The order of the valid entries is therefore total,
and whenever some held command may re-enter exactly one of them is the
oldest, so a re-entry never takes an invalid entry.

A purge, an abort, a namespace reset and an SQ delete reach a held command as
they reach every STAGED command. The context scan drops it by its slot from
the held list, or by its tag while it re-enters in cycles 3 and 4, and it
ends with the purge's status (section 4.5).

For the decision of a pair, a command counts as held from the cycle after
its own cycle 4 up to and including the cycle that follows the edge at which
it leaves the held list. That edge is the one that takes it into cycle 3 or
the one of its drop. A pair in cycle 3 is checked against every held entry and
against a plain command that cycle 4 holds in the same cycle, and the result
is registered for the pair's cycle 4, so an entry that leaves at that edge
still counts. No pair can be in cycle 4 while the re-entered command is in
cycle 3, and from cycle 4 the command is written to the ready queue one edge
before the decision of any pair behind it.

A held command waits only for the locks of its mask, at most ``RANGE_LOCKS`` of
them, all granted before its first decision. A lock granted later in the same
entry is of another namespace and is not in the mask, so this wait is bounded
by the longest remaining lifetime of the pairs of the mask. After the last of
them is released it waits for its re-entry, which takes about four cycles under
full intake traffic for itself and for each older held command that may
re-enter, so at most about 4 x ``HELD_ENTRIES`` cycles while the ready queue
has room. Later pairs, of its own namespace or of another, do not extend the
wait.

The ready queue holds 32 entries. The intake accepts an SQE only when the held
list, the waiting-pair entries, the ready queue and the completion queue have
room for every command in cycles 1 to 4 and for the new one, and a staging slot
is free. While the purge fence is armed, the completion queue must keep 10
entries beyond that (section 4.5). Each cycle up to the new SQE's cycle 4 can decide one command of up to
two ready-queue entries, re-entries included, so the ready queue needs 12 free
entries. ``dma_sqe_ready`` is a register, so it is set from the counts of the
cycle before, which do not yet include the command that cycle 4 decides in
that cycle. The held list therefore needs one entry more than the commands in
cycles 1 to 4 and the new one: with 16 entries, an SQE is accepted in every
cycle while at most 10 of them are in use, and the intake leaves a gap at 11.
Without contention an SQE is accepted in every cycle.

Each cycle intake may write one staging slot and dispatch may read one. The
slot's bank is chosen in cycle 1 to differ from the bank that dispatch will
read in the next cycle, as far as that is known, and a read that would still
collide with the write waits one cycle. Without contention this never
happens, and a plain command shows ``be_cmd_valid`` in exactly the 7th cycle
after its acceptance.

4.3 Fused pairs
---------------

The intake keeps a fused state of one bit for each SQ, set while the last SQE
of that SQ past cycle 2 was a first half, and cleared when the SQ is created. A first half waits in its SQ's
first-half entry. The pair is judged as a unit when its second half reaches
cycle 4, by the rules listed below, of which the first that applies decides.

* Either half matches the fence, or the first half was dropped while waiting:
  the named half ends with 0x07 and the other with 0x09.
* The halves name two different valid namespaces (NSID 1 to 32 each): both
  end with 0x09, as a failed fused command.
* Either half is in reservation conflict or names an invalid namespace: that
  half ends with 0x83 or 0x0B, the other with 0x09 unless it fails on its own
  too.
* The second half's range overlaps a valid lock or the grant in flight, no
  lock is free, or the pair carries a range and a command of its namespace
  counts as held (section 4.2): the pair waits in a waiting-pair entry.
* Otherwise the pair takes a free lock and enters the ready queue as two
  entries that dispatch in consecutive cycles. Its first half is offered in the
  7th cycle after the second half's acceptance and its second half one cycle
  later.

The pair is locked and checked on the range of its second half (the write).
NVMe requires both halves to name the same range, and the compare's range is
not checked against it. A waiting pair re-enters the check at cycle 3, so that
its grant is compared against every other lock and grant and against the held
list. Each waiting pair has a wake flag that is set by every lock release and
by every command that leaves the held list, and that only its own re-entry
clears. A pair re-enters when its flag is set and a lock is free, after the
held commands that may re-enter. Of the waiting pairs that may re-enter the
oldest goes first, by an age order of the waiting-pair entries that is kept as
for the held list. A pair keeps its age when it waits again, so a pair stored
later never re-enters ahead of it once both are woken. Without the age order a
pair in a high entry could be passed round after round by later pairs of its
namespace that take a lower entry, are granted and hold the namespace through
reads held on their new locks.

The flag stands for the level condition of a retry, that no command of the
pair's namespace counts as held and that a lock is free. Only two events can
make this condition true. An entry becomes free only when its lock is released,
and a namespace stops counting as held only when a command leaves the list.
Both events set the flag, whichever way the command leaves. A release is
signalled in the first cycle in which its entry is free, and a departure one
cycle before the namespace shows it. The flag is cleared at the edge that takes
the pair into cycle 3, two cycles before its decision, so an event that comes
after the decision has sampled its inputs sets the flag again. A pair whose
condition has become true therefore always has its flag set, and no wake is
lost. A pair that waits because it overlaps a lock is woken by the release of
that lock in the same way.

The price of the flag is spurious wakes. A release or a departure in any
namespace wakes every waiting pair, and each woken pair whose condition is
still false costs one re-entry, a cycle in which no SQE is accepted.

The rule costs latency only for pairs of a namespace with a held command, which
wait until that namespace's held commands have left. Pairs of other namespaces
keep the dispatch latency of section 4.2 while a lock entry is free. The wait
of a pair therefore ends when three conditions hold, that no command of its
namespace counts as held, that no lock overlaps it and that an entry is free.
Each held command leaves within the bound of section 4.2, and no pair of the
namespace is granted while one is held. Once the conditions hold, the pair
re-enters after at most ``HELD_ENTRIES`` held commands and ``WAITING_PAIRS``
minus one older pairs, about four cycles each under full intake traffic. Only
the SQEs already in cycles 1 to 3 at that point can be decided ahead of it.
When every waiting-pair entry is full the intake stops. The pipeline then
empties, so the held commands re-enter, the waiting pairs are woken and the
intake resumes.

A first half that matches the fence ends with 0x07 at once, and its second
half ends when it arrives, with 0x07 if it matches the fence too and else with
0x09. A waiting first half is compared with the fence again when its pair is
judged, on its own SQ, CID and NSID. Its first-half entry keeps the namespace
index (NSID minus one), and its own ending code shows whether the NSID was
invalid, in which case no namespace reset matches it at the judgement. A
namespace reset then matches a pair in two namespaces by one rule, whichever
half it meets first: the half in the reset namespace ends with 0x07 and the
other with 0x09, each exactly once. The reset meets the first half in the scan
while it waits or at the judgement, and the second half at the fence compare
of its own cycle 2.

A second half with no first half waiting ends with 0x0A, or with 0x07 when it
matches the fence. A plain SQE or a first half from an SQ whose first half is
waiting ends the waiting first half with 0x0A and proceeds, or with the
purge's status when the armed fence matches that first half. When either half
ends in the block, the other ends too and never reaches the back end. In this
section 0x07 stands for the purge's status, which is 0x08 for the purge of an
SQ delete (section 4.5).

A pair is committed as a unit when its first half is selected for dispatch.
Both halves become DISPATCHING in that cycle and are sent back to back. After
that point a purge that matches either half purges both after their
handshakes. Before it, both are dropped in the block.

4.4 Retire and locks
--------------------

A retire frees its tag. Each lock records both halves of its pair, with their
tags, CIDs and done flags. A half is done when it retires, when its purge
handshake completes, or when it ends in the block. When both halves are done,
the lock's valid bit falls and its tags are cleared. This wakes every waiting
pair, clears the lock's bit in every held command's mask and frees the held
commands whose masks hold no other valid lock (section 4.2). A retired half's
tag can be bound again while its lock is still valid, so every lookup of a lock
by tag ignores halves that are done.

A lock blocks the commands decided after its grant. An overlapping command
decided earlier is ahead of the pair in the ready queue, or is held and keeps
the pair from its grant, so it reaches the back end first, and the back end
keeps the order of overlapping commands that it accepts.

4.5 Purge
---------

A purge is started through the register file. An abort names an SQ and a CID,
and a namespace reset names an NSID. The purge arms a fence in the intake,
waits until the commands already past the fence compare have been decided, and
then scans both context banks in parallel, one read of each bank every second
cycle. The intake writes the context table in the other cycles, so it accepts
at most one SQE every second cycle during the scan. Commands that reach the
fence compare while the fence is armed and match it end at intake with 0x07,
or with 0x08 for the purge of an SQ delete (below).

The purge timing is listed below. E0 is the ``clk_cfg`` edge of the
``PURGE_CONTROL`` write's AW and W handshake, T0 is the next core edge, and
S = T0 + 4.

====================  ==================================================
Cycle                 Event
====================  ==================================================
T0 + 1                fence armed for commands in cycle 2
S + 2a                read of address a in both banks (tag = bank, a)
S + 2a + 1            context data through the bank multiplexer, match
S + 2a + 3            ``cpl_valid`` for a matched staged command, or
                      ``be_purge_valid`` for a matched command in the back
                      end, when its queue is empty and ready is high
S + 512               scan done
====================  ==================================================

A match in bank 0 reaches the main lane two cycles after its read, and a match
in bank 1 three cycles after it, so bank 1 acts one cycle later than the table
gives. A scan read is issued only while the completion queue has 18 free
entries, room for the drops of two reads and for every command in the intake
pipeline. While the fence is armed, the intake accepts an SQE only when
2n + 20 entries are free for n commands in cycles 1 to 4 and the new one,
against 2n + 10 otherwise, so commands that end at intake never hold a scan
read back. The table holds while ``cpl_ready`` stays high. With ``cpl_ready``
high one cycle in k, scan done is reported at most 522 + k x (10 + D) cycles
after the write, where D is the number of commands that the scan ends in the
block, and done follows within k cycles for each SQE of the fence count that
ends at intake. A match on the main lane acts on the tag's state as listed below.

================  ====================================================
State             Action
================  ====================================================
STAGED            dropped, ends with 0x07
DISPATCHING       DISPATCH_PURGE, purged after its handshake
BACKEND           PURGE_PENDING, purge request queued
other             none
================  ====================================================

A match on either half of a pair takes both halves. One cycle after the
matched half is on the main lane, the other half is put on the partner lane.
It is found in the lock table or among the waiting pairs of the fused holder,
never in the context table, and is taken only if its done flag is clear. The
partner lane acts as the main lane does, except that a STAGED partner ends
with 0x09, whether or not it matches the purge itself. When both halves match,
the half that the scan reaches first (the lower address, or bank 0 at the same
address) therefore ends with 0x07 and the other with 0x09, and the later match
finds the other half ENDED and does nothing.

The two lanes can carry the same tag in one cycle. This happens when both
halves match and their tags are a and a + 256, or a + 256 and a + 1 with the
read of address a + 1 two cycles after that of address a. The main lane then
leaves a STAGED tag to the partner lane, so that the half ends once, with
0x09.

A retire of a PURGE_PENDING tag cancels its purge. A PURGE_OFFERED tag is
freed only at the purge handshake.

The purge keeps its kind and SQ from the start. The CID and NSID are read
from ``PURGE_SQ_CID`` and ``PURGE_NSID``, which refuse writes with SLVERR from
the write to ``PURGE_CONTROL`` until the purge is done, so every entry and
every SQE at the fence is judged by the values present at the start.

An SQ delete starts a purge of kind 3 for its SQ. The ring walker starts it
as the delete leaves the SQ state pipeline, after which no fetch of the SQ is
issued, so T0 of a delete is the fifth core edge after the ``clk_cfg`` edge of
the ``SQ_COMMAND`` write's AW and W handshake, and the table above applies from
there. This purge matches every command of its SQ. The fence and the main
lane end a STAGED command with 0x08, DISPATCHING and BACKEND commands are
purged as for an abort, and the partner lane acts as for every purge. Its
fence count also takes in a fetch that is still waiting on ``dma_fetch_`` at
T0, because that fetch may belong to the deleted SQ. This purge is done only
when, besides the scan and the fence count, no DISPATCH_PURGE tag is left in
the dispatch unit and no completion of the SQ is left in the completion
queue, its staging registers, its skid entry or on ``cpl_``, for eight cycles
in a row.
``SQ_COMMAND`` reads busy until this purge is done. The register file refuses a delete while a purge is
pending or busy, and a write to ``PURGE_CONTROL`` while a delete is busy, so
the two kinds never overlap.

The fence stays armed after the scan until its count reaches zero, and done
is reported only then. At T0 the count is set to the number of SQEs that
belong to fetches handshaken on ``dma_fetch_`` at or before T0 and that have
not left cycle 1 by T0. It falls by one as each SQE passes cycle 2, so no
command that was in the host DMA or in cycle 1 at T0 escapes the fence.

An abort or a namespace reset reaches an SQE that is not fetched at T0 only if
that SQE meets the armed fence at its fence compare. A fetch still waiting on
``dma_fetch_`` at T0 is therefore not counted, even if it was charged before T0
(section 4.1). The fence of an abort is also held while a first half of the
aborted SQ waits in the block, from T0 or from that first half's fence
compare, until its second half has passed the fence compare or the first half
has ended. The hold ends once the scan has found the named command live or
the fence has matched it. The second half of such a pair therefore always
meets the fence, and when it is the named command it ends with 0x07 and its
first half with 0x09. An abort whose SQ holds a waiting first half thus stays
busy until the next SQE of that SQ has passed the fence compare. A namespace reset
is held by its count alone, and it matches a waiting first half of its
namespace in the scan, so a second half that arrives after done ends with
0x09 as the other half of a dropped first half.

The purge status that the register file
reads changes only on core edges without a ``clk_cfg`` edge, except that busy
is set at T0.

A command that was purged in the back end is completed by the back end, which
either held it and drops it or had already retired it.

5. Sizes and Margins
====================

5.1 Holder, held list and FIFO
------------------------------

``FIRST_HALVES`` bounds the number of SQs with SQEs in flight. A host DMA
round trip of L cycles at one SQE per cycle needs L SQEs in flight, so 16
entries give full rate whenever each of 16 active SQs has L/16 SQEs in flight
(28 SQEs for L = 450). Each entry costs about 60 registers.

``WAITING_PAIRS`` and ``HELD_ENTRIES`` only hold commands that overlap a lock or
wait for one. When they fill, intake stops, and the rate falls only under
contention.

The ring walker takes one doorbell every two core cycles (450 M per second),
against at most 500 M per second on ``db_``. The FIFO's 16 entries cover a
round trip of the pointers through the synchronizers (about 5 doorbell
cycles) three times over, and ``db_ready`` holds back the rest.

5.2 Range locks
---------------

``RANGE_LOCKS`` is set from the cell count so that the placed block comes
nearest 50,000 cells. Each lock costs two 48-bit comparisons in cycle 3 and an
entry of about 170 registers, about 500 cells in all. The first synthesis gave
94,310 cells at 16 locks (run r01), and the reworked RTL 72,252 (run r03), so the block stays above
50,000 at every allowed count and 8 comes nearest. With 8 locks at most 8
fused pairs hold a range at once, and further complete pairs wait in the
waiting-pair entries. At 8 locks the frozen RTL synthesizes to 68,378 cells
and places as 77,931 with scan, taps, clock tree and repair buffers (run r05),
under the ceiling of 100,000 but above the planned 50,000. With the changes
since freeze it synthesizes to 69,154 cells and places as 81,025 (run r08).

6. Floorplan
============

The core was sized for 54% utilization at RTL freeze, counted as standard cells and macros
over the core area, on a rectangle of about 3:2, wide east-west. The data
flow runs west to east. SQEs enter on the west, pass through intake and the
check pipeline in the middle and leave from dispatch on the east. Doorbell,
completion and AXI ports are on the south, and clocks and resets enter at the
south-west corner. The macro groups are placed as listed below.

=============  ===============================  =============================  ==============================
Group          Macros                           Place                          Pin edges
=============  ===============================  =============================  ==============================
staging        4 x ``fakeram7_64x256``, 2 x 2   north-east, flush north        west column west, east column
                                                                               east
context        4 x ``fakeram_256x64``, 2 x 2    north-west, beside intake      west column west, east column
                                                                               east
SQ state       2 x ``fakeram_256x64``           south-west, beside the walker  outwards
=============  ===============================  =============================  ==============================

Macros stand back to back with their pin edges facing out, so that no channel
takes the pins of two macros. A macro is either flush with the core edge or at
least 14 um from it, so that no row is left without taps.

The outline was derived from the frozen RTL and fixed at RTL freeze. The
frozen RTL gives 9,814 um2 of standard cells and 10,438 um2 of macros after
synthesis, so a core at 54% on a 3:2 rectangle is 586 rows of 0.27 um by 4,390
sites of 0.054 um, 237.06 x 158.22 um (37,508 um2). With a 2.16 um margin the
die is 241.38 x 162.54 um (39,234 um2), under the specification's limit of
39,240 um2. The floorplan scripts set these figures, and later changes fit
inside them. The floorplan check reports the utilization that the current
RTL gives in this outline and holds it within one point below and two points
above 54%. Scan, taps and placement repair take the utilization to 59.0%
after detailed placement (floorplan check), and the clock tree and the
routed repair to 60.2% in the final layout (sign-off, run r08).

7. Clock Tree and Power
=======================

``clk_core`` enters at the south-west corner, and the staging macros and east
registers are at the far end. The tree is a buffered trunk on M6 and M7 with
non-default rules from the corner to the centre of the core, followed by a
balanced tree below the trunk taps. The budget at SS is 90 ps for the trunk
and 260 ps below it, against the 350 ps insertion target. The divider register
is a sink group of its own, tapped from the first trunk net through a BUFx4f
beside it, so that ``clk_cfg`` meets 420 ps and the register's clock pin does
not see the slow slew of the long trunk wire. Skew is counted over every clock pin of a domain, SRAMs
included, and is at most 80 ps. SRAM clock pins may lead the registers by up
to 40 ps (Clock Skew, Jitter and Metastability, section 7).

The trunk is two BUFx24 stages, because the run from the corner to the centre
is under two steps of 220 um. Its wire is 0.16 um wide with 0.072 um spacing
on M6 and M7, the first wide width in those layers' width tables, and the
port net and the first trunk net are dont_touch, so that the tree builder
adds no buffer to the trunk. Its stages at SS with extracted parasitics
(run r08) are listed below.

====================================  ==========  =========================
Stage                                 Delay       Load
====================================  ==========  =========================
Port driving cell and port wire       9.5 ps      2.8 fF
First BUFx24                          29.1 ps     42.9 fF
Trunk wire, 186 um on M6 and M7       13.5 ps     40.3 fF of wire
Second BUFx24 into the tap net        32.6 ps     22.8 fF
Trunk, port to last tap               84.7 ps
====================================  ==========  =========================

A BUFx24 takes about 21 ps at SS into a small load and about 30 ps into the
25 to 45 fF that each trunk stage drives, so two stages and the port's
driving cell take about 70 ps before any wire. The first split gave the trunk
70 ps and did not count that. Run r06 took 112.1 ps, because the tree builder
had buffered the trunk again (two more stages) and the router had written the
trunk at minimum width, since twice the minimum width is not in the width
tables. The tree as built is listed below against its budget, at SS with
extracted parasitics (run r08).

=========================  ==========  ==========
Segment                    Budget      Built
=========================  ==========  ==========
Trunk, port to last tap    90 ps       84.7 ps
Tree below the trunk       260 ps      231.6 ps
``clk_core`` insertion     350 ps      316.3 ps
``clk_core`` skew          80 ps       58.9 ps
``clk_cfg`` insertion      420 ps      377.1 ps
SRAM lead                  40 ps       34.7 ps
=========================  ==========  ==========

The power grid uses M1 rails and straps up to M9. M8 and M9 carry supply only
and hold the block's supply pins, and M8 runs at half the pitch of M9
(section 10.5). The SRAMs' M4 supply pins are joined by M5
straps over them. The static IR drop limit is 2% per rail (1.0% in the 1 GHz grade), with 2.0 mW for each
``fakeram_256x64`` and 3.0 mW for each ``fakeram7_64x256``.

8. Verification
===============

A reference model, cycle-level where the requirements fix a latency, predicts
every command's outcome and the cycle of every uncontended dispatch and of
every drop and purge request of a scan. The testbench compares the block with
it and prints the figures listed below, which the specification's limits hold as shown. The
burst run gives the activity for power.

===========================  ========  ================
Figure                       Run       Limit
===========================  ========  ================
``burst_sqe_per_kcycle``     workload  at least 1000
``purge_sqe_per_kcycle``     purge     at least 500
``purge_scan_cycles``        purge     at most 600
``dispatch_latency_cycles``  workload  at most 9
``context_read_cycles``      purge     at most 1
===========================  ========  ================

``context_read_cycles`` is measured at the ports. For every scan drop and
purge request that the testbench checks against its edge in the table of
section 4.5 (bank 1 one edge later), the read takes the model's latency of
one cycle plus the edges by which the port event came after that edge, and
the figure is the largest of these. An event held back by a busy port or by a
low ``cpl_ready`` is no sample, and a purge run without a sample fails. The
reference model gives 1.

The block is flat, with one level and no hardened partition, so the sign-off
run's timing of the whole layout is its flat timing and no separate flat
analysis is made.

The RTL was frozen at commit d1abf27. A later RTL change must name its reason
(a report, a review or a failing test) in its commit. Up to release 1.0 the
changes were made in the RTL itself. From release 1.0 on the RTL stays as
released, and a change is an ECO whose RTL and bench changes stand in a patch
under ``eco/`` that make applies to a copy. The rows from W5 on are the ECO of
release 1.2 (``eco/held_progress.patch``). The changes since freeze are listed
below, each with the testbench run that failed before it.

===============================================  ============================
Change                                           Failing run
===============================================  ============================
purge lane fix, review row W2                    ``purge``
status codes 0x09 and 0x0A of fused commands     ``fused``
purge match registers locked, review row W1      ``fence``
SQ delete purges its SQ, review row W3           ``fence`` (delete sequences)
halves in two namespaces, review row W4          ``fused``, ``abort``
fence rule of a pair, other half with 0x09       ``abort``
Copy in the write group of reservations          ``reservation``
evicted first half keeps the purge status, W8    ``fence`` (``delete_evict``)
create clears the fused state, W10               ``fence`` (``delete_orphan``)
delete waits for its SQ's commands to leave      ``fence`` (``delete_drains``)
held command not passed by later pairs, W5       ``progress``
held-list age rows cleared at push               ``progress``
waiting pairs re-enter oldest first              ``progress``
free lock entry of a released held mask          ``progress``
===============================================  ============================

9. Unit Interfaces
==================

The top ``sqf`` contains the thirteen units of section 3.1. Apart from their
connections it only inverts ``core_reset`` into ``rst_n`` and ties
``scan_out`` low. The scan chains are stitched in the layout, so ``scan_en``
and ``scan_in`` are left unconnected in the RTL, and so is ``axi_wstrb``.
The top's ports are given in the interface description, section 2. The ports
of every unit are given below as the RTL declares them, so that each unit can
be built and tested on its own.

The Clock column gives the clock of the registers that drive a signal. A
signal with no register between it and its source is listed with the clock of
that source, and an input from a port of the top with the clock that samples
it. Widths are given for the sizes in section 1. Lock masks are
``RANGE_LOCKS`` bits wide, and waiting-pair indices are log2 ``WAITING_PAIRS``
bits wide. Where the top connects a port to a port of another name, the
description gives the other unit's port.

The resets from ``sqf_clocks`` are active high. The ring walker takes
``core_reset`` and the register file takes ``cfg_reset``, each on its port
``rst``. The doorbell FIFO takes its four resets under their own names, and
the other units take ``rst_n``. Every reset acts synchronously.

9.1 Clocks
----------

``sqf_clocks`` divides ``clk_core`` by two into ``clk_cfg`` and synchronizes
the reset pins into each domain. The divider register drives the clock buffer
``u_cfg_clock_buf`` and then the test multiplexer ``u_cfg_clock_mux``, which
passes ``clk_core`` instead while ``test_mode`` is high. Its ports are listed
below.

========================  ===  =====  ============  ==================================================
Port                      Dir  Width  Clock         Description
========================  ===  =====  ============  ==================================================
``clk_core``              in   1      ``clk_core``  core clock
``clk_db``                in   1      ``clk_db``    doorbell clock
``rst_core_n``            in   1      asynchronous  core reset pin, active low
``rst_db_n``              in   1      asynchronous  doorbell reset pin, active low
``test_mode``             in   1      static        selects ``clk_core`` as ``clk_cfg``
``clk_cfg``               out  1      ``clk_cfg``   config clock
``cfg_phase``             out  1      ``clk_core``  high in each core cycle that ends with a ``clk_cfg``
                                                    rising edge, low during ``core_reset``
``core_reset``            out  1      ``clk_core``  core reset
``cfg_reset``             out  1      ``clk_core``  config-domain reset
``db_reset``              out  1      ``clk_db``    doorbell reset
``core_reset_in_db``      out  1      ``clk_db``    core reset pin synchronized to ``clk_db``
``db_reset_in_core``      out  1      ``clk_core``  doorbell reset pin synchronized to ``clk_core``
========================  ===  =====  ============  ==================================================

``core_reset``, ``db_reset``, ``core_reset_in_db`` and ``db_reset_in_core``
are inverted ``sqf_sync2`` outputs. ``cfg_reset`` is high during
``core_reset`` and is then held by two ``clk_core`` registers that advance
only on core edges at which ``clk_cfg`` falls. It therefore falls after two
``clk_cfg`` rising edges have seen it. A synchronizer on ``clk_cfg`` would
not do, because ``clk_cfg`` is parked during ``core_reset`` and would miss the
reset.

9.2 Doorbell FIFO
-----------------

``sqf_doorbell_fifo`` carries doorbells from ``clk_db`` to ``clk_core`` in
``DB_DEPTH`` entries. The entries are clock-gated ``clk_db`` registers, and
the Gray-coded pointers cross through ``sqf_sync2`` instances. The write side
is held in reset by ``db_reset`` or ``core_reset_in_db`` and the read side by
``core_reset`` or ``db_reset_in_core``, so either reset clears both pointers.
The read side then stays in reset for ``READ_HOLD_CYCLES`` = 6 core cycles
(``read_hold_count``, ``read_settled``), and the write side until
``read_gray_db`` reads zero (``write_hold``). Its ports are listed below.

========================  ===  =====  ============  ==================================================
Port                      Dir  Width  Clock         Description
========================  ===  =====  ============  ==================================================
``clk_db``                in   1      ``clk_db``    doorbell clock
``clk_core``              in   1      ``clk_core``  core clock
``test_mode``             in   1      static        test enable of the entry clock gates
``db_reset``              in   1      ``clk_db``    doorbell reset
``core_reset_in_db``      in   1      ``clk_db``    core reset in the doorbell domain
``core_reset``            in   1      ``clk_core``  core reset
``db_reset_in_core``      in   1      ``clk_core``  doorbell reset in the core domain
``db_valid``              in   1      ``clk_db``    doorbell valid
``db_ready``              out  1      ``clk_db``    an entry is free and the write side is out of
                                                    reset
``db_sq``                 in   8      ``clk_db``    SQ of the doorbell
``db_tail``               in   16     ``clk_db``    new tail
``doorbell_valid``        out  1      ``clk_core``  the head entry is visible, low while the read
                                                    side is in reset
``doorbell_sq``           out  8      ``clk_core``  SQ of the head entry
``doorbell_tail``         out  16     ``clk_core``  tail of the head entry
``doorbell_pop``          in   1      ``clk_core``  takes the head entry
========================  ===  =====  ============  ==================================================

``db_ready`` compares the write pointer with the synchronized read pointer,
so it can stay low for a cycle after an entry has been freed.
``doorbell_valid`` rises only once the synchronized write pointer shows the
entry, and by then the entry's register has been stable for two core edges.

9.3 Config
----------

``sqf_config`` is the AXI4-Lite slave and the register file. Its registers
run on ``clk_cfg`` and reset on ``cfg_reset``. The ready and valid outputs of
the AXI port are ``clk_core`` copies of their ``clk_cfg`` handshake
registers. A copy loads only at core edges where ``cfg_phase`` is high, which
are the edges where ``clk_cfg`` rises, and takes there the next state that its
register takes at that edge. The paths from the AXI inputs to the copies and
from the copies to the AXI outputs therefore have two core cycles. In the test
modes ``clk_cfg`` is ``clk_core`` and the copies load at every edge. They are
cleared by the first core edge of a reset, because the config registers see
no edge while the divider is parked. Its ports are listed below.

=================================  ===  ======  ============  ==================================================
Port                               Dir  Width   Clock         Description
=================================  ===  ======  ============  ==================================================
``clk``                            in   1       ``clk_cfg``   config clock
``rst``                            in   1       ``clk_core``  config-domain reset (``cfg_reset``)
``clk_core``                       in   1       ``clk_core``  core clock, for the AXI ready and valid outputs
``cfg_phase``                      in   1       ``clk_core``  the next core edge is a ``clk_cfg`` rising edge
``test_mode``                      in   1       static        test enable of the clock gates
``axi_awvalid``                    in   1       ``clk_cfg``   write address valid
``axi_awready``                    out  1       ``clk_core``  write address ready, high with ``axi_wready``
``axi_awaddr``                     in   12      ``clk_cfg``   write byte address
``axi_wvalid``                     in   1       ``clk_cfg``   write data valid
``axi_wready``                     out  1       ``clk_core``  write data ready
``axi_wdata``                      in   32      ``clk_cfg``   write data
``axi_bvalid``                     out  1       ``clk_core``  write response valid
``axi_bready``                     in   1       ``clk_cfg``   write response ready
``axi_bresp``                      out  2       ``clk_cfg``   write response
``axi_arvalid``                    in   1       ``clk_cfg``   read address valid
``axi_arready``                    out  1       ``clk_core``  read address ready
``axi_araddr``                     in   12      ``clk_cfg``   read byte address
``axi_rvalid``                     out  1       ``clk_core``  read data valid
``axi_rready``                     in   1       ``clk_cfg``   read data ready
``axi_rdata``                      out  32      ``clk_cfg``   read data
``axi_rresp``                      out  2       ``clk_cfg``   read response
``sq_select``                      out  8       ``clk_cfg``   ``SQ_SELECT``
``sq_command_request``             out  1       ``clk_cfg``   request phase, flips for each accepted
                                                              ``SQ_COMMAND`` write
``sq_command_kind``                out  2       ``clk_cfg``   ``SQ_CMD_CREATE``, ``SQ_CMD_DELETE`` or
                                                              ``SQ_CMD_READ``
``sq_command_sq``                  out  8       ``clk_cfg``   target SQ, copied from ``sq_select``
``sq_command_base``                out  52      ``clk_cfg``   ring base address bits 63:12
``sq_command_size_minus_one``      out  16      ``clk_cfg``   ring size minus one
``sq_command_weight``              out  8       ``clk_cfg``   fetch weight
``sq_command_host``                out  3       ``clk_cfg``   host of the SQ
``sq_command_ack``                 in   1       ``clk_core``  equals ``sq_command_request`` once the command is
                                                              done
``sq_status``                      in   32      ``clk_core``  ``SQ_STATUS``
``sq_selected_enable``             in   1       ``clk_core``  enable bit of the SQ in ``sq_select``
``purge_request``                  out  1       ``clk_cfg``   request phase, flips for each accepted
                                                              ``PURGE_CONTROL`` write (``u_purge``
                                                              ``purge_toggle``)
``purge_kind``                     out  2       ``clk_cfg``   ``PURGE_ABORT`` or ``PURGE_NS_RESET``
``purge_sq``                       out  8       ``clk_cfg``   SQ of an abort
``purge_cid``                      out  16      ``clk_cfg``   CID of an abort
``purge_nsid``                     out  32      ``clk_cfg``   NSID of a namespace reset
``purge_ack``                      in   1       ``clk_core``  equals ``purge_request`` from T0 on (``u_purge``
                                                              ``purge_seen_toggle``)
``purge_busy``                     in   1       ``clk_core``  purge busy (``u_purge`` ``status_busy``)
``purge_scan_done``                in   1       ``clk_core``  scan done (``u_purge`` ``status_scan_done``)
``purge_done``                     in   1       ``clk_core``  purge done (``u_purge`` ``status_done``)
``purge_status_kind``              in   2       ``clk_core``  kind of the last purge started (``u_purge``
                                                              ``status_kind``)
``ns_type``                        out  32 x 3  ``clk_cfg``   reservation type of each namespace
``ns_holder``                      out  32 x 3  ``clk_cfg``   holder host of each namespace
``ns_registrants``                 out  32 x 8  ``clk_cfg``   registrants of each namespace, one bit per host
=================================  ===  ======  ============  ==================================================

Element n of the ``ns_`` arrays belongs to NSID n + 1. The ``sq_command_``
values are copied from the SQ window at the accepted write and stay
unchanged until the next one. ``SQ_COMMAND`` is busy while
``sq_command_request`` and ``sq_command_ack`` differ, and after a delete also
while ``purge_busy`` is high with ``purge_status_kind`` 3. ``PURGE_CONTROL``
is busy while ``purge_request`` and ``purge_ack`` differ or ``purge_busy`` is
high, and ``PURGE_SQ_CID`` and ``PURGE_NSID`` refuse writes then. Both request phases are forced low while ``cfg_reset`` is high, which
hides a phase left over from before a core reset.

9.4 Ring walker
---------------

``sqf_ring_walker`` keeps the SQ state in ``u_sq_word_a`` and
``u_sq_word_b``, applies doorbells and SQ commands to it and issues the fetch
requests. An operation enters its pipeline every second cycle. SQ commands go
first, and doorbells and fetches alternate when both wait. Its ports are
listed below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``clk``                            in   1      ``clk_core``  core clock
``rst``                            in   1      ``clk_core``  core reset (``core_reset``)
``test_mode``                      in   1      static        test enable of the clock gates
``cfg_phase``                      in   1      ``clk_core``  times the changes of ``sq_command_ack``
``doorbell_valid``                 in   1      ``clk_core``  doorbell FIFO not empty
``doorbell_sq``                    in   8      ``clk_core``  SQ of the head doorbell
``doorbell_tail``                  in   16     ``clk_core``  tail of the head doorbell
``doorbell_pop``                   out  1      ``clk_core``  takes the head doorbell
``sq_command_request``             in   1      ``clk_cfg``   SQ command request phase
``sq_command_kind``                in   2      ``clk_cfg``   create, delete or read
``sq_command_sq``                  in   8      ``clk_cfg``   target SQ
``sq_command_base``                in   52     ``clk_cfg``   ring base address bits 63:12
``sq_command_size_minus_one``      in   16     ``clk_cfg``   ring size minus one
``sq_command_weight``              in   8      ``clk_cfg``   fetch weight, 0 taken as 1
``sq_command_host``                in   3      ``clk_cfg``   host of the SQ
``sq_command_ack``                 out  1      ``clk_core``  copies ``sq_command_request`` when the command is
                                                             done
``delete_done``                    out  1      ``clk_core``  a delete leaves the SQ state pipeline, starts its
                                                             purge (``u_purge`` ``delete_start``)
``delete_sq``                      out  8      ``clk_core``  the deleted SQ
``create_done``                    out  1      ``clk_core``  a create leaves the SQ state pipeline (``u_intake``
                                                             ``sq_create``)
``create_sq``                      out  8      ``clk_core``  the created SQ
``sq_status``                      out  32     ``clk_core``  tail [31:16] and head [15:0] from the last read
                                                             command
``sq_select``                      in   8      ``clk_cfg``   SQ whose enable bit is shown
``sq_selected_enable``             out  1      ``clk_core``  enable bit of ``sq_select``
``fused_fetch_valid``              in   1      ``clk_core``  pulse that marks an SQ for a one-SQE fetch
                                                             (``u_fused_holder``
                                                             ``second_half_fetch_valid``)
``fused_fetch_sq``                 in   8      ``clk_core``  SQ of that fetch (``second_half_fetch_sq``)
``free_tags``                      in   10     ``clk_core``  count of FREE tags (``u_context_table``
                                                             ``tags_free``)
``tag_bound``                      in   1      ``clk_core``  a tag is bound in cycle 1 (``u_intake``
                                                             ``sqe_arrived``)
``waiting_first_halves``           in   5      ``clk_core``  first halves waiting (``u_fused_holder``
                                                             ``first_halves_waiting``)
``first_half_entry_free``          in   1      ``clk_core``  a first-half entry is free (``u_fused_holder``
                                                             ``credit_free``)
``fetch_check_sq``                 out  8      ``clk_core``  SQ of the fetch being decided (``u_fused_holder``
                                                             ``credit_query_sq``)
``fetch_check_owned``              in   1      ``clk_core``  that SQ owns a first-half entry
                                                             (``u_fused_holder`` ``credit_owned``)
``fetch_issued``                   out  1      ``clk_core``  pulse in the cycle after a request is loaded
                                                             (``u_fused_holder`` ``fetch_issue``, ``u_purge``
                                                             ``fetch_loaded``)
``reserved_tags``                  out  10     ``clk_core``  tags of issued fetches not yet bound (``u_purge``
                                                             ``sqe_in_flight``)
``dma_fetch_valid``                out  1      ``clk_core``  fetch request valid
``dma_fetch_ready``                in   1      ``clk_core``  fetch request ready
``dma_fetch_addr``                 out  64     ``clk_core``  address of the first SQE
``dma_fetch_count``                out  8      ``clk_core``  number of SQEs
``dma_fetch_sq``                   out  8      ``clk_core``  SQ of the request
``dma_fetch_host``                 out  3      ``clk_core``  host of the SQ
=================================  ===  =====  ============  ==================================================

A fetch of N SQEs goes ahead only when ``free_tags``, less ``reserved_tags``,
less the count of a request whose tags ``reserved_tags`` does not yet hold and
less ``waiting_first_halves``, is at least N. Its SQ must also own a
first-half entry or find one free, and the request register must be empty. A
``fused_fetch_valid`` pulse marks its SQ urgent. Urgent SQs are searched ahead
of all others and fetch one SQE, which needs only more free tags than
reserved ones and may therefore use the tags held back for waiting first
halves. An urgent fetch leaves the search pointer where it is.
``reserved_tags`` rises by the count in the cycle after a request is loaded
and falls by one with each ``tag_bound``.

``sq_command_ack`` changes only at core edges without a ``clk_cfg`` rising
edge, so that a zero-delay simulation never shows the config registers a value
from the same edge.

9.5 Intake
----------

``sqf_intake`` (parameter ``PAIRS`` = ``WAITING_PAIRS``) accepts SQEs and
carries them through cycles 1 to 4 of section 4.2. It binds a tag and a
staging slot in cycle 1, decodes the SQE and writes the context and staging
memories in cycle 2, presents the range to the lock compare in cycle 3 and
decides in cycle 4. Held commands and waiting pairs re-enter at cycle 3 in a
cycle without an SQE in cycle 2 and with 12 free ready-queue entries, held
commands first. A re-entered held command goes to the ready queue with no
second compare, and a pair with a range waits while ``next_ns_held`` is high.
Its ports are listed below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``clk``                            in   1      ``clk_core``  core clock
``rst_n``                          in   1      ``clk_core``  core reset, active low
``test_mode``                      in   1      static        test enable of the clock gates
``dma_sqe_valid``                  in   1      ``clk_core``  SQE valid
``dma_sqe_ready``                  out  1      ``clk_core``  SQE ready, a register
``dma_sqe_data``                   in   512    ``clk_core``  SQE
``dma_sqe_sq``                     in   8      ``clk_core``  SQ of the SQE
``dma_sqe_host``                   in   3      ``clk_core``  host of the SQE
``sqe_arrived``                    out  1      ``clk_core``  an SQE is in cycle 1 (``u_ring_walker``
                                                             ``tag_bound``)
``first_arriving``                 out  1      ``clk_core``  a first half of ``purge_sq`` is in cycle 1
``tag_available``                  in   1      ``clk_core``  a free tag is prefetched
``tag_next``                       in   9      ``clk_core``  tag bound in cycle 1
``tags_ready``                     in   3      ``clk_core``  number of prefetched tags, 0 to 4
``tag_take``                       out  1      ``clk_core``  binds ``tag_next``
``slot_available``                 in   2      ``clk_core``  a free slot is prefetched, one bit per bank
``slot_next_bank0``                in   6      ``clk_core``  prefetched slot of bank 0
``slot_next_bank1``                in   6      ``clk_core``  prefetched slot of bank 1
``slots_free``                     in   8      ``clk_core``  count of free slots
``slot_take``                      out  2      ``clk_core``  takes the prefetched slot of a bank
``read_bank_known``                in   1      ``clk_core``  ``read_bank_next`` is valid
``read_bank_next``                 in   1      ``clk_core``  bank that dispatch reads in the next cycle
``staging_write``                  out  1      ``clk_core``  writes the SQE in cycle 2
``staging_slot``                   out  7      ``clk_core``  slot written
``staging_data``                   out  512    ``clk_core``  SQE written
``context_write``                  out  1      ``clk_core``  writes the context entry in cycle 2
``context_tag``                    out  9      ``clk_core``  tag written
``context_data``                   out  128    ``clk_core``  context entry (section 3.2)
``resv_nsid``                      out  32     ``clk_core``  NSID of the command in cycle 2
``resv_opcode``                    out  8      ``clk_core``  its opcode
``resv_host``                      out  3      ``clk_core``  its host
``resv_conflict``                  in   1      ``clk_core``  reservation conflict
``fence_armed``                    in   1      ``clk_core``  the purge fence is armed
``sq_create``                      in   1      ``clk_core``  clears the fused state of a created SQ
                                                             (``u_ring_walker`` ``create_done``)
``sq_create_sq``                   in   8      ``clk_core``  that SQ
``purge_kind``                     in   2      ``clk_core``  purge kind of the fence (``u_purge`` ``match_kind``)
``purge_sq``                       in   8      ``clk_core``  SQ of an abort or a delete (``u_purge``
                                                             ``match_sq``)
``purge_cid``                      in   16     ``clk_cfg``   CID of an abort
``purge_nsid``                     in   32     ``clk_cfg``   NSID of a namespace reset
``accept_allowed``                 in   1      ``clk_core``  low in cycles whose acceptance would write the
                                                             context in a scan read cycle
``fence_matched``                  out  1      ``clk_core``  the SQE in cycle 2 matches the armed fence
``held_free``                      in   5      ``clk_core``  free held-list entries
``pairs_free``                     in   3      ``clk_core``  free waiting-pair entries
``completion_free``                in   6      ``clk_core``  free completion-queue entries
``ready_free``                     in   6      ``clk_core``  free ready-queue entries
``check_has_range``                out  1      ``clk_core``  the command in cycle 3 carries a range
``check_ns``                       out  5      ``clk_core``  its namespace, NSID minus one
``check_start``                    out  48     ``clk_core``  its first LBA
``check_end``                      out  48     ``clk_core``  its last LBA
``next_has_range``                 out  1      ``clk_core``  the command in cycle 4 carries a range
``next_ns``                        out  5      ``clk_core``  its namespace
``next_start``                     out  48     ``clk_core``  its first LBA
``next_end``                       out  48     ``clk_core``  its last LBA
``blocked``                        in   1      ``clk_core``  the command in cycle 4 overlaps a lock
``lock_free``                      in   1      ``clk_core``  a lock entry is free
``next_ns_held``                   in   1      ``clk_core``  a command of the cycle-4 namespace counts as
                                                             held
``grant_valid``                    out  1      ``clk_core``  grants a lock to the pair in cycle 4
``grant_tag_first``                out  9      ``clk_core``  tag of its first half
``grant_tag_second``               out  9      ``clk_core``  tag of its second half
``grant_slot_first``               out  7      ``clk_core``  slot of its first half
``grant_slot_second``              out  7      ``clk_core``  slot of its second half
``grant_cid_first``                out  16     ``clk_core``  CID of its first half
``grant_cid_second``               out  16     ``clk_core``  CID of its second half
``decided_valid``                  out  1      ``clk_core``  a fetched SQE is in cycle 4
``decided_sq``                     out  8      ``clk_core``  SQ of the command in cycle 4
``first_present``                  in   1      ``clk_core``  a first half of that SQ waits
``first_tag``                      in   9      ``clk_core``  tag of the waiting first half
``first_slot``                     in   7      ``clk_core``  its slot
``first_cid``                      in   16     ``clk_core``  its CID
``first_code``                     in   3      ``clk_core``  its own ending code
``first_ns``                       in   5      ``clk_core``  its namespace, NSID minus one
``first_store``                    out  1      ``clk_core``  stores the first half in cycle 4
``first_store_code``               out  3      ``clk_core``  its own ending code
``first_clear``                    out  1      ``clk_core``  clears the waiting first half of ``decided_sq``
``pair_store``                     out  1      ``clk_core``  stores the pair in cycle 4 as a waiting pair
``pair_rewait``                    out  1      ``clk_core``  the re-entered pair waits again
``pair_release``                   out  1      ``clk_core``  the re-entered pair has its lock and leaves its
                                                             entry
``pair_decided_index``             out  2      ``clk_core``  entry of the re-entered pair in cycle 4
``pair_first_tag``                 out  9      ``clk_core``  tag of the first half of the pair in cycle 4
``pair_first_slot``                out  7      ``clk_core``  its slot
``pair_first_cid``                 out  16     ``clk_core``  its CID
``pair_reentry_valid``             in   1      ``clk_core``  a waiting pair may re-enter
``pair_reentry_index``             in   2      ``clk_core``  its entry
``pair_reentry_sq``                in   8      ``clk_core``  its SQ
``pair_reentry_first_tag``         in   9      ``clk_core``  tag of its first half
``pair_reentry_first_slot``        in   7      ``clk_core``  slot of its first half
``pair_reentry_first_cid``         in   16     ``clk_core``  CID of its first half
``pair_reentry_second_tag``        in   9      ``clk_core``  tag of its second half
``pair_reentry_second_slot``       in   7      ``clk_core``  slot of its second half
``pair_reentry_second_cid``        in   16     ``clk_core``  CID of its second half
``pair_reentry_has_range``         in   1      ``clk_core``  the pair carries a range
``pair_reentry_ns``                in   5      ``clk_core``  its namespace
``pair_reentry_start``             in   48     ``clk_core``  its first LBA
``pair_reentry_end``               in   48     ``clk_core``  its last LBA
``pair_reentry_take``              out  1      ``clk_core``  takes the waiting pair into cycle 3
``held_reentry_valid``             in   1      ``clk_core``  a held command may re-enter
``held_reentry_tag``               in   9      ``clk_core``  its tag
``held_reentry_slot``              in   7      ``clk_core``  its slot
``held_reentry_sq``                in   8      ``clk_core``  its SQ
``held_reentry_ns``                in   5      ``clk_core``  its namespace
``held_reentry_start``             in   48     ``clk_core``  its first LBA
``held_reentry_end``               in   48     ``clk_core``  its last LBA
``held_reentry_take``              out  1      ``clk_core``  takes the held command into cycle 3
``decided_tag``                    out  9      ``clk_core``  tag of the command in cycle 4
``decided_slot``                   out  7      ``clk_core``  its slot
``decided_cid``                    out  16     ``clk_core``  its CID
``decided_ns``                     out  5      ``clk_core``  its namespace
``decided_start``                  out  48     ``clk_core``  its first LBA
``decided_end``                    out  48     ``clk_core``  its last LBA
``decided_has_range``              out  1      ``clk_core``  it carries a range
``decided_read_bank``              out  1      ``clk_core``  bank of its first staging read
``decided_bank_valid``             out  1      ``clk_core``  a command is in cycle 4
``ready_push_first``               out  1      ``clk_core``  pushes an entry to the ready queue
``ready_first_pair``               out  1      ``clk_core``  that entry is the first half of a pair
``ready_first_tag``                out  9      ``clk_core``  tag of that entry
``ready_first_slot``               out  7      ``clk_core``  slot of that entry
``ready_push_second``              out  1      ``clk_core``  pushes the second half of the pair behind it
``held_push``                      out  1      ``clk_core``  pushes the command in cycle 4 to the held list
``end_a_valid``                    out  1      ``clk_core``  the waiting first half ends in the block
``end_a_tag``                      out  9      ``clk_core``  its tag
``end_a_slot``                     out  7      ``clk_core``  its slot
``end_a_cid``                      out  16     ``clk_core``  its CID
``end_a_code``                     out  3      ``clk_core``  its ending code
``end_b_valid``                    out  1      ``clk_core``  the command in cycle 4 ends in the block
``end_b_tag``                      out  9      ``clk_core``  its tag
``end_b_slot``                     out  7      ``clk_core``  its slot
``end_b_cid``                      out  16     ``clk_core``  its CID
``end_b_code``                     out  3      ``clk_core``  its ending code
``drop_main``                      in   1      ``clk_core``  the purge main lane drops a tag
``drop_main_tag``                  in   9      ``clk_core``  that tag (``u_purge`` ``main_tag``)
``drop_partner``                   in   1      ``clk_core``  the purge partner lane drops a tag
``drop_partner_tag``               in   9      ``clk_core``  that tag (``u_purge`` ``partner_tag``)
``bind_valid``                     out  1      ``clk_core``  a tag is bound in cycle 1
``bind_tag``                       out  9      ``clk_core``  that tag
``write_valid``                    out  1      ``clk_core``  a context entry is written in cycle 2
``write_tag``                      out  9      ``clk_core``  its tag
=================================  ===  =====  ============  ==================================================

Ending codes are ``end_code_e`` values of ``sqf_pkg``, which the completion
queue turns into status codes. Lane a always carries the waiting first half
of ``decided_sq`` and lane b the command in cycle 4. ``dma_sqe_ready`` is high
when the held list, the waiting-pair entries, the ready queue, the completion
queue, the staging slots and the prefetched tags have room for every command
in cycles 1 to 4 and for one more, when ``accept_allowed`` is high and when
no re-entry waits for an empty cycle (section 4.2). A command named by
``drop_main`` or ``drop_partner`` leaves the pipeline with neither an ending
nor a push.

9.6 Reservation
---------------

``sqf_reservation`` is combinational. It finds the namespace of the command in
cycle 2 in the reservation registers and decides whether the command's opcode
and host conflict with the reservation (interface description, section 3.3).
The top connects its register inputs to ``ns_type``, ``ns_holder`` and
``ns_registrants`` of the register file. Namespace n, which is NSID n + 1, is
at bits ``[n*3 +: 3]`` of ``resv_type`` and ``resv_holder`` and at bits
``[n*8 +: 8]`` of ``resv_registrants``. Its ports are listed below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``resv_type``                      in   96     ``clk_cfg``   reservation types, 3 bits each
``resv_holder``                    in   96     ``clk_cfg``   holder hosts, 3 bits each
``resv_registrants``               in   256    ``clk_cfg``   registrant masks, ``HOSTS`` bits each
``nsid``                           in   32     ``clk_core``  NSID of the command
``opcode``                         in   8      ``clk_core``  opcode of the command
``host``                           in   3      ``clk_core``  host of the command
``conflict``                       out  1      ``clk_core``  the command conflicts
=================================  ===  =====  ============  ==================================================

9.7 Range locks
---------------

``sqf_range_locks`` (parameter ``LOCKS`` = ``RANGE_LOCKS``) holds the lock
table. In cycle 3 it compares the range of the command against every lock and
against the range in cycle 4, and in cycle 4 it masks the registered results
with the current valid bits. A grant takes the lowest free entry. A lock is
released when both its halves are done, and a half is done at its retire, at
its purge handshake or when a purge lane drops it. Its ports are listed below.

=================================  ===  ===============  ============  ==================================================
Port                               Dir  Width            Clock         Description
=================================  ===  ===============  ============  ==================================================
``clk``                            in   1                ``clk_core``  core clock
``rst_n``                          in   1                ``clk_core``  core reset, active low
``test_mode``                      in   1                static        test enable of the clock gates
``check_has_range``                in   1                ``clk_core``  the command in cycle 3 carries a range
``check_ns``                       in   5                ``clk_core``  its namespace
``check_start``                    in   48               ``clk_core``  its first LBA
``check_end``                      in   48               ``clk_core``  its last LBA
``next_has_range``                 in   1                ``clk_core``  the command in cycle 4 carries a range
``next_ns``                        in   5                ``clk_core``  its namespace
``next_start``                     in   48               ``clk_core``  its first LBA
``next_end``                       in   48               ``clk_core``  its last LBA
``grant_valid``                    in   1                ``clk_core``  grants a lock to the pair in cycle 4 on the
                                                                       range in ``next_``
``grant_tag_first``                in   9                ``clk_core``  tag of its first half
``grant_tag_second``               in   9                ``clk_core``  tag of its second half
``grant_slot_first``               in   7                ``clk_core``  slot of its first half
``grant_slot_second``              in   7                ``clk_core``  slot of its second half
``grant_cid_first``                in   16               ``clk_core``  CID of its first half
``grant_cid_second``               in   16               ``clk_core``  CID of its second half
``blocked``                        out  1                ``clk_core``  the command in cycle 4 overlaps a lock
``block_mask``                     out  ``RANGE_LOCKS``  ``clk_core``  the locks that it overlaps
``lock_free``                      out  1                ``clk_core``  a lock entry is free
``lock_valid``                     out  ``RANGE_LOCKS``  ``clk_core``  valid bits of the locks
``lock_released``                  out  1                ``clk_core``  a lock was released at the last edge
``retire_valid``                   in   1                ``clk_core``  registered retire (``u_dispatch``)
``retire_tag``                     in   9                ``clk_core``  its tag
``purge_handshake_valid``          in   1                ``clk_core``  registered purge handshake (``u_dispatch``)
``purge_handshake_tag``            in   9                ``clk_core``  its tag
``ended_main_valid``               in   1                ``clk_core``  purge main-lane drop (``u_purge``
                                                                       ``drop_main``)
``ended_main_tag``                 in   9                ``clk_core``  its tag (``u_purge`` ``main_tag``)
``ended_partner_valid``            in   1                ``clk_core``  purge partner-lane drop (``u_purge``
                                                                       ``drop_partner``)
``ended_partner_tag``              in   9                ``clk_core``  its tag (``u_purge`` ``partner_tag``)
``partner_query_tag``              in   9                ``clk_core``  tag on the purge main lane (``u_purge``
                                                                       ``main_tag``)
``partner_found``                  out  1                ``clk_core``  a valid lock holds that tag as a half that is
                                                                       not done
``partner_tag``                    out  9                ``clk_core``  tag of the other half
``partner_slot``                   out  7                ``clk_core``  its slot
``partner_cid``                    out  16               ``clk_core``  its CID
``partner_done``                   out  1                ``clk_core``  the other half is done
=================================  ===  ===============  ============  ==================================================

9.8 Fused holder
----------------

``sqf_fused_holder`` (parameters ``HALVES`` = ``FIRST_HALVES`` and ``PAIRS`` =
``WAITING_PAIRS``) keeps the first-half entries and the waiting-pair entries.
A first-half entry is allocated to an SQ by its first fetch and counts the
SQEs of that SQ fetched and not yet decided. The SQ owns it until that count
is zero and no first half of it waits. When a first half waits, none of its
SQEs is in flight and no fetch has been asked for it, the holder asks the
walker for a one-SQE fetch. The top ties ``second_half_fetch_taken`` to
``second_half_fetch_valid``, so the request is a one-cycle pulse. A waiting
pair may re-enter when its wake flag is set and a lock is free, the oldest
such pair first. Every lock release and every departure from the held list
sets the wake flag of every waiting pair, and only the pair's own re-entry
clears it. Its ports are listed
below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``clk``                            in   1      ``clk_core``  core clock
``rst_n``                          in   1      ``clk_core``  core reset, active low
``test_mode``                      in   1      static        test enable of the clock gates
``credit_query_sq``                in   8      ``clk_core``  SQ of the fetch being decided (``u_ring_walker``
                                                             ``fetch_check_sq``)
``credit_owned``                   out  1      ``clk_core``  that SQ owns an entry (``fetch_check_owned``)
``credit_free``                    out  1      ``clk_core``  an entry is free (``first_half_entry_free``)
``fetch_issue``                    in   1      ``clk_core``  a fetch was issued (``u_ring_walker``
                                                             ``fetch_issued``)
``fetch_issue_sq``                 in   8      ``clk_core``  its SQ (``dma_fetch_sq``)
``fetch_issue_count``              in   8      ``clk_core``  its count (``dma_fetch_count``)
``first_halves_waiting``           out  5      ``clk_core``  number of waiting first halves, a register
``watch_sq``                       in   8      ``clk_core``  SQ of the purge (``u_purge`` ``match_sq``)
``watch_first``                    out  1      ``clk_core``  a first half of ``watch_sq`` waits in an entry,
                                                             a register (``u_purge`` ``first_waiting``)
``second_half_fetch_valid``        out  1      ``clk_core``  asks for a one-SQE fetch (``u_ring_walker``
                                                             ``fused_fetch_valid``)
``second_half_fetch_sq``           out  8      ``clk_core``  SQ of that fetch (``fused_fetch_sq``)
``second_half_fetch_taken``        in   1      ``clk_core``  the request is taken
``decided_valid``                  in   1      ``clk_core``  a fetched SQE is in cycle 4
``decided_sq``                     in   8      ``clk_core``  SQ of the command in cycle 4
``first_present``                  out  1      ``clk_core``  a first half of that SQ waits
``first_tag``                      out  9      ``clk_core``  its tag
``first_slot``                     out  7      ``clk_core``  its slot
``first_cid``                      out  16     ``clk_core``  its CID
``first_code``                     out  3      ``clk_core``  its own ending code
``first_ns``                       out  5      ``clk_core``  its namespace, NSID minus one
``first_store``                    in   1      ``clk_core``  stores the first half in cycle 4
``store_tag``                      in   9      ``clk_core``  its tag (``decided_tag``)
``store_slot``                     in   7      ``clk_core``  its slot (``decided_slot``)
``store_cid``                      in   16     ``clk_core``  its CID (``decided_cid``)
``store_code``                     in   3      ``clk_core``  its own ending code (``first_store_code``)
``store_ns``                       in   5      ``clk_core``  its namespace (``decided_ns``)
``first_clear``                    in   1      ``clk_core``  clears the waiting first half of ``decided_sq``
``pair_store``                     in   1      ``clk_core``  stores the pair in cycle 4
``pair_sq``                        in   8      ``clk_core``  its SQ (``decided_sq``)
``pair_first_tag``                 in   9      ``clk_core``  tag of its first half
``pair_first_slot``                in   7      ``clk_core``  slot of its first half
``pair_first_cid``                 in   16     ``clk_core``  CID of its first half
``pair_second_tag``                in   9      ``clk_core``  tag of its second half (``decided_tag``)
``pair_second_slot``               in   7      ``clk_core``  slot of its second half (``decided_slot``)
``pair_second_cid``                in   16     ``clk_core``  CID of its second half (``decided_cid``)
``pair_has_range``                 in   1      ``clk_core``  the pair carries a range (``decided_has_range``)
``pair_ns``                        in   5      ``clk_core``  its namespace (``decided_ns``)
``pair_start``                     in   48     ``clk_core``  its first LBA (``decided_start``)
``pair_end``                       in   48     ``clk_core``  its last LBA (``decided_end``)
``pair_rewait``                    in   1      ``clk_core``  the re-entered pair waits again
``pair_release``                   in   1      ``clk_core``  the re-entered pair leaves its entry
``pair_decided_index``             in   2      ``clk_core``  entry of the re-entered pair
``pairs_free``                     out  3      ``clk_core``  free waiting-pair entries, a register
``lock_released``                  in   1      ``clk_core``  a lock was released
``held_left``                      in   1      ``clk_core``  a command left the held list at the last edge
``lock_free``                      in   1      ``clk_core``  a lock entry is free
``reentry_valid``                  out  1      ``clk_core``  a waiting pair may re-enter
``reentry_index``                  out  2      ``clk_core``  its entry, the oldest eligible one
``reentry_sq``                     out  8      ``clk_core``  its SQ
``reentry_first_tag``              out  9      ``clk_core``  tag of its first half
``reentry_first_slot``             out  7      ``clk_core``  slot of its first half
``reentry_first_cid``              out  16     ``clk_core``  CID of its first half
``reentry_second_tag``             out  9      ``clk_core``  tag of its second half
``reentry_second_slot``            out  7      ``clk_core``  slot of its second half
``reentry_second_cid``             out  16     ``clk_core``  CID of its second half
``reentry_has_range``              out  1      ``clk_core``  the pair carries a range
``reentry_ns``                     out  5      ``clk_core``  its namespace
``reentry_start``                  out  48     ``clk_core``  its first LBA
``reentry_end``                    out  48     ``clk_core``  its last LBA
``reentry_take``                   in   1      ``clk_core``  the pair enters cycle 3 (``u_intake``
                                                             ``pair_reentry_take``)
``drop_main_valid``                in   1      ``clk_core``  purge main-lane drop (``u_purge`` ``drop_main``)
``drop_main_slot``                 in   7      ``clk_core``  its slot (``u_purge`` ``main_slot``)
``drop_partner_valid``             in   1      ``clk_core``  purge partner-lane drop (``u_purge``
                                                             ``drop_partner``)
``drop_partner_slot``              in   7      ``clk_core``  its slot (``u_purge`` ``partner_slot``)
``partner_query_tag``              in   9      ``clk_core``  tag on the purge main lane (``u_purge``
                                                             ``main_tag``)
``partner_found``                  out  1      ``clk_core``  a waiting pair holds that tag
``partner_tag``                    out  9      ``clk_core``  tag of the other half
``partner_slot``                   out  7      ``clk_core``  its slot
``partner_cid``                    out  16     ``clk_core``  its CID
=================================  ===  =====  ============  ==================================================

A drop on either lane clears a waiting first half or a waiting pair whose slot
it names. The partner lookup covers the waiting pairs only, because a waiting
first half has no partner yet.

9.9 Context table
-----------------

``sqf_context_table`` holds the context entries in ``u_bank0_lo``,
``u_bank0_hi``, ``u_bank1_lo`` and ``u_bank1_hi``, the tag-state array and the
free tags. A free tag is prefetched into one register for each quarter of the
tags, and ``tag_next`` is the tag of the lowest quarter that holds one. Every
state change comes from a register. The array holds FREE, STAGED, BACKEND,
PURGE_PENDING and ENDED. The lane states add DISPATCHING and DISPATCH_PURGE
from dispatch, and ENDED for endings still on their way to the array. Its
ports are listed below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``clk``                            in   1      ``clk_core``  core clock
``rst_n``                          in   1      ``clk_core``  core reset, active low
``test_mode``                      in   1      static        test enable of the clock gates
``context_write``                  in   1      ``clk_core``  writes a context entry
``context_tag``                    in   9      ``clk_core``  its tag
``context_data``                   in   128    ``clk_core``  the entry
``scan_read``                      in   1      ``clk_core``  reads one address of both banks
``scan_address``                   in   8      ``clk_core``  that address
``context_bank0``                  out  128    ``clk_core``  entry read from bank 0, one cycle after the read
``context_bank1``                  out  128    ``clk_core``  entry read from bank 1, one cycle after the read
``tag_available``                  out  1      ``clk_core``  a free tag is prefetched
``tag_next``                       out  9      ``clk_core``  the tag bound at the next ``tag_take``
``tags_ready``                     out  3      ``clk_core``  number of prefetched tags
``tag_take``                       in   1      ``clk_core``  binds ``tag_next``
``tags_free``                      out  10     ``clk_core``  count of FREE tags, a register
``ended_a_valid``                  in   1      ``clk_core``  lane a intake ending (``u_completion``)
``ended_a_tag``                    in   9      ``clk_core``  its tag
``ended_b_valid``                  in   1      ``clk_core``  lane b intake ending (``u_completion``)
``ended_b_tag``                    in   9      ``clk_core``  its tag
``handshake_valid``                in   1      ``clk_core``  registered command handshake (``u_dispatch``)
``handshake_tag``                  in   9      ``clk_core``  its tag
``handshake_purge``                in   1      ``clk_core``  that tag is DISPATCH_PURGE
``retire_valid``                   in   1      ``clk_core``  registered retire (``u_dispatch``)
``retire_tag``                     in   9      ``clk_core``  its tag
``completion_handshake_valid``     in   1      ``clk_core``  registered completion handshake
                                                             (``u_completion`` ``handshake_valid``)
``completion_handshake_tag``       in   9      ``clk_core``  its tag (``handshake_tag``)
``purge_handshake_valid``          in   1      ``clk_core``  registered purge handshake (``u_dispatch``)
``purge_handshake_tag``            in   9      ``clk_core``  its tag
``offer_busy``                     in   1      ``clk_core``  a purge request is offered (``be_purge_valid``)
``offer_tag``                      in   9      ``clk_core``  its tag (``be_purge_tag``)
``skid_valid``                     in   1      ``clk_core``  a command is in the dispatch skid entry, for the
                                                             assertions
``skid_tag``                       in   9      ``clk_core``  its tag
``purge_main_valid``               in   1      ``clk_core``  a tag is on the purge main lane (``u_purge``
                                                             ``main_valid``)
``purge_main_tag``                 in   9      ``clk_core``  that tag (``u_purge`` ``main_tag``)
``main_dispatching``               in   1      ``clk_core``  that tag is DISPATCHING (``u_dispatch``)
``main_dispatch_purge``            in   1      ``clk_core``  that tag is DISPATCH_PURGE (``u_dispatch``)
``purge_partner_valid``            in   1      ``clk_core``  a tag is on the purge partner lane (``u_purge``
                                                             ``partner_valid``)
``purge_partner_tag``              in   9      ``clk_core``  that tag (``u_purge`` ``partner_tag``)
``partner_dispatching``            in   1      ``clk_core``  that tag is DISPATCHING (``u_dispatch``)
``partner_dispatch_purge``         in   1      ``clk_core``  that tag is DISPATCH_PURGE (``u_dispatch``)
``main_state``                     out  3      ``clk_core``  ``tag_state_e`` state of the main-lane tag
``partner_state``                  out  3      ``clk_core``  ``tag_state_e`` state of the partner-lane tag
``purge_pending``                  out  512    ``clk_core``  PURGE_PENDING tags not offered, one bit per tag
=================================  ===  =====  ============  ==================================================

A valid lane whose tag is STAGED moves it to ENDED, and one whose tag is
BACKEND moves it to PURGE_PENDING. A retire frees a BACKEND or PURGE_PENDING
tag unless the tag is offered on ``be_purge_`` or its purge handshake is
registered in that cycle.

9.10 Staging
------------

``sqf_staging`` holds the SQE payloads in ``u_bank0_lo``, ``u_bank0_hi``,
``u_bank1_lo`` and ``u_bank1_hi`` and prefetches one free slot in each bank.
A slot is freed when dispatch reads it, when its command ends in the block or
when a purge lane drops it. Its ports are listed below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``clk``                            in   1      ``clk_core``  core clock
``rst_n``                          in   1      ``clk_core``  core reset, active low
``write_valid``                    in   1      ``clk_core``  writes an SQE (``u_intake`` ``staging_write``)
``write_slot``                     in   7      ``clk_core``  its slot (``staging_slot``)
``write_data``                     in   512    ``clk_core``  the SQE (``staging_data``)
``read_valid``                     in   1      ``clk_core``  reads a slot and frees it (``u_dispatch``)
``read_slot``                      in   7      ``clk_core``  that slot
``data_bank``                      in   1      ``clk_core``  bank whose read data is selected
``read_data``                      out  512    ``clk_core``  SQE read, after the bank multiplexer
``slot_available``                 out  2      ``clk_core``  a free slot is prefetched, one bit per bank
``slot_next_bank0``                out  6      ``clk_core``  prefetched slot of bank 0
``slot_next_bank1``                out  6      ``clk_core``  prefetched slot of bank 1
``slots_free``                     out  8      ``clk_core``  count of free slots, a register
``slot_take``                      in   2      ``clk_core``  takes the prefetched slot of a bank
``end_a_valid``                    in   1      ``clk_core``  lane a intake ending (``u_intake``)
``end_a_slot``                     in   7      ``clk_core``  its slot
``end_b_valid``                    in   1      ``clk_core``  lane b intake ending (``u_intake``)
``end_b_slot``                     in   7      ``clk_core``  its slot
``drop_main``                      in   1      ``clk_core``  purge main-lane drop (``u_purge``)
``drop_main_slot``                 in   7      ``clk_core``  its slot (``u_purge`` ``main_slot``)
``drop_partner``                   in   1      ``clk_core``  purge partner-lane drop (``u_purge``)
``drop_partner_slot``              in   7      ``clk_core``  its slot (``u_purge`` ``partner_slot``)
=================================  ===  =====  ============  ==================================================

A write and a read in the same bank in one cycle are not allowed.

9.11 Purge
----------

``sqf_purge`` runs the fence and the context scan of section 4.5. A match in
bank 0 reaches the main lane two cycles after its read, and a match in bank 1
one cycle later. One cycle after the main lane, a partner lane carries the
other half of a pair, found in the lock table or in the holder. A lane drops
its tag when the tag is STAGED, and the context table and dispatch act on the
other states. A read is issued only while ``completion_free`` is at least 18.
An abort keeps its fence armed while a first half of its SQ waits in the
block and the named command has not been found (section 4.5). Its ports are
listed below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``clk``                            in   1      ``clk_core``  core clock
``rst_n``                          in   1      ``clk_core``  core reset, active low
``cfg_phase``                      in   1      ``clk_core``  times the changes of the status outputs
``purge_toggle``                   in   1      ``clk_cfg``   purge request phase (``u_config``
                                                             ``purge_request``)
``purge_kind``                     in   2      ``clk_cfg``   ``PURGE_ABORT`` or ``PURGE_NS_RESET``, taken at
                                                             the start
``purge_sq``                       in   8      ``clk_cfg``   SQ of an abort, taken at the start
``purge_cid``                      in   16     ``clk_cfg``   CID of an abort
``purge_nsid``                     in   32     ``clk_cfg``   NSID of a namespace reset
``purge_seen_toggle``              out  1      ``clk_core``  copies ``purge_toggle`` at T0 (``u_config``
                                                             ``purge_ack``)
``status_busy``                    out  1      ``clk_core``  purge busy (``purge_busy``)
``status_scan_done``               out  1      ``clk_core``  every context entry has been read
                                                             (``purge_scan_done``)
``status_done``                    out  1      ``clk_core``  purge done (``purge_done``)
``status_kind``                    out  2      ``clk_core``  kind of the last purge started
                                                             (``purge_status_kind``)
``delete_start``                   in   1      ``clk_core``  starts the purge of a deleted SQ (``u_ring_walker``
                                                             ``delete_done``)
``delete_sq``                      in   8      ``clk_core``  the deleted SQ
``sqe_in_flight``                  in   10     ``clk_core``  tags of issued fetches not yet bound
                                                             (``u_ring_walker`` ``reserved_tags``)
``fetch_loaded``                   in   1      ``clk_core``  a request was loaded in the cycle before
                                                             (``fetch_issued``)
``fetch_valid``                    in   1      ``clk_core``  ``dma_fetch_valid``
``fetch_ready``                    in   1      ``clk_core``  ``dma_fetch_ready``
``fetch_count``                    in   8      ``clk_core``  ``dma_fetch_count``
``fence_armed``                    out  1      ``clk_core``  the fence is armed
``match_kind``                     out  2      ``clk_core``  kind of the purge in progress, 3 for a delete
``match_sq``                       out  8      ``clk_core``  its SQ
``dispatch_purge_busy``            in   1      ``clk_core``  a DISPATCH_PURGE tag is in the dispatch unit
                                                             (``u_dispatch``)
``completion_holds_sq``            in   1      ``clk_core``  a completion of ``match_sq`` is in the block
                                                             (``u_completion`` ``holds_watch_sq``)
``accept_allowed``                 out  1      ``clk_core``  low in cycles whose acceptance would write the
                                                             context in a scan read cycle
``bind_valid``                     in   1      ``clk_core``  a tag is bound in cycle 1 (``u_intake``)
``bind_tag``                       in   9      ``clk_core``  that tag
``write_valid``                    in   1      ``clk_core``  a context entry is written in cycle 2
                                                             (``u_intake``)
``write_tag``                      in   9      ``clk_core``  its tag
``fence_matched``                  in   1      ``clk_core``  the SQE in cycle 2 matches the fence (``u_intake``)
``first_arriving``                 in   1      ``clk_core``  a first half of ``match_sq`` is in cycle 1
                                                             (``u_intake``)
``first_waiting``                  in   1      ``clk_core``  a first half of ``match_sq`` waits
                                                             (``u_fused_holder`` ``watch_first``)
``scan_read``                      out  1      ``clk_core``  reads one address of both context banks
``scan_address``                   out  8      ``clk_core``  that address
``context_bank0``                  in   128    ``clk_core``  entry read from bank 0
``context_bank1``                  in   128    ``clk_core``  entry read from bank 1
``completion_free``                in   6      ``clk_core``  free completion-queue entries
``main_valid``                     out  1      ``clk_core``  a matched tag is on the main lane
``main_tag``                       out  9      ``clk_core``  that tag
``main_slot``                      out  7      ``clk_core``  its slot
``main_state``                     in   3      ``clk_core``  its state (``u_context_table``)
``drop_main``                      out  1      ``clk_core``  the main-lane tag is STAGED and is dropped
``lock_partner_found``             in   1      ``clk_core``  the lock table holds the other half
``lock_partner_tag``               in   9      ``clk_core``  its tag
``lock_partner_slot``              in   7      ``clk_core``  its slot
``lock_partner_cid``               in   16     ``clk_core``  its CID
``lock_partner_done``              in   1      ``clk_core``  it is done
``holder_partner_found``           in   1      ``clk_core``  a waiting pair holds the other half
``holder_partner_tag``             in   9      ``clk_core``  its tag
``holder_partner_slot``            in   7      ``clk_core``  its slot
``holder_partner_cid``             in   16     ``clk_core``  its CID
``partner_valid``                  out  1      ``clk_core``  a tag is on the partner lane
``partner_tag``                    out  9      ``clk_core``  that tag
``partner_slot``                   out  7      ``clk_core``  its slot
``partner_state``                  in   3      ``clk_core``  its state (``u_context_table``)
``drop_partner``                   out  1      ``clk_core``  the partner-lane tag is STAGED and is dropped
``cpl_main_valid``                 out  1      ``clk_core``  completion of the main-lane drop
``cpl_main_sq``                    out  8      ``clk_core``  its SQ
``cpl_main_cid``                   out  16     ``clk_core``  its CID
``cpl_main_code``                  out  3      ``clk_core``  its ending, 0x07 or for a delete 0x08
``cpl_partner_valid``              out  1      ``clk_core``  completion of the partner-lane drop, status 0x09
``cpl_partner_sq``                 out  8      ``clk_core``  its SQ
``cpl_partner_cid``                out  16     ``clk_core``  its CID
=================================  ===  =====  ============  ==================================================

A tag that is bound or written between its read and its lane holds a new
command, and its match is discarded. The status outputs change only at core
edges without a ``clk_cfg`` rising edge, except that ``status_busy`` is set at
T0.

9.12 Dispatch
-------------

``sqf_dispatch`` (parameters ``LOCKS`` = ``RANGE_LOCKS`` and ``HELD`` =
``HELD_ENTRIES``) holds the ready queue of ``READY_DEPTH`` entries and the held
list, reads staging and drives the back-end ports. It offers the purge
requests of PURGE_PENDING tags in scan order, address first and bank second. A
match on a BACKEND tag goes straight to the offer register when no other tag
is pending. Command, retire and purge handshakes are registered and reach the
other units one cycle after the port. The held list offers its oldest
eligible entry for re-entry, and registers the namespace check of the pair in
cycle 3 and the departures. Its mask bits fall with their locks (section
4.2).

The output register has one skid entry behind it (SQE, tag, SQ and a
DISPATCH_PURGE flag). The staging read moves on whenever the skid entry is
empty, straight into the output register when that is free, otherwise into
the skid entry. The output register takes the skid entry first. Only the
output register, the skid entry and their flags see ``be_cmd_ready``, and the
selection and the staging read see registers alone. A command in the skid
entry is DISPATCHING, and a purge lane that names it sets its flag, which
moves with it into the output register. Its ports are listed below.

=================================  ===  ===============  ============  ==================================================
Port                               Dir  Width            Clock         Description
=================================  ===  ===============  ============  ==================================================
``clk``                            in   1                ``clk_core``  core clock
``rst_n``                          in   1                ``clk_core``  core reset, active low
``test_mode``                      in   1                static        test enable of the clock gates
``be_cmd_valid``                   out  1                ``clk_core``  command valid
``be_cmd_ready``                   in   1                ``clk_core``  command ready
``be_cmd_data``                    out  512              ``clk_core``  SQE
``be_cmd_tag``                     out  9                ``clk_core``  tag of the command
``be_cmd_sq``                      out  8                ``clk_core``  SQ of the command
``be_retire_valid``                in   1                ``clk_core``  retire valid
``be_retire_ready``                out  1                ``clk_core``  retire ready, ``rst_n`` itself
``be_retire_tag``                  in   9                ``clk_core``  tag retired
``be_purge_valid``                 out  1                ``clk_core``  purge request valid
``be_purge_ready``                 in   1                ``clk_core``  purge request ready
``be_purge_tag``                   out  9                ``clk_core``  tag to purge
``ready_push_first``               in   1                ``clk_core``  pushes an entry to the ready queue
``ready_first_pair``               in   1                ``clk_core``  that entry is the first half of a pair
``ready_first_tag``                in   9                ``clk_core``  tag of that entry
``ready_first_slot``               in   7                ``clk_core``  slot of that entry
``ready_push_second``              in   1                ``clk_core``  pushes the second half behind it
``held_push``                      in   1                ``clk_core``  pushes the command in cycle 4 to the held list
``decided_tag``                    in   9                ``clk_core``  tag of the command in cycle 4
``decided_slot``                   in   7                ``clk_core``  its slot
``decided_sq``                     in   8                ``clk_core``  its SQ
``decided_ns``                     in   5                ``clk_core``  its namespace
``decided_start``                  in   48               ``clk_core``  its first LBA
``decided_end``                    in   48               ``clk_core``  its last LBA
``block_mask``                     in   ``RANGE_LOCKS``  ``clk_core``  the locks that it overlaps
``decided_bank_valid``             in   1                ``clk_core``  a command is in cycle 4
``decided_read_bank``              in   1                ``clk_core``  bank of its first staging read
``ready_free``                     out  6                ``clk_core``  free ready-queue entries, a register
``lock_valid``                     in   ``RANGE_LOCKS``  ``clk_core``  valid bits of the locks
``held_reentry_valid``             out  1                ``clk_core``  a held command may re-enter
``held_reentry_tag``               out  9                ``clk_core``  its tag
``held_reentry_slot``              out  7                ``clk_core``  its slot
``held_reentry_sq``                out  8                ``clk_core``  its SQ
``held_reentry_ns``                out  5                ``clk_core``  its namespace
``held_reentry_start``             out  48               ``clk_core``  its first LBA
``held_reentry_end``               out  48               ``clk_core``  its last LBA
``held_reentry_take``              in   1                ``clk_core``  the held command enters cycle 3
``held_free``                      out  5                ``clk_core``  free held-list entries, a register
``check_ns``                       in   5                ``clk_core``  namespace of the command in cycle 3
                                                                       (``u_intake``)
``next_ns_held``                   out  1                ``clk_core``  a command of that namespace is held or pushed
                                                                       to the held list, a register
``held_left``                      out  1                ``clk_core``  a command left the held list at the last
                                                                       edge, a register
``staging_write``                  in   1                ``clk_core``  intake writes staging in this cycle
``staging_write_slot``             in   7                ``clk_core``  the slot written (``staging_slot``)
``read_valid``                     out  1                ``clk_core``  reads the head's slot
``read_slot``                      out  7                ``clk_core``  that slot
``data_bank``                      out  1                ``clk_core``  bank of the read in the staging read stage
``read_data``                      in   512              ``clk_core``  SQE read
``read_bank_known``                out  1                ``clk_core``  ``read_bank_next`` is valid
``read_bank_next``                 out  1                ``clk_core``  bank read in the next cycle
``purge_main_valid``               in   1                ``clk_core``  a tag is on the purge main lane
``purge_main_tag``                 in   9                ``clk_core``  that tag
``purge_main_state``               in   3                ``clk_core``  its state (``u_context_table``
                                                                       ``main_state``)
``drop_main``                      in   1                ``clk_core``  purge main-lane drop
``drop_main_slot``                 in   7                ``clk_core``  its slot (``u_purge`` ``main_slot``)
``purge_partner_valid``            in   1                ``clk_core``  a tag is on the purge partner lane
``purge_partner_tag``              in   9                ``clk_core``  that tag
``purge_partner_state``            in   3                ``clk_core``  its state (``u_context_table``
                                                                       ``partner_state``)
``drop_partner``                   in   1                ``clk_core``  purge partner-lane drop
``drop_partner_slot``              in   7                ``clk_core``  its slot (``u_purge`` ``partner_slot``)
``purge_pending``                  in   512              ``clk_core``  PURGE_PENDING tags not offered
``dispatch_purge_busy``            out  1                ``clk_core``  a DISPATCH_PURGE tag is held (``u_purge``)
``main_dispatching``               out  1                ``clk_core``  the main-lane tag is DISPATCHING
``main_dispatch_purge``            out  1                ``clk_core``  the main-lane tag is DISPATCH_PURGE
``partner_dispatching``            out  1                ``clk_core``  the partner-lane tag is DISPATCHING
``partner_dispatch_purge``         out  1                ``clk_core``  the partner-lane tag is DISPATCH_PURGE
``skid_valid``                     out  1                ``clk_core``  a command is in the skid entry
``skid_tag``                       out  9                ``clk_core``  its tag
``handshake_valid``                out  1                ``clk_core``  registered command handshake
``handshake_tag``                  out  9                ``clk_core``  its tag
``handshake_purge``                out  1                ``clk_core``  that tag is DISPATCH_PURGE
``purge_handshake_valid``          out  1                ``clk_core``  registered purge handshake
``purge_handshake_tag``            out  9                ``clk_core``  its tag
``retire_valid``                   out  1                ``clk_core``  registered retire
``retire_tag``                     out  9                ``clk_core``  its tag
=================================  ===  ===============  ============  ==================================================

The head of the ready queue is not selected while a purge lane names it or,
for a pair, its second half, and not while intake writes staging in the bank
of its slot. A held command re-enters when none of the locks in its mask is
valid, oldest first. A retire on the port, or a registered retire, of the
candidate tag keeps its purge request from being offered.

9.13 Completion
---------------

``sqf_completion`` (parameter ``DEPTH`` = ``CPL_DEPTH``) queues the
completions of commands that end in the block and drives ``cpl_``. Up to four
lanes enter in one cycle, in the order partner drop, main drop, lane a and
lane b. Intake endings wait one cycle in a staging register, and purge drops
enter at once, so that a drop shows ``cpl_valid`` two cycles after its match.
The output register has one skid entry behind it. The queue hands its head,
or the first lane when it is empty, to the output stage whenever the skid
entry is empty, and the entry goes to the skid when the output register is
not free. Only the output stage sees ``cpl_ready``. The tag is freed at the
port handshake of the output register. Its ports are listed below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``clk``                            in   1      ``clk_core``  core clock
``rst_n``                          in   1      ``clk_core``  core reset, active low
``test_mode``                      in   1      static        test enable of the clock gates
``partner_valid``                  in   1      ``clk_core``  partner-lane drop, status 0x09 (``u_purge``
                                                             ``cpl_partner_valid``)
``partner_tag``                    in   9      ``clk_core``  its tag (``u_purge`` ``partner_tag``)
``partner_sq``                     in   8      ``clk_core``  its SQ (``cpl_partner_sq``)
``partner_cid``                    in   16     ``clk_core``  its CID (``cpl_partner_cid``)
``main_valid``                     in   1      ``clk_core``  main-lane drop (``u_purge`` ``cpl_main_valid``)
``main_tag``                       in   9      ``clk_core``  its tag (``u_purge`` ``main_tag``)
``main_sq``                        in   8      ``clk_core``  its SQ (``cpl_main_sq``)
``main_cid``                       in   16     ``clk_core``  its CID (``cpl_main_cid``)
``main_code``                      in   3      ``clk_core``  its ending (``cpl_main_code``)
``watch_sq``                       in   8      ``clk_core``  SQ of the purge in progress (``u_purge``
                                                             ``match_sq``)
``holds_watch_sq``                 out  1      ``clk_core``  a completion of that SQ is queued, staged, in the
                                                             skid entry or on ``cpl_``
``end_a_valid``                    in   1      ``clk_core``  lane a intake ending (``u_intake``)
``end_a_tag``                      in   9      ``clk_core``  its tag
``end_a_cid``                      in   16     ``clk_core``  its CID
``end_a_code``                     in   3      ``clk_core``  its ending code
``end_b_valid``                    in   1      ``clk_core``  lane b intake ending (``u_intake``)
``end_b_tag``                      in   9      ``clk_core``  its tag
``end_b_cid``                      in   16     ``clk_core``  its CID
``end_b_code``                     in   3      ``clk_core``  its ending code
``end_sq``                         in   8      ``clk_core``  SQ of both endings (``decided_sq``)
``cpl_valid``                      out  1      ``clk_core``  completion valid
``cpl_ready``                      in   1      ``clk_core``  completion ready
``cpl_sq``                         out  8      ``clk_core``  SQ of the command
``cpl_cid``                        out  16     ``clk_core``  CID of the command
``cpl_status``                     out  8      ``clk_core``  status code
``handshake_valid``                out  1      ``clk_core``  registered ``cpl_`` handshake (``u_context_table``
                                                             ``completion_handshake_valid``)
``handshake_tag``                  out  9      ``clk_core``  its tag (``completion_handshake_tag``)
``completion_free``                out  6      ``clk_core``  free entries less the intake endings of this
                                                             cycle, a register
``ended_a_valid``                  out  1      ``clk_core``  lane a intake ending, one cycle after cycle 4
``ended_a_tag``                    out  9      ``clk_core``  its tag
``ended_b_valid``                  out  1      ``clk_core``  lane b intake ending, one cycle after cycle 4
``ended_b_tag``                    out  9      ``clk_core``  its tag
=================================  ===  =====  ============  ==================================================

9.14 Wrappers
-------------

Macros and kit cells are instantiated only through the wrappers below, and
every synchronizer is an instance of ``sqf_sync2``.

``sqf_sram_256x64`` holds one ``fakeram_256x64`` as ``u_ram``. Its ports are
listed below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``clk``                            in   1      ``clk``       macro clock
``enable``                         in   1      ``clk``       access enable (``ce_in``)
``write``                          in   1      ``clk``       write, else read (``we_in``)
``address``                        in   8      ``clk``       word address (``addr_in``)
``write_data``                     in   64     ``clk``       write data (``wd_in``)
``read_data``                      out  64     ``clk``       read data (``rd_out``)
=================================  ===  =====  ============  ==================================================

``sqf_sram_64x256`` holds one ``fakeram7_64x256`` as ``u_ram``. Its ports are
listed below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``clk``                            in   1      ``clk``       macro clock
``enable``                         in   1      ``clk``       access enable (``ce_in``)
``write``                          in   1      ``clk``       write, else read (``we_in``)
``address``                        in   6      ``clk``       word address (``addr_in``)
``write_data``                     in   256    ``clk``       write data (``wd_in``)
``read_data``                      out  256    ``clk``       read data (``rd_out``)
=================================  ===  =====  ============  ==================================================

A read returns its word in the cycle after the address. ``read_data`` holds
the word read at the last edge with ``enable`` high and ``write`` low, through
idle cycles and writes.

``sqf_clock_gate`` holds one ``ICGx2_ASAP7_75t_R`` as ``u_cell``, with
``CLK``, ``ENA``, ``SE`` and ``GCLK`` on its four ports. Its ports are listed
below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``clk``                            in   1      ``clk``       clock in
``enable``                         in   1      ``clk``       functional enable
``test_enable``                    in   1      static        test enable, tied to ``test_mode`` in every unit
``clk_gated``                      out  1      ``clk``       gated clock
=================================  ===  =====  ============  ==================================================

``sqf_clock_buffer`` holds one ``BUFx4_ASAP7_75t_R`` as ``u_cell``. It is used
only for the divider output (``u_clocks/u_cfg_clock_buf``), where ``clk_cfg``
is defined. Its ports are listed below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``clk_in``                         in   1      ``clk_in``    clock in (``A``)
``clk_out``                        out  1      ``clk_in``    buffered clock (``Y``)
=================================  ===  =====  ============  ==================================================

``sqf_clock_mux`` is built from ``INVx1_ASAP7_75t_R`` as
``u_select_inverter`` and ``AO22x2_ASAP7_75t_R`` as ``u_cell``, because the
kit has no multiplexer cell. The AND-OR gate is free of glitches here only
because ``select`` is a mode pin that never changes while either clock runs.
Its ports are listed below.

=================================  ===  =====  ============  ==================================================
Port                               Dir  Width  Clock         Description
=================================  ===  =====  ============  ==================================================
``clk_in0``                        in   1      ``clk_in0``   clock passed while ``select`` is low
``clk_in1``                        in   1      ``clk_in1``   clock passed while ``select`` is high
``select``                         in   1      static        selects ``clk_in1``
``clk_out``                        out  1      selected      selected clock (``u_cell`` ``Y``)
=================================  ===  =====  ============  ==================================================

``sqf_sync2`` (parameter ``WIDTH``, 1 by default) is two registers,
``first_stage`` and ``q``, without reset and without kit cells. Its ports are
listed below.

=================================  ===  =========  ============  ==================================================
Port                               Dir  Width      Clock         Description
=================================  ===  =========  ============  ==================================================
``clk``                            in   1          ``clk``       destination clock
``d``                              in   ``WIDTH``  asynchronous  signal from another domain
``q``                              out  ``WIDTH``  ``clk``       synchronized signal
=================================  ===  =========  ============  ==================================================

10. Speed Grades
================

10.1 Clocks and budgets
-----------------------

Release 2.0 is one layout signed off in two speed grades. The 1 GHz grade is
the one that the layout is built for, and the 900 MHz grade is that of
releases 1.x. Only the core clock, the clock divided from it, the bound of
the crossings and the block's share of the IR drop differ, as listed below.
The outside delays stay the same in picoseconds, because the top's own
registers and wires set them.

==========================================  ===================  ===================
Item                                        900 MHz grade        1 GHz grade
==========================================  ===================  ===================
``clk_core`` at SS, 0.63 V, 100 C           1.111 ns             1.000 ns
``clk_cfg``, core divided by two            2.222 ns             2.000 ns
``clk_db``, asynchronous                    2.0 ns               2.0 ns
Bound of the Gray pointers and resets       1.111 ns             1.000 ns
Host DMA, back end, doorbell, AXI delays    445, 555, 900, 890   the same, in ps
                                            ps
Uncertainty setup and hold, OCV             33 and 8 ps, 5%      the same
Skew, core insertion, config insertion      80, 350, 420 ps      the same
Test modes                                  10 ns, 4.0 ns        the same
Static IR drop of the block per rail        2%                   1.0%
==========================================  ===================  ===================

The constraints take the core period from the Tcl variable
``sqf_core_period``, 1000 ps unless ``constraints/grade_900mhz.sdc`` is read
first and sets 1111 ps. The 900 MHz configuration reads that file ahead of
each mode's constraints and changes nothing else. A back-end input leaves
1000 - 555 - 33 = 412 ps from the port to its register at 1 GHz, against 523
ps at 900 MHz, and a host-DMA input 522 ps.

10.2 Port cycles and output stages
----------------------------------

No transfer at any port moves by a cycle between the grades or from release
1.2. The reference model of release 1.2 holds unchanged: an accepted SQE is
offered in cycle 7, the context read with its bank multiplexer takes one
cycle, the fuse and abort interlock two, the purge scan ends in 522 cycles,
and the rates are one SQE per cycle in a burst and one per two cycles in a
purge.

``be_cmd_`` and ``cpl_`` each have one skid entry behind their output
register (sections 9.12 and 9.13), so that ``be_cmd_ready`` and ``cpl_ready``
drive only the output stage and the logic behind it sees registered state.
The entries hold the sizes below. A command in the skid entry stays
DISPATCHING, a purge that matches it marks it DISPATCH_PURGE, and a
completion there counts for its SQ. Data passes straight into the output
register when the port is ready, so the entry adds no cycle.

==============  ===================================================  =======
Entry           Contents                                             Bits
==============  ===================================================  =======
``be_cmd_``     SQE 512, tag 9, SQ 8, DISPATCH_PURGE flag, valid     531
``cpl_``        SQ 8, CID 16, status 8, tag 9, valid                 42
==============  ===================================================  =======

Every other path of the 1 GHz timing report was met by logic depth,
precomputation and cell choice, and no pipeline stage was added.

10.3 AXI ready and valid copies
-------------------------------

``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
``axi_rvalid`` are ``clk_core`` registers, so that the config reset can clear
them while ``clk_cfg`` is parked. Each loads only on the core edges on which
``clk_cfg`` rises (``cfg_phase`` high in the cycle before), and then takes the
value that its config register takes at the same edge. The outputs therefore
change with the config registers and hold for a whole ``clk_cfg`` period. The
paths from ``clk_cfg`` into the copies and from the copies to the outputs have
two core cycles and are multicycle exceptions of the func constraints. An RTL
assertion, checked in every bench run, stops the run if an output changes on
any other core edge outside reset and the test modes.

10.4 Utilization
----------------

The outline is that of release 1.2, so the utilization is a result. It is
counted as standard cells and macros over the core of 237.06 x 158.22 um
(37,508 um2) after scan flops are swapped in, and is derived below from the
synthesis of each RTL at 1.0 ns. The floorplan check holds the release 2.0
figure within half a point at the floorplan, and within 15 points above it
once the cells are placed and repaired.

The figures below are those of the floorplan check at the floorplan stage.

==========================================  ==========  ===========  ===========
RTL                                         Cells       Cell area    Utilization
==========================================  ==========  ===========  ===========
Release 1.2 at 1.0 ns (run r21)             71,585      10,135 um2   54.8%
With the skid entries and AXI copies        73,611      10,430 um2   55.6%
Release 2.0, with the timing changes        77,193      10,730 um2   56.4%
==========================================  ==========  ===========  ===========

The macros add 10,438 um2. The skid entries add 568 registers and a clock
gate, 295 um2, and the shallower logic of section 10.2 another 300 um2. The
floorplan check holds 56.4%, the figure of release 2.0.

10.5 Supply
-----------

The block's share of the 2% static drop is 1.0% per rail in the 1 GHz grade,
because the top's own drop rises with the faster bin's current too. The M9
supply pins keep their nets, positions, width and pitch (1.6 um at 21.6 um,
VDD and VSS alternating). M8 runs at 10.8 um, half the pitch of M9, and M1
to M7 are those of release 1.2. M8 carries supply alone, so the denser M8
costs no signal track. The sign-off counts each SRAM's power twice (its
Liberty view's internal power and the 2.0 or 3.0 mW of this specification),
so the drop it reports is conservative.

11. Power Recovery of Release 2.1
=================================

Release 2.1 lowers the power of the block's own cells without changing the
function, the outline, the pins or any latency. The figure is the sum of the
sign-off's sequential, combinational and clock network power on the
workload at TT and 1 GHz, with the SRAMs left out. Release 2.0.1 gives
21.50 mW (run r33), and release 2.1 must reach 18.3 mW, 85% of it. The same
sum is held to 16.5 mW in the 900 MHz grade (85% of 19.37 mW).

11.1 Where the power goes
-------------------------

Of the 21.50 mW, the 15,398 scan flops take 11.02 mW, the logic 4.97 mW and
the clock network 5.51 mW (run r33). A flop whose clock runs takes about
1.26 uW at 1 GHz on the workload whether it loads or not, and one behind a
closed gate takes under 0.05 uW. The 6,228 flops on free-running clocks
take 8.04 mW. The other 9,170, behind the 123 gates of release 2.0.1 or on
the slower configuration and doorbell clocks, take 2.99 mW.

The largest ungated groups that already have a load enable are listed
below, with the share of clock edges at which they keep their value on the
workload.

=====================================  ======  ========  ===========
Registers                              Bits    Power     Edges held
=====================================  ======  ========  ===========
``u_context_table`` tag states         1,536   1.94 mW   over 99%
``u_completion`` queue entries         1,152   1.45 mW   100%
``u_dispatch`` ready queue entries     800     0.97 mW   over 99%
``u_intake`` first-half flags          256     0.32 mW   100%
=====================================  ======  ========  ===========

The other large ungated groups load on every edge by construction. The SQE
pipeline registers of intake (1,024 bits, 1.43 mW) change on a quarter of
the edges, and the free-tag map of the context table (512 bits, 0.65 mW)
is rewritten on every edge from its own value.

11.2 Changes
------------

Each group of section 11.1 gets clock gates, instances of the clock gate
wrapper of section 9.14, with the enable below.

=====================================  ======  ==============================================  ==========
Registers                              Gates   Enable                                          Saving
=====================================  ======  ==============================================  ==========
Tag states, 32 tags a gate             16      reset, or any of the nine tag sources names a   1.75 mW
                                               tag of the group with its valid
Completion queue, one entry a gate     32      entry distance from the tail below the push     1.4 mW
                                               count
Ready queue, one entry a gate          32      entry distance from the tail below the push     0.9 mW
                                               count (tag, slot, SQ and pair fields)
First-half flags, 16 SQs a gate        16      reset, or the cycle 2 SQE or an SQ create       0.3 mW
                                               names an SQ of the group
=====================================  ======  ==============================================  ==========

The savings are the registers' present power less what they take while
the gate is open. A gate that serves a group opens more often than any one
register loads. The workload binds its tags from the lowest free one, so the
first state gate opens on about two thirds of the edges and the second on
about a quarter, and the state groups save about 1.75 mW rather than
1.9 mW. The clock pins of the 96 gates and their enable logic take about
0.1 to 0.2 mW. The tree below each new gate stops with it, so the clock
network falls too, by an amount that only the built tree shows. The sum is
expected near 17.3 mW before the clock network's share.

The rules for each gate are these:

* The enable is a superset of the loads of every register behind the gate,
  and each register keeps its own load condition as in release 2.0.1, so a
  gate that opens without a load changes no value. The state groups use each
  source's valid without the state compares that decide the change, to keep
  the enable path short.
* The gate opens in reset wherever its registers have a synchronous reset.
* Each gated register keeps its name of release 2.0.1. The tag states, the
  first-half flags and the pair bits of the ready queue stay packed arrays,
  and every entry is written from the generate loop of its gate, so that
  the equivalence tool and the sign-off's RTL reader pair the two releases'
  registers by name.
* ``test_mode`` holds every gate open, in shift and in capture, as for the
  gates of release 2.0.1.
* The enables of the state and first-half groups start at registers and
  pass a 4-bit compare and an OR of up to nine terms. The push counts of
  the two queues are not registers. The completion lanes include the purge
  drops, which pass the tag-state lookup, and the ready queue pushes come
  from the decision of intake cycle 4, so these enables are as deep as the
  tail pointer updates. A gate's clock arrives about 100 ps before its
  registers' and the gate takes about 75 ps of setup at SS, so such an
  enable has about 140 ps less than a register fed by the same logic. The
  timer checks every enable as clock gating setup and hold at the gate.

Not taken in this release:

* The SQE pipeline registers would save at most their idle third, about
  0.5 mW, and their outputs would then differ while the valid is low.
* The free-tag map needs a new load condition on its own feedback, and is
  kept for a later attempt if the target is missed.
* SRAM clock gates would save power only on the typical-only SRAM views,
  which do not count towards the target, and would put a cell into the SRAM
  clock lead of section 7.
* Cell sizing and hold repair are layout settings, to be judged after the
  gates.

11.3 Results
------------

On the final layout of release 2.1 (commit c8454e9, with the repairs of the
release notes) the sum is 15.09 mW at 1 GHz (run r42) and 13.59 mW at
900 MHz (run r43), against 21.50 mW and 19.36 mW for release 2.0.1 (run r33).
