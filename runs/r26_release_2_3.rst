R26: release 2.3, a new layout with the mended L2 read rule
===========================================================

Release 2.3 carries release 2.2's function in ``rtl/`` (the hit queue enable, from
``eco/queue_enable.patch``) with the L2 read rule mended for visits inside a kept pair, and lays it
out again with the flow, floorplan, pins and spare grid of release 2.1. R26 ran in the working
checkout at eight threads, starting from an empty build folder. Each failed pass put its fix into
the flow, and the stages from the one that changed ran again.

Function
--------

Up to release 2.2 a bank's read flag stood for every later visit of its block while the pair was
kept, though the decision serves only the prediction whose sequence number the read carries, and
only branches at or after its entry offset. Two ordinary patterns then lost a second-level hit
that the L1 and the queue missed: a block revisited at a lower entry halfword, and the odd block
of a pair reached after the even block's own jump inside itself. The predictor now keeps, for each
bank, the entry offset that its read served, and the odd bank's read from the even block waits
for the loop's next prediction (nine flip-flops and two 4-bit compares beside the pair compare).
The interface page's "Second-level lookup" states the rule and the reference model follows it.

The bench holds three directed cases in ``+test=l2_override``: the two patterns above and an odd
block whose wait ends on the path and which is then revisited lower down. Each checks the override
(sequence number, offset, target) within five cycles of the miss, and the
``l2_redirect_cycles`` figure is printed only when no check failed. Built by hand with Verilator
against the release 2.2 RTL at 24, 32 and 40 L1 entries, each case fails (no override; the model
and the design then disagree on ``pred_seq``), and each passes on the mended RTL with an override
four cycles after the miss. Sign-off's function groups on the mended RTL and bench::

   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed      (lines 100%, branches 99.4%)
   PASS  mutants      2 of 2 items passed      (30 of 30 and 20 of 20 caught)
   figures: bench_predictions_per_kcycle=1000 bench_l2_redirect_cycles=4

Two weaknesses were found and stay listed. The check in ``+test=review_offset`` of refills onto
held blocks expects 40 sets and ways, which only a 40-entry L1 reaches, so that run fails at 24
and 32 entries with the old bench as with the new one; sign-off builds only the 40-entry design.
A mutant draw with ``--seed 2`` leaves one control survivor, ``way_valid`` of the odd refill
compare port stuck at 1 in ``btb_l1.sv``. It can only swap the two ways of a set (with its LRU
bit) on the first odd refill after a clear, which no port can see since a block is never held in
both ways; scratch simulations of the trigger showed no output difference, and sign-off's proof
gave up at its conflict limit, so this is an argument, not a proof.

Layout passes
-------------

R26a ran the whole flow. Detailed routing ended with 0 markers and the ECO stage's threshold swaps
took setup from -28.0 to +5.8 ps, but one scan link kept its hold miss, which sign-off confirmed::

   STAGE eco_initial setup_wns_slow -28.0 setup_tns_slow -1430.6 hold_wns_fast -0.6 hold_tns_fast -0.6
   Hold swap pass 1: 2 endpoints within 10 ps, 0 cells slower, hold WNS 13.7 ps at SS, 3.2 ps at FF
   STAGE final setup_wns_slow 5.8 setup_tns_slow 0.0 hold_wns_fast -1.1 hold_tns_fast -1.1
   fail hold/shift/FF: -0.001273 ns (at least 0), scan_in[5] to u_predict.pred_target[13]$_DFF_P_/SI

The path is the RVT input buffer of ``scan_in[5]`` (``BUFx4``) driving its chain's first flop
across 13 ps of wire, so no swap could slow it, and the final extraction read it 4.3 ps worse than
the ECO stage's. A smaller driver was tried first (R26b): the ECO stage kept no change, and by
hand ``BUFx3`` was faster at FF (-0.9 ps) and ``BUFx2`` gained only 1.5 ps. The ECO stage now puts an RVT ``BUFx2`` in front of each
endpoint still within the 10 ps hold margin after the swaps, at its driver so that it drives the
driver's wire, up to three an endpoint, and places and routes them with the resize route.

R26c (from the ECO stage) put in three buffers, two at ``pred_target[13]`` and one at a scan link
of ``u_l1``, and the incremental route stopped on ``DRT-1231``, so the whole die was routed again
(0 markers). Setup ended at +2.5 ps and hold at +5.9 ps at FF. Sign-off then failed its
parasitics group::

   fail SS: 1 of 47500 loaded nets have no or partial parasitics (unrouted or open?): clknet_5_8_0_clk

