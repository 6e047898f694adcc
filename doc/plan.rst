Thrymr-MXD design
=================

Thrymr-MXD is the dispatch and tile-register front end of a cluster's matrix
engine. Matrix instructions arrive from the cluster's store path as 128-bit
store-buffer entries with sequence numbers. They are written to a 64-entry
command queue and issued in order against a tile scoreboard. A load-store unit
moves tiles between the L2 and a 32 KB tile file, one 64-byte beat a cycle,
and a bank crossbar sends two 512-bit operand rows a cycle to the compute
array on the east and takes one result row back.

The block is one flat hardened partition in ASAP7 at 933 MHz, with about
50,000 standard cells, 16 ``fakeram7_64x256`` tile-bank macros and 2
``fakeregfile_64x64`` command-queue macros. It has no sub-partitions, so the
port budgets and the IR-drop limit belong to this one level. The ports,
registers and interface rules are specified in `the interface document
<interface.html>`_, and this document refers to them by name.

Cell counts, areas, wire counts and delays in this document are hand
estimates made before any synthesis or placement has run. Figures that rest on
the typical-only SRAM models are estimates in any case.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``mxd_ingress``
     - Link registers, flow control, queue write, notice routing
   * - Command queue
     - ``mxd_cmd_queue``
     - 64 entries in two ``fakeregfile_64x64`` (entry bits 63:0 and
       127:64), sequence numbers in a 64 x 16 flop side file
   * - Ordering window
     - ``mxd_order_window``
     - ``ORDER_DEPTH`` entries of valid, sequence number and line, and the
       one-cycle line check
   * - Scoreboard
     - ``mxd_scoreboard``
     - Decode, tile writer and reader state, row-valid bits, in-order issue,
       barrier
   * - Load-store unit
     - ``mxd_lsu``
     - Load and store sequencers, credits, tags, response buffer, store
       staging
   * - Array sequencer
     - ``mxd_array_seq``
     - Compute command, operand pairing, partner store, forwarding, result
       intake
   * - Bank arbiter
     - ``mxd_bank_arbiter``
     - One access a bank a cycle, registered and replicated selects
   * - Tile bank (x8)
     - ``mxd_tile_bank``
     - Two ``fakeram7_64x256``, write mux, read gating
   * - Crossbar
     - ``mxd_crossbar``
     - Read ports for operand A, operand B and store data, write sources
       result and load
   * - AHB slave
     - ``mxd_ahb_regs``
     - AHB-Lite, mode and status registers, crossings
   * - Wrappers
     - ``mxd_sram_64x256``, ``mxd_sram_64x64``, ``mxd_clock_gate``,
       ``mxd_sync``, ``mxd_reset_sync``, ``mxd_handshake``
     - Every macro, clock gate and synchronizer stands behind one

A tile row is ``{tile[2:0], row[5:0]}``. Its bank is ``row[2:0]`` and its bank
address ``{tile, row[5:3]}``, so the eight banks are interleaved by row. Bank k
holds bits 255:0 in one macro and bits 511:256 in the other.

Scoreboard and issue
~~~~~~~~~~~~~~~~~~~~

The scoreboard follows the in-order core described in the CVA6 architecture
overview (section "Issue"). That core issues and executes in order and lets
results write back out of order, and it checks read-after-write and
write-after-write hazards at issue. A write-after-read hazard cannot arise
there, because operands are read at issue. Here a tile is read over 64 cycles
after issue, so the scoreboard also checks write after read. Per tile T:

* Write after write. A writer of T (LOAD or COMPUTE destination) waits while
  another writer of T is in flight.
* Write after read. A writer of T waits while a reader of T (STORE or COMPUTE
  source) is in flight.
* Read after write. A COMPUTE that reads a tile still being loaded issues at
  once. Each operand row waits for its row-valid bit, or is forwarded. A STORE
  of a tile being written, and any read of a tile that a COMPUTE is writing,
  wait for the writer to finish.

A stalled head blocks everything behind it. The row-valid bits of a tile are
cleared when a LOAD of it issues and set as each row is written.

