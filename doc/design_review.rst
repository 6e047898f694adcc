Thrymr-MXD design review
========================

Before any design work the plan was reviewed by readers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show, each with its
failing case (DR-1 to DR-13). The plan was then fixed. A second review of the
fixed plan found six more cases (SR-1 to SR-6), and the specification was
fixed again. The fixes stand in `the design document <plan.html>`_ and
`the interface document <interface.html>`_.

The last column names the testbench run (``+test=NAME``) or the flow run that
covers each finding, with its result at commit 879a71f or later. "Pending"
means that the run has not landed yet.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - critical
     - The window holds ``ORDER_DEPTH`` pending stores and another allocate
       waits. With one notice link the done notices queue behind that
       allocate, no entry frees, and dispatch stalls for ever. Taking and
       dropping the allocate instead lets a later load pass the store.
     - Done notices have their own link, which is always ready. Only
       allocates wait on ``snot_ready``, and a done follows its accepted
       allocate.
     - ``+test=window`` (all sixteen entries held, more allocates waiting, loads and stores of their lines), passes
   * - DR-2
     - critical
     - An engine reset in mid-traffic empties the window while core stores
       are still pending, so a load after release passes them. Reads
       outstanding at the reset return afterwards with tags that a new load
       of the same tile reuses, and stale rows complete it early.
     - The L2 drops responses to requests made before the reset. The store
       path presents every still-pending allocate again after release,
       before any dispatch entry.
     - ``+test=engine_reset``, passes
   * - DR-3
     - serious
     - With a synchronizer on ``hresetn`` the slave is still in reset when the
       fabric starts its first transfer, so a write in the first cycle is
       lost. ``ahb_hreadyout`` low during reset breaks AHB-Lite.
     - ``hresetn`` is released in step with ``hclk`` and timed as an input.
       ``ahb_hreadyout`` is high during reset.
     - ``+test=ahb_reset`` (CTRL write and read in the first cycle after release), passes
   * - DR-4
     - serious
     - With ENABLE at 0, an engine reset alone turns the engine on while CTRL
       still reads 0. An AHB reset alone makes CTRL read 1, and a
       read-modify-write then turns the engine on. An AHB reset that clears
       the handshake data during a write delivers a third value.
     - One copy of the mode, in the engine. CTRL reads return it, it is sent
       again after an AHB reset, and ``hresetn`` does not clear the
       handshake data.
     - ``+test=engine_reset`` and ``+test=ahb_reset``, pass
   * - DR-5
     - serious
     - Link partners leave reset a cycle or two apart, so the first credits
       reach a side still in reset and are lost. Lost response credits
       stretch a tile load past 70 cycles, and lost request credits add up
       to a hang.
     - Each side sends its first credit no sooner than 4 cycles after its own
       release, and the partners release within 3 cycles of the block.
     - ``+test=credits`` (skewed releases, credits counted, then a full tile load) and ``+test=workload``, pass
   * - DR-6
     - critical
     - STORE of T0 to lines M to M+63, then LOAD of T1 from the same lines.
       The tiles differ, so both issue, and the reads reach the L2 before
       the writes. The reverse order lets a store overtake a load's unsent
       reads.
     - The engine orders its own L2 traffic (rule 6, as reworded for SR-1).
     - ``+test=own_order``, passes
   * - DR-7
     - serious
     - With a single partner register at the east edge, a COMPUTE on a tile
       still loading forwards about one row in five, and with both operands
       loading the second row of a pair leaves in cycle 8, not 4.
     - A partner store of about five rows, filled from bank reads and from
       the forward path. The last row of a pair from the L2 is forwarded.
     - ``+test=forward`` and the ``forward_cycles`` figure of
       ``+test=workload`` (3 cycles), pass. The store holds eight rows as
       built.
   * - DR-8
     - serious
     - Results returned in scattered row order land in an operand bank about
       a quarter of the time, so back-to-back COMPUTEs run at about 0.8 pairs
       a cycle, and load writes lose to both.
     - Results return in row order as one burst. The operand stream slips at
       most two cycles per burst. The response buffer has eight rows.
     - ``+test=conflicts`` (0.925 pairs a cycle), passes
   * - DR-9
     - critical
     - Vertical cut at the lower edge of a 20 um spine: 6,234 wires against
       6,185 usable tracks, because the response buffer and store staging
       sat in a band south of the field.
     - The response buffer and store staging sit on the spine beside the L2
       pins.
     - First global route (runs/congestion.rst): the channels overflowed
       until each bank pair shared one write row and each bank sent one read
       row. Open until detailed routing.
   * - DR-10
     - critical
     - Horizontal cut at the middle of the macro field: 2,560 row wires
       against about 2,410 usable tracks on a 20 um spine and M6 over the
       macros.
     - Spine about 90 um tall, raised to 140 um as built.
     - Global route (runs/spine_height.rst): at 91 um the spine's middle
       overflowed by 12,032 tracks; at 140 um overflow is 1,078. Open until
       detailed routing.
   * - DR-11
     - serious
     - 1,574 east pins and 1,089 L2 pins against 729 pin slots on a 20 um
       spine. The rest would land in front of macros, and the east port
       registers would need 91 to 113% of the spine's end.
     - The 90 um spine holds the row pins at two-track spacing and the port
       registers.
     - Floorplan check script (pin sides and spacing), passes; placed
       density at the spine's ends not measured
   * - DR-12
     - moderate
     - 9,000 um2 of cells and 25,366 um2 of macros in 190 x 380 um is 47.6%,
       not 46%, because the scan swap adds about 1,100 um2 after synthesis.
     - The outline is sized from the area after the scan swap, with taps,
       about 194 x 388 um.
     - Floorplan check script on the placed design: 45.98%, passes
   * - DR-13
     - low
     - The budget after a macro read left out uncertainty and OCV. It is
       about 720 ps, not 780 ps. No path fails.
     - Budget corrected.
     - Placed timing report (WNS +77 ps overall, estimate); macro paths
       reported apart by ``make sram-paths`` on the closing A0 run
       (8656aa1): with each macro's clock offset taken out, setup into the
       SRAMs has 181.9 ps and out of them 203.5 ps at SS, estimates
       (floorplan document, section SRAM clock pins)
   * - SR-1
     - critical
     - A STORE has sent 10 of its 64 writes and all are acknowledged. A
       younger LOAD of the line of row 20 sees no unacknowledged write and
       sends its read ahead of that write. A younger STORE can likewise
       overtake reads that an older LOAD has not sent yet.
     - Rule 6 reworded. All 64 beats of a LOAD or STORE count as outstanding
       from its issue until each is sent and answered.
     - ``+test=own_order`` (a LOAD held mid-way by a core store while a younger STORE to its lines waits), passes
   * - SR-2
     - critical
     - A dispatch entry waits while the cluster presents younger allocates,
       which fill the window. ``disp_ready`` stays low, and the younger
       stores cannot finish before the entry leaves the store buffer, so no
       done notice comes and the link hangs.
     - Second half of rule 1: an allocate is presented only once every older
       dispatch entry is accepted, also in the replay after reset.
     - ``+test=window`` and ``+test=engine_reset``, pass
   * - SR-3
     - critical
     - A core store to line X is pending when a younger engine STORE to X
       issues. Only loads were checked, so the engine write can reach the
       L2 first and the core store's older data is left.
     - The ordering check holds every engine request, read or write, behind
       older pending core stores to its line.
     - ``+test=ordering`` and ``+test=window`` (engine STOREs held behind older core stores), pass
   * - SR-4
     - critical
     - Two STOREs of one tile overlap. Both use tags ``{1, tile, row}``, so
       live tags are reused, and where their lines meet the two writes
       reach the L2 in no defined order.
     - Rule 6 reworded (as for SR-1). The younger STORE's data is left.
     - ``+test=own_order`` (STOREs of two tiles and of one tile three times to the same lines), passes
   * - SR-5
     - serious
     - Right after an AHB reset, or right after a CTRL write, a CTRL read
       returns the slave's old copy. A read-modify-write then undoes the
       engine's mode or the write.
     - The slave inserts wait states on a CTRL read until its copy is
       current.
     - ``+test=ahb_reset`` and ``+test=registers``, pass
   * - SR-6
     - serious
     - A short engine reset ends before the slave has seen the engine's
       snapshot request fall. The engine raises its first request at once.
       The slave sees the request as still high from the last transfer and
       takes no new data, and its acknowledge, still high, completes the
       engine's transfer, so the first snapshot is lost.
     - After its own reset each sender waits for its acknowledge
       synchronizer to refill and for the far acknowledge to be low.
     - ``+test=engine_reset`` (short engine resets across CTRL writes) and ``+test=ahb_reset``, pass

