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

![Routed layout of release 2.1](doc/sqf_layout.png)

The routed layout of release 2.1, drawn by `make picture` from the GDS: M3,
M5 and M7 dimmed, the die and the ten SRAMs outlined and named by the memory
they hold. The die is 241.38 x 162.54 um, the outline and pins of release 1.2.

**Release 2.1** (commit c36de80, tag v2.1). The RTL adds 96 clock gates for
power and mends four faults that showed at the ports (below). Its layout
passes the sign-off of both grades with the release bars in the release run
r45, `make signoff` from a clean clone of commit c36de80: SIGNOFF PASS with
30 checks at 1 GHz and SIGNOFF PASS with 30 checks at 900 MHz. Every own
check and its bad case, the bench in the project's simulator, the hold report
and the routed-netlist equivalence passed in the same run. The registers,
logic and clock network take 15.09 mW at 1 GHz against the goal of 18.3 mW
(21.50 mW in release 2.0.1). The figures of this README come from run r45 on
commit c36de80 (runs/r39_repairs.rst, section 5); its layout and figures
equal those of the recording runs r42 and r43 on commit c8454e9, whose RTL
and flow it holds.

The repairs went into a new layout run, not an ECO, so release 2.1 brings no
ECO or metal-change scripts. The only ECO of the block, that of release 1.2
(`eco/held_progress.patch` and the stages of `make eco-gds`), runs at commit
ffd14f1 (release 1.2.1); those files left main with release 2.0
(doc/release.rst, sections 3 to 5).

**Release 2.0.1** (commit 4163c66, tag v2.0.1) stays signed off in both
grades with the release bars (run r32) and is rebuilt from its own commit
(doc/release.rst).

## Targets and results

The table sets the targets of the requirements and the goals of the
specification against the results in both grades. Each figure comes from the
release run r45 (`make signoff` from a clean clone of commit c36de80, the
sign-off of both grades with the release bars and the own checks on the same
layout), unless another run is named.

| Target | Required | 1 GHz grade | 900 MHz grade | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed with the release bars (frozen, antenna, levels and faults not applicable) | SIGNOFF PASS, 30 checks passed (the same four not applicable) | r45, release run |
| Setup at SS, func | 0 or more | +33.0 ps | +144.0 ps | slack |
| Setup at SS, shift and capture | 0 or more | +441.6 ps | +552.6 ps | slack |
| Hold, every mode and corner | 0 or more | +5.9 ps | +5.9 ps | slack |
| Port registers near the domain mean | 50 ps at 1 GHz | `clk_core` 30.0 ps at SS | `clk_core` 30.0 ps at SS (55.6 ps allowed) | clocks |
| Skew per domain | 80 ps | `clk_core` 71.7 ps, `clk_cfg` 16.3 ps, `clk_db` 3.7 ps | same layout | `make clock-check` |
| Insertion delay, core and config | 350 ps, 420 ps | 324.2 ps, 345.4 ps | same layout | `make clock-check` |
| Clock trunk, SRAM clock lead | 90 ps, 40 ps | 84.4 ps, 33.6 ps | same layout | `make clock-check` |
| Static IR drop per rail | 1.0% at 1 GHz, 2% at 900 MHz | VDD 0.766%, VSS 0.725% (estimate) | VDD 0.723%, VSS 0.684% (estimate) | ir |
| Registers, logic and clock network, workload at TT | 18.3 mW at 1 GHz, 16.5 mW at 900 MHz | 15.09 mW (21.50 mW in release 2.0.1, run r33) | 13.59 mW (19.36 mW) | power, goals |
| Power, workload at TT | | 67.59 mW (estimate, SRAMs on typical-only views) | 63.35 mW (estimate) | power |
| Outline (drop-in for release 1.2) | 241.38 x 162.54 um, same pins and M9 straps | 39,234 um2, pins and straps equal | same layout | `make check-floorplan` |
| Utilization | 56.7% derived (specification, section 10.4) | 57.1% at the floorplan, 62.0% placed | same layout | `make check-floorplan` |
| Cells | 100,000 or fewer | 78,842 logic cells after synthesis, 87,942 placed | same layout | size, `make check-floorplan` |
| SLVT share | 32% or less | 3,393 cells (3.7%) | same layout | `make clock-check` |
| Scan | full scan, every chain flushed | 15,437 flops in 16 chains | same layout | `make scan-shift` |
| Routed netlist against the RTL | proved, scan inactive | proved | same netlist | `make equivalence-routed` |
| Dispatch latency, context read | 9 cycles, 1 cycle | 7, 1 | 7, 1 | bench |
| Burst and purge rates, purge scan | 1000 and 500 per kcycle, 600 cycles | 1000, 500, 522 cycles | 1000, 500, 522 cycles | bench |
| Weight-1 rate (one fetch every two cycles) | | 428 SQEs per kcycle (435 in release 2.0.1; runs/r39_repairs.rst, section 2) | 431 | bench |
| Held command under contention | 413 cycles | 78 cycles | 79 cycles | bench |
| Coverage, lines and branches | 90% | 99.5%, 98.7% | 99.5%, 98.7% | coverage |
| Mutants caught, all and control (release draw) | 85%, 70% | 30 of 30, 19 of 20 (the survivor argued equivalent, doc/testbench.rst section 7.3) | 30 of 30, 19 of 20 | mutants |

