Head-row reads, rows three ahead and row 0 before the issue
============================================================

Three faults of the array sequencer on legal input, all in
``rtl/mxd_array_seq.sv``, mended in 9a1ef9d. The bench's forward run holds
a section for each (f592b78), written from the inputs that showed them.

Hang with FORWARD_ENABLE cleared
--------------------------------

With CTRL at 0x3, LOAD tile 0, LOAD tile 7 and a COMPUTE with A = tile 0
and B = tile 7 were dispatched back to back and every answer held until
the command was taken in cycle c. Tile 0 came in order in c+4 to c+67,
CTRL was written 0x1, and tile 7's row 1 came in c+116, its row 0 in
c+138. A then held five rows past its lead and B its row 1, read from its
bank ahead of its next row 0, which left two entries free. A read of B's
pointer row was requested only while three entries stayed free, so row 0
was never read, no pair formed and no entry came free.

A read of the head pair's missing row now needs two free entries, its own
and the one kept for a capture, and any other read three when both
operands request. While the operand with the missing row holds both rows
behind it and the other operand its full lead, no capture can come, and
the head row's read may take the last entry, the one kept for a capture.

Pair 4 six cycles after its beat
--------------------------------

LOAD tile 0, LOAD tile 7 and a COMPUTE with A = tile 7 and B = tile 0;
tile 7's rows 0, 2, 3 and 5 early, then rows 6, 4 and 1, and tile 0's row
4 in the cycle of pair 3. A row 4 came while A's next row was 1, three
rows ahead, was not captured, and reached pair 4 only through its bank,
where its write landed six cycles after its beat: pair 4 left six cycles
after B row 4's beat.

The operand whose head row is missing now captures its rows three and four
ahead of its next row from the forward path, while the other operand holds
its head row and none of these rows, two entries are free ahead of the
cycle's grants and none is closed. Two flag bits per operand follow these
rows as the pointer steps and hand them to the one- and two-ahead flags
when they come within two rows. A row further ahead is read from its bank.

Pair 0 five cycles after its beat
---------------------------------

A row 0's beat passed the west register in the cycle before the COMPUTE
issued, so it was not captured, and its write had not landed, so the
command was not held for it. B row 0 came four cycles after the command
and pair 0 left five cycles after it. The command is now held until a
row 0 is captured or granted, or both rows 0 wait in their banks.

Bench
-----

The forward run gained four sections (f592b78), each written from the
inputs above and run for either operand: 18 cases of a row answered three
rows ahead of its operand's missing next row, with an older COMPUTE's result
rows holding its load write back and the partner's row around the previous
pair; 60 cases of a row 0 answered three cycles before to one after the
COMPUTE issues, with its write held back the same way; the forward-off case
in two variants (B's row 1 read ahead, and B's rows 3 and 2 ahead of its
next row), where the L2 holds its answers until the command is taken or,
since the mended sequencer holds the command for a row 0, until tile 0's
requests are sent; and 16 cases in which a source's rows 1 to 3 are taken
ahead of its next row and row 3 lies in its bank when row 0 comes. Without the
result rows the bench's load write lands two cycles after its beat, and
neither bound case is late.

.. list-table::
   :header-rows: 1

   * - RTL
     - Row three ahead
     - Row 0 before the issue
     - Forward-off case
   * - c109010
     - 10 of 18 late (pair 4 at +5 to +7)
     - 2 of 60 late (pair 0 at +5)
     - no pair in 400 cycles after B's row 0
   * - 9a1ef9d
     - 0 of 18 late
     - 0 of 60 late
     - 64 pairs

On 9a1ef9d the forward run passes with the worst waiting pair 3 cycles after
its beat, over 994 waiting pairs. ``make bench-bad`` holds a copy of the RTL
with each mend undone (cases ``far_capture``, ``command_hold`` and
``head_read``), and each fails the forward run in its section:

::

   BENCH FAIL forward: forward bound: COMPUTE#932(seq 033f) pair 4 left 7 cycles
   after its completing beat at 70518, at most 4 allowed
   BENCH FAIL forward: forward bound: COMPUTE#1066(seq 03c5) pair 0 left 5 cycles
   after its completing beat at 79693, at most 4 allowed
   BENCH FAIL forward: COMPUTE#1101(seq 03e8) not finished after 20000 cycles

A first version of the mend let either operand capture rows three to seven
ahead while entries allowed. Those rows took the entries that a capture
past the lead needed, and pair 12 of an older forward-run case left 6
cycles after its beat. With rows three and four alone it hung the forward
run with seed 11, the rows taken ahead filling all eight entries while A's
head row waited in its bank. The rows three and four ahead are therefore
taken only by the operand whose head row is missing, while the other holds
its own rows and none of these, and the head row's read has its priority.
A later version hung in the row-0 cases, where a head row's read took the
last entry but found no entry to write, since the reads took only entries
other than the one kept for a capture; the reads now fall back on that
entry.