A third review read the requirements and the plan after the changes that
implementation brought (the 140 um spine, shared write rows, one read row per
bank, the eight-row partner store, ``ORDER_DEPTH`` 16, the registered
ordering hold, CTRL writes during an engine reset). It ran no flow and read no
RTL. Its findings are AR-1 to AR-6.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - AR-1
     - serious
     - Software reads IN_RESET as 0, the engine reset starts, and software
       writes CTRL twice. The second write waits for the engine, so a reset
       of 1 us holds the AHB bus for about 250 wait states, and for ever if
       the reset is released from the same fabric.
     - CTRL accesses never wait while IN_RESET reads 1. A write goes to a
       pending mode, the last one wins, and the slave delivers it after the
       reset.
     - ``+test=engine_reset`` (writes during a 500-cycle reset), passes in
       the bench check of the 1.0.1 final run (``runs/signoff_time.rst``)
   * - AR-2
     - serious
     - A second COMPUTE issues while the first streams, and its source rows
       arrive early. Its captures fill the partner store, so a waiting pair
       of the first leaves after 5 to 7 cycles, not 4.
     - A COMPUTE takes forwarded rows only once the older one has at most
       three pairs left. Its earlier rows are read from the banks.
     - ``+test=forward`` (second COMPUTE with early rows), passes in the
       bench check of the 1.0.1 final run (``runs/signoff_time.rst``)
   * - AR-3
     - moderate
     - Every depth from 16 to 48 is over 50,000 cells, so "nearest 50,000"
       always picks 16, which halves the store rate that the notice link
       sustains for a given allocate-to-done latency.
     - None. The plan's rule sets the depth by size, and no figure for the
       cluster's store rate or its L2 visibility latency is given. The
       parameter stays open to 32 or 48 if such a figure asks for it.
     - runs/synthesis.rst
   * - AR-4
     - moderate
     - A CTRL write during the reset takes effect at R+3, but IN_RESET still
       reads 1 until about R+11, so a CTRL read in between returns 0x3.
     - A CTRL read while IN_RESET reads 1 returns the pending mode if a write
       is pending or being delivered.
     - ``+test=engine_reset`` (CTRL reads between writes in the reset),
       passes in the bench check of the 1.0.1 final run
       (``runs/signoff_time.rst``)
   * - AR-5
     - low
     - With shared write rows, a load row beside a result burst slips up to
       three cycles, not one.
     - The plan states three. The response buffer's two spare rows absorb two
       of them, and the beat stream loses a cycle per such burst. The tile
       load figure is measured without bursts.
     - ``+test=conflicts`` and ``+test=workload``, pass
   * - AR-6
     - low
     - The plan still gave a 90 um spine, a 194 x 388 um outline, a write mux
       per bank and a five-row partner store.
     - The plan and the floorplan document were brought up to date.
     - this table's commit

