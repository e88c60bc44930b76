# Kalonji-BTB

Kalonji-BTB is the two-level branch target buffer of a server core's front end. A 40-entry
first level in flip-flops predicts the next 32-byte fetch block every cycle, a 2,048-entry
second level in eight 256x64 SRAMs corrects it four cycles later, a 16-entry hit queue keeps
late second-level hits, and an update unit trains both levels from completion. It is built as
a flat hard macro on ASAP7 for 800 MHz at SS (0.63 V, 100 C).

![Routed design (R07): even SRAM bank along the north edge, odd bank in the southeast corner, the keep-out at the northeast corner and the M7 corridor down the middle](runs/r07_routed.png)

**Status: not signed off, and no release.** Run R07 (RTL frozen at 70587a4, flow scripts of
5bbf7d9, record in `runs/r07_closure.rst`) went through every stage to GDS and the whole sign-off
run. Its timing passes in both modes at SS, TT and FF, but its final netlist fails gate-level
simulation: the new scan restitch moved a repair buffer that also fed logic. The restitch is
fixed and now guarded in the tree stage (4e1b720), but the database was not rebuilt in the
session, so no hand-off candidate exists and release 1.0 has not been made. Figures below come
from the run named beside them; each run's record in `runs/` names its commit.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock, SS | 1.25 ns, 40 ps setup uncertainty, 5% derate | WNS +1.8 ps in func, +5.40 ns in shift, extracted by sign-off (R06: +8.1 ps) | R07, scripts of 5bbf7d9 |
| Hold | met at every corner, 10 ps uncertainty | +9.8 ps in func at FF, +6.5 ps in shift at FF; slack passes at SS, TT and FF in both modes | R07, scripts of 5bbf7d9 |
| Function of the final netlist | the bench passes on every netlist | fails 7 of 24 gate-level runs on the final netlist (scan restitch fault, fixed in the flow, not rebuilt); passes on RTL and the synthesized netlist | R07, scripts of 5bbf7d9 |
| Predictions per 1,000 cycles while the L1 hits | 1,000 | 1,000 | bench `+test=workload` |
| L2 hit to fetch redirect | at most 5 cycles | 4, also for the review cases R14 and R15 | bench `+test=l2_override`, `+test=review_loop` |
| Cells | about 50,000 estimated | 43,342 synthesized at 40 L1 entries; 46,852 placed with scan, tree and repair (R06: 51,910) | R07, scripts of 5bbf7d9 |
| Hold buffers after the tree | as few as the paths need | 2,315 with the chains stitched by clock leaf, 7,409 with the placement order on the same tree | R07, scripts of 5bbf7d9 |
| Outline | 1.25:1, 50% starting utilization | die 175.878 x 140.670 um (1.2503:1), locked; 49.8% start, 55.7% final | R07, scripts of 5bbf7d9 |
| Keep-out, pin edges, macro rows, corridor blockage | as planned | floorplan check passes on the final database | R07, scripts of 5bbf7d9 |
| Padding on flops and cells with five or more signal pins | one site each side | intact on 20,197 cells after routing | R07, scripts of 5bbf7d9 |
| SLVT share | at most 35% | 17.9% (8,364 of 46,852 cells) on the final database | R07, scripts of 5bbf7d9 |
| Skew, insertion delay (flops and SRAM clock pins) | 80 ps, 350 ps | skew 51.4 ps, insertion 267.5 ps at SS (43.8 and 201.8 ps at TT, 39.5 and 166.1 ps at FF), on sign-off's extraction | R07, scripts of 5bbf7d9 |
| Signal slew | Liberty limit, 320 ps | 34 pins over at FF, worst 358.3 ps, on two nets (open) | R07, scripts of 5bbf7d9 |
| Clock trunks on M6 and M7 | as planned | 58 of 99 trunk nets with jogs below M6 more than 0.5 um from a pin (open); tree builder's H-tree, with the reason in the plan | R07, scripts of 5bbf7d9 |
| Corridor free, padding intact after routing | as planned | DFM report passes both | R07, scripts of 5bbf7d9 |
| Routing, DRC, LVS | clean | 0 router markers; routing, DRC (sampled windows, no class of error beyond a stock block's) and LVS pass | R07, scripts of 5bbf7d9 |
| Static IR drop | 3% per rail | 1.70% on VSS, 0.87% on VDD (SRAM power an estimate) | R07, scripts of 5bbf7d9 |
| Power on the workload at TT | recorded | 42.4 mW (SRAMs at 2.0 mW each, an estimate) | R07, scripts of 5bbf7d9 |
| Scan shift through every chain | eight chains | passes on the final netlist, 1,173 or 1,174 flops a chain | R07, scripts of 5bbf7d9 |
| Four-state reset | no unknown control output | passes on the RTL, the synthesized and the final netlists | R07, scripts of 5bbf7d9 |
| Function sign-off | lock, design, bench, mutants, coverage | passes on the RTL of 70587a4 (this session) | commit fbd070b |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout.

The test command, which CI runs (with four cores, beside the flow), is:

    signoff run signoff/kalonji_btb.toml --only lock,design,bench,mutants,coverage

Other targets:

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, global placement with scan stitching, repair and legalization into `build/flow/` |
| `make ci-flow` | the flow through global placement, with the floorplan check |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-fourstate` | four-state reset simulation of the RTL in Icarus |
| `make check-scan-shift` | shift through every chain of the placed netlist |
| `make check-vt-share` | SLVT share of the placed cells |
| `make final` | clock tree with the scan chains stitched again by clock leaf, repair, global and detailed routing, the ECO stage, fill, final database, DEF and GDS |
| `make eco` | the ECO stage on the routed database: nets at router markers routed again, setup, hold and slew by threshold swaps on extracted wires, and SLVT drivers that still miss the slew limit grown one size with an incremental route |
| `make views` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and the SDC of each mode into `build/views/` |
| `make update-views` | copies the abstract, the three Liberty models and the two SDCs into `views/`, which sign-off then holds equal to a new build |
| `make images` | the routed layout and the global-route congestion, whole and over the L1 flop array, into `build/flow/reports/` |
| `make signoff` | every stage from an empty build folder to GDS and the views, the whole sign-off run with `--record`, then every own check with its bad input |
| `.ci/run` | everything that CI runs |

Each stage reruns when the content of its inputs changes. `build/` may be a link to a cache
folder. Placement gives the same database at any thread count.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking top-level bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks and reports |
| `tests/cases/` | bad inputs that each own check must fail on, and the ECO resize trial |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | hand-off abstract, timing models and mode SDCs, generated by `make update-views` |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | table of runs and a record of each |

## Closed

- The outline is the locked freeze outline, fixed in the flow settings and held by the floorplan check.
- Hold buffers after the tree: the scan chains are stitched again by clock leaf, 2,315 buffers
  instead of 7,409 on the same tree (R07), with eight balanced chains and the scan shift check passing.
- Global-route setup repair no longer cycles for hours (capped at 60 moves a phase, R07).
- Worst setup and hold paths of each mode are kept in the run record (R07).
- Hand-off views: `make views` builds them and `make update-views` writes the committed copies in
  `views/`, which sign-off holds equal to a new build. The copies in `views/` come from R07's
  database and are not a hand-off (see the status above).

## Open

- Every item in `signoff/pending`: the gate-level and equivalence failures of R07's final netlist
  (fixed in the flow, database not rebuilt), the slew misses on two nets (worst 358.3 ps at FF), and the trunk jogs.
- Slew: the ECO stage's resize of SLVT drivers with an incremental route works up to the detailed
  route, which stopped on DRT-1231 on an untouched pin in R07; the cure (destroy that net's wires
  and route again) is not yet in the step. R07's closing database left the step out (`ECO_RESIZE=0`).
- Trunk jogs: routing the trunk first was tried and withdrawn (the trunk alone still ran a quarter
  of its length on M4 and M5); moving the cluster buffers clear of the M5 and M6 straps is the next
  attempt.
- CI took 21.8 minutes after R06, against an aim of 20. The critical path is synthesis (ABC),
  timing-driven placement and early sign-off; the checks now run beside early sign-off, and 20
  minutes needs a change to synthesis or placement. CI was not timed in a clean clone this session.
- `make signoff` from an empty build folder in one go: started four times from fresh clones; three
  were stopped for faults that the cache build found first, and the fourth in detailed routing so
  that the cache build could reach sign-off within the session.
- Release 1.0, the `--release` run and the integration figures from a release database.
- The restitch fix changes the tree stage's inputs, so the next `make final` rebuilds from the tree
  stage; that build is the next release candidate.
