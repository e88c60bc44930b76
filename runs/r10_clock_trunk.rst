R10: the clock trunk drawn by the flow
======================================

R10 takes R08's global-route database as it stands and changes only how the clock trunk is
routed. The detailed router never kept the trunk to M6 and M7: its layer range binds the global
router only, and three attempts to steer the router (R06 to R08) left 58 of the 99 trunk nets
with M4 or M5 wire away from their pins. In R10 the flow draws the trunk itself
(``flow/trunk.tcl``) and the router routes the signal nets around it. R10's routed database
passes the DFM hand-off report for the first time, with every trunk net on M6 and M7, but
sign-off found faults in the drawn shapes themselves. They are fixed in 3096bf4, and run R11,
the same route with that fix, did not reach sign-off: its route kept two markers and the ECO
stage's route then stopped on DRT-1231.

How the trunk is drawn
----------------------

Every trunk pin gets a via stack that stays within 0.48 um of the pin, inside the DFM report's
0.5 um window. The kit allows right-way wires on tracks only, and the M3 and M5 tracks never
line up (36 and 48 nm pitches with offsets of 9 and 12 nm), so a stack is a small staircase: V1
on the pin's M1 bar at an M2 track, M2 over to an M3 track, M3 to an M4 track, M4 over to an M5
track, and M5 up or down to a free M6 track. Each piece is stretched to its layer's minimum
area. Many trunk buffers sit under the M5 and M6 supply straps, and the M4 and M5 pieces carry
their stacks out from under them.

From each stack an M6 branch runs along its track to an M7 spine, which joins the branches of
the net. The spine goes on the free M7 track nearest the net's middle pin, off the M7 straps
and the corridor. Where every stack of a net lands on one M6 track, the branches form a single
M6 run and the net has no M7. The clock port, on M6 at the west edge, joins its net by a branch
of its own.

Nets are planned one by one against the supply shapes, the blockages and the trunk already
drawn. The planner keeps 72 nm from straps of 25 nm and wider on M4 to M7, the kit's cut
spacing (45 nm on V6, so two vias on one spine stand two M6 tracks apart), and, since 3096bf4,
the corner spacing (20 nm on M2 and M3, 40 nm above). A net that finds no room is planned first
in a second attempt, which `ungated_clock_buffer_10_0_clock` needs: its driver sits under both
an M5 strap pair and an M6 strap pair. The plan is kept on each net as a property.

While the router works, the trunk nets are held as special nets whose special wires are the
planned shapes, and their guides are removed, since the router stops on guides of special nets
(DRT-0218). The pins leave the held nets for the route (see below). After the route the special
wires go, the pins are connected again, and the plan is written back as each net's ordinary
wire, as a tree from the spine, so that extraction and the checks see it like any routed net.
The ECO stage holds the trunk the same way around each of its detailed routes.

Checks before the full route
----------------------------

On R08's global-route database all 99 nets were drawn in about 80 s, and the DFM report's
trunk rule passed on the drawn trunk alone. Sign-off's DRC on a layout of the placed cells, the
grid and the drawn trunk (no signal wires) first found six V6 cuts 32 nm apart, two branches
meeting one spine on neighbouring M6 tracks:

.. code-block:: text

   fail rule/V6.S.1-2-3: 6 of 'Min. spacing between V6 : 45nm' at (60.37, 50.86) in kalonji_btb, (82.77, 34.67) in kalonji_btb, (133.14, 94.64) in kalonji_btb and 3 more

With the cut spacing in the planner, DRC passed on that layout in five draws of the 54 windows
that sign-off samples (seeds 0, 11, 12, 13 and 14).

The first route stopped at its end. It reached 0 markers after 78 minutes and then crashed while
writing the pins' access points:

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

On R08's global-route database with all but 40 signal nets removed, the same hold ended in
``[ERROR DRT-0300] Preferred access point is not found`` at the same place, and with the trunk
pins disconnected for the route it wrote its database, with all 607 trunk pins back on their
nets afterwards and the trunk rule passing (bd7fb7f).

R10 result
----------

R10 is ``make signoff`` at twelve threads in R08's clone with the flow of bd7fb7f, rebuilding the
route stage onward from R08's global-route database. The route took 63 minutes and ended with 0
markers (22,524, 3,731, 3,013, 78, 1, 1 and 0 after the seven iterations).

