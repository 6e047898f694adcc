A0 cell and area goals
======================

The port-fault mends left the A0 layout over two goals of release 1.1:
106,432 placed cells (at most 104,350) and 17,000.8 um2 of cell area (at
most 16,700), on the release run of 895f4c6. Its standard-cell power,
39.353 mW, stood over its goal of 37.9 mW, as it did before the mends
(39.028 mW). This record traces the growth to the hold repair, gives the
trials that followed, and the flow that came of them.

Every trial ran the layout stages from a clean checkout, with the flow
changed in that checkout alone, at four to eight threads. A layout rebuilt
from the same inputs comes out the same at six and at eight threads: the
flow of 68dd962 came out at its recorded 104,336 cells and 16,665.1 um2, and
trial final1 (commit 20ea3dd, eight threads) at the figures of trial vR (six
threads). Cells and area below count the placed standard cells of
``final.def`` without fillers and taps, as sign-off's goals check does; slack
is the flow's own, on its extraction.

Hold padding
------------

On the layout of 895f4c6, the routing stage's hold repair found 21 endpoints
under its 5 ps margin on the global routes, all at ``u_lsu.rsp_data``, and
put in 2,702 buffers:

::

   [INFO RSZ-0046] Found 21 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -15.505 | -118.019 | u_lsu.rsp_data\[390\]$_DFF_P_/D
       final |     196 |    2702 |            0 |    +0.4% |  10.564 |   0.000 | ...
   [INFO RSZ-0032] Inserted 2702 hold buffers.

A report of every endpoint's hold slack at FF, written just before that
repair, held 125 endpoints under the 10.6 ps at which the repair ended, and
none of the D pins of ``u_crossbar.opa_data`` under 8 ps; most of these lay
between 12 and 40 ps. Yet the routed layout holds 298 hold cells before
those pins, 391 before ``opb_data`` and 321 before ``store_data``, where
the layout before the mends held 11, 11 and none. The repair pads endpoints
that meet its margin narrowly by its own reckoning, which is not the
timer's, and the mends moved the 512-bit rows into that reckoning. The
layout of 68dd962, rebuilt, had taken 1,566 buffers at the same step. The
tree stage pads likewise: 2,415 hold buffers for 1,295 endpoints under 7 ps.

The layout tool's ``-hold_missed_only`` pads only the endpoints under the
margin. With it at both stages (trial m2), the tree stage took 1,956 hold
buffers and the routing stage 64, and the layout came to 103,332 cells and
16,816.5 um2 with hold +2.4 ps at FF. Raising the hold uncertainty by the
margin and repairing with a margin just under zero (trial m7), as the B0
ECO does, took 3,836 at the tree stage, so the flow takes the option from
the layout options hook (``tools/pnr_options.tcl``).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells
     - Area (um2)
     - Setup SS (ps)
     - Hold FF (ps)
   * - 895f4c6
     - release run
     - 106,432
     - 17,000.8
     - +26.5
     - +9.5
   * - t3
     - slack given to area from the tree on, hold as before
     - 106,664
     - 16,947.5
     - +22.2
     - +9.3
   * - m1
     - routing stage's hold repair pads missed endpoints only
     - 103,755
     - 16,846.9
     - +25.8
     - +2.2
   * - m2
     - m1, tree stage too
     - 103,332
     - 16,816.5
     - +43.1
     - +2.4
   * - m7
     - margin put on the uncertainty instead
     - 105,359
     - 16,946.8
     - +50.8
     - +9.4
   * - m4
     - m7, port buffers ``BUFx2``
     - 105,131
     - 16,908.9
     - +96.9
     - +11.8
   * - p1
     - m2, slack given to area (``-spend_slack``)
     - 103,162
     - 16,759.5
     - +25.7
     - -0.9
   * - vA
     - m2, port buffers ``BUFx2`` (``PORT_BUFFER``)
     - 103,380
     - 16,805.2
     - +99.6
     - +2.2
   * - vD
     - vA, slack given to area (``-spend_slack``)
     - 104,179
     - 16,740.7
     - +24.3
     - +0.2
   * - vJ
     - vD, routing's setup repair on failing paths only, hold 7 ps
     - 104,244
     - 16,707.5
     - +19.5
     - -0.1
   * - vE
     - vA, placement not timing-driven
     - 103,887
     - 16,817.3
     - +37.0
     - -0.3
   * - vG
     - vA, placement's setup repair off
     - 107,202
     - 16,999.6
     - +13.3
     - -1.3
   * - vH
     - vA, setup repair on failing paths only after the tree too
     - 103,197
     - 16,715.9
     - -25.6
     - +0.3
   * - c1
     - m4, tree of ``BUFx8`` and ``BUFx12``
     - 105,570
     - 16,851.9
     - +47.2
     - -12.2
   * - vF
     - vE, slack given to area
     - 93,217
     - 16,585.0
     - +10.3
     - -3.3
   * - vK
     - vF, routing hold 8 ps
     - 93,341
     - 16,592.8
     - +11.6
     - +0.1
   * - vN
     - vF, routing's setup repair on failing paths only, hold 8 ps
     - 93,278
     - 16,502.0
     - +27.4
     - -3.5
   * - vQ
     - vN, routing hold 10 ps
     - 93,437
     - 16,511.2
     - +28.0
     - +0.5
   * - vP
     - vN, tree and routing hold 12 ps
     - 93,885
     - 16,535.0
     - +24.0
     - -0.8
   * - vR
     - vN, routing hold 15 ps
     - 93,978
     - 16,542.5
     - +29.6
     - +4.1
   * - vS
     - vR, tree hold 15 ps
     - 94,536
     - 16,576.7
     - +26.8
     - +4.8

