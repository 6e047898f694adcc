Forwarding past a full lead, and the cell-area goal
====================================================

Late pair behind a full lead
----------------------------

Each operand of a COMPUTE may hold three rows ahead of its next pair. A load
row that arrived while its operand already held those three was neither
captured nor kept, and reached its pair only through its bank, after the
load write. The case, with CTRL at 0x3: LOAD tile 2, LOAD tile 1 and a
COMPUTE with A = tile 1 and B = tile 2, back to back; tile 2's rows 0 to 2
and 4 to 63 answered first and row 3 in cycle b; tile 1's rows 0, 1, 2, 4,
6 and 3 from b+2 on. Pairs 0 to 2 left in b+5 to b+7, and pair 3, a waiting
pair completed by A row 3 in b+7, left in b+12, where the Forwarding
section allows b+11. Result rows of an older COMPUTE in the row's bank pair
hold the load write back and make the pair later still.

Commit 33a39be captures the operand's next row past its lead while pairs
stream and the other operand holds no row, up to five rows ahead of the
next pair, as long as four entries were free ahead of the cycle's read
grants. The other operand captures no row ahead meanwhile. The ahead counts
and the entry offsets widened to three bits. Synthesis first put the new
entry count on the capture compares (worst path -135.7 ps with ideal
clocks, against -97.4 ps before); with the count registered and the count,
offset and request updates summed from flops and selected by the late
signals, the worst path came to -89.8 ps.

The bench's forward run gained 38 cases of this kind (d04517a), for tile 2
as A and as B, with the partner's row five to eight cycles after b, with
tile 2's rows 3 and 4 both past the lead, and in 30 cases with result rows
of an older COMPUTE and tile 2's rows 61 to 63 just ahead of b, which hold
the load write of row 3 back. Without those result rows the bench's load
write lands two cycles after its beat, and no case was late on the old RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - Slowed cases with a late pair
     - Worst beat to pair
   * - Before 33a39be
     - 20 of 30 (pair 3 or 4 at +5 to +7)
     - 7 cycles
   * - 33a39be
     - 0 of 30
     - 3 cycles, over 655 waiting pairs of the forward run

``make bench-bad`` holds a copy of the RTL that captures no row past the lead
(case ``full_lead``). It fails the forward run at the first slowed case:

::

   BENCH FAIL forward: forward bound: COMPUTE#686(seq 0249) pair 3 left 7 cycles
   after its completing beat at 50238, at most 4 allowed (previous pair at 50238,
   command at 50143, result burst 1)

Sign-off's function checks (design, bench, coverage, mutants) passed on the
RTL of 33a39be with this bench. The mutants check left survivor 3 in the
sequencer, ``opa_ahead`` stuck at 0 in the offset of an A row read ahead of
A's next row, applied to the copy of that sum for entry 6; the bench had
such reads only for operand B. Commit d3383dd runs the bank-grant cases
for either operand and adds a section in which A row 1 lies in its bank
behind A's held row 0 while five or more B rows are forwarded ahead, so
that the read ahead lands in entry 6. The function checks on that bench
passed with survivor 3 caught, and ``make bench-bad`` holds the mutant
(case ``mutant3``).

Survivors 19, 90 and 93 remain, the mutations argued equivalent in
``runs/bench_checks.rst``. Those arguments were written for the RTL before
33a39be. The capture past the lead requests no bank read, so operand reads
still stay within three rows of the pair pointer, as the argument for the
bank arbiter's survivor uses; this was checked by reading the RTL, not
proved again.

Synthesis warns that the capture offsets ``a_capture_offset`` and its three
companions, three-entry tables read by a two-bit index, can be read past their
end. The index is the pair of one-ahead and two-ahead matches, which cannot
both hold, so the fourth value is never read; the tables were left at three
entries.

Cell area
---------