BARRIER takes the place of the reference core's fence (same overview, section
"PC Generation", where a fence flushes the pipeline). There is nothing to
flush here, so a BARRIER waits at the head of the queue until every older
instruction has finished, is acknowledged, and only then lets younger
instructions issue.

The engine orders its own L2 traffic by rule 6 of the interface. The LSU
counts all 64 beats of each LOAD and STORE as outstanding from issue, so a
STORE starts only when the LSU is idle and a LOAD starts only when no STORE is
outstanding. Loads overlap loads. This keeps each L2 tag unique among
outstanding requests, because two writers of one tile never overlap.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank grants one access a cycle in this order: a result write, the operand
pair, a load write, a store read. The result comes first because the array
cannot wait. A load write or store read that has lost four cycles running goes
ahead of operand reads. The two banks of a channel pair (banks 0 and 1, 2 and
3, 4 and 5, 6 and 7) share one write row, so a load write also gives way to a
result write to the other bank of its pair. A load row beside a result burst
can therefore slip up to three cycles, not one, and the eight-row response
buffer absorbs two of them (see Sizes and margins).

Operand A reads row r while B reads row r-1, so the pair never shares a bank,
and A is delayed one stage to pair them again. When A and B are the same tile
one read serves both. Result rows arrive in row order, one a cycle, so a
result burst and an operand stream keep a fixed bank offset. When that offset
would collide, the operand stream slips once or twice, because A and B use two
banks, and the burst then runs clear of it.

Pipeline
--------

All stages are in engine cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Path
     - Stages
   * - Operand rows
     - (1) arbitration and registered bank selects, (2) macro access into the
       channel read register, (3) channel read mux and spine register,
       (4) transport along the spine into the partner store, (5) east output
       register
   * - Load rows
     - (0) beat on the port, (1) west input register, (2 to 3) bank write from
       the input register, or from the response buffer when the write lost
       arbitration
   * - Store rows
     - (1) arbitration, (2) macro access, (3) channel read mux and register,
       (4) transport west into the store staging, (5) L2 request register
   * - Forwarding
     - (0) beat on the port, (1) west input register, (2) transport east,
       (3) pairing with the partner row, (4) east output register
   * - Ordering check
     - One cycle: the LSU's current line against every window entry, as valid,
       line equal and older

A store row is read from its bank only once a request credit is reserved for
it and its line has passed the ordering check, so the staging never holds more
than the rows in the pipeline.

The ordering check's "older" bits are computed and registered when a LOAD or
STORE starts sending. An entry allocated later is younger by rule 1 and gets
an older bit of 0. The line of the next row is formed one cycle ahead by
adding the stride, so the compare starts from a register.

Forwarding and the partner store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partner store at the east end of the spine holds operand rows that are
ready before their pair, whether read ahead from a bank or captured from the
forward path as they pass. The last row of a pair to arrive from the L2 is
forwarded and leaves with its partner in cycle 4, so a COMPUTE on a tile that
is still loading runs at one pair a cycle. The plan sized the store at five
rows, one for each stage of the operand path. It holds eight as built. Captures
start in the COMPUTE's issue cycle, before the command handshake, and each
operand may run at most three rows ahead of the next pair. A load row is
captured when it is its operand's next row or one or two rows beyond it,
and in the case below three or four rows beyond it.
The operand's pointer steps over such a row without a bank read, in the
same step that leaves the row before it, so the read of the row beyond the
captured ones is requested at once. While the pointer's own row is not yet
in its bank, and so can only come from the forward path or a later write,
the row right behind it is read from its bank ahead of it when it is there
and within the lead, and is stepped over in the same way. Up to six
entries hold rows before the command is taken and two more can be briefly
blocked, so a forwarded row within the lead always finds an entry. The lowest
free entry is kept for a capture in every cycle, which keeps the capture
compares off the read request path.

