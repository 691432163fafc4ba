# sqf

sqf is the NVMe submission fencing and fused-command engine of an SSD
controller. It walks 256 submission rings on doorbells, fetches SQEs through
the host DMA, tags each accepted SQE with one of 512 context tags, checks it
against 32 namespace reservations and the LBA range locks of fused
compare-and-write pairs, and dispatches it to the back end. Aborts, namespace
resets and SQ deletes purge commands queued in the block or already in the
back end. The block is one flat level in ASAP7 with ten single-port SRAM
macros of the release that withdrew the 256 x 128 shape. One layout serves
two speed grades of the controller, with the core clock at 1 GHz and at
900 MHz.

![Routed layout of releases 2.3 and 2.3.1](doc/sqf_layout.png)

The routed layout of releases 2.3 and 2.3.1, drawn by `make picture` from the GDS: M3,
M5 and M7 dimmed, the die and the ten SRAMs outlined and named by the memory
they hold. The die is 241.38 x 162.54 um, the outline and pins of release 1.2.

**Release 2.3.1** (commit 9c8a400, tag v2.3.1) is the RTL and layout of
release 2.3 with a testbench that sets every bit of the CIDs that it sends.
Each SQ's CIDs count up from a point of its own in the 16-bit range, and the
purge run ends with a CID bits phase that puts CIDs with every bit at 0 and
at 1 on every purge lane and judges each completion of its SQs (testbench
description, section 2.2; release notes, section 1). A main-lane CID that
loses bit 15 now fails the purge run. The release run r52, `make signoff`
from a clean clone of commit 9c8a400, rebuilt the layout of release 2.3 (the
hand-off views are byte for byte those committed) and passed the sign-off of
both grades with the release bars: SIGNOFF PASS with 30 checks at 1 GHz and
at 900 MHz. Every own check and its bad case, the bench in the project's
simulator, the six repair runs, the hold report and the routed-netlist
equivalence passed in the same run. The figures of this README come from
run r52 on commit 9c8a400 (run record r52). They equal those of r51 but for
power: the power check takes its activity from the workload run, whose SQEs
now carry other CIDs, so the same layout reads 0.08 mW more.

**Release 2.3** (commit 8e27ba0, tag v2.3). A fetch that the ring walker's gate
refuses keeps its place however slowly the back end retires tags, so slow
retires change the fetch rate but never the SQs served or their order
(specification, section 4.1); the release notes, section 2, list the
change against release 2.2. The layout was built again from the RTL by the unchanged flow, with the outline, pins,
SRAMs and M9 straps of release 1.2. It passes the sign-off of both grades
with the release bars in the release run r51, `make signoff` from a clean
clone of commit 8e27ba0: SIGNOFF PASS with 30 checks at 1 GHz and SIGNOFF PASS
with 30 checks at 900 MHz. Every own check and its bad case, the bench in the
project's simulator, the six repair runs, the hold report and the
routed-netlist equivalence passed in the same run (run record r49 to r51,
section 3).

The mend went into a new layout run, not an ECO, and release 2.3.1 changes
the testbench only, so neither brings an ECO
or metal-change scripts. The only ECO of the block, that of release 1.2,
keeps its files in the tree (`eco/held_progress.patch`, `flow/eco_*.tcl`,
`scripts/eco_design.py`, `signoff/sqf_1_2.toml` and
`tools/eco_options.tcl`), outside the build and CI: nothing on main runs
them, and `make eco-gds` runs them at commit ffd14f1 (release 1.2.1,
release notes, sections 6 to 8).

**Release 2.2** (commit e7ab81f, tag v2.2), **release 2.1** (commit c36de80,
tag v2.1) and **release 2.0.1** (commit 4163c66, tag v2.0.1) stay signed off
in both grades with the release bars (runs r48, r45 and r32), each rebuilt
from its own commit (release notes).

## Targets and results

