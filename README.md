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

The picture is the routed layout of release 1.2.1 from `make picture` at commit ffd14f1, with
the cells, signal wires and macros drawn and the supply wiring left out. The
olive bars are the block's M9 supply pins. The context SRAMs lie on the
north-west, the staging SRAMs on the north-east and the SQ state SRAMs on
the south-west.

**Main holds release 2.0 in progress**, the 1 GHz speed grade of sqf as a
drop-in for release 1.2: the same outline, pins, macros, M9 supply straps and
port cycles, signed off at 1 GHz (`signoff/sqf_1ghz.toml`) and at 900 MHz
(`signoff/sqf.toml`) on one layout. Release 2.0 is not signed off yet. The
table below is still that of release 1.2.1, and section Status lists what of
release 2.0 is done and open.

**Release 1.2.1 is signed off** (commit ffd14f1, tag v1.2.1). Its layout is
that of release 1.2, a functional ECO on the routed layout of release 1.1 in
which a held command is never passed by a fused pair accepted after it whose
range overlaps it. Release 1.2.1 changes no cell or wire of that layout and
makes its hand-off complete: plain SDC for each mode, timing views at TT and
in the test modes, an abstract whose M9 the top's supply grid can join, the
SRAM power counted once for the top, and a datasheet of the released layout.
Every figure in the table comes from run r20, `make signoff` from a clean
clone of commit ffd14f1 into an empty build folder, with the sign-off of
`signoff/sqf_1_2.toml` and the release bars in three modes (SIGNOFF PASS),
every own check and its bad case, both benches in the project's simulator
and the hold report. The record is `runs/r18_handoff.rst`. Section Building
and testing says how to rebuild it.

## Targets and results

The table below sets each target of the requirements and each of the
specification's goals against the result of run r20 on commit ffd14f1, from
the named check of the sign-off command or the named project target.

