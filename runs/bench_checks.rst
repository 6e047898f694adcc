Bench checks on bad inputs, the last survivors and CTRL writes near a reset
===========================================================================

Four bench checks had never been seen to fail. They are the same-cycle
allocate, the cut-STORE reload, ENABLE against ``disp_ready`` (with its
sibling, "disp_ready high with CTRL.ENABLE at 0") and the held-B-row bound.
Each now fails on a bad input, a unified diff in
``tests/cases/bench_*.patch``. ``make bench-bad`` runs
``scripts/bench_bad.py``, which copies ``rtl/`` and ``tb/`` to
``build/bench_bad/NAME`` for each case, applies the diff with ``patch
--fuzz=0`` and runs the one bench run named in ``tests/cases/bench_bad.json``
with the simulator script in ``tools/``. The simulator, its thread count and
the models of the clock gate cell and the macros are set at the end of
``tools/sim.mk``.

A case passes only when its run fails with the expected ``BENCH FAIL``
message inside the expected section. Every run named must first pass on an
unchanged copy. The target stops with exit 2 when a diff does not apply, the
simulator cannot start or a run gives no verdict. The last run ended with
``bench-bad: PASS 7 of 7 bad cases caught in 1 s`` on the RTL of release 1.0. The seven diffs were also
run in Verilator, and each failed with the same message, apart from numbers
that depend on the traffic.

Two of the four checks cannot be the first to fail on any RTL fault, because
an earlier check in the same run always fails first. A LOAD of the held or
replayed line fails the request check (``... while older core store seq ...
is pending``). A stale write after a reset matches no LOAD or STORE. An
operand pair sent early fails the per-pair check (``reads B row 3 ... before
it was written``). The cut-STORE reload data check therefore guards the
bench's L2 model, which must perform or drop every request made before the
reset by the time the block leaves reset (specification, Resets, Engine reset
alone). The held-B-row bound guards the premise of its section, that the
pending core store really holds B row 3. The bad inputs for these two checks
are bench changes.

The first L2 bad input kept performing cut writes without answering them,
each when its answer fell due. It passed the engine_reset run, because the
cut write landed on the line of the core store 20 cycles after the reload had
read it. The section now waits out the longest L2 latency (100 cycles from the
reset) and reads that line again. This line check catches the input. A second
input, which performs the cut writes 12 cycles after the L2 release, is caught
by the original data check.

The forward bound fails every waiting pair that leaves more than 4 cycles
after its completing beat, in every run, while FORWARD_ENABLE is known to be
1 from the beat to the pair. Its bad input is two registers on the forwarded
row in ``rtl/thrymr_mxd.sv``, caught in the workload run.

Four checks guard the port rules that the RTL broke before its mends: the
full-window readies (rules 2 and 3, every run), a STORE behind unanswered
reads (rule 6, own_order), superseded CTRL writes after an engine reset
(engine_reset) and the snapshot age after an AHB reset (ahb_reset). Each
failed on the RTL before its mend, and each has a bad input that puts the
fault back into a copy of the mended RTL: a window room one cycle late, a
7-bit count of unanswered reads, and the handshake as it was before its mend
(for both reset checks). On the mended RTL ``make bench-bad`` ended
``bench-bad: PASS 12 of 12 bad cases caught in 5 s``.

Survivors of the last mutant run (``build/signoff/tb3_mut``)
------------------------------------------------------------

Survivor 8 is not in the request synchronizer of the mode handshake. The
survivor list names the net after ``u_request_sync.reset`` only because Yosys
gave the shared engine reset net that name. The change is the reset input of
the AND gate that drives ``l2_rsp_credit``, at ``rtl/thrymr_mxd.sv:533``. In
the mutated netlist, ``_3505_ = _1767_ & ~on[8]`` feeds ``l2_rsp_credit =
_2494_ && !_3505_``. Under the mutant, ``l2_rsp_credit`` shows the credit
register of the LSU from the moment ``rst_n`` falls until the next rising
``clk`` edge clears that register. The specification asserts ``rst_n``
asynchronously and requires the credit outputs to be low while the engine is
in reset. The bench had always dropped ``rst_n`` at a falling ``clk`` edge and
judged the outputs only after a rising one, so it never saw the difference.

The engine_reset run has a new section, "rst_n asserted between clock edges
while an output is high". It drops ``rst_n`` between edges while one of these
is high: a response credit, both readies, a request, an operand pair, a held
command and an acknowledge. 10 ps later it checks that all seven ready, valid
and credit outputs are low. The section passes on the RTL (30 seeds in the
simulator, and seed 1 in Verilator) and fails on the mutant in
both simulators. The mutants check of CI on commit 8656aa1 (sign-off's
default draw) caught survivor 8.

Survivor 20 sets the store-ageing counter ``st_lost`` to 1 instead of 0 in
reset. It is equivalent under any input. ``st_aged`` is ``st_lost == 4``, so
it is false for both 0 and 1. In the first cycle out of reset ``st_valid`` is
0, because the same reset clears the queue count and the credits that it
depends on. That clears ``st_lost`` on the first edge out of reset.
``st_lost`` reaches nothing but the four grants, and only through
``st_aged`` together with ``st_valid``. A monitor diff runs the counter of the
mutant beside the real one and compares, cycle by cycle, the grants it would
give with the real grants. Across all 12 runs the state differed in the one
cycle after each reset (100 cycles in engine_reset) and the grants never
differed.

