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
fused compare-and-write pairs, and dispatches it to the back end. Aborts and
namespace resets purge commands that are queued in the block or already in the
back end. The controller has one instance, implemented flat as one level named
``sqf`` in ASAP7. Its ports and registers are given in the interface
description, which is part of this specification.

The main figures are listed below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock                     900 MHz (1.111 ns) at SS, 0.63 V, 100 C
SQE rate                       one per cycle in bursts, one per two cycles
                               during a purge scan
Dispatch latency               accepted SQE offered to the back end in cycle 7
                               after acceptance (bound 9), without contention
Purge scan                     512 tags in 516 cycles (bound 600)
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

The block has three clocks. Their names are fixed by the limits.

============  ===========================================  =========  =========================
Clock         Source                                       Period     Domain
============  ===========================================  =========  =========================
``clk_core``  port, south-west corner                      1.111 ns   all logic not listed below
``clk_cfg``   ``clk_core`` divided by two in ``sqf_clocks``  2.222 ns   AXI4-Lite slave, register file
``clk_db``    port, south-west corner, asynchronous        2.0 ns     write side of the doorbell FIFO
============  ===========================================  =========  =========================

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
reset (Clock Skew, Jitter and Metastability, section 19). Assertion therefore takes effect two edges after the pin falls.

A core reset clears every core register, parks ``clk_cfg`` low by clearing the
divider, and so stops the config domain. The config domain leaves reset two
``clk_cfg`` edges after the core domain, through its own synchronizer, so the
register file is cleared too. The AXI ready and valid outputs are forced low
from the core reset until the config domain's own reset has been released,
because the config registers see no edge while the divider is parked. SQ
enable bits, the non-empty map and the per-SQ fused state are flops and are
cleared. SQ ring state in the SRAM is not cleared, and an SQ is fetched from
only after firmware has created it again. Tags and commands in flight are lost
on both sides, because the host DMA and the back end share the core reset.

The doorbell FIFO is reset as one unit. Each raw reset is also synchronized
into the other domain, and either reset clears both Gray pointers. ``db_ready``
stays low until both sides are out of reset. Doorbells still in the FIFO at
either reset are lost. A doorbell reset alone touches nothing else.

2.3 Modes
---------

The block has two modes, ``func`` and ``shift``, with one constraint file each.
In ``shift``, ``test_mode`` and ``scan_en`` are 1, ``clk_core`` and ``clk_db``
run at 100 MHz, and the test multiplexer feeds the config domain from
``clk_core``. Chains 0 to 14 hold the core and config registers, and chain 15
holds the ``clk_db`` registers. Clock gates are the kit's ICG cells with their
test enable tied to ``test_mode``. No chain ends on a synchronizer's first
stage.

3. Units and Memories
=====================

3.1 Units
---------

Each unit is one module in one file. SRAMs, clock gates, the divider buffer,
the clock multiplexer and synchronizers sit behind wrappers.

========================  ======================================================
Unit                      Function
========================  ======================================================
``sqf_clocks``            divider, test clock multiplexer, reset synchronizers,
                          ``cfg_phase``
``sqf_doorbell_fifo``     Gray-coded asynchronous FIFO
``sqf_ring_walker``       SQ state pipeline, enable bits, non-empty map,
                          weighted round robin, fetch requests, fetch gate
``sqf_intake``            SQE acceptance, slot and tag binding, field decode,
                          fence compare, per-SQ fused state
``sqf_reservation``       reservation lookup and conflict decision
``sqf_range_locks``       lock table, two-stage range compare, grants, releases
``sqf_fused_holder``      first halves, waiting pairs, per-SQ fetch credits
``sqf_context_table``     per-tag context in SRAM, tag states, tag free map
``sqf_staging``           SQE payloads in SRAM, slot free map
``sqf_purge``             fence, context scan, drops and purge requests
``sqf_dispatch``          ready queue, held list, staging read, output register,
                          retire and purge ports