The trials below ran the layout from a clean checkout with the RTL of
33a39be, each changing one thing, at four to eight threads. Cells and area
count the placed standard cells of ``final.def`` without fillers and taps;
slack and hold are the flow's own.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - Area (um2)
     - Setup SS (ps)
     - Hold FF (ps)
   * - Release run of 4515725 (RTL before 33a39be)
     - 103,421
     - 16,807.5
     - +99.6
     - +2.2
   * - Capture past the lead
     - 105,853
     - 16,959.6
     - +67.3
     - -0.1
   * - and write rows held inverted (711fc16)
     - 104,206
     - 16,802.5
     - +77.5
     - +4.9
   * - and ``BUFx8`` in the tree (e883af7)
     - 102,693
     - 16,607.9
     - +37.1
     - +2.2
   * - write rows inverted, setup slack given to area
     - 105,475
     - 16,732.4
     - +4.6
     - -2.1
   * - the same with ``BUFx8`` in the tree
     - 104,588
     - 16,653.3
     - +18.6
     - +4.4

Write rows. The library's flops have only an inverted output. Synthesis
had put an inverter before each of the 1,024 result and load write-row flops
and mapped the four pairs' write multiplexers to ``OAI22x1``, fed from the
inverted outputs; repair can only buffer that cell. With both rows held
inverted (711fc16) the inverters go and 2,045 of the 2,048 multiplexers map
to ``OA21x2``. The layout's repair still buffers every write-data net on
its way to the banks, so the saving shows as fewer and smaller buffers
rather than as upsized multiplexers.

Clock tree. With ``BUFx12`` alone, the tree's buffers took 384 um2; with
``BUFx8`` allowed (e883af7), the tree builder put it on 1,306 leaves and
kept 104 ``BUFx12`` above them, 307 um2. The layout lost 90 um2 of repair
buffers and 32 um2 of hold cells besides. The clock slew repair after the
tree lists no larger size for ``BUFx8`` (``CLOCK_UPSIZE``), so in each of its
rounds it left one leaf, ``clkbuf_leaf_15_clk``, over its 78 ps target on
the global routes; on the routed layout the clock pins read at most 78.9 ps
at SS with sign-off's parasitics (limit 90).