Beyond the bench's own runs, the forward, random and stress runs passed
with 163 other seeds on the simulator of ``tools/`` (forward 100 to 140,
random and stress 100 to 160), and all 12 runs of the bench passed.

What the mend does not cover: a row that arrives five or more rows ahead of
its operand's next row, or three or four ahead when it cannot be taken (the
other operand's head row missing too, the other operand holding such rows,
or fewer than two entries free), still reaches its pair through its bank,
and is late if its load write is held back for longer than the pairs
before it take. No case of the bench or of the seeds above made such a pair
late; no directed case looked for one.

Mutants
-------

Sign-off's function checks on 84ae19b left four survivors: 19 and 93 in the
bank arbiter and 91 in the sequencer's clear of its skip flags, which are
the earlier survivors 19, 93 and 90 of ``runs/bench_checks.rst`` under the
draw's new numbers, and 20, the B step's guard against reading a row held
three ahead (``rtl/mxd_array_seq.sv:707``, ``b_held_step & b_held_two``
inverted). Following the mutated net to the request multiplexer of
sign-off's mutated netlist puts survivor 20 in the copy of the request logic
for case 12 alone, in which both forward matches hold. That case cannot
occur: a beat matches both operands only when A and B are one tile, and the
scoreboard's same flag, registered with the sources, then holds B's match
at 0. This was read from the RTL and the netlist, not proved. The
far-row section catches the same mutation applied to every request case
(``make bench-bad`` case ``far_row_read``), whose extra read of the held
row stalls on a result row:

::

   BENCH FAIL forward: far row case: BANK_STALL_COUNT rose by 1 after the step
   onto a row held in the partner store, with no row in a bank to read

Layout
------

The mended RTL laid out with the flow of c109010 came to 104,476 placed
cells and 16,752.2 um2, over both goals (at most 104,350 and 16,700), with
hold -3.9 ps at FF by the flow's own extraction. Almost all of the growth
came at the clock tree stage, whose setup repair found 6,530 endpoints
missing (worst -198.7 ps) against 4,047 on the release layout of 9785e42,
and added 1,933 buffers net against 599. Its worst endpoints were
``scan_out[14]`` and the SE pins of scan flops and clock gates: ``scan_en``
starts at the mean clock arrival, about 470 ps after the edge once the tree
is built, but its bound of one engine period ignored the clock latency at
the flops, which left the ``scan_en`` tree about 540 ps. a9799de counts the
latency at both ends, so the bound is the engine period that its comment
states; sign-off's modes hold ``scan_en`` by case analysis and do not time
it.

The final stage also put its clock repeaters in after its hold repair, so
hold on the branches they delay was never repaired: with three repeaters
the flow read -2.0 ps at FF. 84ae19b adds the repeaters at the end of the
route stage, ahead of OpenROAD's extraction and the final hold repair.

Trial layouts of 9a1ef9d, by ``final.def`` and the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed cells
     - Cell area (um2)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Release layout of 9785e42 (RTL before the mends), rebuilt here
     - 102,693
     - 16,607.9
     - +37.1
     - +2.2
   * - 9a1ef9d, flow of c109010
     - 104,476
     - 16,752.2
     - +36.6
     - -3.9
   * - and the ``scan_en`` bound (a9799de)
     - 102,416
     - 16,663.5
     - +64.3
     - -2.0
   * - and the clock repeaters ahead of the hold repair (84ae19b)
     - 102,431
     - 16,664.3
     - +64.3
     - +4.5