``sqf_completion``        completion queue for commands that end in the block
``sqf_config``            AXI4-Lite slave and register file (config domain)
========================  ======================================================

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
``be_cmd_`` handshake, and in that time it is held in one of four places: the
second half of a pair waiting at the head of the ready queue, the staging read
stage, the output register and the handshake register. Each place keeps a flag
that marks DISPATCH_PURGE. The PURGE_PENDING tag in the purge offer register
or in the purge handshake register is the PURGE_OFFERED one. Command, retire,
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
for a disabled SQ, or with a tail above the size, is discarded. The walker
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

A fetch is issued only when all of these hold:

* the free tags, less the tags already reserved by fetches in flight and one
  for each waiting first half, cover its count;
* its SQ owns a first-half entry of the fused holder, or a free entry exists,
  which the SQ then owns;
* ``dma_fetch_`` is free.

An SQ owns its entry until its last fetched SQE has been decided in cycle 4
and no first half of it is waiting. At most ``FIRST_HALVES`` SQs therefore
have SQEs in flight or in the check pipeline, and a first half always finds
its entry. Releasing the entry at arrival instead would let another SQ take it
while a first half is still in cycles 1 to 3. When a fetch burst ends on a first half, the intake
asks the walker for a one-SQE fetch from that SQ, which goes ahead of other
work and may use the reserved tags.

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
checks. Two ranges overlap when they are in the same namespace and each
starts at or before the other's end.

The decision in cycle 4 sends a plain command to one of four places:

* a command that matches the purge fence ends with 0x07;
* an NSID of 0 or above 32 ends with 0x0B, and a reservation conflict with
  0x83 (interface description, section 3.3);
* a command that overlaps a valid lock goes to the held list and waits on that
  lock's valid bit, without blocking the commands behind it;
* every other command goes to the ready queue.

A lock is granted only in cycle 4, at most one per cycle, so every grant passes
the grant bypass of cycle 3. A command whose compare coincides with a grant is
compared against the granted range, and every command decided after the grant
is blocked by it. A newly granted lock therefore blocks an overlapping command
accepted two cycles after the pair's second half. A held command whose lock
falls re-enters the check at cycle 3, oldest first. A re-entry needs an empty
cycle 3, which the intake makes by holding ``dma_sqe_ready`` low for one cycle.

The ready queue holds 32 entries. The intake accepts an SQE only when the held
list, the waiting-pair entries, the ready queue and the completion queue have
room for every command in cycles 1 to 4 and for the new one, and a staging slot
is free. Each cycle up to the new SQE's cycle 4 can decide one command of up to
two ready-queue entries, re-entries included, so the ready queue needs 12 free
entries. Without contention an SQE is accepted in
every cycle.

Each cycle intake may write one staging slot and dispatch may read one. The
slot's bank is chosen in cycle 1 to differ from the bank that dispatch will
read in the next cycle, as far as that is known, and a read that would still
collide with the write waits one cycle. Without contention this never
happens, and a plain command shows ``be_cmd_valid`` in exactly the 7th cycle
after its acceptance.

4.3 Fused pairs
---------------

The intake keeps a fused state of one bit for each SQ, set while the last SQE
of that SQ past cycle 2 was a first half. A first half waits in its SQ's
first-half entry. The pair is judged as a unit when its second half reaches
cycle 4, as listed below.

* Either half matches the fence, or the first half was dropped while waiting:
  the named half ends with 0x07 and the other with 0x05.
* Either half is in reservation conflict or names an invalid namespace: that
  half ends with 0x83 or 0x0B, the other with 0x05 unless it fails on its own
  too.
* The second half's range overlaps a valid lock or the grant in flight, or no
  lock is free: the pair waits in a waiting-pair entry.
* Otherwise the pair takes a free lock and enters the ready queue as two
  entries that dispatch in consecutive cycles. Its first half is offered in the
  7th cycle after the second half's acceptance and its second half one cycle
  later.

The pair is locked and checked on the range of its second half (the write).
NVMe requires both halves to name the same range, and the compare's range is
not checked against it. A waiting pair re-enters the check at cycle 3 after a
lock is released, so that its grant is compared against every other lock and
grant. Each waiting pair has a wake flag that every release sets and only its
own re-entry clears, so that a release in a cycle taken by another re-entry is
not lost. A pair re-enters when its flag is set and a lock is free. Waiting
pairs re-enter ahead of held commands.

