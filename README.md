# sqf

sqf is the NVMe submission fencing and fused-command engine of an SSD
controller. It walks 256 submission rings on doorbells, fetches SQEs through
the host DMA, tags each accepted SQE with one of 512 context tags, checks it
against 32 namespace reservations and the LBA range locks of fused
compare-and-write pairs, and dispatches it to the back end. Aborts, namespace
resets and SQ deletes purge commands queued in the block or already in the
back end. The block is one flat level in ASAP7 at 900 MHz, with ten
single-port SRAM macros of the release that withdrew the 256 x 128 shape.

![Routed layout](doc/sqf_routed.png)

The picture shows the layout of releases 1.0 and 1.1: the staging SRAMs on
the north-east, the context SRAMs on the north-west and the SQ state SRAMs on
the south-west.

**Release 1.2 is signed off** (commit f66293c). It is a functional ECO on
the routed layout of release 1.1: a held command is never passed by a fused
pair accepted after it whose range overlaps it (review row W5). Its figures
are those of run r17, `make signoff` from a clean clone of commit f66293c
into an empty build folder: the rebuild of release 1.0, the ECO, the
hand-off views, the sign-off of `signoff/sqf_1_2.toml` with the release bars
in three modes (SIGNOFF PASS, 31 checks passed; antenna, levels and faults
not applicable), every own check and its bad case, both benches in the
project's simulator and the hold report. The longest wait of a held command
under contention falls from no bound (1261 cycles, where the streams ran
out) to 79 cycles; the fused pair rate on one range stays 20 per kcycle. The
ECO added 1,730 cells, removed 259, resized 330, moved 53 and rerouted 4,459
nets. Func setup at SS is +10.4 ps (release 1.1: +35.0), hold +9.1 ps at FF
in every mode, 82,496 placed cells, wire length 853,435 um, power 68.0 mW
(estimate), IR drop 0.976% (estimate). The record is
`runs/r14_held_eco.rst`. The table and the rest of this page below give
release 1.1 (run r13) unless they name release 1.2.

**Release 1.1 is signed off.** It is the layout of release 1.0, signed off
in three modes: `func`, `shift` and the new `capture` mode, which times the
stuck-at capture cycles between a scan load and an unload. Its figures are
those of run r13, `make signoff` from a clean clone of commit 90e3055
into an empty build folder: the whole rebuild to GDS and the hand-off views,
the sign-off with the release bars in three modes, every own check and its
bad case, the bench runs in the project's simulator and the hold report in
all three modes. The sign-off ended in SIGNOFF PASS with 30 checks passed (frozen, antenna, levels and faults not applicable), and every
own check passed. The release 1.0 layout met the capture mode without repair
(run r12, `runs/r12_capture.rst`), so release 1.1 has no ECO. The commits
after 90e3055 add the ECO of release 1.2 as a patch and a stage of its own
and change documents. They leave the flow of releases 1.0 and 1.1 as it was,
so `make gds` still rebuilds the layout of release 1.1.
[doc/release.rst](doc/release.rst) lists the changes of each release, the
known limitations and the hand-off views, and
[doc/integration.rst](doc/integration.rst) is the datasheet for the top
level.

## Targets and results

The table below sets each target of the requirements and each of the
specification's goals against the result of run r13 (commit 90e3055),
from the named check of the sign-off command or the named project target.

