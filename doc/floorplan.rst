Floorplan
=========

The block is a rectangle twice as tall as it is wide. Four columns of four
``fakeram7_64x256`` tile-bank macros fill the south two thirds, split by a
horizontal spine that carries the row datapath from the L2 pins on the west
edge to the array pins on the east edge. The control band with the two
``fakeregfile_64x64`` command-queue macros lies above the macro field. The
layout scripts in ``flow/`` build this floorplan from the netlist, and
``make floorplan`` runs them. The settings, stage by stage, are in
``flow/config.tcl``.

.. code-block:: text

          north: AHB, clk, hclk, rst_n, hresetn, scan
      +--------------------------------------------------+
      | queue (west)      control band                   |
      |--------------------------------------------------|
      | strip | C0 | ch1 | C1 || C2 | ch2 | C3    rows 3, 2 |
      |--------------------------------------------------|
   L2 |  spine                                           | array
      |--------------------------------------------------|
      | strip | C0 | ch1 | C1 || C2 | ch2 | C3    rows 1, 0 |
      +--------------------------------------------------+

Outline
-------

The outline is sized so that standard cells, taps and macros cover 46% of
the core on the placed design. The script sums the netlist's cell area with
every ``DFFHQN`` flop counted at the size of its ``SDFH`` scan twin, scales it
by the growth that repair adds during placement, adds the macros and an
estimate of the taps, and solves for the die width at an aspect ratio of 1:2
with a core margin of 2.16 um. The width is rounded up to 0.27 um, so that
both sides fall on the site and row grid. The derivation is printed in the
floorplan log.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Term
     - Value
   * - Standard cells after the scan swap
     - 12,818 um2
   * - Placement growth (placed cell area over swapped netlist area)
     - 1.32
   * - Macros, 16 + 2
     - 25,366 um2
   * - Taps and end caps, estimated
     - 270 um2
   * - Die
     - 218.43 x 436.86 um
   * - Core
     - 214.11 x 432.54 um

The growth factor is measured, not assumed. The first placement of the
synthesized netlist at a growth of 1.04 reached 50.2% (17,333 um2 of placed
cells against 13,127 um2 after the swap), so the factor was set to 1.32. Once
the outline is frozen, set ``FROZEN_DIE_WIDTH`` and the derivation is only
printed beside it.

The outline is frozen at 217.08 x 434.16 um. The integration notes hand it
to the chip, and the die-area goal of the limits holds it. The
specification's 46% sized it, and was set low because the block is
wire-bound: the rows and the bank channels need the tracks, and the spine
overflowed when it was shorter. Area recovered in a later release therefore
lowers the placed utilization and does not shrink the outline, and the
floorplan check bounds utilization from above (``UTILIZATION_MAX``, 47%,
the target and the one point of tolerance that the check held before)
rather than around the target. The 1.1 design places at 45.74% (16,464 um2
of cells and taps and 25,366 um2 of macros in a 91,453 um2 core) and routes
at 46.63% (check floorplan and sign-off of the release run of commit
e446190), against 45.83% placed in 1.0.

Macro field
-----------

The columns run C0, ch1, C1, C2, ch2, C3 from west to east. C0 and C2 are
mirrored (MY) so that their pins face east, and C1 and C3 are placed R0 so that
theirs face west. Each channel therefore holds the pins of both halves of its
banks. Bank k of 0 to 3 sits in macro row k of ch1 and bank k of 4 to 7 in row
k-4 of ch2, the low half in the west column. The script finds the macros by
master and takes the bank index and half from the hierarchical name.

C3 is placed flush with the east core edge. Each channel is as wide as the core
allows within 20 to 28 um, and C1 and C2 stand back to back with a placement
blockage over the gap between them. Width left over goes to strips beside the
outer columns if such a strip can hold a tapped row (14 um plus the halo),
else to the blocked gap. At the present outline the channels are 27.66 um
wide and the 23.8 um left over forms a strip west of C0.

