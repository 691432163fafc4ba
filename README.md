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

![Routed layout of release 2.4](doc/sqf_layout.png)

The routed layout of release 2.4, drawn by `make picture` from the GDS: M3,
M5 and M7 dimmed, the die and the ten SRAMs outlined and named by the memory
they hold. The die is 241.38 x 162.54 um, the outline and pins of release 1.2.

**Release 2.4** (commit ad76782, tag v2.4) mends two faults of the RTL of
release 2.3.1 that showed at the ports with legal input. An urgent fetch,
which fetches the second half of a compare-and-write pair, moved the ring
walker's search pointer to its SQ, so with pairs on one SQ the SQs after it
took two turns a round and an SQ of weight 8 lost its share to SQs of
weight 1. The pointer now moves on normal fetches only. The fused holder
could ask for a second half while a fetch that carried it was being
charged, which gave the SQ an extra urgent fetch; it now waits until that
fetch is counted. The shares and the bound of three fetches between two of
one SQ now hold in windows with urgent fetches as well (specification,
section 4.1), and the holder run's urgent turns phase checks them; it fails
on the RTL of release 2.3.1 (release notes, section 1). The layout was built
again from the RTL by the unchanged flow, with the outline, pins, SRAMs and
M9 straps of release 1.2. The release run r55, every step of `make signoff`
in a clean clone of commit ad76782 (its 900 MHz grade and last steps started
by hand in that clone beside the 1 GHz grade's constraint audit, run record
r53 to r55, section 5), passed the sign-off of the 1 GHz grade with the
release bars: SIGNOFF PASS with 30 checks. The 900 MHz grade passed every
check that had ended when the work stopped, but its constraint audit (the
sdc, constrained, clocks and exceptions checks) and the goals and record
checks that follow it had not ended, so that grade is not signed off for
release 2.4. Every own check
and its bad case, the bench in the project's simulator, the seven repair
runs, the hold report and the routed-netlist equivalence passed in the same
clone. The figures of this README come from run r55 on commit ad76782 (run
record r53 to r55).

The repairs went into a new layout run, not an ECO, as the repair of
release 2.3 did, so neither brings ECO or metal-change scripts. The only ECO
of the block, that of release 1.2, keeps its files in the tree
(`eco/held_progress.patch`, `flow/eco_*.tcl`, `scripts/eco_design.py`,
`signoff/sqf_1_2.toml` and `tools/eco_options.tcl`), outside the build and
CI: nothing on main runs them, and `make eco-gds` runs them at commit
ffd14f1 (release 1.2.1, release notes, sections 8 and 9).

**Release 2.3.1** (commit 9c8a400, tag v2.3.1) is the RTL and layout of
release 2.3 with a testbench that sets every bit of the CIDs that it sends
(release notes, section 2). **Release 2.3** (commit 8e27ba0, tag v2.3) keeps
a refused fetch in its place however slowly the back end retires tags
(release notes, section 3). Both stay signed off in both grades with the
release bars (runs r52 and r51), each rebuilt from its own commit.

**Release 2.2** (commit e7ab81f, tag v2.2), **release 2.1** (commit c36de80,
tag v2.1) and **release 2.0.1** (commit 4163c66, tag v2.0.1) stay signed off
in both grades with the release bars (runs r48, r45 and r32), each rebuilt
from its own commit (release notes).

## Targets and results

The table sets the targets of the requirements and the goals of the
specification against the results in both grades. Each figure comes from the
release run r55 (every step of `make signoff` in a clean clone of commit
ad76782: the sign-off of both grades with the release bars and the own
checks on the same layout), unless another run is named.

