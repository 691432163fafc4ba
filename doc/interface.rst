.. ============================================================================
.. interface.rst          ports, registers and ordering rules of sqf
.. ============================================================================

=====================
sqf interface
=====================

1. Conventions
==============

Every interface is valid/ready. A transfer takes place at a rising clock edge at
which both valid and ready are high. A valid output, once high, stays high with
its payload unchanged until the transfer. Ready inputs may change in any cycle.
The ``db_*`` ports belong to ``clk_db``, and the ``axi_*`` ports to
``clk_cfg`` or ``clk_core`` as listed in section 2.6. Every other port belongs
to ``clk_core``. Cycles are counted in ``clk_core`` cycles. The cycle in which
a transfer is accepted is cycle 0, and cycle N after acceptance is the cycle
that follows the (N-1)th rising edge after the accepting edge, so cycle 1
follows the accepting edge itself.

While a domain is in reset, every ready output that it drives is low and every
valid output is low. The core and doorbell domains are in reset from the third
edge of their clock after their reset pin falls until the second edge after
the pin rises, because the pin passes a two-register synchronizer. The core
domain serves ``dma_*``, ``be_*``, ``cpl_*`` and ``cfg_phase``, and both the
core and the doorbell domains serve ``db_*``. The config domain serves
``axi_*``. It enters reset with the core domain and leaves it at the third
``clk_cfg`` rising edge after the core domain does, and its ready and valid
outputs can rise at that edge (the specification, section 2.2).
Outputs are undefined before the first reset has acted.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``clk_core``       in   1      core clock, 900 MHz
``clk_db``         in   1      doorbell clock, 500 MHz, asynchronous to core
``rst_core_n``     in   1      core reset, active low, asynchronous at the pin
``rst_db_n``       in   1      doorbell reset, active low, asynchronous
``test_mode``      in   1      1 in scan shift and capture, 0 in function
``scan_en``        in   1      scan shift enable
``scan_in``        in   16     scan chain inputs (chain 15 on ``clk_db``)
``scan_out``       out  16     scan chain outputs
``cfg_phase``      out  1      high in each core cycle that ends with a
                               ``clk_cfg`` rising edge
=================  ===  =====  ==============================================

``clk_cfg`` is ``clk_core`` divided by two inside the block. A master of the
AXI4-Lite port runs on ``clk_core`` and samples and drives ``axi_*`` only at
the core edges that end a cycle in which ``cfg_phase`` is high. ``cfg_phase`` is
low while the core domain is in reset.

2.2 Host DMA
------------

Fetch requests and the SQE stream are listed below. The host DMA returns SQEs
in the order of the fetch requests, one beat per SQE, and every SQE of a
request carries the request's SQ and host.

=====================  ===  =====  ===========================================
Port                   Dir  Width  Description
=====================  ===  =====  ===========================================
``dma_fetch_valid``    out  1      fetch request valid
``dma_fetch_ready``    in   1      fetch request ready
``dma_fetch_addr``     out  64     host address of the first SQE
``dma_fetch_count``    out  8      number of SQEs, 1 to 255
``dma_fetch_sq``       out  8      submission queue
``dma_fetch_host``     out  3      host of the queue
``dma_sqe_valid``      in   1      SQE valid
``dma_sqe_ready``      out  1      SQE ready
``dma_sqe_data``       in   512    SQE, byte 0 in bits 7:0
``dma_sqe_sq``         in   8      submission queue of the SQE
``dma_sqe_host``       in   3      host of the SQE
=====================  ===  =====  ===========================================

A fetch of ``count`` SQEs reads ``count`` consecutive ring entries starting at
the queue's head, never across the end of the ring. ``dma_fetch_ready`` may
follow any pattern. It changes the fetch rate but not which SQs are served
or their order, because a fetch that finds the request register full keeps
its place and no other fetch is loaded before it (specification, section
4.1).

2.3 Back end
------------

The back-end ports are listed below.

