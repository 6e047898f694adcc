Thrymr-MXD integration
======================

Thrymr-MXD is the dispatch and tile-register front end of the cluster's matrix
engine, delivered as one flat ASAP7 hard block. The cluster's store path and
the L2 connect on the west edge, the compute array abuts the east edge, and the
AHB-Lite configuration slave, clocks, resets and scan are on the north edge.
Inside are 16 ``fakeram7_64x256`` tile-bank macros and 2 ``fakeregfile_64x64``
command-queue macros, which you do not see at the boundary.

The outline is a rectangle of 217.08 x 434.16 um (0.0942 mm2), width by
height, with its origin at the lower-left corner. It was frozen with the RTL
and stays the same in B0. The block routes its signals on M2 to M7, fills M8
with its supply mesh and brings its supplies out as straps on M9.

The behaviour at the ports is specified in `Thrymr-MXD interface
<interface.html>`_, and the design behind it in `Thrymr-MXD design
<plan.html>`_. This guide refers to their sections by title.

Pins
----

The block has 3,023 signal pins on the west, east and north edges and none on
the south edge. Within a row of the table the pins are placed in the order
listed, from south to north on the west and east edges and from west to east
on the north edge. Every bus runs from bit 0 upward.

.. list-table::
   :header-rows: 1
   :widths: 8 16 9 7 60

   * - Edge
     - Stretch (um)
     - Layers
     - Pins
     - Order
   * - west
     - 97.6 to 236.5 (spine)
     - M4, M6
     - 1,089
     - ``l2_req_data`` and ``l2_rsp_data`` bits 0 to 255, interleaved bit by
       bit, then ``l2_req_credit``, ``l2_req_line``, ``l2_req_tag``,
       ``l2_req_valid``, ``l2_req_write``, ``l2_rsp_credit``,
       ``l2_rsp_error``, ``l2_rsp_tag``, ``l2_rsp_valid``, ``l2_rsp_write``,
       then data bits 256 to 511
   * - west
     - 333.2 to 430.7 (control band)
     - M4
     - 236
     - ``snot_done_seq``, ``snot_done_valid``, ``snot_line``,
       ``snot_ready``, ``snot_seq``, ``snot_valid``, ``disp_ack_seq``,
       ``disp_ack_valid``, ``disp_data``, ``disp_ready``, ``disp_seq``,
       ``disp_valid``
   * - east
     - 97.6 to 236.5 (spine)
     - M4, M6
     - 1,553
     - ``arr_opa_data``, ``arr_opb_data`` and ``arr_res_data`` bits 0 to 255,
       interleaved bit by bit, then ``arr_op_row``, ``arr_op_valid``,
       ``arr_res_row``, ``arr_res_tile``, ``arr_res_valid``, then data bits
       256 to 511
   * - east
     - 335.3 to 428.6 (control band)
     - M4
     - 21
     - ``arr_cmd_dst``, ``arr_cmd_op``, ``arr_cmd_ready``, ``arr_cmd_valid``
   * - north
     - 24.3 to 86.3
     - M5
     - 34
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[15]``,
       ``scan_out[0]`` to ``[15]``
   * - north
     - 99.6 to 110.7
     - M5
     - 4
     - ``rst_n``, ``clk``, ``hclk``, ``hresetn``
   * - north
     - 119.6 to 203.9
     - M5
     - 86
     - ``ahb_haddr``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``,
       ``ahb_hwdata``, ``ahb_hwrite``
   * - top
     - full height
     - M9
     - 2
     - ``VDD`` and ``VSS``, five straps each (see `Power pins and the M9
       grid`_)

The stretch gives the centres of the first and last pin, in y on the west and
east edges and in x on the north edge. Pin slots lie on every second track of
the pin layers (0.096 um apart on M4, 0.128 um on M6), less the tracks that
supply straps close. The pins of a row are spread evenly over its slots, and
on the spine the slots of M4 and M6 are merged in order of position, so the
layer of one spine pin does not follow from its bit number. Take it from the
LEF.

