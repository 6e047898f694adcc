Spine height
============

With the bank write rows shared per pair (commit 8c7cbed), global route
still overflowed by 12,032 tracks, now mostly on the horizontal layers in the
middle of the spine over C1 and C2 (M2 2,300, M4 3,451, M6 4,026). The rows
that cross the middle of the macro field there are the operand rows of ch1
going east, the result row going west, the load row going east to ch2, the
store row going west from ch2 and the forward path, about 3,100 wires before
buffering. A 91 um spine gives them about 2,500 M2, 1,900 M4 and 1,400 M6
tracks, less the global-route adjustment of 25% and the M6 straps. The
placed picture of that run shows the control band, 154 um tall, nearly empty.

The spine was raised to 140 um, which moves macro rows 2 and 3 up and takes
the height from the control band. Nothing else changed. Both runs below are
``make groute`` at eight threads on the same netlist (65,821 cells after
synthesis), slow corner, ideal clocks, global-route parasitics. Slack rests on
the typical-only SRAM views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Spine
     - Placement growth
     - Utilization
     - Placed WNS (ps)
     - Global-route WNS (ps)
     - Overflow
     - Placed cells
   * - 91 um
     - 1.32
     - 45.31%
     - +89.4
     - +0.1
     - 12,032
     - 111,054
   * - 140 um
     - 1.32
     - 45.04%
     - +76.8
     - +51.1
     - 886
     - 109,269
   * - 140 um
     - 1.25
     - 45.98%
     - +77.0
     - +49.2
     - 1,078
     - 109,118

The last row is kept. Its global route reports 0.9% of the die above 100% of
what detailed routing can fill, the tightest spot at (155, 228) um in ch2 at
the top of the spine. The placement growth factor was lowered from 1.32 to
1.25 because the shorter control band needs fewer repair buffers, and
utilization at 1.32 fell to the lower edge of the 46% +/- 1 band.

The plan's spine was about 90 um, sized by the first review's track count
(DR-10). The measured demand is higher, so the design review table records
the change. Detailed routing had not been run on either layout when this was
written.
