Thrymr-MXD interface
====================

Thrymr-MXD receives matrix instructions from the cluster's store path, holds
them in a 64-entry command queue and issues them in order against a tile
scoreboard. It moves tiles between the L2 and a 32 KB tile file of eight tiles
(64 rows of 64 bytes each), and it streams operand rows to the compute array
that abuts it on the east. A configuration slave on the AHB clock holds the
mode and status registers.

This document gives everything that is seen at the ports and registers, and
you can write a testbench from it alone. The design behind it is described in
`the design document <plan.html>`_.

Clocks and resets
-----------------

The block has two asynchronous clock domains. Every port belongs to one of
them, as the port tables show.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 933 MHz
     - Engine, dispatch, store notices, L2 port, array port, scan chains 0
       to 14
   * - ``hclk``
     - 250 MHz
     - AHB slave, scan chain 15

Both clocks must run while their resets are asserted, because the block's
flops are reset synchronously. Each reset must be held for at least four
cycles of its own clock.

``rst_n`` resets the engine. It is asserted asynchronously and released through
a two-flop synchronizer. In this document, R is the second rising edge of
``clk`` that samples ``rst_n`` high. The engine is in reset before R and out of
reset from R on. ``test_mode`` bypasses the synchronizer, and then R is the
last edge that samples ``rst_n`` low.

``hresetn`` resets the AHB slave. As on any AHB-Lite bus it is released in step
with ``hclk``, and the first transfer whose address phase follows the release
is taken.

Sequence numbers
----------------

Dispatch entries and store notices carry 16-bit sequence numbers from one
sequence, the order in which the cores retired them. Sequence numbers are
compared in serial-number arithmetic. ``a`` is older than ``b`` when
``(b - a) mod 2^16`` lies in ``[1, 2^15)``, so 0xFFFF is older than 0x0001.
The sequence may have gaps. The cluster must keep every live sequence number
(a queued or executing instruction, or a store that is allocated and not yet
done) within ``2^15`` of the youngest, and distinct from every other live one.
The dispatch and allocate links each present their entries in increasing
sequence order. Done notices may come in any order.

Ports
-----

Directions are seen from the block. Every input and output is registered at
the boundary. Reset values hold while the owning domain is in reset. Data
outputs marked "none" are not reset and are meaningful only with their valid.

Dispatch
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``disp_valid``
     - in
     - 1
     - clk
     - ignored
     - An instruction is offered. It is held with its data until
       ``disp_ready``.
   * - ``disp_data``
     - in
     - 128
     - clk
     - ignored
     - The instruction, encoded as in `Instruction encoding`_.
   * - ``disp_seq``
     - in
     - 16
     - clk
     - ignored
     - The instruction's sequence number.
   * - ``disp_ready``
     - out
     - 1
     - clk
     - 0
     - The block takes the entry in a cycle with ``disp_valid`` and
       ``disp_ready`` both high.
   * - ``disp_ack_valid``
     - out
     - 1
     - clk
     - 0
     - One-cycle pulse that acknowledges a BARRIER. There is no ready.
   * - ``disp_ack_seq``
     - out
     - 16
     - clk
     - 0
     - The acknowledged BARRIER's sequence number.

Store notices
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``snot_valid``
     - in
     - 1
     - clk
     - ignored
     - Allocate notice of a core store. It is held until ``snot_ready``.
   * - ``snot_seq``
     - in
     - 16
     - clk
     - ignored
     - The store's sequence number.
   * - ``snot_line``
     - in
     - 38
     - clk
     - ignored
     - The store's line address (a 44-bit physical address in 64-byte
       lines).
   * - ``snot_ready``
     - out
     - 1
     - clk
     - 0
     - The ordering window has a free entry.
   * - ``snot_done_valid``
     - in
     - 1
     - clk
     - ignored
     - One-cycle done notice of a core store. It is always accepted.
   * - ``snot_done_seq``
     - in
     - 16
     - clk
     - ignored
     - The finished store's sequence number.

L2 request
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - clk
     - 0
     - One request in this cycle. Each request uses one request credit.
   * - ``l2_req_write``
     - out
     - 1
     - clk
     - 0
     - 1 for a STORE write, 0 for a LOAD read.
   * - ``l2_req_line``
     - out
     - 38
     - clk
     - 0
     - Line address.
   * - ``l2_req_tag``
     - out
     - 10
     - clk
     - 0
     - ``{write, tile[2:0], row[5:0]}`` of the tile row concerned.
   * - ``l2_req_data``
     - out
     - 512
     - clk
     - none
     - Tile row for a write. Not meaningful for a read.
   * - ``l2_req_credit``
     - in
     - 1
     - clk
     - ignored
     - One-cycle pulse that grants one request credit.