=====================  ===  =====  ===========================================
Port                   Dir  Width  Description
=====================  ===  =====  ===========================================
``be_cmd_valid``       out  1      command valid
``be_cmd_ready``       in   1      command ready
``be_cmd_data``        out  512    the SQE as fetched
``be_cmd_tag``         out  9      context tag
``be_cmd_sq``          out  8      submission queue
``be_retire_valid``    in   1      retire valid
``be_retire_ready``    out  1      retire ready, high whenever the core
                                   domain is out of reset
``be_retire_tag``      in   9      tag of the command that ended
``be_purge_valid``     out  1      purge request valid
``be_purge_ready``     in   1      purge request ready
``be_purge_tag``       out  9      tag to purge
=====================  ===  =====  ===========================================

``be_cmd_ready`` drives only the output register and one skid entry behind
it. While it is low, one more command can move into the skid entry, and the
commands still reach the port in order and with no added cycle.

The back end must follow these rules. It retires each tag that it accepted on
``be_cmd_`` exactly once, unless it accepted a purge for that tag first. It
accepts a purge for a tag that it holds, drops the command and never retires
it. It accepts and ignores a purge for a tag that it no longer holds. A
retire of a tag that the back end does not hold is a protocol error. It
executes overlapping commands in the order in which it accepts them, and it
completes to the host every command that it accepted, including one that it
drops for a purge.

The block sets no time for a retire. Tags that come back slowly change the
fetch rate but not which SQs are served or their order: a fetch that waits
for tags keeps its place until they cover it (specification, section 4.1).

2.4 Doorbells
-------------

Doorbells arrive on ``clk_db``. Each carries the new tail of one SQ.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``db_valid``       in   1      doorbell valid
``db_ready``       out  1      doorbell ready
``db_sq``          in   8      submission queue
``db_tail``        in   16     new tail index
=================  ===  =====  ==============================================

A doorbell for a disabled SQ, or with a tail equal to or above the number of
entries in the ring, is accepted and discarded.

2.5 Completion status
---------------------

Commands that end inside the block report here. Commands that reach the back
end are completed by the back end and never appear on this port.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``cpl_valid``      out  1      completion valid
``cpl_ready``      in   1      completion ready
``cpl_sq``         out  8      submission queue of the command
``cpl_cid``        out  16     command identifier
``cpl_status``     out  8      status code, status code type 0
=================  ===  =====  ==============================================

``cpl_ready`` drives only the output register and one skid entry behind it,
as on ``be_cmd_``.

The status codes are listed below. Each is a generic command status value
of the NVM Express Base Specification (section Generic Command Status
Definition), except 0x83, which the NVM Express NVM Command Set Specification
defines for reservations.

======  ==================================================================
Code    Meaning
======  ==================================================================
0x07    Command Abort Requested (abort or namespace reset)
0x08    Command Aborted due to SQ Deletion
0x09    Command Aborted due to Failed Fused Command (the other half ended, or
        the halves name two namespaces)
0x0A    Command Aborted due to Missing Fused Command
0x0B    Invalid Namespace or Format (NSID 0 or above 32)
0x83    Reservation Conflict
======  ==================================================================

2.6 AXI4-Lite
-------------

The register port is an AXI4-Lite slave on ``clk_cfg`` with 12-bit byte
addresses and 32-bit data. Every register write is a full word, and
``axi_wstrb`` is not read. When ``axi_awvalid`` and ``axi_wvalid`` are both
high and no write response is waiting, the slave raises ``axi_awready`` and
``axi_wready`` together for one ``clk_cfg`` cycle. It takes the write at the
``clk_cfg`` edge of the write's AW and W handshake and gives ``axi_bvalid`` in
the next cycle. It takes a read when ``axi_arvalid`` is high and no read
response is waiting, and gives ``axi_rvalid`` in the next cycle. One write
and one read may be in progress at once. Responses are OKAY (0) or SLVERR
(2).

The handshake state is held in ``clk_cfg`` registers. The five ready and valid
outputs are ``clk_core`` copies of them, which load only at the core edges
where ``clk_cfg`` rises and take there the value that their ``clk_cfg``
register takes. A master that samples at ``clk_cfg`` rising edges therefore
sees them at the same edges as it would see ``clk_cfg`` registers, and each
has a whole ``clk_cfg`` cycle to reach it. The copies are forced low while
the config domain is in reset (section 1). The ports are listed below, with
the clock of the register that drives an output or samples an input.