| Target | Required | 1 GHz grade | 900 MHz grade | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed with the release bars (frozen, antenna, levels and faults not applicable) | not signed off: 24 checks passed, the constraint audit (sdc, constrained, clocks, exceptions) and the goals and record checks had not ended when the work stopped | r55, release run |
| Setup at SS, func | 0 or more | +30.9 ps | +141.9 ps | slack |
| Setup at SS, shift and capture | 0 or more | +444.3 ps | +555.3 ps | slack |
| Hold, every mode and corner | 0 or more | +10.9 ps (a scan path at FF) | +10.9 ps (the same path) | slack |
| Port registers near the domain mean | 50 ps at 1 GHz | `clk_core` 26.8 ps at SS | the 1 GHz figure on the same layout (55.6 ps allowed); this grade's clocks check had not ended in r55 | clocks |
| Skew per domain | 80 ps | `clk_core` 61.5 ps, `clk_cfg` 21.0 ps, `clk_db` 4.9 ps | same layout | `make clock-check` |
| Insertion delay, core and config | 350 ps, 420 ps | 320.8 ps, 379.8 ps | same layout | `make clock-check` |
| Clock trunk, SRAM clock lead | 90 ps, 40 ps | 83.5 ps, 33.3 ps | same layout | `make clock-check` |
| Static IR drop per rail | 1.0% at 1 GHz, 2% at 900 MHz | VDD 0.762%, VSS 0.726% (estimate) | VDD 0.719%, VSS 0.685% (estimate) | ir |
| Registers, logic and clock network, workload at TT | 18.3 mW at 1 GHz, 16.5 mW at 900 MHz | 15.72 mW (15.30 mW in r52, the layout of release 2.3) | 14.16 mW (13.77 mW in r52) | power, goals |
| Power, workload at TT | | 68.22 mW (estimate, SRAMs on typical-only views) | 63.92 mW (estimate) | power |
| Outline (drop-in for release 1.2) | 241.38 x 162.54 um, same pins and M9 straps | 39,234 um2, pins and straps equal | same layout | `make check-floorplan` |
| Utilization | 56.7% derived (specification, section 10.4) | 56.9% at the floorplan, 61.9% placed | same layout | `make check-floorplan` |
| Cells | 100,000 or fewer | 78,266 cells after synthesis, 87,846 placed | same layout | size, `make check-floorplan` |
| SLVT share | 32% or less | 4,501 cells (4.8%) | same layout | `make clock-check` |
| Scan | full scan, every chain flushed | 15,413 flops in 16 chains | same layout | `make scan-shift` |
| Routed netlist against the RTL | proved, scan inactive | proved | same netlist | `make equivalence-routed` |
| Dispatch latency, context read | 9 cycles, 1 cycle | 7, 1 | 7, 1 | bench |
| Burst and purge rates, purge scan | 1000 and 500 per kcycle, 600 cycles | 1000, 500, 522 cycles | 1000, 500, 522 cycles | bench |
| Weight-1 rate (one fetch every two cycles) | | 428 SQEs per kcycle; 200 fetches in 400 cycles from four SQs | 432, as in release 2.2; 200 in 400 cycles | bench |
| Fetch order under refusals and urgent fetches | shares within 20%, three fetches between two of one SQ | every fairness, slow tags and urgent turns window within 20%, at most one in the fairness and slow tags windows (two with first-half entries short), three with urgent fetches | same RTL | bench, fairness, slow tags and urgent turns phases |
| Held command under contention | 413 cycles | 78 cycles | 79 cycles | bench |
| Coverage, lines and branches | 90% | 99.5%, 98.6% | 99.5%, 98.6% | coverage |
| Mutants caught, all and control (release draw) | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | mutants |

## Closed and open

Closed in release 2.4:

- Release 2.4 is signed off at 1 GHz: the release run r55 in a clean clone
  of commit ad76782 passed the sign-off of that grade with the release bars
  (the 900 MHz grade is open, below),
  and every own check, bad case, bench run, repair run, the hold report and
  the routed-netlist equivalence (run record r53 to r55, section 5). Its
  commit carries the tag v2.4.
- An urgent fetch no longer moves the search pointer, and neither does the
  cancel of a refused urgent fetch, so the SQs after an SQ of
  compare-and-write pairs keep one turn a round and a refused fetch that an
  urgent fetch passes keeps its place. The shares and the bound of three
  fetches between two of one SQ hold in windows with urgent fetches, and
  the specification no longer leaves those windows out (section 4.1). The
  holder run's urgent turns phase checks them under `dma_fetch_ready`
  patterns and under retires one every 6 to 40 cycles, and fails on the RTL
  of release 2.3.1 (`make repairs-bad`, case `urgent_turns`).
