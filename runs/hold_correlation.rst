Hold correlation on the port inputs
===================================

Sign-off reads hold on the L2 response inputs worse than the flow's timer and
the B0 ECO's timer read it on the same parasitics. The ECO carries a 6 ps
guard for the difference. This record finds the cause on the A0 layout of
releases 1.0 and 1.0.1 (``final.def`` sha256 df2b45875ba1...), with
sign-off's extraction of it, both from the final run in
``runs/signoff_time.rst``, and with the flow's own extraction. The fix
belongs to the next layout change and is not applied here.

One path, stage by stage
------------------------

Sign-off's worst hold path in func at FF runs from ``l2_rsp_data[72]`` to
``u_lsu.rsp_data[72]``, +0.8 ps. The flow's timer, on sign-off's FF
parasitics read as the B0 ECO reads them (constraints first, extraction
after), puts the same path at +9.0 ps. Stage by stage the two reports agree
on the derated data path (40.7 against 40.6 ps from the input delay to the
register), the register's hold time (0.5 ps), the capture clock path (257.7
against 257.8 ps at the register's clock pin), the 5 ps uncertainty and the
pessimism removal (none, in both: the launch is an input delay, so no clock
path is shared). They differ in one line, the input external delay:

.. list-table::
   :header-rows: 1

   * - Timer
     - Input delay counts from
     - Its clock arrival at FF
     - Hold slack
   * - Sign-off
     - ``u_crossbar.ch2_s[80]``
     - 223.4 ps
     - +0.8 ps
   * - Flow, constraints read before the parasitics
     - ``u_crossbar.ch2_a[400]``
     - 231.6 ps
     - +9.0 ps
   * - Flow, constraints read again after the parasitics
     - ``u_array_seq.arr_opa_data[223]``
     - 222.9 ps
     - +0.3 ps

Cause
-----

The port budgets count from the register whose clock arrives nearest the
mean (``at_mean_arrival``), and that register is chosen when the
constraints are read. Sign-off reads them in a session of one corner with
the tree built. The routing and final stages and the B0 ECO read them before
their parasitics (``load_timing`` ahead of ``estimate_parasitics`` or
``read_spef``), so the register is chosen on arrivals without wires, and at
FF its clock comes 8.2 ps after the register that sign-off counts from.
Every input port's hold is then read about 8 ps better than sign-off reads
it. The
output budgets count from the same register, so their setup may shift too;
that was not measured here. Read again once
the parasitics are in place, the choice falls within 0.5 ps of sign-off's
and the path within 0.5 ps of sign-off's slack, on the safe side.

On the flow's own extraction the same holds: the worst port path
(``l2_rsp_data[104]``) reads +9.1 ps with the constraints read first and
+0.4 ps read again after, so the two extractions differ by a few tenths of a
picosecond on these paths and do not explain the gap.

``make hold-reference`` (``scripts/hold_reference.tcl``) writes both
readings. With ``CLOCK_PARASITICS`` it times on sign-off's extraction. The
figures above are from that script on the layout and parasitics named above.

Next
----

Read the constraints again after the parasitics in the routing stage, the
final stage and the B0 ECO, and then derive the ECO's guard from sign-off's
B0 hold against the ECO's last figure, in place of the blanket 6 ps. Both
change the layout and belong to the next release.

Trial of the fix
----------------

The routing stage was run again from the clock-tree database of the 1.0.1
final run with one change, ``load_timing`` right after the first
``estimate_parasitics -global_routing``, and the final stage with
``load_timing`` after its ``read_spef``. The change was not committed.
``signoff run signoff/thrymr_mxd.toml --only slack`` then timed the trial
layout with its own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - Trial
   * - Listed hold buffers
     - 10,817
     - 11,250
   * - Worst port hold, flow, constraints read after the parasitics
     - +0.4 ps
     - +5.0 ps
   * - Sign-off hold at FF, worst path
     - +0.8 ps (``l2_rsp_data[72]``)
     - +3.7 ps (``l2_rsp_data[429]``)
   * - Sign-off setup at SS, worst path
     - +80.1 ps
     - +91.8 ps

Hold repair in the routing stage now sees the port inputs as sign-off does,
and 433 more hold buffers give them the margin that the stage asks for. The
trial is not signed off as a whole, and the ECO was not run on it.

Fix in release 1.1
------------------

Commit 30e9f44 reads the constraints again after the parasitics in the
routing stage, in the final stage, and in the B0 ECO after sign-off's
parasitics and after each round's own extraction. The release candidate of
1.1 (run P of ``runs/area_recovery.rst``, rebuilt from a clean checkout of
commit 292f557) was timed by sign-off at A0 and, after the ECO, at B0.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1 candidate
   * - Hold at FF, flow's final stage
     - +4.2 ps
     - +8.5 ps
   * - Hold at FF, A0 sign-off
     - +0.8 ps (``l2_rsp_data[72]``)
     - +7.4 ps (``scan_in[15]`` to the hclk chain's first flop)
   * - Setup at SS, A0 sign-off
     - +80.1 ps
     - +57.9 ps (``disp_valid`` to ``u_ingress.entry_data[53]``)
   * - Hold buffers in the A0 layout
     - 10,951
     - 7,356
   * - B0 ECO: cells added and resized
     - 839 and 117 (0.819%)
     - 42 and 52 (0.084%), with the derived guard below
   * - B0 ECO: hold at FF, own extraction, last round
     - +6.4 ps
     - +3.5 ps
   * - Hold at FF, B0 sign-off
     - +0.2 ps
     - +2.4 ps (``runs/eco_b0.rst``, section Guard of release 1.1)

The flow's final hold now reads 1.1 ps over sign-off's worst (+8.5 against
+7.4 ps), where it read 3.4 ps over in 1.0.1, and the L2 response inputs are
no longer the worst hold paths of A0: sign-off's worst is the hclk chain's
scan-in port. The worst register-to-register hold paths read +10.5 ps.
