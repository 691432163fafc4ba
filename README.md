# sqf

sqf is the NVMe submission fencing and fused-command engine of an SSD
controller. It walks 256 submission rings on doorbells, fetches SQEs through
the host DMA, tags each accepted SQE with one of 512 context tags, checks it
against 32 namespace reservations and the LBA range locks of fused
compare-and-write pairs, and dispatches it to the back end. Aborts and
namespace resets purge commands queued in the block or already in the back
end. The block is one flat level in ASAP7 at 900 MHz, with ten single-port
SRAM macros of the release that withdrew the 256 x 128 shape.

![Routed layout](doc/sqf_routed.png)

The picture shows run r06: the staging SRAMs on the north-east, the
context SRAMs on the north-west and the SQ state SRAMs on the south-west.

## Targets and results

The table below sets the specification's limits and goals against the
results. Every figure comes from run r06 on commit 84eb910, the whole sign-off
run or the named project check on the same layout (runs/ holds its record).
`make signoff` on commit 5d85d97 rebuilt the same layout from an empty build
folder and gave SIGNOFF PASS with 29 checks passed, the record among them, and
every own check passed.

| Item | Target | Result | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (29 with the record, 5d85d97) | whole run r06, `make signoff` |
| Clock `clk_core` at SS 0.63 V 100 C | 900 MHz (1.111 ns) | setup slack +33.3 ps | r06, slack |
| Hold, every mode and corner | 0 ps or more | +4.5 ps (func, FF) | r06, slack |
| Placed setup slack at SS, ideal clocks | -55 ps or better | -17.5 ps | r06, `make place-timing` |
| Placed cells | about 50,000, at most 100,000 | 79,414 (59.8% of the core) | r06, placement |
| Synthesized cells | | 68,601 | r06, size |
| Core area, utilization at the floorplan | 54%, about 3:2 | 237.1 x 158.2 um, 54.1%, 1.498:1 | r06, `make check-floorplan` |
| Burst throughput | 1000 SQE per kcycle or more | 1000 | r06, bench |
| Dispatch latency | 9 cycles or fewer | 7 cycles | r06, bench |
| Purge throughput | 500 SQE per kcycle or more | 500 | r06, bench |
| Purge scan | 600 cycles or fewer | 522 cycles | r06, bench |
| Weight-1 rate (walker-limited) | | 432 SQE per kcycle | r06, bench |
| `clk_core` insertion and skew at SS | 350 ps, 80 ps | 316.3 ps, 55.5 ps | r06, `make clock-check` |
| `clk_cfg` insertion at SS | 420 ps | 342.1 ps | r06, `make clock-check` |
| Trunk and tree at SS | 70 ps and 260 ps | 112.1 ps and 204.2 ps | r06, `make clock-check` |
| SRAM clock lead | 40 ps | 34.8 ps | r06, `make clock-check` |
| SLVT share | 32% | 3.3% | r06, `make clock-check` |
| Static IR drop | 2% per rail | 0.99% VDD, 0.90% VSS | r06, ir |
| Power, workload at TT | | 70.1 mW | r06, power |
| Coverage, lines and branches | 90% | 98.7% and 98.0% (99.1% and 98.2% at 5d85d97) | r06, coverage |
| Mutants caught, all and control | 85%, 70% | 27 of 30 and 17 of 20; 29 of 30 and 20 of 20 at 5d85d97 | r06, mutants |

Paths through the SRAMs, their power and the IR drop rest on the SRAMs'
typical-only views and the specification's macro power, so those figures are
estimates.


## Status

Closed:

- The full-size RTL of every unit, frozen at d1abf27, with the purge lane fix
  of review row W2 as the one later change, and `RANGE_LOCKS` of 8 set from
  the cell count.
- The specification, interface, review table, protocol models, reference
  model and the twelve-run self-checking testbench.
- Constraints for the `func` and `shift` modes, the flow to GDS with scan
  chains, the designed clock trunk, routing on M1 to M7 and the hand-off
  views.
- The whole sign-off run in both modes on the routed layout (r06), the
  project's own checks (scan shift, four-state reset, clock tree, SRAM
  release, floorplan) and their bad cases.
- CI (`make ci`) with coverage and mutants.

Open:

- The block places as 79,414 cells against the planned 50,000, because
  the tag states and the ready queue are larger than the plan assumed. The
  specification's ceiling of 100,000 holds.
- The `clk_core` trunk takes 112 ps against its 70 ps budget, and the cause
  has not been analysed. The insertion delay is met.
- Review rows W1 and W3 to W6 are firmware rules or performance notes with no
  RTL change after freeze (doc/design_review.rst).
- One mutant survives the tests added after r06: the reset value of the
  dispatch unit's held-list age rows (`h_older_q`), which no output can see,
  because a row is rewritten whenever its entry becomes valid. The sign-off
  check counts it as a survivor.
- The rtl check left 13 of 46,274 compare points (held-list free bits of the
  dispatch unit and waiting flags of the fused holder) to 20,000 random
  cycles instead of a proof, and the DRC deck ran on a sample of 85 of 425
  windows.
- The protocol models (`make model`) need the `rumur` package and are not
  run in CI.

RTL freeze was declared at commit d1abf27. Every later RTL change names its
reason, a report, a review or a failing test, in its commit message.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutants checks, then synthesis
through global placement with the floorplan check and its bad case, the
equivalence of the placed netlist with the RTL and the early sign-off checks.
It took 13 minutes on a clean clone of commit 5d85d97.

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs under the sign-off command |
| `make model` | the two protocol models (needs the `rumur` package, outside CI) |
| `make gds` | synthesis, floorplan, placement, clock tree, routing and GDS |
| `make own-checks` | scan shift, four-state reset, clock tree, SRAM release and floorplan checks |
| `make own-checks-bad` | each own check on a broken input, which it must reject |
| `make handoff` | GDS, netlist, SPEF, SDC and a Liberty view per corner under `build/handoff` |
| `make picture` | the placed and routed layout pictures under `build/picture` |
| `make signoff` | the whole block from a clean build, the sign-off command and every own check |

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
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and the RTL, their fixes and the tests that cover them |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the protocol models and what they found |
| [doc/testbench.rst](doc/testbench.rst) | testbench runs, checks, figures, coverage and mutants |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/README.rst) | the table of layout runs and a record of each run that decided something |
| [tools/](tools/README.rst) | the team tools, their versions and the step each runs |