.. list-table::
   :header-rows: 1

   * - Item
     - R08
     - R10
   * - DFM report, clock trunk
     - 58 of 99 nets off the rule
     - 0 of 99, report clean (corridor and padding pass too)
   * - setup at the ECO stage's start (extracted, SS)
     - -20.4 ps
     - -14.4 ps
   * - threshold swaps to SLVT in the ECO stage
     - 70
     - 60
   * - setup, sign-off, func at SS
     - +11.0 ps
     - +5.5 ps
   * - hold, sign-off, func at FF
     - +11.6 ps
     - +5.5 ps
   * - hold, sign-off, shift at FF
     - +10.5 ps
     - +5.5 ps
   * - skew and insertion delay at SS (flops and SRAM clock pins)
     - 53.2 and 268.2 ps
     - 67.6 and 292.3 ps
   * - skew and insertion delay at TT, FF
     - 44.8 and 202.0, 40.2 and 166.1 ps
     - 51.2 and 213.9, 41.4 and 170.9 ps
   * - power on the workload at TT
     - 42.4 mW
     - 42.4 mW
   * - SLVT share
     - 17.6%
     - 17.6% (8,243 of 46,934 cells)

.. image:: r10_clock_nets.png
   :alt: R10's routed database, clock nets only: the drawn trunk's M6 branches and M7 spines over the whole tree

The drawn trunk gives longer clock paths than the tree builder assumed, since a branch runs to
the spine and back rather than the shortest way, and skew rose by 14 ps at SS, still within
80 ps. Hold at FF fell to +5.5 ps, met with the 10 ps of hold uncertainty that the constraints
already hold. The worst paths from the sign-off reports:

.. code-block:: text

   func,  SS, setup: u_decide.decision_pair[8] -> u_queue.g_entry[0].u_gate.u_icg_copy9   +5.5 ps
   func,  FF, hold:  u_decide.g_step[2].valid_q[0] -> u_queue.g_entry[14].block_q[30]    +5.5 ps
   shift, SS, setup: pred_ready (input port) -> u_predict.g_buffer[2].u_gate.u_icg    +5,413.7 ps
   shift, FF, hold:  u_decide.g_step[2].valid_q[0] -> u_queue.g_entry[14].block_q[30]    +5.5 ps

Every own check passed, and each failed on its bad input. Sign-off failed three groups
(26 passed):

.. code-block:: text

   FAIL  rebuilt      5 of 6 items passed, 1 s
   FAIL  drc          3 of 5 items passed, 847 s
           fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (64.91, 70.68) in kalonji_btb, (52.58, 40.64) in kalonji_btb, (133.27, 60.81) in kalonji_btb; stock blocks have none
           fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (20.22, 73.28) in kalonji_btb, (52.59, 40.63) in kalonji_btb, (84.66, 92.15) in kalonji_btb; stock blocks have none
   FAIL  routing      5 of 11 items passed, 1187 s
           fail rules/Cut_Short/V6: 55 in build/signoff/kalonji_btb/routing/violations.txt: clknet_0_clk at 93.072 60.368 um, clknet_1_0_0_clk at 36.304 40.016 um, clknet_1_0_0_clk at 36.304 79.824 um and 52 more

The routing check's 71 items are all at the drawn trunk:

.. list-table::
   :header-rows: 1

   * - Rule
     - Count
     - Cause
   * - cut short, V6
     - 55
     - two branches meeting the spine on one track each laid their own via, so the cuts doubled
   * - cut short, V5
     - 1
     - two stacks of one net chose the same M5 column and M6 track
   * - corner spacing, M2 to M5, between two trunk nets
     - 3
     - the planner's clearances were side-to-side only, and the kit wants 40 nm at a corner on M4
       to M7
   * - corner spacing, M2 and M3, signal wire against the trunk
     - 12
     - the router holds its wires at the corner spacing from ordinary wires, not from special
       ones

The six DRC markers are six of those corners. The rebuilt group failed for another reason: the
committed views were still R08's when the sign-off run compared them, and they differ in the
Liberty models' clock arcs (165.3 against 172.3 ps for the SS clock rise, for example), as
expected from the longer trunk. The abstract and the two SDCs were equal.