Survivor 92 lets ``ld_lost`` keep counting once the load is aged. It is
equivalent under every stimulus the specification allows. The two designs
first differ when an aged load loses again, and only a result write in its
bank pair can beat an aged load. Result rows come one a cycle in row order,
so a pair is hit in two adjacent cycles out of eight. Being aged needs four
losses in a row, so the load must have lost in the three cycles before the
results of the pair to rivals on its bank. These are an aged store,
operand A and operand B, and each is then granted on the bank. Each moves on
by one row a cycle, and operands stay within three rows of the pair pointer,
so none of them is back on the bank within eight cycles. In the cycle after
the second result of the pair the load of the mutant, no longer aged, meets no
rival and is granted in the same cycle as the real one, and both counters
clear. The formal step lets ``arr_res_row`` take any order, so it could not
prove this. No run reached the case, and the monitor counted no loss by an
aged load. The coverage report of the sign-off run below agrees, with the
else branches at ``mxd_bank_arbiter.sv:120`` and ``:125`` uncovered.

``make bench-survivors`` runs both mutants and both monitors over all 12 runs.
Its last run ended with ``PASS 4 of 4 survivors cases survived as expected in
10 s``.

CTRL writes ending near an engine reset
---------------------------------------

The engine_reset run also sweeps a CTRL write across both edges of a long
engine reset. The expected outcomes follow the specification (AHB registers,
CTRL and Engine values, and Resets, Engine reset alone). ``rst_n`` changes
between ``clk`` edges, at a chosen offset from the ``hclk`` edge that ends the
data phase of the write. The offset steps 1.31 ns at the release and 1.57 ns
at the assertion.

* Release side, 24 points from 5.7 ns before ``rst_n`` rises to 24.4 ns
  after it. The write always takes effect. The CTRL read behind it returns the
  written value within 20 hclk of the later of the write and R. After IN_RESET
  clears, CTRL reads the value and ``disp_ready`` follows its ENABLE. Three
  points that write ENABLE 0 end 2 clk + 4 hclk (18.14 ns) or more after the
  rise, so they also arm the 4-clk ENABLE timing check.
* Assertion side, 29 points from 18.9 ns before ``rst_n`` falls to 25.1 ns
  after it. A write whose transfer starts 4 hclk or more after the fall is
  made while IN_RESET reads 1. It must have no wait states, the read behind
  it must return the value, and the value must take effect. Any other write
  may take effect or leave 0x3, and ``disp_ready`` must follow what CTRL
  reads.

The ``rst_n`` edges fell between 0.03 and 1.05 ns into the 1.071 ns ``clk``
period. Every point passed. Every assertion-side point read the written value
after the reset, including the 26 points where 0x3 was also allowed.

Three things are left open by the specification here and are not tested.
They are when ENABLE takes effect for a write ending less than 2 clk + 4 hclk
after the rise, which of the two outcomes a write ending before or just after
the fall gives, and wait states in the first 3 hclk of a reset. They are
listed in ``tb/pending.txt``. The list is not called ``tb/pending``, because
the sign-off reads a file of that name as a second list of open items beside
``signoff/pending`` and stops with ``SIGNOFF ERROR: there are two lists of
open items``.

Survivors 19 and 90 in the array sequencer
------------------------------------------

The sign-off mutation check on the present RTL left two more survivors. Both
are in the array sequencer's early capture of load rows that arrive one or two
rows ahead of their operand's next row.

::

   survivor 19 (all): rtl/mxd_array_seq.sv:402: '~b_ahead[1]' stuck at 0 in '(fwd_back_one == next_b) & ~b_ahead[1]', in the logic of u_array_seq.b_one_ahead
   survivor 90 (control): rtl/mxd_array_seq.sv:700: '~running | cmp_reads_done' stuck at 0 as the condition of 'if (~running | cmp_reads_done) begin', in the logic of u_array_seq.b_skip

Survivor 19 never captures a B row that arrives one row ahead of B's next
row. That row is read from its bank after its write instead, so FORWARD_COUNT
does not count it. The design document (Thrymr-MXD design, Forwarding and the
partner store) states that a load row one or two rows beyond its operand's next
row is captured, and that a row three or more rows ahead is read from its bank.
The forward run has a new section, "B rows answered one to three ahead of B's
next row, FORWARD_COUNT". A COMPUTE reads A from its bank and B from a LOAD
whose row 0 the L2 model holds back. B rows 1, 2 and 3 are then answered one at
a time, and FORWARD_COUNT is read after each. It must rise by 1, 1 and 0. On
the RTL it went from 4564 to 4565, 4566 and 4566. The mutant gives 0 for row 1.

Survivor 90 changes the condition of one flag alone, ``b_skip``, which steps
B's pointer over a row captured ahead. The flag is no longer cleared while
the sequencer is not running or in the cycle in which a COMPUTE's reads are
done; the five other skip and held flags still are. The engine_reset run
has a new section, "engine reset while a B row captured ahead of its next
row is held". It sets up the same COMPUTE, answers B row 1 with row 0 still
held, so that row 1 waits in the partner store to be stepped over, and
resets the engine. It then reloads every tile and runs a COMPUTE on tiles 6
and 7, which must send all 64 operand pairs within 2000 cycles. The pair
checker compares every operand row as usual.

The bad input for this section, ``bench_mutant90.patch``, is broader than
the mutant: it removes the clear of all six flags, so that a held flag is
carried into the next COMPUTE, whose pointer then steps over a row that it
never read. The section catches that input; it does not catch survivor 90,
which the sign-off's mutant check still lists (section Mutants on the
extended bench). Survivor 90 is argued equivalent there.

The mutation check simulates in two states, where these flags start at 0. The
simulator in ``tools/`` has four states. There the broader input's flags take
X at the first clock edge, before the reset has settled the signals they
follow, and nothing clears them again. It therefore fails much earlier, and
not in the new section. The engine_reset run stops at cycle 5777 with
``arr_op_valid did not rise before the planned engine reset``, and the forward
run stops with ``BARRIER#13(seq ffa8) not finished after 20000 cycles``. To run
the new section on it in the four-state simulator,
``bench_mutant90_start.patch`` is applied on top. It clears a flag only
while the flag is unknown, which is how a two-state start leaves it, and keeps
the input otherwise. With it the input passes every earlier section of the
engine_reset run and fails in the new one.