| Target | Required | Result (r20, ffd14f1) | Check |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, release bars | SIGNOFF PASS, 31 checks passed (antenna, levels and faults not applicable), the record within 2% of `runs/signoff.csv` in every figure | whole run, `--release` |
| Core clock setup at SS 0.63 V 100 C | 900 MHz, slack of 0 or more | +10.4 ps (func), +604.3 ps (shift and capture) | slack |
| Hold at FF | 0 or more | +9.1 ps in each of func, shift and capture; worst of every corner +9.1 ps | slack |
| Config clock | 450 MHz, divided in the block, timed against the core clock | generated on the divider's clock buffer, timed with `clk_core`; port skew 13.4 ps | slack, clocks |
| Doorbell clock | 500 MHz, asynchronous, Gray-coded FIFO | 2.0 ns; 398 crossings, each with its listed scheme | crossings |
| Uncertainty | 33 ps setup, 8 ps hold | held in the three modes at every corner | sdc |
| Port budgets | host DMA 445 ps, back end 555 ps, doorbell 0.9 ns, AXI 0.89 ns; 4.0 ns in the test modes | held in the three modes at every corner; worst func output setup +39.6 ps, output hold +39.5 ps | sdc, slack |
| Skew per domain | 80 ps | `clk_core` 58.5 ps, `clk_cfg` 18.9 ps, `clk_db` 4.8 ps | `make clock-check` |
| Insertion delay | 350 ps core, 420 ps config | 316.0 ps, 377.3 ps | `make clock-check` |
| Clock trunk and SRAM lead | 90 ps trunk, 40 ps lead (specification, section 7) | 84.8 ps, 35.3 ps | `make clock-check` |
| SLVT share | 32% or less | 2372 of 82496 cells SLVT (2.9%) | `make clock-check` |
| Starting utilization and shape | 54%, about 3:2 wide east-west | 54.4% in a fixed 237.06 x 158.22 um core, 1.498:1 | `make check-floorplan` |
| Outline | die 39,240 um2 or less (goal) | 39,234 um2 (241.38 x 162.54 um) | goals |
| Signal and supply layers | signals M1 to M7, M8 and M9 power only | 0 nets above M7, supply on M8 and M9 | routing |
| Static IR drop per rail | 2% | VDD 0.976%, VSS 0.891% (estimate, at the sign-off's 68.0 mW) | ir |
| Modes, full scan | func at 900 MHz, scan shift and stuck-at capture at 100 MHz, full scan, synchronous resets, clock gating | slack of func, shift and capture met at every corner; 14,725 scan flops and no other sequential cell, in 16 chains (15 of 953 to 964 flops on `clk_core`, one of 409 on `clk_db`), every chain flushed; resets synchronized and used as synchronous resets (specification, section 2.2); clock gates through the RTL's gate wrapper | slack, `make scan-shift` |
| Placed cells | planned 50,000, corrected after the first synthesis (specification, section 5.2), ceiling 100,000 | 82,496 (60.5% of the core with the macros) | size, placement |
| Macros | ten, of the release's shapes | 6 of 256x64 and 4 of 64x256, placed and supplied | macros |
| SRAM release on the routed netlist | only shapes of the new release | 6 fakeram_256x64 and 4 fakeram7_64x256, nothing outside the release | `make release-check` |
| Dispatch latency | 9 cycles or fewer, as the reference model | 7 cycles | bench |
| Context read with its bank mux | 1 cycle, as the reference model | 1 cycle | bench |
| Burst and purge throughput | 1000 and 500 SQE per kcycle, scan in 600 cycles | 1000, 500, 522 cycles | bench |
| Held command under contention (release 1.2 goal) | 413 cycles or fewer | 79 cycles | bench, goals |
| Coverage, lines and branches | 90% | 99.3%, 98.5% | coverage |
| Mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 (one more proved equivalent) | mutants |
| Power, workload at TT | | 42.2 mW with the specification's SRAM power alone, the figure for the top's budget; 68.0 mW in the sign-off, which adds the SRAMs' Liberty power (25.8 mW) to the specification's 24.0 mW (estimates) | power, `doc/integration.rst` section 6.3 |
| Hand-off constraints | plain SDC that any timer reads | `sqf_func.sdc`, `sqf_shift.sdc` and `sqf_capture.sdc` read clean on the hand-off netlist and SPEF in the layout tool and in OpenSTA | `make handoff`, `make sdc-read-bad` |
| Abstract | M9 open to the top's supply straps | M1 to M8 obstructed over the die, M9 only the 11 VDD and 11 VSS pins | `make abstract-check` |

Paths through the SRAMs, their power and the IR drop rest on the SRAMs'
typical-only views and the specification's macro power, so those figures are
estimates.

## Status

Release 2.0, closed so far:

- The release 1.2 patch is folded into `rtl/`, `model/`, `tb/` and
  `design.json`, and the testbench equals the locked bench of release 1.2.
  The ECO stages, `eco/held_progress.patch` and `signoff/sqf_1_2.toml` left
  main, because they build release 1.2 only at its own commit.
- The constraints take the core period of the grade: 1000 ps by default,
  1111 ps where a mode reads `constraints/grade_900mhz.sdc` first, as every
  mode of `signoff/sqf.toml` does. The period also bounds the Gray pointers
  and the reset inputs.
- CI runs the 1 GHz configuration (section Building and testing).
- The baseline of the release 1.2 RTL at 1.0 ns (run r21,
  `runs/r21_baseline_1ghz.rst`): -377 ps at placement before repair, -65.4
  ps at global route after the flow's repair, with the failing endpoints
  grouped by unit and class and the plan of fixes.

Release 2.0, open:

- The skid entries on `be_cmd_` and `cpl_` and the AXI copies loaded on the
  rising edges of `clk_cfg` (review rows S1 and S4), with their assertions.
- The remaining RTL groups of run r21 (range compare, held-list free count,
  `dma_fetch_ready`, intake decode, ring walker).
- The layout of the 1 GHz grade in the fixed outline: the drop-in comparison
  of pins and M9 straps with release 1.2 in the floorplan check, the
  utilization derived from the 2.0 synthesis, the grid below M9 for a block
  share of 1.0% of IR drop per rail (review row S2), the clock tree, scan and
  routing.
- The sign-off of one layout in both grades, the hand-off views of both
  grades, the datasheet, the specification's 1 GHz section, review rows S1
  to S5 in `doc/design_review.rst` and release 2.0's record and tag.
- `views/` still holds the hand-off views of release 1.2.1, and neither
  configuration on main holds them to a build.

Release 1.2.1 and earlier, closed:

- Release 1.2.1: the hand-off of the release 1.2 layout, signed off in run
  r20.
- Release 1.2 (forward progress of held commands, review row W5), releases
  1.0 and 1.1, the specification, interface, review table, protocol models,
  reference model and testbench, and the project's own checks with their bad
  cases.

Release 1.2.1, open (unchanged since r20):

- The frozen table of release 1.2 does not keep the clock tree, the rtl
  check left 14 of 46,425 compare points to random cycles, and the DRC deck
  ran on 85 of 425 windows.
- SRAM timing, power and IR drop are estimates on typical-only views, and
  the IR drop was computed at 68.0 mW, not at the 42.2 mW of the top's
  budget.
- No timing view of the test modes at TT, and no top-level run has used the
  views. OpenSTA leaves the registers behind the clock gates untimed in the
  test modes. At-speed capture is not timed.
- 82,496 placed cells against the planned 50,000 (ceiling 100,000). The
  `h_older_q` mutant is counted as a survivor in some draws. Review row W6
  is a performance note. `make model` needs `rumur` and is not run in CI.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutants checks on
`signoff/sqf_1ghz.toml`, the bench runs in the project's simulator, then
synthesis through global placement at 1.0 ns with the floorplan check and
its bad case, the equivalence of the placed netlist with the RTL and the
early sign-off checks.

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs under the sign-off command |
| `make bench-sim` | the same twelve runs in the project's simulator |
| `make model` | the two protocol models (needs the `rumur` package, outside CI) |
| `make gds` | synthesis, floorplan, placement, clock tree, routing and GDS |
| `make handoff` | every hand-off view under `build/handoff` from the routed layout, with the read of the constraints and the abstract check |
| `make views` | copies the abstract and the seven timing views into `views/` |
| `make own-checks` | scan shift, four-state reset, clock tree, SRAM release, floorplan and abstract checks, on the routed layout |
| `make own-checks-bad` | each own check, and the read of the hand-off constraints, on a broken input, which it must reject |
| `make hold-report` | worst hold at FF by class of path in the func, shift and capture modes |
| `make picture` | the placed and routed layout pictures under `build/picture` |
| `make signoff` | the whole block from a clean build to GDS, the hand-off views and the picture, the sign-off of `signoff/sqf_1ghz.toml` and of `signoff/sqf.toml` with the release bars, every own check and its bad case, the bench runs in the project's simulator and the hold report |

Release 1.2.1 is rebuilt from its own commit: clone the repository, check
out ffd14f1 (tag v1.2.1) and run `make signoff` there into an empty build
folder, with the clone beside the locked files as for any sign-off. That
commit's lock check now compares it with the locked files of release 2.0,
so it fails there (3 of 7 locked files differ or are missing: the 1 GHz
limits and the two bench files that release 1.2 patched). The other checks
of that rebuild are expected to give the figures of r20, and were not run
again on main's tools since r20.

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
OpenSTA (`sta`), Verilator, and the four team tools for synthesis, layout,
simulation and equivalence, which are described with their versions in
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
| [doc/integration.rst](doc/integration.rst) | datasheet of release 1.2.1 (release 2.0 in progress) for chip integration: views, pins, macros, port timing, clocks, resets, supply, power, test, hold margins |
| [doc/release.rst](doc/release.rst) | releases 1.2.1, 1.2, 1.1 and 1.0: changes, known limitations, hand-off views |
| [runs/](runs/README.rst) | the table of layout runs and a record of each run that decided something |
| [tools/](tools/README.rst) | the team tools, their versions and the step each runs |
