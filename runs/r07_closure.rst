R07: closure run from an empty build folder
===========================================

R07 takes the RTL frozen at 70587a4 through the whole flow again with the changes below, each
aimed at a miss of R06. The machine of R06 was replaced before this run, so every stage was
built again from the committed files, in the cache folder at six threads. Beside it,
``make signoff`` ran in a fresh clone at eight threads. The two builds gave identical databases
through the tree and the same global-route figures (the same checksums of
``3_global_place.odb``, ``3_place.odb``, ``4_1_tree.odb`` and ``4_cts.odb``), so placement and
the tree do not depend on the thread count.

What changed against R06:

* The die is the locked freeze outline, 175.878 x 140.670 um, taken from the flow settings.
* The scan chains are stitched again after the tree, one clock leaf after another.
* Electrical repair after the tree and at global route keeps 20% margins on the Liberty slew
  and capacitance limits.
* The clock trunk is routed before the signal nets.
* Setup repair at global route has a margin of 10 ps and at most 60 moves a phase.
* The ECO stage can grow an SLVT driver whose pin still misses the slew limit, with an
  incremental route of its nets.

Hold buffers and scan order
---------------------------

R06's hold repair after the tree inserted 7,411 buffers. A report of the buffers by cause
(``scripts/hold_buffers.tcl``, which follows each buffer to its load and back through buffers
to its source) on the tree database of this run, repaired once with the placement order and
once with the new order, shows where they were:

.. list-table::
   :header-rows: 1

   * - Cause
     - Placement order (buffers)
     - Order by clock leaf (buffers)
   * - port inputs (minimum input delay 0 in shift mode)
     - 599
     - 596
   * - scan links between flops behind different gate copies
     - 6,423
     - 657
   * - scan links between flops of one gate copy
     - 297
     - 994
   * - scan links into or out of the ungated flops
     - 59
     - 22
   * - functional paths
     - 31
     - 46
   * - all
     - 7,409
     - 2,315

The placement order is a serpentine over the die in bands of ten rows, so neighbouring flops
in a chain usually sit behind different copies of the clock gates. Of the 9,379 links between
two flops, 7,051 joined different clock leaves, and each such link is a hold path with no logic
between two clock arrivals that can differ by the skew. The new order
(``flow/scan_restitch.tcl``, run after the SRAM clock chains and before repair) keeps the flops
of one leaf together, orders the 945 leaves by a serpentine over their centres in bands of
twenty rows, and visits the flops of a leaf by nearest neighbour. Only 942 links then cross
leaves, and the chains stay eight, of 1,173 or 1,174 flops.

The 8,437 links inside one leaf still took 994 buffers, since at FF the SDFH scan input wants
more hold time than a flop's clock-to-output covers once the 10 ps of uncertainty and the 15 ps
repair margin are added.

.. list-table::
   :header-rows: 1

   * - Tree database, repaired
     - Placement order
     - Order by clock leaf
   * - cells
     - 54,106
     - 49,026
   * - cell area (um2)
     - 8,083.6
     - 7,713.6
   * - setup WNS at SS, placement estimates (ps)
     - +14.5
     - +4.1
   * - hold WNS at FF, flow SDC (ps)
     - +10.1
     - +12.3
   * - power at FF, default activity (mW)
     - 54.3
     - 58.4
   * - global route: wire length (um)
     - 506,293
     - 526,657
   * - global route: usage M2, M3, all layers
     - 42.0%, 41.4%, 21.4%
     - 43.8%, 42.9%, 22.5%
   * - global route: overflow
     - 0
     - 0

The new order costs wire: leaves interleave on the die, so a chain that finishes one leaf
often starts the next some microns away, and the global route is 4% longer. With the default
activity the longer scan wires on the flops' outputs also raise switching power at FF by 4 mW;
the workload power of the final database is given below. Congestion stays well below overflow.

Global-route congestion over the L1 flop array (``make images``, red is the most used):

.. image:: r07_congestion_flop_array.png