An operand's next row can also arrive while its lead is full, its three rows
waiting for the other operand, whose rows may then follow within a few
cycles. Read back from its bank, such a row comes too late for the pair that
the partner's beat completes, the more so when result writes hold back its
load write. While pairs stream and the other operand holds no row, the next
row is therefore captured up to five rows ahead of the next pair, as long as
four entries were free in the cycle before. The other operand captures no row
ahead meanwhile, since the rows it would pair with are already held. A row
that arrives further ahead is read from its bank after its write. A single
partner register forwarded only about one row in five.

A row can also arrive three or four rows ahead of its operand's next row
while that next row is the one the head pair misses. Its bank write can land
late, behind a queue of load writes or a result burst, and by then the pairs
before it may have left, so the pair that the partner's beat completes would
wait for the bank read. Such rows are captured while the other operand
holds its head row and none of them, while two entries are free ahead of
the cycle's grants and none is still closed after a pair. The operand then
holds up to four rows besides its next one, one more than its lead, and the
other operand its lead of three, which leaves one entry free. A row further
ahead is read from its bank.

A read of the head pair's missing row needs two free entries, its own and
the one kept for a capture, or only its own while its operand holds the two
rows behind it and the other operand its full lead, since no capture can
come then. Any other read needs three when both operands request. The rows
that either operand holds ahead therefore never keep the head pair's rows
from their banks, whether FORWARD_ENABLE is 0 or 1.

The command is held back until row 0 of one source is captured or granted,
or both rows 0 wait in their banks. A row-0 beat that passed the west input
register before the COMPUTE issued, and whose write has not landed, then
counts as still to come. The command is offered two cycles after the grant,
so a row-0 beat in or after the command cycle finds its partner held or its
read granted, and pair 0 leaves within four cycles of the beat, also when
the read first lost to a result write.

Tile load
~~~~~~~~~

64 beats back to back write their last row by about cycle 66, and a BARRIER
behind the load is acknowledged by about cycle 68 (estimate), inside the
specification's limit.

Sizes and margins
-----------------

Response buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit round trip is about six cycles: the beat arrives (0), reaches the
west input register (1), is written into its bank (2), frees its slot so that
the credit register pulses (3), the pulse reaches the L2 (4), and the L2
launches the next beat, which is on the port at about cycle 6. To receive a
beat every cycle the engine needs six credits in circulation. Two spare rows
cover load writes that lose bank arbitration, which gives eight rows. The
request credit counter is six bits, enough for the L2's outstanding grants.

Both sides start their credits four cycles after their own release. Since the
partners release within three cycles of the block, the first credit always
reaches a side that is already out of reset.

Ordering window depth
~~~~~~~~~~~~~~~~~~~~~

Area depends most on the ordering window. The specification allows
``ORDER_DEPTH`` from 16 to 48, and each 16 entries move about 2,800 cells.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Part (estimate)
     - Flops
     - Cells
   * - Crossbar, bank muxes, row registers
     - 7,000
     - 18,000
   * - Partner store, five rows (eight as built)
     - 2,600
     - 3,500
   * - Response buffer, eight rows
     - 4,200
     - 6,000
   * - Ordering window at 32
     - 1,800
     - 5,500
   * - Ingress and queue side file
     - 1,300
     - 2,500
   * - Scoreboard, LSU, array sequencer, arbiter
     - 1,500
     - 6,500
   * - AHB slave, crossings, counters
     - 700
     - 2,000
   * - Buffers, inverters, clock gates
     -
     - 12,000
   * - Total
     - 19,100
     - 56,000

This estimate at 32 entries was about 56,000 cells, above the
specification's 50,000. The first synthesis of the whole RTL counted 68,570
cells at 16 entries, 72,781 at 32 and 77,037 at 48 (runs/synthesis.rst), so
``ORDER_DEPTH`` is set to 16, the nearest to 50,000. The planned size is
corrected to about 68,600 cells after synthesis. Each 16 entries cost about
4,200 cells, the partner store holds eight rows (see Forwarding), and about
12,900 inverters restore the polarity of registers built on the kit's
inverting scan-ready flop. Nothing was padded or cut.

Timing budgets
~~~~~~~~~~~~~~

