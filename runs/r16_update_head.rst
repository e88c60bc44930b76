R16: update buffer head register and queue valid bits, through global route at 1.176 ns
=======================================================================================

R15 ended global route at -28.1 ps with every failing L1 gate enable starting at the update
unit's read pointer. R16 changes the RTL in two places, inside the existing cycle boundaries,
and runs the same flow from an empty folder (``make global-route NUM_CORES=8``, 30 minutes).

.. list-table::
   :header-rows: 1

   * - Change
     - Report behind it
   * - The update unit's input buffer keeps the oldest packet in a fixed head register and the
       next one in a second register, instead of two entries behind a read pointer. The
       packet's L1 set is decoded at the port and registered beside it, and the L1's update
       port takes that set instead of decoding the block.
     - R15: 377 of the endpoints within 45 ps, and all 97 failing L1 gate enables, start at
       ``u_update.read_pointer_q``; 310 ps pass between the pointer and the first gate of the
       L1 compare.
   * - The hit queue's valid bits run on the free clock with a data enable. Only an insert
       opens an entry's clock gate, so a removal (a queue move into the L1, or an update of the
       block) no longer reaches a gate enable.
     - R15: 30 queue gate enables within 45 ps from the read pointer (the update's removal)
       and 16 from ``fetch_set`` (the queue move); R12 less 74 ps: 145 queue gate enables
       failing from ``fetch_addr_q``.

Packets are accepted, processed and refused in the same cycles as before, so nothing changes at
the ports. Both configurations pass lock, design, bench (15 of 15), mutants and coverage on
the changed RTL (``kalonji_btb_850`` and ``kalonji_btb``).

.. code-block:: text

   42796 1.18E+04 cells
   STAGE tree setup_wns_slow -278.3 setup_tns_slow -111107.6 hold_wns_fast -28.5 hold_tns_fast -5115.2 cell_area_um2 7338.3
   STAGE cts setup_wns_slow 19.4 setup_tns_slow 0.0 hold_wns_fast 13.2 hold_tns_fast 0.0 cell_area_um2 7556.2
   STAGE global_route_initial setup_wns_slow -29.9 setup_tns_slow -1847.9 hold_wns_fast 3.8 hold_tns_fast 0.0 cell_area_um2 7556.2
   STAGE global_route setup_wns_slow 10.3 setup_tns_slow 0.0 hold_wns_fast 10.3 hold_tns_fast 0.0 cell_area_um2 7581.3

Global route has no overflow. The change removed 733 synthesized cells.

.. list-table::
   :header-rows: 1

   * - Group (global route, ps)
     - R15
     - R16
   * - next-block loop
     - +56.4
     - +64.9
   * - L1 clock-gate enables
     - -28.1 (97 failing)
     - +13.1
   * - L2 compare and override
     - -3.3 (4 failing)
     - +10.3
   * - update and bank conflict
     - -5.2 (2 failing)
     - +20.5
   * - predictions out
     - +506.8
     - +511.5
   * - redirect and ``pred_ready`` in
     - +106.5
     - +51.2
   * - update port
     - +142.0
     - +117.6
   * - other ports
     - +124.0
     - +151.6
   * - other
     - +0.4
     - +33.4
   * - scan shift
     - +5,440.2
     - +5,432.5

The endpoints now within 45 ps start at the L2 decision and the loop:

.. code-block:: text

    count  worst   startpoint -> endpoint
       87  +10.3   u_decide.decision_pair   -> u_queue entry clock-gate enables (insert choice)
       82  +13.1   u_decide.decision_pair   -> u_l1 entry clock-gate enables (refill way)
       20  +14.3   u_predict.fetch_addr_q   -> u_l1 entry clock-gate enables (queue move way)
       65  +15.9   u_update head set        -> u_l1 entry clock-gate enables (update way)
      134  +16.6   u_decide.decision_pair   -> u_queue entry data
      450  +20.5   u_update head set        -> u_replace pseudo-LRU state

.. image:: r16_units.png
   :alt: R16 registers by unit at global route, placed as in R15: predictor at the west edge, L1 above and below it, queue in the centre, update unit beside the corridor, pseudo-LRU state east of the corridor

R16 ends global route where R12 did at 1.25 ns (+10.2 ps), with no overflow, so it goes on to
detailed routing. The next restructuring (R17) is aimed at the L2 decision's paths: the queue
gates open on any insert, since the entries already hold their data unless chosen, and the
refill compare takes the L1 sets of the decision's blocks from registers.

Not checked in this run: detailed routing, extraction and every sign-off check.
