# Kalonji-BTB

Kalonji-BTB is the two-level branch target buffer of a server core's front end. A 40-entry
first level in flip-flops predicts the next 32-byte fetch block every cycle, a 2,048-entry
second level in eight 256x64 SRAMs corrects it four cycles later, a 16-entry hit queue keeps
late second-level hits, and an update unit trains both levels from completion. It is built as
a flat hard macro on ASAP7 for 800 MHz at SS (0.63 V, 100 C).

![Routed design (R14, release 1.2): even SRAM bank along the north edge, odd bank in the southeast corner, the keep-out at the northeast corner and the M7 corridor down the middle](runs/r14_routed.png)

**Release 1.2 adds the L2 lookup enable, built as an ECO on release 1.1.** An enable packet now
selects its setting with `upd_type` (0 the BTB enable, 1 the new L2 lookup enable), so software
can run the front end on the first level alone. Release 1.1 is frozen (RTL 70587a4, flow scripts
of 7ea0758) and `make` still rebuilds it. The change is a patch of the RTL, model and bench
(`eco/l2_enable.patch`), applied by make to a copy under `build/`, and a scripted ECO stage
(`eco/l2_enable.tcl`) that adds 11 cells to release 1.1's routed database and routes only the
nets that they touch. The ECO database is run R14 (`runs/r14_eco_l2_enable.rst`), and its sign-off
configuration is `signoff/kalonji_btb_l2_enable.toml`, with the same locked limits, a `[frozen]`
table on release 1.1's database and its own goals. R14 was built in a fresh clone beside the project
checkout, from an empty build folder at eight threads (release 1.1's stages by `make views` at
344750b, whose release 1.1 files are those of 1133ad8, then `make signoff` at 1133ad8), and both sign-off
configurations give SIGNOFF PASS there: `kalonji_btb` (release 1.1, rebuilt with the same DEF as
R12) and `kalonji_btb_l2_enable` (release 1.2), each in the whole run with `--record` and in the
`--release` run, with the lock group run in the same runs. Every project check passes on both
final databases, and the DFM hand-off report is clean on both.
Release 1.2 is commit 1133ad8, tagged `1.2`, the commit that the release clone built; later
commits change documents only.

**Release 1.1, the base.** Release 1.1 is commit f3dc6f7, tagged `1.1`, run R12
(`runs/r12_release.rst`), signed off with `SIGNOFF PASS` and every project check passing.
Release 1.0 (commit 181fc6e, tag `1.0`, run R08) passed sign-off too but left the DFM report's
clock-trunk rule open. No item is pending, so there is no `signoff/pending`.

## Targets and results

All results are from run R14, the ECO database of release 1.2 (flow scripts of 7ea0758, ECO
scripts of 1133ad8, built in the release clone), on sign-off's extraction where timing is concerned. Release 1.1 (R12)
gives the same figures within 0.4 ps of slack, one flop and eleven cells (`runs/r14_eco_l2_enable.rst`).

