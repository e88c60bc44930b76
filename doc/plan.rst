Kalonji-BTB plan
================

Kalonji-BTB is the branch target buffer in each core's front end. Every cycle its first level
(L1), 40 entries of flip-flops, predicts the next 32-byte fetch block. Its second level (L2),
2,048 entries in eight 256x64 SRAMs, searches the blocks that the predictor visits and
corrects the L1 when the L1 missed or gave the wrong target. A 16-entry hit queue keeps L2
hits that arrive after fetch has passed their block, and an update unit trains both levels
from completion. The block is hardened flat as ``kalonji_btb`` on ASAP7 at 800 MHz, at the
slow corner (SS, 0.63 V, 100 C).

The ports and everything seen at them are specified in the interface page (Kalonji-BTB
interface). This page covers the structure, the sizes and budgets, the clocking and the
floorplan.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``kalonji_btb``
     - top, port registers
   * - ``btb_predict``
     - ``fetch_addr_q``, next-address select, in-flight record, output buffer
   * - ``btb_l1``
     - L1 array, predictor and write compare ports, one write port, LRU bits
   * - ``btb_hit_queue``
     - 16-entry queue, its match and two insert ports
   * - ``btb_l2_bank`` (two)
     - SRAM control, read registers, tag compare and way select of one bank
   * - ``btb_l2_decide``
     - override, refill and queue-insert decision
   * - ``btb_l2_replace``
     - pseudo-LRU state, victim read, touch and sweep clear
   * - ``btb_update``
     - input buffer, packet decode, L1 and L2 writes, allocation record, bank-conflict
       wait, duplicate invalidation, sweep
   * - ``btb_sram``, ``btb_clock_gate``
     - wrappers around ``fakeram_256x64`` and ``ICGx1_ASAP7_75t_R``

The L2 is split by block parity into an even and an odd bank, each of four ways with one SRAM
per way: ``u_l2_even_way0`` to ``u_l2_even_way3`` and ``u_l2_odd_way0`` to
``u_l2_odd_way3``. A lookup reads all four ways of a bank at once, so the tag compare and way
select sit beside the SRAMs, and only one selected word per bank travels on to the decision.

Pipeline and latency
--------------------

The predictor loop is one cycle: ``fetch_addr_q`` indexes the L1 and is compared with the 16
queue entries; tag compare, offset check, counter and type, and the priority select give the
next fetch address, which returns to ``fetch_addr_q``. The prediction goes into a three-entry
output buffer whose head drives the port, and ``pred_ready`` pops it directly. The loop pushes
only while at most one entry is held, so fetch can take one prediction per cycle and the third
entry is always free for an override.

An L2 lookup of block B, which missed in the L1 in cycle t, runs as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Predictor loop
     - L2
   * - t
     - ``fetch_addr_q`` = B, L1 and queue miss, sequential next
     - SRAM address and chip enable from ``fetch_addr_q``
   * - t+1
     - prediction of B on the port
     - SRAM read, 512 bits registered beside the banks
   * - t+2
     -
     - tag compare and way select, registered
   * - t+3
     - ``fetch_addr_q`` and the override loaded at the end of the cycle
     - decision against the in-flight record
   * - t+4
     - override of B on the port, L1 holds the refill
     -

The override reaches fetch four cycles after the L1 miss, one inside the required five. We
keep that spare cycle for a register between the banks and the decision, should placement
need one.

Sizes
-----

The L1 size is a parameter, ``L1_ENTRIES``, accepted from 24 to 40. It changes the hit rate
but not the throughput, and it moves the cell count more than anything else. Trial synthesis
gave 40,959 cells at 32 entries and 45,349 at 40 (run R01), so the block is built with 40
entries, the nearest to the 50,000 instances first estimated. The changes of the second review
and the shorter in-flight record took the count to 43,342 (run R06), so the planned size is
43,000 cells before scan, clock tree and repair. Forty entries make 20 sets, which is not a
power of two: the index is folded from the low five block bits and the tag is the whole
43-bit block address.

.. list-table:: Flip-flops by structure, counted in the synthesized netlist at 40 entries (9,387)
   :header-rows: 1

   * - Structure
     - Bits
   * - L1, 40 entries of 102 bits, and 20 LRU bits
     - 4,100
   * - hit queue, 16 entries of 101 bits, and age order
     - 1,736
   * - pseudo-LRU state, 512 sets of three bits
     - 1,536
   * - SRAM read registers and tag-compare results, two banks
     - 622
   * - output buffer, in-flight record and loop registers
     - 755
   * - update buffer, allocation record, decision and port registers
     - 638

Clocking
--------

``clk`` is the only clock: 1.25 ns in the functional mode ``func``, and 10 ns in the scan
shift mode ``shift``, where ``scan_en`` is held at 1. Uncertainty is 40 ps for setup and 10 ps
for hold, and hold is also met at the fast corner. There are no clock-domain crossings.