L2 response
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``l2_rsp_valid``
     - in
     - 1
     - clk
     - ignored
     - One response in this cycle. Each response uses one response credit.
   * - ``l2_rsp_write``
     - in
     - 1
     - clk
     - ignored
     - 1 acknowledges a write, 0 returns a read's data.
   * - ``l2_rsp_error``
     - in
     - 1
     - clk
     - ignored
     - The request failed in the L2. Sets ERROR.L2.
   * - ``l2_rsp_tag``
     - in
     - 10
     - clk
     - ignored
     - The tag of the request answered.
   * - ``l2_rsp_data``
     - in
     - 512
     - clk
     - ignored
     - Line data of a read. Ignored for a write.
   * - ``l2_rsp_credit``
     - out
     - 1
     - clk
     - 0
     - One-cycle pulse that grants one response credit.

Array
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``arr_cmd_valid``
     - out
     - 1
     - clk
     - 0
     - A COMPUTE command is offered. It is held with its fields until
       ``arr_cmd_ready``.
   * - ``arr_cmd_op``
     - out
     - 16
     - clk
     - 0
     - Array opcode, bits 31:16 of the instruction unchanged.
   * - ``arr_cmd_dst``
     - out
     - 3
     - clk
     - 0
     - Destination tile.
   * - ``arr_cmd_ready``
     - in
     - 1
     - clk
     - ignored
     - The array takes the command.
   * - ``arr_op_valid``
     - out
     - 1
     - clk
     - 0
     - One operand pair in this cycle. There is no ready.
   * - ``arr_op_row``
     - out
     - 6
     - clk
     - 0
     - Row index of the pair.
   * - ``arr_opa_data``
     - out
     - 512
     - clk
     - none
     - Row of source tile A.
   * - ``arr_opb_data``
     - out
     - 512
     - clk
     - none
     - Row of source tile B.
   * - ``arr_res_valid``
     - in
     - 1
     - clk
     - ignored
     - One result row in this cycle. There is no ready.
   * - ``arr_res_tile``
     - in
     - 3
     - clk
     - ignored
     - Destination tile, equal to the command's ``arr_cmd_dst``.
   * - ``arr_res_row``
     - in
     - 6
     - clk
     - ignored
     - Row index of the result.
   * - ``arr_res_data``
     - in
     - 512
     - clk
     - ignored
     - Result row.

AHB-Lite
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - ignored
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - ignored
     - Byte address. Bits 1:0 are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - ignored
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - ignored
     - Write when 1.
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - ignored
     - Ignored. Every access is a 32-bit word.
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - ignored
     - Write data.
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - ignored
     - The previous transfer on the bus has completed.
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - 1
     - Low for a wait state.
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0
     - Always OKAY (0).
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - 0
     - Read data.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - Engine clock.
   * - ``hclk``
     - in
     - 1
     - 
     - 
     - AHB clock.
   * - ``rst_n``
     - in
     - 1
     - async
     - 
     - Engine reset, active low.
   * - ``hresetn``
     - in
     - 1
     - hclk
     - 
     - AHB reset, active low.
   * - ``scan_en``
     - in
     - 1
     - both
     - 
     - Shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - static
     - 
     - 1 in scan modes. Bypasses the engine reset synchronizer. 0 in
       functional mode.
   * - ``scan_in``
     - in
     - 16
     - both
     - 
     - Chain inputs. Bits 14:0 on ``clk``, bit 15 on ``hclk``.
   * - ``scan_out``
     - out
     - 16
     - both
     - none
     - Chain outputs, meaningful only in shift mode. The chains invert.

Instruction encoding
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Bits
     - Field
     - Used by
   * - 3:0
     - Opcode: 1 LOAD, 2 STORE, 3 COMPUTE, 4 BARRIER. 0 and 5 to 15 are
       unknown.
     - all
   * - 6:4
     - Tile: LOAD destination, STORE source, COMPUTE destination
     - LOAD, STORE, COMPUTE
   * - 10:8
     - Source tile A
     - COMPUTE
   * - 14:12
     - Source tile B
     - COMPUTE
   * - 31:16
     - Array opcode, passed unchanged on ``arr_cmd_op``
     - COMPUTE
   * - 101:64
     - Base line, 38 bits
     - LOAD, STORE
   * - 127:112
     - Stride in lines, 16 bits unsigned
     - LOAD, STORE

