Port faults mended in the RTL
=============================

Four faults broke a rule of the interface or a requirement at the ports with
legal input. Each was mended in the RTL, and each has a bench check that
failed on the RTL before its mend and passes after it. The bench checks are
also shown failing on bad inputs that put each fault back into a copy of the
mended RTL (``runs/bench_checks.rst``).

Causes and mends
----------------

Stale handshake words after a reset. The receiver of ``mxd_handshake`` left
its reset with its acknowledge low, saw a request that the sender had raised
before the reset and captured the word loaded then. For the CTRL crossing
that word was a superseded mode, which the engine applied after R for about
26 cycles before the pending mode arrived. For the snapshot crossing it was a
snapshot taken as ``hresetn`` was asserted, which software could read for
about 8 ``hclk`` after the release. The receiver's reset now holds its
acknowledge high and leaves its request synchronizer alone, so a request
raised before or during the reset is answered without a capture, and a
sender raises a request only while the far acknowledge is low.

``disp_ready`` two cycles late on a full window. The ingress formed it from
the window's registered ``window_full``, which counts an allocate a cycle
after it leaves the ingress register. It now comes from the count of claimed
entries that ``snot_ready`` already used, and falls in the first cycle in
which the window is full.

Rule 6 past 128 unanswered reads. The count of unanswered reads in
``mxd_lsu`` was 7 bits wide and wrapped at 128, so a STORE behind two held
LOADs sent its writes. It is now 10 bits, for the 512 reads that eight LOADs
in flight can leave unanswered. The other counts of outstanding work were
read against their largest legal values and fit.

Late forwarded pairs. A COMPUTE's bank reads started in the cycle after the
hand-over, which was also the first cycle in which its command could be
taken, so a row-0 beat in the command cycle met a partner still four cycles
or more from the partner store. The command is now held until row 0's
partner read is granted. A load row one or two rows ahead of its operand's
next row is now captured from the forward path instead of passing by. Two
later cases made at the ports left a pair 5 or 6 cycles after its beat. In
the first, a row answered three rows beyond its operand's next row, past the
rows captured ahead, was read back from its bank only after the operand's
pointer had stepped over the captured rows one a cycle; the pointer now
steps over its own row and every row captured right behind it in one step,
and the row beyond is requested in that cycle. In the second, a row lying in
its bank right behind its operand's next row was read only once that next
row was captured; while the pointer's own row is not yet in its bank, the
row behind it is now read ahead and stepped over with it (commit 7f9658d).

Bench before and after
----------------------

Runs of the simulator script, seed as in ``design.json``.

.. list-table::
   :header-rows: 1

   * - Check (run)
     - RTL before the mends
     - Mended RTL
   * - Superseded CTRL write after an engine reset (engine_reset)
     - fails, disp_ready low in 27 of 150 cycles from R+2
     - passes, also with seeds 4, 7 and 11
   * - Snapshot age after an AHB reset (ahb_reset)
     - fails, BEAT_COUNT read 70 where 130 to 192 was due
     - passes, also with seeds 4, 7 and 11
   * - disp_ready with the window full (every run)
     - fails in window, ordering, engine_reset and random
     - passes in every run, also at ORDER_DEPTH 48
   * - STORE behind unanswered reads (own_order)
     - fails, a write sent with 64 beats of an older LOAD unanswered
     - passes, also with 448 reads unanswered
   * - Forward bound, every waiting pair (every run)
     - fails in forward, worst 6 cycles
     - passes, worst 3 cycles in every run, and in random and stress with
       seeds 1 to 16
   * - Forward bound, row answered three beyond the next row and row in its
       bank behind the next row (forward, sections added with 18765a5)
     - fails in forward on the RTL of 3e2ef03, 6 and 5 cycles
     - passes on 7f9658d, worst 3 cycles in every run, and in random and
       stress with seeds 1 to 32

The sign-off command's function checks (lock, design, bench, coverage and
mutants) passed on the mended RTL and bench.

Layout
------

