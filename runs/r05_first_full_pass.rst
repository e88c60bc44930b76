R05: first full pass to GDS and sign-off
========================================

The scripts that made this database are at commit 1805b28, and the RTL at 188774e. The lost
detailed route of R04 was run again from ``5_global_route.odb`` at 14 threads, with the
iterations capped at four (``ROUTE_END_ITER=3``) and the route kept with its markers
(``ROUTE_ALLOW_MARKERS=1``), so that the pass could reach GDS and a whole sign-off run. The
fourth iteration did most of the work:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2294.
       Completing 80% with 574 violations.
       Completing 100% with 31 violations.
   [INFO DRT-0199]   Number of violations = 31.
   Viol/Layer          M2     M3
   EOL                  2      0
   Metal Spacing        0      9
   Short                2      2
   eolKeepOut          15      1

The finish stage first stopped with ``[ERROR DPL-0050] No fillers found for SLVTN``. Fill
cells must match the threshold implant of their neighbours, and only LVT fillers were listed.
The finish stage now lists the fillers of all three flavours. Timing on the extracted wires
in the finish stage gave setup -28.4 ps (TNS -0.98 ns) at SS and hold +7.7 ps at FF, against
+1.2 and +10.5 ps at global route.

``signoff run signoff/kalonji_btb.toml --record`` then ran whole, in both modes at SS, TT and
FF. The failures, as the command reported them:

.. code-block:: text

   FAIL  slack        32 of 36 items passed
         fail setup/func/SS: -0.028411 ns (at least 0), u_decide.decision_pair[0]$_DFF_P_/QN to
              u_l1.g_way[0].g_set[9].u_gate.u_icg_copy3/ENA; 136 of 20787 endpoints miss
         fail hold/shift/SS: -0.027705 ns (at least 0), upd_addr[46] to u_update.buffer[204]$_DFF_P_/D;
              259 of 20779 endpoints miss
   FAIL  lvs          6 of 7 items passed
         fail shorts: 3 shorts: VDD to _12916_ to net1240, _03010_ to net5880,
              u_queue.older_than[58] to u_queue.older_than[61]
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 85.395 ps (at most 60), u_l1.entry_body[1999]$_DFF_P_/CLK; 112 of 9677 pins over
   FAIL  routing      4 of 11 items passed
         fail rules/Lef58EolKeepOut/M2: 15 ...
         fail rules/Metal_Spacing/M3: 9 ...
         fail shorts: 4 shorts: _03010_ to net5880 on M2 at 29.178 92.457 um, u_queue.older_than[58] to
              u_queue.older_than[61] on M2 at 67.734 93.501 um, VDD to net1240 on M3 at 55.529 35.910 um,
              VDD to _12916_ on M3 at 82.528 4.050 um
   SIGNOFF FAIL kalonji_btb (not signed off): 24 passed; failed: routing, lvs, slack, clocks

The worst setup path at SS runs from the decision's pair register through the odd refill's
L1 compare and way choice into a gate copy's enable (arrival 1,374.5 ps, required 1,346.1 ps).
The gate copy's clock arrives at 178.7 ps, 80.6 ps before that of the launching flip-flop
(259.3 ps), which sits behind another gate. With 1,115 ps of logic and the 55.6 ps setup
time of the gate, that leaves the miss. The worst hold path at FF in ``shift`` is a port
input straight into the update buffer:

.. code-block:: text

   Startpoint: upd_addr[46] (input port clocked by clk)
   Endpoint: u_update.buffer[204]$_DFF_P_
                              0.0000    0.1233 v input external delay
        2    1.4240    0.0070    0.0145    0.1386 v input7726/Y (BUFx4_ASAP7_75t_L)
                                         0.1387   data arrival time
                                         0.1638   data required time

In ``func`` the same inputs have a 50 ps minimum input delay and pass (worst hold +7.7 ps at
FF), while ``shift`` allows 0, and the flow repairs hold only against the functional SDC. The
clock slew misses sit behind gate copies that drive up to twelve flip-flops over long leaf
wires. The LVS shorts are three of the router's four shorts.

The run took 25 minutes. Its verdict was FAIL rather than OPEN because ``signoff/pending``
was written while it ran. Each failed item now has a row there, and a run of the four failed
groups alone (``--only slack,clocks,lvs,routing``) then ended OPEN for each of them. The
figures went into
``runs/signoff.csv`` (``--record``): 45,341 synthesized cells, die 25,216 um2, core
24,530 um2, standard-cell area 8,321 um2, 423 mm of signal wire, and 42.7 mW on the workload
at TT.

Passed: lock, design, bench, coverage (100% of 350 lines and 149 branches), mutants (29 of 30,
20 of 20), gatesim (24 runs on both netlists), size, equiv, rtl, structure, crossings,
placement, macros, grid, parasitics, electrical, corners, sdc, constrained, exceptions, power,
ir (1.06% on VDD, 0.77% on VSS) and drc (on 54 of 270 windows, as the command samples them).

The project's checks on this database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, with the finish stage's SPEF
     - pass, with skew 63.9, 49.1, 41.8 ps and insertion 275.8, 203.5, 164.6 ps at SS, TT,
       FF
   * - DFM report
     - corridor empty (pass), padding intact on 20,328 cells (pass), and 247 of 394 trunk
       nets with M5 segments more than 0.5 um from a pin (fail)
   * - scan shift (netlist after the tree)
     - pass, with eight chains of 1,209 or 1,210 flip-flops
   * - four-state reset (netlist after the tree)
     - pass

The layout picture is ``r05_routed.png``. The 31 markers, the setup and hold misses and the
clock slew were left to an ECO stage on the routed database (R05e), and the trunk segments
were left to be examined.