Survivor 19 and the broader input for 90 were also run in Verilator, with the
bench built by ``verilator --binary --timing`` on a copy of ``rtl/`` and
``tb/`` (this is not the sign-off's own build). Survivor 19 failed the
forward run with ``FORWARD_COUNT rose by 0 for B row 1 answered 1 ahead of
B's next row, expected 1``. The broader input failed the engine_reset run in
the new section with ``COMPUTE#509(seq 017c) after the engine reset sent 1
of 64 operand pairs in 2000 cycles``. Survivor 19 passed the engine_reset
run and the broader input passed the forward run there. The unchanged RTL
passed both runs in Verilator.

The new cases were run with ``scripts/bench_bad.py --only`` and then with the
whole ``make bench-bad``, both with 4 simulator threads. The second ended:

::

   bench-bad: [13/15] mutant19: caught (0.4 s): BENCH FAIL forward: FORWARD_COUNT rose by 0 for B row 1 answered 1 ahead of B's next row, expected 1
   bench-bad: [14/15] mutant90: caught (0.2 s): BENCH FAIL engine_reset: arr_op_valid did not rise before the planned engine reset
   bench-bad: [15/15] mutant90_two_state: caught (0.3 s): BENCH FAIL engine_reset: COMPUTE#528(seq 019c) after the engine reset sent 1 of 64 operand pairs in 2000 cycles
   bench-bad: PASS 15 of 15 bad cases caught in 5 s

All 12 runs of the bench then passed on the RTL, one at a time with 4
threads, and ``make bench-survivors`` ended ``PASS 4 of 4 survivors cases
survived as expected in 17 s``. The two changed runs compare as follows in
the four-state simulator (seed 1).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - Cycles before
     - Cycles after
     - Waiting pairs before
     - Waiting pairs after
   * - forward
     - 44,012
     - 44,557
     - 234
     - 236
   * - engine_reset
     - 28,203
     - 29,014
     - 46
     - 46

The worst beat to pair stayed at 3 cycles in both runs.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 17 27 16 40

   * - Check or mutant
     - Bad input
     - Command
     - Outcome
   * - Same-cycle allocate (ordering)
     - ``bench_same_cycle_allocate.patch``, the ingress delivers an allocate
       to the window 8 cycles late, after the check of a LOAD dispatched in
       the same cycle has started
     - ``make bench-bad``
     - Fails in "allocate and dispatch of its LOAD or STORE in one cycle"
       with ``LOAD#11(seq 938c) row 0 to line 1772fc3800 while older core
       store seq 938b is pending``
   * - Cut-STORE reload, line check (engine_reset)
     - ``bench_cut_store_reload.patch``, the L2 model performs cut writes,
       unanswered, when their answers fall due
     - ``make bench-bad``
     - Fails with ``core store's line after a STORE cut by the engine reset:
       line 22480fcc05 holds adaeea70..., expected 05fec15a...`` (passed
       before the line check was added)
   * - Cut-STORE reload, data check (engine_reset)
     - ``bench_cut_store_reload_early.patch``, the L2 model performs cut
       writes 12 cycles after its release
     - ``make bench-bad``
     - Fails with ``LOAD row 5 after the reset missed the core store``
   * - ENABLE against disp_ready (engine_reset)
     - ``bench_enable_ignored.patch``, the ingress ignores CTRL.ENABLE
     - ``make bench-bad``
     - Fails with ``last CTRL write during the engine reset: CTRL reads
       00000002, disp_ready high in 16 of 16 cycles``
   * - disp_ready high with CTRL.ENABLE at 0 (registers)
     - ``bench_enable_late.patch``, ENABLE reaches ``disp_ready`` 10 cycles
       late
     - ``make bench-bad``
     - Fails with ``disp_ready high with CTRL.ENABLE at 0 (written by
       493.190 ns)``
   * - Held-B-row bound (forward)
     - ``bench_held_b_row.patch``, the section pushes its core store after
       the LOAD, so the store is younger and holds nothing
     - ``make bench-bad``
     - Fails in "B row held by a core store, A ready" with ``operand row 3
       sent before its held B row``
   * - Forward bound (workload)
     - ``bench_forward_late.patch``, two registers delay the forwarded row
       on its way from the load-store unit to the array sequencer
     - ``make bench-bad``
     - Fails with ``forward bound: COMPUTE#16(seq 3b01) pair 0 left 5
       cycles after its completing beat at 871, at most 4 allowed``. The
       bench before the change passed the same input with ``125 waiting
       pairs, 125 later than 4 cycles``.
   * - Full-window readies (window)
     - ``bench_window_ready_late.patch``, the window's room reaches
       ``disp_ready`` one cycle late
     - ``make bench-bad``
     - Fails with ``rule 2: disp_ready high with the ordering window full
       (16 of 16 entries)``
   * - STORE behind unanswered reads (own_order)
     - ``bench_reads_pending_wrap.patch``, the count of unanswered reads is
       7 bits wide
     - ``make bench-bad``
     - Fails with ``rule 6: STORE#58(seq d439) row 0 sent while LOAD#56(seq
       d437) has 64 beats unanswered``
   * - Superseded CTRL writes (engine_reset)
     - ``bench_handshake_stale.patch``, the handshake before its mend, whose
       receiver captures a request raised before its reset
     - ``make bench-bad``
     - Fails with ``superseded CTRL write took effect after the engine
       reset, disp_ready low in 27 of 150 cycles from R+2``
   * - Snapshot age after an AHB reset (ahb_reset)
     - ``bench_handshake_stale.patch``
     - ``make bench-bad``
     - Fails with ``hresetn for 30 hclk cycles with 10 LOADs: BEAT_COUNT
       reads 70 12.0 ns after the release, expected 0 before the first
       snapshot or 130 to 192``
   * - Survivor 8 (engine_reset, new section)
     - ``bench_mutant8.patch``, ``l2_rsp_credit`` not gated by the engine
       reset
     - ``make bench-bad``
     - Fails with ``outputs not low right after rst_n fell with
       l2_rsp_credit high: ... l2_rsp_credit 1 ...`` and passes on the RTL
   * - Survivor 20
     - ``bench_mutant20.patch`` and ``bench_monitor20.patch``
     - ``make bench-survivors``
     - Equivalent (argued above). 12 of 12 runs pass on the mutant. The
       monitor shows state differences only after resets and no grant
       difference.
   * - Survivor 92
     - ``bench_mutant92.patch`` and ``bench_monitor92.patch``
     - ``make bench-survivors``
     - Equivalent under legal stimulus (argued above). 12 of 12 runs pass,
       and the case was never reached (0 aged-load losses).
   * - Survivor 19 (forward, new section)
     - ``bench_mutant19.patch``, no capture of a B row one ahead of B's next
       row
     - ``make bench-bad``
     - Fails in "B rows answered one to three ahead of B's next row,
       FORWARD_COUNT" with ``FORWARD_COUNT rose by 0 for B row 1 answered 1
       ahead of B's next row, expected 1`` and passes on the RTL
   * - Skip and held flags never cleared, broader than survivor 90, four
       states (engine_reset)
     - ``bench_mutant90.patch``, all six skip and held flags never cleared
     - ``make bench-bad``
     - Fails before the new section with ``arr_op_valid did not rise before
       the planned engine reset``, because the flags stay X from the first
       clock edge
   * - Skip and held flags never cleared, two-state start (engine_reset,
       new section)
     - ``bench_mutant90.patch`` and ``bench_mutant90_start.patch``
     - ``make bench-bad``
     - Fails in "engine reset while a B row captured ahead of its next row
       is held" with ``COMPUTE#528(seq 019c) after the engine reset sent 1
       of 64 operand pairs in 2000 cycles`` and passes on the RTL
   * - BANK_STALL_COUNT, undriven (conflicts)
     - ``bench_mutant_bank_stall.patch``, the counter's assignment in
       ``rtl/mxd_mode_regs.sv:90`` removed
     - ``make bench-bad``
     - Fails at the first counter read with ``BANK_STALL_COUNT before any
       COMPUTE: register 020 reads unknown bits``, and passes on the RTL
   * - BANK_STALL_COUNT, undriven and read as 0 (conflicts)
     - ``bench_mutant_bank_stall.patch`` and
       ``bench_mutant_bank_stall_start.patch``
     - ``make bench-bad``
     - Fails in "result bursts in eight phases against the next COMPUTE's
       stream" with ``BANK_STALL_COUNT rose by 0 with 2 stream gap cycles``
   * - BANK_STALL_COUNT at 0 before any COMPUTE, at most one a cycle, still
       while idle (conflicts)
     - ``bench_bank_stall_always.patch``, ``bench_bank_stall_carry.patch``
       and ``bench_bank_stall_sticky.patch``
     - ``make bench-bad``
     - Fail with ``reads 656 with only LOADs since the engine reset``,
       ``rose by 196611 ... expected 2 to 1989`` and ``moved from 1830 to
       1998 with the engine idle``
   * - CTRL writes near an engine reset (engine_reset)
     - None, 53 sweep points on the RTL
     - The simulator script in ``tools/`` and the sign-off bench check
     - All pass. The open points are in ``tb/pending.txt``.

