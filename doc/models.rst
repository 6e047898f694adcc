Protocol models and reference model
===================================

The ordering, credit and reset rules of the store path and the L2 port are
checked with two Murphi models before the LSU, ordering window and scoreboard
RTL is written. A transaction-level Python model of the whole block gives the
testbench its expected results. Both follow the specification
(doc/interface.rst and doc/plan.rst).

Running the models
------------------

You run every model check with::

   model/run_models.sh

It needs Rumur and a C compiler. Each model variant is generated into
``build/model/``, translated with ``rumur --threads 4``, compiled with
``cc -O2 -mcx16`` and run with a limit of 300 s. The script prints one line a
run and ends with ``MODELS PASS`` or ``MODELS FAIL``. A missing tool, a build
error, a time-out or a report without a state count is a failure. You can
change the thread count with ``MODEL_THREADS`` and the limit with
``MODEL_TIMEOUT``.

The Python model runs its own self-test::

   python3 model/thrymr_mxd_model.py --self-test

Message model
-------------

``model/murphi/mxd_messages.m`` describes the block as messages between the
cluster, the engine and the L2, one atomic step at a time. The cluster creates
a stream of three items with sequence numbers that cross the wrap of a 3-bit
counter (6, 7, 0), compared in serial-number arithmetic. An item is a core
store to one line, an engine LOAD or STORE of a tile (two rows on lines 0 and 1
or both rows on line 0), or a BARRIER.

.. list-table:: Sizes
   :header-rows: 1

   * - Part
     - Model
     - Design
   * - Tiles, rows per tile, lines
     - 2, 2, 2
     - 8, 64, 2^38
   * - Ordering window
     - 2
     - ``ORDER_DEPTH``
   * - Command queue and instructions in flight
     - 3
     - 64
   * - L2 request slots (request credits)
     - 2
     - up to 63
   * - Response buffer (response credits)
     - 2
     - 8
   * - Sequence numbers
     - 3 bits
     - 16 bits
   * - Engine resets per run
     - 1
     - any

The allocate notice waits on ``snot_ready``, the done notice is always taken,
and the dispatch entry waits on ``disp_ready``. The cluster hands items over
in sequence order and presents a done notice only after its allocate was
accepted and its data was written to the L2. Core stores to one line reach the
L2 in program order. The L2 holds requests in any order and answers each one
only with a response credit. The engine's LSU keeps one sequencer for loads
and one for stores and registers the older bits of the window when an
instruction issues.

``rst_n`` puts the engine and its L2 port into reset in either order, and each
side leaves reset in either order once both are in reset. Instructions in the
engine are lost, pending core stores are presented again, and responses in
flight are dropped. While the L2 port is in reset it performs or drops each
request made before the reset.

The model reports an error for a message that its receiver does not expect: a
done notice or a response that matches nothing, a request without a free L2
slot. It also checks these properties:

* no engine request is sent for a line while an older core store to it is
  pending,
* the L2 never performs an engine request ahead of an older engine request to
  the same line that rule 6 orders before it, so two STOREs to one line leave
  the younger one's data,
* a load reads the data of the latest older store, unless a younger core store
  races it,
* no two outstanding requests carry one tag,
* a BARRIER is acknowledged only after every older instruction finished,
* request and response credits are conserved whenever both sides are out of
  reset, and the response buffer never holds more than its size,
* no state is stuck (deadlock check ``stuck``), and from every state the whole
  stream can still finish (a Rumur ``liveness`` property).

LSU pipeline model
------------------

``model/murphi/mxd_lsu_pipeline.m`` fires one rule for each engine cycle. The
environment chooses each cycle whether an allocate or done notice is
presented, whether a core store writes the L2, which held request the L2
answers and whether the bank write of a row loses arbitration. The model
contains the ingress registers for both notice links, the ordering window with
its registered older bits, the command queue and in-order issue with the tile
hazards, the two LSU sequencers with one request a cycle (oldest first), the
west input register, the response buffer, the row-valid bits, the forward path
from the input register to a waiting operand stream, both credit counters with
one pulse a cycle, and the reset counters with a hold-off of four cycles and a
partner skew of up to three cycles.

Each run takes one fixed program and explores all timings of it.

.. list-table:: Scenarios
   :header-rows: 1

   * - Scenario
     - Program
     - Case
   * - 1
     - core stores to lines 0, 1 and 0, LOAD T0
     - full window with done notices outstanding (DR-1)
   * - 2
     - core store to line 0, STORE T0 (lines 0, 1), LOAD T1 (lines 1, 0)
     - own L2 ordering with a gap, ordering check for engine writes
   * - 3
     - STORE T0, STORE T1 to the same lines, LOAD T0
     - two STOREs to one line, tag reuse
   * - 4
     - core store to line 0, LOAD T0, core store to line 1, LOAD T0, one
       ``rst_n`` pulse at any cycle
     - reset in mid-traffic with replay (DR-2), skewed release (DR-5)
   * - 5
     - core store to line 1, LOAD T0, COMPUTE T1 from T0
     - forwarding to a waiting operand stream, row-valid bits

Both sides also start in reset with release skews of -3 to +3 cycles. The
model checks the same ordering, data, tag and credit properties as the message
model. It also checks the data of every operand row that reaches the array,
whether it was read from a bank or forwarded. Liveness is checked with the
property that the program can always complete, so a stuck pipeline fails even
while the clock rule still fires.

Broken variants
---------------

Each model has a ``BUG`` constant that selects one broken rule. The script
runs each one and requires the expected error, so every check is seen to fail
once.

