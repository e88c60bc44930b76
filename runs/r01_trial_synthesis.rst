R01: trial synthesis and the L1 size
====================================

The plan estimated about 23,000 cells at 32 L1 entries and left ``L1_ENTRIES`` open between
24 and 40, to be set from the first synthesis so that the block comes nearest the 50,000
instances of the requirements. We synthesized the full RTL twice with the project's ORFS
settings (``make synth`` with SS libraries, LVT, RVT and SLVT, an empty adder map, ``-noabc``
and DFFHQx4 barred), once at each end of the likely range. The run at 40 entries set
``VERILOG_TOP_PARAMS`` on the make command line, and nothing else differed.

.. list-table::
   :header-rows: 1

   * - ``L1_ENTRIES``
     - Cells
     - Flip-flops
     - Clock gates
     - Buffers
     - Cells less buffers and ties
     - Area (um2, SRAMs included)
     - SLVT share
   * - 32
     - 40,959
     - 8,717
     - 99
     - 4,948
     - 36,010
     - 11,491
     - 28.5%
   * - 40
     - 45,349
     - 9,677
     - 108
     - 5,207
     - 40,141
     - 12,102
     - 26.5%

Lines from the synthesis report at 40 entries:

.. code-block:: text

       45349 1.21E+04 cells
        9677 2.82E+03   DFFHQNx1_ASAP7_75t_L
         108   28.344   ICGx1_ASAP7_75t_R
   Chip area for module '\kalonji_btb': 12102.486460

Each added L1 entry costs about 550 cells, 120 of them flip-flops with their muxes and
compare. Forty entries is the top of the accepted range and comes nearest to 50,000, and the
RTL default is now 40. The count still falls about 4,700 cells short of 50,000. The plan
therefore states 45,000 cells as the planned size, and nothing was added to reach 50,000. The
sign-off ceiling (``cells = 100000``) is far above either figure.

Timing was not checked in this run, because it is judged after placement.