The sign-off bench and coverage checks were run on the extended bench with
``signoff run signoff/thrymr_mxd.toml --only bench,coverage --out
build/signoff_bench_h -j 4``:

::

   PASS  bench        16 of 16 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 80 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   figures: bench_tile_load_cycles=67 bench_forward_cycles=3 bench_cycles=12897 bench_pairs_per_cycle_x1000=925
   SIGNOFF PARTIAL thrymr_mxd (not signed off): 2 passed; not run: lock, design, mutants, ...

Coverage stays at 99.8% of lines (1097 of 1099) and 98.9% of branches (455 of
460). The engine_reset run now takes 24,053 cycles (16,729 before), and all
12 runs together take 0.92 s of simulation in Verilator.

Mutants after the change
------------------------

CI's sign-off run on commit 8656aa1 (lock, design, bench, coverage and
mutants) passed the mutants check at 96.7% of all mutants and 95% of the
control mutants, against 93.3% before. Survivor 8 was caught. Survivors 20
and 92 survived, as the arguments above expect, the first equivalent under
any input and the second under legal result bursts. They are left to the
formal step or to a proof of those arguments.

::

   survivor 20 (all): rtl/mxd_bank_arbiter.sv:124: bit 0 of a constant inverted in 'st_lost <= '0;'
   survivor 92 (control): rtl/mxd_bank_arbiter.sv:121: u_bank_arbiter.ld_aged stuck at 0 as the condition of 'ld_lost <= ld_lost + 3'd1;'

Not run
-------

* Gate-level simulation of the extended bench was not run. The new checks
  drop ``rst_n`` between clock edges and judge the outputs 10 ps later, which
  rests only on the combinational reset gating. That gating is expected in
  the netlists but was not checked there.
* The bad inputs run in the simulator script in ``tools/``. It gives the same
  seed different traffic from Verilator (other sequence numbers, for
  example), so a message can differ in its numbers between the two.
* The Verilator runs above used their own build of the bench. The
  sign-off's mutant check on the extended bench is in the next section.