The table sets the targets of the requirements and the goals of the
specification against the results in both grades. Each figure comes from the
release run r52 (`make signoff` from a clean clone of commit 9c8a400, the
sign-off of both grades with the release bars and the own checks on the same
layout), unless another run is named.

| Target | Required | 1 GHz grade | 900 MHz grade | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed with the release bars (frozen, antenna, levels and faults not applicable) | SIGNOFF PASS, 30 checks passed (the same four not applicable) | r52, release run |
| Setup at SS, func | 0 or more | +34.9 ps | +145.9 ps | slack |
| Setup at SS, shift and capture | 0 or more | +418.7 ps | +529.7 ps | slack |
| Hold, every mode and corner | 0 or more | +8.9 ps (a scan path at FF) | +8.9 ps (the same path) | slack |
| Port registers near the domain mean | 50 ps at 1 GHz | `clk_core` 17.7 ps at SS | `clk_core` 17.7 ps at SS (55.6 ps allowed) | clocks |
| Skew per domain | 80 ps | `clk_core` 57.3 ps, `clk_cfg` 15.1 ps, `clk_db` 3.9 ps | same layout | `make clock-check` |
| Insertion delay, core and config | 350 ps, 420 ps | 307.0 ps, 383.5 ps | same layout | `make clock-check` |
| Clock trunk, SRAM clock lead | 90 ps, 40 ps | 84.7 ps, 30.3 ps | same layout | `make clock-check` |
| Static IR drop per rail | 1.0% at 1 GHz, 2% at 900 MHz | VDD 0.765%, VSS 0.723% (estimate) | VDD 0.722%, VSS 0.682% (estimate) | ir |
| Registers, logic and clock network, workload at TT | 18.3 mW at 1 GHz, 16.5 mW at 900 MHz | 15.30 mW (15.22 mW in r51, the same layout) | 13.77 mW (13.70 mW in r51) | power, goals |
| Power, workload at TT | | 67.79 mW (estimate, SRAMs on typical-only views) | 63.53 mW (estimate) | power |
| Outline (drop-in for release 1.2) | 241.38 x 162.54 um, same pins and M9 straps | 39,234 um2, pins and straps equal | same layout | `make check-floorplan` |
| Utilization | 56.7% derived (specification, section 10.4) | 56.9% at the floorplan, 61.8% placed | same layout | `make check-floorplan` |
| Cells | 100,000 or fewer | 78,324 cells after synthesis, 87,228 placed | same layout | size, `make check-floorplan` |
| SLVT share | 32% or less | 3,291 cells (3.6%) | same layout | `make clock-check` |
| Scan | full scan, every chain flushed | 15,413 flops in 16 chains | same layout | `make scan-shift` |
| Routed netlist against the RTL | proved, scan inactive | proved | same netlist | `make equivalence-routed` |
| Dispatch latency, context read | 9 cycles, 1 cycle | 7, 1 | 7, 1 | bench |
| Burst and purge rates, purge scan | 1000 and 500 per kcycle, 600 cycles | 1000, 500, 522 cycles | 1000, 500, 522 cycles | bench |
| Weight-1 rate (one fetch every two cycles) | | 428 SQEs per kcycle; 200 fetches in 400 cycles from four SQs | 432, as in release 2.2; 200 in 400 cycles | bench |
| Fetch order under refusals | shares within 20%, three fetches between two of one SQ | every fairness and slow tags window within 20%, at most one (two with first-half entries short) | same RTL | bench, fairness and slow tags phases |
| Held command under contention | 413 cycles | 78 cycles | 79 cycles | bench |
| Coverage, lines and branches | 90% | 99.5%, 98.6% | 99.5%, 98.6% | coverage |
| Mutants caught, all and control (release draw) | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | mutants |

## Closed and open

Closed in release 2.3.1:

- Release 2.3.1 is signed off: the release run r52 from a clean clone of
  commit 9c8a400 passed the sign-off of both grades with the release bars,
  and every own check, bad case, bench run, repair run, the hold report and
  the routed-netlist equivalence (run record r52, section 4). Its commit
  carries the tag v2.3.1.
- A main-lane CID loaded from bank 0 without bit 15 (`main_cid_q <=
  context_bank0[22:8]` in `rtl/sqf_purge.sv`) passed every run of release
  2.3, because every CID of the bench counted up from 0x100. The purge run's
  CID bits phase now fails on it with "purge CID bits: cpl_ shows sq 20 cid
  7ffe status 07", and `make partner-bad` keeps it with three faults of its
  kind on the bank 1 stage and on both partner-lane sources (run record r52,
  section 2). No RTL was changed.
- Each SQ's CIDs count up from 0xC001 + 0x9E37 x SQ, so half of the SQs send
  CIDs with bit 15 set and one wraps from 0xFFFF to 0x0000. Every bench
  figure is that of release 2.3.

Closed in release 2.3:

- Release 2.3 is signed off: the release run r51 from a clean clone of
  commit 8e27ba0 passed the sign-off of both grades with the release bars,
  and every own check, bad case, bench run, repair run, the hold report and
  the routed-netlist equivalence (run record r49 to r51, section 3). Its
  commit carries the tag v2.3.
- The ring walker no longer gives up the turn of an SQ whose fetch waits for
  tags. A refused fetch keeps its place for every reason of refusal, however
  slowly the back end retires tags, so every SQ of equal weight takes its
  share within 20%, at most three fetches of another SQ pass between two of
  its own, and SQs of weights 8 and 1 take eight SQEs to one
  (specification, section 4.1). The slow tags phase of the holder run
  checks this with one retire every 40, 46 and 64 cycles and at random gaps
  after the back end has held all 512 tags, and fails on the RTL of release
  2.2 (`make repairs-bad`, case `slow_tags`). Dispatch latency, context
  read, burst, purge and weight-1 rates, the purge scan and the order of
  release 2.2 under `dma_fetch_ready` and first-half entries are unchanged
  (run record r49 to r51, section 1).
- The registers, logic and clock network take 15.22 mW at 1 GHz in r51,
  0.66 mW less than in release 2.2, and the worst hold is +8.9 ps against
  +2.3 ps.

Open:

- A sweep of the random run over seeds 1 to 200 at 1.0 and 1.111 ns passes
  371 of 400 runs, the same runs as on the RTL of release 2.2 (382 on that
  of release 2.1). Seed 15 at 1.0 ns fails
  the reference model's check that an uncontended command is offered in
  cycle 7: the command was queued behind older ones in a namespace reset
  under a slow `be_cmd_ready`, and `be_cmd_` showed nothing for four cycles
  at its cycle 7. Whether the gap or the model's count of contention is at
  fault has not been traced. The sign-off runs seed 7, which passes.
- The fused holder can ask for a one-SQE second-half fetch in the cycle in
  which a fetch that already carries the second half is charged, so the SQ's
  next fetch carries one plain SQE (rate, not order or data). The sweep
  shows it on 6 of 400 runs, against 2 on the RTL of release 2.1 (seed 27 at
  1.0 ns on both). It is not mended (run record r39 to r45, section 4).
- The random run's back-pressure phase now aims its aborts at the command in
  the skid entry, but still reaches its completion case by chance: 22 runs
  of the sweep end without it (16 on the RTL of release 2.1). The sign-off
  runs seed 7, which reaches both cases.
- An urgent fetch moves the search pointer to its SQ, as every fetch does
  (specification, section 4.1), so an SQ whose refused fetch an urgent fetch
  passes is picked again only after the SQs that follow the urgent one. No
  bench window has urgent fetches under slow retires, so the bound of three
  fetches between two of one SQ is not checked there; this was found by
  reading the RTL and not run.
