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

![Routed layout of release 2.0.1](doc/sqf_layout.png)

The routed layout of release 2.0.1 (the layout of release 2.0, unchanged),
drawn by `make picture` from the GDS: M3, M5 and M7 dimmed, the die and the
ten SRAMs outlined and named by the memory they hold. The die is 241.38 x
162.54 um.

**Release 2.1 (in work, not released).** Clock gates for four register
groups lower the registers, logic and clock network from 21.50 mW (release
2.0.1, run r33) to 15.47 mW at 1 GHz against the goal of 18.3 mW, and the RTL
is proved equal to release 2.0.1 (`make equivalence-release`). The layout of
commit 9085944 passes the whole 1 GHz sign-off in the recording run r38
(SIGNOFF PASS, 29 checks, setup +32.5 ps, hold +10.0 ps). Open: the 900 MHz
recording run, the release run from a clean clone with `--release` in both
grades and the tag v2.1, the integration datasheet's figures, and a record
file of runs r33 to r38 (doc/release.rst, section 1, holds their figures).
CI (`make ci`) passed in 15 min, on a busy machine, on a clean clone of the
tree before the last two flow commits, with an empty HOME. The table below is still that of release 2.0.1.

**Release 2.0.1** (commit 4163c66, tag v2.0.1) is signed off in both
grades with the release bars in run r32, `make signoff` from a clean
clone into an empty build folder: SIGNOFF PASS at 1 GHz
(`signoff/sqf_1ghz.toml`) and at 900 MHz (`signoff/sqf.toml`), 30 checks
passed in each. Every own check and its bad case, the routed-netlist
equivalence, the bench runs in the project's simulator and the hold report
passed. The layout is that of release 2.0:
the routed DEF of r32 is identical to that of run r27.

## Targets and results

The table sets the targets of the requirements and the goals of the
specification against the results in both grades. Each figure comes from the
release run r32 (`make signoff` from a clean clone of commit 4163c66
into an empty build folder) unless another run is named.

| Target | Required | 1 GHz grade | 900 MHz grade | Source |
|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (frozen, antenna, levels and faults not applicable), every recorded figure within its tolerance of `runs/signoff.csv` | SIGNOFF PASS, 30 checks passed (the same four not applicable), every recorded figure within its tolerance | r32, whole run |
| Setup at SS, func | 0 or more | +30.1 ps | +141.1 ps | r32, slack |
| Setup at SS, shift and capture | 0 or more | +516.2 ps | +627.2 ps | r32, slack |
| Hold at FF, every mode | 0 or more | +6.1 ps | +6.1 ps | r32, slack |
| Skew per domain | 80 ps | `clk_core` 55.8 ps, `clk_cfg` 18.4 ps, `clk_db` 4.5 ps | same layout | r32, `make clock-check` |
| Insertion delay, core and config | 350 ps, 420 ps | 300.6 ps, 324.4 ps | same layout | r32, `make clock-check` |
| Clock trunk, SRAM clock lead | 90 ps, 40 ps | 84.5 ps, 30.9 ps | same layout | r32, `make clock-check` |
| Static IR drop per rail | 1.0% at 1 GHz, 2% at 900 MHz | VDD 0.764%, VSS 0.725% (estimate) | VDD 0.721%, VSS 0.684% (estimate) | r32, ir |
| Power, workload at TT | | 74.0 mW, 45.5 mW with the specification's SRAM power alone (estimates) | 69.1 mW, 43.4 mW (estimates) | r32, power |
| Outline (drop-in for release 1.2) | 241.38 x 162.54 um, same pins and M9 straps | 39,234 um2, pins and straps equal | same layout | r32, `make check-floorplan` |
| Utilization | 56.4% derived (specification, section 10.4) | 56.4% at the floorplan, 61.3% placed | same layout | r32, `make check-floorplan` |
| Cells | 100,000 or fewer | 76,628 logic cells after synthesis, 89,009 placed | same layout | r32, size |
| SLVT share | 32% or less | 2,880 cells (3.2%) | same layout | r32, `make clock-check` |
| Scan | full scan, every chain flushed | 15,398 flops in 16 chains | same layout | r32, `make scan-shift` |
| Routed netlist against the RTL | proved, scan inactive | proved (702 outputs, 1,510 SRAM pins) | same netlist | r32, `make equivalence-routed` |
| Dispatch latency, context read | 9 cycles, 1 cycle | 7, 1 | 7, 1 | r32, bench |
| Burst and purge rates, purge scan | 1000 and 500 per kcycle, 600 cycles | 1000, 500, 522 cycles | the same | r32, bench |
| Held command under contention | 413 cycles | 78 cycles | 79 cycles | r32, bench |
| Coverage, lines and branches | 90% | 99.5%, 98.4% | 99.5%, 98.6% | r32, coverage |
| Mutants caught, all and control (release draw) | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | r32, mutants |
| Mutants caught, fresh draw (seed 2026) | 85%, 70% | 26 of 30, 20 of 20 (four survivors, doc/testbench.rst section 7.2) | | r30 (commit 4163c66), mutants |