Clock gates are instantiated in the RTL through ``btb_clock_gate``: one on each L1 entry and
each queue entry, on groups of pseudo-LRU sets, on the read registers of each bank, on the
update buffer, and on the remaining register groups by their real enables. Their test enable
is ``scan_en``. A gate's enable must settle before the gate's own clock edge, which comes
earlier than the flip-flops' by the depth of the tree below the gate, and the L1 and queue
writes are decided late in the cycle. The clock-tree stage therefore copies each RTL gate into
ICGx5 copies that drive at most twelve nearby flip-flops each, splitting a group again while
its flip-flops span more than 50 um (half perimeter), so every gate sits at the leaf level and
loses almost nothing to the tree (run R03). Every flip-flop is thus one gate below the cluster
buffers, with no buffer between the gate and the flip-flop.

The tree builder builds the tree above the gates, and the tree's trunk, from the root through
the cluster buffers, runs on M6 and M7 only. The cluster nets, from the cluster buffers into
the gates, and the leaf nets below the gates use the signal layers. The trunk is the tree
builder's own H-tree, not the M6 trunk from the west pin with M7 spines at a quarter and three
quarters of the width that this plan first named. With the gate copies at the leaves the
H-tree meets both clock targets with room to spare (skew 51.0 ps and insertion delay 265.7 ps
at SS in run R06), and a hand-built trunk would have to be balanced against 945 gated leaves
by hand. The spine shape would not meet the trunk rule by itself either: in run R07 the trunk
routed alone, with no signal net in the way, still ran a quarter of its length on M4 and M5,
because the trunk's layer range binds the global router only and the detailed router leaves
the guides wherever a lower layer is cheaper, whatever the trunk's shape. In the database of
release 1.0 (R08) 58 of the 99 trunk nets broke the rule. The flow therefore draws the trunk's
wires itself after global routing: a via stack at each pin, on the layers' tracks and within
0.5 um of the pin, an M6 branch from each stack, and an M7 spine where a net's branches meet.
The trunk is held fixed while the router works on the signal nets, with its M2 and M3 pieces
grown across their tracks only, so that the router keeps clear of them without losing a pin on
the same track. In the release database (R12) every trunk net meets the rule, and the longer
branches raise skew from 53.2 to 62.4 ps and insertion delay from 268.2 to 279.1 ps at SS
against R08. Skew is held within 80 ps and insertion delay within 350 ps, both
measured over flip-flop and SRAM clock pins.

Timing budget
-------------

At SS the cycle leaves about 1,000 ps of logic once clock-to-output (about 70 ps for a
loaded flip-flop), scan flip-flop setup (about 40 ps), 40 ps of uncertainty and 5% derate are
taken off. The loop was estimated as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - index fanout from the replicated register
     - 150
   * - 16-to-1 read mux
     - 150
   * - tag compare
     - 200
   * - hit, type and counter
     - 100
   * - select fanout and next-address mux
     - 150
   * - next index
     - 80
   * - wires and repair
     - 170

Port budgets count from the mean clock arrival at the registers. Inputs are registered at
the port, except ``pred_ready``, which pops the output buffer in the same cycle and leaves
about 575 ps for the pop select, and ``rst_n``, which drives the reset logic directly.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget (func)
   * - prediction to fetch
     - west
     - outputs 450 ps, ``pred_ready`` in 600 ps
   * - redirect from the branch unit
     - west
     - in 600 ps
   * - update and configuration
     - south, west of the corridor
     - in 650 ps, ``upd_ready`` out 650 ps
   * - reset, scan
     - north, west of the corridor
     - 650 ps; in shift every port 4 ns

The SRAM Liberty view is typical only, so its paths carry a 10% derate, and every figure
that rests on it is an estimate.

Floorplan
---------

The die was sized at the second RTL freeze for 50% starting utilization at an aspect ratio of
1.25:1. At 40 entries the standard cells take 6,367 um2 and the eight SRAMs 5,618 um2 (R06), so
the core needs about 23,970 um2, about 173.1 x 138.5 um. A margin of four rows (1.08 um) on
each side, rounded to rows and sites, gives a die of 175.878 x 140.670 um (core 24,062 um2).
That outline is now fixed: the floorplan script takes it from the flow settings and reports the
utilization that the netlist gives, and the floorplan check holds the die to it. The first RTL
freeze gave 177.552 x 142.020 um (R05).

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um, origin at the southwest corner)
   * - keep-out, every layer
     - x 150.878 to 175.878, y 115.670 to 140.670
   * - M7 corridor
     - x 82.939 to 92.939, full height (the middle third is x 58.6 to 117.3)
   * - even bank, north edge
     - x 66.0 to 148.9, 2 um west of the keep-out
   * - odd bank, south edge
     - x 91.9 to 174.8, flush with the southeast corner
   * - band between the banks
     - about 56 um high, east of the predictor