- The registers, logic and clock network took 0.13 mW more than in release
  2.1 at 1 GHz in run r51 (15.22 against 15.09 mW). Registers and logic drew
  less, and the clock network more (4.06 against 3.89 mW, in the core clock
  tree and the gated clocks of the intake and dispatch units). In run r52
  the same layout reads 15.30 mW; the 0.08 mW more comes from the bench's
  new CIDs in the workload run, which gives the power check its activity.
- An abort whose SQ holds a waiting first half stays busy until the next SQE
  of that SQ arrives (specification, section 4.5).
- The doorbell FIFO's write-side hold acts only for resets below the minimum
  low time in a zero-delay simulation, so no bench run reaches it.
- `make equivalence-release` proves the clock-gated RTL of commit 83de713
  equal to release 2.0.1; the repairs change the function, so it runs at that
  commit only, outside CI and `make signoff`.
- Runs r33 to r38 of the power work have no record file of their own
  (the release notes, section 4, give their figures).
- Carried over from release 2.0.1: OpenSTA leaves the registers behind the
  clock gates untimed in the test modes (the layout tool and the sign-off
  time them), the sign-off's rtl check leaves a few compare points to random
  cycles, the DRC deck runs on a sample of windows, SRAM figures are
  estimates on typical-only views, at-speed capture is not timed, and
  `make model` needs `rumur` and is not run in CI.

The longer notes of every release, with their changes and known
limitations, are in [the release notes](doc/release.rst).

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's lock, design, bench, coverage and mutants checks on `signoff/sqf_1ghz.toml`, the bench runs in the project's simulator, the bench runs on the broken RTL copies of the assertions and the mutant phases, the six repair runs on the RTL before the repairs (`make repairs-bad`), then synthesis through global placement with the floorplan check and its bad cases, the equivalence of the placed netlist and the early sign-off checks. It passed in 9.7 min on a clean clone of commit 6b7af9c with an empty HOME; later commits change documents only.

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs under the sign-off command |
| `make bench-sim` | the same twelve runs in the project's simulator |
| `make assertions-bad`, `make walker-bad` | bench runs on broken copies of the RTL, each of which must fail |
| `make repairs-bad` | the six repair runs on the RTL before each repair (commit 83de713 for four, 401d5d0 for `fairness_phase`, 84f0c2e for `slow_tags`), each of which must fail with its own message |
| `make gds` | synthesis, floorplan, placement, clock tree, routing and GDS |
| `make handoff` | the hand-off views under `build/handoff`, with the reads of the constraints in two timers |
| `make views` | copies the abstract and the seven timing views into `views/` |
| `make own-checks` | floorplan, scan shift, four-state reset, clock tree, SRAM release, abstract and top AXI checks |
| `make own-checks-bad` | each own check on a broken input, which it must reject |
| `make equivalence-routed` | the routed netlist proved equal to the RTL with scan held inactive |
| `make hold-report` | worst hold at FF by class of path in the three modes |
| `make picture` | the layout pictures under `build/picture` |
| `make signoff` | all of the above from a clean build, and the sign-off of both grades with the release bars |

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
OpenSTA (`sta`), Verilator, KLayout's Python module (`$PYTHON_EXE`) and the
four team tools for synthesis, layout, simulation and equivalence, which are
described with their versions in [tools/README.rst](tools/README.rst).
`build/` holds every result and is never committed. Earlier releases are
rebuilt from their own commits (release notes).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome of requests that meet |
| [doc/integration.rst](doc/integration.rst) | datasheet for chip integration in both speed grades |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the design and the RTL, and the tests that cover them |
| [doc/testbench.rst](doc/testbench.rst) | testbench runs, checks, coverage and mutants |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the protocol models and what they found |
| [doc/release.rst](doc/release.rst) | every release: changes, known limitations, how to rebuild it |
| [runs/](runs/README.rst) | the table of runs and a record of each run that decided something |
| [tools/](tools/README.rst) | the team tools, their versions and the step each runs |
