Hold on the routed layout
=========================

The layout of e50050a (``final.def`` sha256 438b8977d44e...) failed sign-off's
hold check at FF by 0.5 ps, in both modes, on one port input:

::

   thrymr_mxd:slack:hold/func/FF: -0.000541 ns (at least 0), l2_rsp_tag[0] to u_lsu.rsp_tag[0]$_DFF_P_/D; 1 of 47435 endpoints miss, by 0.000541 ns in all
   thrymr_mxd:slack:hold/shift/FF: -0.000541 ns (at least 0), l2_rsp_tag[0] to u_lsu.rsp_tag[0]$_DFF_P_/D; 1 of 47435 endpoints miss, by 0.000541 ns in all

The flow's final stage read the same path at +4.6 ps and the design's worst
hold at +2.2 ps, so nothing in the flow saw the miss. The layout was built
again here from a clean checkout of e50050a, to the same ``final.def``, and
``signoff run signoff/thrymr_mxd.toml --only slack`` on it gave the same
path at -0.5 ps.

Cause
-----

The flow extracts the routed layout with the layout tool's own
``extract_parasitics``, with the kit's rules and via resistance. Sign-off
extracts with OpenROAD and the same rules. On this layout the two differ
more than the 0.3 ps that ``runs/hold_correlation.rst`` found on release
1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout tool's extraction
     - Sign-off's extraction
   * - Nets, capacitance in all
     - 108,946, 414.3 pF
     - 108,910, 388.4 pF
   * - Capacitance of a net against sign-off's, median
     - +11.9%
     - 0
   * - Capture clock at ``u_lsu.rsp_tag[0]``, FF
     - 254.6 ps
     - 259.9 ps
   * - Hold at ``u_lsu.rsp_tag[0]``, FF, the flow's timer
     - +4.58 ps
     - -1.26 ps

The clock of ``u_lsu.rsp_tag[0]`` runs down a long branch
(``clkbuf_4_0_0_clk`` to ``clkbuf_5_2_0_clk``) whose stages sign-off reads
2.6 to 2.9 ps slower each, while the budgets' reference register sits near
the mean arrival. The flow's timer on sign-off's FF parasitics read the path
within 0.7 ps of sign-off (-1.26 against -0.54 ps), so the timer and the
constraints are not the cause. Over the 3,228 endpoints that both
extractions put under 25 ps at FF, the flow read hold a median 0.28 ps
better than on sign-off's parasitics, and at worst 7.36 ps better
(``u_lsu.credit_in``). A margin on the flow's own extraction would have to
cover that worst case: 553 endpoints lie under 12 ps there.

OpenROAD's ``extract_parasitics`` on the routed DEF, with the rules, via
resistance and model index that sign-off uses, gave every one of the
108,910 nets exactly sign-off's capacitance.

Fix
---

Commit 2dc10d8 adds a make rule that extracts ``8_route.def`` with OpenROAD
(``flow/extract.tcl``, written as ``8_route.spef``), and a hold repair at the
start of the final stage (``flow/hold_eco.tcl``). The repair reads that
extraction at both corners, reads the constraints again, pads the endpoints
under ``FINAL_HOLD_MARGIN`` (5 ps) at FF, legalizes the new and resized cells
alone, and routes only their nets again. The clock repeaters, fill and the
final extraction follow as before.

The trial below ran the new extraction and final stage from the routing
database of the clean e50050a build, the other stages being unchanged, and
then ``signoff run signoff/thrymr_mxd.toml --only slack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - e50050a
     - Trial of 2dc10d8
   * - Worst hold at FF before the repair, on OpenROAD's extraction
     - not run
     - -1.26 ps (``u_lsu.rsp_tag[0]``)
   * - Cells added or resized by the repair
     - none
     - 44, no routing violation after them
   * - Placed standard cells, cell area
     - 103,380, 16,805.2 um2
     - 103,421, 16,807.5 um2
   * - Sign-off hold, func, FF
     - -0.5 ps (``u_lsu.rsp_tag[0]``)
     - +5.3 ps (``u_crossbar.opb_data[220]``)

Not checked here
----------------

The trial's sign-off run was stopped once func at FF had reported, because
the release run of 4515725 had rebuilt the same ``final.def`` (sha256
5d42e507bf97...) from a clean checkout. The shift mode, setup and every
other check of that layout come from the release run
(section Release run below).

The layout tool's extraction still serves the final stage's reports, the
views, the own checks outside the release run and the B0 ECO's later rounds.
Its 6.7% of extra capacitance was not traced further.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran from a clean
checkout of commit 4515725 on the 15-core host. It built the A0 layout in
993 s (``final.def`` sha256 5d42e507bf97..., the trial's) and ran A0's
sign-off in 10,213 s, with the trials above sharing the host for its first
hour:

::

   PASS  slack        42 of 42 items passed, 3985 s
   PASS  electrical   13 of 13 items passed, 3976 s
   PASS  ir           2 of 2 items passed, 6932 s
   OPEN  goals        6 of 8 items passed, 0 s
           fail std_cell_power_mw: 39.018 (at most 37.9) [open: ...]
           fail cell_area_um2: 16808 (at most 16700) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN thrymr_mxd (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of 895f4c6
     - Release run of 4515725
   * - Setup, func SS / shift SS
     - +35.3 / +657.7 ps
     - +102.4 / +667.4 ps
   * - Hold, func FF
     - +9.0 ps
     - +5.3 ps (``u_crossbar.opb_data[220]``)
   * - Worst data slew at SS
     - 107.3 ps
     - 110.2 ps (limit 120)
   * - Port skew, clk at SS
     - 26.3 ps
     - 32.6 ps (limit 53.6)
   * - Static IR drop, VDD / VSS
     - 1.80% / 2.01%
     - 1.80% / 2.01%
   * - Placed cells, cell area
     - 106,432, 17,000.8 um2
     - 103,421, 16,807.5 um2
   * - Power in all, standard cells
     - 195.03 mW, 39.353 mW
     - 194.65 mW, 39.018 mW

The two open goals are listed in ``signoff/pending``. The A0 rows of
``runs/signoff.csv`` now hold this run's figures, among them the setup slack
of 0.1024 ns that the record of 895f4c6 (0.0353 ns) no longer matched.

The run then built B0 on this layout (``build/b0/eco.summary``: 387 cells
added, 182 resized, none moved, 0.548%) and ran its sign-off:

::

   PASS  slack        42 of 42 items passed, 4407 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS thrymr_mxd_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

B0 reads setup +84.5 ps at SS, hold +3.9 ps at FF with 10 ps of
uncertainty, and 0.555% of cells changed by sign-off's count. Its rows of
``runs/signoff.csv`` are renewed from this run too.