R3-1 to R3-5 are findings on the routed layout and the records of the
second whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R3-1
     - moderate
     - Synthesis gives about 65,900 cells and the routed layout about
       115,000, with no account of the difference, which is also the
       denominator of the B0 cell budget.
     - ``make cell-growth`` sorts every added cell by cause. Repair
       buffering on the 512-bit rows and selects is half the growth. A
       planned repeater scheme is estimated smaller, a candidate for area
       recovery after release.
     - ``runs/cell_growth.rst`` (7fafc75)
   * - R3-2
     - low
     - The run records give slack figures but no path.
     - The closure record carries the worst setup path at SS and hold path
       at FF of each mode, from sign-off's reports, shortened by
       ``scripts/path_excerpts.py``.
     - ``runs/closure_a0.rst``, closing and final runs
   * - R3-3
     - moderate
     - Four bench checks (same-cycle allocate, cut-STORE reload, ENABLE
       against ``disp_ready``, held-B-row bound) were never seen to fail.
     - ``make bench-bad`` applies a bad input to a copy for each and passes
       only on the expected failure.
     - ``make bench-bad`` (7 of 7 caught), in CI
   * - R3-4
     - moderate
     - Three mutants survived: the mode handshake's request-synchronizer
       reset, the arbiter's store-ageing reset constant and ``ld_aged``.
     - The first is the reset input of the gate on the engine's outputs, now
       checked at asynchronous assertion. The other two are argued
       equivalent under legal stimulus in the bench record.
     - ``+test=engine_reset``, ``runs/bench_checks.rst``, and the mutants
       check of the closing and final runs (96.7%)
   * - R3-5
     - low
     - CTRL writes ending within 2 clk + 4 hclk of an engine reset had no
       test.
     - ``+test=engine_reset`` sweeps such writes across both reset edges at
       clk phases from 0.03 to 1.05 ns. Three outcomes the specification
       leaves open are listed in ``tb/pending.txt``.
     - ``+test=engine_reset``, pass