The period is 1.071 ns. Less 30 ps of setup uncertainty and 5% OCV (54 ps),
about 900 ps remain for logic and wire in a stage after the SDFH
clock-to-QN and setup. After a macro read about 720 ps remain: the macro's
218 ps typical clock-to-output derated by 10% to 240 ps, 30 ps uncertainty,
54 ps OCV and the SDFH setup (estimate). The one-cycle ordering check over 32
entries needs about 515 ps at SS with LVT, the bank-select fan-out over 512
bits about 240 ps, and the west-to-east forward stage across the die about
240 ps (estimates).

Every port is registered at the boundary, and the port budgets count from
the mean clock arrival at those registers.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 52

   * - Clock
     - Function period
     - Shift period
     - Domain
   * - ``clk``
     - 1.071 ns
     - 10 ns
     - Engine, dispatch, notices, L2 port, array port
   * - ``hclk``
     - 4.0 ns
     - 10 ns
     - AHB slave

1.071 ns is 933.7 MHz, at or above both 933 MHz and one eighth of LPDDR5X-7467
(933.375 MHz), so L2 beats need no synchronizer. The two clocks are
asynchronous in ``func``. In ``shift`` the tester drives both at 100 MHz, and
``scan_en`` and ``test_mode`` are 1. In ``func`` both are 0.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through
``mxd_reset_sync``, two ``clk`` flops that ``test_mode`` bypasses. Every other
flop takes a synchronous reset, because ASAP7's scan flops have no
asynchronous reset. Each ready, valid and credit output of the engine is
forced low by the synchronized reset. The 512-bit data registers are not
reset, and they are qualified by their valids.

``hresetn`` is released in step with ``hclk``, as on any AHB-Lite bus, so it is
timed as an ordinary input and feeds the slave's synchronous resets directly.
A synchronizer there would lose the first transfer.

A reset of one domain alone does this:

* ``rst_n`` clears the queue, window, scoreboard, LSU, credits, counters and
  the mode registers. The tile macros are not cleared. While the slave sees
  the engine in reset, a CTRL write completes at once into a pending mode in
  the slave, the last write winning, and the slave delivers it through the
  CTRL handshake after release. A write still in the handshake when the reset
  is seen is sent again, so that a read during the reset agrees with the mode
  after it. The snapshot sender restarts after release.
* ``hresetn`` clears the slave, its snapshot copy and its sticky bits, and its
  ends of both handshakes. The engine and its mode are untouched. The CTRL
  write data register is not cleared, so an interrupted write is delivered
  whole or not at all.

Crossings
~~~~~~~~~

The mode registers exist once, in the engine domain. Two four-phase
handshakes (``mxd_handshake``) cross between the domains. The CTRL handshake
carries writes from the slave to the engine. The snapshot handshake carries
the engine's CTRL copy, STATUS fields, counters and error event counts to the
slave, and it is sent again and again without pause. Every transfer is a
whole copy of the latest value, so a repeated transfer is harmless.
STATUS.IN_RESET comes from a two-flop ``mxd_sync`` of the engine reset.

After its own reset each sender waits for its acknowledge synchronizer to
refill (at least three cycles of its clock) and for the far acknowledge to be
low before it raises its first request. Without that wait a short engine
reset can lose the first handshake.

A receiver's reset holds its acknowledge high and leaves its request
synchronizer alone. A request raised before or during that reset is answered
without a capture, and the sender returns to idle, so no word loaded before a
receiver's reset reaches it afterwards. A sender raises a request only while
the far acknowledge is low, so a request raised as the receiver leaves its
reset is not taken as answered.

One snapshot round trip takes about three ``hclk`` cycles to see the request,
three ``clk`` cycles to see the acknowledge, and the same again to return to
idle, about 6 x 4 ns + 6 x 1.07 ns = 30 ns or eight ``hclk`` cycles. An event
that just misses a snapshot waits for that round trip and for the next
request to be seen, about 11 ``hclk`` cycles, which the specification bounds
at 16. A CTRL read after a CTRL write also waits for the write to reach the
engine (three ``clk`` cycles) and after ``hresetn`` for the synchronizers to
refill (three ``hclk`` cycles). These give about 14 ``hclk`` cycles, bounded
at 20. After a CTRL write one snapshot that starts once the handshake is idle
makes the copy current, because the handshake goes idle more than four
``hclk`` cycles after the engine has taken the write and a snapshot is in
flight for less than that. After ``hresetn`` two snapshots are awaited.