Macro positions are on a grid of 0.432 um in x and 2.16 um in y. The y grid is
a multiple of both the row height (0.27 um) and the M4 pitch (0.048 um), so the
macros' M4 pins lie on tracks. Rows 0 and 1 sit on the south core edge, and
rows 2 and 3 sit above a spine of 140 um, which rounds up to 140.4 um. The
control band takes the rest of the height, about 100 um at the present
outline. The spine was 90 um at first, and global route then overflowed in
its middle (runs/spine_height.rst).
Macros carry a halo of 2.16 um in x and 1.08 um in y, and row pieces narrower
than 14 um are dropped, so that every row keeps a tap.

Channel width
-------------

A channel is sized from the wires that leave a bank pair at its mouth on
the spine. The two banks of a pair can both be read in one cycle (operand A
on row r and B on row r-1 often fall in one pair), so both read rows cross
the mouth, 1,024 wires. The pair shares one write row of 512 wires, because
the arbiter grants at most one write to a pair in a cycle. With addresses,
enables and the clock, the demand comes to about 1,560 wires.

A channel of width w offers vertical tracks on M3, M5 and M7 at pitches of
0.036, 0.048 and 0.064 um, which is about 64 tracks per micron, or 48 after
the 25% global-route adjustment and about 45 once the M5 and M7 straps are
taken out. The widest channel that the plan allows, 28 um, gives about
1,250 tracks, so the rest of a pair's wires must climb to M5 and M7 over the
neighbouring macros, which offer about 27 tracks per micron of macro width.
The channels are therefore set as wide as the plan allows, and the M6 over
the macro rows takes the jogs onto the macros.

Row repeaters
-------------

The 512-bit rows cross the floorplan from the L2 pins to the array pins and
climb the channels to the banks, and the bank enables reach every bank pin
of a pair. Release 1.0 left these nets to the placer's and the repair's
buffering, which put about 24,000 buffers on the rows and 5,800 on the
selects and enables (``runs/cell_growth.rst``). The stage ``5_3_rows``
(``flow/rows.tcl``), between scan stitching and placement repair, buffers
the ports and can plan these nets instead. The plan is off in release 1.1
(``ROW_PLAN 0``): on every routed trial it left more cells and area than
the repair it replaced, and with the write gates at the banks it crowded
the channels until routing failed (``runs/area_recovery.rst``). With the
plan on, the stage does the following.

* It takes the placer's buffers off every net with an end on a row
  register, a bank row or select pin, a 512-bit port or a bank write gate.
  A tree of the placer's buffers and inverter pairs goes whole, and only
  when each load sits behind an even number of inverters.
* It moves each bank write gate, the gate whose only loads are ``wd_in``
  pins (one gate serves both banks of a pair), to the middle of its pins on
  the channel side, outside the macro halo. The write row and the bank's
  enables then fan out to the banks along the spine and the channels,
  rather than each bank pin reaching back into the spine.
* Every net found by that query (ends on row registers, bank pins, 512-bit
  ports and the moved gates) whose pins span more than one segment gets a
  repeater tree: a spanning tree of its pins rooted at the driver, with
  L-shaped edges that bend off the macros, cut bottom-up wherever the wire
  below a point exceeds the pitch or its wire and pins exceed the segment
  load. A cut that would fall on a macro moves sideways to the macro's halo,
  into the channel or the strip beside it.
* The repeaters and the segments between them are kept from later repair
  (``dont_touch``), so that setup and slew repair neither buffer those
  segments again nor resize the repeaters. The segment from the net's
  driver to its first repeaters, and every segment into a row register's
  data pin or a port, stay free: hold repair, in the flow and in the B0 ECO,
  mends the L2 response inputs with buffers on their last segment, and port
  buffering needs the port's net.

The repeater and its pitch come from ``scripts/repeater_pitch.py``, which
reads the slow-corner Liberty of the buffers and the platform's resistance
and capacitance of M4 to M6, the layers that the rows run on. It takes the
far-end transition as the driver's transition into the whole load, joined
in quadrature with ln 9 times the wire's Elmore delay, for an input slew at
the target and 4 fF of pins at the far end. The target is 82.8 ps, 8% under
the 90 ps limit of B0, which is the margin that the B0 ECO repairs slew to on
the flow's extraction, so that B0 needs no slew fix on the planned
segments. The routed length is taken as 1.2 times the planned one.