* Survivor 19 meets the forward bound. Before the new section was added,
  the forward run passed on it with a worst of 3 cycles over 247 waiting
  pairs, and the engine_reset run still passes on it. The late pair
  that the early capture exists to avoid, a bank read held back by a result
  burst, has no case that fails on the mutant. The new check rests on
  FORWARD_COUNT alone, and it covers B's side only.
* The new engine_reset section reaches the skip and held flags through an
  engine reset only. No case sets a flag in the cycle in which a COMPUTE's
  reads are done; the argument for survivor 90 below shows that B's flags
  cannot be set then.

Mutants on the extended bench
-----------------------------

``signoff run signoff/thrymr_mxd.toml --only bench,mutants -j 4`` ran on a
clean checkout of commit f48b1a1, which holds both new sections (bench 53
s, mutants 261 s):

::

   PASS  bench        16 of 16 items passed, 53 s
   PASS  mutants      2 of 2 items passed, 261 s
           note: survivor 21 (all): rtl/mxd_bank_arbiter.sv:124: bit 0 of a constant inverted in 'st_lost <= '0;', ...
           note: survivor 90 (control): rtl/mxd_array_seq.sv:700: '~running | cmp_reads_done' stuck at 0 as the condition of 'if (~running | cmp_reads_done) begin', in the logic of u_array_seq.b_skip
           note: survivor 93 (control): rtl/mxd_bank_arbiter.sv:121: u_bank_arbiter.ld_aged stuck at 0 as the condition of 'ld_lost <= ld_lost + 3'd1;', ...
   figures: bench_tile_load_cycles=67 bench_forward_cycles=3 bench_cycles=12934 bench_pairs_per_cycle_x1000=925

The check passed at 96.7% of all mutants and 90.0% of the control mutants.
The forward run caught survivor 19. Survivors 21 and 93 are survivors 20
and 92 above, renumbered by the draw. The engine reset is held for at least
two ``clk`` edges after ``rst_n`` rises (``mxd_reset_sync``); in test mode
it follows ``rst_n`` directly, and the argument below is for the functional
mode.