The mended RTL was laid out again from synthesis (trial of commit 5715997,
``make gds views``). Synthesis gave 65,367 cells against 65,969 before the
mends, which is within the spread that small RTL edits give. The layout came
out larger than the one before the mends:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the mends (release run of 68dd962)
     - Mended RTL (trial of 5715997)
   * - Placed cells (own count of ``final.def``)
     - 104,336
     - 106,376
   * - Cell area
     - 16,665.1 um2
     - 16,993.8 um2
   * - Listed hold cells (``8_route.hold_cells``)
     - 3,881
     - 5,229
   * - Setup and hold on the flow's extraction
     - +42.7 ps, +8.8 ps
     - +12.5 ps, +9.3 ps
   * - Setup at SS and hold at FF, sign-off's slack check
     - +60.2 ps, +9.4 ps
     - +22.3 ps, +7.9 ps
   * - Worst clock pin at SS, own check on sign-off's parasitics
     - 109.5 ps (before the clock repeaters)
     - 81.9 ps, no repeater needed

The growth is in hold repair. The tree stage took 2,581 hold buffers. On the
global routes, setup repair resized 5,829 cells to take the worst path from
-11.2 to +14.1 ps (an SRAM write-data input), and the hold repair that
follows, at its 5 ps margin, found five endpoints under zero but took 2,741
hold buffers to bring every endpoint to the margin. The placed-cell and
cell-area goals of release 1.1 are therefore missed, and both are listed in
``signoff/pending``. No change of the flow was tried against it.

Sign-off's placement, parasitics, slack and electrical checks passed on the
trial layout (``signoff run --only``, 1,956 s), and the own target checks
passed on sign-off's parasitics. The B0 ECO on it added 140 cells and resized
186 (0.306%), left no slew net over its target and ended at +12.5 ps setup
and +4.3 ps hold with B0's 10 ps of uncertainty on its own extraction.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
e446190 on the 15-core host. The layout came out as the trial's
(``final.def`` sha256 70c369f8aab5...), in 603 s. Its summary:

::

   signoff: layout PASS in 603 s
   signoff: sign-off FAIL in 8082 s
   signoff: xcheck PASS in 1 s
   signoff: scan-shift PASS in 4 s
   signoff: check-floorplan PASS in 3 s
   signoff: own-checks PASS in 65 s
   signoff: b0-layout PASS in 190 s
   signoff: b0-sign-off PASS in 7174 s
   signoff: b0-equiv PASS in 14 s
   signoff: b0-scan-shift PASS in 5 s
   signoff: b0-own-checks PASS in 105 s

A0's sign-off ended:

::

   FAIL  goals        4 of 8 items passed, 0 s
           fail power_mw: 196.06 (at most 195.6)
           fail std_cell_power_mw: 40.323 (at most 37.9) [open: ...]
           fail placed_cells: 1.0638e+05 (at most 1.0435e+05) [open: ...]
           fail cell_area_um2: 16994 (at most 16700) [open: ...]
   SIGNOFF FAIL thrymr_mxd (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other A0 check passed: DRC, LVS, the bench (16 of 16), gate-level
simulation, equivalence, crossings, mutants, slack (42 of 42), electrical
(13 of 13), clocks, IR drop, power, routing and the constraint checks.
Sign-off read setup +22.3 ps at SS (``u_order_window.entry_older[5]``),
+699.2 ps in shift, hold +7.9 ps at FF (``scan_in[15]`` to
``u_ahb_regs.u_snapshot_handshake.receive_data[37]``), port skew 24.6 ps,
worst data pin ``rebuffer34224/A`` at 102.2 ps at SS (of 120), IR drop
2.01%, 106,376 placed cells, 16,993.8 um2 of cells, 46.63% utilization and
196.06 mW, 155.74 mW of it in the SRAMs (an estimate on their typical-only
views). Every bench run's worst beat to pair was 3 cycles. The record check
compared nothing, since ``--record`` wrote the figures to
``runs/signoff.csv``. The longest tool runs were the constraint audits,
1,783 s for func and 1,530 s for shift (from the times of their command
files and logs).

Of the goals of release 1.1, the placed-cell and cell-area goals were
listed in ``signoff/pending``; the total-power goal, missed by 0.46 mW, was
not, so the run ended SIGNOFF FAIL rather than OPEN. It is listed now with
its cause. The own checks passed on sign-off's parasitics: clock pins at
most 81.9 ps at SS and 75.7 ps at FF, SRAM clock pins within 22.9 ps of
the register mean, clock skew 62.8 ps at SS with the registers within 34.2
ps of the mean, hold buffers 2.11% of cell area, SLVT 4 cells.

Standard-cell power by cause (``make power-by-cause`` on this run's
sign-off, beside the release run of 68dd962 before the mends):

.. list-table::
   :header-rows: 1

   * - Cells
     - Before the mends (mW)
     - Mended RTL (mW)
   * - netlist cells (flops, logic, clock gates)
     - 16.195
     - 15.819
   * - repair buffers on the 512-bit rows
     - 13.444
     - 14.721
   * - clock tree buffers
     - 6.853
     - 6.958
   * - repair buffers on the bank selects and row enables
     - 1.206
     - 1.382
   * - port buffers
     - 0.742
     - 0.753
   * - hold buffers
     - 0.257
     - 0.362
   * - other repair buffers (scan included)
     - 0.306
     - 0.282
   * - new cells of no other cause
     - 0.025
     - 0.045
   * - standard cells
     - 39.028
     - 40.323

The 1.295 mW of growth is almost all in the repair buffers on the 512-bit
rows, whose count grew by 878 to 21,455 (``make cell-growth`` on this run's
layout); the listed hold buffers grew by 1,348 but spend 0.105 mW more. The
section Causes of the growth below traces both.

.. image:: layout_routed.png
   :width: 240

The picture shows this run's routed A0 layout (``flow/picture_routed.tcl``
on its ``8_route.def``), with the signal wiring and without the supply
grid.

