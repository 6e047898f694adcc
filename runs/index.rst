Runs
====

Each row is one run that decided something. Slack is at the slow corner and
rests on the typical-only SRAM views, so it is an estimate until sign-off
extracts the routed layout. Hold is not timed before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2, cells + macros)
   * - `First synthesis, ORDER_DEPTH 16 <synthesis.rst>`_
     - d8a3c25
     - synthesis
     - -41.7
     - -267
     - not timed
     - n/a
     - n/a
     - 11,560 + 25,366
   * - `First placement <congestion.rst>`_
     - bba3a71
     - global route
     - -74.6
     - -598
     - not timed
     - 8,857
     - not run
     - 17,354 + 25,366
   * - `Shared write rows <congestion.rst>`_
     - 8c7cbed
     - global route
     - +0.1
     - 0
     - not timed
     - 12,032
     - not run
     - not recorded
   * - `Spine 140 um <spine_height.rst>`_
     - see commit log
     - global route
     - +49.2
     - 0
     - not timed
     - 1,078
     - not run
     - 16,362 + 25,366
   * - `First whole sign-off <signoff_a0.rst>`_
     - 99b3200
     - routed, GDS, sign-off
     - +67.9 (SS)
     - 0
     - +3.0 (FF)
     - 0 after detailed routing
     - 0 beyond stock classes
     - 17,513 + 25,366
   * - `Second whole sign-off <signoff_a0.rst>`_
     - 7942858
     - routed, GDS, sign-off
     - +77.7 (SS)
     - 0
     - +6.3 (FF)
     - 0 after detailed routing
     - 0 beyond stock classes
     - 17,602 + 25,366
   * - `Third whole sign-off, stopped <closure_a0.rst>`_
     - 7fafc75
     - routed, GDS, sign-off (20 checks)
     - +57.1 (SS)
     - 0
     - +1.0 (FF)
     - 0 after detailed routing
     - 0 beyond stock classes
     - not recorded
   * - `Closing run, A0 <closure_a0.rst>`_
     - 8656aa1
     - routed, GDS, SIGNOFF PASS
     - +75.3 (SS)
     - 0
     - +0.6 (FF)
     - 0 after detailed routing
     - 0 beyond stock classes
     - 17,654 + 25,366
   * - `B0 ECO on the closing A0 layout <eco_b0.rst>`_
     - e3368f5 (ECO script)
     - routed, slack and electrical checks
     - +75.4 (SS)
     - 0
     - +5.3 (FF, 10 ps)
     - 0 router violations
     - not run
     - 17,746 + 25,366
   * - `Closing run, B0 <eco_b0.rst>`_
     - 8656aa1, ECO script e3368f5
     - ECO, routed, GDS, sign-off (electrical fails)
     - +75.3 (SS)
     - 0
     - +5.3 (FF, 10 ps)
     - 0 router violations
     - 0 beyond stock classes
     - 17,746 + 25,366
   * - `Final run, A0 <closure_a0.rst>`_
     - 2b85421
     - routed, GDS, SIGNOFF PASS, own checks pass
     - +80.1 (SS)
     - 0
     - +0.8 (FF)
     - 0 after detailed routing
     - 0 beyond stock classes
     - 17,579 + 25,366
   * - `Final run, B0 <eco_b0.rst>`_
     - 2b85421
     - ECO, routed, GDS, SIGNOFF PASS, own checks pass
     - +80.0 (SS)
     - 0
     - +0.2 (FF, 10 ps)
     - 0 router violations
     - 0 beyond stock classes
     - 17,643 + 25,366
   * - `Release bars, A0 <closure_a0.rst>`_
     - 2b85421
     - sign-off with ``--release`` on the final run's layout, SIGNOFF PASS
     - +80.1 (SS)
     - 0
     - +0.8 (FF)
     - 0 after detailed routing
     - 0 beyond stock classes
     - 17,579 + 25,366
   * - `Release bars, B0 <eco_b0.rst>`_
     - 2b85421
     - sign-off with ``--release`` on the final run's layout, SIGNOFF PASS
     - +80.0 (SS)
     - 0
     - +0.2 (FF, 10 ps)
     - 0 router violations
     - 0 beyond stock classes
     - 17,643 + 25,366
   * - `Audit repeated, exceptions named by clock <signoff_time.rst>`_
     - b16a3f4
     - routed; sign-off's constraint checks alone; layout not taken
     - not timed
     - not timed
     - not timed
     - not recorded
     - not run
     - 17,986 + 25,366
   * - `Final run, A0, release 1.0.1 <signoff_time.rst>`_
     - cd4e8bd
     - routed, GDS, SIGNOFF PASS, own checks pass
     - +80.1 (SS)
     - 0
     - +0.8 (FF)
     - 0 after detailed routing
     - 0 beyond stock classes
     - 17,579 + 25,366
   * - `Port hold against the reference register <hold_correlation.rst>`_
     - 76bf097
     - analysis on the 1.0.1 final run's layout and parasitics
     - n/a
     - n/a
     - +0.8 sign-off, +9.0 flow, +0.3 flow re-read (FF)
     - n/a
     - n/a
     - 17,579 + 25,366
   * - `Final run, B0, release 1.0.1 <signoff_time.rst>`_
     - cd4e8bd
     - ECO, routed, GDS, SIGNOFF PASS, own checks pass
     - +80.0 (SS)
     - 0
     - +0.2 (FF, 10 ps)
     - 0 router violations
     - 0 beyond stock classes
     - 17,643 + 25,366
   * - `Scan order after the tree, trial C <area_recovery.rst>`_
     - scan order of eec2da9 without R5-1, in a trial checkout
     - routed, flow's extraction
     - +22.5 (SS, flow)
     - 0
     - +7.1 (FF, flow)
     - 0 router violations
     - not run
     - 17,230 + 25,366
   * - `Planned row repeaters, trial H <area_recovery.rst>`_
     - 5bf4ea8 with ``ROW_PLAN 1`` (in a trial checkout)
     - routed with 31,225 violations; plan not taken
     - -6.3 (SS, flow)
     - -6.7
     - +8.0 (FF, flow)
     - 31,225 router violations
     - not run
     - 17,970 + 25,366
   * - `Release 1.1 candidate, A0 <area_recovery.rst>`_
     - 292f557
     - routed, GDS, SIGNOFF FAIL on goals and record alone, own checks pass
     - +57.9 (SS)
     - 0
     - +7.4 (FF)
     - 0 router violations
     - 0 beyond stock classes
     - 17,316 + 25,366
   * - `B0 ECO guard derived on the 1.1 candidate <eco_b0.rst>`_
     - 207757e
     - ECO and sign-off's slack check alone
     - +55.7 (SS)
     - 0
     - +2.4 (FF, 10 ps)
     - 0 router violations
     - not run
     - not recorded
   * - `Trial HM, hold after the tree at 7 ps <area_recovery.rst>`_
     - f1bae8c
     - routed; sign-off's placement, power, parasitics, slack and electrical
       checks alone pass; goals miss standard-cell power
     - +60.2 (SS)
     - 0
     - +9.4 (FF)
     - 0 router violations
     - not run
     - 16,665 + 25,366
   * - `Release run of HM, both levels <area_recovery.rst>`_
     - 68dd962
     - routed, GDS, A0 SIGNOFF OPEN on the standard-cell power goal alone,
       own clock check fails on one pin; B0 SIGNOFF FAIL on the same pin alone
     - +60.2 (SS)
     - 0
     - +9.4 (FF)
     - 0 router violations
     - 0 beyond stock classes
     - 16,665 + 25,366
   * - `Clock repeater on HM's routed layout <area_recovery.rst>`_
     - c11dc12
     - final stage alone on the release run's route database; sign-off's
       placement, parasitics, slack and electrical checks alone pass, own
       target checks pass; B0 on it passes the same checks and frozen
     - +42.7 (SS, flow)
     - 0
     - +8.8 (FF, flow)
     - 0 router violations
     - not run
     - 16,666 + 25,366
   * - `Layout of the mended RTL <port_faults.rst>`_
     - 5715997
     - routed; sign-off's placement, parasitics, slack and electrical
       checks alone pass, own target checks pass; goals miss placed cells
       and cell area
     - +22.3 (SS)
     - 0
     - +7.9 (FF)
     - 0 router violations
     - not run
     - 16,994 + 25,366
   * - `Release run of the mended RTL <port_faults.rst>`_
     - e446190
     - routed, GDS, A0 SIGNOFF FAIL on four goals alone (total and
       standard-cell power, placed cells, cell area), own checks pass;
       B0 SIGNOFF PASS (ECO 0.318%)
     - +22.3 (SS)
     - 0
     - +7.9 (FF)
     - 0 router violations
     - 0 beyond stock classes
     - 16,994 + 25,366
   * - `Causes of the growth <port_faults.rst>`_
     - 68dd962 built again; trials on f48b1a1
     - routed (68dd962, as its release run); routing stage alone from the
       release run's tree (setup repair on failing paths only: 2,752 hold
       buffers); synthesis alone (write-data nets loaded: OAI22 drivers kept)
     - +18.9 (SS, flow, routing trial)
     - 0
     - not timed
     - not recorded
     - not run
     - 16,665 + 25,366 (68dd962)
   * - `Second release run of the mended RTL <port_faults.rst>`_
     - 3e2ef03
     - routed, GDS, layout as e446190's; A0 SIGNOFF OPEN on the four goals
       alone, all listed; B0 SIGNOFF PASS (ECO 0.318%); own checks pass
     - +22.3 (SS)
     - 0
     - +7.9 (FF)
     - 0 router violations
     - 0 beyond stock classes
     - 16,994 + 25,366
   * - `Third release run, forward-bound mend <port_faults.rst>`_
     - 18765a5
     - routed, GDS; A0 SIGNOFF FAIL on its goals alone (three missed and
       listed, and a pending row for the total-power goal, which this
       layout meets); own checks pass; B0 built (0.341%), its sign-off's
       electrical check failed on the test_mode net's slew, run not ended
     - +35.3 (SS)
     - 0
     - +9.0 (FF)
     - 0 router violations
     - 0 beyond stock classes
     - 17,001 + 25,366
   * - `Fourth release run, B0 slew on the test_mode net <port_faults.rst>`_
     - 895f4c6
     - routed, GDS; A0 SIGNOFF OPEN (three goals missed, all listed), the
       same layout as the third release run; own checks pass; B0 SIGNOFF
       PASS (ECO 0.349% by sign-off), equivalent, own checks pass
     - +35.3 (SS)
     - 0
     - +9.0 (FF); B0 +4.0 (FF)
     - 0 router violations
     - 0 beyond stock classes
     - 17,001 + 25,366
   * - `Hold on the routed layout, release run <hold_final.rst>`_
     - 4515725
     - routed, GDS; A0 SIGNOFF OPEN (two goals missed, both listed), hold
       repaired on OpenROAD's extraction in the final stage; own checks
       pass; B0 SIGNOFF PASS (ECO 0.548%)
     - +102.4 (SS)
     - 0
     - +5.3 (FF)
     - 0 router violations
     - 0 beyond stock classes
     - 16,808 + 25,366
   * - `Capture past a full lead, cell area, release run <lead_capture.rst>`_
     - 9785e42
     - routed, GDS; A0 every check passed, goals failed only on the two
       stale pending rows of goals now met (taken off in 5441407), then A0
       SIGNOFF PASS on c41dd1d with the same layout; own checks pass; B0 SIGNOFF PASS (ECO 0.335%
       by sign-off), equivalent, own checks pass
     - +60.5 (SS)
     - 0
     - +2.1 (FF); B0 +3.8 (FF)
     - 0 router violations
     - 0 beyond stock classes
     - 16,608 + 25,366
   * - `Sequencer mends, release run <seq_faults.rst>`_
     - 84ae19b
     - routed, GDS; A0 every check passed, goals failed on standard-cell
       power alone (38.124 mW, goal 37.9), OPEN once listed; own checks
       pass; B0 SIGNOFF PASS (ECO 0.320% by sign-off), equivalent, own
       checks pass
     - +75.9 (SS)
     - 0
     - +5.2 (FF); B0 +4.0 (FF)
     - 0 router violations
     - 0 beyond stock classes
     - 16,664 + 25,366