Survivor 90 is equivalent in the block under the design's resets. This is
argued from the RTL here, not proved. The mutant's ``b_skip`` differs from
the RTL's only after a cycle in which the clear condition holds and
``b_advance & b_one`` is 1, where ``b_one`` needs ``b_held_step`` (a row
held ahead of B's pointer) or a capture that cycle.

* In the cycle in which a COMPUTE's reads are done, pair 63 leaves. Its
  B row was obtained, or stepped over, at least a cycle before, so B's
  pointer stands at 64. No row lies beyond it, so no row is held or
  captured ahead, no read is requested and the pointer does not step:
  ``b_advance`` and ``b_one`` are 0, and the mutant clears ``b_skip`` as
  the RTL does. When A and B name one tile, B's flags are never set.
* Otherwise the condition holds only while the sequencer is not running.
  A COMPUTE that ends has the cycle of its done reads first, whose clear has
  reset ``b_held_step``. Without such an end the sequencer stops running
  only through the engine reset, which clears ``active`` and its registered
  copy together. In the first cycle not running the unchanged clear resets
  ``b_held_step``, and no beat is taken, so ``b_one`` is 0 from the next
  cycle: the mutant's ``b_skip`` can be 1 in the second cycle not running at
  most, and is 0 from the third. In those cycles the pointers are held at 0
  by the same condition, and no read is requested, since ``active`` is
  reset. The sequencer runs again only when the scoreboard offers a
  COMPUTE, which after the engine reset needs an instruction through
  dispatch, the command queue and the scoreboard, far more than two cycles
  after the reset.

No bench section can therefore fail on survivor 90, and none was added for
it. The broader bad input above stays as the check of the new section.

Listed misses
-------------

A bench section that fails on the present RTL, for a fault that is not yet
mended, is kept out of the bench as a diff against ``tb/`` and listed under
``misses`` in ``tests/cases/bench_bad.json``. ``make bench-misses`` runs
each one as ``make bench-bad`` runs a bad input, on a copy of ``rtl/`` and
``tb/`` with the diff applied, and passes only while the run still fails
with the expected message inside its section. Once the RTL is mended, the
target fails, and the section belongs in the bench. No miss is listed now:
the two below were mended in commit 7f9658d and their sections run in the
forward run since 18765a5 (next section). With the list empty, ``make
bench-misses`` fails ("no misses case to run"), and CI does not run it.

The record below is of the runs on the RTL before that mend.

The first listed miss was the forward bound for a row answered beyond the
rows captured ahead (``tb/pending.txt``, ``forward_rows_beyond_lead``). Its
section, "forward bound: B row answered three rows ahead of B's next row,
with and without a result burst", runs a COMPUTE on tiles 0 and 7, both
loading, beside an older COMPUTE whose result burst runs at the same time.
The L2 model answers A rows 0 to 7 and B rows 0 to 4, 6 and 7, and holds B
row 5, so pairs 0 to 4 leave, B's next row stays 5, and B rows 6 and 7 are
captured ahead. B row 8 is answered next, three beyond B's next row, so it
passes to bank 0. B row 5 follows four cycles later, pairs 5 to 7 leave one
a cycle, and A row 8's beat arrives in the cycle of pair 7. B's pointer steps
from row 5 to 8 one row a cycle, so the read of B row 8 is requested only in
that cycle. It loses bank 0 once to result row 32, and pair 8 leaves 6
cycles after A row 8's beat. The same case without the older COMPUTE gives
5 cycles. The result rows that hold back B row 8's bank write by two cycles
do not delay the pair, because the row is written six cycles before its read
can be requested. Probes on copies of the bench that were not kept (row 8
in 12 burst phases, rows 12 and 20, and no older COMPUTE) gave 5 cycles
whenever A row 8 arrived with pair 7, and 6 where a result row took the
bank in the read's cycle.

``make bench-misses`` on commit c394f73 with 4 simulator threads ended:

::

   bench-bad: [1/1] forward_lead: still fails (0.3 s): BENCH FAIL forward: forward bound: COMPUTE#469(seq 0170) pair 8 left 6 cycles after its completing beat at 32217, at most 4 allowed (previous pair at 32217, command at 32186, result burst 1)
   bench-bad: PASS 1 of 1 misses cases still failing as listed in 1 s

The unchanged forward run passed first, with a worst beat to pair of 3
cycles over 236 waiting pairs. With the simulator's option to run on after
a failure, the patched run also failed in the case without the older
COMPUTE (pair 8 left 5 cycles after its beat) and ended with a worst of 6
cycles over 246 waiting pairs. In Verilator, on a build of its own (not the
sign-off's), the patched run failed the same way with other numbers
(``COMPUTE#462(seq 014d) pair 8 left 6 cycles``, 5 cycles without the
burst), and the unchanged bench passed with a worst of 3 cycles.

The target was seen to fail on a bad input, ``bench_miss_no_section.patch``
in place of the section, which leaves the forward run passing:

::

   bench-bad: [1/1] forward_lead_without_section: NO LONGER FAILS, +test=forward passed (0.3 s), ...; move the section into the bench and take the miss off the list
   bench-bad: FAIL 0 of 1 misses cases still failing as listed in 1 s

That run used a cases file outside the repository that names the bad
input in place of the section, with ``scripts/bench_bad.py --misses``.
Seeds other than 1 and the other eleven runs were not run with the section.

A second miss was found with a trial mend of the first one, which let the
pointer step over every row captured ahead in one advance; that trial was
not kept. A row that lay in its bank right behind its operand's next row
was read only once the pointer moved onto it, which, when the next row
arrived on the forward path, was the cycle of its capture (``tb/pending.txt``,
``forward_read_behind_next_row``). Its section, "forward bound: B row in its
bank next to B's next row, result rows in eight phases", answers B row 6
while B's next row is 3, lets B row 5 complete pair 5, puts A row 6's beat
in the cycle of pair 5, and runs an older COMPUTE's result rows in eight
phases against the read of B row 6. It needs the L2 model to answer one
held row on request, which the same diff adds. ``make bench-misses`` with
both sections ended:

::

   bench-bad: [1/2] forward_lead: still fails (0.3 s): BENCH FAIL forward: forward bound: COMPUTE#469(seq 0170) pair 8 left 6 cycles after its completing beat at 32217, at most 4 allowed (previous pair at 32217, command at 32186, result burst 1)
   bench-bad: [2/2] forward_next_row: still fails (0.3 s): BENCH FAIL forward: forward bound: COMPUTE#508(seq 0197) pair 6 left 5 cycles after its completing beat at 34725, at most 4 allowed (previous pair at 34725, command at 34687, result burst 1)
   bench-bad: PASS 2 of 2 misses cases still failing as listed in 1 s

Forward-bound sections in the bench
-----------------------------------

Commit 7f9658d mends both listed misses in the array sequencer (the
pointer steps over every row captured right behind its own row in one step,
and the row behind a pointer row that is not yet in its bank is read ahead),
and 18765a5 moves both sections into the forward run as they were, with
the L2 model's ``answer_row``. On that commit every run of ``design.json``
with the simulator script, 4 threads, seed 1, passed with a worst beat to
pair of 3 cycles (forward: 3 over 319 waiting pairs), and so did random and
stress with seeds 1 to 32. The workload run gave a tile load of 67 cycles,
as before. On a clean checkout of 18765a5 ``make bench-bad`` caught all 15
bad inputs, with the two survivor-90 inputs regenerated against the changed
lines.

``signoff run signoff/thrymr_mxd.toml --only lock,design,bench,coverage,mutants
-j 4`` on a clean checkout of 18765a5 (lock not applicable outside the
project's tree):

::

   PASS  bench        16 of 16 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 386 s
           note: survivor 20 (all): rtl/mxd_bank_arbiter.sv:124: bit 0 of a constant inverted in 'st_lost <= '0;', ...
           note: survivor 22 (all): rtl/mxd_array_seq.sv:609: 'cur_same_copy ? step_a : (b_skip | (grant_b & ~opb_ahead & ~match_b) | (match_b & taken))' stuck at 0 in '~step_b', in the logic of u_array_seq.ahead_b_case
           note: survivor 90 (control): rtl/mxd_array_seq.sv:742: '~running | cmp_reads_done' stuck at 0 as the condition of 'if (~running | cmp_reads_done) begin', in the logic of u_array_seq.b_skip
           note: survivor 93 (control): rtl/mxd_bank_arbiter.sv:121: u_bank_arbiter.ld_aged stuck at 0 as the condition of 'ld_lost <= ld_lost + 3'd1;', ...

The check passed at 93.3% of all mutants (28 of 30 caught, 2 others proved
equivalent) and 90% of the control mutants (18 of 20), against 96.7% and
90.0% on 3e2ef03. Survivors 20 and 93 are the bank arbiter's survivors
argued above, and 90 is the one argued above, on the same line now at 742.

Survivor 22 is new and is not equivalent. It is in the read ahead:
``ahead_b_case`` is formed in each of the 16 cases of the request table
(``{match_a, match_b, grant_a, grant_b}``), and the mutant makes one case
mark B's request as a read ahead whenever B's pointer row is not in its
bank, also when B steps, so the row after the one due is read. The note does
not say which case. Each single-case mutant was run by hand on a copy of the
RTL (copies not kept). On the bench of 18765a5 the mutant of case 4 (B's row
captured, nothing else) fails the workload and forward runs (``COMPUTE#442(seq
0155) reads B row 19 of LOAD#441(seq 0154) before it was written``), and the
other 15 pass every run; random and stress with seeds 1 to 40 passed on
cases 0, 2, 6, 8 and 10. Of the 15, the cases with a B grant and no B
capture cannot differ, since a granted pointer row is in its bank; the cases
with a B grant and a B capture request nothing for B, since the grant must
then be a read ahead; cases 12 and 14 need A and B captured in one cycle,
which needs one tile for both, where B requests nothing. Cases 0, 2, 6, 8
and 10 can differ: a B step whose pointer row is not in its bank (a skip,
or a capture beside an A event) with a read of the row beyond. Traced on
case 2, the misdirected read of B row 7 met A's read of row 7 in the same
bank, lost to it, and the right row was read in the next cycle, so no check
saw it. Two trial sections that left A reading (B rows answered in a
scattered order, and the case below with A in its bank) passed on every
case and were not kept.

Commit e8e79bf adds the section "B row taken one ahead of B's next row in
the cycle of a bank grant, A's later rows held" to the forward run: B rows
3, 4 and 6 lie in their banks, B rows 0 to 2 arrive eight cycles apart, B
row 5 arrives as B row 4 is granted, so B steps over it in the next cycle
and reads B row 6, and A is loaded with its rows from 5, 6 or 7 held, or
that row alone, so that A's read does not take B's bank. On copies with the
mutant in one case, the forward run then fails for cases 0, 2, 4, 6 and 8
(``reads B row 7 ... before it was written``); case 10 (an A capture beside
an A read ahead, in B's skip cycle) still passes, and no section makes that
case. ``tests/cases/bench_mutant22.patch`` puts the mutant in case 0, and
``make bench-bad`` catches it (16 of 16). Every run and random and stress
with seeds 1 to 32 pass on the RTL, worst beat to pair 3 cycles (forward: 3
over 397 waiting pairs, 52,946 cycles).

The same sign-off command on a clean checkout of e8e79bf:

::

   PASS  bench        16 of 16 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 367 s
           note: survivor 20 (all): rtl/mxd_bank_arbiter.sv:124: bit 0 of a constant inverted in 'st_lost <= '0;', ...
           note: survivor 90 (control): rtl/mxd_array_seq.sv:742: '~running | cmp_reads_done' stuck at 0 as the condition of 'if (~running | cmp_reads_done) begin', in the logic of u_array_seq.b_skip
           note: survivor 93 (control): rtl/mxd_bank_arbiter.sv:121: u_bank_arbiter.ld_aged stuck at 0 as the condition of 'ld_lost <= ld_lost + 3'd1;', ...

The forward run caught survivor 22 (96.7% of all mutants, 29 of 30 caught,
2 others proved equivalent; 90% of the control mutants). Three survivors
remain, all argued above.

Case 10 needs B's pointer row out of its bank in B's skip cycle, beside A's
capture and the grant of A's read ahead. In the section of e8e79bf with A
row 5 alone held, that cycle came, but B row 5's bank write fell in the
skip cycle itself, and the row written in a cycle is looked up on its own,
so B's pointer row read as in its bank and the mutant changed nothing. A
copy of the RTL with a display of the request case and of B's pointer row
(probe only, not kept) ran the forward run with that section swept over a
COMPUTE of tile 5 from tiles 0 and 1 issued right before, and B row 2 let
go once 24 to 43 of its result rows had come (gaps 0 and 1, A from row 4
to 7 held, alone or with later rows). Case 10 with B's pointer row out of
its bank came with A row 5 alone held at 26, 34 and 42 result rows and
with A row 4 alone held at 28 and 36, gap 0: the result writes held back
B's bank writes. Commit 6c49a8e adds the section "B row taken one ahead
beside A's capture and A's read ahead, B's bank writes held back by a
result burst" to the forward run: A row 4 or 5 alone held, and 25 to 32
result rows, one turn of the eight banks. On copies with the mutant in one
case, the forward run now fails for cases 0, 2, 4, 6, 8 and 10 (``reads B
row 7 ... before it was written``) and passes for the other ten, which are
argued above not to differ. ``tests/cases/bench_mutant22_case10.patch``
puts the mutant in case 10, and ``make bench-bad`` catches it (17 of 17).
Every run and random and stress with seeds 1 to 32 pass on the RTL, worst
beat to pair 3 cycles (forward: 3 over 481 waiting pairs, 59,471 cycles).
The bench's watchdog rose from 60,000 to 80,000 cycles to leave the
forward run room.

``signoff run signoff/thrymr_mxd.toml --only lock,design,bench,coverage,mutants -j 4``
with its own ``--out``, on a clean checkout of 6c49a8e (354 s):

::

   PASS  bench        16 of 16 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 352 s
           note: survivor 20 (all): rtl/mxd_bank_arbiter.sv:124: bit 0 of a constant inverted in 'st_lost <= '0;', ...
           note: survivor 90 (control): rtl/mxd_array_seq.sv:742: '~running | cmp_reads_done' stuck at 0 as the condition of 'if (~running | cmp_reads_done) begin', in the logic of u_array_seq.b_skip
           note: survivor 93 (control): rtl/mxd_bank_arbiter.sv:121: u_bank_arbiter.ld_aged stuck at 0 as the condition of 'ld_lost <= ld_lost + 3'd1;', ...

Its draw is the same as that of e8e79bf: 29 of 30 caught (96.7%), 2 proved
equivalent, and 18 of 20 control mutants (90%); mutant 22 is caught by the
forward run. The three survivors are those argued above.

BANK_STALL_COUNT against the operand stream
-------------------------------------------

The conflicts run read BANK_STALL_COUNT once, into a two-state variable, and
only printed it. A copy of the RTL without the counter's assignment
(``rtl/mxd_mode_regs.sv:90``) therefore passed every run. Its 24 COMPUTEs at
array latency 1 never met a bank conflict either: the stream had no gap, and
the count stayed at 0.

The run now holds the counter to the specification (AHB registers, and Array
port, Bank conflicts) and to the arbitration order in the design document
(Thrymr-MXD design, Bank arbitration). Each read of the counter waits out the
16-hclk snapshot bound and fails on an unknown bit of ``ahb_hrdata`` before
the value is converted to two states. With every operand row in its bank and
no LOAD or STORE, result writes are the only rivals of operand reads, so each
gap cycle between pairs is a cycle in which a read lost.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point in the conflicts run
     - Bound
   * - After the initial tile loads
     - Reads 0, because no operand row has been read since the engine reset
   * - 12 COMPUTEs alone
     - Rises by at least the stream's gap cycles, and by at most the
       cycles between the two reads plus 16 hclk
   * - New section, "result bursts in eight phases against the next
       COMPUTE's stream"
     - As above, and by at least 1
   * - 100 idle cycles after that section
     - Does not move

The new section runs two COMPUTEs at each array latency from 0 to 7, so the
second stream meets the first's result burst at every bank offset. Result
rows take the banks in turn, one a cycle, and the stream reads two
neighbouring banks a cycle, so some result write must beat a read in one of
the eight phases. On the RTL, latencies 0 and 7 each gave one gap cycle, and
the count rose by 3. Seeds 1 to 32 of the conflicts run gave the same and
passed.

``make bench-bad`` with 4 simulator threads ended:

::

   bench-bad: [18/22] mutant_bank_stall: caught (0.2 s): BENCH FAIL conflicts: BANK_STALL_COUNT before any COMPUTE: register 020 reads unknown bits
   bench-bad: [19/22] mutant_bank_stall_two_state: caught (0.3 s): BENCH FAIL conflicts: result bursts in eight phases: BANK_STALL_COUNT rose by 0 with 2 stream gap cycles in 1928 cycles, expected 2 to 1989
   bench-bad: [20/22] bank_stall_always: caught (0.2 s): BENCH FAIL conflicts: BANK_STALL_COUNT reads 656 with only LOADs since the engine reset, expected 0
   bench-bad: [21/22] bank_stall_carry: caught (0.4 s): BENCH FAIL conflicts: result bursts in eight phases: BANK_STALL_COUNT rose by 196611 with 2 stream gap cycles in 1928 cycles, expected 2 to 1989
   bench-bad: [22/22] bank_stall_sticky: caught (0.4 s): BENCH FAIL conflicts: BANK_STALL_COUNT moved from 1830 to 1998 with the engine idle
   bench-bad: PASS 22 of 22 bad cases caught in 15 s, summary build/bench_bad/summary_bad.txt

The four-state simulator leaves the undriven counter unknown, so the first
read catches it. ``bench_mutant_bank_stall_start.patch`` ties it to 0, as a
two-state simulator reads it, to show the bound of the new section. The
mutant alone, built by ``verilator --binary --timing`` on a copy of ``rtl/``
and ``tb/`` (not the sign-off's build), failed the conflicts run the same way
(``rose by 0 with 2 stream gap cycles in 1927 cycles``). With the simulator
script, the bench before this change passed the conflicts run on the
mutant. ``make bench-survivors`` ended ``PASS 4 of 4 survivors cases survived
as expected in 26 s``, and all 12 runs passed on the RTL, one at a time with
4 threads.

``signoff run signoff/thrymr_mxd.toml --only lock,design,bench -j 4`` with its
own ``--out``, on the testbench of commit dc16e73 (101 s). The lock
item did not compare in that checkout and is left out here:

::

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 99 s
   figures: bench_tile_load_cycles=67 bench_forward_cycles=3 bench_cycles=13039 bench_pairs_per_cycle_x1000=925

Only the conflicts run changed. The figures compare as follows, seed 1. The
Verilator figures before the change come from a build of commit e50050a made
in the same way as the one above, not by the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Simulator script, before
     - Simulator script, after
     - Verilator, before
     - Sign-off, after
   * - bench_cycles (workload)
     - 13,398
     - 13,398
     - 13,039
     - 13,039
   * - conflicts run cycles
     - 3,618
     - 5,833
     - 3,695
     - 5,996
   * - pairs_per_cycle_x1000
     - 925
     - 925
     - 925
     - 925
   * - tile_load_cycles
     - 67
     - 67
     - 67
     - 67
   * - forward_cycles
     - 3
     - 3
     - 3
     - 3

The conflicts run is still the shortest, so bench_min_cycles moves from
3,695 to 5,996. The other runs are unchanged.

Not checked:

* The counter can count too much and still pass, up to one a cycle. A copy
  of the RTL that counts every cycle with an operand read requested, lost or
  not (probe, not kept), read 776 over the 12 COMPUTEs alone with no gap and
  passed. The specification bounds the delay, not the reads that lose
  without delaying the stream (``tb/pending.txt``,
  ``bank_stall_over_count``).
* The count over the COMPUTEs with a LOAD and a STORE alongside is read and
  printed but not bounded, and a COMPUTE whose A and B name one tile is not
  in the new section.
* Only the counter reads check for unknown bits, and every other AHB read
  still converts to two states. A probe that flagged unknown read data in
  all 12 runs found none on the RTL.
* The older per-COMPUTE check in the compute runs allows one gap cycle for
  each result burst, where the specification allows two. The new section
  gave at most one per COMPUTE on the RTL, so it did not trip, and it was
  left as it is.
* Coverage and mutants of the sign-off were not run on this change.
