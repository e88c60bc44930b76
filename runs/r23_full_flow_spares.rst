R23: release 2.1 layout through the whole flow and sign-off
==========================================================

R23 continues R22's layout with spare groups through detailed routing, the ECO stage, fill, GDS,
the views and ``make signoff`` (both configurations and every own check) in the working
checkout at 8 threads. The first pass (R23a) failed sign-off and two own checks; the fixes went
into the flow, and the second pass (R23b) rebuilt from the clock tree stage on.

R23a: the first pass
--------------------

Built from R22's global-route database with the flow of commit 1bd9b1f.

1. Detailed routing ended with 0 router markers. After the threshold swaps the ECO stage ended
   27.9 ps short at SS on 15 endpoints, all clock-gate enables of queue entries 2, 6, 7 and 8
   but one::

      Threshold swap pass 7: 17 endpoints within 5 ps, 0 cells to SLVT, setup WNS -27.9 ps
      -27.9 u_queue.g_entry[6].u_gate.u_icg_copy10/ENA <- _44051_ INVx3_ASAP7_75t_SL fo 18 <- _44050_/Y

   Every cell on those paths was SLVT already, and the last net (an inverter driving 18 gate
   copies) took 47.4 ps of wire delay routed against 30.6 ps estimated at global route.
   Sign-off's slack check read the same -27.9 ps. The ECO stage gained a setup resize step
   (commit 83b1a31): five drivers grown took the flow's extracted setup to +1.7 ps after the
   whole-die route that the incremental route's DRT-1231 called for.

2. Sign-off of ``kalonji_btb_850`` on that database passed every check but ``ir``::

      FAIL  ir           1 of 2 items passed, 365 s
              fail drop/VSS: 5.3306 % (at most 3), 37.3 mV at u_l2_even_way2.u_ram_clock_buffer_0 (123.444, 95.58)

   The worst instances were the SRAM clock buffer and ``clkbuf_3_7_0_clk`` (both ``BUFx12f``)
   in the row along the halo's edge below ``u_l2_even_way2``. The core grid's M5 straps and
   their M3 via stacks end at y 95.06 um, short of that row's VSS rail at 95.58 um, which is fed
   only along M1 and M2 from several um away. The ECO stage now moves clock buffers out of the
   rows on the SRAM halos' edges (six in this layout).

3. Of the own checks, the floorplan, spare, scan shift, four-state, DFM and abstract checks
   passed, each with its bad input failing. Two failed:

   - ``check-clock-tree``: 84 sinks without a clock arrival (the spare flops, since the check's
     timer drops the rising edge through a gate with a tied enable). With the flow-only rising
     case on the spare enables added to the check, it then read 87.7 ps of skew at SS against
     the 80 ps limit, set by the flops of ``spare_5_8`` (187.4 ps) and ``spare_6_2`` (197.6 ps)
     against a latest flop at 275.1 ps. The tree stage now gives spare gates chain buffers
     toward the registers' mean latency, as for the SRAMs (26 gates, 28 ``BUFx2``).
   - ``check-vt-share-bad``: its generator stopped on ``ODB-0368`` when it tried
     to swap a spare gate held by dont_touch. The generator now leaves dont_touch cells alone.

The 800 MHz sign-off run was stopped after this, since the same ``ir`` failure applies to it.

R23b: second pass, from the clock tree stage
--------------------------------------------

The tree stage now gives spare gates chain buffers, and in this pass the ECO stage also moved
clock buffers out of the rows on the SRAM halos' edges before the resize route (a step that was
not committed, for the reason below)::

   Register clock latency at the slow corner: 9510 pins, 214.4 to 297.9 ps, mean 266.0 ps
   Spare clock gates: 26 of 42 with chain buffers (28 buffers)
   Spare spare_5_8: 2 chain buffers, flop clock latency 258.7 ps
   STAGE global_route setup_wns_slow 10.1 setup_tns_slow 0.0 hold_wns_fast 10.1 hold_tns_fast 0.0 cell_area_um2 7797.4
   STAGE eco_initial setup_wns_slow -25.9 setup_tns_slow -900.3 hold_wns_fast 10.2 hold_tns_fast 0.0 cell_area_um2 7797.4
   Threshold swap: 128 cells to SLVT
   Clock buffers off the halo-edge rails: 6 of 8 edge row segments
   Setup resize pass 1: 3 endpoints within 3 ps, 3 of 7 drivers one size up, setup WNS 3.3 ps
   Resized 12 cells, 296 nets routed again, 0 router markers
   STAGE eco setup_wns_slow -15.6 setup_tns_slow -58.5 hold_wns_fast -1.9 hold_tns_fast -7.6 cell_area_um2 7797.5

The clock tree check passed on this database with the flow's extraction (skew 73.6, 56.7 and
53.5 ps and insertion 270.7, 197.9 and 163.5 ps at SS, TT and FF), so the spare chain buffers
answer the skew miss. But moving the six clock buffers, two of them top-level tree buffers, and
routing their nets again took the queue gate copies' clock 19 ps earlier (capture latency 161.2
against 179.9 ps), so setup ended at -15.6 ps, and a queue entry pair missed hold by 1.9 ps at
FF. The move was dropped, and the drop is fixed at its cause: the SRAM grid's halo, inside
which the core straps end, is now 1.5 um against the 2 um placement halo, and in a scratch run
of the power grid stage the core grid then reached the rail at y 95.58 um with an M3 via stack
(``M3 114.735 95.563 114.825 95.597``) where it had ended at 95.06 um. No views or sign-off
were run on R23b.