The rebuilt layout of 9785e42 matched the recorded one (``final.def`` sha256
eef37656ff33...).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` with A0's steps
(layout, sign-off, reset X check, scan shift, floorplan check, own checks)
ran from a clean checkout of commit 84ae19b on the 15-core host. The layout
took 711 s (``final.def`` sha256 24832e019e9d..., the last trial's) and A0's
sign-off 9,166 s:

::

   PASS  slack        42 of 42 items passed, 3255 s
   PASS  power        4 of 4 items passed, 8041 s
   PASS  ir           2 of 2 items passed, 8653 s
   PASS  routing      5 of 5 items passed, 9151 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail std_cell_power_mw: 38.124 (at most 37.9)
   SIGNOFF FAIL thrymr_mxd (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed. Of the goals, placed cells (102,431), cell area
(16,664.3 um2) and total power (193.85 mW, the SRAMs' share an estimate)
were met, and standard-cell power missed by 0.224 mW. Setup was +75.9 ps at
SS and hold +5.2 ps at FF, the worst data slew 92.3 ps at SS, port skew
27.3 ps and IR drop 1.80% on VDD and 2.01% on VSS. The reset X check, the
scan shift (16 chains) and the floorplan check passed, and the own checks
on sign-off's parasitics: clock pins at most 86.7 ps at SS and 74.6 ps at
FF, SRAM clock pins within 31.1 ps of the register mean at SS, hold buffers
1.28% of cell area, 8 SLVT cells.

Standard-cell power by cause (``make power-by-cause``), beside the release
layout of 9785e42, whose power sign-off's power check measured again on
this host at 37.257 mW, as recorded:

.. list-table::
   :header-rows: 1

   * - Cells
     - 9785e42 (mW)
     - 84ae19b (mW)
   * - synthesized cells (flops, logic, clock gates)
     - 15.978
     - 15.700
   * - repair buffers on the 512-bit rows
     - 13.118
     - 13.321
   * - clock tree buffers
     - 5.731
     - 5.945
   * - repair buffers on the bank selects and row enables
     - 1.256
     - 1.319
   * - new cells of no other cause (logic that repair rebuilt)
     - 0.242
     - 0.831
   * - port buffers
     - 0.530
     - 0.546
   * - other repair buffers (scan included)
     - 0.283
     - 0.280
   * - hold buffers
     - 0.118
     - 0.182
   * - standard cells
     - 37.257
     - 38.124

The synthesized cells spend less, so the workload's activity did not raise
the power; the growth is in what the layout added, most of it in cells that
setup repair rebuilt. The goal is listed in ``signoff/pending`` with this
cause.

Two trials on the same netlist, each from its own checkout with
``final.def`` measured by sign-off's checks that the goals need (``--only
design,bench,size,placement,power,goals``), looked at the power:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed cells
     - Cell area (um2)
     - Standard cells (mW)
     - Total (mW)
     - Flow setup, hold (ps)
   * - Release layout of 84ae19b
     - 102,431
     - 16,664.3
     - 38.124
     - 193.85
     - +64.3, +4.5
   * - P1: ``repair_timing -recover_power 100`` after the tree's setup
       repair in ``flow/cts.tcl``
     - 102,314
     - 16,630.1
     - 38.073
     - 193.80
     - +9.6, +4.2
   * - P2: ``-skip_pin_swap`` on the setup repairs of ``flow/place.tcl``,
       ``flow/cts.tcl`` and ``flow/route.tcl``, which then rebuild no logic
     - 103,296
     - 16,581.5
     - 37.654
     - 193.38
     - +15.0, +3.7

P1 gave the flow's setup slack away for 0.051 mW. P2 met all four goals on
the goals check. By cause it kept the synthesized cells, which spent
16.604 mW, 0.904 more, rebuilt nothing (0.831 mW less), and its clock tree
spent 5.620 mW, 0.325 less, which is as much a different tree as a cause;
the margin of 0.246 mW under the goal may not hold on another netlist. On
P2's layout sign-off's timing checks alone (``--only
design,parasitics,slack,electrical,corners``, 2,342 s) passed, with setup
+21.6 ps at SS and hold +5.3 ps at FF. P2 was not taken through a whole
sign-off, and the flow of the tree is still that of the release run; its
layout is the candidate for the next release run.

B0 on this A0 layout (``make b0`` from the same checkout: extraction of
the A0 layout 2,320 s, beside A0's sign-off, and the ECO 78 s) took two
rounds and added 225 cells, 149 of them for hold, and resized 98, none
moved (0.315% by the ECO's count). On sign-off's extraction the ECO read
setup +64.2 ps at SS and hold +3.5 ps at FF with B0's 10 ps of
uncertainty, and no net over 90 ps. ``make signoff`` with B0's steps
then ran from the same checkout, its sign-off with ``SIGNOFF_JOBS=8``:

::

   PASS  routing      5 of 5 items passed, 9813 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=16680 power_mw=193.86 setup_slack_ns=0.075805 hold_slack_ns=0.004044 eco_cells_pct=0.31951
   SIGNOFF PASS thrymr_mxd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Hold was +4.0 ps at FF with 10 ps of uncertainty and setup +75.8 ps at SS;
the worst pin of any net read 86.7 ps at SS, an SRAM clock pin (limit 90).
B0 was proved equivalent to the RTL (``make equiv-b0``), its 16 chains
shifted, and its own checks passed on sign-off's parasitics: hold buffers
1.34% of cell area, clock pins at most 86.7 ps at SS and 74.6 ps at FF.