The order is set by ``flow/pins.tcl``. The stretches, layers and counts above
were read from the PINS section of the routed ``build/flow/final.def`` of the
second whole A0 sign-off run (commit 7942858). The routed build of commit
929a327, which carries the denser power grid, has an identical PINS section.

The compute array abuts the east edge, so its pins must meet the east spine
and band pins at the same positions and layers.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 34 30

   * - Clock
     - Functional period
     - Shift period
     - Domain
     - Source
   * - ``clk``
     - 1.071 ns (933.7 MHz)
     - 10 ns
     - Engine, dispatch and store notices, L2 port, array port, scan chains
       0 to 14
     - Memory fabric clock
   * - ``hclk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - AHB slave, scan chain 15
     - AHB clock, asynchronous to ``clk``

``clk`` is derived from the memory fabric clock. The store path, the L2 and
the array must run synchronously to it, because the dispatch, notice, L2 and
array links are single-cycle protocols on ``clk`` and the block has no
synchronizer on them. The period of 1.071 ns meets both the 933 MHz target
and one eighth of the LPDDR5X-7467 data rate (933.375 MHz). ``hclk`` has no
relation to ``clk``, and you should declare the two asynchronous in your chip
constraints. Apart from ``rst_n`` and the scan controls, every port belongs to
one of the two clocks, as the port tables of the interface show, so the chip
needs no crossing constraint of its own for the block.

The constraints give both clocks 30 ps of setup uncertainty and 5 ps of hold
uncertainty (10 ps in B0), and they hold clock nets to 90 ps of transition.

Only the AHB slave talks across the two domains, and it does so inside the
block:

* CTRL writes go from the slave to the engine through a four-phase handshake.
* The engine sends its copy of CTRL, the STATUS fields, the counters and its
  error events back to the slave as snapshots, through a second four-phase
  handshake that repeats without pause.
* The synchronized engine reset reaches the slave through a two-flop
  synchronizer, for STATUS.IN_RESET.

The request and acknowledge of each handshake pass two-flop synchronizers,
and the handshake words are held stable until the synchronized request loads
them. The constraints bound every crossing path to one ``clk`` period with
``set_max_delay -ignore_clock_latency`` and drop its hold check. The delays
that software sees through these crossings are bounded in the interface,
sections Engine values and CTRL.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 36 16

   * - Reset
     - Domain
     - Assertion
     - Release
     - Minimum
   * - ``rst_n``
     - engine
     - asynchronous
     - through a two-flop synchronizer, bypassed when ``test_mode`` is 1
     - 4 ``clk`` cycles
   * - ``hresetn``
     - AHB slave
     - synchronous to ``hclk``
     - synchronous to ``hclk``, with no synchronizer in the block
     - 4 ``hclk`` cycles

Both clocks must run while their resets are asserted, because the block's
flops reset synchronously. ``hresetn`` is timed as an ordinary AHB input, so
your reset controller must release it in step with ``hclk``.

An engine reset alone clears the engine's queues, window, scoreboard,
load-store unit, credit counters, counters and mode. Instructions in flight
are lost, and the tile contents are left undefined. The AHB slave keeps
running. STATUS.IN_RESET reads 1, CTRL accesses do not wait, and a CTRL write
made during the reset takes effect after it. The reset is not local to the
block, because its link partners take part in it:

* The dispatch and notice path, the L2 and the array must reset with
  ``rst_n`` and release within 3 ``clk`` cycles of the block.
* ``rst_n`` must stay asserted until the L2 has performed or dropped every
  request made before the reset and dropped their responses.
* After the release the store path must present again the allocate notice of
  every store that is still pending, before any dispatch entry.
* Neither side of the L2 port may send its first credit sooner than 4 cycles
  after its own release.

An AHB reset alone clears the slave, its side of the crossings and the ERROR
bits. The engine keeps running with its mode. ``ahb_hreadyout`` is high during
the reset, and the first transfer after the release is taken. STATUS and the
counters read 0 until the first snapshot arrives, and a CTRL read waits for
it.