## Closed and open

Closed in release 2.0.1:

- The skid entries are verified under back-pressure and purge: phases of
  the abort, axi, reset and random runs match the command skid entry on
  both purge lanes, split pairs across it, race retires with purges, hold
  completions in the completion skid entry through SQ deletes and
  namespace resets, fill both entries through each reset, and run 4,000
  cycles at `be_cmd_ready` 25% and `cpl_ready` 50% on seed 11
  (doc/testbench.rst, section 2.1). No run found a fault in the RTL.
- Every survivor of release 2.0's mutant draw is caught by a named run,
  and the release draw catches every mutant (doc/testbench.rst, section 7.2).
  A fresh draw with seed 2026 first caught 23 of 30. Phases after the
  reservation and purge runs catch seven of its survivors, and it now
  passes the bars with 26 of 30 and 20 of 20 (run r30).
- The reference model was corrected for a command that a purge matches in
  the `be_cmd_` skid entry, which it had failed as dispatched while STAGED.
- The routed netlist is proved equal to the RTL with scan inactive, and the
  11 compare points that the sign-off's rtl check leaves to random cycles
  are named with their cause (run r29).
- The hand-off constraints name one reference register for each clock,
  with its offset at SS, TT and FF, give the top the two-cycle lines of the
  AXI ready and valid outputs (checked at two cycles in OpenSTA against a
  small top, and at one without them), and count the untimed endpoints of
  the test modes in both timers (doc/integration.rst, sections 3.2 to 3.4).

Open:

- Four mutants of the draw with seed 2026 survive. Two are argued
  equivalent without a proof (the staging free count held at its reset
  value, and an always-open clock gate of walker map group 15), and two are
  open: bit 1 of the doorbell read-pointer synchronizer, which loses a
  doorbell only if the walker stops reading with the FIFO full, and the
  context table's prefetched tag count, which moves only the timing of
  `dma_sqe_ready`, which the model does not predict.
- OpenSTA 3.1.0 leaves the 9,125 registers behind the clock gates untimed in
  the test modes (20,348 endpoints), because the kit's clock gate has
  conditional arcs that it disables with the test enable held at 1. The
  layout tool and the sign-off time them.
- The hand-off's test-mode reference register of `clk_db` lies 3.43 ps
  after the domain's mean at FF.
- The equivalence bad case shows a fault near an output found with its
  trace. A fault deep in the logic ended without an answer, which still
  fails the target but gives no trace (run r29).
- The sign-off's rtl check still leaves 11 of 48,444 compare points to
  random cycles. The equivalence tool proves the outputs they drive, not the
  registers one by one (run r29).
- Paths from the purge lane tags keep 20 to 60 ps of margin at global
  route, less than the 60 ps aimed for.
- The IR drop at the power of the top's budget was not computed.
- Carried over from release 1.2.1: the DRC deck runs on a sample of
  windows, SRAM figures are estimates on typical-only views, there is no
  timing view of the test modes at TT, at-speed capture is not timed,
  review row W6 is a performance note, and `make model` needs `rumur` and
  is not run in CI.

The longer notes of every release, with their changes and known
limitations, are in [doc/release.rst](doc/release.rst).

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's lock, design, bench, coverage and mutants checks on `signoff/sqf_1ghz.toml`, the bench runs in the project's simulator, the bench runs on the broken RTL copies of the assertions and the mutant phases, then synthesis through global placement with the floorplan check and its bad cases, the equivalence of the placed netlist and the early sign-off checks. It passed in 368 s on a clean clone of commit 4163c66 with an empty HOME.

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs under the sign-off command |
| `make bench-sim` | the same twelve runs in the project's simulator |
| `make assertions-bad`, `make walker-bad` | bench runs on broken copies of the RTL, each of which must fail |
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
rebuilt from their own commits (doc/release.rst).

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
