R06: RTL of the second review, through the ECO stage to GDS and sign-off
========================================================================

The RTL of 70587a4 (lookup read flags, re-read in the decision cycle, the stored offset in the
metadata, a three-entry in-flight record) went through the whole flow at eight threads. The
flow changed with it, each change aimed at a miss of R05:

* Gate copies are split again while their flops span more than 50 um. R05's worst clock pins
  (85 ps at TT) sat behind copies that drove eleven flops spread over 110 um.
* The nets from the cluster buffers into the gates are marked as signal nets, so only the
  trunk (root to cluster buffers) is held to M6 and M7.
* The flow SDC sets a minimum input delay of 0 on the data inputs, as shift mode allows, so
  hold repair covers R05's 259 shift-mode misses.
* Setup repair keeps 20 ps of margin after the tree and 30 ps at global route.
* The route stops after sixteen iterations, and an ECO stage follows it (run R05e).

Synthesis gave 43,342 cells (45,349 before the review), and the floorplan script sized the
die from them at 50% to 175.878 x 140.670 um. The tree stage made 813 gate copies of the 108
RTL gates, and hold repair after the tree inserted 7,411 buffers, most of them on scan paths.
Global routing had no overflow. The detailed route converged by itself this time:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20966.
   [INFO DRT-0199]   Number of violations = 3414.
   [INFO DRT-0199]   Number of violations = 2579.
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:13:01, elapsed time = 01:22:49, memory = 22320.23 (MB)

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cell area (um2)
   * - tree, before repair
     - -418.9
     - -32.3
     - 7,496
   * - tree, repaired
     - +23.3
     - +10.1
     - 8,078
   * - global route, before and after repair
     - -34.0, +9.5
     - +3.6, +10.8
     - 8,087
   * - detailed route, extracted
     - -3.3
     - +6.5
     - 8,087
   * - ECO stage
     - +8.1
     - +9.1
     - 8,087

The first sign-off run of this database was stopped once the drc group had reported, because
that group had found a fault in the ECO stage:

.. code-block:: text

   fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS: on M2 at
        56.994 10.143 um, on M2 at 9.114 32.283 um, ...
   fail rule/V1.M2.EN.2: 15361 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks
        have none

The ECO stage had extracted the wires in the same session and then written its database.
Extraction rewrites the wire of each net as one chained path, and the DEF written from it gave
KLayout M2 jogs between two V2 vias (``VIA23 ( * 32283 ) VIA23 ( 9120 * )``) that the GDS
lost. The routed database itself writes them as separate segments. Extraction now runs in a
separate session (``flow/extract.tcl``), and no database is written after it. The same run
also showed the last misses that the ECO stage now handles, both without a wire change:

* Hold in shift mode at SS, -3.0 ps on ``scan_in[1]`` into the first flop of a chain. The
  flow repairs hold at FF, but an input with no minimum delay meets the long SS clock at its
  first flop. Cells on paths within 10 ps of a hold miss at either corner now move to the
  next slower threshold (one cell here, +14.3 ps at SS in the flow's timing).
* Slew at SS, up to 332.6 ps against 320 on ten scan-enable pins of clock gates. Drivers of
  nets with a pin over 300 ps now move to SLVT.

With both changes the ECO stage moved 37 cells to SLVT for setup, one to a slower threshold
for hold and nine drivers to SLVT for slew. The finish stage then gave setup +8.1 ps at SS and
hold +8.9 ps at FF on its extraction. The whole sign-off run (``signoff run
signoff/kalonji_btb.toml --record``, 15 min) passed all groups but one:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 298 s
   PASS  lvs          7 of 7 items passed, 482 s
   PASS  clocks       10 of 10 items passed, 865 s
   PASS  routing      6 of 6 items passed, 890 s
   PASS  drc          3 of 3 items passed, 906 s
   FAIL  electrical   11 of 13 items passed, 287 s
         fail slew/func/FF: 1 pins over; worst place7964/A 0.3208 ns (at most 0.32)
   SIGNOFF FAIL kalonji_btb (not signed off): 27 passed; failed: electrical

The remaining pin is driven by a BUFx6f that is already SLVT, and a threshold swap cannot
help. A larger driver changes the footprint and needs a routing ECO, which the stage does not
do yet. The pin is listed in ``signoff/pending`` for both modes, and the electrical group run
again with that list ends OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R06
   * - setup WNS at SS (ps)
     - -28.4
     - +8.1
   * - hold WNS, worst mode and corner (ps)
     - -27.7 (shift, SS)
     - +9.1 (shift, FF)
   * - clock pin slew at TT (ps)
     - 85.4
     - 43.3
   * - router markers, LVS shorts
     - 31, 3
     - 0, 0
   * - signal slew over 320 ps
     - 0
     - 1 pin, 320.8 ps at FF
   * - static IR drop, worst rail
     - 1.06%
     - 1.50%
   * - power on the workload at TT (mW)
     - 42.7
     - 42.4
   * - skew and insertion at SS, project clock script (ps)
     - 63.9, 275.8
     - 51.0, 265.7
   * - SLVT share
     - 15.9%
     - 16.0%
   * - trunk nets with jogs below M6 beyond 0.5 um of a pin
     - 247 of 394 (gate inputs counted as trunk)
     - 58 of 99

On the final database the following project checks pass, and each fails on its bad input:

* floorplan
* four-state reset (RTL, synthesized and final netlists)
* scan shift through all eight chains
* SLVT share
* clock script

The DFM report passes the corridor and the padding and fails the trunk rule. The trunk report
now follows the wording of the specification (root through the cluster buffers), and the nets
into the gates run on the signal layers. The remaining jogs are M5 and M4 runs of up to 12 um
from an M6 track down to the pin of a cluster buffer, where the router found the M6 tracks
beside the pin taken. Moving the cluster buffers under free M6 tracks, or routing the trunk
before the signal nets, was not tried.
