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

The third pass (spare chain buffers, setup resize, SRAM grid halo 1.5 um) was started from the
power grid stage in the working checkout; its results are not in this record.