The crossings are bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk`` period with ``set_false_path -hold``, because the synchronizer or
handshake makes the capture time irrelevant and only the skew of the bus into
its data register matters.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Each 512-bit stage is clock-gated by its valid through ``mxd_clock_gate``,
an ICG cell whose test enable is on ``scan_en``.

There are 16 scan chains, 0 to 14 on ``clk`` and 15 on ``hclk``, balanced
within a domain. No chain crosses a domain. Flops are swapped to SDFH after
the floorplan and stitched by placement order after global placement. ASAP7's
SDFH has only a QN output, so the chains invert. The reset synchronizers stay
off the chains. The scan ports stand in the RTL with the outputs tied low.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 8 24 18 26

   * - Macro
     - Count
     - Use
     - Size (um)
     - Pins
   * - ``fakeram7_64x256``
     - 16
     - Tile banks 0 to 7, two halves each
     - 33.25 x 46.8
     - All on the left edge, M4
   * - ``fakeregfile_64x64``
     - 2
     - Command queue
     - 8.36 x 28.0
     - Left edge, ``rclk`` and ``wclk`` both on ``clk``

Both have typical-only Liberty, so sign-off derates them by 10%, and every
figure that rests on them is an estimate. The kit's behavioural model of the
first is empty and that of the second has the wrong ports. The project
writes its own models, read-first and without the kit model's OR on write.

Floorplan
---------

::

                 north: AHB, clk, hclk, rst_n, hresetn, scan
        +--------------------------------------------------+
        | ingress  queue  window  scoreboard  LSU  arbiter |
   west | dispatch, notices          AHB slave, crossings  | east
        |--------------------------------------------------|
        |  C0  | ch1 |  C1 ||  C2  | ch2 |  C3      row 3  |
        |  C0  | ch1 |  C1 ||  C2  | ch2 |  C3      row 2  |
        |--------------------------------------------------|
    L2  |  spine, 140 um: L2 registers, response           | array
        |  buffer, store staging, forward path, partner    |
        |  store, array registers                          |
        |--------------------------------------------------|
        |  C0  | ch1 |  C1 ||  C2  | ch2 |  C3      row 1  |
        |  C0  | ch1 |  C1 ||  C2  | ch2 |  C3      row 0  |
        +--------------------------------------------------+

The floorplan follows the data flow. The cores and the L2 are west of the
block and the array is east, so 512-bit rows cross the full width. They run
along a horizontal spine through the middle of the macro field.

* Four columns of four ``fakeram7_64x256``. C0 and C2 are mirrored (MY) so
  that their pins face east, and C1 and C3 are R0 so that theirs face west.
  Channel ch1 lies between C0 and C1, and ch2 between C2 and C3. C1 and C2
  stand back to back and the gap between them is blocked.
* Bank k of 0 to 3 is placed in macro row k of ch1, and bank k of 4 to 7 in
  row k-4 of ch2. Its low half is the west macro of the channel and its high
  half the east one, so all 1,040 pins of a bank face one channel segment.
  Each bank sends one read row with a registered port tag to the spine, where
  the crossbar steers it to operand A, operand B or store data, and each bank
  pair takes one write row selected on the spine.
* The spine runs between macro rows 1 and 2 from the west edge to the east
  edge. It holds the L2 port registers, the response buffer and the store
  staging at its west end, the forward path along it, and the partner store
  and the array port registers at its east end. The rows cross on it and on
  M6 over the macros, which block M1 to M4.
* Macro rows 0 and 1 sit on the south core edge. Rows 2 and 3 sit above the
  spine, and the control band above them holds the queue macros next to the
  dispatch pins.