Each SRAM is 16.72 x 42.0 um with all its signal pins on one long edge, on M4. The four ways of
a bank stand as two facing pairs (MY and R0 in the north row, MX and R180 in the south row)
with an 8 um pin channel between the two SRAMs of a pair, which is blocked for placement. The
orientations turn the read-data end of each pin edge toward the middle of the die, so the 512
read bits of a bank stay in the band where its compare and way select sit, and only one
selected word per bank travels west to the decision. A row of two pairs is 82.9 um long.

The predictor, the L1 and the hit queue fill the west third, next to the fetch and redirect
pins and away from the corridor, so the padded flip-flop array and its wide multiplexers keep
all their M7 tracks. The update unit and the pseudo-LRU state sit south of centre, between the
update pins, the L1 write port and the banks.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``pred_*``, ``redirect_*``
     - west
     - M4
   * - ``clk``
     - west, middle
     - M6
   * - ``upd_*``
     - south, west of the corridor
     - M5
   * - ``rst_n``, ``scan_*``
     - north, west of the corridor and of the even bank
     - M5

Pins keep 1 um clear of the corridor and stay out of the keep-out. Signals route on M2 to M7;
M8 and M9 carry only power.

Manufacturability rules
-----------------------

Three rules from the product's DFM review are applied by one build-time script
(``flow/dfm.tcl``). They only tighten the kit's own rules, so the kit's decks still apply.

* Padding: one placement site is kept free on each side of every flip-flop and of every cell
  with five or more signal pins. The list of cells is found from the libraries at run time, and
  the padding is set before every legalization.
* Corridor: a 10 um strip on M7, north to south through the middle of the die, holds no block
  wire, via landing or pin, so the core can run its buses there.
* Clock trunks: the tree from the root through the cluster buffers is routed on M6 and M7 only.
  The global router holds every clock net that clocks no register to the clock layers, and it
  counts a clock gate as no register, so the script marks the cluster nets into the gates as
  signal nets before global routing. The route stage then draws the trunk's wires itself, since
  the detailed router does not keep to the global router's layers.

A hand-off report from the routed database (``make check-dfm``) shows the corridor empty, every
trunk net on M6 and M7, and the padding intact, where only filler may stand in a padding site.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um outside the
corridor, and M8 and M9 straps at 21.6 um, with the block's power pins on M9. Each SRAM gets
its own M5 straps at 2.16 um across its M4 supply pins. The keep-out holds no part of the grid,
and the corridor's M7 straps are left out while M6 carries power across it.

Static drop must stay within 3% of the supply on each rail, with 2.0 mW in each SRAM and all
eight active. The block is signed off flat as one level, so this budget is the block's own,
measured from its M9 pins; the core's grid adds its drop on top, and the chip budget must hold
both.

Hierarchy
---------

The block is one level with no hardened partitions, so its timing is always flat and there is
no boundary between levels for a flat timing run to cross.

Test
----

Every flip-flop is a scan flip-flop (SDFH, which has only an inverted output, so each one
inverts the bit that it passes on). Global placement stitches eight chains by location from ``scan_in[i]`` to
``scan_out[i]``, and the clock-tree stage stitches them again once the gate copies exist: the
flip-flops of one clock leaf follow each other, the leaves follow a serpentine over the die,
and the order is cut into eight chains of 1,173 or 1,174 flip-flops. Of the 9,379 links
between two flip-flops, 942 then join different clock leaves, against 7,051 in placement order,
and hold repair after the tree needs 2,315 buffers instead of 7,409 (run R07). In ``shift`` the
clock is 10 ns and ``scan_en`` is held at 1, so every clock gate is open and the SRAM chip
enables are held low. A scan shift simulation of the final netlist (``make check-scan-shift``)
pushes patterns through every chain.

Verification
------------

The interface page is the specification, and a cycle-accurate reference model in SystemVerilog
(``tb/btb_model.sv``) was written from it, apart from the RTL. The top-level bench drives
fetch, redirects and a completion model of a synthetic program into the design and the model
and compares every prediction field and ``upd_ready`` in every cycle. Its twelve runs cover a
sustained L1-hit workload (the power workload, which must give 1,000 predictions per 1,000
cycles), L2 overrides (at most five cycles from the L1 miss), bank conflicts, configuration
packets, redirect storms, back-pressure, reset in mid-traffic, one run for each review finding
that the bench can reach, and two random mixes. Sign-off also runs them on both netlists and
against drawn mutants.