| Target | Required | Result | Check (r13, 90e3055) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 checks passed (frozen, antenna, levels and faults not applicable), the record within 2% of `runs/signoff.csv` in every figure | whole run, `--release` |
| Core clock setup at SS 0.63 V 100 C | 900 MHz, slack of 0 or more | +35.0 ps (func), +604.3 ps (shift and capture) | slack |
| Hold at FF | 0 or more | +9.1 ps in each of func, shift and capture; worst of every corner +9.1 ps | slack |
| Config clock | 450 MHz, divided in the block, timed against the core clock | generated on the divider register, timed with `clk_core`; config paths inside the func slack above, port skew 13.4 ps | slack, clocks |
| Doorbell clock | 500 MHz, asynchronous, Gray-coded FIFO | 2.0 ns; 398 crossings, each with its listed scheme | crossings |
| Uncertainty | 33 ps setup, 8 ps hold | held in the three modes at every corner | sdc |
| Port budgets | host DMA 445 ps, back end 555 ps, doorbell 0.9 ns, AXI 0.89 ns; 4.0 ns in the test modes | held in the three modes at every corner; worst func output setup +55.0 ps, output hold +40.8 ps | sdc, slack |
| Skew per domain | 80 ps | `clk_core` 58.9 ps, `clk_cfg` 18.9 ps, `clk_db` 4.8 ps | `make clock-check` |
| Insertion delay | 350 ps core, 420 ps config | 316.3 ps, 377.1 ps | `make clock-check` |
| Clock trunk and SRAM lead | 90 ps trunk, 40 ps lead (specification, section 7) | 84.7 ps, 34.7 ps | `make clock-check` |
| SLVT share | 32% or less | 1718 of 81025 cells SLVT (2.1%) | `make clock-check` |
| Starting utilization and shape | 54%, about 3:2 wide east-west | 54.4% in a fixed 237.06 x 158.22 um core, 1.498:1 | `make check-floorplan` |
| Outline | die 39,240 um2 or less (goal) | 39,234 um2 (241.38 x 162.54 um) | goals |
| Signal and supply layers | signals M1 to M7, M8 and M9 power only | 0 nets above M7, supply on M8 and M9 | routing |
| Static IR drop per rail | 2% | VDD 0.97914%, VSS 0.89186% (estimate) | ir |
| Modes, full scan | func at 900 MHz, scan shift and stuck-at capture at 100 MHz, full scan, synchronous resets, clock gating | slack of func, shift and capture met at every corner; 14,707 scan flops and no other sequential cell, in 16 chains (15 of 953 or 954 flops on `clk_core`, one of 409 on `clk_db`), every chain flushed; resets synchronized and used as synchronous resets (specification, section 2.2); clock gates through the RTL's gate wrapper | slack, `make check-floorplan`, `make scan-shift` |
| Placed cells | planned 50,000, corrected after the first synthesis (specification, section 5.2), ceiling 100,000 | 81,025 (60.2% of the core) | size, placement |
| Macros | ten, of the release's shapes | 6 of 256x64 and 4 of 64x256, placed and supplied | macros |
| SRAM release on the routed netlist | only shapes of the new release | 6 fakeram_256x64 and 4 fakeram7_64x256, nothing outside the release | `make release-check` |
| Dispatch latency | 9 cycles or fewer, as the reference model | 7 cycles | bench |
| Context read with its bank mux | 1 cycle, as the reference model | 1 cycle | bench |
| Burst and purge throughput | 1000 and 500 SQE per kcycle, scan in 600 cycles | 1000, 500, 522 cycles | bench |
| Coverage, lines and branches | 90% | 99.1%, 98.3% | coverage |
| Mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 (one more proved equivalent) | mutants |
| Power, workload at TT | | 69.8 mW (estimate) | power |

Paths through the SRAMs, their power and the IR drop rest on the SRAMs'
typical-only views and the specification's macro power, so those figures are
estimates.

## Status

Closed:

- Release 1.1: the capture mode (`constraints/capture.sdc`) timed on the
  release 1.0 layout at every corner (r12), and the whole sign-off of three
  modes with the release bars on a clean rebuild (r13), SIGNOFF PASS, with
  every own check and its bad case passed. No ECO was needed.
- Release 1.0: the whole sign-off with the release bars on a clean rebuild
  (r11), SIGNOFF PASS, with every own check and its bad case passed.
- The full-size RTL of every unit, frozen at d1abf27, with the changes since
  freeze that the specification lists in section 8, each made after its test
  had failed: the purge lane fix (W2), the fused status codes (W7), the purge
  match registers (W1), the SQ delete purge and its drain (W3), halves in two
  namespaces and the fence rule of a pair (W4), Copy among the reservation
  writes, and the review cases W8 and W10.
- The specification, interface, review table, protocol models with the SQ
  delete, reference model and the twelve-run self-checking testbench, which
  gives the same trace, line for line, in the sign-off's simulator and in the
  project's simulator (`make bench-sim`).
- Constraints for the `func`, `shift` and `capture` modes, the flow to GDS
  with scan chains, the designed clock trunk and its measured budget, routing
  on M1 to M7 and every hand-off view of `make handoff`, with the
  integration datasheet.
- The project's own checks (scan shift, four-state reset, clock tree, SRAM
  release, floorplan) and their bad cases.
- CI (`make ci`) with coverage, mutants and the bench runs in the project's
  simulator, for the released configuration and for the ECO of release 1.2.