R23c: third pass, from the power grid stage
-------------------------------------------

The third pass has the spare chain buffers, the setup resize and the SRAM grid halo of 1.5 um
(commit 187c457). It was rebuilt from the power grid stage in the working checkout at 8 threads,
and then ``make views``, ``make update-views`` and ``make signoff`` were run on it::

   Constraint coverage: 42 of 42 spare clock gate enables passed as tied
   STAGE global_route setup_wns_slow 9.5 setup_tns_slow 0.0 hold_wns_fast 10.9 hold_tns_fast 0.0 cell_area_um2 7798.5
   Router markers from the first route: 0
   STAGE eco_initial setup_wns_slow -25.3 setup_tns_slow -635.2 hold_wns_fast 9.9 hold_tns_fast 0.0 cell_area_um2 7798.5
   Threshold swap: 142 cells to SLVT
   Setup resize pass 2: 1 endpoints within 3 ps, 1 of 5 drivers one size up, setup WNS 3.0 ps
   Setup resize: 6 drivers larger
   Resized 6 cells, 136 nets routed again, 0 router markers
   STAGE eco setup_wns_slow 3.1 setup_tns_slow 0.0 hold_wns_fast 10.0 hold_tns_fast 0.0 cell_area_um2 7798.6
   SIGNOFF PASS kalonji_btb_850: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS kalonji_btb: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst paths of ``kalonji_btb_850``, from the sign-off report:

.. code-block:: text

   setup func  SS  +3.1 ps    u_decide.decision_pair[26] -> u_queue.g_entry[6].u_gate.u_icg_copy10/ENA
   setup func  TT  +142.1 ps  rst_n -> u_l1.g_way[1].g_set[18].u_gate.u_icg_copy5/ENA
   setup func  FF  +206.5 ps  rst_n -> u_l1.g_way[1].g_set[18].u_gate.u_icg_copy5/ENA
   hold  func  SS  +36.2 ps   u_queue.g_entry[7].valid_q -> spare_2_4_flop1/SI
   hold  func  TT  +20.8 ps   spare_6_1_flop1/QN -> spare_6_2_flop0/SI
   hold  func  FF  +10.0 ps   u_predict.flight[38] -> u_predict.flight[137]/D
   setup shift SS  +5,418.1 ps pred_ready -> u_predict.g_buffer[2].u_gate.u_icg/ENA
   hold  shift SS  +17.1 ps   scan_in[6] -> spare_4_7_flop1/SI
   hold  shift TT  +15.9 ps   scan_in[3] -> u_replace.g_group[29].g_set[3].tree_q[1]/SI
   hold  shift FF  +10.0 ps   u_predict.flight[38] -> u_predict.flight[137]/D
   drop  VDD 0.889% (6.22 mV), VSS 1.013% (7.09 mV), both at u_l2_odd_way3.u_ram

The own checks all passed on the final database, and each failed on its bad input::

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

The trunk rule counts every net that drives a clock buffer, so the 28 chain buffers ahead of
spare gates made their input nets trunk nets: 138 against R19's 111, all on the rule. The
spare gates themselves add none (R23a: 115, without chain buffers).

Against R19
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (release 2.0)
     - R23c (spares)
   * - final cells, SLVT share
     - 45,480, 22.8%
     - 46,799, 22.1%
   * - cell area (sign-off, without SRAMs)
     - 7,581.3 um2
     - 7,802.3 um2
   * - utilization at global route
     - not recorded
     - 56%
   * - setup WNS at SS, 850 MHz and 800 MHz
     - +5.6, +79.6 ps
     - +3.1, +52.8 ps
   * - hold WNS at FF, func and shift
     - +10.1, +9.5 ps
     - +10.0, +10.0 ps
   * - skew and insertion at SS, TT, FF
     - 49.5/269.4, 44.5/203.8, 42.0/168.1 ps
     - 73.5/274.7, 54.2/200.4, 44.4/160.5 ps
   * - clock gates, trunk nets
     - 895, 111
     - 937 (42 spare), 138
   * - scan chains
     - 8 of 1,178 or 1,179 flops
     - 8 of 1,188 or 1,189 flops
   * - global-route overflow
     - 0
     - 0
   * - power and leakage on the workload at TT, 850 MHz
     - 43.8 mW, not recorded
     - 44.1 mW, 1.23 mW
   * - static IR drop, VSS and VDD
     - 1.27%, 1.09%
     - 1.01%, 0.89%

R19's clock gate count is R23c's less the 42 spare gates; it was not read off R19's database.
Skew at SS rose from 49.5 to 73.5 ps, under the 80 ps limit; its latest sinks are the queue's
valid flops in both R23b and R23c.

At 800 MHz the same database has +52.8 ps of setup slack at SS and 42.5 mW on the workload at TT.
``make signoff`` exited 0: both configurations SIGNOFF PASS and every own check passed. The views
were rebuilt from this database by ``make update-views`` before sign-off, whose ``rebuilt``
check held the committed copies equal to them (7 of 7 items in each configuration).

.. image:: r23_placement.png
   :alt: R23c's final placement without wires or power grid (make images): the 42 spare groups in green on a 20 um grid, clear of the SRAMs, their halos, the pin channels and the keep-out

The release run in a fresh clone of 4b6d475 (R24, ``r24_release.rst``) rebuilt the same
databases byte for byte.
