R05e: ECO stage tried on the routed database of R05
===================================================

The ECO stage (``flow/eco.tcl``) was written against ``5_route.odb`` of R05 (RTL 188774e),
which kept 31 router markers and missed setup by 28.4 ps on extracted wires. The script of
commit 8de570f and the one of 9eb013b were tried there at six threads, with the output in a
scratch folder.

Three attempts failed first, and each changed the script:

* ``repair_timing`` after ``global_route -start_incremental`` stopped in rebuffering:

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'u_decide.decision_pair\[28\]$_DFF_P_/QN' and net '_03349_' at grid (85785, 55575):
     found route to 1 pins, expected 6

* With buffering and cloning switched off, the repair ran, but the detailed route that
  followed reported ``Completing 40% with 921935 violations``. So did a detailed route after
  extraction and threshold swaps alone, without the incremental global router
  (``Completing 60% with 1513690 violations``). Both runs were stopped.
* The same detailed route on the database as loaded, before any extraction, kept the markers
  (31, then 37 after each of three iterations). The router does not clear them in place.

The stage of 9eb013b works in this order. First the signal nets named in the marker report of
the first route lose their wires and are routed again. Then the wires are extracted, and setup
is repaired by moving cells on the failing paths to the SLVT cell of the same size, which
needs no new wire. A cell with less than 20 ps of hold slack is left alone.

.. code-block:: text

   Router markers from the first route: 31
   Signal nets at the markers routed again: 25
   [INFO DRT-0199]   Number of violations = 324.
   [INFO DRT-0199]   Number of violations = 0.
   Router markers after the ECO route: 0
   STAGE eco_initial setup_wns_slow -28.1 setup_tns_slow -965.7 hold_wns_fast -17.9 ...
   Threshold swap pass 0: 239 endpoints within 5 ps, 138 cells to SLVT, setup WNS 2.7 ps
   Threshold swap pass 1: 1 endpoints within 5 ps, 6 cells to SLVT, setup WNS 7.5 ps
   STAGE eco setup_wns_slow 7.5 setup_tns_slow 0.0 hold_wns_fast -17.9 ...

.. list-table::
   :header-rows: 1

   * - R05 routed database
     - Before the ECO
     - After
   * - router markers
     - 31
     - 0
   * - setup WNS at SS, extracted (ps)
     - -28.1
     - +7.5
   * - cells moved to SLVT
     -
     - 144
   * - detailed route time at six threads
     -
     - 37.7 min

The hold figure (-17.9 ps at FF) is against the flow SDC of this commit, which now sets a
minimum input delay of 0 on the data inputs, as shift mode allows. R05 was repaired against
50 ps, and its port inputs miss here. From R06 on the flow repairs hold against 0. The ECO
stage inserts no hold buffer, since new cells need new global routes, which is the step that
failed above.

Sign-off was not run on any of these databases.
