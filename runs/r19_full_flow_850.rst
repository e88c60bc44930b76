R19: R16's RTL through the whole flow at 1.176 ns, signed off at both grades
============================================================================

R16 ended global route at +10.3 ps, so its database went on through detailed routing, the ECO
stage, fill and GDS in the working checkout (``make final NUM_CORES=8``), then the views and
``make signoff``. The first pass failed sign-off on one corner-spacing error between two clock
trunk stacks, the trunk planner was corrected, and the second pass from the route stage on gave
SIGNOFF PASS for ``kalonji_btb_850``. The release clone then rebuilt everything (R20).

First pass
----------

Detailed routing converged by itself (20,449, 3,241, 2,460, 41, 4, 4, then 0 markers). The
ECO stage closed setup by threshold swaps on the extracted wires:

.. code-block:: text

   Trunk: 111 nets drawn on M6 and M7 (attempt 1)
   Router markers after detailed routing: 0
   STAGE eco_initial setup_wns_slow -20.7 setup_tns_slow -686.6 hold_wns_fast 7.6 hold_tns_fast 0.0 cell_area_um2 7581.3
   Threshold swap: 147 cells to SLVT
   STAGE eco setup_wns_slow 5.5 setup_tns_slow 0.0 hold_wns_fast 10.0 hold_tns_fast 0.0 cell_area_um2 7581.3

Both sign-off runs failed one item only, the same one:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 691 s
   SIGNOFF FAIL kalonji_btb_850 (not signed off): 28 passed; failed: routing
   rules/Corner_Spacing/M4: clknet_5_30_0_clk and ungated_clock_buffer_12_0_clock at 99.206 88.740 um

Both nets belong to the clock trunk that ``flow/trunk.tcl`` draws and holds fixed during the
route, so the router neither checks nor repairs them. The two M4 landings of neighbouring via
stacks stood 37 nm apart in x and 24 nm in y (the checker's box from 99.187, 88.728 to 99.224,
88.752 um). The planner took a corner as clear when the diagonal reached its 44 nm margin
(44.2 nm here), while the checker flags a corner when both gaps are under the 40 nm rule. The
planner now keeps a corner only when the gap in x or in y reaches the margin (5bfdf9d), which
draws the same 111 nets in one attempt.

Second pass
-----------

The route stage and everything after it ran again on the same global-route database:

.. code-block:: text

   Router markers after detailed routing: 0
   STAGE eco_initial setup_wns_slow -24.0 setup_tns_slow -751.9 hold_wns_fast 7.6 hold_tns_fast 0.0 cell_area_um2 7581.3
   Threshold swap pass 0: 137 endpoints within 5 ps, 119 cells to SLVT, setup WNS -6.6 ps
   Threshold swap pass 8: 2 endpoints within 5 ps, 2 cells to SLVT, setup WNS 5.6 ps
   Threshold swap: 163 cells to SLVT
   Hold swap: 1 cells to a slower threshold
   Slew swap: 1 drivers to SLVT
   STAGE final setup_wns_slow 5.6 setup_tns_slow 0.0 hold_wns_fast 9.1 hold_tns_fast 0.0 cell_area_um2 7581.3
   PASS  routing      6 of 6 items passed, 435 s
   PASS  slack        36 of 36 items passed, 164 s
   SIGNOFF PASS kalonji_btb_850: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS kalonji_btb: 29 passed; not applicable: frozen, antenna, levels, faults, record

At 800 MHz the same database has +79.6 ps of setup slack at SS, the same hold, and 42.2 mW on the
workload at TT, with 1.20% of static drop on VSS and 1.03% on VDD. Its worst paths are the
850 MHz grade's. Functional setup slack is 74 ps larger on internal paths and 36 ps larger on
the paths from ``rst_n``, whose budget moves by 38 ps between the grades:

.. code-block:: text

   setup func  SS  +79.6 ps   u_update.update_set[19] -> u_l1.g_way[1].g_set[8].u_gate.u_icg_copy5/ENA
   setup func  TT  +198.5 ps  rst_n -> u_l1.g_way[1].g_set[8].u_gate.u_icg_copy5/ENA
   setup func  FF  +253.6 ps  rst_n -> u_l1.g_way[1].g_set[8].u_gate.u_icg_copy5/ENA
   hold  func  SS, TT, FF and shift at every corner: the same paths and slack as at 850 MHz

The record check was not applicable in these runs, since ``--record`` wrote the figures to
``runs/signoff.csv``.

