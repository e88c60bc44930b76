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
