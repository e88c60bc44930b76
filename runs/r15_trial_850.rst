R15: trial of release 1.2's RTL at 1.176 ns through global route
=================================================================

Release 2.0 closes the block at 850 MHz, so every path loses 74 ps against release 1.1. R15 runs
the folded release 1.2 RTL at 5a0ecae with the 850 MHz constraints (``SPEED_GRADE=850``) from an
empty build folder through synthesis, floorplan, placement with scan, the clock tree with its
clock-gate copies, and global route with its repair (``make global-route NUM_CORES=8``, 27
minutes). Scan, clock gates, the 5% derates and both uncertainties are in. The groups are
reported by ``make path-groups`` (``scripts/path_groups.tcl``) on the global-route database
with the router's wire estimates.

.. code-block:: text

   43529 1.19E+04 cells
   STAGE tree setup_wns_slow -237.0 setup_tns_slow -141120.2 hold_wns_fast -33.9 hold_tns_fast -7409.0 cell_area_um2 7515.6
   STAGE cts setup_wns_slow 7.3 setup_tns_slow 0.0 hold_wns_fast 13.8 hold_tns_fast 0.0 cell_area_um2 7709.6
   STAGE global_route_initial setup_wns_slow -36.1 setup_tns_slow -9145.8 hold_wns_fast 2.1 hold_tns_fast 0.0 cell_area_um2 7709.6
   STAGE global_route setup_wns_slow -28.1 setup_tns_slow -789.7 hold_wns_fast 10.4 hold_tns_fast 0.0 cell_area_um2 7735.0
   Total          3233333        709515           21.94%             0 /  0 /  0

Global route has no overflow, and hold is met at FF (+10.4 ps).

Path groups
-----------

The first two result columns are R15 at global route. The last two are R12's final database
(release 1.1, f3dc6f7) on sign-off's SS extraction, timed by the same script at 1.25 ns and
shifted by 74 ps. That shift overstates the port groups, whose budgets also shrink at 850 MHz,
so the R12 column in brackets is the same database timed with the 850 MHz constraints.

.. list-table::
   :header-rows: 1

   * - Group
     - R15 failing
     - R15 worst (ps)
     - R12 less 74 ps, failing
     - R12 less 74 ps, worst (ps)
   * - next-block loop
     - 0
     - +56.4
     - 1
     - -7.1
   * - L1 clock-gate enables
     - 97
     - -28.1
     - 334 (391)
     - -67.0
   * - L2 compare and override
     - 4
     - -3.3
     - 67
     - -60.2
   * - update and bank conflict
     - 2
     - -5.2
     - 1,547
     - -51.3
   * - predictions out
     - 0
     - +506.8
     - 0
     - +469.2 (+494.2)
   * - redirect and ``pred_ready`` in
     - 0
     - +106.5
     - 10 (0)
     - -14.9 (+20.1)
   * - update port
     - 0
     - +142.0
     - 0
     - +132.4 (+170.4)
   * - other ports (``rst_n``, scan)
     - 0
     - +124.0
     - 61 (0)
     - -61.7 (+46.4)
   * - other
     - 0
     - +0.4
     - 281
     - -61.3
   * - scan shift (10 ns)
     - 0
     - +5,440.2
     - 0
     - +5,397.3

Each endpoint counts once, in the group of its worst path, and the groups add up to the whole
design's failing count (103 in R15, 2,301 in R12 less 74 ps). In R12 the "other" group is mostly
the queue's gate enables reached from ``fetch_addr_q`` (145 endpoints). The scan shift figure
covers only the registers that the timer still clocks with ``scan_en`` held at 1: it takes every
clock gate as constant then, so the gated registers are not timed in this report. Sign-off
times them.

Where the misses start
----------------------

Every endpoint within 45 ps of failing, by startpoint:

.. code-block:: text

    count  worst   startpoint -> endpoint
      377  -28.1   u_update.read_pointer_q      -> u_l1 entry clock-gate enables
       30   -5.2   u_update.read_pointer_q      -> u_queue entry clock-gate enables
       81   -3.3   u_decide.decision_pair       -> u_queue entry clock-gate enables
       16   +0.4   u_predict.fetch_set          -> u_queue entry clock-gate enables
     1283   +5.4   u_update.read_pointer_q      -> u_replace pseudo-LRU state
       30   +8.5   u_update.read_pointer_q      -> u_predict output-buffer clock-gate enables
       93  +15.9   u_update.read_pointer_q      -> u_l1 entry data