The rules are stated in full in the interface, sections Clocks and resets,
Engine reset alone, AHB reset alone and Credits.

Port budgets
------------

The data and control ports are registered at the boundary, each behind a
port buffer. The budget is
the part of the period that the constraints leave to the logic and wires
outside the block, in both directions. It is set as the maximum input delay
and the maximum output delay, with a minimum of 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 20

   * - Ports
     - Clock
     - Budget
     - Share of period
   * - ``disp_*``, ``snot_*``
     - ``clk``
     - 480 ps
     - 44.8%
   * - ``l2_*``
     - ``clk``
     - 540 ps
     - 50.4%
   * - ``arr_*``
     - ``clk``
     - 430 ps
     - 40.1%
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 2.0 ns
     - 50%
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` bits 0 to 14
     - ``clk``
     - 535.5 ps
     - 50%
   * - ``scan_in`` and ``scan_out`` bit 15
     - ``hclk``
     - 2.0 ns
     - 50%
   * - every port but the clocks and ``rst_n``, shift mode
     - both
     - 5.0 ns
     - 50%

The budgets count from the clock at the block's port registers, not from the
clock pin. The constraints reference the register clock pin nearest the mean
arrival, so a budget assumes that your partner's registers see the edge at the
same time as the block's port registers. Sign-off holds the port registers'
clock arrivals within 5% of the period of their mean (53.6 ps on ``clk``).

Inputs are driven by ``BUFx2_ASAP7_75t_L`` in the constraints. Outputs see
10 fF, and the ``arr_*`` outputs 5 fF, because the array abuts the block. In
functional mode ``scan_en`` and ``test_mode`` are held at 0 by case analysis,
and in shift mode at 1. ``rst_n`` has no input delay. It is bounded to one
``clk`` period from the pin (1.071 ns, or 10 ns in shift mode), with no hold
check.

Liberty timing model
--------------------

``make views`` writes a timing model of the routed block at the slow and the
fast corner. Each session reads the kit's cells at its corner alone, the final
layout, the functional constraints with propagated clocks and the parasitics
extracted from the routed layout, and writes an extracted timing model. One
extraction serves every corner. The slow-corner session also writes the LEF
abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 22 46

   * - View
     - Conditions
     - File
   * - SS
     - 0.63 V, 100 C
     - ``build/flow/views/thrymr_mxd_slow.lib``
   * - TT
     - typical
     - hand-off set only (see `Building the views`_)
   * - FF
     - 0.77 V, 0 C
     - ``build/flow/views/thrymr_mxd_fast.lib``
   * - LEF
     -
     - ``build/flow/views/thrymr_mxd.lef``

Time the block at chip level with the model in place of its netlist, and keep
these points in mind:

* The arcs start at the ``clk`` and ``hclk`` pins and include the block's
  clock tree. In the final A0 run (commit 2b85421) the clock report, on
  sign-off's parasitics, read a mean arrival at the registers of 371.3 ps on
  ``clk`` and 106.6 ps on ``hclk`` at SS, and 240.1 ps and 61.8 ps at FF. A partner whose
  registers see the clock earlier or later than that gains or loses the
  difference from its budget.
* Paths through the SRAMs rest on typical-only SRAM views, which the
  constraints derate by 10% either way at every corner. Their figures are
  estimates.
* The model covers the functional mode only. Time scan shift with the
  netlist, the SPEF and the shift constraints.
* The model writer leaves out exceptions with ``-to`` or ``-through`` and
  warns so. In the functional constraints these are only the crossing bounds
  between the two domains' registers, which do not reach a port.
* The model has combinational arcs from ``rst_n`` to the seven ready, valid
  and credit outputs of the engine (``disp_ready``, ``disp_ack_valid``,
  ``snot_ready``, ``l2_req_valid``, ``l2_rsp_credit``, ``arr_cmd_valid``,
  ``arr_op_valid``). Asserting ``rst_n`` clears the reset synchronizer at
  once, and the reset forces these outputs low. They are reset assertion
  paths, which the block's constraints time only by the one-period bound on
  ``rst_n``.
* The pins carry the data-net transition limit, 120 ps on the outputs and a
  little less on the inputs in A0. The B0 views carry B0's 90 ps.

In the final A0 run (commit 2b85421) the block met setup at SS with +80.1 ps
and hold at FF with +0.8 ps (run record *A0 closure*, section Final run). The
setup figure includes paths through the SRAMs and is an estimate. The worst
clock-net pin reads 80.9 ps of slew at SS, under the 90 ps that clock nets are
held to.

Power pins and the M9 grid
--------------------------

The block has one supply pair, ``VDD`` and ``VSS``. Its grid runs from the
rails on every row up to the M9 straps, which are its only supply pins.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 14

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps, also over the macros to their M4 supply pins
     - 0.12
     - 5.4
   * - M6
     - straps, 2.7 um pitch over the register files
     - 0.288
     - 10.8
   * - M7
     - straps, 4.32 um pitch over the register files
     - 0.544
     - 21.6
   * - M8
     - mesh, no signals
     - 1.6
     - 6.4
   * - M9
     - straps, the block's supply pins
     - 1.6
     - 43.2

The M9 straps run north to south over the whole height, from y = 2.151 um to
432.009 um. They come in five pairs, each ``VSS`` strap 3.2 um west of its
``VDD`` strap (centre to centre).

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - Net
     - Strap centres, x (um)
   * - ``VDD``
     - 13.36, 56.56, 99.76, 142.96, 186.16
   * - ``VSS``
     - 10.16, 53.36, 96.56, 139.76, 182.96

Your chip grid must connect to all ten straps, and along their length rather
than at one end, because sign-off holds each whole strap at the ideal supply
(see `IR drop`_). The abstract blocks M9 only over the five strap pairs, so
chip signals can cross the block on M9 between them. M8 is filled by the
block's mesh and has no room for chip wiring. The strap positions were read
from the same routed DEF as the pins and from the LEF abstract of that run.

IR drop
-------

The specification allows a static IR drop of at most 2.5% per rail, and the
whole of it belongs to this block. Sign-off reads the static drop with ideal
supplies at the block's M9 pin shapes, five for ``VDD`` and five for ``VSS``.
It takes every macro as active, at 6 mW for each ``fakeram7_64x256`` and
2 mW for each ``fakeregfile_64x64``, and the cells at the power that its
power check finds for the bench's workload.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Rail
     - Drop
     - Limit
     - Run
   * - ``VDD``
     - 1.80%
     - 2.5%
     - the final A0 run, commit 2b85421
   * - ``VSS``
     - 2.01%
     - 2.5%
     - same run

The grid of the second whole A0 sign-off run (commit 7942858) read 5.69% on
``VDD`` and 5.84% on ``VSS``, and the denser grid answers it. The worst drop
of the final run lies at bank 4's high macro, as in the closing run. The macros' power is only what their views and the assumed figures
state, so the drop is an estimate.

These figures start at the block's M9 pins. The drop of the chip grid between
your supply and those pins is not in them. Your chip budget must add it on top
of the block's figure, because the block's 2.5% leaves nothing for it.

Scan and test mode
------------------

The block has 16 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 shift on ``clk`` and chain 15 on ``hclk``, and
no chain crosses a domain. The chains are cut so that those of one clock
differ by at most one flop.

.. list-table::
   :header-rows: 1
   :widths: 20 14 20

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 14
     - ``clk``
     - 1,414 or 1,415
   * - 15
     - ``hclk``
     - 290

The lengths are from the stitching report of the second whole A0 sign-off
run (commit 7942858), 21,504 flops in all. That run's scan shift check passed
through all 16 chains of the final netlist. The lengths follow the placement
and can change by a few flops with another layout.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20

   * - Pin
     - Functional mode
     - Shift mode
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1, static

In shift mode the tester drives both clocks at 100 MHz. ``scan_en`` reaches
both domains and drives the test enable of every clock gate. ``test_mode``
bypasses the engine reset synchronizer, so that the tester drives the engine
reset directly, and the two flops of that synchronizer stay off the chains.
Every scan flop has only an inverted output, so each flop of a chain inverts.
Whether a whole chain inverts depends on its length and on the inverters
between its flops, and the scan shift check prints it for each chain. The
``scan_out`` pins are not reset and carry meaning only while shifting. In
functional mode tie ``scan_en`` and ``test_mode`` low.

B0 stepping
-----------

B0 is a timing ECO on the routed A0 layout. It tightens two limits and
changes the layout only by sizing and buffering.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Limit
     - A0
     - B0
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Max transition, data nets
     - 120 ps
     - 90 ps
   * - Max transition, clock nets
     - 90 ps
     - 90 ps

Everything else stays. The logic, the macros, the pins and their order, the
outline and the clock tree are frozen, and the port budgets and clocks do not
change. At most 3% of the standard cells may be added, resized or moved, setup
slack at SS must stay at or above zero, hold buffers must stay within 10% of
the cell area, and the result must be proved equivalent to the unchanged RTL.
The B0 constraints are the A0 ones with the two limits replaced.

For integration, B0 has the same pins, outline and M9 straps, so the LEF
abstract you place against is the same. You take new timing views (Liberty,
netlist, SPEF and the B0 constraints) and a new GDS.

On the routed A0 layout of commit 7942858, ``make b0-margins`` counted 10 nets
over 90 ps at SS and 66 endpoints with less than 10 ps of hold slack at FF,
76 fixes against 115,123 cells (0.07%). In the final run (commit 2b85421)
the ECO added 839 cells and resized 117 (0.82%), and B0's sign-off passed
with +80.0 ps of setup at SS and +0.2 ps of hold at FF with 10 ps of
uncertainty, every net under 90 ps. The run record *B0 timing ECO* gives the
figures.

Building the views
------------------

Every view is rebuilt from a checkout with the ASAP7 kit and the tools that
the *Tools* guide in the tools folder lists. Each target runs the stages it
needs, from synthesis on, and writes under ``build/``. ``LAYOUT_THREADS`` sets
the thread count of the layout stages (8 by default).

.. list-table::
   :header-rows: 1
   :widths: 24 56

   * - Command
     - Result
   * - ``make final``
     - routed layout, ``build/flow/final.def``, ``final.v`` and
       ``final.spef``
   * - ``make gds``
     - ``build/flow/final.gds``, the layout merged with the cells' layouts
   * - ``make views``
     - ``build/flow/views/``, the Liberty models at SS and FF and the LEF
       abstract
   * - ``make b0``
     - the B0 ECO on the routed A0 layout, ``build/b0/final.def``,
       ``final.v``, ``final.spef`` and ``final.gds``
   * - ``make b0-margins``
     - what the B0 limits would call for on the routed A0 layout
   * - ``make handoff HANDOFF_LEVEL=a0``
     - the A0 set in ``build/handoff/a0``
   * - ``make handoff HANDOFF_LEVEL=b0``
     - the B0 set in ``build/handoff/b0``

The kit has no layout for the two SRAM macros, so the GDS holds them as
empty cells under their macro names, and sign-off's DRC and LVS take them as
their LEF pins.

``make handoff`` is the way to get the whole set for a stepping. It writes the
GDS, the LEF abstract, the Liberty models at SS, TT and FF, the netlist, the
SPEF and the constraints of both modes into ``build/handoff/a0`` or
``build/handoff/b0``, as ``HANDOFF_LEVEL`` selects, with a manifest that lists
every file. It reads only a finished layout, so build it first (``make gds``
for A0, ``make b0`` for B0). The *Hand-off views* guide gives the contents.