LVS and the routing check passed, and the net's wire reaches the pin of ``clkbuf_leaf_39_clk``
through its via stack, so the layout is joined; the extractor's tree of the net left that stack's
lower end apart from the rest. The same break is in the route stage's database, so it comes from
the trunk code, which encodes the clock trunks as ordinary wires after routing. On that net three
branches leave the spine's via on one M6 track, two of them westward along overlapping runs. With
every branch on a track's side now drawn from one shared M6 run that joins each branch at its
column (the shapes are the same), an extraction of the route stage's database found no net with
a pin apart. The trunk code changed, so R26 rebuilt from the route stage.

Result
------

R26d rebuilt from the route stage with that trunk encoding. Routing again ended with 0 markers,
the ECO stage put in four hold buffers and routed the whole die again after ``DRT-1231``, and
setup then read -4.2 ps on two of the queue's clock-gate enables, after +5.3 ps before that route.
The swaps had been judged on the wires that the route replaced. The finish stage now runs the
setup swaps once more on the ECO's last extraction (they change no wire); 15 cells went to SLVT::

   STAGE eco setup_wns_slow -4.2 setup_tns_slow -8.1 hold_wns_fast 10.9 hold_tns_fast 0.0 cell_area_um2 7883.5
   Final threshold swap pass 1: 4 endpoints within 5 ps, 9 cells to SLVT, setup WNS 5.5 ps
   STAGE final setup_wns_slow 5.5 setup_tns_slow 0.0 hold_wns_fast 10.9 hold_tns_fast 0.0 cell_area_um2 7883.5

Result
------

R26 is that last database, with the finish stage run again, the views rebuilt and copied into
``views/`` and ``make signoff`` run once: both configurations give SIGNOFF PASS with every group
but ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record``, which do not apply, and every own
check passes and fails on its bad input::

   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   figures: ... power_mw=44.348 period_ns=1.176 setup_slack_ns=0.00552 hold_slack_ns=0.008121 ...
   SIGNOFF PASS kalonji_btb_850: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... power_mw=42.741 period_ns=1.25 setup_slack_ns=0.07952 hold_slack_ns=0.008121 ...
   SIGNOFF PASS kalonji_btb: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func/SS   0.00552 ns, u_decide.decision_pair[41]$_DFF_P_/QN to u_queue.g_entry[6].u_gate.u_icg_copy8/ENA
   hold/shift/FF   0.008121 ns, scan_in[3] to u_l1.entry_body[1051]$_DFF_P_/SI
   hold/func/FF    0.010944 ns, u_l1.g_way[0].g_set[6].tag_q[17]$_DFF_P_/QN to u_l1.g_way[0].g_set[16].tag_q[17]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - R24, release 2.1
     - R26, release 2.3
   * - setup at 1.176 ns, 1.25 ns (ps)
     - +3.1, +52.8
     - +5.5, +79.5
   * - hold at FF, func and shift (ps)
     - +10.0, +10.0
     - +10.9, +8.1
   * - cells synthesized, final
     - 42,788, 46,799
     - 43,573, 47,576
   * - cell area (um2)
     - 7,802.3
     - 7,887.2
   * - SLVT share
     - 22.1%
     - 19.4%
   * - skew and insertion at SS (ps)
     - 73.5, 274.7
     - 76.0, 269.2
   * - worst signal slew at FF (ps)
     - 318
     - 298
   * - trunk nets on the rule
     - 138
     - 148
   * - static drop VSS, VDD
     - 1.01%, 0.89%
     - 1.01%, 0.89%
   * - power at TT, 850 and 800 MHz (mW)
     - 44.1, 42.5
     - 44.3, 42.7
   * - scan chains
     - 1,188 or 1,189 flops
     - 1,190 flops each

The skew at SS, 76.0 ps against 80 ps, is set by the queue's valid flops (269.2 ps) against an L1
tag flop (193.2 ps). The views changed with the layout, and the spare map's group table did not,
since the groups sit where they did in release 2.1.

.. image:: r26_routed.png
   :alt: R26's routed layout (make images): the SRAM banks along the north and southeast edges, the keep-out at the northeast corner, the M7 corridor and the grid straps

At the release commit 9a8ef27, ``signoff run --release`` on this build passed for both
configurations (30 passed each; ``frozen``, ``antenna``, ``levels`` and ``faults`` do not apply).

Not run or open: the release run from a fresh clone of the release commit; a single timing of the
flow from an empty build folder, since R26 was rebuilt stage by stage; and the ECO stage's own
threshold swap loop, which is the same code as the finish stage's procedure but was left inline so
that the ECO database it made stays the one signed off.