The threshold swaps raised the leakage reported by the flow's libraries from 1.962 to 1.977 mW
at SS and from 1.108 to 1.110 mW at FF (``report_power`` before and after the ECO stage, with
the tool's default activity), so the 163 SLVT cells cost 0.7% of the slow corner's leakage.

Path groups from the trial to the final database
------------------------------------------------

Worst setup slack in ps at SS at 1.176 ns, from ``scripts/path_groups.tcl``: R15 and R16 at
global route, and the final database on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Group
     - R15
     - R16
     - R19 final
   * - next-block loop
     - +56.4
     - +64.9
     - +42.1
   * - L1 clock-gate enables
     - -28.1 (97 failing)
     - +13.1
     - +5.6
   * - L2 compare and override
     - -3.3 (4 failing)
     - +10.3
     - +18.3
   * - update and bank conflict
     - -5.2 (2 failing)
     - +20.5
     - +14.4
   * - predictions out
     - +506.8
     - +511.5
     - +508.8
   * - redirect and ``pred_ready`` in
     - +106.5
     - +51.2
     - +55.9
   * - update port
     - +142.0
     - +117.6
     - +126.7
   * - other ports
     - +124.0
     - +151.6
     - +130.2
   * - other
     - +0.4
     - +33.4
     - +9.9
   * - scan shift (sign-off, SS)
     - 
     - 
     - +5,451.9

No useful skew was used: every group closed with the R16 restructuring and the ECO stage's
threshold swaps.

Sign-off figures of ``kalonji_btb_850``
---------------------------------------

Worst paths, from the sign-off report:

.. code-block:: text

   setup func  SS  +5.6 ps    u_update.update_set[19] -> u_l1.g_way[1].g_set[8].u_gate.u_icg_copy5/ENA
   setup func  TT  +162.5 ps  rst_n -> u_l1.g_way[1].g_set[8].u_gate.u_icg_copy5/ENA
   setup func  FF  +217.6 ps  rst_n -> u_l1.g_way[1].g_set[8].u_gate.u_icg_copy5/ENA
   hold  func  SS  +34.3 ps   u_replace.g_group[29].g_set[12].tree_q[2] -> u_l2_odd.word_q[70]/SI
   hold  func  TT  +20.5 ps   u_update.allocation_block[42] -> u_l1.g_way[1].g_set[17].tag_q[22]/SI
   hold  func  FF  +10.1 ps   u_update.update_write_body[33] -> u_l2_odd_way2.u_ram/wd_in[30]
   setup shift SS  +5,451.9 ps pred_ready -> u_predict.g_buffer[2].u_gate.u_icg/ENA
   setup shift TT  +5,566.7 ps pred_ready -> u_predict.buffer[184]/D
   setup shift FF  +5,626.2 ps pred_ready -> u_predict.buffer[184]/D
   hold  shift SS  +9.6 ps    scan_in[2] -> u_l1.g_way[0].g_set[7].tag_q[34]/SI
   hold  shift TT  +13.0 ps   scan_in[2] -> u_l1.g_way[0].g_set[7].tag_q[34]/SI
   hold  shift FF  +9.5 ps    rst_n -> u_update.sweep_active/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power on the workload at TT, 850 MHz
     - 43.81 mW (35.50 mW of it the SRAMs' estimate)
   * - static IR drop with that power
     - 1.09% on VDD, 1.27% on VSS
   * - clock slew at TT, port skew at SS
     - 42.0 ps, 24.1 ps
   * - worst signal slew, capacitance
     - 290 ps at SS and 305 ps at FF (limit 320), 11.9 fF
   * - coverage
     - 100% of lines, 99.4% of branches

The project's own checks on the same database all passed, and each failed on its bad input. The
four-state reset run found every control output known after reset on the RTL, the synthesized
netlist and the final netlist.

.. code-block:: text

   FLOORPLAN CHECK PASSED
   SCAN SHIFT PASS: 8 chains (1,178 or 1,179 flops each)
   PASS slvt-share 22.8% of cells (10354 of 45480), limit 35% (the specification's)
   slow     insertion delay 269.4 ps, skew 49.5 ps
   typical  insertion delay 203.8 ps, skew 44.5 ps
   fast     insertion delay 168.1 ps, skew 42.0 ps
   CLOCK TREE CHECK PASSED
   PASS clock-trunk  111 trunk nets checked; 0 trunk nets off the rule
   DFM REPORT CLEAN
   ABSTRACT CHECK PASSED

.. image:: r19_routed.png
   :alt: R19's routed database: even SRAM bank along the north edge, odd bank in the southeast corner, the keep-out at the northeast corner and the M7 corridor down the middle

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (release 1.2, 800 MHz)
     - R19 at 850 MHz
   * - setup WNS at SS (func)
     - +6.9 ps at 1.25 ns
     - +5.6 ps at 1.176 ns
   * - hold WNS at FF (func, shift)
     - +7.2, +7.2 ps
     - +10.1, +9.5 ps
   * - synthesized cells, final cells
     - 43,521, 46,945
     - 42,788, 45,480
   * - cell area
     - 7,741.8 um2
     - 7,581.3 um2
   * - SLVT share
     - 17.6%
     - 22.8%
   * - skew, insertion at SS
     - 62.4, 279.1 ps
     - 49.5, 269.4 ps
   * - clock trunk nets
     - 99
     - 111
   * - power on the workload at TT
     - 42.4 mW at 800 MHz
     - 43.8 mW at 850 MHz
   * - IR drop, VSS and VDD
     - 1.67%, 0.87%
     - 1.27%, 1.09%
