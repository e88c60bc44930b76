R20: release 2.0 from a fresh clone
===================================

Release 2.0 is commit 5bfdf9d. R20 cloned it beside the project checkout, so that the lock group
runs, linked ``build/`` to an empty folder and ran one ``make signoff`` at eight threads from
start to end, then ``signoff run --release`` for both configurations. Nothing else of the flow
ran on the machine during the build.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended after (h:mm)
   * - synthesis
     - 0:03
   * - global placement with scan
     - 0:10
   * - clock tree and its repair
     - 0:25
   * - global route
     - 0:36
   * - detailed route
     - 1:09
   * - ECO stage, fill, GDS
     - 1:13
   * - views
     - 1:18
   * - sign-off of ``kalonji_btb_850``
     - 1:28
   * - own checks, then sign-off of ``kalonji_btb``
     - 1:50

.. code-block:: text

   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:50:15
   Maximum resident set size (kbytes): 20162400
   Percent of CPU this job got: 528%
   exit 0

The largest process was the detailed router at 20.2 GB, and the machine's used memory peaked at
21.6 GB. The global-route database and the final DEF are byte-identical to R19's second pass in
the working checkout, and ``--record`` wrote the same figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  routing      6 of 6 items passed, 486 s
   SIGNOFF PASS kalonji_btb_850: 29 passed; not applicable: frozen, antenna, levels, faults, record
   FLOORPLAN CHECK PASSED
   SCAN SHIFT PASS: 6_final
   PASS slvt-share 22.8% of cells (10354 of 45480), limit 35% (the specification's)
   CLOCK TREE CHECK PASSED
   DFM REPORT CLEAN
   ABSTRACT CHECK PASSED
   SIGNOFF PASS kalonji_btb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The two ``--release`` runs then ran side by side in the clone, with their own output folders,
in 17 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kalonji_btb_850: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kalonji_btb: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed and each failed on its bad input. The figures are R19's (see
``r19_full_flow_850.rst``): +5.6 ps of setup at 1.176 ns and +79.6 ps at 1.25 ns, hold +10.1 ps
in func and +9.5 ps in shift at FF, 43.8 mW at 850 MHz, 1.27% of static drop, skew 49.5 ps and
insertion 269.4 ps at SS, 22.8% SLVT.