==================  ===  =====  ============  ==============================
Port                Dir  Width  Clock         Description
==================  ===  =====  ============  ==============================
``axi_awvalid``     in   1      ``clk_cfg``   write address valid
``axi_awready``     out  1      ``clk_core``  write address ready
``axi_awaddr``      in   12     ``clk_cfg``   write byte address
``axi_wvalid``      in   1      ``clk_cfg``   write data valid
``axi_wready``      out  1      ``clk_core``  write data ready
``axi_wdata``       in   32     ``clk_cfg``   write data
``axi_wstrb``       in   4      none          write strobes, not read
``axi_bvalid``      out  1      ``clk_core``  write response valid
``axi_bready``      in   1      ``clk_cfg``   write response ready
``axi_bresp``       out  2      ``clk_cfg``   write response
``axi_arvalid``     in   1      ``clk_cfg``   read address valid
``axi_arready``     out  1      ``clk_core``  read address ready
``axi_araddr``      in   12     ``clk_cfg``   read byte address
``axi_rvalid``      out  1      ``clk_core``  read data valid
``axi_rready``      in   1      ``clk_cfg``   read data ready
``axi_rdata``       out  32     ``clk_cfg``   read data
``axi_rresp``       out  2      ``clk_cfg``   read response
==================  ===  =====  ============  ==============================

3. Registers
============

The registers are listed below. Reserved bits read 0. An address that holds no
register, or is not word aligned, reads 0 with SLVERR, and a write to it is
ignored with SLVERR. A write to a read-only register is ignored with OKAY. A
write of any other value than those listed to ``SQ_COMMAND`` or
``PURGE_CONTROL`` is ignored with SLVERR. Every
register is cleared by the core reset.

==========  ======================  ======  ==================================
Offset      Name                    Access  Fields
==========  ======================  ======  ==================================
0x000       ``ID``                  RO      0x53514601
0x004       ``PARAMS``              RO      ``RANGE_LOCKS`` [7:0],
                                            ``FIRST_HALVES`` [15:8],
                                            ``WAITING_PAIRS`` [23:16]
0x010       ``SQ_SELECT``           RW      SQ number [7:0]
0x014       ``SQ_BASE_LO``          RW      ring base address bits 31:12 [31:12]
0x018       ``SQ_BASE_HI``          RW      ring base address bits 63:32
0x01C       ``SQ_CONFIG``           RW      size minus one [15:0],
                                            weight [23:16], host [26:24]
0x020       ``SQ_COMMAND``          RW      write: 1 create, 2 delete, 3 read;
                                            read: busy [31], last command [1:0]
0x024       ``SQ_STATUS``           RO      head [15:0], tail [31:16],
                                            captured by the last read command
0x028       ``SQ_FLAGS``            RO      enable [0] of the selected SQ
0x040       ``PURGE_SQ_CID``        RW      CID [15:0], SQ [23:16]
0x044       ``PURGE_NSID``          RW      NSID [31:0]
0x048       ``PURGE_CONTROL``       RW      write: 1 abort, 2 namespace reset;
                                            read: busy [0], scan done [1],
                                            done [2], kind [5:4] (1 abort,
                                            2 namespace reset, 3 the purge
                                            of an SQ delete)
0x100-17C   ``NS_RESERVATION[n]``   RW      type [2:0], holder host [6:4],
                                            registrants [15:8];
                                            namespace n is NSID n+1
==========  ======================  ======  ==================================

3.1 SQ commands
---------------

A write to ``SQ_COMMAND`` acts on the SQ in ``SQ_SELECT``. Create writes the
base, weight and host, sets head and tail to 0, stores the size and sets the
SQ's enable bit. A create of an SQ whose enable bit is set is not allowed.
Delete clears the enable bit, leaves the ring state and starts a purge of the
SQ (section 3.2). Read captures head and tail into ``SQ_STATUS``. The
command is carried out by the ring walker's SQ state pipeline, and
``SQ_COMMAND`` reads busy until it is done, which for a delete includes its
purge. A write to ``SQ_COMMAND`` while busy is ignored with
SLVERR, and so is a delete while ``PURGE_CONTROL`` reads busy or a purge
written to it has not yet started. A weight of 0 is taken as 1. The SQ window
registers may be rewritten while busy and the command in progress uses the
values that were present when it was written.