A first half that matches the fence ends with 0x07 at once, and its second
half ends with 0x05 when it arrives. A waiting first half is compared with the
fence again when its pair is judged. A second half with no first half waiting
ends with 0x06, or with 0x07 when it matches the fence. A plain SQE or a
first half from an SQ whose first half is waiting ends the waiting first half
with 0x06 and proceeds. When either half ends in the block, the other ends too
and never reaches the back end.

A pair is committed as a unit when its first half is selected for dispatch.
Both halves become DISPATCHING in that cycle and are sent back to back. After
that point a purge that matches either half purges both after their
handshakes. Before it, both are dropped in the block.

4.4 Retire and locks
--------------------

A retire frees its tag. Each lock records both halves of its pair, with their
tags, CIDs and done flags. A half is done when it retires, when its purge
handshake completes, or when it ends in the block. When both halves are done,
the lock's valid bit falls and its tags are cleared, which wakes the commands
held on it. A retired half's tag can be bound again while its lock is still
valid, so every lookup of a lock by tag ignores halves that are done.

A lock blocks the commands decided after its grant. An overlapping command
decided earlier is ahead of the pair in the ready queue and reaches the back
end first, and the back end keeps the order of overlapping commands that it
accepts.

4.5 Purge
---------

A purge is started through the register file. An abort names an SQ and a CID,
and a namespace reset names an NSID. The purge arms a fence in the intake,
waits until the commands already past the fence compare have been decided, and
then scans both context banks in parallel, one read of each bank every second
cycle. The intake writes the context table in the other cycles, so it accepts
at most one SQE every second cycle during the scan. Commands that reach the
fence compare while the fence is armed and match it end at intake with 0x07.

The purge timing is listed below. E0 is the ``clk_cfg`` edge at which the
write to ``PURGE_CONTROL`` is taken, T0 is the next core edge, and S = T0 + 4.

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

When both banks match at one address and bank 0's entry produces a drop or a
purge request, bank 0 goes first and bank 1 one cycle later. A half that
matches the purge ends with 0x07 and its partner with 0x05, unless the partner
matches too. A scan read is issued only while the completion queue has room for the
drops of two reads and for every command in the intake pipeline, so the table
holds while ``cpl_ready`` stays high, and a low ``cpl_ready`` can stretch the
scan. A match acts on the tag's state as listed below.

================  ====================================================
State             Action
================  ====================================================
STAGED            dropped, ends with 0x07
DISPATCHING       DISPATCH_PURGE, purged after its handshake
BACKEND           PURGE_PENDING, purge request queued
other             none
================  ====================================================

A match on either half of a pair takes both halves. The other half is found in
the lock table or the fused holder, never in the context table, and is taken
only if its done flag is clear. It ends with 0x05 if it ends in the block. A
retire of a PURGE_PENDING tag cancels its purge. A PURGE_OFFERED tag is freed
only at the purge handshake.

The fence stays armed after the scan until every SQE whose fetch was issued
before T0 has passed the fence compare in cycle 2, so that no command that was
in the host DMA or in cycle 1 during the scan escapes. Done is reported only
then.

The fence count is the walker's count of SQEs in flight at T0, plus a fetch
loaded in the cycle before that handshakes at T0, less a fetch still waiting on
``dma_fetch_``, and it counts down as SQEs pass cycle 2. The purge status that
the register file reads changes only on core edges without a ``clk_cfg`` edge,
except that busy is set at T0.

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
93,442 cells at 16 locks, and the reworked RTL 72,082, so the block stays above
50,000 at every allowed count and 8 comes nearest. With 8 locks at most 8
fused pairs hold a range at once, and further complete pairs wait in the
waiting-pair entries.

6. Floorplan
============

The core is sized for 54% utilization, counted as standard cells and macros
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

7. Clock Tree and Power
=======================

