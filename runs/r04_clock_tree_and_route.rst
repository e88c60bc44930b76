R04: clock tree, repair and routing
===================================

The 40-entry placement of R02c was taken through the clock tree, repair at both corners and
global routing (``make global-route``), then detailed routing (``make final``), at 8 threads.
Setup is at SS and hold at FF, with placement or global-route wire estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cell area (um2, SRAMs aside)
   * - tree, before repair
     - -369.0 / -118,052
     - -19.1
     -
     - 7,800
   * - tree, repaired (``4_cts.odb``)
     - +17.1 / 0
     - +11.1
     -
     - 8,314
   * - global route, first pass
     - -34.8 / -15,644
     - +3.5
     - 0
     - 8,314
   * - global route, repaired (``5_global_route.odb``)
     - +1.2 / 0
     - +10.5
     - 0
     - 8,321

The tree stage copies each of the 108 RTL clock gates into ICGx5 copies that drive at most
twelve nearby flip-flops (733 copies), builds the tree over the root net only, and then hangs
each SRAM clock pin on the nearest gate's clock net through BUFx12f buffers until it reaches
the mean latency of the registers. R03 gives the reason for the copies. Hold repair at FF added
6,624 buffers (3.6% of area), most of them on scan inputs between gate groups, where the
launching and capturing flops sit behind different copies.

The clock nets that clock no register (root, trunk and the nets into the gate copies) are
given the layer range M6 to M7, which the global router applies only to such nets. Leaf nets
keep M2 to M7. With the 25% capacity reduction of the platform on M6 and M7, a trial global
route overflowed by 216 on M7, and without the reduction there it had none. The trunk is the
H-tree of the tree builder, not the M6 trunk with two M7 spines that the plan sketches.

The project's clock script (``scripts/clock_tree.tcl``, placement estimates, no derate) gave
on ``4_cts.odb``:

.. code-block:: text

   corner   insertion ps    skew ps  limits: insertion 350 ps, skew 80 ps (the specification's)
   slow            293.9       59.2  PASS
   typical         216.3       44.5  PASS
   fast            176.0       38.5  PASS

Global-route usage was 41% on M2, 42% on M3, 28% on M4, 11% on M5, 6.7% on M6 and 0.9% on M7.
The congestion picture (``r04_congestion.png``) shows the densest area in the west third, over
the L1 array and its multiplexers, with a hot spot near x 55 um, y 90 um, and a band along the
corridor's west edge, where the routes that cannot cross on M7 turn.

Detailed routing converged slowly on that congestion:

.. list-table::
   :header-rows: 1

   * - Router iteration
     - Violations at its end
     - Elapsed
   * - 0
     - 19,560
     - 25 min
   * - 1
     - 3,133
     - 23 min
   * - 2
     - 2,294
     - 16 min

Most of the violations after iteration 2 were end-of-line keep-outs and spacing on M2 and M3
(723 eolKeepOut and 165 EOL on M2, 377 metal spacing on M3).

This detailed route was lost, and R05 ran it again from ``5_global_route.odb``. Timing on
extracted wires and sign-off were not reached in this run.
