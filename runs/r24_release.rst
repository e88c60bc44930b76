R24: release 2.1 from a fresh clone
===================================

Release 2.1 is commit 4b6d475. R24 cloned it beside the project checkout, so that the lock group
runs, linked ``build/`` to an empty folder and ran one ``make signoff`` at eight threads
(``NUM_CORES`` unset, so 8) from start to end, then ``signoff run --release`` for both
configurations. Nothing else of the flow ran on the machine during the build.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended after (h:mm)
   * - synthesis
     - 0:02
   * - floorplan with the spare groups, power grid, global placement with scan
     - 0:07
   * - clock tree and its repair
     - 0:19
   * - global route
     - 0:25
   * - detailed route
     - 0:57
   * - ECO stage (threshold swaps, setup resize and its route), fill, GDS
     - 1:15
   * - views, sign-off of ``kalonji_btb_850``, own checks, sign-off of ``kalonji_btb``
     - 1:45

.. code-block:: text

   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:45:11
   Maximum resident set size (kbytes): 22261448
   Percent of CPU this job got: 564%
   Exit status: 0

The largest process took 22.3 GB. The floorplan, power grid, placement, tree, global-route,
routed and final databases and the final DEF are byte-identical to R23c's in the working
checkout (compared with ``cmp``), so every figure of R23c stands for release 2.1. ``--record``
rewrote ``runs/signoff.csv`` at the end of the run with the same figures: the clone's tree was
unchanged afterwards (``git status`` empty).

From the ECO stage's log and ``make signoff``'s output:

.. code-block:: text

   Router markers from the first route: 0
   STAGE eco_initial setup_wns_slow -25.3 setup_tns_slow -635.2 hold_wns_fast 9.9 hold_tns_fast 0.0 cell_area_um2 7798.5
   Setup resize pass 2: 1 endpoints within 3 ps, 1 of 5 drivers one size up, setup WNS 3.0 ps
   Resized 6 cells, 136 nets routed again, 0 router markers
   STAGE eco setup_wns_slow 3.1 setup_tns_slow 0.0 hold_wns_fast 10.0 hold_tns_fast 0.0 cell_area_um2 7798.6
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  slack        36 of 36 items passed, 135 s
   PASS  routing      6 of 6 items passed, 391 s
   PASS  ir           2 of 2 items passed, 470 s
   SIGNOFF PASS kalonji_btb_850: 29 passed; not applicable: frozen, antenna, levels, faults, record
   FLOORPLAN CHECK PASSED
   SPARE CHECK PASSED: 42 groups, 966 cells
   SCAN SHIFT PASS: 6_final
   PASS slvt-share 22.1% of cells (10359 of 46799), limit 35% (the specification's)
   slow            274.7       73.5  PASS
   typical         200.4       54.2  PASS
   fast            160.5       44.4  PASS
   CLOCK TREE CHECK PASSED
   PASS clock-trunk  138 trunk nets checked (328 cluster nets into the gates, 40 leaf nets of the ungated tree and 937 nets below the gates not checked); 0 trunk nets off the rule
   DFM REPORT CLEAN
   ABSTRACT CHECK PASSED
   PASS  slack        36 of 36 items passed, 131 s
   SIGNOFF PASS kalonji_btb: 29 passed; not applicable: frozen, antenna, levels, faults, record

Each own check also failed on its bad input in the same run (``FLOORPLAN CHECK FAILED (3)``,
``SPARE CHECK FAILED: 1 items`` twice, ``SCAN SHIFT FAIL`` twice, ``FAIL slvt-share 60.4%``,
``CLOCK TREE CHECK FAILED`` twice, ``DFM REPORT FAILED (2)``, ``ABSTRACT CHECK FAILED``).

The two ``--release`` runs then ran side by side in the clone, each with its own output folder,
in 13 minutes (8.7 GB each at most):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kalonji_btb_850: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kalonji_btb: 30 passed; not applicable: frozen, antenna, levels, faults

Setup by path group on the release database with sign-off's SS extraction at 850 MHz
(``make path-groups PATH_GROUPS_ODB=build/flow/6_final.odb SPEF_SLOW=<sign-off's SS.spef>
SPEED_GRADE=850``, a report run in the clone after the build):

.. code-block:: text

   GROUP prediction_port_out      failing     0 worst_ps    487.8 tns_ps       0.0 endpoint pred_valid
   GROUP redirect_and_ready_in    failing     0 worst_ps     25.5 tns_ps       0.0 endpoint u_predict.g_buffer[2].u_gate.u_icg/ENA
   GROUP update_port              failing     0 worst_ps    123.8 tns_ps       0.0 endpoint u_update.u_second_gate.u_icg/ENA
   GROUP other_ports              failing     0 worst_ps     13.2 tns_ps       0.0 endpoint u_l1.g_way[1].g_set[18].u_gate.u_icg_copy5/ENA
   GROUP l1_clock_gate_enables    failing     0 worst_ps      5.2 tns_ps       0.0 endpoint u_l1.g_way[1].g_set[7].u_gate.u_icg_copy5/ENA
   GROUP next_block_loop          failing     0 worst_ps     68.5 tns_ps       0.0 endpoint u_predict.fetch_addr_q[25]$_DFF_P_/D
   GROUP l2_compare_and_override  failing     0 worst_ps      3.1 tns_ps       0.0 endpoint u_queue.g_entry[6].u_gate.u_icg_copy10/ENA
   GROUP update_and_bank_conflict failing     0 worst_ps     23.8 tns_ps       0.0 endpoint u_replace.g_group[25].g_set[3].tree_q[0]$_SDFFE_PP0P_/D
   GROUP other                    failing     0 worst_ps      9.6 tns_ps       0.0 endpoint u_queue.entry_body[548]$_DFFE_PP_/D
   TOTAL failing 0 in groups, 0 of 20424 timed endpoints, 20546 endpoints in the graph, 20424 paths

Its worst group, +3.1 ps, equals sign-off's setup slack. The redirect and ``pred_ready`` group
has +25.5 ps, against +55.9 ps in release 2.0 (R19).

Sign-off figures of the release database (report of each configuration): cells 46,799 placed
(42,788 synthesized), cell area 7,802.3 um2 with 5,617.9 um2 of SRAMs, utilization 56.0%,
worst signal slew 301 ps at SS and 318 ps at FF against 320 ps, 0 router and deck violations,
power on the workload at TT 44.12 mW at 850 MHz and 42.53 mW at 800 MHz (SRAMs 35.50 and 34.41 mW,
an estimate), leakage 1.23 mW, static drop 1.01% (7.09 mV) with the 850 MHz power and 0.98% with
the 800 MHz power, coverage 100% of lines and 99.4% of branches, 24 of 24 gate-level runs.