::

   repeater_pitch: target 82.8 ps (8% under 90 ps), input slew at the target, 4 fF of pins at the end, routes 1.2 times the planned length
   repeater_pitch: M4: 20.3 ohm/um, 0.189 fF/um
   repeater_pitch: M5: 19.3 ohm/um, 0.172 fF/um
   repeater_pitch: M6: 11.9 ohm/um, 0.176 fF/um
   cell                      area_um2  input_fF  wire_um  pitch_um  cells_per_mm  area_per_mm
   BUFx2_ASAP7_75t_R           0.0729     0.506     35.5        29          34.5        2.514
   BUFx3_ASAP7_75t_R           0.0875     0.588     59.5        49          20.4        1.785
   BUFx4_ASAP7_75t_R           0.1021     0.511     74.0        61          16.4        1.673
   BUFx4f_ASAP7_75t_R          0.1166     0.949     77.5        64          15.6        1.823
   BUFx5_ASAP7_75t_R           0.1166     0.588     87.0        72          13.9        1.620
   BUFx6f_ASAP7_75t_R          0.1458     1.119     96.5        80          12.5        1.823
   BUFx8_ASAP7_75t_R           0.1750     0.796    102.5        85          11.8        2.058
   repeater_pitch: chosen BUFx5_ASAP7_75t_R: pitch 72 um, 13.9 cells and 1.620 um2 per mm, input 0.588 fF
   repeater_pitch: segment load: 20.4 fF with 86 um of wire (4.0 fF of pins), 25.4 fF with 5 um

Above about 90 um the wire's own resistance sets the transition, so larger
buffers reach little further. ``BUFx5`` takes the least area per millimetre,
and ``ROW_PITCH`` (72 um) and ``ROW_SEGMENT_LOAD`` (20 fF) in
``flow/config.tcl`` carry its figures. Run ``make repeater-pitch`` to print
the table again.

Wire estimates
--------------

Until global routing, timing and repair see each wire only as its length,
priced at one resistance and capacitance per micron. The platform's values,
32.3 ohm/um and 0.173 fF/um, come from a correlation on small designs, whose
nets run mostly on M2 and M3. On this block the long nets run higher. On the
1.1 candidate's routed layout, nets shorter than 20 um average 32.5 ohm/um,
nets from 20 to 50 um 23.3 ohm/um and longer nets 19 to 20 ohm/um. Priced at
32.3 ohm/um, the buffered segments of the 512-bit rows looked slower to the
placer and to repair than they route, and the rows took more buffers than
their timing needed.

The flow therefore prices signal wires before global routing at the kit's
layer values weighted by the length routed on each layer of that layout
(``SIGNAL_WIRE_RC`` in ``flow/config.tcl``). Run ``make wire-rc`` to derive
them from a routed layout (``WIRE_RC_DEF``, by default the build's
``final.def``). On the candidate's layout (commit 292f557) it printed::

   wire_rc: M2     226947.2 um   11.6%   46.2 ohm/um  0.1845 fF/um
   wire_rc: M3     333696.9 um   17.0%   36.3 ohm/um  0.1540 fF/um
   wire_rc: M4     396298.1 um   20.2%   20.3 ohm/um  0.1894 fF/um
   wire_rc: M5     464408.8 um   23.6%   19.3 ohm/um  0.1716 fF/um
   wire_rc: M6     264740.6 um   13.5%   11.9 ohm/um  0.1761 fF/um
   wire_rc: M7     278579.2 um   14.2%   12.5 ohm/um  0.1470 fF/um
   wire_rc: total 1964670.7 um
   wire_rc: nets of 0 to 20 um: 84674, 377739.5 um, 32.5 ohm/um
   wire_rc: nets of 20 to 50 um: 25440, 836553.5 um, 23.3 ohm/um
   wire_rc: nets of 50 to 100 um: 3681, 230426.8 um, 20.2 ohm/um
   wire_rc: nets of 100 um and more: 3243, 519950.9 um, 19.0 ohm/um
   wire_rc: SIGNAL_WIRE_RC 0.0235 0.1708 (kohm/um, fF/um)