| Target | Specification | Result |
|---|---|---|
| Clock, SS | 1.25 ns, 40 ps setup uncertainty, 5% derate | WNS +6.9 ps in func, +5.41 ns in shift |
| Hold | met at every corner, 10 ps uncertainty | +7.2 ps in func and in shift at FF; slack passes at SS, TT and FF in both modes |
| Function of the final netlist | the bench passes on every netlist | 24 of 24 gate-level runs pass; the final netlist is equivalent to the resynthesized patched RTL and to the patched RTL |
| Predictions per 1,000 cycles while the L1 hits | 1,000 | 1,000 (bench `+test=workload`, and again in `+test=config` after L2 lookups come back on) |
| L2 hit to fetch redirect | at most 5 cycles | 4 (bench `+test=l2_override`, `+test=review_loop`, and `+test=config` after L2 lookups come back on) |
| Cells | about 50,000 estimated | 43,521 synthesized from the patched RTL at 40 L1 entries; 46,945 in the final database with scan, tree and repair |
| Outline | 1.25:1, 50% starting utilization | die 175.878 x 140.670 um (1.2503:1, the locked outline), sized at 50%; 55.8% of the core used |
| Keep-out, pin edges, macro rows, corridor blockage | as planned | floorplan check passes on the final database |
| Padding on flops and cells with five or more signal pins | one site each side | intact after the ECO (DFM report) |
| SLVT share | at most 35% | 17.6% (8,246 of 46,945 cells) |
| Skew, insertion delay (flops and SRAM clock pins) | 80 ps, 350 ps | skew 62.4 ps, insertion 279.1 ps at SS (47.1 and 204.3 ps at TT, 38.8 and 163.9 ps at FF) |
| Signal slew | Liberty limit, 320 ps | worst 273.7 ps at SS, 265.0 ps at FF |
| Clock trunks on M6 and M7 | from the root through the cluster buffers | all 99 trunk nets on the rule (DFM report) |
| Corridor free | as planned | DFM report passes |
| Routing, DRC, LVS | clean | 0 router markers; routing, DRC (258 rules on 54 of 270 windows, no class of error beyond a stock block's) and LVS pass |
| Static IR drop | 3% per rail | 1.67% on VSS, 0.87% on VDD (SRAM power an estimate) |
| Power on the workload at TT | recorded | 42.4 mW (SRAMs at 2.0 mW each, an estimate) |
| Scan shift through every chain | eight chains | passes on the final netlist, 1,173 or 1,174 flops a chain |
| Four-state reset | no unknown control output | passes on the patched RTL, its synthesized netlist and the final netlist |
| Function sign-off | lock, design, bench, mutants, coverage | passes (coverage 100% of lines and branches) |
| ECO, frozen to release 1.1 | ports, pins, pin order, outline, placement kept | kept; 11 cells added, none moved, removed or resized, 28 nets rerouted, within the goals of 39, 0, 130, 21 and 51 |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout.

The test command, which CI runs (with four cores, beside the flow), checks the function of both
releases. Release 1.2's sources are the patched copy that `make eco-source` writes:

    signoff run signoff/kalonji_btb.toml --only lock,design,bench,mutants,coverage
    make eco-source
    signoff run signoff/kalonji_btb_l2_enable.toml --only lock,design,bench,mutants,coverage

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
| `make eco` | the ECO stage on the routed database: nets at router markers routed again, setup, hold and slew by threshold swaps on extracted wires, and SLVT drivers that still miss the slew limit grown one size with an incremental route, or a whole-die route where that stops |
| `make views` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and the SDC of each mode into `build/views/` |
| `make update-views` | copies the abstract, the three Liberty models and the two SDCs into `views/`, which sign-off then holds equal to a new build |
| `make check-clock-tree` | skew and insertion delay over the flop and SRAM clock pins of the database after the tree (at `make signoff`, of the final database on sign-off's extraction) |
| `make check-dfm` | the DFM hand-off report of the routed database: corridor, clock trunks and padding |
| `make images` | the routed layout and the global-route congestion, whole and over the L1 flop array, into `build/flow/reports/` |
| `make eco-source` | the frozen RTL, bench and design description copied to `build/eco/l2_enable/src` and patched with `eco/l2_enable.patch` |
| `make eco-synth` | synthesis of the patched copy by the frozen flow, the reference for equivalence |
| `make eco-final` | the release 1.2 ECO stage on release 1.1's final database: new cells, placement in fill, route of the changed nets, final database, DEF and GDS in `build/eco/l2_enable/flow/` |
| `make eco-views`, `make update-eco-views` | release 1.2's hand-off views into `build/eco/l2_enable/views/`, and its committed copies in `views/l2_enable/` |
| `make eco-own-checks` | the own checks on the ECO database, its netlists and the patched RTL |
| `make eco-image` | a picture of the ECO's changed area |
| `make signoff` | every stage of both releases from an empty build folder to GDS and the views, both sign-off runs with `--record`, and every own check on both final databases (the bad inputs on release 1.1's) |
| `.ci/run` | everything that CI runs |

Each stage reruns when the content of its inputs changes. `build/` may be a link to a cache
folder. `NUM_CORES` sets the thread count (8 unless given). From an empty build folder at
`NUM_CORES=12`, R12 took 1 h 26 min to the views, 38 minutes of it in detailed routing at a
peak of 22 GB, and the sign-off run with the own checks took another 35 minutes (R08 took
2 h 58 min and 50 minutes on a slower host). R14's release clone at `NUM_CORES=8` took
1 h 32 min for release 1.1's `make views` and then 59 minutes for `make signoff`, which built
the ECO (16 minutes for the ECO stage with its two route attempts, peak 19.4 GB), the patched
synthesis and the views of release 1.2, and ran both sign-off configurations and every own check;
other work ran on the machine beside it.
Placement and the tree gave the same database at 6, 8 and 12 threads. `make views` on an empty
build folder runs every stage first.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking top-level bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks and reports |
| `eco/` | release 1.2: the RTL, model and bench patch, the ECO stage scripts and their make rules |
| `tests/cases/` | bad inputs that each own check must fail on, the ECO resize trial and the trunk keep-out trial |
| `signoff/` | sign-off configuration and the locked limits; a miss would be listed in `signoff/pending` |
| `views/` | hand-off abstract, timing models and mode SDCs of release 1.1, generated by `make update-views`, and of release 1.2 in `views/l2_enable/`, generated by `make update-eco-views` |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | table of runs and a record of each |

## Closed

- Release 1.2, the L2 lookup enable: the specification (Kalonji-BTB interface, "Configuration",
  "Requests that meet" and "State"), the integration notes and the plan state it; the reference
  model and the bench cover it in `+test=config`, `+test=reset` and the random mixes, with twelve
  runs kept; review findings E1 to E5 are closed in the design review. The patch leaves
  `git diff 70587a4 -- rtl tb` empty.
- ECO stage on release 1.1's database (R14): 11 cells by query, placed in fill beside their loads
  with the DFM padding kept, the register on its neighbour's clock leaf and in chain 1 beside it,
  no hold buffer needed, and an incremental route of the changed nets. The route stopped once on
  DRT-1231 at an untouched scan-enable net, whose wires were then removed too, and the second
  attempt ended with no marker. No whole-die route ran, and no repair was needed.
- Sign-off of release 1.2: `signoff/kalonji_btb_l2_enable.toml` passes every check on R14's
  database, equivalence with the resynthesized patched RTL and the frozen rule included, and every
  own check passes on it (floorplan and scan, scan shift, four-state reset on the patched RTL and
  both netlists, SLVT share, clock tree, DFM report).
- Release run of both releases from a fresh clone: `make signoff` and both `--release` runs give
  SIGNOFF PASS for `kalonji_btb` and `kalonji_btb_l2_enable`, with the lock group in the same runs
  (it was not applicable in release 1.1's runs), and every own check passes on both databases.
- Outline: the locked freeze outline, fixed in the flow settings and held by the floorplan check.
- Signal slew: global route ends with electrical repair against 224 ps, since extraction raised
  high-fanout nets up to 1.4 times over the estimate; the worst pin went from 358.3 ps (R07) to
  266.3 ps at FF (R08), and is 273.7 ps at SS and 265.0 ps at FF in R12.
- Hold buffers after the tree: the scan chains are stitched again by clock leaf, 2,315 buffers
  instead of 7,409 on the same tree, with eight balanced chains; the tree stage stops if the
  restitch changes the source of any functional pin (R07's fault).
- Global-route setup repair no longer cycles for hours (capped at 60 moves a phase).
- Worst setup and hold paths of each mode are kept in each closing run's record.
- Clock trunks on M6 and M7: the route stage draws the trunk itself, with a via stack at each
  pin, M6 branches and M7 spines, and holds it fixed while the router works (`flow/trunk.tcl`).
  Held shapes on M2 and M3 grow across their tracks only, so that pins on the same track keep
  their access. In R12 all 99 trunk nets meet the rule, where R08 had 58 off it, for 9 ps more
  skew at SS (`runs/r12_release.rst`, with the earlier attempts in `runs/r08_release.rst` and
  `runs/r10_clock_trunk.rst`).
- `make signoff` from an empty build folder: R08 ran every stage to GDS, the views and the whole
  sign-off run in 2 h 58 min at twelve threads; the own checks ran in a second `make signoff` in
  the same clone after a fault in the recipe was fixed, with no stage rebuilt. R12 ran every
  stage from an empty build folder as `make views`, `make update-views` and `make signoff`,
  since a new database changes the committed views that sign-off holds equal to a new build.
- Hand-off views: built from R12's database, committed under `views/`, and held equal to a new
  build by sign-off; `--release` passes. The new trunk changed only the three Liberty models.
- ECO resize step: a larger cell on the routed database is legalized and its nets routed again
  incrementally; where that route stops on DRT-1231, the whole die is routed again from the
  guides that the database keeps (R09). On R07's database, where every incremental route stops
  on an untouched net's wire, the trial ends routed with the cell grown (76 min at twelve
  threads), and the whole ECO stage ends routed with its two drivers grown (86 min). There the
  new wires left setup at -0.8 ps and two other pins up to 1.4 ps over the slew limit, and the
  stage does not repair again after that route.

## Open

- Blocks fetched during the sweep that turns L2 lookups on are updated after it with no L2 way
  and can leave a second copy of their branch, as after invalidate-all. The design removes such
  copies as it removes any duplicate (the lower way is used and the other is invalidated when the
  update unit is idle), but the bench measures the copies only with fetch held during that sweep.
- CI runs the function checks of the ECO configuration but neither its early sign-off nor any of
  its layout, which need the ECO database. Its SDC and ports are release 1.1's, whose early
  sign-off CI runs; the ECO itself runs only in `make signoff`.
- The ECO stage's marker route, which routes again the nets at the first route's markers, runs
  in a session of its own since 7ea0758. Where it stops on DRT-1231, the stage routes the whole
  die again in another session from the database with those nets' wires removed, and then
  carries on. The switch was tried on R11's database, where the marker route stopped on
  DRT-1231 at `tag_q[31]/SE` and the fallback started, with a stand-in for the whole-die route.
  The whole-die route itself, with the trunk held, routed R12's database to 0 markers in 35
  minutes with the DFM report clean (R13, `runs/r13_eco_fallback_route.rst`). The two have not
  yet run together on one database, since R12's route left no marker.
- During the resize step's fallback the stopped session holds about 20 GB while the whole-die
  route peaks at 23 GB, close to this machine's 47 GB in all.
- CI time: `.ci/run`, which now also runs release 1.2's function checks (3 minutes at four
  threads, after release 1.1's), passed in 588 s in a fresh clone of 1133ad8 with an empty HOME,
  with the release clone's ECO stage running beside it. Before release 1.2 it passed in 966 s
  (16.1 minutes) in a fresh clone of e05ae75 and in 987 s in one of 6fce550, each with an empty
  HOME, on the machine that built R12, where synthesis takes half as long as on earlier hosts.
  With the same CI files it took 1,071 to 1,503 s on earlier hosts (CI's own runs of bdd99bb
  and 68b6936, and fresh clones up to 73a4ee6), so the 20-minute aim holds only on the faster
  host, and nothing was cut. On that machine global placement alone varied from 6.5 to 9.1
  minutes between runs, and took 8.3 minutes at twelve threads, with the same database as at
  CI's eleven. In R10's trials the time is in placement's timing-driven
  rebuffering (314 s of a 9.5-minute placement) and in ABC (324 s of synthesis); virtual
  timing-driven iterations and placement at one corner did not cut it, and placement without
  timing-driven iterations left the placement stage's repair stalled at -416.6 ps. A cut
  changes the design that `make signoff` builds, so it needs a closure run of its own.