The purge of a delete ends every command of the SQ that is still in the block
with 0x08, and sends a purge request for every command of the SQ in the back
end, as an abort does for one command. Pairs follow the rule of every purge,
so the other half of a pair that the delete meets on one half first ends with
0x09. A first half that waits for its
second half therefore ends with 0x08 and returns its tag, staging slot and
holder entry. The SQEs of the SQ that were fetched before the delete and are
still in the host DMA end at intake with 0x08 when they arrive, a second half
among them. The delete stays busy until every command of the SQ that was on
its way to ``be_cmd_`` has been handshaken and every completion of the SQ has
left ``cpl_``, so a back end that holds ``be_cmd_ready`` low, or a host side
that holds ``cpl_ready`` low, also holds the delete. When ``SQ_COMMAND`` stops
reading busy after a delete, no SQE or completion of the SQ is left in the
host DMA or in the block outside the back end, and the SQ may be created
again.

3.2 Purge
---------

A write of 1 to ``PURGE_CONTROL`` starts an abort of the command named by
``PURGE_SQ_CID``. A write of 2 starts a namespace reset of ``PURGE_NSID``. A
namespace reset must name an NSID from 1 to 32. A write while busy is ignored
with SLVERR. Busy is high from the write until done. Scan done rises when
every context entry has been read. Done rises when the scan is done and every
SQE of a fetch handshaken on ``dma_fetch_`` by the start has passed the fence
compare, and, for an abort that has not yet found its command, when no first
half of the aborted SQ still waits for its second half. Done stays high until
the next start. A purge reaches an SQE fetched after the start only if that
SQE meets the fence before done, and such an abort stays busy until the
second half arrives. A low ``cpl_ready`` stretches the scan but never stops
it, however fast the host submits. The scan timing and its bound under a slow
``cpl_ready`` are given in the specification, section 4.5.

``PURGE_SQ_CID`` and ``PURGE_NSID`` hold the values that the purge in progress
matches against. While ``PURGE_CONTROL`` reads busy, and while a purge written
to it has not yet started, a write to either register is ignored with SLVERR,
and a read returns the value in use. A write to ``PURGE_CONTROL`` while an SQ
delete is busy is ignored with SLVERR. During the purge of a delete,
``PURGE_CONTROL`` reads busy with kind 3, and its scan done and done bits
follow that purge.

3.3 Reservations
----------------

Each namespace has a reservation type, a holder and a set of registrants among
the eight hosts. The types are listed below.

====  ===========================================  ======================
Type  Reservation                                  Conflicts for others
====  ===========================================  ======================
0     none                                         none
1     Write Exclusive                              writes
2     Exclusive Access                             reads and writes
3     Write Exclusive, Registrants Only            writes of non-registrants
4     Exclusive Access, Registrants Only           all of non-registrants
5     Write Exclusive, All Registrants             writes of non-registrants
6     Exclusive Access, All Registrants            all of non-registrants
7     reserved, treated as 0                       none
====  ===========================================  ======================

The holder never conflicts for types 1 to 4. Writes are the write command
group of the NVM Express NVM Command Set Specification (section Reservations):
Copy (0x19), Dataset Management (0x09), Flush (0x00), Write (0x01), Write
Uncorrectable (0x04) and Write Zeroes (0x08). Reads are its read command
group: Compare (0x05), Read (0x02) and Verify (0x0C). Other opcodes never
conflict. A command uses the reservation that is present in its cycle 2 (the
specification, section 4.2).

4. Requests that meet
=====================