- The fused holder no longer asks for a second half while a fetch of its SQ
  that may carry it is decided or charged, so no SQ takes an extra urgent
  fetch. A holder copy that asks in those cycles fails the urgent turns
  phase (`make walker-bad`, case `holder_request_charge`), and the six runs
  of the random sweep that showed the fault pass.
- Every bench figure is that of release 2.3. Releases 2.3.1 (r52) and 2.3
  (r51) stay signed off, each rebuilt from its own commit.

Open:

- The 900 MHz grade of release 2.4 is not signed off: in run r55 its
  constraint audit had not ended when the work stopped (run record r53 to
  r55, section 5).

- A sweep of the random run over seeds 1 to 200 at 1.0 and 1.111 ns passes
  377 of 400 runs (371 on the RTL of release 2.3.1). Seed 15 at 1.0 ns fails
  the reference model's check that an uncontended command is offered in
  cycle 7: the command was queued behind older ones in a namespace reset
  under a slow `be_cmd_ready`, and `be_cmd_` showed nothing for four cycles
  at its cycle 7. Whether the gap or the model's count of contention is at
  fault has not been traced. The sign-off runs seed 7, which passes.
- The random run's back-pressure phase now aims its aborts at the command in
  the skid entry, but still reaches its completion case by chance: 22 runs
  of the sweep end without it (16 on the RTL of release 2.1). The sign-off
  runs seed 7, which reaches both cases.
- The bound of three fetches with urgent fetches is checked under
  `dma_fetch_ready` patterns and slow retires, not with first-half entries
  short. A first half followed in its ring by another first half, against
  the NVMe rules, gets a second urgent fetch for one turn; no window of the
  urgent turns phase holds that case.
- The holder's request term `!issue_hit[i]` is implied by `!query_hit[i]`
  by reasoning, not by proof: the sign-off set its mutant aside, and a copy
  without it passes the holder run. It stays in the layout (testbench
  description, section 7.7).
- The registers, logic and clock network take 0.42 mW more at 1 GHz than on
  the layout of release 2.3 with the same bench (15.72 against 15.30 mW in
  r52), and 0.63 mW more than in release 2.1. The workload run is
  unchanged, so the rise comes from the layout: 2.4% more wire and 4,501
  SLVT cells against 3,291 (run record r53 to r55, section 4).
- An abort whose SQ holds a waiting first half stays busy until the next SQE
  of that SQ arrives (specification, section 4.5).
- The doorbell FIFO's write-side hold acts only for resets below the minimum
  low time in a zero-delay simulation, so no bench run reaches it.
- `make equivalence-release` proves the clock-gated RTL of commit 83de713
  equal to release 2.0.1; the repairs change the function, so it runs at that
  commit only, outside CI and `make signoff`.
- Runs r33 to r38 of the power work have no record file of their own
  (the release notes, section 5, give their figures).
- Carried over from release 2.0.1: OpenSTA leaves the registers behind the
  clock gates untimed in the test modes (the layout tool and the sign-off
  time them), the sign-off's rtl check leaves a few compare points to random
  cycles, the DRC deck runs on a sample of windows, SRAM figures are
  estimates on typical-only views, at-speed capture is not timed, and
  `make model` needs `rumur` and is not run in CI.

The longer notes of every release, with their changes and known
limitations, are in [the release notes](doc/release.rst).

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's lock, design, bench, coverage and mutants checks on `signoff/sqf_1ghz.toml`, the bench runs in the project's simulator, the bench runs on the broken RTL copies of the assertions and the mutant phases, the seven repair runs on the RTL before the repairs (`make repairs-bad`), then synthesis through global placement with the floorplan check and its bad cases, the equivalence of the placed netlist and the early sign-off checks. It passed in 14.9 min on a clean clone of commit 7182c9d with an empty HOME, beside a sign-off run; later commits change documents only.

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs under the sign-off command |
| `make bench-sim` | the same twelve runs in the project's simulator |
| `make assertions-bad`, `make walker-bad` | bench runs on broken copies of the RTL, each of which must fail |
| `make repairs-bad` | the seven repair runs on the RTL before each repair (commit 83de713 for four, 401d5d0 for `fairness_phase`, 84f0c2e for `slow_tags`, 9c8a400 for `urgent_turns`), each of which must fail with its own message |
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
