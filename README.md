# Kalonji-BTB

Kalonji-BTB is the two-level branch target buffer of a server core's front end. A 40-entry
first level in flip-flops predicts the next 32-byte fetch block every cycle, a 2,048-entry
second level in eight 256x64 SRAMs corrects it four cycles later, a 16-entry hit queue keeps
late second-level hits, and an update unit trains both levels from completion. It is built as
a flat hard macro on ASAP7 for 800 MHz at SS (0.63 V, 100 C).

![Routed design (R06): even SRAM bank along the north edge, odd bank in the southeast corner, the keep-out at the northeast corner and the M7 corridor down the middle](runs/r06_routed.png)

**Status: not signed off.** The latest complete run is R06 (scripts of dc2c6b4): its whole sign-off run passes every check but one pin's slew at FF, 0.8 ps over the limit, and the project's DFM report still finds trunk nets with jogs below M6 near their pins. Both stand in `signoff/pending`. Run R07, with the scan chains stitched again by clock leaf and slew margins in repair, is being routed; its record so far is `runs/r07_closure.rst`. Figures below come from the
run named beside them; each run's record in `runs/` names its commit.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock, SS | 1.25 ns, 40 ps setup uncertainty, 5% derate | WNS +8.1 ps in func, extracted, after the ECO stage (-3.3 ps before it); +5.4 ns in shift | R06 |
| Hold | met at every corner, 10 ps uncertainty | +9.1 ps in func at FF, +9.1 ps in shift at FF, +10.7 ps in shift at SS | R06 |
| Predictions per 1,000 cycles while the L1 hits | 1,000 | 1,000 | bench `+test=workload` |
| L2 hit to fetch redirect | at most 5 cycles | 4, also for the review cases R14 and R15 | bench `+test=l2_override`, `+test=review_loop` |
| Cells | about 50,000 estimated | 43,342 synthesized at 40 L1 entries; 51,910 placed with scan, tree and repair (R06); R07 has 5,094 fewer hold buffers after the tree | R06, R07 |
| Outline | 1.25:1, 50% starting utilization | die 175.878 x 140.670 um (1.2503:1), 49.8% start, 57.2% final | R06 |
| Keep-out, pin edges, macro rows, corridor blockage | as planned | floorplan check passes on the final database | R06 |
| Padding on flops and cells with five or more signal pins | one site each side | intact on 20,196 cells after routing | R06 |
| SLVT share | at most 35% | 16.0% (8,294 of 51,910 cells) on the final database | R06 |
| Skew, insertion delay (flops and SRAM clock pins) | 80 ps, 350 ps | skew 51.0 ps, insertion 265.7 ps at SS (43.8 and 200.6 ps at TT, 40.0 and 165.2 ps at FF), extracted | R06 |
| Clock pin slew at TT | 60 ps | 43.3 ps | R06 |
| Signal slew | Liberty limit, 320 ps | 320.8 ps on one pin at FF (open) | R06 |
| Clock trunks on M6 and M7 | as planned | 58 of 99 trunk nets with jogs below M6 more than 0.5 um from a pin (open); tree builder's H-tree, not the planned spines | R06 |
| Corridor free, padding intact after routing | as planned | DFM report passes both | R06 |
| Routing, DRC, LVS | clean | 0 router markers; DRC passes on 54 of 270 sampled windows with no class of error beyond a stock block's; LVS (metal traced to pins, no deck for the kit) passes | R06 |
| Static IR drop | 3% per rail | 1.50% (SRAM power an estimate) | R06 |
| Power on the workload at TT | recorded | 42.4 mW (SRAMs at 2.0 mW each, an estimate) | R06 |
| Scan shift through every chain | eight chains | passes on the final netlist, 1,173 or 1,174 flops a chain | R06 |
| Four-state reset | no unknown control output | passes on the RTL, the synthesized and the final netlists | R06 |
| Function sign-off | lock, design, bench, mutants, coverage | passes; mutants 30 of 30 and 20 of 20, coverage 100% of 354 lines and 152 branches | 70587a4 |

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
- Hold buffers after the tree: the scan chains are stitched again by clock leaf after the tree, which took hold repair from 7,409 to 2,315 buffers on the same tree (R07).
- Global-route setup repair no longer cycles for hours: it is capped at 60 moves a phase (R07).

## Open

- Every item in `signoff/pending`: one pin's slew at FF (R06) and the trunk jogs below M6 (R06).
  R07 repairs with 20% slew and capacitance margins and can grow an SLVT driver in the ECO stage
  with an incremental route; its routed result is not in yet.
- The trunk jogs: routing the trunk before the signal nets was tried in R07 and withdrawn (the
  trunk alone still ran a quarter of its length on M4 and M5); moving the cluster buffers clear
  of the M5 and M6 straps is the next attempt.
- CI took 21.8 minutes after R06, against an aim of 20. R07's breakdown puts synthesis (ABC),
  timing-driven placement and early sign-off on the critical path; the checks now run beside
  early sign-off, and reaching 20 minutes needs a change to synthesis or placement.
- `make signoff` from an empty build folder in one go: started from a fresh clone four times in
  R07; three starts were stopped for flow faults found in the cache build, and the fourth was
  stopped in detailed routing so that the cache build could finish within the session.
- Release 1.0 and its hand-off views from the closing database.
