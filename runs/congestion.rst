Global-route congestion of the bank datapath
=============================================

All runs are ``make groute`` at ``ORDER_DEPTH`` 16, eight threads, slow
corner, ideal clocks and global-route parasitics. Timing rests on the
typical-only SRAM views, so every slack below is an estimate.

Cause
-----

The first run overflowed by 8,857 tracks, 4,915 of them on M6. The
overflow report was sorted by region and the nets in each overflowing gcell
were traced back through buffers to their drivers. Over C2 at the height of
macro rows 2 and 3, and in ch2 beside them, most nets were the two write
sources (``u_crossbar.result_data`` and ``load_data``) and the read outputs
of the bank macros. Each write source bit went to a write mux beside every
one of the eight banks, so each bit was one tree that spanned both channels
and all four macro rows, and the router closed those trees over C1 and C2 on
M6. The read outputs were not the problem that they seemed: every macro
output bit had three loads (the A, B and store gates), and all three stood
on the spine under C0 or C2, so each channel already carried one wire a bit
of each bank's read row.

A count of the nets that cross the top edge of the spine beside each
channel (pins above and below it, one pin in the channel's columns) gave the
demand at the channel mouths:

.. list-table::
   :header-rows: 1

   * - Mouth
     - Nets, first run
     - Nets, run C
   * - ch1 top
     - 1,908
     - 1,602
   * - ch1 bottom
     - 1,691
     - 1,438
   * - ch2 top
     - 2,250
     - 2,258
   * - ch2 bottom
     - 1,801
     - 1,793

Only 33 nets crossed rows 2 and 3 between the spine and the control band,
so traffic from the band is not a cause. The clock nets (33 of them, the
largest with 4,812 sinks) and the ``scan_en`` tree are real wiring that the
tree and the scan enable will need anyway, and were left as they are.

Fix
---

The two banks of a pair now share one write row, selected at the spine
between the result and the load, and the arbiter lets a load write yield to a
result write anywhere in its pair rather than only in its bank. A load that
runs beside a result burst then slips a cycle or two once and runs clear of
it, as an operand stream already does. Each bank sends one read row with a
registered port tag, and the crossbar gates it onto A, B or store. No stage
moved. Synthesis went from 68,102 to 65,821 cells (slack +45 ps), because 2,048
write muxes went away.

After the change the bench gives ``tile_load_cycles`` 67 and
``forward_cycles`` 3 (it gave 67 and 4 before). Its ``ordering`` test fails
with "STORE#20(seq ff93) sent 27 rows with the store to row 48 pending" both
on the unchanged RTL and on the new one, with the testbench as it stands in
the working tree. That miss is listed and was not looked into here.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
     - WNS / TNS placed (ps)
     - WNS / TNS global route (ps)
     - Utilization
     - Cells placed
   * - A, first run
     - 366
     - 1,151
     - 618
     - 790
     - 4,915
     - 1,017
     - 8,857
     - +64.8 / 0
     - -74.6 / -597.5
     - 45.74%
     - 115,695
   * - B, pair write rows and soft blockages over the channels
     - 2,043
     - 3,613
     - 3,699
     - 2,483
     - 3,958
     - 3,517
     - 19,313
     - +67.6 / 0
     - -38.8 / -95.4
     - 45.71%
     - 116,252
   * - C, pair write rows (kept)
     - 2,300
     - 759
     - 3,451
     - 539
     - 4,026
     - 957
     - 12,032
     - +89.4 / 0
     - +0.1 / 0
     - 45.31%
     - 111,054
   * - D, C with the spine ends held by regions
     - 65,638
     - 65,567
     - 64,972
     - 73,403
     - 97,072
     - 77,382
     - 444,034
     - +79.4 / 0
     - -121.9 / -1,268.8
     - 46.69%
     - 120,304

In run C, ch2 beside rows 2 and 3 fell from 1,963 tracks of vertical
overflow to 567, and M6 over C2 there from 1,944 to 709. The overflow moved
to the horizontal tracks in the middle of the spine (over C1 and C2, 5,713
tracks), where the operand rows, the write sources and the array output
registers run east and west. Run C ends with this line::

   [INFO GRT-9011] Tightest area (151.6, 191.5) (153.9, 193.8) um: 122% of what detailed routing can fill; 6.2% of the die is above 100%.

``make check-floorplan`` passes 25 checks on run C.

What failed or went unchecked
-----------------------------

Soft blockages over the channels (run B) did not keep the write drivers out,
because repair put buffers there, and they pushed the spine's overflow into
the west strip (6,315 tracks of vertical overflow beside rows 2 and 3).
Inclusive regions that held the partner store, the array output registers
and the response buffer at the ends of the spine (run D) made the overflow
fifty times worse, as the fences under the channels had done before. Both
were taken out.

The overflow is not closed. The placed array output registers
(``u_array_seq.arr_opa_data``) and partner store still spread over most of
the spine's length in run A, and this spread is the likely cause of the
horizontal overflow in the middle of the spine. It was not measured in run
C. Why ch2's top mouth kept about 1,050 buffered nets after the change was
not traced. The power straps (M5 every 5.4 um, M6 every 10.8 um, about 7% of
each layer) and the 25% capacity adjustment on every layer were not changed,
because no drop analysis could be run at this stage. The bench was run, but
equivalence was not.