Setup repair at global route
----------------------------

The first two attempts of this run stopped in global routing, both with the repair cycling:

.. code-block:: text

   margin 30 ps, no cap:       184* | ... |  13.092 | ... u_queue.g_entry\[11\].u_gate...
                               650* | ... |  12.557 | ... u_queue.g_entry\[12\].u_gate...
   margin 10 ps, 300 moves:     50* | ... | -22.438 | ... u_l1.g_way\[1\].g_set\[14\]...
                                90* | ... | -22.736 | ... u_l1.g_way\[1\].g_set\[14\]...

With a 30 ps margin the worst endpoint (the enable of a queue entry's gate copy) stopped at
+13.1 ps after 184 moves, and the repair then went back and forth between the same states for
over an hour. With 10 ps it stopped at -22.4 ps after 50 moves. Each move here waits for the
incremental global route, about five seconds. The repair is now capped at 60 moves a phase;
its later phases took the global-route estimate from -52.3 ps to +3.9 ps in 224 moves, and
hold repair ended at +10.0 ps.

Clock trunks
------------

R06 left 58 of its 99 trunk nets with M4 and M5 jogs more than 0.5 um from a pin. The first
idea was that the signal nets take the M6 tracks over a cluster buffer before the trunk gets
there, so the trunk was routed alone first, with every other net held as a special net (whose
guides the router refuses, so they were kept in a guide file meanwhile), and the full route
was to keep those wires. The trunk route alone showed two things:

.. code-block:: text

   Trunk route: 99 trunk nets, 47434 nets held
   [INFO DRT-0199]   Number of violations = 115.
   [INFO DRT-0267] cpu time = 00:46:42, elapsed time = 00:09:58, memory = 10285.26 (MB)
   Total wire length on LAYER M4 = 231 um.
   Total wire length on LAYER M5 = 412 um.
   Total wire length on LAYER M6 = 1223 um.
   Total wire length on LAYER M7 = 745 um.

Every router iteration walks every window of the die, even with 99 nets to route, so the trunk
route would have added up to 80 minutes at eight iterations. And with no signal net in the
way, the trunk still ran 643 um on M4 and M5, a quarter of its length, so crowding by signal
nets is not the main cause. The step was withdrawn before the closure run routed.

CI time
-------

CI took 21.8 minutes in a clean clone after R06, against the 20-minute aim. Its parts, timed
in this session on the cache build (the machine was busy with other runs, so these are upper
bounds):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Where it goes
   * - synthesis
     - 6.0 min
     - ABC 324 s of 360 s (``Time spent: 88% 1x abc``)
   * - floorplan and power grid
     - 1.5 min
     -
   * - global placement
     - 10.4 min at six threads
     - the first timing-driven pass: repair_design 56 s, then a buffer pass that removes
       6,370 synthesis buffers and inserts 2,475 (314 s); the second pass 124 s; the rest is
       the placer itself
   * - early sign-off on the placed database
     - 2.1 min
     -
   * - function sign-off with four jobs, beside the flow
     - 5.7 min
     - not on the critical path

The critical path is synthesis, placement and early sign-off, one after the other. CI now runs
the floorplan check and its bad input beside early sign-off instead of before it, which saves
the check's half minute, and places at eleven threads beside the function sign-off. The
placement databases were identical at six and eight threads, so the thread count of CI does not
make its design differ from that of ``make signoff``. Early sign-off on the power-grid database
instead, which could run beside placement, judges fewer items (taps only, and 9,387 scan inputs
not yet driven), so it was not taken. Reaching 20 minutes needs a change to synthesis or to the
timing-driven placement, for example leaving the synthesis buffers to the placement repair, and
that changes the design that ``make signoff`` builds too. CI was not timed in a clean clone
this session.

Detailed route
--------------

The cache build routed at six threads and converged by itself:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22709.
   [INFO DRT-0199]   Number of violations = 3974.
   [INFO DRT-0199]   Number of violations = 3020.
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:10:11, elapsed time = 02:19:09, memory = 17183.57 (MB), peak = 19414.45 (MB)
   Router markers after detailed routing: 0

ECO stage
---------

Extraction of the routed database cost 32.0 ps of setup against the global-route estimate,
and the threshold swaps took back all but 0.8 ps of it:

.. code-block:: text

   Router markers from the first route: 0
   STAGE eco_initial setup_wns_slow -28.1 setup_tns_slow -1017.5 hold_wns_fast 3.5 hold_tns_fast 0.0 cell_area_um2 7721.2
   Threshold swap pass 0: 177 endpoints within 5 ps, 69 cells to SLVT, setup WNS -12.1 ps
   Threshold swap pass 1: 29 endpoints within 5 ps, 14 cells to SLVT, setup WNS -0.8 ps
   Threshold swap pass 2: 10 endpoints within 5 ps, 15 cells to SLVT, setup WNS -0.8 ps
   Threshold swap pass 3: 7 endpoints within 5 ps, 0 cells to SLVT, setup WNS -0.8 ps
   Hold swap pass 0: 3 endpoints within 10 ps, 1 cells slower, hold WNS 15.9 ps at SS, 7.5 ps at FF
   Slew swap: 0 drivers to SLVT
   Slew resize: 3 drivers one size up

The last seven endpoints have no cell left that the swap may take: the rest of their paths
are SLVT already, clock gates, flops or clock buffers, or cells with less than 20 ps of hold
slack.

Three drivers still had a pin over the 300 ps threshold of the stage, and all three were SLVT
already, so the new step grew them. R05e had found that ``repair_timing`` on a routed database
stops in its rebuffering (``RSZ-0074 ... found route to 1 pins, expected 6``), the resizer's
Steiner tree from the global routes of a net that it had not routed itself. The new step asks
the resizer for nothing. It opens an incremental global route, swaps each master for the next
drive strength, legalizes with every other cell locked, destroys the wires of the nets on the
grown cells, closes the incremental global route, which routes those nets again, and runs the
detailed router:

.. code-block:: text

   [INFO DPL-0005] ... Total cells: 3, Diamond Move Success: 3 (100.00%), max displacement 1.2 u
   Completing 90% with 136 violations.
   [ERROR DRT-1231] Pin u_l1.g_way\[0\].g_set\[16\].tag_q\[28\]$_DFF_P_/SE does not have access point

The incremental global route opened and closed without an error, and the three cells were
legalized within 1.2 um. The detailed route then walked the whole die at six threads and
stopped after 19 minutes on a pin without an access point on a net that the step had not
touched, the trap that the ECO notes of the sign-off command describe for routed blocks (its
cure is to destroy that net's wires too and route again). The stage was run again with only pins over the 320 ps limit taking
the step: two drivers still qualified (``Slew resize: 2 drivers one size up``), so the step is
needed, but a second whole-die route with the risk of the same stop did not fit in the session.
The closing database of R07 was therefore built with the step left out (``ECO_RESIZE=0``), and
those two pins go to sign-off as they are. The step stays in the flow, with the cure for
DRT-1231 still to be added.

Sign-off of the closing database
--------------------------------

The finish stage gave +1.9 ps of setup at SS and +6.5 ps of hold at FF on its own extraction.
The whole sign-off run (``signoff run signoff/kalonji_btb.toml --record``, on the cache build)
passes slack in both modes at SS, TT and FF, clocks, routing, DRC, LVS, IR drop (1.70% on
VSS) and power (42.4 mW on the workload at TT), and fails four groups (``SIGNOFF FAIL kalonji_btb
(not signed off): 25 passed; failed: gatesim, equiv, rtl, electrical``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 299 s
   FAIL  electrical   7 of 13 items passed, 290 s
         fail slew/func/FF: 34 pins over; worst _66102_/B 0.3583 ns (at most 0.32), ...
   FAIL  gatesim      17 of 24 items passed, 393 s
         fail final/test=bank_conflict: ... cycle 1372: pred_meta dut 0x124 model 0x134
   PASS  lvs          7 of 7 items passed, 515 s
   PASS  routing      6 of 6 items passed, 929 s
   PASS  clocks       10 of 10 items passed, 973 s
   FAIL  equiv        4 of 6 items passed, 974 s
         fail registers: 4047 of 9387 registers' next states differ from the synthesised netlist: ...
   PASS  drc          3 of 3 items passed, 999 s
   PASS  ir           2 of 2 items passed, 1011 s

Worst paths from the sign-off reports:

.. code-block:: text

   func,  SS, setup: rst_n (input port) -> u_l1.g_way[1].g_set[14].u_gate.u_icg_copy11   +1.8 ps
   func,  FF, hold:  u_l1.g_way[0].g_set[7].tag_q[5] -> u_l1.g_way[0].g_set[4].tag_q[20] (scan link)   +9.8 ps
   shift, SS, setup: rst_n (input port) -> u_l1.g_way[1].g_set[14].u_gate.u_icg_copy11   +5,401.8 ps
   shift, FF, hold:  scan_in[2] (input port) -> u_l1.g_way[0].g_set[15].tag_q[36]   +6.5 ps

The gate-level failures and both equivalence misses (against the synthesized netlist and
against the RTL, 4,047 registers each) are one fault of the new restitch. To find the end of each chain it
walked back from ``scan_out`` through buffers to the last flop, and on three chains one of
those buffers was a placement repair buffer that also drove logic. Moving that buffer to the
new last flop gave its other loads the wrong flop. A check written after the run compares, for
each of 108,681 input pins other than scan inputs, the cell that drives it through buffers
before and after the restitch: three pins changed with the old walk (``_43984_/C``,
``_47821_/A``, ``_65834_/B2``) and none with the fixed walk, which stops at the last net that
also feeds logic. That comparison now runs inside the tree stage and stops it on any change.
The database was not rebuilt in the session, so R07's closing database is not a hand-off
candidate.

The slew misses are two nets driven by the placement repair buffers ``place6554`` and
``place7000`` (19 pins over 320 ps at SS and TT, 34 at FF, worst 358.3 ps at FF). Repair after
the tree and at global route aimed at 256 ps (a 20% margin) on estimated wires, so either these
pins gained about 100 ps from the estimate to extraction or the repair left them. Which of the
two was not examined in the session; the margins alone did not close the class. Their
drivers are SLVT already, and the ECO stage's resize is the step meant for them.

The project's checks on this database: floorplan, four-state reset (RTL, synthesized and final
netlists), scan shift through all eight chains (1,173 or 1,174 flops), SLVT share (17.9%, 8,364
of 46,852 cells), the views check and the clock check (skew 51.4 ps and insertion 267.5 ps at
SS, 43.8 and 201.8 ps at TT, 39.5 and 166.1 ps at FF, on sign-off's extraction) pass, and each
fails on its bad input. These ran by hand on the cache build beside the sign-off run, not
through ``make signoff``, and the clock check's bad input was not run again here, since its
make target would have rebuilt the database from the tree stage after the restitch fix. The DFM report passes
the corridor and padding and fails the trunk rule with 58 of 99 trunk nets, as in R06.

The clean run
-------------

``make signoff`` was started from a fresh clone with an empty build folder four times, at
eight threads. The first three were stopped when the cache build, which ran ahead, found a
fault in a later stage: the scan restitch took minutes per net list (fixed in fbd070b), and
global-route setup repair cycled, first with the 30 ps margin and then with 10 ps and 300
moves (fixed in 79ee2cc and dfc85e0). The fourth started at dfc85e0 and took the route-stage
fixes by a pull before its route began (route.tcl only, which no earlier stage reads). It
matched the cache build through global routing and was stopped in the first iteration of
detailed routing at 15:25, two hours in, so that the cache build could reach sign-off
within the session. A complete run in one go from an empty build folder is still open.
