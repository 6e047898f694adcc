Cell growth
===========

Synthesis gives Thrymr-MXD 65,951 standard cells and 18 SRAM macros. The
routed layout of commit 7fafc75 holds 124,480 standard cells once the fillers
are left out, or 114,560 without taps and end caps. This record accounts for
the difference by cause. The figures come from ``make cell-growth`` on that
layout (``FLOW_BUILD`` at its flow folder, ``NETLIST`` at its synthesized
netlist). The same command on the layout of the second whole A0 sign-off run
(commit 7942858, same netlist) is given beside it.

Method
------

``scripts/cell_growth.py`` reads the COMPONENTS, PINS and NETS of the routed
DEF, the synthesized netlist and the hold-buffer list that the clock-tree and
route stages write. A cell whose name is in the netlist is not new. If its
master changed, the area difference goes to the scan swap (``DFFHQN`` to
``SDFH``) or to sizing (same function, other drive or threshold voltage).
Netlist cells that are gone count negative. New cells are sorted by master
and by the names that the flow scripts and the repair tools give them:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Cause
     - Names
     - Inserted by
   * - Taps, end caps
     - ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``
     - power-grid stage
   * - Port buffers
     - ``input*``, ``output*``, ``*_port*``
     - placement stage
   * - Clock tree
     - ``clkbuf_*``
     - clock-tree stage
   * - SRAM clock feeds
     - ``clkbuf_macro_*``, ``clkbuf_macro_*_delay_*``
     - clock-tree stage
   * - Hold buffers
     - the listed names, and ``hold*`` outside the list
     - clock-tree and route stages
   * - Repair buffering
     - ``rebuffer*`` (setup), ``load_slew*`` (slew and load)
     - placement, clock-tree and route stages
   * - Logic rebuilt by repair
     - ``remap*``
     - setup repair
   * - Tie cells
     - ``TIE*`` named after their load
     - slew and load repair

A name that fits none of these stops the script with the cell's name and
master. It also stops when the causes do not add up to the growth in cells or
in area.

Repair buffers are then split by the net of the netlist that they sit on. The
script joins the nets on both sides of every inserted buffer and inverter,
which gives back the synthesized net, and labels it by its ends. The ends of
the 512-bit rows are the row registers (``row_data``, ``rsp_data``,
``store_data``, ``result_data``, ``opa_data``, ``opb_data``, ``load_data``,
``res_data``, ``ch1_*`` and ``ch2_*``), the bank macros' ``wd_in`` and
``rd_out`` pins and the 512-bit ports. The ends of the bank selects are the
arbiter's ``bank_*`` registers, the channel read selects and the bank macros'
``ce_in``, ``we_in`` and ``addr_in`` pins. A net driven by a gate whose input
is a row is a row, and a net of which at least half the loads are gates that
drive rows is a select or enable of the rows. Nets whose ends are only
``scan_en``, ``scan_in`` and SE or SI pins are scan. The script also counts
where each repair buffer lies (spine, channels, the rest of the macro field,
control band), as described in the *Floorplan* guide, section Macro field.
Areas are the cells' LEF sizes.

Results
-------