``clk_core`` enters at the south-west corner, and the staging macros and east
registers are at the far end. The tree is a buffered trunk on M6 and M7 with
non-default rules from the corner to the centre of the core, followed by a
balanced tree below the trunk taps. The budget at SS is 70 ps for the trunk
and 260 ps below it, against the 350 ps insertion target. The divider register
is a sink group of its own, tapped from the trunk early, so that ``clk_cfg``
meets 420 ps. Skew is counted over every clock pin of a domain, SRAMs
included, and is at most 80 ps. SRAM clock pins may lead the registers by up
to 40 ps (Clock Skew, Jitter and Metastability, section 7).

The power grid uses M1 rails and straps up to M9. M8 and M9 carry supply only
and hold the block's supply pins. The SRAMs' M4 supply pins are joined by M5
straps over them. The static IR drop limit is 2% per rail, with 2.0 mW for each
``fakeram_256x64`` and 3.0 mW for each ``fakeram7_64x256``.

8. Verification
===============

A reference model, cycle-level where the requirements fix a latency, predicts
every command's outcome and the cycle of every uncontended dispatch and of
every drop and purge request of a scan. The testbench compares the block with
it, and prints the figures ``burst_sqe_per_kcycle``, ``purge_sqe_per_kcycle``,
``purge_scan_cycles`` and ``dispatch_latency_cycles``, which the limits hold to
at least 1000 and 500 and at most 600 and 9. The burst run gives the activity
for power.

9. Unit Interfaces
==================

The signals between the periphery units (clocks, doorbell FIFO, ring walker,
config) and the core units are fixed as listed here, so that each unit can be
built and tested on its own. All signals are ``clk_core`` unless marked.
Core-domain registers reset on ``rst_core_n_sync``, config-domain registers
on ``rst_cfg_n_sync`` and doorbell-domain registers on ``rst_db_n_sync``, all
active low and synchronous.

9.1 Clocks
----------

``sqf_clocks`` drives ``clk_cfg`` (the divided clock after the buffer cell
``u_cfg_clock_buf/u_cell`` and the test multiplexer ``u_cfg_clock_mux/u_cell``),
``rst_core_n_sync``, ``rst_cfg_n_sync`` (``clk_cfg``), ``rst_db_n_sync``
(``clk_db``), ``cfg_alive`` (a core register, low from the core reset until
the config domain's own reset has been released), ``fifo_rst_core_n`` (core,
low while either reset is active), ``fifo_rst_db_n`` (``clk_db``, likewise)
and the port ``cfg_phase``. Its inputs are ``clk_core``, ``clk_db``,
``rst_core_n``, ``rst_db_n`` and ``test_mode``. ``sqf_config`` ANDs every AXI
ready and valid output with ``cfg_alive`` and with its own ``rst_cfg_n_sync``.

9.2 Doorbell FIFO
-----------------

``sqf_doorbell_fifo`` serves ``db_*`` on ``clk_db`` and gives the walker
``db_entry_valid``, ``db_entry_sq[7:0]`` and ``db_entry_tail[15:0]``. The
walker pulses ``db_entry_pop`` to take the head entry.

9.3 Config
----------

``sqf_config`` drives, from ``clk_cfg`` registers:

* ``resv_type[NAMESPACES*3-1:0]``, ``resv_holder[NAMESPACES*3-1:0]`` and
  ``resv_registrants[NAMESPACES*8-1:0]``, namespace n at bits ``[n*W +: W]``,
  read directly by ``sqf_reservation``;
* ``sq_cmd_toggle`` (flips once for each accepted ``SQ_COMMAND`` write),
  ``sq_cmd_op[1:0]``, ``sq_cmd_sq[7:0]``, ``sq_cmd_base[63:12]``,
  ``sq_cmd_size[15:0]``, ``sq_cmd_weight[7:0]`` and ``sq_cmd_host[2:0]``,
  stable until the command is done;
* ``purge_toggle`` (flips once for each accepted purge start),
  ``purge_kind[1:0]``, ``purge_sq[7:0]``, ``purge_cid[15:0]`` and
  ``purge_nsid[31:0]``, stable while busy.

