# Kalonji-BTB

Kalonji-BTB is the two-level branch target buffer of a server core's front end. A 40-entry
first level in flip-flops predicts the next 32-byte fetch block every cycle, a 2,048-entry
second level in eight 256x64 SRAMs corrects it four cycles later, a 16-entry hit queue keeps
late second-level hits, and an update unit trains both levels from completion. It is built as
a flat hard macro on ASAP7 at SS (0.63 V, 100 C), and from release 2.0 one layout serves two
speed grades, 850 MHz and 800 MHz.

![Routed design of release 1.2 (R14): even SRAM bank along the north edge, odd bank in the southeast corner, the keep-out at the northeast corner and the M7 corridor down the middle](runs/r14_routed.png)

**Release 2.0 is in progress and not signed off.** It closes the block at 850 MHz (1.176 ns) and
signs the same final database off at 800 MHz, with release 1.2's function cycle for cycle. Main
now holds release 1.2's function in `rtl/` and `tb/` (the bench is the locked one), and both
sign-off configurations pass their function groups on it: `kalonji_btb_850` and `kalonji_btb`
(lock, design, bench, mutants and coverage). No release 2.0 layout exists yet, so `make signoff`
on main does not pass, and the committed views of releases 1.1 and 1.2 stay at their commits.
The picture above and the 800 MHz results below are release 1.2's (run R14).

## Targets and results