* L2 pins are on the west edge and array row pins on the east edge, along the
  spine at two-track spacing on M4 and M6. Dispatch and notice pins are on the
  west edge beside the control band, and the array command pins on the east
  edge there. AHB, clock, reset and scan pins are on the north edge.
* A strip of rows beside a macro is at least 14 um wide, so that its rows get
  taps, or it is blocked.

Outline
~~~~~~~

The outline is a rectangle twice as tall as wide at 46% utilization, counted
as standard cells, taps and macros over the core on the placed design. The
macros take 16 x 1,556 + 2 x 234 = 25,366 um2. The cells come to about
9,000 um2 after the SDFH swap and with taps (estimate), and of this the swap
adds about 1,100 um2 to the synthesized area. That makes about 34,400 um2,
which at 46% needs 74,700 um2. Rounded up to a 2:1 rectangle this is about
194 x 388 um (45.7%). An outline sized from the synthesized area alone
(190 x 380 um) would place at 47.6%. The outline is set again from the first
synthesis count and frozen at RTL freeze.

As built, the outline is sized by the flow from the netlist after the scan
swap, with a placement growth factor for repair, tree and hold buffers
(doc/floorplan.rst). At 65,800 synthesized cells it is about 216 x 433 um.
The height is shared as two macro rows at the south edge (93.6 um), the spine
(140 um), two macro rows (93.6 um) and about 100 um of control band. The width
holds four columns (133 um), two channels of 27.7 um each, the blocked gap, a
west strip and the edge halos.

Spine and channels
~~~~~~~~~~~~~~~~~~

The spine's height is set by the pins. The east edge carries 1,574 array pins
and the west edge 1,089 L2 pins. At two-track spacing M4 (48 nm pitch) and M6
(64 nm pitch) give about 18 pin slots per micrometre of edge, so 1,574 pins
need about 87 um. A 20 um spine had 729 slots on its two edges together, and
the east port registers would have needed 91 to 113% of its end.

The same height carries the rows across the middle of the field. There, 2,560
row wires met about 2,410 usable horizontal tracks with a 20 um spine and M6
over the macros. The 90 um spine adds about 70 um of M4 and M6, about 2,500
tracks, of which roughly half are usable between cells and straps (estimate).
Global route showed that this was not enough. With the rows buffered and the
write rows shared, a 91 um spine overflowed by 12,032 tracks in its middle,
and a 140 um spine by 1,078 (runs/spine_height.rst), so the spine is 140 um.

At the spine's lower edge a vertical cut met 6,234 wires against 6,185 usable
tracks with a 20 um spine, when the response buffer and the store staging sat
in a band south of the field and sent their rows down and back up. With both
on the spine beside the L2 pins those rows no longer cross the cut.

The channels are 27.7 um wide (20 to 28 um allowed). They carry each bank's
read row down and its pair's write row up to the spine on M3, M5 and M7, and
over the macros beside them, and they are wider than the 14 um needed for
taps.

Power grid
~~~~~~~~~~

The grid has M1 and M2 followpins, M5 and M6 straps (M5 over the macros
reaches their M4 supply pins), vias through M7, and an M8 and M9 mesh whose
M9 straps are the block's supply pins. Signal routing uses M1 to M7.

