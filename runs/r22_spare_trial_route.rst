R22: spare groups through the clock tree and global route at 1.176 ns
=====================================================================

R22 runs the release 2.0 RTL and constraints with the spare stage called at floorplan, in the
working checkout (``make global-route NUM_CORES=8``, 35 minutes from the floorplan; synthesis
came from the first attempt below, which started from an empty build folder, since its inputs
did not change). Global placement's constraint guard now passes exactly the tied spare gate enables
and stops on anything else (``require_constraint_coverage``, flow stage guards). The flow files
are those of commit ef9639d.

First attempt: a buffer against a spare clock gate
--------------------------------------------------

The first placement with spares (the stage without padding fillers) passed the guard, but the
spare check on the legalized database found one padded spare cell with a neighbour in its
padding site::

    FAIL padding          1 padded cells with a neighbour in the site beside them (filler allowed)
           spare_6_2_icg0 beside place4879

``place4879`` (``BUFx5``) abutted the fixed clock gate: the detailed placer keeps padding only
round the cells it moves. That run was stopped in the clock tree stage. The spare stage now puts
a fixed one-site filler (``FILLERxp5_ASAP7_75t_L``) in each padding site, 14 a group, and the
check requires them; the detailed placer warns ``DPL-0037`` (fillers present) and places round
them.

Stage lines
-----------

.. code-block:: text

   Spare groups: 42 of 63 grid points at 20.0 um pitch, 966 cells, 112.7 um2, 588 padding fillers
   Spare cells held: 840
   Scan chain 0: 1188 flops ... Scan chain 7: 1189 flops
   Constraint coverage: 42 of 42 spare clock gate enables passed as tied
   Scan chains restitched over 969 clock leaves, 968 links between leaves
   STAGE tree setup_wns_slow -224.1 setup_tns_slow -88342.6 hold_wns_fast -30.0 hold_tns_fast -6053.2 cell_area_um2 7569.0
   STAGE cts setup_wns_slow 33.0 setup_tns_slow 0.0 hold_wns_fast 11.2 hold_tns_fast 0.0 cell_area_um2 7790.8
   STAGE global_route_initial setup_wns_slow -20.7 setup_tns_slow -732.9 hold_wns_fast 5.3 hold_tns_fast 0.0 cell_area_um2 7790.8
   STAGE global_route setup_wns_slow 9.6 setup_tns_slow 0.0 hold_wns_fast 10.9 hold_tns_fast 0.0 cell_area_um2 7796.5
   Total          3232587        697228           21.57%             0 /  0 /  0
   Design area 13482 um^2 56% utilization.
   PASS slvt-share 21.9% of cells (10251 of 46776), limit 35% (the specification's)
   SPARE CHECK PASSED: 42 groups, 966 cells
   FLOORPLAN CHECK PASSED (global placement database)

Global route has no overflow on any layer. Early sign-off of both configurations on the global
placement database gave SIGNOFF PARTIAL with 5 of 5 checks passing, and ``equiv`` and
``structure`` of ``kalonji_btb_850`` passed on the legalized database (compared with
``scan_en`` at 0, as for release 2.0). The spare check's two bad inputs (a group removed, a
spare flop's SE on its tie-low net) each failed it, on ``groups`` and on ``flops``.

Path groups
-----------

Worst setup slack in ps at SS at 1.176 ns from ``scripts/path_groups.tcl`` (``make path-groups``
on the global-route database, global-route wire estimates): R16 at global route, R19's final
database on sign-off's extraction, and R22 at global route.

.. list-table::
   :header-rows: 1

   * - Group
     - R16 global route
     - R19 final
     - R22 global route
   * - next-block loop
     - +64.9
     - +42.1
     - +61.9
   * - L1 clock-gate enables
     - +13.1
     - +5.6
     - +10.7
   * - L2 compare and override
     - +10.3
     - +18.3
     - +9.6
   * - update and bank conflict
     - +20.5
     - +14.4
     - +19.1
   * - predictions out
     - +511.5
     - +508.8
     - +494.0
   * - redirect and ``pred_ready`` in
     - +51.2
     - +55.9
     - +17.0
   * - update port
     - +117.6
     - +126.7
     - +111.8
   * - other ports
     - +151.6
     - +130.2
     - +17.5
   * - other
     - +33.4
     - +9.9
     - +39.1
   * - scan shift
     - not recorded
     - +5,451.9 (sign-off)
     - +5,391.5

No group fails. The port groups end lower than R16's because their worst endpoints are now gate
enables fed from ``pred_ready`` (``u_predict.g_buffer[2].u_gate.u_icg/ENA``, +17.0) and from
``rst_n`` (an L1 gate copy's enable, +17.5); R19 reached +55.9 and +130.2 on the same groups
after detailed routing and the ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - R16
     - R22
   * - setup WNS, hold WNS (flow, SS and FF)
     - +10.3, +10.3 ps
     - +9.6, +10.9 ps
   * - standard cells without taps and fill
     - not recorded
     - 46,776 (966 of them spares)
   * - cell area without SRAMs
     - 7,581.3 um2
     - 7,796.5 um2
   * - utilization (cells, taps and SRAMs)
     - not recorded
     - 56%
   * - global-route overflow
     - 0
     - 0
   * - scan chains
     - not recorded
     - 8 of 1,188 or 1,189 flops

The trunk net count needs the routed database and is given in R23.

.. image:: r22_placement.png
   :alt: R22 at global route without wires or power grid: the 42 spare groups highlighted in green on a 20 um grid, none on the SRAMs, their halos, the pin channels or the keep-out

Not checked in this run: detailed routing, extraction and every sign-off check; R23 continues
from this database.