All other bits are reserved and ignored, as are the fields that an opcode
does not use.

* LOAD fills the tile from 64 lines. Row r (0 to 63) comes from line
  ``(base + r * stride) mod 2^38``. A stride of 0 is legal and loads one line
  into every row.
* STORE writes the tile's 64 rows to the lines given by the same formula.
  With a stride of 0 every row goes to one line, and row 63 is left there.
* COMPUTE sends the array opcode with source rows A and B, and writes the 64
  result rows into the destination tile. The destination may equal a source,
  and A may equal B.
* BARRIER is acknowledged once every older instruction has finished.
* An unknown opcode sets ERROR.OPCODE and retires as a no-op, with no
  acknowledge and no traffic.

An instruction finishes as follows. A LOAD finishes when all 64 rows are
written into the tile file, a STORE when all 64 writes are acknowledged, and a
COMPUTE when its 64th result row is written into the tile file.

Instructions issue in sequence order and may finish out of order. Every
instruction sees the tile file exactly as it would if the instructions ran one
at a time in sequence order. The scoreboard delays issue to keep this, and
the timing of the delays is free. Queued BARRIERs and unknown opcodes that
have no unfinished older instruction retire one a cycle.

Dispatch and store notices
--------------------------

The store path is one ordered stream carried on two links, the dispatch link
and the allocate link. Done notices travel on a third link that is always
ready. The cluster must keep these rules, and the block does not check them.

Rule 1
   The cluster presents a dispatch entry only once every store notice with an
   older sequence number has been accepted, or in the same cycle. It presents
   an allocate notice only once every dispatch entry with an older sequence
   number has been accepted, or in the same cycle. The replay after an engine
   reset follows the same order. After an engine reset a pending store's
   done notice comes only after its replayed allocate notice. A done notice
   presented while the engine is in reset is ignored, and that store no longer
   counts as pending. A LOAD or STORE therefore finds every older pending core
   store in the ordering window, and the window never fills with stores
   younger than a waiting dispatch entry.

Rule 2
   ``disp_ready`` is low when the command queue (64 entries) is full, when the
   ordering window is full, when CTRL.ENABLE is 0, or while the engine is in
   reset.

Rule 3
   An allocate notice takes a window entry and waits for ``snot_ready``, which
   is high when the window has a free entry and the engine is out of reset.
   A done notice frees its store's entry and is always accepted. The cluster
   presents a store's done notice only in a cycle after the one in which its
   allocate notice was accepted, and only once the store is visible in the L2
   to every later request. It must present every done notice without waiting
   for the block. A done notice whose sequence number matches no valid entry
   sets ERROR.NOTICE and changes nothing.

The window holds ``ORDER_DEPTH`` entries, 16 in this design (the parameter
may be set within 16 to 48). STATUS.WINDOW_COUNT shows the occupancy.

An allocate notice accepted in a cycle counts against every LOAD or STORE that
issues after that cycle, even one whose dispatch entry was accepted in the same
cycle. A done notice ends the hold of its store on every request. Core stores
to one line must reach the L2 in sequence order.

Only a BARRIER is acknowledged, by a one-cycle pulse on ``disp_ack_valid``
with its sequence number on ``disp_ack_seq``. The cluster must take every
pulse.

L2 port
-------

Credits
~~~~~~~

The engine sends a request only while it holds a request credit, at most one
request a cycle, and each ``l2_req_credit`` pulse grants one. The request
credit counter is 6 bits wide, so the L2 must never grant more than 63
credits beyond the requests it has received.

The L2 sends a response only while it holds a response credit, and each
``l2_rsp_credit`` pulse grants one. Every response, read or write, uses one.
The engine has an 8-row response buffer. After reset it grants the whole
buffer, one pulse a cycle, and then returns one pulse for each slot it frees.

Both counters are zero after reset. The engine sends its first
``l2_rsp_credit`` pulse no sooner than 4 cycles after R. It ignores
``l2_req_credit`` while in reset and counts every pulse from R on. The L2 must
likewise send its first credit no sooner than 4 cycles after its own release,
and it must release within 3 cycles of R, so that no credit reaches a side
still in reset.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

The 64 requests of a LOAD or STORE are sent in row order, 0 to 63. The L2
must answer every request exactly once, with the request's tag and
``l2_rsp_write`` equal to ``l2_req_write``. Responses may return in any order.
The tag names the tile row, and it is unique among outstanding requests.

