R12: the drawn trunk through sign-off, release 1.1
====================================================

R12 is the first run of the flow-drawn clock trunk to reach sign-off, and it passes: SIGNOFF PASS
in the whole run with ``--record`` and in the ``--release`` run, every project check passing,
and the DFM hand-off report clean with all 99 trunk nets on M6 and M7. Its database is
release 1.1.

What changed since R11
----------------------

R11's route kept a marker where a held trunk shape, grown by 16 nm on every side, crowded the
wire of ``net5712`` on the same M2 track, although the real gap was 49 nm. Since 8400c46 the held
shapes grow across their preferred direction only on M2 and M3 (5 nm), and by 30 nm both ways on
M4 to M7. Five nanometres keep the router off the adjacent tracks (36 nm pitch, 18 nm gap), and
a diagonal neighbour then needs at least 12.4 nm of end gap, which still gives a real corner of
21.9 nm or more against the kit's 20 nm.

R11's ECO stage then stopped on DRT-1231 in its marker route. Since 7ea0758 that route runs in
an OpenROAD session of its own (``flow/eco_reroute.tcl``). When it stops on DRT-1231 it exits
with status 3, and the stage routes the whole die again in a second session from the database
with the marked nets' wires removed. On R11's database the marker route stopped on DRT-1231 at
``tag_q[31]/SE`` after about six minutes and the fallback started, with a stand-in for the
whole-die route. In R12 the first route left no marker, so neither session ran.

The run
-------

R12 is a fresh clone of 7ea0758 (RTL frozen at 70587a4) with an empty build folder, run at
twelve threads as ``make views``, ``make update-views`` and ``make signoff``, with
``signoff run --release`` beside the last. The views had to be committed from this database
before sign-off could hold them equal to a new build, so ``make signoff`` found every stage
built and ran the sign-off and the own checks. Synthesis, placement, the tree and global route
gave R08's figures (526,610 um of global-route wire, 22.50% of the resources, no overflow,
setup +10.2 ps and hold +10.4 ps at the end of global route).

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis to global placement
     - 11 min
   * - detailed placement, tree and repair
     - 13 min
   * - global route with repair
     - 13 min
   * - trunk drawing and detailed route
     - 38 min (peak 22.2 GB)
   * - ECO stage, fill, final database, GDS and views
     - 10 min
   * - sign-off run with ``--record`` and the own checks
     - 35 min
   * - in all
     - 2 h 01 min

The host was faster than R08's. Synthesis took 3.3 minutes here and 6.6 on the earlier host,
so the times do not compare with R08's 2 h 58 min.

The trunk planner drew all 99 nets, one of them on its second attempt as in R10 and R11:

.. code-block:: text

   Trunk attempt 1: ungated_clock_buffer_10_0_clock: no stack at ungated_clock_buffer_10_0/Y
   Trunk: 99 nets drawn on M6 and M7 (attempt 2)
   Trunk: 99 nets held as special nets

The detailed route converged by itself in five iterations (23,103, 4,019, 3,146, 122, then 0
markers). The ECO stage had no marker to route and closed setup by threshold swaps:

.. code-block:: text

   Router markers from the first route: 0
   STAGE eco_initial setup_wns_slow -21.0 setup_tns_slow -280.6 hold_wns_fast 7.2 hold_tns_fast 0.0 cell_area_um2 7741.8
   Threshold swap pass 0: 64 endpoints within 5 ps, 57 cells to SLVT, setup WNS 2.1 ps
   Threshold swap pass 1: 1 endpoints within 5 ps, 7 cells to SLVT, setup WNS 7.0 ps
   Hold swap pass 0: 4 endpoints within 10 ps, 2 cells slower, hold WNS 19.6 ps at SS, 7.2 ps at FF
   Slew swap: 0 drivers to SLVT
   Slew resize: 0 drivers one size up
   STAGE eco setup_wns_slow 7.0 setup_tns_slow 0.0 hold_wns_fast 7.2 hold_tns_fast 0.0 cell_area_um2 7741.8

.. image:: r12_routed.png
   :alt: R12's routed database: the even SRAM bank along the north edge, the odd bank in the southeast corner, the keep-out at the northeast corner and the M7 corridor down the middle

Congestion over the L1 flop array at global route (``make images``, red is the most used), the
same global route as R08's:

.. image:: r12_congestion_flop_array.png
   :alt: Global-route congestion over the L1 flop array of R12

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 405 s
   PASS  slack        36 of 36 items passed, 415 s
   PASS  lvs          7 of 7 items passed, 458 s
   PASS  power        3 of 3 items passed, 957 s
   PASS  gatesim      24 of 24 items passed, 1097 s
   PASS  routing      6 of 6 items passed, 1181 s
   PASS  drc          3 of 3 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 1229 s
   SIGNOFF PASS kalonji_btb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kalonji_btb: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The first block is the run with ``--record`` and the second the ``--release`` run. Both list the
lock as not applicable, because the clone stood in a folder with no locked limits beside it. The
lock group was therefore run on its own in the project's own checkout, where it passed (2 of 2
items), with the same ``signoff/kalonji_btb.limits.toml``.

Worst paths from the sign-off reports:

.. code-block:: text

   func,  SS, setup: u_decide.decision_pair[3] -> u_l1.g_way[1].g_set[1].u_gate.u_icg_copy12   +7.0 ps
   func,  FF, hold:  u_decide.g_step[2].valid_q[0] -> u_queue.g_entry[14].block_q[30]          +7.2 ps
   shift, SS, setup: pred_ready (input port) -> u_predict.g_buffer[2].u_gate.u_icg             +5,412.8 ps
   shift, FF, hold:  u_decide.g_step[2].valid_q[0] -> u_queue.g_entry[14].block_q[30]          +7.2 ps

The hold figure is with 10 ps of hold uncertainty already in the constraints. The worst hold
path ends at a scan input (SI) and is the same path as in R10.

.. list-table::
   :header-rows: 1

   * - Item
     - R08 (release 1.0)
     - R12 (release 1.1)
   * - DFM report, clock trunk
     - 58 of 99 nets off the rule
     - 0 of 99, report clean
   * - setup, func at SS
     - +11.0 ps
     - +7.0 ps
   * - hold, func and shift at FF
     - +11.6 and +10.5 ps
     - +7.2 and +7.2 ps
   * - skew and insertion delay at SS
     - 53.2 and 268.2 ps
     - 62.4 and 279.1 ps
   * - skew and insertion delay at TT
     - 44.8 and 202.0 ps
     - 47.1 and 204.2 ps
   * - skew and insertion delay at FF
     - 40.2 and 166.1 ps
     - 38.8 and 163.9 ps
   * - worst signal slew
     - 266.3 ps at FF
     - 273.7 ps at SS, 265.0 ps at FF
   * - worst clock slew at TT
     - 43.4 ps
     - 42.6 ps
   * - threshold swaps to SLVT in the ECO stage
     - 70
     - 64
   * - SLVT share
     - 17.6% (8,252 of 46,934 cells)
     - 17.6% (8,246 of 46,934 cells)
   * - routed wire
     - 432,870 um
     - 434,213 um
   * - static IR drop, VSS and VDD
     - 1.68% and 0.87%
     - 1.67% and 0.87%
   * - power on the workload at TT
     - 42.4 mW
     - 42.4 mW (34.4 mW of it the SRAMs' estimate)

DRC ran 258 rules on 54 of the die's 270 windows, with no marker outside the 15 rules that stock
blocks break too. The trunk's branch-and-spine shape is longer than the tree builder's own
routes, which costs 9 ps of skew and 4 ps of setup at SS against R08.

Project checks
--------------

Every own check passed on the release database and failed on its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets
     - pass, 55.8% of the core used, 9,387 SDFH flops in 8 chains of 1,173 to 1,174
   * - four-state reset (RTL, synthesized and final netlists)
     - pass
   * - scan shift through every chain of the final netlist
     - pass, with chains 2, 5 and 7 (1,174 flops) not inverting and the others inverting
   * - SLVT share
     - pass, 17.6%
   * - clock tree on sign-off's extraction, flops and SRAM clock pins
     - pass, figures in the table above
   * - DFM hand-off report
     - clean
   * - views (corridor and keep-out left open in the abstract)
     - pass

The DFM hand-off report of the release database:

.. code-block:: text

   DFM hand-off report of kalonji_btb from 6_final.odb
   Corridor: M7 from x 82.939 to 92.939 um, y 0.000 to 140.670 um, as dfm_corridor_box gives it; routing blockage present
   PASS corridor     0 shapes inside: 0 signal wires, 0 vias, 0 supply shapes, 0 pins, 0 cell shapes
   Rule: wires on M6 and M7 only; vias and wires below M6 only within 0.5 um of a pin of the net, as the stack to that pin
   PASS clock-trunk  99 trunk nets checked (319 cluster nets into the gates, 32 leaf nets of the ungated tree and 921 nets below the gates not checked); 0 trunk nets off the rule
   PASS padding      20197 listed cells of 297 masters (flops and cells with 5 or more signal pins), 1 site (0.054 um) free each side, filler allowed; 0 cells with a neighbour in a padding site
   DFM REPORT CLEAN

The new database changed the three Liberty models, whose clock arcs follow the longer trunk
(240.0 ps for the SS maximum clock-tree path). The abstract and both SDCs came out equal to
release 1.0's.

CI time
-------

On the same machine, with nothing else running, ``.ci/run`` passed in 987 s in a fresh clone of
6fce550 with an empty HOME. Synthesis took 4.5 minutes beside the function sign-off (which
ended after about 8 minutes), global placement 9.1 minutes and early sign-off with the
floorplan check 1.4 minutes. The CI files are those that took 1,071 to 1,503 s on earlier
hosts, so the figure reflects the faster host, not a cut.

Not checked or still open
-------------------------

* The ECO stage's whole-die fallbacks, for the marker route and for the resize step, did not
  run here. The marker route's fallback has been tried only with a stand-in for the whole-die
  route.
* Sign-off's DRC samples 54 of the 270 windows.
* The drawn trunk is not balanced by the tree builder, which assumed its own routes.
* The SRAM timing model is typical only, so every path through an SRAM is an estimate.
