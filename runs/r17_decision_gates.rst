R17: queue gates on every insert and registered refill sets (withdrawn)
=======================================================================

At R16's global route the endpoints nearest to failing start at the L2 decision's pair
register: 87 queue gate enables at +10.3 ps (the insert's choice of entry) and 82 L1 gate
enables at +13.1 ps (the refill's way). R17 tried two changes on top of R16 and ran the same
flow from an empty folder (``make global-route NUM_CORES=6``, 30 minutes, in a copy of the
checkout):

.. list-table::
   :header-rows: 1

   * - Change
     - Report behind it
   * - Every insert opens the clock gates of all 16 queue entries. The entries already hold
       their block and body unless chosen, so the choice moves from the gate enables to the
       data select and no cell is added for it.
     - R16: 87 queue gate enables from ``u_decide.decision_pair`` at +10.3 ps
   * - The L1 sets of the decision's even and odd blocks are decoded at the compare step and
       registered beside the decision's pair, so the L1's refill compare starts at a register.
     - R16: 82 L1 gate enables from ``u_decide.decision_pair`` at +13.1 ps; R12 less 74 ps:
       the same path at -67.0 ps after routing

.. code-block:: text

   43417 1.19E+04 cells
   STAGE cts setup_wns_slow 35.4 setup_tns_slow 0.0 hold_wns_fast 14.3 hold_tns_fast 0.0 cell_area_um2 7740.4
   STAGE global_route_initial setup_wns_slow -52.8 setup_tns_slow -1055.6 hold_wns_fast -4.3 hold_tns_fast -11.4 cell_area_um2 7740.4
   STAGE global_route setup_wns_slow -2.2 setup_tns_slow -8.1 hold_wns_fast 6.5 hold_tns_fast 0.0 cell_area_um2 7785.4

The decision's paths left the list of near misses, but the wider queue gate enable brought in a
path that was shorter before: the update's block is compared with the decision's pair (an
update drops the lookups of its own block), which decides whether an insert happens at all, and
that term now opens all 16 gates:

.. code-block:: text

    count  worst   startpoint -> endpoint
       28   -2.2   u_update head block  -> u_queue entry clock-gate enables
       25   +6.3   u_update head set    -> u_l1 entry clock-gate enables
       11   +7.5   u_predict.fetch_addr_q -> u_predict in-flight record

Synthesis also gave 621 more cells than R16, and the placed area grew by 204 um2. Global route
ended at -2.2 ps against R16's +10.3 ps, so the attempt was withdrawn and R16's RTL stays.
The registered refill sets alone were tried next (R18, in a copy of f0cf2ce). Its initial
global route came out at -45.4 ps, and the global-route stage then stopped because legalization
could not place one of its repair buffers (``DPL-0036`` on ``wire9594``). R16's routed
database had closed by then (R19), so the attempt was not repeated.