The L2 must also:

* apply the requests to one line in the order it receives them,
* acknowledge a write only once later reads of that line return its data,
* drop the responses to every request made before an engine reset.

A read response with ``l2_rsp_error`` set still writes its data into the row
(and forwards it), and sets ERROR.L2. A write response with the error set
sets ERROR.L2 and counts as an acknowledge.

Order of engine traffic (rule 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine orders its own L2 traffic. All 64 beats of a LOAD or STORE count
as outstanding from the instruction's issue until each has been sent and
answered.

* LOADs overlap LOADs freely.
* A STORE sends no write until every beat of every older LOAD and STORE has
  been sent and answered.
* A LOAD sends no read until every beat of every older STORE has been sent
  and answered.

The rule does not look at line addresses, so it holds for any overlap between
the lines of the two instructions, for gaps in either's beats, and for any
number of instructions between them.

Ordering check against core stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request of an engine LOAD or STORE to line X is held while a core store
to line X with a sequence number older than the instruction's is pending in
the window (allocated, and its done notice not yet presented). A done notice
presented in cycle t can release a held request from cycle t+1. With a
request credit free, no bank conflict on a STORE's row, and its LOAD or STORE
issued before cycle t, the held request is sent no later than cycle t+8.

You can check this at every cycle with ``l2_req_valid``. For a request to line
X from the instruction with sequence number s, every allocate notice with a
sequence number older than s and line X must have had its done notice
presented in an earlier cycle.

A core store that is younger than an engine LOAD or STORE to the same line is
not ordered against it, and the order is free. The block never sees the core
store's write. Software orders them with a BARRIER.

Tile load time
~~~~~~~~~~~~~~

Without bank conflicts, a tile load completes within 70 cycles. The figure is
counted from the cycle of the LOAD's first beat on ``l2_rsp_valid`` to the
cycle of ``disp_ack_valid`` for a BARRIER directly behind the LOAD. It holds
when no COMPUTE or STORE runs alongside, and the L2 grants enough request
credits and answers fast enough to send a beat in every cycle in which it holds
a response credit. The workload run prints it as ``FIGURE tile_load_cycles N``.

Array port
----------

Commands and operands
~~~~~~~~~~~~~~~~~~~~~

A COMPUTE sends one command on ``arr_cmd_*``, held until ``arr_cmd_ready``.
Then it sends 64 operand pairs, rows 0 to 63 in order, each with
``arr_op_valid``, the row index and rows A and B in the same cycle. Gaps with
``arr_op_valid`` low can occur between pairs. The next COMPUTE's command can
follow the last operand pair of the previous one.

The array must take every operand pair. It returns the 64 result rows of the
destination tile as one burst in 64 consecutive cycles, rows 0 to 63 in order,
with ``arr_res_tile`` equal to the command's destination. It starts the burst
only after it has received the last operand pair of that COMPUTE. Bursts do not
overlap and return in command order. The block takes every result row.

A burst can overlap the next COMPUTE's operand stream. Without a LOAD or STORE
alongside, a burst costs that stream at most two cycles.

Bank conflicts
~~~~~~~~~~~~~~

Result writes, operand reads, load writes and store reads share the eight tile
banks. A conflict only delays. Its effects that you can see are gaps in the
operand stream, later L2 requests of a STORE, later response credits of a
LOAD, and BANK_STALL_COUNT. No data changes, no row is reordered, and result
rows are never delayed.

Forwarding
~~~~~~~~~~

A COMPUTE that reads a tile still being loaded issues at once. Each operand
pair waits for its rows, and a load row that a waiting pair needs is
forwarded from the west input register to the east edge. With
CTRL.FORWARD_ENABLE at 1, a waiting pair leaves the east edge no later than 4
cycles after the beat that completes it was on ``l2_rsp_valid``.

A pair counts as waiting when its completing beat (the later of the beats
that carry its A and B rows, among rows that a LOAD in flight is writing)
arrives in or after the cycle in which the previous pair of the COMPUTE was
sent, or for row 0 in or after the cycle in which the command was accepted. The figure is the largest
``(cycle of arr_op_valid) - (cycle of the completing beat)`` over waiting
pairs. The workload run prints it as ``FIGURE forward_cycles N``.

A COMPUTE that issues while an older COMPUTE is still sending operand pairs
starts taking forwarded rows only once the older one has at most three pairs
left to send. Its rows that arrive before then are read from the banks. Its
command is taken only after the older one's last pair, so none of those rows
completes a waiting pair.

With FORWARD_ENABLE at 0 the rows are read from the banks after they are
written. The array sees the same data either way, and only the timing
differs. You can change FORWARD_ENABLE at any time, also in the middle of a
COMPUTE.

AHB registers
-------------

Every access is a 32-bit word at ``ahb_haddr[11:2]``. Addresses not listed
read 0, and writes to them are ignored, as are writes to read-only registers.
``ahb_hresp`` is always OKAY. Only CTRL accesses have wait states.

.. list-table::
   :header-rows: 1
   :widths: 9 21 8 13 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D58_4400
     - Constant
   * - 0x004
     - CTRL
     - RW
     - 0x3
     - Bit 0 ENABLE, bit 1 FORWARD_ENABLE
   * - 0x008
     - STATUS
     - RO
     - 0x0, IN_RESET live
     - Bit 0 BUSY, bit 1 IN_RESET, bits 14:8 QUEUE_COUNT (0 to 64), bits
       21:16 WINDOW_COUNT (0 to ``ORDER_DEPTH``)
   * - 0x00C
     - ERROR
     - RW1C
     - 0x0
     - Bit 0 OPCODE, bit 1 NOTICE, bit 2 L2
   * - 0x010
     - INSTR_COUNT
     - RO
     - 0
     - Instructions retired, unknown opcodes and BARRIERs included
   * - 0x014
     - BEAT_COUNT
     - RO
     - 0
     - L2 requests sent
   * - 0x018
     - FORWARD_COUNT
     - RO
     - 0
     - Operand rows taken from the forward path. A row taken once for both
       A and B counts once.
   * - 0x01C
     - ORDER_STALL_COUNT
     - RO
     - 0
     - Cycles in which no L2 request could be sent because the ordering
       check held the next row while a request credit was free
   * - 0x020
     - BANK_STALL_COUNT
     - RO
     - 0
     - Cycles in which a read of an operand row lost bank arbitration. A
       read that runs ahead of its pair can lose without delaying the
       stream.

BUSY is 1 while the command queue holds an entry or an instruction has not
finished. QUEUE_COUNT counts the queued entries that have not issued. The
counters are 32 bits wide, wrap, and are cleared by an engine reset. Unused
bits read 0.

Engine values
~~~~~~~~~~~~~

The mode registers exist once, in the engine. STATUS (apart from IN_RESET),
the counters, the engine's copy of CTRL and its error events reach the slave
as snapshots that the engine sends continuously. An engine event shows in
these registers no later than 16 ``hclk`` cycles after it happens. STATUS and
counter reads have no wait states and return the last snapshot. While
IN_RESET reads 1, STATUS (apart from IN_RESET) and the counters read 0.

IN_RESET comes from a two-flop synchronizer of the engine reset that
``hresetn`` does not clear. It follows the engine reset within 3 ``hclk``
cycles.

An ERROR bit is set when its event occurs in the engine and stays set until
software writes 1 to it or ``hresetn`` is asserted. Neither reset sets an
ERROR bit. An error that occurs while ``hresetn`` is asserted, before the
first snapshot after its release, or in the last cycles before an engine reset,
may be lost.

CTRL
~~~~

A CTRL read returns the engine's mode, including every earlier CTRL write that
has taken effect. The slave inserts wait states until its copy is current,
which is needed after ``hresetn``, after each CTRL write, and after the engine
leaves reset.

A CTRL write reaches the engine through a handshake. Its data phase has wait
states while the previous CTRL write is still being delivered. While the
engine is out of reset and IN_RESET reads 0, the write takes effect in the
engine no later than 4 ``clk`` cycles after its data phase ends, and
``disp_ready`` follows one cycle later.

While IN_RESET reads 1, CTRL accesses never wait, so that an engine reset of
any length cannot hold the bus. A CTRL write then completes at once and its
value becomes the pending mode, a later write replacing an earlier one. The
slave delivers the pending mode once the engine has left reset, where it takes
effect whole. After R the engine runs with 0x3 until the pending mode takes
effect, no later than 20 ``hclk`` cycles after R. A CTRL read while IN_RESET
reads 1 returns the pending mode if a write is pending or still being
delivered, and 0x3 otherwise.

While the engine is out of reset, wait states on a CTRL access end no later
than 20 ``hclk`` cycles after the latest of three events: the release of
``hresetn``, the end of the last CTRL write's data phase, and the engine
leaving reset.

ENABLE at 0 only stops new dispatch entries. Queued and issued work completes,
BARRIERs are still acknowledged, and store notices are still taken. Whether
an entry offered while the write lands is taken follows ``disp_ready`` alone.

Resets
------

Engine reset alone
~~~~~~~~~~~~~~~~~~

``rst_n`` clears the command queue, the ordering window, the scoreboard, the
load-store unit, both credit counters, the counters and the mode, which returns
to 0x3. Instructions in flight are lost and are not acknowledged. Tile contents
survive but are undefined, and a testbench must not check them. While the
engine is in reset the ready, valid and credit outputs of the engine ports are
low, and ``snot_valid``, ``snot_done_valid``, ``disp_valid``,
``l2_req_credit``, ``l2_rsp_valid``, ``arr_cmd_ready`` and ``arr_res_valid``
are ignored.

The partners of the dispatch, notice, L2 and array links reset with ``rst_n``
and must release within 3 cycles of R. After release the store path presents
the allocate notice of every store that is still pending again, before any
dispatch entry. The L2 performs or drops every request made before the
reset, and drops its response, before the block leaves reset (``rst_n`` is held
low until it has done so). The array returns no result of a command sent
before it.

``disp_ready`` and ``snot_ready`` are low up to R, may rise at the first
``clk`` edge after R, and, with nothing else holding them low, are high by the
second. An entry offered from R on is taken in the first cycle in which its
ready is high.

The AHB side keeps running. STATUS.IN_RESET reads 1, and CTRL reads return
0x3, or the pending mode (see CTRL). A CTRL write meets the reset when its
data phase ends less than 11 ``hclk`` cycles before ``rst_n`` falls, or during
the reset. Such a write takes effect whole after the reset or not at all, and
the last CTRL write made while IN_RESET reads 1 is the one that takes effect.

AHB reset alone
~~~~~~~~~~~~~~~

``hresetn`` clears the slave, its side of the crossings and the ERROR bits.
``ahb_hreadyout`` is high while ``hresetn`` is low, and the bus is ignored. The
engine keeps running with its mode. A CTRL write cut by ``hresetn`` takes
effect whole or not at all.

The first transfer after the release is taken. Until the first snapshot
arrives, STATUS (apart from IN_RESET) and the counters read 0. A CTRL read
waits for that snapshot, so once a CTRL read has completed after the reset,
the other registers hold engine values. A CTRL write in the first transfer
is taken, possibly with wait states, and a read after it returns the written
value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Window full, done notices pending, more allocates waiting
     - ``snot_ready`` and ``disp_ready`` stay low. Done notices are still
       taken. An entry freed by a done notice in cycle t can be allocated
       from cycle t+1, and ``snot_ready`` is high by t+2. A later LOAD of a
       waiting store's line is held until that store's done notice.
   * - Allocate and done notice in one cycle
     - Both are taken. ``snot_ready`` does not count the entry freed in the
       same cycle.
   * - Dispatch entry and allocate notice in one cycle
     - Both are taken. The ordering check sees the store if it is older than
       the entry.
   * - Engine STORE, then LOAD of any of the same lines
     - The LOAD reads the STORE's data (rule 6).
   * - Engine LOAD, then STORE to any of the same lines
     - The LOAD gets the lines' earlier data (rule 6).
   * - Two engine STOREs to one line
     - The younger STORE's data is left (rule 6).
   * - Rows of one STORE to one line (stride 0)
     - The highest row is left.
   * - Core store, then younger engine LOAD or STORE of its line
     - The engine request is held until the store's done notice. The LOAD
       reads the core store's data, and the STORE's data is left.
   * - Engine LOAD or STORE, then younger core store to the line
     - Order free.
   * - Bank conflict among result, operands, load and store
     - Delays only, never a data change. Results are never delayed.
   * - Result burst during an operand stream
     - The stream slips at most two cycles per burst when no LOAD or STORE
       runs alongside.
   * - COMPUTE reads a tile that a LOAD is writing
     - The COMPUTE issues at once. Each pair waits for its rows, and waiting
       pairs are forwarded within 4 cycles.
   * - BARRIER with traffic in flight
     - Acknowledged once every older instruction has finished. Younger
       instructions issue after it. Dispatch continues into the queue. A
       BARRIER does not wait for core stores.
   * - ENABLE set to 0 mid-work
     - New entries stop. Work in the block completes.
   * - FORWARD_ENABLE changed mid-work
     - Only timing changes.
   * - CTRL write, then CTRL read
     - The read returns the written value, after wait states.
   * - Done notice matching no entry
     - ERROR.NOTICE is set, nothing else changes.