The project's own checks cover what the sign-off command does not measure: the floorplan and
scan targets, a four-state reset simulation in Icarus, a scan shift through every chain, the
SLVT share, skew and insertion delay over flip-flop and SRAM clock pins, and the DFM hand-off
report. Each is shown failing on a bad input kept in ``tests/cases/``.

RTL freeze
----------

The RTL was first frozen at commit 188774e. The first full pass through the back end (runs R03
to R05) asked for no RTL change: the one RTL change tried for the clock-gate enables was
withdrawn (R03). The second review of the plan (R12 to R15 in the design review) then changed
three things: the L2 lookup keeps a read flag for each bank of the pair and reads a bank again
for a block predicted in its own decision cycle, and the metadata carries the stored branch's
offset, so that an update can tell the block's stored branch from another one. The mutant run
on that change also showed that only the three newest entries of the in-flight record can
ever match a decision (see "Predictor loop" in the interface), so the record was cut from six
entries to three. The RTL is frozen again at 70587a4, the last commit that changed a file
under ``rtl/``. A change to the RTL needs a reason from a report, a review or a failing test,
and line and branch coverage of the bench is part of CI.

Release 1.2: the L2 lookup enable
---------------------------------

Release 1.2 lets software run the front end on the L1 alone, for bring-up and to measure the
L1 by itself, without losing the L1's predictions. An enable packet now selects its setting
with ``upd_type``: 0 is the BTB enable as before, 1 is the new L2 lookup enable, and 2 and 3
change nothing. While the L2 lookup enable is 0 the loop predicts from the L1 as before, but
no lookup is issued and the queue does not match, so there is no override, refill or queue
insert. Updates, preloads, noted invalidations and the sweep still write both levels. Setting
it to 1 also does everything that invalidate-all does, because updates made while lookups are
off carry no L2 way and can leave several copies of one branch in a set. The interface page
gives the cycle-level rules, and the one change that completion sees at the ports is that an
enable packet must now carry ``upd_type`` 0 to set the BTB enable.

Release 1.1 is signed off, so the change is built as an ECO on its routed database, and the
frozen RTL (70587a4) and flow scripts stay as they are, so that ``make`` still rebuilds release
1.1. The RTL, model and bench changes are one patch (``eco/l2_enable.patch``) that make applies
to a copy of the frozen sources under ``build/eco/l2_enable/src``. In the RTL the new register
``l2_enable_q`` sits in the update unit beside ``enable_q``. The selector gates the load of both
registers, the lookups-on term joins the invalidate-all clear, and one AND term each goes into
the predictor's lookup-issue condition and the queue's match enable.

On the database the same change is 11 cells, which ``eco/l2_enable.tcl`` adds by query from the
registers and gates of release 1.1 that it joins:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Joined to
   * - ``l2_enable_q``
     - one ``SDFHx1``, scan flop, on the clock leaf of ``enable_q``
     - scan chain after ``enable_q``
   * - next state of ``l2_enable_q``
     - NAND3 selector decode, NOR2 load, inverter, OR2 hold, OA211 next state, inverter
     - the head packet's decoded enable opcode, type and taken bits, processing, reset
   * - selector term of ``enable_q``
     - AND3 of the enable opcode with type 0
     - the load NAND2 and hold AO21 of ``enable_q``
   * - lookups-on clear
     - OA21 into the invalidate decode
     - the clear gate (OAI21) that feeds every unit
   * - lookup issue
     - NOR2 of both inverted enables
     - the AND3 that forms the lookup condition
   * - queue match
     - OR2x4 of both inverted enables
     - the compare gate of each of the 16 entries

The register goes beside ``enable_q``, and each gate into the run of fill nearest the cells that
it drives, with one site of fill left on each side, so that no existing cell moves and the DFM
padding of every cell stays intact. The register joins chain 1, which holds 1,173 flops, between
``enable_q`` and its scan successor, both on its own clock leaf, so the eight chains again hold
1,173 or 1,174 flops. Only the nets whose pins change lose their wires (24, or 26 with the two
hold buffers that the register's scan links may take), and the detailed router routes them with
the clock trunk held as in the release flow. Where the router stops on DRT-1231 at a pin of a
net that the ECO did not touch, that net loses its wires too and the route runs again in a new
session (up to five times). A whole-die route is no part of the ECO, and one would count as a
failed attempt. Threshold swaps and hold buffers on the touched paths are the only repair
allowed.

Sign-off of release 1.2 uses its own configuration (``signoff/kalonji_btb_l2_enable.toml``),
which includes the same locked limits, points the design at the patched copy, takes the
resynthesized patched RTL as the reference for equivalence, and holds the ECO database to
release 1.1's ports, pins, pin order, outline and placement. Its goals on cells added, removed,
moved and resized and on nets rerouted were set from this plan before the first ECO route.