The fix (3096bf4): the planner keeps the corner spacing and never lets two stacks share a via,
the wire encoder lays one V6 where branches meet the spine on a track, and the held shapes grow
by 16 nm on M2 and M3 and 30 nm above, so that the router keeps its corners away from the real
ones. On the trunk-only layout drawn with the fix, sign-off's routing rules all passed (only
the unrouted signal nets' opens failed, as expected there) and its DRC passed.

R11: the route with the fix
---------------------------

R11 is the same ``make views`` and ``make signoff`` in R08's clone with the flow of 3096bf4.
The planner drew all 99 nets (one again on a second attempt). The route took 71 minutes and
kept two markers from its fifth iteration to its seventeenth and last (23,020, 3,941, 3,221, 97,
then 2):

.. code-block:: text

   violation type: Short
           srcs: net:net5409 net:net5004
           bbox = (64.1110, 79.4880) - (64.1660, 79.5060) on Layer M2
   violation type: Metal Spacing
           srcs: net:clknet_3_1_0_clk net:net5712
           bbox = (52.5290, 40.6440) - (52.5440, 40.6620) on Layer M2

The second is where R10 had a corner of ``net5712`` against the same trunk net. The wire of
``net5712`` there lies 49 nm from the real M2 piece of the stack at ``clkbuf_5_7_0_clk/A``, clear
of the kit's spacing, but within the 16 nm that the held shape grew by, so the router could not
clear it. The short between two signal nets lies more than 0.2 um from any trunk stack and was not
traced further. The ECO stage then routed the nets at the markers again, with the trunk held,
and that incremental route stopped as R07's did in R09:

.. code-block:: text

   [ERROR DRT-1231] Pin u_l1.g_way\[1\].g_set\[10\].tag_q\[31\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 46 DRT-1231

The marker step has no whole-die fallback, a weakness that R09 listed. R11 therefore has no
final database, and no sign-off run. Two changes follow from it: the planner should keep its M2
pieces off the M2 tracks over other nets' pins rather than rely on the router to clear grown
shapes, and the marker step needs the same fallback as the resize step.

CI time
-------

CI's own run after R09 took 1,503 s, so CI stays over the 20-minute aim. Placement's
timing-driven iterations are where the time goes. In a timed global placement of the R08
netlist (11 threads, nothing else running) the Nesterov iterations took about a minute, while
the first timing-driven iteration spent 56 s in repair_design and 314 s rebuffering every
driver pin (6,370 buffers removed, 2,475 inserted), and the second 124 s more. Synthesis is
mostly ABC (324 of 361 s), which runs on one thread. Four ideas were tried on the same netlist,
and none cuts CI without changing the design:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ``-keep_resize_below_overflow 0`` (virtual timing-driven iterations)
     - the rebuffering still runs (371 s at two threads)
   * - global placement timed at the slow corner only
     - a different database (1,339 repair buffers against 1,399) and no faster (722 s at two
       threads beside the route)
   * - no timing-driven placement
     - global placement in 3 minutes at three threads, but the placement stage's repair_timing
       then started at WNS -416.6 ps with 7,711 failing endpoints and had shown no progress
       after 30 minutes, so the trial was stopped
   * - ``ABC_AREA = 1``
     - synthesis 271 s against 361, for 2.3% more cell area (50,583 cells); not followed up

A cut that keeps CI and ``make signoff`` on the same scripts has to change the design, and so
needs a closure run of its own. The item stays open.

Not checked or still open
-------------------------

* R10's database is not a release candidate: sign-off failed on the trunk's own shapes. R11,
  with the fix, stopped in the ECO stage before sign-off.
* Sign-off's DRC samples 54 of the die's 270 windows. The drawn trunk alone was checked in five
  draws, and sign-off's routing check, which passed on the trunk-only layout after the fix,
  reads the whole die.
* The planner's clearances are the technology LEF's largest values, not the whole rule deck.
* The drawn trunk is not balanced by the tree builder, which assumed its own routes; skew is
  14 ps higher than R08's.
* A stage's stamp hashes its input files with their paths, so the build folder cannot move: a
  copy of R08's build in another folder started again at the floorplan.