.. list-table:: Broken variants
   :header-rows: 1

   * - BUG
     - Rule broken
     - Error found
   * - 1
     - done notices wait on ``snot_ready`` (one notice link)
     - deadlock (message model), liveness violated (pipeline)
   * - 2
     - rule 6 as first planned: only unanswered requests of the other kind
       block
     - L2 performs a request ahead of an older one, load reads old data
   * - 3
     - the ordering check holds engine reads only
     - engine request to a line with an older core store pending
   * - 4
     - first credit sent one cycle after own release
     - request credits not conserved
   * - 5
     - the L2 answers pre-reset requests after release
     - response matches no outstanding request
   * - 6
     - no replay of pending allocate notices
     - done notice matches no window entry
   * - 7
     - message model: a pre-reset write may land after the engine leaves
       reset; pipeline: older bits taken from the window only
     - load reads old data; engine request passes an older core store

Results
-------

The figures below come from ``model/run_models.sh`` with 4 threads on the
shared build machine.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (s)
   * - message model
     - pass
     - 6,191,135
     - 122
   * - message model, BUG 1 to 7
     - each error found
     - 48,891 to 3,028,177
     - 0 to 14
   * - pipeline, scenarios 1 to 5
     - pass
     - 1,311, 416, 162, 18,811, 412
     - 0 to 2
   * - pipeline, broken variants
     - each error found
     - 11 to 12,004
     - 0 to 1

The whole script took 3 min 50 s. In a separate run of the message model
alone, the state search took 28 s and the liveness check the rest.

What the models leave out
-------------------------

The message model was first run with a stream of four items and tracked credit
pulses as messages. It ran past ten minutes (137 million states without
finishing), so the stream was cut to three items and credit pulses were made
atomic with their loss on a partner in reset. It therefore never has four live
items, such as two pending core stores with a LOAD and a STORE behind them. A
third engine instruction in flight occurs only in the pipeline scenarios.

Neither model contains the AHB slave, the mode handshake, ``hresetn``, the
bank arbiter beyond one lost write a cycle, the partner store, result bursts
from the array, or the command queue macros. COMPUTE appears only in pipeline
scenario 5 and is finished when its operand stream ends. Data values are small
tokens that stand for whole rows, and in the message model a token is the
writer's sequence number, so a stale token can alias a live one. The pipeline
scenarios fix the program, so only their timings are explored. Timing targets
(``tile_load_cycles``, ``forward_cycles``) are not checked.

Decisions
---------

Writing the models settled these points, which the specification must state:

#. After an engine reset the L2 performs or drops every request made before
   the reset, and ``rst_n`` stays asserted until it has done so. Otherwise a
   pre-reset write can land after a core store that was accepted after the
   reset.
#. The older bits registered at issue also take an allocate notice that was
   accepted but is still in the ingress register. Without it a LOAD or STORE
   that issues in the cycle after its dispatch passes an older pending store.
#. A done notice clears the older bits that point at its window entry in the
   same cycle as the entry, so a later allocate into that entry is younger.
#. After an engine reset the store path presents the done notice of a pending
   store only after its replayed allocate was accepted. A done notice
   presented while the engine is in reset is ignored, and that store is no
   longer pending.
#. Both sides of a credit link are in reset before either leaves it. Each
   sends its first credit four cycles after its own release, which outlasts
   the release skew of three cycles.
#. Core stores to one line reach the L2 in sequence order.
#. When one STORE maps several rows to one line (stride 0, or a stride that
   repeats a line), the line keeps the data of one of those rows, and which
   one is not specified.
#. A core store that is younger than an engine LOAD or STORE to the same line
   is not ordered against it, and a load of that line later in the stream then
   reads either value until a BARRIER separates them.
#. An unknown opcode retires and counts in INSTR_COUNT.
#. The engine frees at most one response slot a cycle and returns one credit
   pulse a cycle.

Reference model
---------------

``model/thrymr_mxd_model.py`` is plain Python 3.11 with the standard library
only. ``MxdModel`` holds the tile file (8 tiles of 64 rows of 512 bits), the
L2 as a dictionary from line to a 512-bit integer, the ordering window and the
command queue. Instructions execute in program order and whole. A LOAD or
STORE waits while an older core store to any of its lines is pending. The
array function is passed in as ``array_function(op, row_a, row_b)``.

.. list-table:: Model interface
   :header-rows: 1

   * - Call
     - Port or register
   * - ``allocate(seq, line)``, ``snot_ready()``
     - allocate notice link
   * - ``done(seq)``
     - done notice link
   * - ``dispatch(seq, word)``, ``disp_ready()``
     - dispatch link, returns False when the entry is not taken
   * - ``core_write(line, data)``
     - the core store's own write to the L2
   * - ``acks``
     - sequence numbers acknowledged on ``disp_ack_seq``, in order
   * - ``ahb_read(address)``, ``ahb_write(address, value)``
     - ID, CTRL, STATUS, ERROR, INSTR_COUNT, BEAT_COUNT
   * - ``engine_reset()``, ``ahb_reset()``
     - ``rst_n`` and ``hresetn``
   * - ``l2_error_lines``
     - lines whose read answers with ``l2_rsp_error``

FORWARD_COUNT, ORDER_STALL_COUNT and BANK_STALL_COUNT depend on cycle timing
and are not modelled. Tile contents after an engine reset are marked undefined
in ``tiles_defined``, and the testbench must not compare them.

The self-test runs ten groups of checks (decode, LOAD, STORE and COMPUTE,
stride 0, core store ordering across the sequence wrap, two STOREs to one
line, error bits, full window, reset with replay, ENABLE). It ends with
``self-test PASS`` or ``self-test FAIL`` and exits with 0 or 1. The option
``--inject`` breaks one rule (``no-ordering-check``, ``loads-only-check`` or
``store-rows-reversed``), and each of them makes the self-test fail.