Setup slack given to area in placement and repair saved less and left
hold at FF negative before the final stage, so it was not kept. A small
change moves the area of one flow by 100 um2 or more; each layout is
repeatable from its inputs (the flow of e883af7 at eight threads gave the
trial's ``final.def``, sha256 eef37656ff33).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` with A0's steps
(layout, sign-off, reset X check, scan shift, floorplan check, own checks)
ran from a clean checkout of commit 9785e42 on the 15-core host. The layout
took 723 s (``final.def`` sha256 eef37656ff33..., the trial's) and A0's
sign-off 7,735 s:

::

   PASS  slack        42 of 42 items passed, 3770 s
   PASS  electrical   13 of 13 items passed, 3766 s
   PASS  ir           2 of 2 items passed, 5668 s
   PASS  clocks       16 of 16 items passed, 7263 s
   FAIL  goals        8 of 10 items passed, 0 s
           fail pending/std_cell_power_mw: nothing fails under the pending row thrymr_mxd:goals:std_cell_power_mw: remove the row
           fail pending/cell_area_um2: nothing fails under the pending row thrymr_mxd:goals:cell_area_um2: remove the row
   SIGNOFF FAIL thrymr_mxd (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both goals were met, and the goals check failed only because they were
still listed. Commit 5441407 took both rows off ``signoff/pending``.
On the same layout and the checkout of 5441407, ``signoff run
signoff/thrymr_mxd.toml --only design,bench,size,placement,power,goals -j 3``
then passed in 652 s:

::

   PASS  power        4 of 4 items passed, 652 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... cell_area_um2=16608 power_mw=192.86 std_cell_power_mw=37.257

A whole A0 sign-off then ran from a checkout of c41dd1d on the same
layout (``signoff run signoff/thrymr_mxd.toml -j 14``, its own output
folder, about 7,800 s):

::

   PASS  ir           2 of 2 items passed, 6935 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS thrymr_mxd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (A0, sign-off)
     - Release run of 4515725
     - Release run of 9785e42
   * - Setup, func SS / shift SS
     - +102.4 / +667.4 ps
     - +60.5 / +646.8 ps
   * - Hold, func FF
     - +5.3 ps
     - +2.1 ps (``u_lsu.g_buffer[3].row_data[76]``)
   * - Worst data slew at SS
     - 110.2 ps
     - 119.5 ps (limit 120)
   * - Port skew, clk at SS
     - 32.6 ps
     - 48.3 ps (limit 53.6)
   * - Static IR drop, VDD / VSS
     - 1.80% / 2.01%
     - 1.80% / 2.01%
   * - Placed cells, cell area
     - 103,421, 16,807.5 um2
     - 102,693, 16,607.9 um2
   * - Power in all, standard cells
     - 194.65 mW, 39.018 mW
     - 192.86 mW, 37.257 mW
   * - Standard cells: sequential, combinational, clock
     - not read
     - 12.18, 19.31, 5.76 mW

The powers rest on the SRAMs' typical-only views and are estimates. The
reset X check, the scan shift, the floorplan check and the own checks
passed. The own checks on sign-off's parasitics read a clk skew of 87.6 ps
at SS with the registers within 51.6 ps of their mean (limit 53.6), the
SRAM clock pins within 53.6 ps of it (limit 60), and clock pin slews up to
78.9 ps at SS and 67.0 ps at FF (limit 90). Hold buffers take 0.94% of the
cell area (1,935 listed, 54 unlisted) and SLVT 7 cells. The mutants check of
this run still left survivor 3, since its bench predates d3383dd.

Hold, setup, the data slew and the port skew all have less room than on
the release run of 4515725. The final stage repaired hold to 5 ps on
OpenROAD's extraction (20 cells, worst -0.38 ps before) and then put two
clock repeaters on the gated clock of ``u_lsu.g_buffer[3]``, whose top net
read 82.6 ps at SS. The repeaters come after the hold repair and delay the
capture clock of that buffer row, which holds the worst hold endpoint at
+2.1 ps. The stage does not repair hold again after them.

B0 on this layout
-----------------

The same checkout then ran ``make b0`` (sign-off's extraction of the A0
layout in 1,798 s, the ECO in 78 s), ``make equiv-b0``, the scan shift of
B0's netlist, and, once A0's sign-off had ended, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` with B0's sign-off and own checks:

::

   before_setup_wns_SS_ps 45.8      before_hold_wns_FF_ps -2.9
   after_setup_wns_SS_ps 37.1       after_hold_wns_FF_ps 3.1
   cells_added 220  cells_resized 117  cells_moved 2  eco_cells_pct 0.329

   PASS  slack        42 of 42 items passed, 2507 s
   PASS  ir           2 of 2 items passed, 6291 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS thrymr_mxd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The ECO took two rounds. Its first round times the A0 layout on sign-off's
extraction with B0's 10 ps of hold uncertainty: -2.9 ps at FF, which is
+2.1 ps at A0's 5 ps, as A0's sign-off read. The equivalence checker found
B0's netlist equal to the RTL, and all 16 chains shifted.

.. list-table::
   :header-rows: 1

   * - Figure (B0, sign-off)
     - Release run of 4515725
     - Release run of 9785e42
   * - Setup, func SS / shift SS
     - +84.5 ps / not read
     - +60.5 / +647.2 ps
   * - Hold, func FF, 10 ps uncertainty
     - +3.9 ps
     - +3.8 ps (``u_crossbar.opa_data[380]``)
   * - Worst data slew at SS
     - 82.4 ps
     - 83.5 ps (limit 90)
   * - Cells changed (sign-off's count)
     - 0.555%
     - 0.335%
   * - Placed cells, cell area
     - 103,808, 16,833.2 um2
     - 102,913, 16,622.7 um2
   * - Power in all
     - 194.67 mW
     - 192.87 mW

B0's own checks on its sign-off's parasitics passed: hold buffers 1.00% of
the cell area (2,071 listed, 54 unlisted), SLVT 7 cells, clock nets up to
81.8 ps at SS, and the macros in A0's places.