Nearly all of it starts at the read pointer of the update unit's input buffer. The worst path:

.. code-block:: text

   281.5  u_update.read_pointer_q/CLK
   355.5  u_update.read_pointer_q/QN           74.0
   454.7  _46534_/Y (AO32x1)                    buffer entry select
   667.7  _47717_/Y (OAI22x1)                   after three buffers of the block's fanout
  1005.7  _49042_/Y (NOR2x1)                    L1 update-port tag compare
  1092.2  place4972/Y (BUFx16f, fanout 54)      update match
  1310.9  u_l1.g_way[1].g_set[0].u_gate.u_icg_copy9/ENA (ICGx5)
  1367.7  clock at the gate (191.7 ps of insertion, 90 ps before the launching register)
  1282.9  required, after 40 ps of uncertainty and 54.2 ps of gate setup
   -28.1  slack

The two other failing groups end at queue gate enables. The L2 group's path compares the
decision's pair with the queue's blocks to choose the insert's entry, and the update group's
path is the update's removal compare on the same gates:

.. code-block:: text

   255.5  u_decide.decision_pair[10]/CLK
   382.7  u_decide.decision_pair[10]/QN       127.2 (149.5 ps slew)
   593.5  _58736_/Y (XNOR2x2)                   pair compare, after two buffers
   864.7  _60281_/Y (AOI21x1)                   entry choice
  1282.8  u_queue.g_entry[12].u_gate.u_icg_copy1/ENA
  1279.5  required (gate clock at 188.2 ps, 54.1 ps of gate setup)
    -3.3  slack

   281.5  u_update.read_pointer_q/CLK
   443.0  place7758/Y (BUFx10, fanout 83)       pointer fanout to the buffer select
   684.3  _41726_/Y (XNOR2x2)                   removal compare
  1281.1  u_queue.g_entry[6].u_gate.u_icg_copy6/ENA
  1275.9  required (gate clock at 189.7 ps, 59.3 ps of gate setup)
    -5.2  slack

In the worst path, the pointer selects the head packet from the two buffer entries, and the selected block fans out
to the L1's update compare port, the queue's removal compare, the allocation record and the
pseudo-LRU set. So 310 ps pass between the pointer's output and the first gate of the compare.
The compare's result then picks the write way and opens the entry's clock gate, whose check is
against a clock 90 ps earlier than the registers'. The queue's gate enables also carry the
removal of an entry by a queue move (``fetch_set``) or by an update, although those terms only
clear the valid bit.

Layout
------

.. image:: r15_trial_layout.png
   :alt: R15 at global route: even SRAM bank along the north edge, odd bank in the southeast corner, the keep-out at the northeast corner and the M7 corridor

.. image:: r15_trial_congestion.png
   :alt: R15 global-route congestion: the densest area is the L1 flop array in the west

.. image:: r15_trial_units.png
   :alt: R15 registers by unit: predictor at the west edge, L1 above and below it, queue in the centre, update unit beside the corridor at the south edge and at the corridor's north end, pseudo-LRU state east of the corridor

In the last picture the registers of each unit are coloured (the logic cells carry no unit name
after flat synthesis): predictor green, L1 yellow, queue cyan, update unit magenta, pseudo-LRU
state red, L2 decision dark green, bank registers blue. The loop stays in the west third beside
the fetch and redirect pins, as planned, while the update unit sits beside the corridor near
the update pins: the centre of its registers lies 55 um east and 40 um south of the centre of
the L1 gates that its compare opens.

Diagnosis and next step
-----------------------

The trial does not support starting with the loop: at global route it has +56.4 ps. R12's
routed database less 74 ps predicts more groups failing after routing (the L1 gates from the
L2 decision, the queue's gates from the fetch match, and the L1 entry data from the update),
since R12 lost 31 ps between global route and routing. The one cause that the trial shows is
the update unit's head select, so the first restructuring (run R16) keeps the oldest packet in
a fixed head register with its L1 set decoded at the port, and moves the queue's valid bits
to the free clock with a data enable, so that only an insert opens an entry's gate.

Not checked in this run: detailed routing, extraction, the electrical limits and every sign-off
check.