::

   cell_growth: synthesized standard cells 65951, 11259.3 um2 (18 macros left out)
   cell_growth: routed standard cells 124480, 17879.9 um2 (1554016 fillers and 18 macros left out)
   cell_growth: routed standard cells without taps and end caps 114560, 17590.6 um2

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 14 18

   * - Cause (commit 7fafc75)
     - Cells
     - Share
     - Area (um2)
     - Cells at 7942858
   * - Tap cells
     - 3,440
     - 5.9%
     - 100.3
     - 3,440
   * - End caps
     - 6,480
     - 11.1%
     - 189.0
     - 6,480
   * - Port buffers
     - 2,542
     - 4.3%
     - 222.4
     - 2,542
   * - Scan flops swapped in (not new)
     - 0
     - 0
     - 1,706.7
     - 0
   * - Scan enable and scan-in buffering
     - 2,142
     - 3.7%
     - 283.4
     - 2,625
   * - Clock tree buffers
     - 1,589
     - 2.7%
     - 370.7
     - 1,628
   * - SRAM clock feed buffers and delay cells
     - 38
     - 0.1%
     - 6.0
     - 39
   * - Hold buffers, listed
     - 10,679
     - 18.2%
     - 848.6
     - 11,061
   * - Hold buffers inside setup repair, not listed
     - 161
     - 0.3%
     - 12.8
     - 269
   * - Repair buffering, 512-bit rows
     - 23,828
     - 40.7%
     - 2,072.2
     - 23,386
   * - Repair buffering, bank selects and row enables
     - 5,738
     - 9.8%
     - 576.0
     - 5,822
   * - Repair buffering, rest
     - 3,667
     - 6.3%
     - 298.7
     - 3,623
   * - Logic rebuilt by repair (201 new less 152 removed)
     - 49
     - 0.1%
     - 4.2
     - 21
   * - Synthesis buffers and inverters removed by repair
     - -1,955
     - -3.3%
     - -196.5
     - -1,975
   * - Tie cells split by repair
     - 131
     - 0.2%
     - 5.7
     - 131
   * - Sizing and threshold-voltage changes (41,304 cells, not new)
     - 0
     - 0
     - 120.4
     - 0
   * - Other
     - 0
     - 0
     - 0
     - 0
   * - Growth
     - 58,529
     - 100%
     - 6,620.6
     - 59,092

Repair buffering on the 512-bit rows and their selects is the largest cause,
29,566 cells or 50.5% of the growth and 2,648 um2. Setup repair placed 93% of
the repair buffers in the three repair rows, and slew and load repair the
rest. Of the row buffers,
17,021 lie in the spine and 6,781 in the channels, which is where the rows
cross the floorplan and climb to the banks. The selects and enables are few
nets of high fanout (the arbiter's bank selects, ``u_array_seq.schedule``,
the channel read selects), each buffered across the width of the spine.

Hold buffers come next, with 10,840 cells and 18.5%. Following each listed
hold buffer to the pins it delays, 7,207 end at the SI pin of a scan flop,
2,795 at a register's data input and 553 at SRAM inputs. Two thirds of the
hold repair therefore serves the scan shift paths, which the layout
constraints leave free so that repair sees them.

Taps and end caps make 17.0% of the count but only 289 um2, and the outline
fixes them. The scan swap adds no cell but 1,707 um2, the largest area item
after the repair buffering. Port buffers, the clock tree and the scan enable
tree together are under 11% of the count.

Fixed repeaters on the rows
---------------------------

A planned alternative to repair on the rows is a fixed repeater every so many
microns on each 512-bit row that crosses the floorplan. The script estimates
it from the span of each row net's ends (half-perimeter, ports included) and
the repair buffers on it. A ``BUFx4_ASAP7_75t_R`` at SS reaches 90 ps of
transition at about 23 fF, which is about 120 um of M4 at the kit's wire
estimate of 0.19 fF/um before the loads and the wire's resistance are
counted. 100 um is therefore taken as the slew-limited pitch, and 50 um as a
margin case.

::

   cell_growth: row nets longer than 50 um: 5586, carrying 20029 repair buffers (1795.6 um2); fixed repeaters every 50 um would take 10774
   cell_growth: row nets longer than 100 um: 3327, carrying 14984 repair buffers (1368.1 um2); fixed repeaters every 100 um would take 3764

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pitch
     - Repair buffers on those nets
     - Fixed repeaters
     - Fewer cells
     - Area saved (um2)
   * - 100 um
     - 14,984
     - 3,764
     - about 11,200
     - about 980
   * - 50 um
     - 20,029
     - 10,774
     - about 9,300
     - about 700

The repeaters are counted at the size of a ``BUFx4`` (0.102 um2). By this
estimate the fixed scheme would be smaller, by about 9,000 to 11,000 cells and
700 to 1,000 um2. It is a rough figure. The spans understate routed length
where the rows detour, setup repair would still size and buffer the short row
nets (about 8,800 repair buffers lie on row nets under 100 um), and no timing
was run on such a scheme. It is a candidate for area recovery after release,
and nothing in the flow changes now.

B0 ECO budget
-------------

