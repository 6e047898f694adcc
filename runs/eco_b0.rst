B0 timing ECO
=============

B0 adopts two correlation rules on the routed A0 layout: hold uncertainty
rises from 5 to 10 ps, and data nets are held to 90 ps of transition instead
of 120 ps. ``make b0`` builds it from A0's unchanged RTL and scripts. It
starts from sign-off's extraction of the routed A0 layout: the SS and FF
parasitics of the A0 sign-off where that run's report names the present
``final.def`` (``scripts/signoff_input.py``), and otherwise its own
``signoff run --only parasitics``. Then ``eco/b0_eco.tcl`` repairs slew and
hold by sizing and buffering, legalizes only the new and resized cells,
destroys the wires of their nets and routes them again incrementally. Later
rounds time on the ECO's own extraction and repeat while a miss remains, up
to three rounds. Registers, clock gates, clock buffers and clock nets are
kept as A0 routed them, so the clock tree and register names stay.

Repair
------

Slew is repaired to 8% under 90 ps, because the flow's extraction can read
slew a few percent under sign-off's and routing the new wires can add a
little. The constraints hold ``test_mode`` constant by case analysis, and
the timer checks no slew on a constant net while sign-off's electrical
check does, so the ECO lifts the case analysis of the ports in
``ECO_CASE_PORTS`` around its slew repair and its slew count
(``runs/port_faults.rst``, section B0 slew on the test_mode net). Hold is
repaired against B0's 10 ps of uncertainty plus a guard of 2 ps for what the
ECO's timer reads better than sign-off (section Guard of release 1.1).
Hold is repaired only where it
fails at that uncertainty. With a margin of zero or more, the repair
also pads every endpoint that meets hold narrowly, for coupling and
variation: on the routed 7942858 layout that took 3,197 hold buffers and
954 resized cells for 38 endpoints under 4 ps, 3.51% of the cells, which is
over the whole budget. A margin of -0.01 ps leaves that out.

Final run
---------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
2b85421 built A0 with the split clock buffers, signed it off, then ran
``make b0`` in the same checkout. ``make b0`` took 129 s: the A0 sign-off's
report named the present ``final.def``, so its SS and FF parasitics served
and no extraction ran; the ECO took 18 s and the GDS the rest. Figures before
are on sign-off's parasitics of the A0 layout, after on the ECO's own
extraction, both with B0's constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Nets over 90 ps at SS
     - 3
     - 0
   * - Hold endpoints under 0 ps at FF (10 ps uncertainty)
     - 2
     - 0
   * - Hold WNS / TNS at FF
     - -0.5 ps / -0.6 ps
     - +6.4 ps / 0
   * - Setup WNS / TNS at SS
     - +78.3 ps / 0
     - +70.9 ps / 0
   * - Cells added, resized, moved
     -
     - 839, 117, 0 (830 of the added are hold buffers)
   * - Share of 116,783 cells, of the 3% budget
     -
     - 0.82%, 27% of the budget
   * - Router violations
     -
     - 0

The ECO converged in one round (956 cells changed, 1,917 nets rerouted). Its
hold buffers mend the endpoints that miss at 16 ps of uncertainty, the 6 ps
guard above B0's 10 ps, which is why 830 buffers answer two misses.

B0's sign-off, ``signoff run signoff/thrymr_mxd_b0.toml -j 4 --record``,
took 5,482 s and ended:

::

   SIGNOFF PASS thrymr_mxd_b0: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record
   PASS  frozen       5 of 5 items passed (logic, clock_tree, pins, pin_order, outline: 0 changes)
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst rebuffer10771/A 0.08299 ns (at most 0.09)
   PASS  goals        6 of 6 items passed (eco_cells_pct 0.82289, at most 3)

Setup is +80.0 ps at SS and hold +0.2 ps at FF with 10 ps of uncertainty,
port skew 38.7 ps, IR drop 1.80% and 2.01%, power 195.6 mW (estimate), DRC,
LVS and routing clean. The worst clock-net pin reads 80.9 ps at SS, the
worst data-net pin 83.0 ps. The worst hold path:

::

   hold func FF: slack 0.2 ps (clk)
     from l2_rsp_data[195] (input port clocked by clk)
     to   u_lsu.rsp_data[195]$_DFF_P_
     5 stages from 223.5 to 271.3 ps; largest:
         18.7 ps  rebuffer245/Y (BUFx4_ASAP7_75t_R)
         12.0 ps  hold76978/Y (BUFx2_ASAP7_75t_R)
         11.4 ps  hold76979/Y (BUFx2_ASAP7_75t_R)