## Closed and open

Closed in release 2.1:

- Release 2.1 is signed off: the release run r45 from a clean clone of
  commit c36de80 passed the sign-off of both grades with the release bars,
  and every own check, bad case, bench run, the hold report and the
  routed-netlist equivalence (runs/r39_repairs.rst, section 5). Its commit
  carries the tag v2.1.
- Four faults of the RTL of commit 83de713 are mended, each with a bench run
  that fails on that RTL with its own message (`make repairs-bad`): the
  ring walker passed over an SQ whose fetch was refused (`fairness`), a purge
  scan was starved of completion room by SQEs ending at intake
  (`purge_room`), an abort missed a second half whose fetch had not been
  taken (`abort_waiting`), and the doorbell FIFO replayed stale doorbells
  after a short reset (`reset_pulse`). The specification, the interface
  description and the integration datasheet state the mended rules
  (doc/release.rst, section 1).
- Ninety-six clock gates lower the registers, logic and clock network from
  21.50 mW (release 2.0.1, run r33) to the figures in the table, against
  goals of 18.3 mW at 1 GHz and 16.5 mW at 900 MHz.
- The documents give the reset release of `be_retire_ready`, the edge that
  takes a register write (its AW and W handshake), the order of the rules for
  failed pairs, that a create of an enabled SQ is not allowed, that a
  namespace reset names an NSID from 1 to 32, and the purge kind values.

Open:

- The fused holder can ask for a one-SQE second-half fetch in the cycle in
  which a fetch that already carries the second half is charged, so the SQ's
  next fetch carries one plain SQE (rate, not order or data). The random run
  shows it on seed 27 at 1.0 ns, on this RTL and on that of 83de713. It was
  found after the layout and is not mended (runs/r39_repairs.rst, section 4).
- The random run's back-pressure phase reaches its cases by chance: seeds 4,
  19 and 20 of a sweep end without a completion offered from the skid entry.
  The sign-off runs seed 7, which reaches both.
- An abort whose SQ holds a waiting first half stays busy until the next SQE
  of that SQ arrives (specification, section 4.5).
- Under refused fetches the walker's order is not strict round robin; with
  `dma_fetch_ready` high one cycle in three the shares are within 40%.
- The doorbell FIFO's write-side hold acts only for resets below the minimum
  low time in a zero-delay simulation, so no bench run reaches it.
- `make equivalence-release` proves the clock-gated RTL of commit 83de713
  equal to release 2.0.1; the repairs change the function, so it runs at that
  commit only, outside CI and `make signoff`.
- Runs r33 to r38 of the power work have no record file of their own
  (doc/release.rst, section 1, gives their figures).
- Carried over from release 2.0.1: OpenSTA leaves the registers behind the
  clock gates untimed in the test modes (the layout tool and the sign-off
  time them), the sign-off's rtl check leaves a few compare points to random
  cycles, the DRC deck runs on a sample of windows, SRAM figures are
  estimates on typical-only views, at-speed capture is not timed, and
  `make model` needs `rumur` and is not run in CI.

The longer notes of every release, with their changes and known
limitations, are in [doc/release.rst](doc/release.rst).

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's lock, design, bench, coverage and mutants checks on `signoff/sqf_1ghz.toml`, the bench runs in the project's simulator, the bench runs on the broken RTL copies of the assertions and the mutant phases, the four repair runs on the RTL before the repairs (`make repairs-bad`), then synthesis through global placement with the floorplan check and its bad cases, the equivalence of the placed netlist and the early sign-off checks. It passed in 10 min on a clean clone of commit c8454e9 with an empty HOME; later commits change documents and `runs/signoff.csv` only.

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs under the sign-off command |
| `make bench-sim` | the same twelve runs in the project's simulator |
| `make assertions-bad`, `make walker-bad` | bench runs on broken copies of the RTL, each of which must fail |
| `make repairs-bad` | the four repair runs on the RTL of commit 83de713, each of which must fail with its own message |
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
