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
next row is now captured from the forward path instead of passing by.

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

What is open
------------

A load row that arrives three or more rows ahead of its operand's next pair
is still read from its bank after its write. In a probe outside the bench,
with result writes holding back that bank write, such a pair left 5 cycles
after its completing beat. No bench run makes the case, and it is listed in
``tb/pending.txt``. The bench's cases of a row answered ahead of the next
row made no late pair on the RTL before the mends either, so they do not
show that the capture is needed. Case A of the engine reset in reverse order
(0x3 superseded by 0x0) cannot be told apart from the mode 0x3 that the
engine runs with after R, and is listed there too.