R5-1 to R5-4 are findings on the records of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R5-1
     - moderate
     - Sign-off reads hold on the L2 response inputs worse than the flow's
       timer and the B0 ECO's read it on the same parasitics. The ECO covers
       the gap with a 6 ps guard on every hold path; in B0 of 1.0 it added
       830 hold buffers for two misses.
     - The routing and final stages and the ECO read the constraints before
       their parasitics, so the port budgets' reference register is chosen
       without wires and its clock comes 8.2 ps after the register that
       sign-off counts from. They now read them again after the parasitics
       (30e9f44), and the ECO's guard is derived from sign-off's B0 hold:
       2 ps (207757e).
     - ``runs/hold_correlation.rst`` (cause, ``make hold-reference``, fix
       in release 1.1: A0 hold +7.4 ps at sign-off, flow +8.5 ps);
       ``runs/eco_b0.rst``, section Guard of release 1.1 (B0 hold +2.4 ps,
       ECO 0.084%)
   * - R5-2
     - low
     - The hold-area check left out the hold buffers that setup repair
       inserts, which the stages' hold lists do not name.
     - The check counts them: 10,817 listed and 134 unlisted on the A0
       layout of 1.0 and 1.0.1, 4.85% of cell area against 4.79%.
     - ``make own-checks-bad`` (an unlisted hold buffer fails), in CI
   * - R5-3
     - low
     - DR-13, AR-1, AR-2 and AR-4 still said pending although their runs
       had landed.
     - Each names its covering run and result.
     - this document
   * - R5-4
     - low
     - ``scripts/signoff_input.py`` opened with a long docstring where the
       other scripts open with a short title.
     - Short title; the explanation is a comment below it.
     - commit aa71240

The first review also worked these cases through and found that they close
(hand estimates): the one-cycle ordering check over 32 entries (about 515 ps
at SS with LVT), the bank-select fan-out over 512 bits (about 240 ps), the
west-to-east forward stage (about 240 ps), a tile load with a BARRIER behind it
(acknowledged at about cycle 68), hold at the fast corner with 0 ps minimum
input delay (about 1,700 endpoints, about 2% of cell area), sequence-number
wrap-around, a done notice racing a load check (one extra stall cycle), and
scan gating and chains per domain.
