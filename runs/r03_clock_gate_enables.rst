R03: clock-gate enables after the tree
======================================

With the clock tree built below each of the 108 RTL clock gates, setup before repair failed
only on gate enables, worst on the L1 entry gates:

.. code-block:: text

   STAGE tree setup_wns_slow -369.0 setup_tns_slow -118051.6 hold_wns_fast -19.1
   u_l1.g_way[0].g_set[2].u_gate.u_icg_copy8/ENA (ICGx5_ASAP7_75t_L) 1351.3 1720.3 -369.0 (VIOLATED)
                         286.6  286.6   clock network delay (propagated)      (launching flop)
                         199.1 1449.1   clock network delay (propagated)      (gate)
                         -67.9 1351.3   library setup time

An earlier trial with the stock tree showed the same cause more plainly. There the clock of
the gate arrived 190 ps before that of its flip-flops (140.6 against 331.9 ps). An L1 or queue
write is decided late in the cycle (update head select, compare port, arbitration, entry
decode), and the enable cannot settle before the early clock edge at the gate.

Two fixes were tried side by side.

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells after synthesis
     - Placed WNS (ps)
     - After the tree and repair
   * - Copies of each gate at the leaves, at most twelve flip-flops a copy (733 copies of 108
       gates, ICGx5), tree built over the root net only
     - 45,349
     - -11.9 (R02c)
     - WNS +17.1 ps, hold +11.1 ps at FF, then +1.2 ps and +10.5 ps after global-route
       repair, no overflow
   * - RTL: L1 and queue gates opened on any possible write, the write decision moved into
       the flip-flops' data path, LRU bits ungated
     - 53,496
     - +6.5
     - not run

The gate copies closed the enables without touching the RTL, while the RTL change cost 8,147
cells (6% more area, die 182.6 x 146.1 um) for the same purpose. The RTL change was withdrawn
and the flow keeps the gate copies. Each flip-flop still sits one gate below the tree, as the
plan requires. Because the copies sit beside their flip-flops, the gate loses almost nothing
to the tree.

The effect of the copies on clock power was not checked in this run. The sign-off power
figure includes it.
