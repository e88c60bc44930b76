R02: first placements at 800 MHz
================================

The flow was taken from synthesis through global placement, scan stitching, repair and padded
legalization three times: once at 32 L1 entries, then twice at 40 after the trial synthesis
(R01) set the size. All figures are at SS with 40 ps of setup uncertainty, 5% derate and ideal
clocks, with placement parasitics. Hold is judged here with ideal clocks only.

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - Cells placed (taps aside)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Global route (scratch)
   * - R02a
     - 32
     - 40,484
     - 54%
     - +21.4
     - 0
     - +13.0
     - no overflow, WNS -38.6 ps, TNS -6.3 ns
   * - R02b
     - 40
     - 44,434
     - 53.1%
     - +34.1
     - 0
     - +13.0
     - no overflow, WNS -44.7 ps, TNS -12.5 ns
   * - R02c
     - 40
     - 44,710
     - 53.7%
     - -11.9
     - -11.9
     - +13.0
     - no overflow, 22.7% usage, WNS -39.9 ps, TNS -30.2 ns

R02b failed the floorplan check. The pin placer put ``upd_target[19]`` on the west edge of
the M7 corridor, because it centres pins on the end of their region. R02c keeps the pin
regions 1 um clear of the corridor, and the check then passed all nine items. The pins moved
and the placement with them, and the worst path lost 46 ps, which is the run-to-run spread at
this size.

The loop through the L1 is not the limit. All of the top paths start at the read pointer of
the update input buffer, which selects the head packet for decode, the bank-conflict test and
the SRAM and L1 write enables:

.. code-block:: text

   Startpoint: u_update.read_pointer_q$_SDFF_PN0_
   Endpoint: u_l2_even_way2.u_ram (rising edge-triggered flip-flop clocked by clk)
        6    6.0   82.9   89.1   89.1 ^ u_update.read_pointer_q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       24   24.0   67.2   65.6  154.7 ^ place7624/Y (BUFx5_ASAP7_75t_L)
        4   20.1  168.5   80.4  266.5 ^ _43270_/Y (AO21x2_ASAP7_75t_R)
       10   25.3  144.3   94.8  361.3 v _43271_/Y (INVx2_ASAP7_75t_SL)
     ...
        1   15.7   73.6  101.5 1152.3 v _77582_/Y (OA21x2_ASAP7_75t_SL)
                   68.7   19.6 1171.9 v u_l2_even_way2.u_ram/ce_in (fakeram_256x64)
                         -50.0 1160.0   library setup time
                                -11.9   slack (VIOLATED)

The fanout of the read pointer to the head multiplexer costs 270 ps before any decode starts.
The placement is within the 5% of the period (62 ps) that the trial netlist needed, and no RTL
change was made for it. Threshold swaps were held back until after the clock tree, where the
SLVT share (17.7% here, limit 35%) leaves room. If repair there cannot close the path, the
decode of the head packet is the place for an RTL change.

The placement picture (``r02_placement.png``) shows the even bank along the north edge ending
short of the keep-out, the odd bank in the southeast corner, and the logic in the west and in
the band between the rows.

These runs did not check the clock tree, routing, or hold with a real clock.
