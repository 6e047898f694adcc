A0 sign-off
===========

First whole run
---------------

``make signoff`` rebuilt the layout from a clean checkout of commit 99b3200
(synthesis to GDS and timing views in 247 s at eight threads) and ran ``signoff run signoff/thrymr_mxd.toml -j 4``, which took
111 minutes. Both modes were timed at SS, TT and FF with extracted
parasitics. Paths through the SRAMs rest on their typical-only views, so
those slacks are estimates.

::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  gatesim      0 of 24 items passed
   FAIL  structure    3 of 6 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  electrical   12 of 13 items passed
   FAIL  clocks       13 of 16 items passed
   FAIL  ir           0 of 2 items passed
   SIGNOFF FAIL thrymr_mxd (not signed off): 22 passed; failed: gatesim,
   structure, crossings, ir, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - +67.9 / +221.9 / +284.6 ps
   * - Hold slack, func FF / TT / SS
     - +3.0 / +7.4 / +16.2 ps
   * - Setup slack, shift SS
     - +776 ps
   * - Port skew, clk
     - 92.0 ps (limit 53.6)
   * - Clock latency, clk SS
     - 389 ps
   * - Static IR drop
     - 5.85% (41.0 mV; limit 2.5%)
   * - Power, workload at 1.071 ns
     - 195.7 mW (macros 155.7 mW, estimate)
   * - Router violations, DRC beyond a stock block's
     - 0, 0 (141,240 markers of stock classes)
   * - Die, utilization of the routed layout
     - 217.08 x 434.16 um, 47.2%
   * - Placed cells, synthesized cells
     - 114,753, 65,779

Causes and fixes
----------------

Gate-level simulation failed every run at time zero. The bench's first
assignment of the AHB clock made a falling edge before any rising one, and
the bench then judged the slave's outputs before its synchronous reset had
acted on a netlist that starts from random state. The bench now judges them
only after a rising edge in reset (commit 474e7d2).

The structure check found each ``scan_out`` net with two drivers: stitching
moved the port onto the chain's last flop and left the port buffer from
synthesis driving the old net under the port's name. The chain now feeds
that buffer (commit 73a22ad). The same check listed ``ahb_hresp`` as a
constant output and 36 unread AHB and tag inputs, which are now listed with
their reasons.

The crossing check found 1,778 crossings with no entry. They are now listed:
the reset synchronizer, the handshakes' request, acknowledge and fresh
flag, the handshake words qualified by them, and the reset's remaining
structural paths through the test-mode bypass (commit e370d19).

The electrical check found 193 ports meeting logic with no buffer between.
Placement now buffers every port (commit 7942858).

The clock check found two port registers of the array result row
(``u_array_seq.res_row[0]`` and one more) 92 ps after the mean arrival at
SS, on a gated branch deeper than the others. This is still open.

Static IR drop read 5.85%, worst at the two register files' supply pins and
at the east bank column. The flow's own analysis found the drop in the
strap metal, not the vias, and a denser M8 and a grid over the register
files brought it to 2.00% by that analysis (commit 6a074d0). A sign-off run
of the power, ir and routing checks on the layout of commit 929a327, rebuilt
from a clean checkout with that grid, then read 1.80% on VDD and 2.01% on
VSS, and the router left no violation::

   PASS  power        4 of 4 items passed
   Percentage drop  : 1.80 %   (VDD)
   Percentage drop  : 2.01 %   (VSS)

DRC and the rest of sign-off have not run on that grid.

The record check failed because ``runs/signoff.csv`` did not exist yet.

Second whole run
----------------

``make signoff SIGNOFF_FLAGS=--record`` ran again from a clean checkout of
commit 7942858, with the fixes above for the bench, the scan-out drivers,
the structure and crossing lists and the port buffers, but with the first
grid. These checks had finished when this record was written::

   PASS  structure    7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad
           between: arr_res_valid
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   FAIL  ir           0 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (99b3200)
     - Second run (7942858)
   * - Setup slack, func SS
     - +67.9 ps
     - +77.7 ps
   * - Hold slack, func FF
     - +3.0 ps
     - +6.3 ps
   * - Setup slack, shift SS
     - +776 ps
     - +725 ps
   * - Static IR drop, VDD
     - 5.85%
     - 5.69% (same grid)

The port buffer of ``arr_res_valid`` had been taken out by setup repair after
the tree, because that input feeds the result clock gate's enable directly.
Placement now buffers every read input that port buffering leaves out and
keeps all port buffers through later repair (commit 01ffbe2); a layout
rebuilt to the final stage with it has ``arr_res_valid`` driving one buffer.
The port skew of the first run is gone: the clocks check passes on this
layout, where the result-row registers sit on an ungated leaf of the tree. IR drop fails as before on the first
grid (5.69%); the denser grid answers it. The run ended::

   PASS  routing      5 of 5 items passed
   SIGNOFF FAIL thrymr_mxd (not signed off): 26 passed; failed: ir, electrical

``make signoff`` took 108 minutes, 6,481 s of it in sign-off. Of the own
checks that it runs after sign-off, the reset X check, the scan shift through
all 16 chains of the final netlist and the floorplan check passed; the target
checks failed on the macro clock pins (93.3 ps from the register mean at SS
against the flow's own 60 ps bound). ``runs/signoff.csv`` holds this run's
main figures, written by sign-off's ``--record``.

B0 margins
----------

``make b0-margins`` on the routed layout of commit 7942858 counted 10 nets
over 90 ps at SS and 66 endpoints with under 10 ps of hold slack at FF: 76
fixes against 115,123 cells, 0.07%. That is far below 2% of the cells, so
A0's repair margins were left as they are.