The layouts of trials S and Z, built with these values, give 0.0234 and
0.1707 again (``runs/area_recovery.rst``), so the values need no second pass.
Short nets are priced low by about a quarter, which moves a 10 um net's
delay by well under 1 ps. Once every net has global routes, the
routing and final stages estimate from the routes' own layers and, where the
layout tool offers it, from the kit's extraction rules (``tools/README.rst``,
section Layout estimates). The clock tree keeps its own value for M5.

Pins
----

The row pins stand on the spine at two-track spacing on M4 (0.096 um) and M6
(0.128 um). Tracks that an M6 power strap closes are skipped. Data pins of
the buses on one edge are interleaved bit by bit, with the control pins in
the middle of the spine.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 15

   * - Pins
     - Edge and stretch
     - Pins
     - Slots
   * - ``l2_*``
     - west, spine
     - 1,089
     - 1,578
   * - ``arr_*`` rows
     - east, spine
     - 1,553
     - 1,578
   * - ``disp_*``, ``snot_*``
     - west, control band (M4)
     - 236
     - 1,583
   * - ``arr_cmd_*``
     - east, control band (M4)
     - 21
     - 1,583
   * - scan, clocks and resets, AHB
     - north (M5)
     - 34, 4, 86
     - 621, 145, 828

The slots come to about 17.7 per micron of spine, so the 1,553 array row pins
need 88 um of it, and with the halos a spine of about 90 um is the shortest
that holds them at two-track spacing. The 140 um spine, set by the tracks that
cross its middle, leaves the east edge about 63% full. The table above is from
the 91 um spine.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 20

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
     - straps
     - 0.288
     - 10.8
   * - M7
     - straps
     - 0.544
     - 21.6
   * - M8
     - mesh, no signals
     - 1.6
     - 6.4
   * - M9
     - mesh, supply pins of the block
     - 1.6
     - 43.2

Vias from M6 to M7 use a cut pitch of 0.078 um and vias from M8 to M9 a cut
pitch of 0.114 um, because the default via arrays break the kit's cut
spacing. Signal routing uses M2 to M7, and clock routing M4 to M7.

The first whole sign-off read 5.85% of static drop on VDD, worst at the two
register files and at the east bank column, with M8 at a 43.2 um pitch. The
drop lay in the strap metal. Each register file draws about five times a bank
macro's current density and was crossed by only two narrow M5 straps, and M8
stopped 13 um short of the east column. M8 therefore runs at its densest
pitch, the M7 straps are offset by 15 um so that their last pair lies over the
east column, and a macro grid adds M6 straps at 2.7 um and M7 straps at
4.32 um over the register files. The flow's own analysis, with sign-off's
powers and the kit's resistances, reads 2.00% on VDD and 1.99% on VSS with
this grid (6.73% and 6.85% before on the same assumptions). Sign-off has not
run on it yet.

Clock tree
----------

The tree is built on the registers of each clock with BUFx8 and BUFx12
buffers, wires estimated on M5, a skew target of 25 ps and clusters of 24
sinks within 40 um. The tree builder puts BUFx8 on most leaf clusters, which
BUFx12 would oversize, and BUFx12 above them. Clock gates are balanced with
the free branches by the tree builder.

Clock slew
~~~~~~~~~~

Clock nets must stay within 90 ps at every corner, in A0 and in B0. Sign-off's
A0 slew check applies the data limit of 120 ps to every pin, so the clock limit
is held by the flow and by the own clock check, which reads every pin on a
clock net with sign-off's parasitics. The routed layouts before this check
passed the registers' clock pins at 85.7 ps, but the input pins of the buffers
below the largest clock gates read up to 98 ps with sign-off's parasitics,
because one ICGx2 or one buffer drove the top net of a gated branch that
spans about 95 x 130 um.

