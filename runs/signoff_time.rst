Sign-off time-out (release 1.0.1)
=================================

Release 1.0 (commit 2b85421) passed sign-off in its release record, but one
``make signoff`` from a clean checkout of 76d5fad (the same design) on a
slower host ended SIGNOFF FAIL for A0. Every figure that it measured matched
the release record. One step did not finish:

::

   ERROR sdc          0 of 1 items passed, 14742 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/thrymr_mxd/timing/func/SS/audit.log
   ERROR exceptions   (same step)
   ERROR constrained  (same step)
   ERROR clocks       (same step)
   FAIL  record       14 of 15 items passed
           fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL thrymr_mxd (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record

That host ran the whole A0 sign-off in 15,409 s against 6,480 s in the
release record. The audit of func at SS was stopped at 60 minutes in its
per-port pass. The shift audit had finished in 47 minutes.

The audit repeated
------------------

The 1.0 design was built here from a clean checkout of 76d5fad (layout
stages 588 s at eight threads). Sign-off runs one openroad session for each
mode and corner (the timing session), and then an audit session for each
set of corners that read the same constraints. Each session sources the
constraints from the checkout when it starts. Times below are from each
session's command file to its last output, on a 15-core host with 47 GB.

Two things went wrong in these first runs, and they are told here because
they limit what the runs show. The crossing exceptions named by clock
(below) were tried by editing the same checkout while the build and the
first sign-off run were going:

* The build's clock-tree stage, which reads the constraints several times,
  read the edited exceptions part of the way. That build (``final.def``
  sha256 0b6aca0d63fe...) is therefore not the 1.0 layout, which the final
  run below rebuilt (sha256 df2b45875ba1...), though it is the same design
  at the same size (115,638 standard cells against 115,944).
* Of the run meant to time the register lists (``signoff run
  signoff/thrymr_mxd.toml --only sdc,exceptions,constrained,clocks -j 2``
  with its own ``--out``), the timing sessions that started before the edit
  read the lists, and every later session, the audits among them, read the
  exceptions named by clock. Its exceptions check failed on that mixture
  (16 exceptions found across the sessions, 6 matching no path).

A second run of the same command, from a separate checkout with the
exceptions named by clock and ending at the receiver cells (a first draft
of b16a3f4, which ends them at the receivers' D pins), ran beside it on the
same build. What the two runs measured:

.. list-table::
   :header-rows: 1

   * - Session
     - Register lists
     - Named by clock
   * - Effective SDC of func, lines
     - 52,569
     - 9,525
   * - Timing, func SS / TT / FF
     - 361 / 373 / 347 s
     - 468 / 448 / 417 s
   * - Timing, shift SS / TT
     - 334 / 409 s
     - 476 / 511 s
   * - Audit, func (all corners)
     - not measured here (final run below)
     - 2,127 s (to D pins), 2,236 s (to cells)
   * - Audit, shift SS and TT
     - not measured here
     - 2,052 s (to D pins)
   * - STA-1010 warnings in the func audit
     - not measured here
     - 1,000, then suppressed

The audit session is the longest single tool run of sign-off, 35 to 37
minutes here against its 60-minute time-out, with the exceptions named by
clock. The timing sessions took longer with them, not shorter. The final
run times the audit with the register lists on the 1.0 layout.

What dominates
--------------

The audit's log and its table show where its time goes. After reading the
layout and the constraints (five to six minutes), it searches from each of
the block's 2,981 ports in turn, once with the path exceptions held back and
once with them, and writes a row for each port. Its copy of the constraints
without the path exceptions was the same file, byte for byte, in both runs.
The rest of the session, about 1,800 s for 5,962 searches, is about 0.3 s a
search, and each search reaches the 43,009 register data pins of the flat
block. A probe of our own (not committed) timed ``find_timing_paths
-path_delay min_max -from`` for every 60th input port of the build above
in openroad at two corners, from a clean checkout of 76d5fad and from one of
b16a3f4: 1.53 s a port with either form of the constraints.
So the audit's time is one search for each port, twice, on a block of this
size. In the final run below, with the register lists, the func audit took
1,638 s and the shift audit 1,614 s, against 2,127 and 2,052 s with the
exceptions named by clock in the runs above (two audits side by side there,
one at a time here): the lists do not set it.

The 1,000 warnings that clk and hclk have no common period come from the
pass with the exceptions held back, where the crossing paths are timed
between the 1,071 ps and 4,000 ps clocks. The timer stops printing them at
1,000. The func audit of the final run, with the register lists, has the
same 1,000. The shift audit has none, because both clocks run at 10 ns
there.

The crossing exceptions named by clock
--------------------------------------

Commit b16a3f4 wrote the four crossing exceptions from the launching clock
(``-from [get_clocks hclk]``) to the data pins of the synchronizer and
handshake receivers, in place of ``-from`` a list of every register of the
launching domain (about 21,000 names for the engine side, once for the
maximum delay and once for the hold false path). On the 1.0 layout, with the
layout constraints, every crossing path into the 209 receivers had the same
startpoint and the same setup and hold slack as before, and the effective SDC
of func fell from 52,569 to 9,525 lines. Its commit message gives the timing
session of func at SS as 8 against 13 minutes. That was read from folder
dates, and the sessions' own start and end give 468 against 361 s.

The layout built on it differed from the 1.0 layout from the first
timing-driven repair in global placement on (2,818.0 against 2,825.1 um2
added there, on the build above), and its ``final.def`` had sha256
d994522637... where 1.0's has df2b45875ba1.... ``make cell-growth`` on the
two routed layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 layout (final run, cd4e8bd)
     - Named by clock (b16a3f4)
   * - Routed standard cells, without taps and end caps
     - 115,944
     - 121,018
   * - Their area
     - 17,579.3 um2
     - 17,986.3 um2
   * - Hold buffers, listed
     - 10,817
     - 13,849
   * - of them before scan inputs
     - 7,230
     - 9,004
   * - Scan-enable and scan-in buffering
     - 3,045
     - 5,040
   * - Repair buffering on the 512-bit rows
     - 24,078
     - 23,764

The exceptions covered the same paths, so this is the flow's answer to a
different form of the same constraints, not a need of the design. It still
cost 5,074 cells and 407 um2. Since the audit took as long with either form,
the register lists were not the cause, and release 1.0.1 keeps them and the
layout of 1.0 (commit cd4e8bd takes b16a3f4 back). The message of cd4e8bd
compares with the mixed build above (115,638 cells, 10,700 hold buffers);
the table gives the comparison with the 1.0 layout itself. The clock form is
the better way to write these exceptions and comes back with the next layout
change, where the scan and hold buffering are reworked anyway.

The fix
-------

Sign-off's ``patience`` multiplies every tool's time-out. Both sign-off
configurations now set ``patience = 3``, with the reason beside it. Without
it the audits' 27 minutes are 45% of their 60-minute time-out and the
longest bench run's 6 minutes are 60% of its 10 minutes. With it each of
the longest tool runs of the final run below finishes within a fifth of its
time-out. Nothing
else changed: the constraints, the flow and the design are those of release
1.0, and the layout is the same.

Final run
---------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
cd4e8bd on the 15-core host. The layout took 824 s at eight threads and gave
``final.def`` sha256 df2b45875ba1f46022123580f6cb38800cfb5867e9225e1466c6bc01a732deee,
with the flow's figures of 1.0 (setup +70.9 ps, hold +4.2 ps at FF on its own
extraction). The records of 1.0 hold no sha256 of its ``final.def``. The
flow's inputs (RTL, constraints, flow scripts and settings) are those of
2b85421 byte for byte, and every figure below matched, so this is taken to
be the same layout. ``signoff run`` took 8,693 s at four jobs and ended:

::

   PASS  bench        16 of 16 items passed, 775 s
   PASS  exceptions   3 of 3 items passed, 8302 s
   PASS  clocks       16 of 16 items passed, 8302 s
   PASS  constrained  19 of 19 items passed, 8303 s
   PASS  sdc          23 of 23 items passed, 8305 s
   PASS  routing      5 of 5 items passed, 8680 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thrymr_mxd: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

The lock check had nothing to compare in that checkout. ``signoff lock`` in
the project's own checkout passes. The 17 figures it wrote to
``runs/signoff.csv`` are those of release 1.0, every one (setup +80.1 ps,
hold +0.8 ps, 195.57 mW, 17,579 um2 of cells, 98,205 timed endpoints, 10
exceptions covering 7,142 endpoints). The bench check passed all twelve
runs, ``+test=engine_reset`` and ``+test=forward`` among them. The own steps
that followed passed: xcheck, scan shift through the 16 chains, the
floorplan check and the own checks (clock-net slew 80.9 ps at SS and 78.3 ps
at FF, SRAM clock pins 41.2 and 19.6 ps from the register mean, hold buffers
4.79% of cell area as the check of cd4e8bd counts them, from the hold list;
4.85% with the 134 unlisted ones that the check counts since b9214af).

The longest tool runs of A0's sign-off, from each run's command file to its
last output, against the time-out that ``patience = 3`` gives it:

.. list-table::
   :header-rows: 1

   * - Tool run
     - Time
     - Time-out
   * - Audit of func (openroad)
     - 1,638 s
     - 180 min
   * - Audit of shift (openroad)
     - 1,614 s
     - 180 min
   * - Coverage, ``+test=own_order``
     - 608 s
     - 60 min
   * - Timing sessions, six (openroad)
     - 355 to 415 s
     - 180 min
   * - Mutants, ``+test=own_order`` again
     - 403 s
     - 60 min
   * - Gate-level run, ``+test=conflicts``
     - 376 s
     - 60 min
   * - Bench, ``+test=ahb_reset``
     - 360 s
     - 30 min
   * - Routing check, first tile pass (openroad)
     - 335 s
     - 90 min

B0's part followed in the same run. ``make b0`` took 157 s: A0's sign-off
report named the present ``final.def``, so its parasitics served, and the
ECO made the changes of 1.0 (839 cells added, 117 resized, 0 moved, 0.819%
of 116,783). ``signoff run signoff/thrymr_mxd_b0.toml`` took 7,422 s and
ended SIGNOFF PASS, with every recorded figure of B0 equal to 1.0's (setup
+80.0 ps, hold +0.2 ps at FF with 10 ps uncertainty). Its audits took
1,622 s (func) and 1,567 s (shift) of 180 minutes. B0's
equivalence to the RTL, its scan shift and its own checks passed. The whole
``make signoff`` took 17,294 s.