Static IR drop is at most 2.5% per rail. Every macro is taken as active, at
6 mW for each ``fakeram7_64x256`` and 2 mW for each ``fakeregfile_64x64``,
100 mW in all. The block is flat, so the whole 2.5% belongs to this level and
is not shared with another. The total is about 150 mW at the typical corner
in 0.075 mm2, about 2 W/mm2, most of it in the macros (estimate).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Value
   * - Corners
     - Setup at SS, 0.63 V, 100 C with 5% OCV. Hold also at FF.
   * - Modes
     - ``func`` and ``shift``
   * - Clocks
     - ``clk`` 1.071 ns, ``hclk`` 4.0 ns, asynchronous. Shift 10 ns.
   * - Uncertainty
     - Setup 30 ps. Hold 5 ps in A0, 10 ps in B0.
   * - Max transition
     - Data nets 120 ps in A0 and 90 ps in B0. Clock nets 90 ps.
   * - Input and output delay
     - West dispatch and notices 480 ps, west L2 port 540 ps, east array
       430 ps, AHB 2.0 ns. Minimum 0.
   * - Vt mix
     - LVT as base, SLVT on at most 25% of cells, RVT where slack allows
   * - Size
     - About 50,000 standard cells plus 18 macros
   * - Outline
     - Twice as tall as wide, 46% utilization
   * - Pin sides
     - Core and L2 west, array east, AHB, clocks, resets and scan north
   * - Routing
     - Signals on M1 to M7
   * - Static IR drop
     - At most 2.5% per rail
   * - Hold buffers
     - At most 10% of cell area
   * - B0
     - Hold uncertainty 10 ps and data max transition 90 ps, as an ECO within
       the limits below

B0
~~

B0 raises hold uncertainty to 10 ps and lowers data max transition to 90 ps.
It is a timing ECO on the routed A0 database. Macros, pins and the clock tree
stay frozen, at most 3% of standard cells are added, resized or moved, setup
WNS at SS stays at or above zero, hold buffers stay within 10% of cell area,
and the result is proved equivalent to the unchanged RTL. At the first full
pass the nets between 90 and 120 ps and the endpoints with hold slack under
10 ps are counted. If their fixes would pass 2% of the cells, A0's repair
margins are raised before A0 is closed.

Unit interfaces
---------------

All signals below are on ``clk`` and reset by the synchronous active-high
``reset`` from ``mxd_reset_sync``. They are one-cycle pulses unless marked as
levels.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - From, to
     - Signals
   * - Ingress to window
     - ``alloc_valid``, ``alloc_seq[15:0]``, ``alloc_line[37:0]`` (accepted
       allocate, registered), ``done_valid``, ``done_seq[15:0]``
   * - Window to ingress and AHB slave
     - ``window_count[5:0]`` (level), ``window_free`` (a done freed an
       entry), ``notice_error`` (a done matched nothing)
   * - Scoreboard to LSU
     - ``lsu_issue_valid``, ``lsu_issue_ready``, ``lsu_issue_store``,
       ``lsu_issue_tile[2:0]``, ``lsu_issue_line[37:0]``,
       ``lsu_issue_stride[15:0]``, ``lsu_issue_seq[15:0]``
   * - LSU to scoreboard
     - ``lsu_row_written``, ``lsu_row_tile[2:0]``, ``lsu_row_index[5:0]``
       (a load row is in its bank), ``lsu_load_done``,
       ``lsu_load_tile[2:0]``, ``lsu_store_done``, ``lsu_store_tile[2:0]``,
       ``lsu_busy`` (level)
   * - Scoreboard to array sequencer
     - ``cmp_issue_valid``, ``cmp_issue_ready``, ``cmp_issue_op[15:0]``,
       ``cmp_issue_dst[2:0]``, ``cmp_issue_src_a[2:0]``,
       ``cmp_issue_src_b[2:0]``, ``row_valid[511:0]`` (level, bit
       ``{tile, row}``)
   * - Array sequencer to scoreboard
     - ``cmp_reads_done`` (operand stream of the oldest COMPUTE finished),
       ``cmp_write_done``, ``cmp_write_tile[2:0]``, ``array_busy`` (level)
   * - LSU to array sequencer
     - ``fwd_valid``, ``fwd_tile[2:0]``, ``fwd_row[5:0]``,
       ``fwd_data[511:0]``, every load beat from the west input register
   * - AHB slave to engine
     - ``ctrl_enable``, ``ctrl_forward_enable`` (levels, engine side of the
       CTRL handshake)
   * - Events to the counters
     - ``beat_event`` and ``order_stall_event`` and ``l2_error_event`` (LSU),
       ``forward_event`` and ``bank_stall_event`` (array sequencer)

The LSU and the array sequencer connect directly to the ``l2_*`` and
``arr_*`` ports.