With timing-driven placement, the slack given to area saved 65 um2 and
left the layout about 40 um2 over its goal. Without it, placement adds no
buffers of its own, and the repair that gives slack to area took 10,200
fewer cells and 1.2% less area (vR against vD) for as much setup slack.
In that flow the rows carry slew buffers from the placement stage's design
repair (20,400 against 2,800), in place of the placer's timing buffers
(none against 30,400).

In that flow the hold at the end fell from what the routing stage's repair
left on global routes, by 7.6 to 12.8 ps (vK 7.7 to 0.1, vN 8.0 to -3.5,
vP 12.0 to -0.8, vR 14.1 to 4.1). The worst endpoints were the L2 response
inputs (``u_lsu.rsp_data``) in vN, vP, vQ and vR, and the crossbar's
operand and load rows in vK. The hold of an input counts from the port
budgets' reference register, which the final stage chooses again on the
extracted wires. Trial vR therefore repaired to 15 ps at routing, which,
padding only the endpoints under that margin, cost 541 cells against vQ's
10 ps. Commit 20ea3dd put vR's settings into the flow (trial final1 is its
layout, the same as vR's).

B0 on the trial layouts
-----------------------

``make b0`` ran on each of four trial layouts. For final1 it started from
the extraction of the whole A0 sign-off below; for the others, from the
flow's own extraction of the layout, so their figures indicate and do not
count. The ECO repairs data nets to 8% under B0's 90 ps limit, and B0 may
add, resize or move at most 3% of the cells.

.. list-table::
   :header-rows: 1

   * - A0 layout
     - Nets over the ECO's slew target before
     - Added, resized, moved
     - Changed
     - Nets over after three rounds
   * - 895f4c6 (release run)
     - 21
     - 168, 196, 0
     - 0.341%
     - 0
   * - final1 (20ea3dd, plain placement)
     - 444
     - 1,859, 2,394, 23
     - 4.462%
     - 21
   * - vT (final1 with repair_design -slew_margin 32)
     - 195
     - 537, 492, 1
     - 1.058%
     - 4
   * - vU (final1 with repair_design -slew_margin 25)
     - 476
     - 1,200, 1,111, 5
     - 2.436%
     - 16
   * - vA (timing-driven placement)
     - 39
     - 379, 177, 0
     - 0.536%
     - 0

Plain placement leaves many data nets between B0's target and A0's 120 ps
limit, where the placer's timing buffers kept them sharper, and B0 cannot
mend them within its share of cells. With A0's design repair held 32% under
the limit (vT), the ECO fits, but vT's layout came to 96,847 cells and
16,728.9 um2, over the area goal, and vU's (25%) to 93,857 cells and
16,513.1 um2 with B0 still left over. Layouts of one flow differ by that
much from small changes. Commit eb01289 therefore returned the flow to
vA's: timing-driven placement, no slack given to area, the routing margin
at 5 ps, and only the hold option and the port buffers of the mend.

Power
-----

Sign-off's power check on trial vQ (``signoff run signoff/thrymr_mxd.toml
--only size,placement,power,goals -j 3``, 849 s) measured:

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - 895f4c6
     - vQ
   * - Sequential
     - 12.515
     - 12.889
   * - Combinational
     - 20.042
     - 19.807
   * - Clock
     - 6.795
     - 6.707
   * - Standard cells
     - 39.353
     - 39.404
   * - Total (SRAMs' share an estimate)
     - 195.03
     - 195.05

The flops draw more because the repair sized more of them up (1,872
``SDFHx4`` against 1,186) where the layout of 895f4c6 buffered their
outputs.

The same check on trial vA (the layout of eb01289, 918 s) measured
39.017 mW of standard cells and 194.65 mW in all, against 39.353 mW and
195.03 mW on 895f4c6 and the 39.028 mW of the layout before the mends. It
passed the placed-cell goal and failed the listed goals of cell area
(16,805 um2) and standard-cell power. The bench figures that the goals
check also reads were not measured by this partial run.

Sign-off of trial final1
------------------------

``make signoff SIGNOFF_STEPS="layout sign-off xcheck scan-shift
check-floorplan own-checks" SIGNOFF_JOBS=6`` started from a clean checkout
of 6e54e9d (final1's flow), to see sign-off's view of a layout under both
goals. Its layout step rebuilt final1's ``final.def`` (sha256
306bb3e2eb5e...) in 719 s. It ended ``SIGNOFF FAIL thrymr_mxd (not
signed off): 25 passed; failed: electrical, record; open: goals`` (electrical
7 of 13 items, goals 7 of 8 with standard-cell power open), and its own
checks passed. The electrical failures were not read further before this
record was written. This flow was not kept (section B0 on the trial
layouts).

What was not mended
-------------------

The bank write-data nets are still driven from ``OAI22x1``, which repair
can only buffer. Barring the cell in synthesis cost more than it saved
(``runs/port_faults.rst``, section Causes of the growth), and against the
layout before the mends the slew buffers behind those drivers still carry
about 65 um2 more. The tree builder's deeper clock tree was left as built;
trial c1, with smaller buffers allowed in the tree, missed hold by 12.2 ps.
The present flow meets the placed-cell goal and misses the cell-area goal
by about 105 um2 on trial vA; both levels' whole sign-offs have not run on
it.
