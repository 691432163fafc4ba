.. ============================================================================
.. r52_cid_bits.rst       run r52, release 2.3.1: every CID bit in the bench
.. ============================================================================

================================================
r52: release 2.3.1, every CID bit in the bench
================================================

1. Fault and tests
==================

A one-line change of ``rtl/sqf_purge.sv`` passed all twelve runs of release
2.3 (commit b40dccf):

::

    old: main_cid_q <= context_bank0[23:8];
    new: main_cid_q <= context_bank0[22:8];

It shows at the ports. A staged command that a purge matches in bank 0
(tags 0 to 255) ends on ``cpl_`` with bit 15 of its CID at 0, a CID that
the host never sent. It passed because every SQ's CIDs counted up from
0x100 + SQ, so no CID of any run had bit 15 set. The RTL is right and was
not changed.

Two changes of the bench answer it (commits 7204e6f and 9fc6488):

* Each SQ's CIDs count up from 0xC001 + 0x9E37 x SQ, modulo 0x10000. Half
  of the 256 SQs start with bit 15 set, SQ 10 for example at 0xEE27, and
  SQ 2 (from 0xFC6F) wraps from 0xFFFF to 0x0000 in the doorbell and axi
  runs, read from traces of those runs.
* The purge run ends with the CID bits phase (testbench description,
  section 2.2). It puts CIDs with every bit at 0 and at 1 on the bank 0 and
  bank 1 main lane and on the partner lane from the lock table and from the
  fused holder, and judges every completion of its SQs before the model.

The phase's own bank check, that the abort's drop edge names a tag of the
round's bank, was seen to fail once on a copy of the bench whose bank 1
round freed tags 200 to 213: "the abort dropped SQE 528 (sq 20 cid 8000 ...)
at scan offset 406, not on a tag of the round".

2. Broken copies
================

The reported fault and three faults of the same kind on the other purge
lanes were run as copies of the RTL, in the purge run at 1.0 ns. The first
column is the bench with the phase and the CIDs of release 2.3, the second
the bench of release 2.3.1. Each copy is kept as a case of ``make
partner-bad`` (RTL assertions taken out), which expects the second column's
message.

=============================  ==========================================  ==========================================
Copy (bit 15 lost)             Phase, CIDs from 0x100                      Release 2.3.1
=============================  ==========================================  ==========================================
bank 0 main lane (the fault)   phase: ``cpl_ shows sq 20 cid 7ffe status   the same, at core edge 20,475
                               07``
bank 1 stage of the main lane  phase: ``cpl_ shows sq 20 cid 0000 status   model: "completion for sq 10 cid 6e27 that
                               07``                                        is not outstanding", first namespace reset
partner lane, lock table       phase: ``cpl_ shows sq 21 cid 7ffe status   model: "completion for sq 10 cid 6e35 that
                               09``                                        is not outstanding", pair on tags 276, 21
partner lane, fused holder     phase: ``cpl_ shows sq 21 cid 0000 status   the same, at core edge 25,442
                               09``
=============================  ==========================================  ==========================================

On the bench of release 2.3 (commit b40dccf) all four copies pass the
purge run. The first column is the bench of commit 7204e6f.

3. Bench
========

All twelve runs pass in the project's simulator at 1.0 and 1.111 ns, and
every figure equals that of release 2.3: dispatch 7 cycles, context read 1,
burst 1000 and purge 500 SQEs per kcycle, purge scan 522 cycles, fused pairs
20 per kcycle, weight-1 428 SQEs per kcycle (432 at 900 MHz) and held wait
78 cycles (79). The purge run takes 26,492 cycles. The sign-off's bench
check passed on commit 9fc6488 with the same figures (16 of 16 items, 416 s),
and ``make assertions-bad``, ``walker-bad``, ``resv-bad``,
``bench-check-bad`` and ``repairs-bad`` fail each of their broken copies
with its own message.

4. Release run r52
==================

Run r52 was ``make signoff`` from a clean clone of commit 9c8a400 (tag
v2.3.1) into an empty build folder. It ended with exit 0 after 6,665 s.

==========================================  ==========================  ==========================
Item                                        1 GHz                       900 MHz
==========================================  ==========================  ==========================
Verdict with the release bars               SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
Not applicable                              frozen, antenna, levels,    the same
                                            faults
Setup at SS, func                           +34.9 ps                    +145.9 ps
Hold, worst of every mode and corner        +8.9 ps                     +8.9 ps
Registers, logic and clock network          15.30 mW (r51: 15.22)       13.77 mW (r51: 13.70)
Total on the workload, TT                   67.79 mW (r51: 67.72)       63.53 mW (r51: 63.46)
Coverage, lines and branches                99.5%, 98.6%                99.5%, 98.6%
Mutants, all and control                    30 of 30, 20 of 20          30 of 30, 20 of 20
Bench figures                               those of release 2.3        those of release 2.3
==========================================  ==========================  ==========================

The hand-off views that the run wrote are byte for byte those in
``views/``, which came from the layout of r49, so the layout is that of
release 2.3. The power check takes its activity from the workload run, and
the SQEs of that run now carry CIDs from other points of the range, so the
same layout draws 0.08 mW more in registers, logic and clock network
(clock network 4.06 mW at 1 GHz, as in r51). In the same run every own check
and its bad case passed, among them the ten cases of ``make partner-bad``,
and so did the twelve bench runs in the project's simulator, the six repair
runs, the hold report (worst 9.0 ps, a scan input at FF, in all three modes)
and the routed-netlist equivalence (no difference found, scan inactive).
