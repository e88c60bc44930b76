R13: the ECO stage's whole-die route with the trunk held
========================================================

The ECO stage falls back to routing the whole die again when an incremental route stops on
DRT-1231, both in its marker step and in its resize step. R09 ran that route on R07's database,
before the flow drew the clock trunk. Since then the fallback session holds the drawn trunk as
special nets like the route stage does, and it had not routed a database to the end in that
form. R12 left no marker and grew no driver, so its ECO stage did not need the fallback.

R13 runs the fallback's session alone on R12's route database (``5_route.odb`` of 7ea0758), in
whole-die mode at twelve threads, followed by the DFM hand-off report
(``tests/cases/eco/whole_die_route.sh``). It removed every signal wire, kept the guides, and
routed again from them:

.. code-block:: text

   Trunk: 99 nets held as special nets
   Nets routed again from their guides: 47516
   [INFO DRT-0267] cpu time = 06:07:28, elapsed time = 00:35:22, memory = 17204.71 (MB), peak = 20776.02 (MB)
   Trunk: 99 nets back to ordinary wires
   Router markers after the route: 0
   STAGE eco setup_wns_slow -21.0 setup_tns_slow -280.6 hold_wns_fast 7.2 hold_tns_fast 0.0 cell_area_um2 7741.8
   PASS clock-trunk  99 trunk nets checked (319 cluster nets into the gates, 32 leaf nets of the ungated tree and 921 nets below the gates not checked); 0 trunk nets off the rule
   DFM REPORT CLEAN

The route passed through the same marker counts as R12's route stage (23,103, 4,019, 3,146,
122, then 0) and ended with the same setup and hold as R12's ECO stage before its threshold
swaps, so the fallback gives the route stage's result when nothing else changed. The session
took 39 minutes with extraction and peaked at 20.8 GB.

.. list-table::
   :header-rows: 1

   * - Item
     - R12 route stage
     - R13 whole-die fallback route
   * - router markers
     - 0
     - 0
   * - DFM report
     - clean
     - clean
   * - setup at SS and hold at FF before the swaps
     - -21.0 and +7.2 ps
     - -21.0 and +7.2 ps
   * - detailed route time, peak memory
     - 35 min, 22.2 GB
     - 35 min, 20.8 GB

Not checked: the stage's own switch into this session after a real DRT-1231 was tried only on
R11's database with a stand-in router, and the threshold swaps after the fallback did not run
here. Sign-off was not run on R13's database, which is not kept.