The ECO's own timer read that layout's hold at +6.4 ps, sign-off at +0.2 ps:
on the L2 response inputs the two differ by about 6 ps here, against 4 ps on
the closing layout, so the 6 ps guard was used up. The own steps passed:
``make equiv-b0`` proved ``build/b0/final.v`` equivalent to the RTL (11 s,
scan_en held at 0, the 18 macros compared at their pins), scan shift through
the 16 chains of ``build/b0/final.v``, every macro in A0's place and
orientation, hold buffers 5.13% of cell area (11,647 listed, A0's and the
ECO's), SLVT 0.003%, clock nets 80.9 ps at SS and 78.3 ps at FF, and the
SRAM clock pins within 41.2 ps of the register mean. Paths through the SRAMs
rest on their typical-only views, so slack and power are estimates.

Release bars
------------

``signoff run signoff/thrymr_mxd_b0.toml -j 4 --release`` ran in the final
run's checkout of 2b85421, on its B0 layout and on the figures it had written
to ``runs/signoff.csv`` (committed unchanged in 6dd6e0e), with its own output
folder. It took 6,502 s and ended:

::

   PASS  frozen       5 of 5 items passed, 411 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.080032 hold_slack_ns=0.000156
   ... eco_cells_pct=0.82289
   SIGNOFF PASS thrymr_mxd_b0: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

Every recorded figure was repeated exactly. Both levels have now passed with
the release bars.

Results on the closing A0 layout
--------------------------------

The ECO below ran on the routed A0 layout of the closing run (8656aa1), with
sign-off's SS and FF parasitics of that run, using the ECO script of commit
e3368f5. Figures before are on sign-off's parasitics, after on the ECO's own
extraction, both with B0's constraints at the slow corner for slew and setup
and the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Nets over 90 ps at SS
     - 3
     - 0
   * - Hold endpoints under 0 ps at FF (10 ps uncertainty)
     - 24
     - 0
   * - Hold WNS at FF
     - -2.7 ps
     - +8.0 ps
   * - Setup WNS / TNS at SS
     - +65.7 ps / 0
     - +61.5 ps / 0
   * - Cells added, resized, moved
     -
     - 1,244, 97, 0 (1,215 of the added are hold buffers)
   * - Share of 116,916 cells, of the 3% budget
     -
     - 1.15%, 38% of the budget
   * - Router violations
     -
     - 0

The ECO converged in two rounds: the first changed 1,234 cells and rerouted
2,462 nets, the second changed 107 cells on 244 nets.

Sign-off's slack and electrical checks were then run on that B0 layout
(``signoff run signoff/thrymr_mxd_b0.toml --only slack,electrical``):

::

   PASS  slack        42 of 42 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst clkbuf_3_5__f__025735_/A 0.09243 ns (at most 0.09)
   figures: period_ns=1.071 setup_slack_ns=0.07535 hold_slack_ns=0.005269

B0 meets setup (+75.4 ps at SS) and hold (+5.3 ps at FF, with 10 ps of
uncertainty). Every data net is under 90 ps. The one pin over the limit is
the A0 clock-net pin that the A0 own check also fails (92.5 ps): it lies on
the frozen clock tree, so the ECO may not touch it, and B0's electrical check
stays failed until A0's tree is mended.

The own checks on that B0 layout, timed on the ECO's own extraction, passed:
hold buffers 5.46% of cell area (12,362 listed, A0's and the ECO's), SLVT
0.002%, SRAM clock pins within 27.3 ps of the register mean, and every macro
in A0's place and orientation (``check_floorplan.py --reference``). Their
clock-net slew reads 86.7 ps on that extraction. With sign-off's it is the
92.5 ps above.

Closing run
-----------

``make signoff`` of the closing run went on from A0 to B0 in the same
checkout, after the ECO script of commit e3368f5 was pulled into it (that
commit and the ones before it since 8656aa1 change only ``eco/`` and
documents, which no A0 step reads). ``make b0`` took 1,606 s: sign-off's
extraction of A0 1,446 s, the ECO 33 s and the GDS 124 s. Its summary is
identical, figure for figure, to the development run above. B0's sign-off, ``signoff run signoff/thrymr_mxd_b0.toml -j 4 --record``,
took 6,359 s and ended:

::

   SIGNOFF FAIL thrymr_mxd_b0 (not signed off): 28 passed; failed: electrical
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst clkbuf_3_5__f__025735_/A 0.09243 ns (at most 0.09)
   PASS  goals        6 of 6 items passed (eco_cells_pct 1.1581, at most 3)

The frozen check confirms that logic, clock tree, pins, pin order and
outline are A0's. Setup is +75.3 ps at SS and hold +5.3 ps at FF
(``l2_rsp_data[199]`` to its register, with 10 ps of uncertainty), port
skew 19.0 ps, IR drop 1.80% and 2.01%, power 195.9 mW (estimate), DRC, LVS
and routing clean. Of the own steps, scan shift through the 16 chains of
``build/b0/final.v`` and the macro comparison passed, hold buffers came to
5.46% of cell area, and the clock-net slew check failed on the same pin
(92.5 ps). The equivalence job stopped at once, because its rule in
``tools/tools.mk`` was expanded before ``B0_BUILD`` was set. With that
fixed, ``make equiv-b0`` in the same checkout proved ``build/b0/final.v``
equivalent to the RTL (scan_en held at 0, the 18 macros compared at their
pins). B0 is therefore not signed off only because of the A0 clock-net pin,
which ``signoff/pending`` lists for B0.

Earlier development runs
------------------------

.. list-table::
   :header-rows: 1

   * - A0 layout
     - Parasitics
     - Cells added, resized, moved
     - After: slew misses, hold WNS at FF
   * - 7942858, hold margin 4 ps
     - sign-off's
     - 3,203, 948, 0 (3.51%)
     - 5 (clock nets among them), +7.9 ps
   * - 7942858, hold margin -0.01 ps
     - sign-off's
     - 16, 19, 0 (0.03%)
     - 2 (clock nets, A0's own misses), +1.3 ps


Guard of release 1.1
--------------------

The ECO repairs hold against B0's 10 ps of uncertainty plus a guard for what
its own extraction reads better than sign-off. Release 1.0 used 6 ps, set
when the flow and the ECO read the constraints before the parasitics
(R5-1, ``runs/hold_correlation.rst``). With that fixed (commit 30e9f44), the
guard was derived on the A0 layout of the 1.1 candidate (run P of
``runs/area_recovery.rst``, ``final.def`` sha256 1a37253496be...): the ECO
ran from sign-off's extraction of that layout, in a checkout of its own,
and ``signoff run signoff/thrymr_mxd_b0.toml --only slack`` timed each
result.

.. list-table::
   :header-rows: 1

   * - Guard
     - Added
     - Resized
     - Hold cells
     - ECO share
     - ECO's last hold at FF, own extraction
     - Sign-off hold, B0
     - Sign-off setup, B0
     - Gap
   * - 6 ps
     - 54
     - 53
     - 12
     - 0.096%
     - +8.4 ps
     - +8.2 ps
     - +58.5 ps
     - 0.2 ps
   * - 1 ps
     - 42
     - 52
     - 0
     - 0.084%
     - +3.5 ps
     - +2.4 ps
     - +55.7 ps
     - 1.1 ps

Before the ECO the candidate's A0 layout read +2.5 ps of hold at FF under
B0's uncertainty on sign-off's parasitics, with no miss, and 5 nets over the
B0 ECO's slew target. The guard is the larger gap rounded up, 2 ps. With it
the ECO makes the same layout as with 1 ps (``final.def`` sha256
f848d99e2237... in both), because no path read under 2.5 ps, so the 1 ps
row above is its sign-off result. The B0 ECO of 1.0 took 839 cells and 117
resizings for the same job.

B0 on HM
--------

The release run of commit 68dd962 made B0 on HM's A0 layout (``make b0``,
198 s) with the 2 ps guard. Before the ECO that layout read, on sign-off's
parasitics under B0's uncertainty, 12 nets over the ECO's slew target, no
hold miss, hold +4.5 ps at FF and setup +51.6 ps at SS. The ECO took three
rounds (96, 143 and 5 cells changed) and ended with 105 cells added and 131
resized of 104,441 (0.226%), no hold cell, no routing violation, setup
+42.7 ps and hold +3.9 ps on its own extraction. One net stayed over its
slew target: ``clknet_6_0_0_clk``, the clock feed of the SRAM buffer
``clkbuf_macro_11``, which the ECO keeps frozen with the rest of the tree
(``runs/area_recovery.rst``, section Release run of HM).

B0's sign-off read hold +3.6 ps at FF (``l2_rsp_data[256]`` to its
register, 10 ps of uncertainty) against the ECO's last +3.9 ps on its own
extraction: a gap of 0.3 ps, inside the 2 ps guard, which therefore stands.
Setup read +60.2 ps at SS. Sign-off counted 105 cells added, 131 resized
and 12 moved by legalization (0.237%, at most 3%). Its electrical check
failed on ``clkbuf_macro_11/A`` alone (109.4 ps at SS against B0's 90 ps),
the A0 clock pin that the ECO leaves alone; commit c11dc12 repeats that net
in A0 (``runs/area_recovery.rst``, section Clock repeater).

On the A0 layout with that net repeated (commit c11dc12, run on the same
routed layout), the ECO added 103 cells and resized 128, left no net over
its slew target, and read hold +2.8 ps; sign-off's slack check read +3.3 ps
and its electrical check passed every pin (``runs/area_recovery.rst``,
section Clock repeater).
