# sqf

sqf is the NVMe submission fencing and fused-command engine of an SSD
controller. It walks 256 submission rings on doorbells, fetches SQEs through
the host DMA, tags each accepted SQE with one of 512 context tags, checks it
against 32 namespace reservations and the LBA range locks of fused
compare-and-write pairs, and dispatches it to the back end. Aborts, namespace
resets and SQ deletes purge commands queued in the block or already in the
back end. The block is one flat level in ASAP7 with ten single-port SRAM
macros of the release that withdrew the 256 x 128 shape. Release 2.0 is one
layout for two speed grades of the controller: its core clock at 1 GHz and
at 900 MHz.

![Routed layout](doc/sqf_routed.png)

The picture is the routed layout of release 2.0 from `make picture`, with the
cells, signal wires and macros drawn and the supply wiring left out. The
olive bars are the block's M9 supply pins. The context SRAMs lie on the
north-west, the staging SRAMs on the north-east and the SQ state SRAMs on
the south-west.

**Release 2.0** is the 1 GHz speed grade as a drop-in for release 1.2: the
same outline, pins, macros, M9 supply straps and port cycles. Its RTL adds a
skid entry behind the `be_cmd_` and `cpl_` output registers, loads the AXI
ready and valid copies only on the rising edges of `clk_cfg`, and takes
depth out of the paths that the 1 GHz report named (run r21). The grid has
M8 at half the pitch of the M9 pins.

**Release 2.0 is signed off** (commit b75a429, tag v2.0). Run r27, `make signoff` from a clean
clone of commit 0aa76f1, gave SIGNOFF PASS at 1 GHz with the release bars,
and at 900 MHz SIGNOFF FAIL on the record check alone, because the figures of
that grade's constraint audit had not been recorded. Every other check of
both grades, every own check and its bad case, the bench runs in the
project's simulator and the hold report passed. Those figures are recorded
in commit b75a429, and run r28 signs off the 900 MHz grade again with the
release bars from a clean clone of that commit: SIGNOFF PASS, 30 checks
passed (run r28, 37 minutes), on a layout whose routed DEF is identical to
that of r27.

## Targets and results

The table sets each target of the requirements and each goal of the
specification against the results of release 2.0 in both grades, from the
named check of the sign-off command or the named project target. Verdicts
and IR drop come from run r27, `make signoff` from a clean clone of commit
0aa76f1 into an empty build folder. The other figures come from the layout
built in the project's build folder from commit a02aba9, whose routed DEF is
identical to that of run r27: timing of
runs r24 (1 GHz) and r25 (900 MHz), the 900 MHz power of run r26, and the
clock, scan and floorplan figures of the project's own checks on it. The
records are `runs/r24_release_2_0.rst` and the runs it names.