- Release 1.2 (forward progress of held commands, review row W5): the
  directed tests of both failing cases, which fail on release 1.1; the rule
  and its bounds in the specification and the interface description; the
  pipeline model; an independent review, whose two faults are fixed and
  covered; the patch `eco/held_progress.patch`; the ECO stages of `make
  eco-gds`; the sign-off configuration `signoff/sqf_1_2.toml`; the record
  (r16) and the release run (r17), SIGNOFF PASS.

Open:

- The placed block has 81,025 cells against the planned 50,000, the
  planned size corrected after the first synthesis (specification, section
  5.2); the ceiling of 100,000 holds.
- The rtl check of the sign-off left 14 of 46,367 compare points to random
  cycles instead of a proof, and the DRC deck ran on a sample of windows
  (85 of 425).
- SRAM timing, power and IR drop rest on the SRAMs' typical-only views and
  the specification's macro power, so they are estimates.
- The abstract obstructs every layer over the whole block, so the top can
  reach the supply only through the M9 pins and cannot run its own straps
  across the block.
- The hand-off SPEF is one file, because ASAP7 has one set of RC rules, and
  there is no timing view at TT or of the test modes.
- At-speed (transition) capture is not timed and not supported.
- Review row W6 is a performance note with no change.
- Release 1.2: the clock tree is not kept by its frozen table (new and
  reclocked flops take leaves); `signoff/sqf.toml` fails its `rebuilt`
  check since the committed views are release 1.2's; the record of
  release 1.2 comes from run r16, which failed only on the pending row that
  it showed to be met; the integration datasheet names release 1.2's
  figures only where they moved for a top (pins, chains, hold, clocks).
- The mutant of the held-list age reset (`h_older_q`) is proved equivalent
  in some draws of the mutant check (r10, r11) and counted as a survivor in
  others (r08), with the argument for its equivalence in the testbench
  description, section 7.
- `make model` needs the `rumur` package and is not run in CI.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutants checks on the released
configuration (`signoff/sqf.toml`) and, side by side, on the ECO of release
1.2 (`signoff/sqf_1_2.toml`, the patched copy of the sources), the bench runs
of both in the project's simulator, then synthesis through global placement
with the floorplan check and its bad case, the equivalence of the placed
netlist with the RTL and the early sign-off checks. It passed in 16 minutes on a clean clone of commit 37274c6 with an empty
HOME.

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs under the sign-off command |
| `make bench-sim` | the same twelve runs in the project's simulator |
| `make eco-bench-sim` | the twelve runs of the patched bench of release 1.2 in the project's simulator |
| `make model` | the two protocol models (needs the `rumur` package, outside CI) |
| `make gds` | synthesis, floorplan, placement, clock tree, routing and GDS of release 1.0, which release 1.1 signs off unchanged |
| `make eco-src` | the patched copy of the sources of release 1.2 under `build/eco_held/src` |
| `make eco-gds` | the ECO of release 1.2 on the routed layout: synthesis of the copy, netlist, placement, incremental route, repair, fill and GDS |
| `make own-checks` | scan shift, four-state reset, clock tree, SRAM release and floorplan checks, on the newest layout |
| `make own-checks-bad` | each own check on a broken input, which it must reject |
| `make hold-report` | worst hold at FF by class of path in the func, shift and capture modes |
| `make handoff` | every hand-off view under `build/handoff`, from the newest layout |
| `make views` | copies the abstract and the two timing views into `views/` |
| `make picture` | the placed and routed layout pictures under `build/picture` |
| `make signoff` | the whole block from a clean build, release 1.0 and then the ECO of release 1.2, the sign-off of `signoff/sqf_1_2.toml` with the release bars, every own check and its bad case, the bench runs of both benches in the project's simulator and the hold report |

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Verilator, and the four team tools for synthesis, layout, simulation and
equivalence, which are described with their versions in
[tools/README.rst](tools/README.rst). `build/` holds every result and is never
committed.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: design, clocks and resets, SRAM mapping, operation, sizes, floorplan, clock tree, power and unit interfaces |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the design and the RTL, their fixes and the tests that cover them |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the protocol models and what they found |
| [doc/testbench.rst](doc/testbench.rst) | testbench runs, checks, figures, coverage and mutants |
| [doc/integration.rst](doc/integration.rst) | datasheet for chip integration: views, pins, macros, port timing, clocks, resets, supply, test |
| [doc/release.rst](doc/release.rst) | releases 1.2, 1.1 and 1.0: changes, known limitations, hand-off views |
| [runs/](runs/README.rst) | the table of layout runs and a record of each run that decided something |
| [tools/](tools/README.rst) | the team tools, their versions and the step each runs |
