Area and power recovery for release 1.1
=======================================

Release 1.1 recovers cells from the A0 layout of release 1.0.1 by changing
the flow, with the RTL, the testbench and the netlist unchanged. This
record gives the trials that decided what went in, the layout of the
release candidate, and where the 1.1 targets stand. The baseline is the
cell-growth table of 1.0.1 (``runs/cell_growth.rst``, section Baseline of
release 1.0.1) and the sign-off figures of 1.0.1 (``runs/signoff.csv``).

Trials
------

Each trial ran ``make final`` with ``LAYOUT_THREADS`` of 5 to 8 in a
checkout of its own, from the 1.0.1 build's synthesized netlist and its
stages up to ``4_pins``, which no trial changes. Cells and area are the
routed standard cells without fillers, taps and end caps, which is
sign-off's placed-cell count (``make cell-growth`` on each trial's
``final.def`` gives them; on the 1.0.1 layout it gives 115,944, sign-off's
figure). Slacks are the final stage's own figures on the flow's extraction,
setup at SS and hold at FF, not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 10 9 9 8 8

   * - Run
     - Change against 1.0.1
     - Cells
     - Area (um2)
     - Hold buffers
     - Before scan-in
     - Setup (ps)
     - Hold (ps)
   * - base
     - none (1.0.1 final run)
     - 115,944
     - 17,579.3
     - 10,951
     - 7,230
     - +70.9
     - +4.2
   * - A
     - placer's own repair off (``-keep_resize_below_overflow 0``)
     - 125,076
     - 18,880.3
     - 12,320
     - 7,328
     - -3.2
     - +2.0
   * - B
     - repair set to give slack beyond its target for area and power
     - 119,707
     - 17,976.0
     - 12,018
     - 7,616
     - +46.4
     - +6.4
   * - C
     - scan order after the tree
     - 110,371
     - 17,230.4
     - 5,977
     - 1,100
     - +22.5
     - +7.1
   * - H
     - C with the row plan: 13,464 planned repeaters kept from repair
     - 115,201
     - 17,969.5
     - 8,556
     - 1,115
     - -6.3
     - +8.0
   * - L
     - C with the constraints read after the parasitics (R5-1), and the
       placer's repair at its later pass only (``-keep_resize_below_overflow 0.2``)
     - 112,287
     - 17,324.1
     - 6,964
     - 1,020
     - +39.2
     - +5.8
   * - P
     - C with R5-1 (the release candidate)
     - 111,511
     - 17,316.0
     - 7,356
     - 940
     - +51.5
     - +8.5
   * - R
     - P with the placer's buffers taken off the row and select nets after
       placement and nothing planned (a change to the rows stage made in
       the trial's checkout alone, not committed)
     - 111,240
     - 17,337.2
     - 6,682
     - 1,106
     - +57.4
     - +3.6
   * - N
     - P with repair pricing area three times higher against slack
     - 110,677
     - 17,338.8
     - 6,285
     - 988
     - +56.1
     - +13.3
   * - O
     - P with repair pricing area eight times higher against slack
     - 111,775
     - 17,284.7
     - 7,277
     - 886
     - +53.4
     - +8.3
   * - S
     - P with signal wires estimated at the routed layer mix (23.5 ohm/um, 0.171 fF/um) in every stage
     - 106,868
     - 17,016.0
     - 6,299
     - 844
     - +43.2
     - +7.6
   * - W
     - S with the setup slack beyond 10 ps given to power and area on global routes (``repair_timing -recover_power 100``)
     - 106,846
     - 17,013.7
     - 6,300
     - 843
     - +43.8
     - +7.6
   * - V
     - S with placement and repair pricing the power of random inputs at the ports
     - 115,485
     - 17,999.3
     - 7,953
     - 1,353
     - +78.4
     - +6.6
   * - X
     - P with every stage estimating from the kit's extraction rules
     - 108,750
     - 16,957.3
     - 4,789
     - 903
     - +64.8
     - +11.9
   * - Y
     - S, with the tree and later stages estimating from the extraction rules
     - 106,828
     - 16,903.3
     - 6,157
     - 875
     - +63.4
     - +12.7
   * - Z
     - S, with the routing and final stages estimating from the extraction rules (commit 1de2324)
     - 105,959
     - 16,902.8
     - 5,491
     - 1,006
     - +28.0
     - +7.5
   * - HB
     - Z with the kit's delay cells free for hold repair (commit 0212536)
     - 104,401
     - 16,762.5
     - 3,920
     - 1,066
     - +39.4
     - +7.3
   * - HM
     - HB with hold repaired after the tree at 7 ps in place of 10 (commit
       f1bae8c)
     - 104,336
     - 16,665.1
     - 3,881
     - 1,073
     - +42.7
     - +9.0

Run H routed with 31,225 violations left and missed setup. Run K, the row
plan with placement's setup repair off, stood at -82 ps and 2,310 ps of
negative slack after repair on global routes, and was stopped in detailed
routing with about 57,000 shorts. Runs E, F, G and M were earlier forms of
the plan, judged at placement and stopped there. A scan_en tree built the
same way (run Q, P with 1,540 planned ``BUFx5`` in place of the placer's
2,483 buffers) came to 112,158 cells, because repair added hold buffers in
front of the faster enable; it is not in the flow.

Run R shows where the row buffers come from: with the placer's 18,726
buffers taken off those nets, placement repair and the stages after it put
22,682 back on the rows, against 23,427 in P. The repair, not the placer,
sets their number.

Between runs of one flow the counts moved by about 1,000 cells: N and O
differ from P by less than that, in either direction, so repair's pricing
was left at its default.

Runs S to Z found the cause of R's result in the wire estimate. Before
global routing the flow priced every signal wire at the platform's 32.3
ohm/um, while the nets that the rows' buffers drive route at 19 to 23 ohm/um
on M4 to M7 (``doc/floorplan.rst``, section Wire estimates). Timing-driven
placement buffers the rows by that estimate, and repair does the same when
the placer's buffers are gone. At the routed layer mix (S), the placer left
29,890 buffers of its own against 35,213 in P, and the routed rows carry
20,677 repair buffers against 23,427, with setup still met on the flow's
extraction. The kit's extraction rules read in every stage (X) priced the
placement higher than the platform did and gave 108,750 cells. Read only
once every net has global routes (Z), they left the rows as S did, and the
routing stage's hold repair added 1,570 hold buffers against S's 2,354,
most of the difference before register inputs (3,630 against 4,598 in the
whole layout), for the same final hold slack.

Run HB frees the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
flow's ``DONT_USE`` bars with the other fractional-drive cells, for the hold
repair of the tree and routing stages, and bars them again after it.
Hold repair then took 3,878 delay cells and 42 buffers: 3,920 hold cells
of 272.8 um2 in place of Z's 5,491 of 462.7 um2, for the same final hold
slack. HB comes to 51 cells and 62.5 um2 over the targets for placed cells
and cell area.

Run HM lowers the margin of the hold repair after the tree from 10 to 7 ps.
The routing stage repairs hold again at 5 ps on the routed wires, and HB's
final hold at FF was +7.3 ps, so the tree's margin only needs a little in
hand over routing's. HM took 3,881 hold cells (3,834 listed and 47 inside
setup repair) against HB's 3,920, and its final hold at FF is +9.0 ps. It
comes to 104,336 cells and 16,665.1 um2, within the targets of 104,350 and
16,700 um2. Of the 97 um2 that it saves against HB, the hold cells give
only about 6; the rest comes with the changed tree-stage repair, and is of
the size that runs of one flow differ by (runs N and O above), so the
margin to the targets, 14 cells and 35 um2, rests on this one layout. Each
commit rebuilds its layout exactly (the release run of 3e30295 rebuilt
HB's ``final.def`` to the same sha256, 933e182defac...).

Giving slack to power on global routes (W) changed 22 cells, and pricing
the power of random inputs in placement and repair (V) added 8,600. Neither
is in the flow.

Sign-off's power check alone (``signoff run ... --only power``) on S's
layout read 195.572 mW in all and 39.852 mW for the standard cells, 0.27 mW
under the candidate P. By cause (``make power-by-cause``, in mW):

.. list-table::
   :header-rows: 1

   * - Cells
     - Internal
     - Switching
     - Total
   * - netlist cells (flops, logic, clock gates)
     - 13.194
     - 3.090
     - 16.297
   * - repair buffers on the 512-bit rows
     - 3.326
     - 10.114
     - 13.443
   * - clock tree buffers
     - 3.025
     - 3.878
     - 6.912
   * - repair buffers on the bank selects and row enables
     - 0.289
     - 0.921
     - 1.213
   * - hold buffers
     - 0.647
     - 0.288
     - 0.936
   * - port buffers
     - 0.278
     - 0.435
     - 0.716

Leakage adds 0.040 mW at the typical corner of the power check. Three
quarters of the rows' power is the switching of the row wires that the
buffers drive, which any driver of those wires would draw. The 2,750 row
buffers that S removed saved 0.40 mW. Even with no buffer on the rows, the
standard cells would save at most their 3.3 mW of internal power, less what
larger drivers would spend, so the 37.9 mW target asks for less toggling or
shorter row wires, which the frozen RTL and outline rule out.

Before and after
~~~~~~~~~~~~~~~~

Cells by cause come from ``make cell-growth`` on the 1.0.1 final run's
layout, on P's and on HM's as the release run of f1bae8c rebuilt it; the
other figures are sign-off's on each layout unless the row says otherwise.
P is the earlier candidate (commit 292f557), HM the present one.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 22 14

   * - Figure
     - 1.0.1
     - P
     - HM
     - HM against 1.0.1
   * - Port buffers
     - 2,542
     - 2,542
     - 2,646
     - +104
   * - Scan enable and scan-in buffering
     - 3,045
     - 2,914
     - 2,383
     - -662
   * - Clock tree buffers and SRAM clock feeds
     - 1,665
     - 1,647
     - 1,704
     - +39
   * - Hold buffers (listed and inside setup repair)
     - 10,951
     - 7,356
     - 3,881
     - -7,070
   * - Repair buffering, 512-bit rows
     - 24,078
     - 23,427
     - 20,577
     - -3,501
   * - Repair buffering, bank selects and row enables
     - 5,792
     - 5,826
     - 5,622
     - -170
   * - Repair buffering, rest
     - 3,675
     - 3,659
     - 3,265
     - -410
   * - Placed standard cells
     - 115,944
     - 111,511
     - 104,336
     - -11,608 (-10.0%)
   * - Standard-cell area
     - 17,579.3 um2
     - 17,316.0 um2
     - 16,665.1 um2
     - -914.2 (-5.2%)
   * - Hold buffers before scan-in pins
     - 7,230
     - 940
     - 1,073
     - -6,157
   * - Standard-cell power at the workload
     - 39.876 mW
     - 40.119 mW
     - 39.028 mW
     - -0.848 (-2.1%)
   * - Total power at the workload (SRAMs estimated)
     - 195.571 mW
     - 195.815 mW
     - 194.742 mW
     - -0.829
   * - Setup at SS, A0
     - +80.1 ps
     - +57.9 ps (``disp_valid`` to ``u_ingress.entry_data[53]``)
     - +60.2 ps (``u_order_window.entry_seq[1]`` to ``entry_older[0]``)
     - -19.9
   * - Hold at FF, A0
     - +0.8 ps (``l2_rsp_data[72]``)
     - +7.4 ps (``scan_in[15]`` to the hclk chain's first flop)
     - +9.4 ps (``scan_in[15]`` to the hclk chain's first flop)
     - +8.6
   * - Port skew at SS, clk
     - 38.7 ps
     - 31.2 ps
     - 29.6 ps
     - -9.1
   * - B0 ECO cells added and resized
     - 839 and 117 (0.82%)
     - 42 and 52 (0.084%)
     - 105 and 131, 12 moved (0.237%)
     - -734 and +14
   * - B0 ECO hold guard
     - 6 ps, set by hand
     - 2 ps, derived (``runs/eco_b0.rst``)
     - 2 ps
     - -4
   * - Setup and hold at B0 (sign-off)
     - +80.0 and +0.2 ps
     - +55.7 and +2.4 ps (slack check alone)
     - +60.2 and +3.6 ps
     - -19.8 and +3.4

Scan order
~~~~~~~~~~

Ordering the chains along the clock leaves (``doc/floorplan.rst``, section
Scan order) is what recovered cells. On P's layout 20,153 shift links join
flops of one leaf and carry no hold buffer, and 1,321 links cross between
leaves and carry 966. The hold buffers in front of SI pins fell from 7,230
to 940. Four crossings take more hold buffers than a ``DLLx1`` lockup
latch's area (four ``BUFx2`` each, against three for the latch), so hold
buffers stay the fix on every crossing. On HM's layout 20,130 links join
flops of one leaf and carry 2 hold buffers, 1,343 cross between leaves and
carry 1,063, 1,073 hold buffers stand in front of SI pins, and no crossing
takes more than a lockup latch's area.

Hold correlation
~~~~~~~~~~~~~~~~

P against C is the fix of R5-1 alone: the routing and final stages read the
constraints again once their wires are estimated or extracted. Hold repair
then sees the port inputs as sign-off does, and P carries 1,379 more hold
buffers than C, most of them on the register inputs (5,099 in P). The
flow's final hold at FF is +8.5 ps in P.

Planned repeaters
~~~~~~~~~~~~~~~~~

The plan (``doc/floorplan.rst``, section Row repeaters) is in the flow and
off. What the trials showed:

* The placer's buffers on the row and select nets are many (18,726 on 6,159
  nets in the 1.0.1 placement), but the plan needed 13,300 to 15,700 repeaters to
  replace them, and repair then added thousands on the segments left free.
* Where repair could resize the repeaters (run F), it turned 10,300 of
  13,500 ``BUFx5`` into ``BUFx6f`` of LVT and ``BUFx16f`` on segments with
  more than 200 ps of setup slack, for about 800 um2.
* With the repeaters kept, routing length grew past the plan where a
  spanning tree joined pins on both sides of a macro: on run H one
  repeater drove 62 fF at 210 ps of transition across macro row 2.
* Moving the 2,048 write gates to the bank pins filled the channels, where
  the repeaters, the gates and the rows' wires met, and detailed routing
  failed on runs H and K.

A plan that pays would route the trees along the spine and the channels
rather than across the macros, and leave the write gates where the placer
puts them. That was not tried.

Release run of HM
~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
68dd962, whose design is HM's (f1bae8c), on the 15-core host. The layout
came out as the trial's, figure for figure (``final.def`` sha256
d36acd49ab29...). Its summary:

::

   signoff: layout PASS in 536 s
   signoff: sign-off PASS in 7919 s
   signoff: xcheck PASS in 1 s
   signoff: scan-shift PASS in 5 s
   signoff: check-floorplan PASS in 3 s
   signoff: own-checks FAIL in 99 s
   signoff: b0-layout PASS in 198 s
   signoff: b0-sign-off FAIL in 7411 s
   signoff: b0-equiv PASS in 14 s
   signoff: b0-scan-shift PASS in 5 s
   signoff: b0-own-checks FAIL in 125 s

A0's sign-off ended:

::

   OPEN  goals        7 of 8 items passed, 0 s
           fail std_cell_power_mw: 39.028 (at most 37.9) [open: ...]
   SIGNOFF OPEN thrymr_mxd (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every A0 check passed but the standard-cell power goal, which
``signoff/pending`` lists: DRC and LVS, slack (42 of 42), electrical (13 of
13), clocks, IR drop (2.01%), power, the constraint checks and the bench.
Sign-off read 104,336 placed cells, 16,665.1 um2, setup +60.2 ps at SS,
hold +9.4 ps at FF, port skew 29.6 ps and 194.742 mW, as the run in part
before it did. The record check compared nothing, since ``--record`` wrote
the figures to ``runs/signoff.csv``. The longest tool runs were the
constraint audits, 1,668 s for shift and 1,636 s for func (from the times
of their command files and logs), under a sixth of their 180-minute
time-out; the timing runs took 288 to 308 s each.

The own checks failed on one clock pin. The input of the SRAM clock buffer
``clkbuf_macro_11`` read 109.5 ps at SS and 104.1 ps at FF on sign-off's
parasitics, over the 90 ps clock limit; sign-off's electrical check held
that pin to the data limit of 120 ps (its ``max_slew.rpt``: 109.4 ps,
met), as it does every pin in A0 (``doc/floorplan.rst``, section Clock
slew). Its feed, ``clknet_6_0_0_clk``, runs 160 um from a BUFx24 that also
drives one tree buffer. The tree stage reported that driver "left over the
target" in its last round: it can neither upsize nor split a BUFx24 with
two loads, and moving the SRAM buffer halfway to its pin in an earlier
round had lengthened the feed. Every other own check passed: SLVT 0.00%,
hold buffers 1.62% of cell area with the 47 that setup repair inserts,
clock skew, insertion and the SRAM clock pins (within 26.9 ps of the
register mean at SS). P's layout passed the same check in its candidate
run (section Earlier candidate P).

.. image:: layout_routed_1_1_candidate.png
   :width: 240

The picture shows the routed A0 layout of HM (``make picture-routed`` on
the trial build of commit f1bae8c, whose figures the release run repeated).

B0's sign-off ended:

::

   FAIL  electrical   7 of 13 items passed, 3252 s
           fail slew/func/SS: 1 pins over; worst clkbuf_macro_11/A 0.1094 ns (at most 0.09)
           (the same pin in func and shift at TT and FF)
   SIGNOFF FAIL thrymr_mxd_b0 (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

B0 holds every pin to 90 ps, so sign-off caught there the pin that the own
check caught in A0; no other pin was over. The ECO may not touch the clock
tree, which the frozen check holds to A0's. Every other B0 check passed:
slack (setup +60.2 ps at SS, hold +3.6 ps at FF on ``l2_rsp_data[256]``
with 10 ps of uncertainty), DRC, LVS, routing, frozen, IR drop and the
goals (ECO 0.237% of cells: 105 added, 131 resized, 12 moved). B0 was
proved equivalent to the RTL (``make equiv-b0``), its chains shifted, and
its own checks failed on the same clock pin alone. The B0 ECO is in
``runs/eco_b0.rst``, section B0 on HM. The run took 16,316 s in all; B0's
longest tool runs were the constraint audits, 1,596 s and 1,558 s.

Clock repeater
~~~~~~~~~~~~~~

Commit c11dc12 gives the final stage a clock repeater step
(``doc/floorplan.rst``, section Clock slew). It was run on the release
run's routed A0 layout (``8_route.odb``), in a checkout of its own: it put
one BUFx24 halfway from ``clkbuf_6_0_0_clk`` to ``clkbuf_macro_11``, routed
the two nets with no violation, and the stage ended at setup +42.7 ps at SS
and hold +8.8 ps at FF (against +9.0). On the flow's extraction the worst
clock pin fell from 101.1 ps (``clkbuf_macro_11/A``) to 79.0 ps
(``clkbuf_macro_9/A``, which sign-off's parasitics read at 84.3 ps on the
release layout), and the SRAM pins stay within 20.4 ps of the register
mean at SS. Hold into that SRAM had 33.8 ps at FF before the repeater.

``signoff run signoff/thrymr_mxd.toml -j 2 --only
placement,parasitics,slack,electrical`` on that layout passed all four:
setup +60.2 ps at SS and hold +9.4 ps at FF as before, 104,337 placed cells
and 16,665.5 um2; its worst data pin at SS is ``load_slew43340/A`` at 97.2
ps. The own target checks (``scripts/check_targets.py``) on sign-off's
parasitics of that run passed every item: clock-net pins at most 84.3 ps at
SS and 80.8 ps at FF (``clkbuf_macro_9/A``), SRAM clock pins within 22.1 ps
of the register mean at SS and 26.2 ps at FF, hold buffers 1.62%.

The B0 ECO on that layout, from sign-off's parasitics of the run above,
took two rounds and added 103 cells and resized 128 (0.22% on its own
count), with no net left over its slew target, setup +42.7 ps and hold
+2.8 ps on its own extraction. ``signoff run signoff/thrymr_mxd_b0.toml -j
2 --only placement,parasitics,slack,electrical,frozen`` passed all five:
setup +60.2 ps at SS, hold +3.3 ps at FF (``l2_rsp_data[256]``, 10 ps of
uncertainty; a gap of 0.5 ps to the ECO's figure, inside the 2 ps guard),
every pin within B0's 90 ps (worst ``clkbuf_macro_9/A``, 84.4 ps at SS),
and 103 added, 128 resized and 12 moved (0.233%). The own target checks on
sign-off's parasitics of that run passed, clock-net pins at most 84.4 ps
at SS and 81.0 ps at FF. DRC, LVS, the bench, power, IR drop, the
constraint checks, the goals and the B0 equivalence were not run on these
layouts, nor the whole sign-off of c11dc12.

Power by cause
--------------

Sign-off's power check writes the power of every instance at the workload
(``power/instances.tsv`` of its run). ``make power-by-cause`` sums it over
the causes of the cell-growth table. On the A0 sign-off of the candidate P
(below), on the release run's A0 sign-off of HM and on the 1.0.1 final run,
the standard cells spend:

.. list-table::
   :header-rows: 1

   * - Cells
     - 1.0.1 (mW)
     - P (mW)
     - HM (mW)
   * - netlist cells (flops, logic, clock gates)
     - 16.348
     - 16.397
     - 16.195
   * - repair buffers on the 512-bit rows
     - 13.874
     - 13.838
     - 13.444
   * - clock tree buffers
     - 6.617
     - 6.644
     - 6.853
   * - repair buffers on the bank selects and row enables
     - 1.234
     - 1.231
     - 1.206
   * - hold buffers
     - 0.820
     - 1.018
     - 0.257
   * - port buffers
     - 0.653
     - 0.653
     - 0.742
   * - other repair buffers (scan included)
     - 0.307
     - 0.301
     - 0.306
   * - new cells of no other cause
     - 0.024
     - 0.038
     - 0.025
   * - standard cells
     - 39.876
     - 40.119
     - 39.028

In HM the repair buffers on the 512-bit rows spend 3.260 mW in their
cells and 10.181 mW in switching the wires they drive; leakage is 0.038 mW
for all standard cells at the power check's typical corner.

The hold buffers that the scan order removed sat on shift paths, which
toggle little in functional mode, so they took little power with them. The
hold buffers that R5-1 adds sit on the L2 response inputs, which toggle
with the data, and cost 0.2 mW in P. In HM the kit's delay cells and the
7 ps margin after the tree bring the hold buffers down to 0.257 mW, and
the row buffers' share falls with 2,850 fewer of them; together that is
0.848 mW under 1.0.1, short of the 2.0 mW that the target asks. The repair buffers on the 512-bit rows
spend a third of the standard cells' power; the 5% power target can only be
met there, which is what the planned repeaters were meant to do.

Earlier candidate P
-------------------

P was the release candidate before HM, built again from a clean checkout
of commit 292f557 for sign-off. The layout came out identical
(``final.def`` sha256 1a37253496be...). ``make signoff SIGNOFF_STEPS="layout sign-off xcheck
scan-shift check-floorplan own-checks"`` ran the A0 steps alone, in 9,311 s
on the 15-core host; B0's steps were not run in it.

::

   signoff: layout PASS in 739 s
   signoff: sign-off FAIL in 8488 s
   signoff: xcheck PASS in 1 s
   signoff: scan-shift PASS in 4 s
   signoff: check-floorplan PASS in 4 s
   signoff: own-checks PASS in 75 s

   FAIL  goals        4 of 8 items passed, 0 s
           fail std_cell_power_mw: 40.119 (at most 37.9)
           fail power_mw: 195.82 (at most 195.6)
           fail placed_cells: 1.1151e+05 (at most 1.0435e+05) [open: ...]
           fail cell_area_um2: 17316 (at most 16700) [open: ...]
   FAIL  record       17 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): std_cell_power_mw
           fail setup_slack_ns: 0.057869, recorded as 0.080123 (within 0.0214)
   SIGNOFF FAIL thrymr_mxd (not signed off): 26 passed; failed: goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, among them slack, electrical, clocks, power, IR
drop, DRC, LVS and the constraint checks. The goals fail as the targets
say; the two power goals were not yet in ``signoff/pending`` at 292f557 and
are listed after the run. The record check fails because
``runs/signoff.csv`` holds 1.0.1's figures and the run did not renew it;
the release run of 1.1 will write it. The longest tool runs were the
constraint audits, 1,814 s for func and 1,719 s for shift (from the times of
their command files and logs), a sixth of their 180-minute time-out under
``patience = 3``; the timing runs took 320 to 336 s each.