The outcome of requests that meet on one queue, tag or resource is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Doorbell and fetch on one SQ in consecutive cycles
     - Both are applied in the order in which they enter the SQ state
       pipeline, which forwards a write in flight to the next read of the
       same SQ, so neither a tail nor a head is lost. The order between them
       is free.
   * - Config create or delete and a doorbell on one SQ
     - Applied in pipeline order, which is free. A doorbell applied before a
       create is overwritten by the create's tail of 0. A doorbell applied
       after a delete is discarded.
   * - Retire and purge of one tag
     - A retire of a tag whose purge is pending cancels the purge and frees
       the tag. A retire while the purge is offered on ``be_purge_`` changes
       nothing, and the tag is freed at the purge handshake.
   * - Abort of a command in the ``be_cmd_`` output register
     - The command is sent at its handshake, and its purge request follows on
       ``be_purge_``. ``be_purge_`` never comes before ``be_cmd_`` for a tag.
   * - Two grants and a release in one cycle
     - At most one lock is granted in a cycle. A release in the same cycle
       frees its lock for a grant from the next cycle on. A held command
       re-enters once every lock that it overlapped is invalid, oldest
       first, and goes to the ready queue without a second compare.
   * - Held command and later pairs on its range
     - The held command reaches ``be_cmd_`` before every pair accepted after
       it whose range overlaps it. No pair of its namespace takes a lock
       while it is held, so such pairs wait until the namespace's held
       commands have left and are then granted in the order in which they
       first waited. Pairs of other namespaces are not delayed by it. The
       held command waits for the pairs that held its range at its decision
       and then for at most 16 re-entries. A waiting pair re-enters after at
       most 16 held commands and three older pairs once its namespace has no
       held command, no lock overlaps it and a lock is free (the
       specification, sections 4.2 and 4.3).
   * - Pairs that meet on one range
     - The first pair to be granted holds the range. A later overlapping
       pair waits and is granted after that lock is released, in a re-entry
       that is compared against every lock and against the grant in cycle 4,
       so at most one of them holds the range at a time. Of several waiting
       pairs that may re-enter, the one that first waited earliest goes
       first.
   * - Abort of the first half of a pair
     - Both halves end. If they end in the block, the named half completes
       with 0x07 and its partner with 0x09. A half already selected for
       dispatch is sent and then purged, together with its partner.
   * - Abort of the second half of a pair
     - The same as for the first half. A second half not yet arrived is
       dropped at intake by the fence and its first half completes with 0x09.
   * - Namespace reset of both halves of a pair
     - Halves that meet the fence at intake complete with 0x07. For a pair
       found by the scan, the half that the scan reaches first (the lower tag
       bits 7:0, or tag bit 8 clear when they are equal) completes with 0x07,
       and its partner with 0x09 although it matches too. Each half
       completes exactly once.
   * - Reservation conflict and fence on one command
     - The fence wins. The command completes with 0x07.
   * - SQ delete while a first half of the SQ waits
     - The first half completes with 0x08, found by the scan or by the
       fence compare when its pair is judged. A second half still in the
       host DMA completes with 0x08 when it arrives.
   * - SQ delete and a doorbell or fetch of the same SQ
     - A fetch issued before the delete leaves the SQ state pipeline is
       counted by the delete's fence, so its SQEs complete with 0x08. A
       doorbell applied after the delete is discarded.
   * - SQ delete and a purge
     - The later of the two writes is ignored with SLVERR, whichever it is.
   * - Write to ``PURGE_SQ_CID`` or ``PURGE_NSID`` during a purge
     - Ignored with SLVERR. The purge matches the values present at its
       start.
   * - Reservation conflict on one half of a pair
     - That half completes with 0x83, the other with 0x09, unless the halves
       name two valid namespaces.
   * - Halves of a pair in two namespaces
     - When both NSIDs are valid (1 to 32), both halves complete with 0x09,
       unless the fence takes one of them. A half with an invalid NSID
       completes with 0x0B and the other with 0x09, or with its own code when
       it fails on its own too.
   * - Namespace reset of one half of a pair in two namespaces
     - The half in the reset namespace completes with 0x07 and the other
       with 0x09, whether the reset meets the first half in the holder or at
       the judgement, or the second half at the fence. Each half completes
       exactly once.