It reads ``sq_cmd_done_toggle`` (equal to ``sq_cmd_toggle`` once the command is
done), ``sq_cmd_head[15:0]``, ``sq_cmd_tail[15:0]``, ``sq_enable[255:0]``
from the walker, and ``purge_seen_toggle`` (equal to ``purge_toggle`` from T0
on), ``purge_busy``, ``purge_scan_done`` and ``purge_done`` from the purge.
``SQ_COMMAND`` is busy while the toggles differ. ``PURGE_CONTROL`` is busy
while its toggles differ or ``purge_busy`` is high.

9.4 Ring walker
---------------

``sqf_ring_walker`` serves ``dma_fetch_*``, takes ``db_entry_*`` and the SQ
commands, and drives ``sq_enable[255:0]`` and ``sqe_in_flight[9:0]`` (SQEs
requested and not yet arrived, which the purge takes at T0). It reads
``tags_free[9:0]`` (a registered count of FREE tags, from
``sqf_context_table``), ``sqe_arrived`` and ``sqe_arrived_sq[7:0]`` (a pulse
for each accepted SQE in its cycle 1, from ``sqf_intake``) and
``first_halves_waiting[4:0]`` (from ``sqf_fused_holder``).

The fetch credit is a handshake with ``sqf_fused_holder``. The walker drives
``credit_query_sq[7:0]`` with the SQ that it wants to fetch from, and the
holder answers ``credit_ok`` in the same cycle when that SQ owns an entry or an
entry is free. The walker pulses ``fetch_issue`` with ``fetch_issue_sq[7:0]``
and ``fetch_issue_count[7:0]`` at the ``dma_fetch_`` handshake, and the holder
then allocates or charges the entry. The holder asks for a second half with
``second_half_fetch_valid`` and ``second_half_fetch_sq[7:0]``, held until the
walker pulses ``second_half_fetch_taken`` at the handshake of that one-SQE
fetch. A fetch of N SQEs needs ``tags_free - sqe_in_flight -
first_halves_waiting >= N``, and a second-half fetch needs ``tags_free -
sqe_in_flight >= 1``.

9.5 Wrappers
------------

Cells and macros are instantiated only through the wrappers listed below.

=====================  ===========================================  ==========================
Wrapper                Ports                                        Inside
=====================  ===========================================  ==========================
``sqf_clock_gate``     ``clk``, ``enable``, ``test_enable``,        ``ICGx1_ASAP7_75t_L``
                       ``gated_clk``                                as ``u_cell``
``sqf_sync2``          ``clk``, ``d``, ``q``                        registers ``stage1_q``,
                                                                    ``stage2_q``, no reset
``sqf_clock_buffer``   ``a``, ``y``                                 kit buffer as ``u_cell``
``sqf_clock_mux``      ``clk0``, ``clk1``, ``select``, ``clk_out``  kit cell as ``u_cell``
``sqf_sram_256x64``    ``clk``, ``ce``, ``we``, ``addr[7:0]``,      ``fakeram_256x64`` as
                       ``wdata[63:0]``, ``rdata[63:0]``             ``u_ram``
``sqf_sram_64x256``    ``clk``, ``ce``, ``we``, ``addr[5:0]``,      ``fakeram7_64x256`` as
                       ``wdata[255:0]``, ``rdata[255:0]``           ``u_ram``
=====================  ===========================================  ==========================

An SRAM's read data is the word read at the last edge with ``ce`` high and
``we`` low, and it holds while ``ce`` is low. A write leaves it unchanged. The
wrappers pass it straight through, so a read returns its data in the cycle
after the address. The unit instances in the top are ``u_clocks``,
``u_doorbell_fifo``, ``u_ring_walker``, ``u_config``, ``u_intake``,
``u_reservation``, ``u_range_locks``, ``u_fused_holder``, ``u_context_table``,
``u_staging``, ``u_purge``, ``u_dispatch`` and ``u_completion``.
``scan_out`` is tied low in the RTL until the chains are stitched in the
layout.