B0 on this A0 layout (``make b0``, 190 s) took three rounds and added 140
cells and resized 186, with no hold cell, setup +12.5 ps and hold +4.3 ps
on its own extraction. B0's sign-off ended ``SIGNOFF PASS thrymr_mxd_b0:
28 passed``: setup +22.3 ps at SS, hold +2.9 ps at FF with 10 ps of
uncertainty (inside the ECO's 2 ps guard of its own +4.3 ps), worst data
pin 82.5 ps of 90 (``rebuffer50158/A``), 106,516 placed cells and 140
added, 186 resized and 13 moved by legalization (0.318%, at most 3%).
B0 was proved equivalent to the RTL, its chains shifted and its own checks
passed. The whole run took 16,246 s.

The mutant check passed at both levels (93.3% of all mutants, 90.0% of
control mutants) with four survivors. Two are the bank arbiter's, argued
equivalent in ``runs/bench_checks.rst``. Two (19 and 90) sit in the early
capture of ``mxd_array_seq``. Bench sections were added after this run; the
sign-off's mutant check on the extended bench catches 19 and leaves 90,
which is argued equivalent (``runs/bench_checks.rst``, section Mutants on
the extended bench).

Second release run
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran again from a clean checkout of
commit 3e2ef03, which holds the RTL, constraints and flow of e446190 and the
bench with the sections added for survivors 19 and 90. It took 16,403 s. The
layout came out as before (``final.def`` sha256 70c369f8aab5...), and every
figure of ``runs/signoff.csv`` came out the same.

::

   signoff: layout PASS in 522 s
   signoff: sign-off PASS in 7494 s
   signoff: xcheck PASS in 1 s
   signoff: scan-shift PASS in 5 s
   signoff: check-floorplan PASS in 4 s
   signoff: own-checks PASS in 93 s
   signoff: b0-layout PASS in 218 s
   signoff: b0-sign-off PASS in 7928 s
   signoff: b0-equiv PASS in 19 s
   signoff: b0-scan-shift PASS in 5 s
   signoff: b0-own-checks PASS in 113 s

A make step passes when sign-off gives a verdict. A0's was:

::

   OPEN  goals        4 of 8 items passed, 0 s
           fail std_cell_power_mw: 40.323 (at most 37.9) [open: ...]
           fail power_mw: 196.06 (at most 195.6) [open: ...]
           fail placed_cells: 1.0638e+05 (at most 1.0435e+05) [open: ...]
           fail cell_area_um2: 16994 (at most 16700) [open: ...]
   SIGNOFF OPEN thrymr_mxd (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

B0's was ``SIGNOFF PASS thrymr_mxd_b0: 28 passed``. The bench passed 16 of
16 items at both levels and the gate-level simulation 24 of 24, both with
the new sections. The mutant check passed at both levels at 96.7% of all
mutants and 90.0% of the control mutants, with survivors 21, 90 and 93,
all argued equivalent (``runs/bench_checks.rst``). The own checks gave the
figures of the first run.

Causes of the growth
--------------------

The layout of the mended RTL carries 2,040 more placed cells and 328.7 um2
more cell area than the release run of 68dd962 before the mends. That
layout was built again from a clean checkout of 68dd962 (``make final``)
and came out at its recorded 104,336 cells and 16,665.1 um2. ``make
cell-growth`` (with the bus and stage splits) and ``make clock-levels`` were
run on both layouts. The mends leave the crossbar as it was and keep the 31
clock gates (one of them, the forward row's, with a new enable); both causes
below come from synthesis and from the tree builder answering a slightly
different netlist.

Bank write data. The crossbar's write multiplexer, unchanged in the RTL, is
mapped differently. Before the mends 2,015 of the 2,048 nets into the banks'
write-data pins were driven by an ``AO32x1``, which repair upsized to
``AO32x2`` on 1,184 of them. After the mends 1,963 are driven by an
``OAI22x1``, the largest ``OAI22`` in the kit, so repair can only buffer
the 168 um (median half-perimeter, 167 um before) from the spine to the
bank pair. The
placement stage's design repair found 1,796 slew violations against 1,115
(``5_3_place.log``),
and the repair buffers on these nets grew from 8,650 to 9,528, of them the
slew and load buffers from 760 to 1,482. That is the whole growth of the
row repair (+878). The slowest of these nets, to
``g_bank[7].u_tile_bank.u_high.u_ram/wd_in[246]``, was also the one
endpoint that missed setup on the global routes (-11.2 ps).

A trial from commit f48b1a1 with one line added to the synthesis script,
not committed, loaded each bank write-data net with its wire (29 fF, the
median half-perimeter at the kit's signal wire capacitance). It kept
the ``OAI22x1`` drivers, in the SLVT flavour, gave half of them an
``INVx3`` behind, and cost 2,180 more synthesized cells and 2,674 SLVT
cells. It was stopped during global placement. A second trial, from commit
47f607e with ``OAI22x1`` added to the synthesis script's list of barred
cells (not committed), gave 69,881 synthesized cells against 65,933
(14,410 inverters against 10,293) and 111,226 cells at the placement stage
against 109,149 on the release run of 895f4c6, with 1,200 slew violations
found by the placement stage's design repair against 1,765. It was stopped
at the tree stage: the cells it adds in synthesis outweigh the repair
buffers it could save.

A trial of the tree, not committed, ran the tree and routing stages from
the placement database of the release run of 895f4c6 with the sinks
clustered 32 to a buffer in place of 24 (``CTS_CLUSTER_SIZE``). The tree
builder then built the clk tree to 9 levels in place of 11, with 1,518
clock buffers against 1,615, but the setup repair after the tree removed
1,927 buffers, inserted 4,926 and resized 33,216 cells (2 and 15,995 on
the release run), the hold buffers rose from 5,117 to 5,244, and the routed
database held 109,309 cells against 106,450. A shallower tree alone does
not bring the cell count down.

Clock tree. The tree builder, with the same settings, built the clk tree
two levels deeper:

.. list-table::
   :header-rows: 1

   * - Figure (``make clock-levels``, ``make clock-report``)
     - Before the mends
     - Mended RTL
   * - Levels holding the register clock pins
     - 9 and 10 (9,771 and 11,461 pins)
     - 11 and 12 (17,960 and 3,280 pins)
   * - Levels of the 31 clock gates
     - 5 (29) and 6 (2)
     - 6 (10), 7 (17) and 8 (4)
   * - Mean clock latency at SS, at FF
     - 390.8 ps, 236.9 ps
     - 454.8 ps, 278.4 ps
   * - FF early arrival at ``u_array_seq.res_data`` and at
       ``u_crossbar.result_data``
     - 217.2 ps, 210.9 ps
     - 254.4 ps, 265.7 ps
   * - FF early arrival at ``u_lsu.rsp_data``
     - 221.9 ps
     - 264.3 ps

The clock gates stand within 28 um of their places before the mends (the
gate list of ``make clock-levels`` on both layouts), so the extra levels
sit above them, in the tree builder's own choice of levels; why it chose
them was not traced. The result row now reaches
``u_crossbar.result_data`` 11.3 ps after it leaves ``u_array_seq.res_data``
on the clock, where before it was captured 6.3 ps earlier, and the L2
response registers are clocked later too. The routing stage's hold repair
took 2,741 hold buffers against 1,566, and 1,216 more end at three
register buses: ``u_crossbar.result_data`` (619 against 0),
``u_lsu.rsp_data`` (578 against 92) and ``u_crossbar.opa_data`` (122
against 11). The tree stage took 2,485 against 2,268.

The setup repair on the global routes, which resized 5,829 cells for the
one write-data endpoint, is not the cause of the hold growth. A trial
reran the routing stage from this run's tree-stage database with that
repair limited to the cells of failing paths (one option added to
``flow/route.tcl`` at commit f48b1a1, not committed). It resized 2 cells
and left setup at +18.9 ps, and the hold repair still took 2,752 hold
buffers.

No change of synthesis or of the tree was carried into the flow: each
would need a new layout and both sign-offs, and the standard-cell power
goal, missed by 1.1 mW before the mends too (39.028 mW), would stay
missed.

Third release run
-----------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
18765a5, which holds the forward-bound mend of 7f9658d and the bench with
both forward-bound sections, but not the section for survivor 22 (e8e79bf).
Layout stages at eight threads, sign-off at ``-j 4``:

::

   signoff: layout PASS in 699 s
   signoff: sign-off FAIL in 8627 s
   signoff: xcheck PASS in 1 s
   signoff: scan-shift PASS in 4 s
   signoff: check-floorplan PASS in 5 s
   signoff: own-checks PASS in 86 s
   signoff: b0-layout PASS in 205 s

A0's verdict was SIGNOFF FAIL, on its goals alone:

::

   FAIL  goals        5 of 9 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row thrymr_mxd:goals:power_mw: remove the row
           fail std_cell_power_mw: 39.353 (at most 37.9) [open: ...]
           fail placed_cells: 1.0643e+05 (at most 1.0435e+05) [open: ...]
           fail cell_area_um2: 17001 (at most 16700) [open: ...]
   SIGNOFF FAIL thrymr_mxd (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The total-power goal is met on this layout (195.03 mW against at most
195.6), so its pending row had to go; ``signoff/pending`` no longer holds
it, and the other three rows give this run's figures. ``signoff run
signoff/thrymr_mxd.toml --only size,placement,power,bench,goals -j 4`` with
its own ``--out``, on the same build with the corrected list (commit
e9efd10), measured the same figures (total power 195.03 mW) and gave:

::

   OPEN  goals        5 of 8 items passed, 0 s
           fail std_cell_power_mw: 39.353 (at most 37.9) [open: ...]
           fail placed_cells: 1.0643e+05 (at most 1.0435e+05) [open: ...]
           fail cell_area_um2: 17001 (at most 16700) [open: ...]
   SIGNOFF PARTIAL thrymr_mxd (not signed off): 4 passed; open: goals; not run: ...

No whole A0 sign-off has run with the corrected list. Every other check of
the release run passed:

.. list-table::
   :header-rows: 1

   * - Figure (A0)
     - 3e2ef03 (before the mend)
     - 18765a5
   * - Setup at SS, func
     - +22.3 ps
     - +35.3 ps (``u_lsu.op_seq[1]`` to ``u_order_window.entry_older[14]``)
   * - Hold at FF
     - +7.9 ps
     - +9.0 ps
   * - Worst data slew at SS
     - 102.2 ps
     - 107.3 ps (at most 120)
   * - Port skew
     - 24.6 ps
     - 26.3 ps
   * - IR drop, VDD and VSS
     - 1.80%, 2.01%
     - 1.80%, 2.01%
   * - Total power (SRAMs' share an estimate)
     - 196.06 mW
     - 195.03 mW, 155.68 mW of it in the macros
   * - Standard-cell power
     - 40.323 mW
     - 39.353 mW
   * - Cells after synthesis, placed cells
     - 65,349, 106,376
     - 65,915, 106,432
   * - Standard-cell area
     - 16,993.8 um2
     - 17,000.8 um2
   * - DRC, LVS, router
     - clean, clean, 0 violations
     - clean, clean, 0 violations
   * - Bench, gate-level simulation
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - Mutants, all and control
     - 96.7%, 90.0%
     - 93.3%, 90.0% (survivors 20, 22, 90 and 93)

The own checks passed: 10 SLVT cells (0.01%), hold buffers 2.04% of cell
area (5,117 listed and 70 unlisted), clock nets' worst slew 76.2 ps at SS
and 66.2 ps at FF, SRAM clock pins within 20.9 ps (SS) and 14.5 ps (FF) of
the register mean. The flow's own figures for the same layout were setup
+26.5 ps at SS and hold +9.5 ps at FF. Standard-cell power fell by 0.97 mW
with 56 more placed cells; where it fell was not traced. Survivor 22 in this
run is the one that the section of e8e79bf catches (``runs/bench_checks.rst``).
The routed layout picture of this run is ``runs/layout_routed.png``.

B0, the ECO on this A0 layout, was built in 205 s: 167 cells added, 196
resized, 0 moved (0.341%), and on sign-off's parasitics the ECO's last round
read setup +26.5 ps at SS, hold +4.5 ps at FF with 10 ps of uncertainty and
no net over its slew target. Of the checks that B0's sign-off finished,
one failed:

::

   FAIL  electrical   11 of 13 items passed, 3770 s
           fail slew/func/SS: 3 pins over; worst _068637_/B1 0.1083 ns (at most 0.09), _068538_/A 0.1082 ns (at most 0.09)
           fail slew/shift/SS: 3 pins over; worst _068637_/B1 0.1083 ns (at most 0.09), _068538_/A 0.1082 ns (at most 0.09)

Both pins hang on ``test_mode_buffered45609``, which the port buffer
``test_mode_port45609`` (BUFx2) at (26.3, 431.7) um drives to loads near
(62.5, 355.9) um. On A0 the same pin read 107.3 ps against A0's 120 ps. The
constraints hold ``test_mode`` constant in both modes (case analysis), and
neither the flow's repair nor the ECO's slew report checked slew on the
net, while sign-off's electrical check judges it (next section). This B0
sign-off was stopped before it ended, and gave no verdict. On the A0 layout
of 3e2ef03 the same net stayed under 90 ps (B0 worst 82.5 ps). The other
checks that had ended passed, among them equivalence to the RTL, bench 16
of 16, gate-level simulation 24 of 24, DRC, LVS and slack (42 of 42).

B0 slew on the test_mode net
----------------------------

The B0 layout of the third release run, loaded in the layout tool's timer
with the B0 layout constraints and the ECO's own extraction
(``final.spef``), gave no slew violator at SS. With the case analysis on
``test_mode`` lifted (``unset_case_analysis``), the same session gave three,
the pins that sign-off's electrical check named:

::

   Pin                                    Limit    Slew   Slack
   _068637_/B1                            90.00  104.24  -14.24 (VIOLATED)
   _068538_/A                             90.00  104.22  -14.22 (VIOLATED)
   test_mode_port45609/Y                  90.00   98.11   -8.11 (VIOLATED)

The timer checks no slew on a net held constant, so neither
``repair_design`` nor the ECO's slew count saw the net. The ECO now lifts
the case analysis of the ports listed in ``ECO_CASE_PORTS``
(``eco/config.tcl``) around both, and sets it again after them. Run alone
(``eco/b0_eco.tcl`` at eight threads, outside make) on the same A0 layout
and sign-off's parasitics, it counted 21 slew nets before repair (20
before the change), and ``load_slew62970`` (BUFx2) now drives the two
loads, at 56.9 ps with the case lifted. It added 168 cells, resized 196
and moved none (0.34%), and its last round read setup +26.5 ps at SS, hold
+4.5 ps at FF and no slew net. The A0 flow's repair is unchanged, so on A0
the net stays at about 107 ps, within A0's 120 ps.

Fourth release run
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran from a clean
checkout of commit 895f4c6, which holds the B0 ECO's lifted case analysis
(previous section) and the bench of e8e79bf, but not the section of
6c49a8e for request case 10 of survivor 22. Layout stages at eight threads,
sign-off at ``-j 6``:

::

   signoff: layout PASS in 666 s
   signoff: sign-off PASS in 7645 s
   signoff: xcheck PASS in 1 s
   signoff: scan-shift PASS in 5 s
   signoff: check-floorplan PASS in 3 s
   signoff: own-checks PASS in 80 s
   signoff: b0-layout PASS in 211 s
   signoff: b0-sign-off PASS in 8799 s
   signoff: b0-equiv PASS in 21 s
   signoff: b0-scan-shift PASS in 7 s
   signoff: b0-own-checks PASS in 109 s
   make exit 0 after 17547 s

The make step prints PASS for any verdict but FAIL; sign-off's own verdicts
were:

::

   OPEN  goals        5 of 8 items passed, 0 s
           fail std_cell_power_mw: 39.353 (at most 37.9) [open: ...]
           fail placed_cells: 1.0643e+05 (at most 1.0435e+05) [open: ...]
           fail cell_area_um2: 17001 (at most 16700) [open: ...]
   SIGNOFF OPEN thrymr_mxd (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  electrical   13 of 13 items passed, 2430 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS thrymr_mxd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The A0 layout is the one of the third release run: its ``final.def`` has
the same sha256 (cc27c7d39380...), and every A0 figure of that run came
out again (setup +35.3 ps at SS, hold +9.0 ps at FF, 106,432 placed cells,
17,000.8 um2, total power 195.03 mW, standard cells 39.353 mW, the same own
checks). With the corrected pending list A0 is OPEN: the three missed goals
are listed in ``signoff/pending``, and every other check passed. The
mutant check caught survivor 22 through the section of e8e79bf (survivors
20, 90 and 93 remain, 96.7% and 90%).

B0 was built in 211 s: 168 cells added, 196 resized, 0 moved (0.341%), the
ECO's ``final.def`` the same (sha256 29a757e9e614...) as that of the ECO
run alone in the previous section. On sign-off's parasitics the ECO read
21 slew nets before repair and none after two rounds, setup +26.5 ps at SS
and hold +4.5 ps at FF with 10 ps of uncertainty.

B0 is SIGNOFF PASS, every check passing: setup +35.3 ps at SS, hold +4.0
ps at FF with 10 ps of uncertainty, worst data slew 82.6 ps at SS
(``rebuffer41111/A``, limit 90 ps), port skew 26.5 ps, IR drop 2.01%, DRC
and LVS clean, total power 195.04 mW (estimate), 106,600 placed cells and
17,009.1 um2, and 0.349% of cells changed by sign-off's count (0.341% by
the ECO's). ``make equiv-b0`` proved the B0 netlist equal to the RTL, its
chains shifted, and its own checks passed: 10 SLVT cells, hold buffers
2.04% of cell area, clock nets' worst slew 76.1 ps at SS and 66.2 ps at
FF, SRAM clock pins within 21.0 ps (SS) and 15.0 ps (FF) of the register
mean, every macro in A0's place.

What is open
------------

No forward-bound case is open: the two cases that were listed in
``tb/pending.txt`` as misses run in the forward run and pass. The bench's
cases of a row answered ahead of the next row made no late pair on the RTL
before the mends either, so they do not show that the capture is needed.
Case A of the engine reset in reverse order (0x3 superseded by 0x0) cannot
be told apart from the mode 0x3 that the engine runs with after R, and is
listed there too.