The 800 MHz results are those of release 1.2 (run R14, the ECO database of 1133ad8, on
sign-off's extraction). No 850 MHz figure has been measured on a routed database yet. The trial
R15 (`runs/r15_trial_850.rst`) took release 1.2's RTL through global route at 1.176 ns.

| Target | 800 MHz grade | 850 MHz grade | Result at 800 MHz (R14) | Result at 850 MHz |
|---|---|---|---|---|
| Clock at SS, setup uncertainty 40 ps, derate 5% | 1.25 ns | 1.176 ns | WNS +6.9 ps in func, +5.41 ns in shift | +10.3 ps at global route (R16), not yet routed |
| Port budgets: redirect and `pred_ready` in, update in, predictions out, other ports | 600, 650, 450, 650 ps | 565, 612, 425, 612 ps | met | not yet routed |
| Hold, 10 ps uncertainty | met at every corner | same | +7.2 ps in func and shift at FF | not yet routed |
| Function of the final netlist | the bench passes on every netlist | same | 24 of 24 gate-level runs pass | not yet built |
| Predictions per 1,000 cycles while the L1 hits | 1,000 | 1,000 | 1,000 | 1,000 in RTL simulation at 1.176 ns |
| L2 hit to fetch redirect | at most 5 cycles | same | 4 | 4 in RTL simulation at 1.176 ns |
| Cells | about 50,000 estimated | same | 46,945 in the final database | 42,796 synthesized at 1.176 ns (R16) |
| Outline | die 175.878 x 140.670 um | same | kept | kept (fixed in the flow settings) |
| Pins and pin order | as planned | release 1.2's | as planned | not yet built (own check `check-abstract`) |
| SLVT share | at most 35% | same | 17.6% | not yet routed |
| Skew, insertion delay | 80 ps, 350 ps | same | 62.4 ps, 279.1 ps at SS | not yet routed |
| Clock trunks on M6 and M7, corridor free, padding | DFM report clean | same | clean | not yet routed |
| Routing, DRC, LVS | clean | same | clean | not yet routed |
| Static IR drop | 3% per rail | same | 1.67% on VSS, 0.87% on VDD | not yet routed |
| Power on the workload at TT | recorded | recorded | 42.4 mW | not yet routed |
| Scan shift, eight chains | passes | same | passes | not yet built |
| Four-state reset | no unknown control output | same | passes | passes on the RTL |

## Releases

| Release | Commit | Run | Function | Rebuild |
|---|---|---|---|---|
| 1.0 | 181fc6e | R08 (`runs/r08_release.rst`) | first release, 800 MHz; the DFM report's clock-trunk rule open | clone, `git checkout 181fc6e`, `make signoff` |
| 1.1 | f3dc6f7 | R12 (`runs/r12_release.rst`) | 800 MHz, signed off, DFM report clean | clone, `git checkout f3dc6f7`, `make signoff` |
| 1.2 | 1133ad8 | R14 (`runs/r14_eco_l2_enable.rst`) | release 1.1 with the L2 lookup enable, an ECO of 11 cells on its routed database, signed off | clone, `git checkout 1133ad8`, `make signoff` (R14 ran `make views` at 344750b first, with the same release 1.1 files) |
| 2.0 | not yet | | release 1.2's function at 850 MHz and 800 MHz from one layout | |

A rebuild of an older release starts from an empty build folder and reproduces its layout and
its sign-off. Its lock group compares the project with today's locked limits and bench, which
are release 2.0's, so it is not part of that rebuild. The releases are named by commit, since a
clone carries no tags.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout.

The test command, which CI runs, checks the function of the shared RTL and bench. Mutants and
coverage run once, in the 850 MHz configuration, and the 800 MHz configuration runs its bench at
its own period:

    signoff run signoff/kalonji_btb_850.toml --only lock,design,bench,mutants,coverage
    signoff run signoff/kalonji_btb.toml --only lock,design,bench

CI also runs the flow through global placement at 850 MHz, the floorplan check with its bad input,
and early sign-off of both configurations on the placed database.

`constraints/func.sdc` takes the grade from the environment variable `SPEED_GRADE` (800 or 850),
which the sign-off configurations set for each grade. The flow closes the 850 MHz grade, and
`make SPEED_GRADE=800 ...` builds at 800 MHz instead.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, global placement with scan stitching, repair and legalization into `build/flow/` |
| `make ci-flow` | the flow through global placement, with the floorplan check |
| `make global-route` | clock tree with the scan chains stitched again by clock leaf, repair, and global route with repair on its wires |
| `make path-groups` | setup slack and failing endpoints by path group (`build/flow/reports/`) |
| `make final` | detailed routing, the ECO stage, fill, final database, DEF and GDS |
| `make eco` | the ECO stage on the routed database: nets at router markers routed again, setup, hold and slew by threshold swaps on extracted wires, and SLVT drivers that still miss the slew limit grown one size |
| `make views` | GDS, abstract LEF, netlist and SPEF, and for each grade a Liberty model per corner and the functional SDC, with the shift SDC, into `build/views/` |
| `make update-views` | copies the abstract, the Liberty models and the SDCs into `views/`, which sign-off then holds equal to a new build |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-fourstate` | four-state reset simulation of the RTL in Icarus |
| `make check-scan-shift` | shift through every chain of the placed netlist |
| `make check-vt-share` | SLVT share of the placed cells |
| `make check-clock-tree` | skew and insertion delay over the flop and SRAM clock pins |
| `make check-dfm` | the DFM hand-off report of the routed database: corridor, clock trunks and padding |
| `make check-abstract` | the abstract's outline, pins and pin order against release 1.2's |
| `make images` | the routed layout and the global-route congestion into `build/flow/reports/` |
| `make signoff` | every stage from an empty build folder to GDS and the views, sign-off of `kalonji_btb_850` and then `kalonji_btb` with `--record`, and every own check with its bad input |
| `.ci/run` | everything that CI runs |

Each stage reruns when the content of its inputs changes. `build/` may be a link to a cache
folder. `NUM_CORES` sets the thread count (8 unless given). From an empty build folder at
`NUM_CORES=12`, R12 took 1 h 26 min to the views, 38 minutes of it in detailed routing at a peak
of 22 GB, and its sign-off run with the own checks took another 35 minutes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking top-level bench |
| `constraints/` | SDC for the `func` and `shift` modes; `func` for both grades |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks and reports |
| `tests/cases/` | bad inputs that each own check must fail on, the ECO resize trial and the trunk keep-out trial |
| `signoff/` | sign-off configurations of both grades, their shared layout part and the locked limits; a miss would be listed in `signoff/pending` |
| `views/` | hand-off abstract, timing models and mode SDCs, generated by `make update-views` (empty until release 2.0 has a final database) |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | table of runs and a record of each |

## Closed

- Release 2.0 sources: release 1.2's function folded into `rtl/` and `tb/` (the bench equals the
  locked copy), and release 1.2's patch, ECO stage, configuration and views removed from main.
  Both configurations pass lock, design, bench, mutants (30 and 20 drawn) and coverage on it.
- Constraints by mode and grade: one functional SDC with the grade's period and budgets, one
  shift SDC; a design description and a sign-off configuration for each grade, with the layout
  part shared.
- Own check of the abstract against release 1.2's outline, pins and pin order, seen to fail on a
  moved pin (`make check-abstract-bad`); not yet run on a release 2.0 abstract.
- Design review rows F1 to F5 of the release 2.0 plan are in the design review page.
- Trial at 1.176 ns (R15): synthesis, placement with scan, the clock tree and global route, with
  the path-group table beside R12's routed slack less 74 ps, the worst paths and the layout
  pictures.
- First restructuring (R16, `runs/r16_update_head.rst`): the update unit's oldest packet sits in
  a fixed head register with its L1 set decoded at the port, and the queue's valid bits leave the
  entries' clock gates. Both configurations pass every function group on it.

## Open

- Release 2.0 layout: detailed routing, the ECO stage, both sign-off runs and the release run.
  The trial R15 at 1.176 ns ended global route at -28.1 ps (97 L1 clock-gate enables, all from
  the update unit's read pointer). R16's restructuring of the update buffer and the queue's
  valid bits ends global route at +10.3 ps with no failing group, where R12 (release 1.1) stood
  at 1.25 ns before it lost 31 ps in routing.
- Blocks fetched during the sweep that turns L2 lookups on are updated after it with no L2 way
  and can leave a second copy of their branch, as after invalidate-all. The design removes such
  copies as it removes any duplicate, but the bench measures the copies only with fetch held
  during that sweep.
- The ECO stage's marker route with its whole-die fallback has not yet run after a real
  DRT-1231 on one database (R11 and R13 tried the two halves apart), and during the resize
  step's fallback the stopped session holds about 20 GB beside a whole-die route of up to 23 GB.
- CI time: the 20-minute aim held on the host that built R12 (588 to 987 s) but not on earlier
  hosts (1,071 to 1,503 s); most of it is global placement and synthesis.