After the tree, every driver of a clock net whose sinks exceed 78 ps at the
slow corner on global routes is upsized (ICGx2 to ICGx5, BUFx12 to BUFx24), in
up to six rounds. The 12 ps under the limit covers detailed routing and the
difference between the global-route estimate and the extraction. Upsizing
alone left the top nets of the large gated branches over the target, since
their wire, not the driver, sets the slew. A buffer that is already a BUFx24
and drives four loads or more is therefore split: a copy takes the same input,
the loads go to the nearer of two groups by place, and each of the two
drivers moves half the way from the buffer's place to its group's middle.
The branch keeps its number of stages, so the split does not add the 20 to
30 ps of a stage inserted below the driver, which skewed the branch in the
earlier attempts (``runs/closure_a0.rst``). Moving the drivers all the way to
their groups' middles moved the long wire to their common input. A net with
fewer than four loads is left alone for the same reason. An SRAM pin's own
buffer at BUFx24 is moved halfway to its pin instead.

A net that this leaves over the target is repeated on the routed layout.
Once detailed routing ends, the route stage extracts the routed wires, and
each pin of a clock net of fewer than four loads that reads over 80 ps at SS
(90 ps less the 8% that the B0 ECO keeps for the extractions' difference)
gets a repeater of its driver's size halfway from the driver, or the tree's
root buffer where the driver is a clock gate. Only the repeaters are
legalized, and only the touched nets are routed again
(``flow/clock_repeaters.tcl``). On the release run of commit e446190 no such
pin read over 80 ps and the step added no repeater; the worst clock pin read
81.9 ps at SS and 75.7 ps at FF on sign-off's parasitics (own checks). The
step was made for a feed of 160 um from a BUFx24 to an SRAM clock buffer,
which read 109.5 ps at SS on an earlier layout (``runs/area_recovery.rst``,
section Clock repeater).

The flow's final extraction gives the cut layers the kit's via resistance,
which the technology LEF leaves out. It then reads clock slew within 2 to 7%
of sign-off's extraction, against about 5% low without it.

After the clock repeaters, the final stage repairs hold on the routed
layout. OpenROAD extracts ``8_route.def``, repeaters included, with the
kit's rules and via resistance, as sign-off does, and the endpoints under
5 ps at FF on that extraction get hold cells, with only their nets routed
again (``flow/hold_eco.tcl``). The layout tool's own extraction reads some
long clock branches faster than sign-off's, by up to 7.4 ps of hold, so a
margin on it would have padded over 500 endpoints (``runs/hold_final.rst``).

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins are taken off the clock nets before the tree is built,
because the tree builder would otherwise put them on a macro tree of their
own, clocked far from the registers. Each pin is then hung on a BUFx12 of its
own and fed from the ungated part of the register tree. The feed is chosen in
a few rounds on global routes: each round times every pin, fits the delay from
feed to pin against distance, and moves the pin to the feed predicted to land
nearest the registers' mean latency. A pin that no feed brings within 20 ps
goes on its latest early feed, reaching up to 300 um where every near feed is
late, and BUFx2 delay buffers are put in front of its buffer, as many as the
delay seen per buffer at that pin calls for, until it lands within 10 ps. The
pin's buffer and its delay buffers stand halfway between the feed and the
pin.

The bound on a pin's offset from the registers' mean follows from the SRAM
paths. An SRAM clocked late by d gains d on setup into the macro and on hold
out of it, and loses d on setup out of the macro and on hold into it. The
table gives the worst slack of each class with the offset taken out, so that
each figure is the offset that class can absorb. It was read by
``make sram-paths`` on the closing A0 run (commit 8656aa1) with sign-off's
parasitics. The SRAM views are typical only, so these are estimates.

.. list-table::
   :header-rows: 1

   * - Path class
     - Corner
     - Limits an offset that is
     - Worst slack at zero offset (ps)
     - Macro
   * - Setup into the SRAM
     - SS
     - early
     - 181.9
     - bank 4 high
   * - Setup out of the SRAM
     - SS
     - late
     - 203.5
     - bank 4 high
   * - Hold out of the SRAM
     - FF
     - early
     - 185.4
     - bank 6 high
   * - Hold into the SRAM
     - FF
     - late
     - 5.1 after hold repair
     - command queue high

Setup and hold out of the macros would absorb offsets of about 180 ps.
Hold into the SRAMs is mended by hold buffers at whatever offset the tree
leaves, and the figure above is what repair left. Every picosecond of late
offset costs buffers on the address, data and enable inputs of the macro,
so the bound is set by cost, not by a path that would fail. The flow's
bound, ``SRAM_CLOCK_OFFSET_MAX`` in ``flow/config_finish.tcl``, is 60 ps at
either corner, a third of what setup allows. On the layout of the second
whole run, whose bank 0 low pin was 93 ps late, setup into that macro came
to 84.9 ps at zero offset, because repair had used the late clock. The
bound keeps repair from building on such an offset.

Scan
----

After the floorplan every ``DFFHQN`` flop is replaced by the ``SDFH`` cell of
the same drive, under the same name, with its SE pin on ``scan_en``. The
reset synchronizer (``u_reset_sync``) keeps its flops and stays off the
chains. After global placement the flops are sorted into their clock domains
by tracing each clock pin back through clock gates and buffers, ordered along
a serpentine of 10.8 um stripes, and cut into 15 chains on ``clk`` and one on
``hclk`` whose lengths differ by one flop at most. A chain runs from
``scan_in[i]`` to ``scan_out[i]`` and never ends on the first stage of a
synchronizer. ``SDFH`` has only an inverted output, so every flop of a chain
inverts. The stitching stage writes the order of each chain to
``build/flow/5_2_scan.chains``.

Scan order
~~~~~~~~~~

Once the clock tree is built, ``flow/scan_order.tcl`` orders the chains
again along it. A shift path from a flop to the next on the same clock leaf
net sees only the leaf's own skew, and on the 1.0 layout none of its 5,592
such links had a hold buffer, while 7,351 hold buffers sat on the 15,896
links between leaves. Each domain's flops are grouped by leaf net, the
leaves are put in a greedy nearest-neighbour tour from the scan ports on
the north edge, and the flops of a leaf follow each other, each leaf
entered at the flop nearest the last one. The domain is then cut, as the
stitch cut it, into 15 chains on ``clk`` and one on ``hclk`` that differ by
one flop at most, with no chain ending on a synchronizer's first stage.
Buffers that served the old shift paths alone are removed, and the repair
after the tree buffers the new ones. The stage writes the final order to
``build/flow/scan_chains.txt``, which the scan shift check reads.

A link between two leaves is mended with hold buffers, not a lockup latch.
A ``DLLx1`` latch takes as much area as three ``BUFx2`` hold buffers, adds a
clock pin to the tree and a state to every shift, and the crossings need
fewer buffers than that: ``make cell-growth`` reports the hold buffers on
every link between leaves, and how many of them exceed a latch's area.

Checks
------

``make check-floorplan`` holds the placed DEF and ``flow/config.tcl`` to the
floorplan and scan targets: the frozen outline, utilization at or under its
ceiling (section Outline), aspect ratio, macro columns,
orientations and bank slots, channel widths, the spine, the blocked gap,
halos, row strips, pin sides, stretches, layers and spacing, supply pins,
routing layers, and the chains (count, coverage, domains, balance, scan
enables of flops and clock gates, chain ends). It exits non-zero on any miss.
``make check-floorplan-bad`` shows that a mirrored C1 macro, a die off the
frozen outline and a utilization over a lowered ceiling are each rejected.

Results
-------

The figures come from ``make groute`` on the netlist synthesized at
``ORDER_DEPTH`` 16 with shared write rows for each bank pair (65,821 cells),
run C in the congestion record of the ``runs`` folder. Timing is at the slow
corner with global-route parasitics and ideal clocks. It rests on the
typical-only SRAM views, so these are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Value
   * - Utilization, placed
     - 45.31%
   * - Cells, placed (taps and buffers included)
     - 111,054
   * - Setup WNS / TNS after placement
     - +0.089 ns / 0
   * - Setup WNS / TNS at global route
     - +0.000 ns / 0
   * - Global-route overflow
     - 12,032 tracks, 6.2% of the die above capacity
   * - ``make check-floorplan``
     - 25 passed, 0 failed

The overflow beside macro rows 2 and 3 in ch2 and over C2 fell, but the
horizontal tracks in the middle of the spine, over C1 and C2, now hold most
of it (M2, M4 and M6). The overflow is still open. Fences or inclusive
regions that hold the spine's row registers to its ends, and soft blockages
over the channels, each made it worse, so the flow uses neither.