| Target | Required | 1 GHz grade | 900 MHz grade | Check |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 checks passed (frozen, antenna, levels and faults not applicable), all 24 recorded figures within 2% of `runs/signoff.csv` (run r27) | SIGNOFF PASS, 30 checks passed (frozen, antenna, levels and faults not applicable), all recorded figures within 2% (run r28; run r27 had failed only its record check) | whole run, `--release` |
| Core clock setup at SS 0.63 V 100 C | slack of 0 or more at 1.0 ns and 1.111 ns | +30.1 ps (func), +516.2 ps (shift and capture) | +141.1 ps (func), +627.2 ps (shift and capture) | slack |
| Hold at FF | 0 or more | +6.1 ps in each of func, shift and capture | +6.1 ps in each mode | slack |
| Config clock | core divided by two, timed against it | 2.0 ns, generated on the divider's clock buffer | 2.222 ns | slack, clocks |
| Doorbell clock | 500 MHz, asynchronous, Gray-coded FIFO | 2.0 ns | 2.0 ns | crossings |
| Crossing and reset bound | one core period | 1.0 ns | 1.111 ns | sdc |
| Uncertainty | 33 ps setup, 8 ps hold | held in the three modes | held in the three modes | sdc |
| Port budgets | host DMA 445 ps, back end 555 ps, doorbell 0.9 ns, AXI 0.89 ns; 4.0 ns in the test modes | held; worst func output setup +111.7 ps, output hold +38.8 ps | held | sdc, slack |
| Skew per domain | 80 ps | `clk_core` 55.8 ps, `clk_cfg` 18.4 ps, `clk_db` 4.5 ps at SS | the same layout | `make clock-check` |
| Insertion delay | 350 ps core, 420 ps config | 300.6 ps, 324.4 ps | the same layout | `make clock-check` |
| Clock trunk and SRAM lead | 90 ps trunk, 40 ps lead | 84.5 ps, 30.9 ps | the same layout | `make clock-check` |
| SLVT share | 32% or less | 2,880 of 89,009 cells (3.2%) | the same layout | `make clock-check` |
| Outline (drop-in) | die 241.38 x 162.54 um, 39,240 um2 or less | 39,234 um2, pins and M9 straps equal to release 1.2's | the same layout | goals, `make check-floorplan` |
| Utilization | the figure derived from the 2.0 synthesis (specification, section 10.4) | 56.4% at the floorplan, 61.3% placed | the same layout | `make check-floorplan` |
| Signal and supply layers | signals M1 to M7, M8 and M9 power only | 0 nets above M7 | the same layout | routing |
| Static IR drop per rail | 1.0% (the block's share at 1 GHz), 2% at 900 MHz | VDD 0.764%, VSS 0.725% at 74.0 mW (estimate, run r27) | VDD 0.721%, VSS 0.684% at 69.1 mW (estimate, run r27) | ir |
| Scan | full scan, every chain flushed, the same scan ports | 15,398 scan flops in 16 chains (15 of 999 or 1000 on `clk_core`, one of 409 on `clk_db`) | the same layout | `make scan-shift` |
| Cells | ceiling 100,000 | 76,628 logic cells after synthesis (77,066 with buffers and ties), 89,009 placed | the same layout | size |
| Macros | ten, of the release's shapes | 6 of 256x64 and 4 of 64x256 | the same layout | macros, `make release-check` |
| Dispatch latency | 9 cycles or fewer, as the reference model of 1.2 | 7 cycles | 7 cycles | bench |
| Context read with its bank mux | 1 cycle | 1 cycle | 1 cycle | bench |
| Burst and purge throughput | 1000 and 500 SQE per kcycle, scan in 600 cycles | 1000, 500, 522 cycles | the same | bench |
| Held command under contention | 413 cycles or fewer | 78 cycles | 78 cycles | bench, goals |
| Coverage, lines and branches | 90% | 99.2%, 98.3% | the same | coverage |
| Mutants caught, all and control | 85%, 70% | 27 of 30, 18 of 20 (CI draw on 0aa76f1; two more proved equivalent) | the same | mutants |
| Power, workload at TT | | 74.0 mW in the sign-off, of which the SRAMs' Liberty power 28.5 mW and the specification's 24.0 mW; 45.5 mW with the specification's SRAM power alone (estimates) | 69.1 mW in the sign-off, with the SRAMs' Liberty power 25.8 mW; 43.4 mW with the specification's SRAM power alone (estimates, run r26) | power |
| Hand-off constraints | plain SDC of each mode for each grade | six files read clean in the layout tool and in OpenSTA | | `make handoff` |

Paths through the SRAMs, their power and the IR drop rest on the SRAMs'
typical-only views and the specification's macro power, so those figures are
estimates.

## Status

Release 2.0, closed:

- The sign-off of one layout in both grades with the release bars: run r27
  (1 GHz, every own check and its bad case) and run r28 (900 MHz).
- The release 1.2 patch is folded into the sources, and the testbench
  equals the locked bench of release 1.2. The ECO stages of release 1.2
  left main, because they build that release only at its own commit.
- The baseline of the release 1.2 RTL at 1.0 ns (run r21), with its failing
  endpoints grouped by unit and class, and every RTL change of release 2.0
  named after one of those groups.
- Skid entries behind the `be_cmd_` and `cpl_` output registers (review row
  S1), and AXI ready and valid copies that load only on the rising edges of
  `clk_cfg`, with two-cycle exceptions (row S4). Four RTL assertions hold
  the skid entries' tag state, purge mark and SQ count and the copies' load
  edges in every bench run, and `make assertions-bad` shows each one firing
  on a broken copy of the RTL.
- Depth taken out of the range compare, the held-list and tag free counts,
  the fetch count behind `dma_fetch_ready`, the intake's decode and
  `dma_sqe_ready`, and the ring walker's search, with no port cycle moved
  (row S5).
- The grid with M8 at half the pitch of the M9 pins, for the block's share
  of 1.0% per rail (row S2), and the floorplan check holding the
  utilization derived from the 2.0 synthesis (row S3) and the pins and M9
  straps of release 1.2 to the nanometre, with a bad case that moves one
  pin.
- The constraints of both grades from one set of files, the hand-off with
  the plain SDC of each mode for each grade, and the specification's
  section 10 on the speed grades.

Release 2.0, open:

- The locked testbench reaches the new skid entries only lightly: the
  command skid entry loads in the random run and a few times elsewhere, the
  completion skid entry only in the random run. The mutant check passes its
  bars, but five mutants survive: a purge match on the main lane against the
  command skid entry (no run has one, though the RTL assertion on the purge
  mark catches it whenever it occurs), three in the new ring-walker search
  and fetch bounds, and one in the staging unit. The bench is locked for
  this release, so no run was added for them.
- The timing views leave out the two-cycle exceptions of the AXI copies, so
  a top that times the block from the views must apply that relation in its
  own constraints (the specification, section 10.3).
- The hand-off constraints name `u_config/axi_rdata[17]` as the reference
  register of `clk_cfg`, while the reference table of the hand-off README
  names `axi_rdata[23]`, because the write-out picks the register twice
  and the two picks differ. The offset of `axi_rdata[17]` from the mean
  arrival of `clk_cfg` is not reported.
- Paths from the purge lane tags keep 20 to 60 ps of margin at global route,
  less than the 60 ps aimed for.
- The rtl check of the sign-off leaves 11 of 48,444 compare points to
  random cycles instead of a proof (run r27).

Release 1.2.1 and earlier:

- Release 1.2.1 (commit ffd14f1, tag v1.2.1), the hand-off of the release
  1.2 layout, was signed off in run r20. Its figures are in
  `runs/r18_handoff.rst` and `doc/release.rst`.
- Items of release 1.2.1 that release 2.0 leaves as they were: the rtl check
  of the sign-off leaves some compare points to random cycles, the DRC deck
  runs on a sample of windows, SRAM figures are estimates on typical-only
  views, no timing view of the test modes at TT, OpenSTA leaves the
  registers behind the clock gates untimed in the test modes, at-speed
  capture is not timed, review row W6 is a performance note, and `make
  model` needs `rumur` and is not run in CI.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutants checks on
`signoff/sqf_1ghz.toml`, the bench runs in the project's simulator, the
four RTL assertions on their broken copies, then synthesis through global
placement at 1.0 ns with the floorplan check and its bad cases, the
equivalence of the placed netlist with the RTL and the early sign-off
checks. It last passed in 7.5 minutes (447 s) on a clean clone of commit d0c2627
with an empty HOME.

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs under the sign-off command |
| `make bench-sim` | the same twelve runs in the project's simulator |
| `make assertions-bad` | one bench run on each of four broken copies of the RTL, each of which must stop on its assertion |
| `make model` | the two protocol models (needs the `rumur` package, outside CI) |
| `make gds` | synthesis, floorplan, placement, clock tree, routing and GDS |
| `make handoff` | every hand-off view under `build/handoff` from the routed layout, with the read of the constraints and the abstract check |
| `make views` | copies the abstract and the seven timing views into `views/` |
| `make own-checks` | scan shift, four-state reset, clock tree, SRAM release, floorplan and abstract checks, on the routed layout |
| `make own-checks-bad` | each own check, the read of the hand-off constraints and the RTL assertions, on a broken input, which it must reject |
| `make drop-in-reference` | rewrites the pin and M9 strap lists of release 1.2 in `tests/cases/` from that release's routed database (`DROP_DB`) |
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
| [doc/integration.rst](doc/integration.rst) | datasheet of release 2.0 in both speed grades for chip integration: views, pins, macros, port timing, clocks, resets, supply, power, test, hold margins |
| [doc/release.rst](doc/release.rst) | releases 2.0, 1.2.1, 1.2, 1.1 and 1.0: changes, known limitations, hand-off views |
| [runs/](runs/README.rst) | the table of layout runs and a record of each run that decided something |
| [tools/](tools/README.rst) | the team tools, their versions and the step each runs |
