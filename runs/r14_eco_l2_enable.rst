R14: the L2 lookup enable as an ECO on release 1.1, release 1.2
================================================================

R14 adds the L2 lookup enable to release 1.1's routed, filled database (R12) without moving or
resizing any existing cell. The ECO stage (``eco/l2_enable.tcl``) added 11 cells, routed 28 nets
again, and needed no repair. Sign-off of ``kalonji_btb_l2_enable`` passes every check on it,
equivalence with the resynthesized patched RTL included, and every project check passes on the
ECO database. Its database is release 1.2.

Failed attempts
---------------

The first trial of the stage, in a scratch folder at 344750b, named two new cells like two new
nets (``eco_l2_load`` and ``eco_l2_keep``). Its route and timing were those above, but the SPEF
reader took ``eco_l2_load:6`` for a pin of the cell and left both nets unannotated
(``STA-1652 ... pin eco_l2_load:6 not found``), and sign-off's Yosys stopped on the netlist
(``Cannot add cell `\eco_l2_keep' because a signal with the same name was already created``).
The cells were renamed (``eco_l2_load_gate``, ``eco_l2_keep_gate``), and the stage names no cell
like a net. The same trial also showed that the fill needs its supply pins connected after it is
put back, which the stage now does.

The frozen goals were committed at 344750b while that trial's first route was running, after its
placement had shown the 11 cells and 51 removed fillers and before any route or sign-off result.
They were not changed afterwards.

The release run
---------------

The ECO was first built and signed off in the project's working build folder, where the first
sign-off run failed only its frozen rule: its exception list named the 51 fillers that the ECO
removes, and the rule does not count fill, so every name matched no change. Without the list
the rule passes. The release run then used a fresh clone beside the project checkout, so that
the lock group ran in the same runs, with an empty build folder and eight threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Wall time
     - Result
   * - ``make views`` (release 1.1 from an empty build folder)
     - 344750b
     - 1 h 32 min
     - the same DEF as R12, byte for byte
   * - ``make signoff`` after updating the clone
     - 1133ad8
     - 59 min
     - SIGNOFF PASS of ``kalonji_btb`` (29 groups) and ``kalonji_btb_l2_enable`` (30 groups),
       every own check passing on both databases
   * - ``signoff run ... --release``, one configuration after the other
     - 1133ad8
     - 12 and 9 min
     - SIGNOFF PASS of ``kalonji_btb`` (30 groups), SIGNOFF PASS of ``kalonji_btb_l2_enable`` (31 groups)

Between the two make runs only ECO files, the sign-off configuration of release 1.2, its views
and documents changed, so ``make signoff`` rebuilt no stage of release 1.1. Its ECO stage took 16
minutes and gave the same DEF as the working build's. The machine also ran a CI check of 1133ad8
in another fresh clone with an empty HOME (passed in 588 s) during the ECO stage, and the first
``--release`` runs, started beside ``make signoff``, loaded it to 34 on 15 cores and were
stopped and run again after it.

The logic change
----------------

The RTL change is the patch ``eco/l2_enable.patch`` on the frozen sources. On the database the
same change was written by hand from the difference between the two RTLs, and the stage finds the
cells that it joins by query, starting from named registers. The stage printed:

.. code-block:: text

   BTB enable: next state _70316_, load _70314_ and _70315_
   Invalidate-all: clear gate _58126_
   Lookup issue: _42197_/A
   Queue match: 16 entry gates
   Scan: u_update.l2_enable$_SDFFE_PN1P_ between u_update.enable$_SDFFE_PN1P_ and u_update.wait_q\[0\]$_SDFFE_PP0P_
   New cells: 11

.. list-table::
   :header-rows: 1

   * - RTL
     - New cells
     - Existing pins moved to the new nets
   * - ``l2_enable_q``, reset to 1
     - ``u_update.l2_enable$_SDFFE_PN1P_`` (SDFHx1, LVT)
     - scan input of ``wait_q[0]``
   * - its load and next state
     - NAND3 (enable opcode, type 1), NOR2 (load), INVx1, OR2 (hold), OA211, INVx1
     - none
   * - ``enable_q`` loads on type 0 only
     - AND3 (enable opcode, type 0)
     - A of the load NAND2, A1 of the hold AO21
   * - lookups on clear as invalidate-all
     - OA21 into the inverted invalidate decode
     - A1 of the clear OAI21
   * - lookup issue gated
     - NOR2 of both inverted enables
     - A of the lookup AND3
   * - queue match gated
     - OR2x4 of both inverted enables
     - the inverted-enable input of the 16 entry compare gates

Sign-off's equivalence check then compared the ECO's final netlist with the patched RTL's
synthesis register by register, and its RTL check compared it with the patched RTL itself. Both
pass (6 of 6 items each, with ``scan_en`` at 0), so the cells above are the whole difference.

Placement, clock and scan
-------------------------

Each new cell went into the run of fill nearest the cells that it drives, with one filler site
left on each side, so no existing cell moved and the padding of every cell stayed intact. The
stage removed 51 fillers and put 11 back in the gaps beside the new cells; sign-off's placement
rule does not count fill. The farthest cell from its target was the register, 1.9 um from the
centre of ``enable_q``. The ungated leaf ``ungated_clock_buffer_15_1_clock`` (buffer 2.1 um away,
four flops before) clocks the register. Its scan links, from ``enable_q`` and into ``wait_q[0]``,
stay inside that leaf and showed 38.8 and 34.8 ps of hold on placement estimates, so no hold
buffer was added. Chain 1 now holds 1,174 flops, and the chains hold 1,173 or 1,174.

.. figure:: r14_eco_area.png

   The changed area (8.7 x 8.4 um around ``enable_q``): the new cells in green, the nets routed
   again in yellow. The lookup NOR2 and the queue OR2x4 sit beside their loads further north and
   are outside this picture.

Route
-----

The 24 nets whose pins changed lost their wires and got new global routes. The first detailed
route stopped as the plan expected, on a net that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_update.allocation_block\[138\]$_DFF_P_/SE does not have access point
   WARNING: route attempt 1 stopped on DRT-1231 at u_update.allocation_block\[138\]$_DFF_P_/SE
   Routed again after DRT-1231 at u_update.allocation_block\[138\]$_DFF_P_/SE: net11198
   [INFO DRT-0199]   Number of violations = 231.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Trunk: 99 nets back to ordinary wires
   Router markers after the ECO route: 0
   Route attempts: 2, DRT-1231 stops at: {u_update.allocation_block\[138\]$_DFF_P_/SE}

The stopping pin's net (``net11198``, a scan-enable net) lost its wires too, and the second
attempt routed to no marker. Each attempt walks every routing window in its first iterations:
the stop came after 4 minutes, and the second attempt's detailed route took 21 minutes at six
threads with the release clone's build running beside it, peaking at 19.4 GB. No whole-die
route ran. Sign-off counts 28 nets rerouted: the 24 changed nets (11 of them new),
``net11198``, and three nets whose pins did not change but which the router ripped up and
routed again (``_03470_``, ``_04572_`` and ``net6722``, found by comparing the start and final
DEFs that sign-off wrote).

Figures
-------

Sign-off of ``kalonji_btb_l2_enable`` on this database, against R12 (release 1.1):

.. list-table::
   :header-rows: 1

   * - Item
     - R12
     - R14
   * - setup, func: SS, TT, FF (ps)
     - +7.0, +132.5, +192.9
     - +6.9, +132.4, +193.3
   * - hold, func: SS, TT, FF (ps)
     - +28.6, +15.6, +7.2
     - +28.6, +15.6, +7.2
   * - setup, shift: SS, TT, FF (ns)
     - +5.413, +5.533, +5.593
     - +5.413, +5.532, +5.593
   * - hold, shift: SS, TT, FF (ps)
     - +15.8, +14.6, +7.2
     - +15.7, +14.6, +7.2
   * - worst signal slew, SS and FF (ps)
     - 273.7, 265.0
     - 273.7, 265.0
   * - skew and insertion at SS, TT, FF (ps, own check)
     - 62.4/279.1, 47.1/204.2, 38.8/163.9
     - 62.4/279.1, 47.1/204.3, 38.8/163.9
   * - static IR drop, VDD and VSS
     - 0.87%, 1.67%
     - 0.87%, 1.67%
   * - power on the workload at TT
     - 42.4 mW
     - 42.4 mW
   * - cell area, cells without taps
     - 7,741.8 um2, 46,934
     - 7,743.1 um2, 46,945
   * - scan flops, chain lengths
     - 9,387, 1,173 or 1,174
     - 9,388, 1,173 or 1,174
   * - SLVT share
     - 17.6%
     - 17.6%
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - 
     - 11, 0, 0, 0; 28 (goals 39, 130, 0, 21; 51)

The worst paths are those of R12 in every mode and corner: setup at SS in func from
``u_decide.decision_pair[3]`` to the enable of an L1 clock gate, hold at FF in both modes into
the scan input of ``u_queue.g_entry[14].block_q[30]``, shift setup from ``pred_ready`` or
``rst_n``. On the ECO stage's own extraction the new register's output has 33.7 ps of setup
slack and 37.5 ps of hold, and the queue OR2x4, whose output meets each entry's compare, has
27.6 ps of setup slack; every other new cell has more than 180 ps.

Bench on broken copies
----------------------

The patched bench passes its twelve runs on the patched RTL (coverage 100% of lines and
branches, 30 of 30 drawn mutants and 20 of 20 control mutants caught). It was also run by the
sign-off command on ten broken copies of the patched RTL, kept in the build folder only, and
failed on each:

.. list-table::
   :header-rows: 1

   * - Break
     - Runs that failed
   * - selector ignored, every enable packet sets the BTB enable
     - config, reset, random 1 and 2
   * - queue match not gated by the L2 lookup enable
     - config, random 1
   * - lookups on without the clear
     - config, random 1 and 2
   * - selector 3 taken as selector 1
     - config, random 1 and 2
   * - selectors 2 and 3 do not drop the lookups in flight
     - config
   * - lookup issue not gated
     - config, reset, random 1
   * - L2 lookup enable not set by reset
     - config, reset
   * - lookups off also clears
     - config, reset, random 1 and 2
   * - any selector sets the L2 lookup enable
     - config, random 1 and 2
   * - the queue ignores the BTB enable
     - config, random 2

Worst paths in the release clone's sign-off of ``kalonji_btb_l2_enable``, setup in func at SS
(``timing/func/SS/setup.rpt``, shortened) and hold at FF (``timing/func/FF/hold.rpt``, the same
path in shift):

.. code-block:: text

   Startpoint: u_decide.decision_pair[3]$_DFF_P_
   Endpoint: u_l1.g_way[1].g_set[1].u_gate.u_icg_copy12
        0.0771    0.3203 ^ u_decide.decision_pair[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        0.0516    0.4405 v place7172/Y (BUFx5_ASAP7_75t_L)
        0.1291    0.7135 v _66313_/Y (OA222x2_ASAP7_75t_R)
        0.0405    1.2971 ^ wire8565/Y (BUFx16f_ASAP7_75t_SL)
        0.0212    1.3183 ^ u_l1.g_way[1].g_set[1].u_gate.u_icg_copy12/ENA (ICGx5_ASAP7_75t_L)
                  1.3252   data required time
                  0.0069   slack (MET)

   Startpoint: u_decide.g_step[2].valid_q[0]$_SDFF_PP0_
   Endpoint: u_queue.g_entry[14].block_q[30]$_DFFE_PP_
        0.0307    0.1685 v u_decide.g_step[2].valid_q[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        0.0001    0.1686 v u_queue.g_entry[14].block_q[30]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                  0.1614   data required time
                  0.0072   slack (MET)

Neither path passes through a new cell; both are R12's worst paths.

What was not checked
--------------------

The patched bench's cases for the L2 lookup enable run in ``+test=config``, ``+test=reset`` and
the random mixes. The bench found that blocks fetched during the sweep that turns lookups on are
updated after it with no L2 way, and can make new copies. The design removes those like any
duplicate (the lookup uses the lower way and the update unit invalidates the other), so the
bench holds fetch during that one sweep for its no-copy check and does not measure the copies
made in it.