The routed count without fillers, taps and end caps is sign-off's placed-cell
count. For commit 7942858 the script's 115,123 equals the ``placed_cells``
figure of that sign-off run. This count is the denominator of the B0
stepping's ECO budget, in which at most 3% of the standard cells may be
added, resized or moved. For the layout of commit 7fafc75 the budget is
therefore 3,436 cells.

What was not checked
--------------------

* The split between rows, selects and the rest rests on register names from
  the RTL and on one step of logic either way. Repair buffers on nets further
  from a row register count as the rest, so the row share is a lower bound.
  977 of the rest lie in the spine.
* 161 hold buffers carry the hold repair's names but are not on the list.
  The stage logs report them within the setup repair, and the list records
  only the hold-repair step. The own hold-area check reads the list, so it
  leaves their 12.8 um2 out. Seven listed hold buffers are no longer in the
  layout, which points to removal by later repair.
* Sign-off's placed-cell count for commit 7fafc75 was not yet available when
  this was written, so 114,560 is the script's figure alone.
* The repeater estimate has had no placement, routing or timing.

Baseline of release 1.0.1
-------------------------

``make cell-growth`` on the routed A0 layout of release 1.0.1, which is the
layout of 1.0 (the final run of commit cd4e8bd in ``runs/signoff_time.rst``,
``final.def`` sha256 df2b45875ba1...), printed the table below. It is the
baseline that the area and power recovery of the next release is compared
against. The hold buffers inside setup repair are those that the hold-area
check counts since b9214af.

::

   cell_growth: synthesized standard cells 65951, 11259.3 um2 (18 macros left out)
   cell_growth: routed standard cells 125864, 17868.5 um2 (1555530 fillers and 18 macros left out)
   cell_growth: routed standard cells without taps and end caps 115944, 17579.3 um2

   cause                                                   cells   share  area_um2
   Tap cells                                                3440    5.7%     100.3
   End caps                                                 6480   10.8%     189.0
   Port buffers                                             2542    4.2%     222.4
   Scan flops swapped in (not new)                             0    0.0%    1700.5
   Scan enable and scan-in buffering                        3045    5.1%     319.3
   Clock tree buffers                                       1605    2.7%     382.8
   SRAM clock feed buffers and delay cells                    60    0.1%       8.8
   Hold buffers, listed                                    10817   18.1%     842.6
   Hold buffers inside setup repair, not listed              134    0.2%      10.5
   Repair buffering, 512-bit rows                          24078   40.2%    2021.7
   Repair buffering, bank selects and row enables           5792    9.7%     579.0
   Repair buffering, rest                                   3675    6.1%     298.0
   Logic rebuilt by repair                                    60    0.1%       4.5
   Synthesis buffers and inverters removed by repair       -1946   -3.2%    -196.0
   Tie cells split by repair                                 131    0.2%       5.7
   Sizing and threshold-voltage changes (not new)              0    0.0%     120.2
   Other                                                       0    0.0%       0.0
   Growth                                                  59913  100.0%    6609.3

   fillers (not counted)                                 1555530
   netlist cells resized or given another Vt               41263
   flops swapped to scan flops                             21504
   listed hold buffers missing from the layout                 0

   hold buffers before scan inputs                                  7230
   hold buffers before register inputs                              3209
   hold buffers before SRAM inputs                                   293
   hold buffers before logic                                          40
   hold buffers before logic and register inputs                      20
   hold buffers before logic and scan inputs                          19
   hold buffers before logic and register inputs and scan inputs        6

   repair buffering                                     512-bit rows   bank selects and row enables                           rest
     setup                                                     22133                           5627                           3480
     slew and load                                              1945                            165                            195
     in the spine                                              17119                           5491                            974
     in the channels                                            6931                            297                            600
     in the rest of the macro field                                8                              0                            187
     in the control band                                          20                              4                           1914

   cell_growth: row nets longer than 50 um: 5583, carrying 20266 repair buffers (1744.4 um2); fixed repeaters every 50 um would take 10765
   cell_growth: row nets longer than 100 um: 3321, carrying 15201 repair buffers (1317.6 um2); fixed repeaters every 100 um would take 3757
