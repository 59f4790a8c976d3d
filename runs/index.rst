Runs
====

Each row is one run of the flow or of sign-off. Timing is at the SS corner
with 5% derates and 33 ps of setup uncertainty. At placement the clocks are
ideal and the wires are estimated from the placement, so hold, overflow and
DRC have no figure yet. Figures on the SRAMs rest on their typical-only views
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 10 10 10 10 10 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 001
     - rtu_lane
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 37,693 cells, 6,551 um2
   * - 002
     - rtu_lane
     - placement
     - +56.1
     - 0
     - n/a
     - n/a
     - n/a
     - 82.944 x 162.000 um, 58.3%, 40,192 cells
   * - 002
     - urmston_rtu
     - placement
     - +74.1
     - 0
     - n/a
     - n/a
     - n/a
     - 773.28 x 386.64 um, 30,095 cells

   * - 005
     - rtu_lane
     - whole sign-off
     - +17.9
     - 0
     - +10.2
     - 0
     - 0
     - 82.944 x 162.000 um, 61.3%, 43,025 cells
   * - 006
     - urmston_rtu
     - routed, first whole sign-off (not complete)
     - +15.7
     - 0
     - +8.6
     - 0 after detailed routing
     - 0 router violations
     - 773.28 x 386.64 um, 32,584 cells
   * - 007
     - rtu_lane
     - whole sign-off, SIGNOFF PASS
     - +13.7
     - 0
     - +9.7
     - 0
     - 0
     - 82.944 x 162.000 um, 61.5%, 43,201 cells
   * - 008
     - urmston_rtu
     - port band, whole sign-off (static drop open)
     - +36.6
     - 0
     - +9.5
     - 25 at global route, 0 after detailed routing
     - 0
     - 773.28 x 395.28 um, 34,924 cells
   * - 009
     - both
     - own checks on the routed data, flat timing
     - +25.1
     - 0
     - +9.9
     - n/a
     - n/a
     - 726,140 cells flat
   * - 010
     - urmston_rtu
     - denser memory grid, static drop alone
     - +22.7 (flow)
     - 0
     - +8.7 (flow)
     - 30 at global route, 0 after detailed routing
     - 0 router violations
     - static drop VDD 1.34%, VSS 2.18%; with the stripe shift 1.34% on both
   * - 012
     - both
     - hand-off views and constraints, OpenSTA on the delivered netlist and SPEF
     - lane +11.30, top +37.32
     - 0
     - lane +9.90, top +9.15 (FF)
     - n/a
     - n/a
     - n/a
   * - 014
     - rtu_lane
     - make signoff from a clean checkout, whole sign-off: SIGNOFF PASS
     - +13.7
     - 0
     - +9.7
     - 0
     - 0
     - 82.944 x 162.000 um, 61.5%, 43,201 cells
   * - 014
     - urmston_rtu
     - make signoff from a clean checkout, whole sign-off: FAIL on static drop (8.95%)
     - +31.3
     - 0
     - +7.8
     - 0
     - 0
     - 773.28 x 395.28 um, 35,949 cells
   * - 016
     - rtu_lane
     - make signoff from a clean checkout, whole sign-off: SIGNOFF PASS
     - +13.7
     - 0
     - +9.7
     - 0
     - 0
     - 82.944 x 162.000 um, 61.5%, 43,201 cells
   * - 016
     - urmston_rtu
     - make signoff from a clean checkout, whole sign-off: SIGNOFF OPEN, only the throughput goal's 'tool:' row
     - +30.5
     - 0
     - +9.2
     - 0
     - 0
     - 773.28 x 395.28 um, 35,071 cells
   * - 018
     - rtu_lane
     - make release from a clean checkout, signoff run --release: SIGNOFF PASS
     - +13.7
     - 0
     - +9.7
     - 0
     - 0
     - 82.944 x 162.000 um, 43,201 cells
   * - 018
     - urmston_rtu
     - make release from a clean checkout, signoff run --release: SIGNOFF FAIL, only the throughput goal's 'tool:' row
     - +30.5
     - 0
     - +9.2
     - 0
     - 0
     - 773.28 x 395.28 um, 35,071 cells
   * - 020
     - urmston_rtu
     - flow to GDS with the bump map grid, signoff run --only ir: ir passes, 1.58% on VDD and 1.76% on VSS
     - +31.6
     - 0
     - +8.8
     - 23 at global route, 0 router violations
     - not judged, the run was stopped
     - 773.28 x 395.28 um, 37,547 cells in the flow's report
   * - 021
     - rtu_lane
     - flow to GDS with signals on M2 to M5, signoff run --only drc (three window draws) and --only slack,electrical,routing,antenna: all pass
     - +22.9
     - 0
     - +5.8
     - 0
     - 0 (108 of 153 windows at most)
     - 82.944 x 162.000 um, 42,844 cells
   * - 022
     - rtu_lane
     - make signoff from a clean checkout of c0271e1, whole sign-off: SIGNOFF PASS
     - +22.9
     - 0
     - +5.8
     - 0
     - 0
     - 82.944 x 162.000 um, 42,844 cells
   * - 022
     - urmston_rtu
     - make signoff from a clean checkout of c0271e1, whole sign-off: SIGNOFF PASS
     - +54.9
     - 0
     - +8.5
     - 21 at global route, 0 router violations
     - 0
     - 773.28 x 395.28 um, 35,809 cells
   * - 023
     - rtu_lane
     - make release from a clean checkout of c1f57ad (design inputs of c0271e1), signoff run --release: SIGNOFF PASS
     - +22.9
     - 0
     - +5.8
     - 0
     - 0
     - 82.944 x 162.000 um, 42,844 cells
   * - 023
     - urmston_rtu
     - make release from a clean checkout of c1f57ad (design inputs of c0271e1), signoff run --release: SIGNOFF PASS
     - +54.9
     - 0
     - +8.5
     - 21 at global route, 0 router violations
     - 0
     - 773.28 x 395.28 um, 35,809 cells
   * - 024
     - urmston_rtu
     - flow to detailed route with the round grant order (commit cb2fa85), flow's own timing
     - +55.1
     - 0
     - +9.0
     - 15 at global route (19 first), 0 router violations
     - n/a
     - 773.28 x 395.28 um, 36,552 cells
   * - 024
     - rtu_lane
     - make signoff from a clean checkout of f8986ce, whole sign-off: SIGNOFF PASS
     - +22.9
     - 0
     - +5.8
     - 0
     - 0
     - 82.944 x 162.000 um, 42,844 cells
   * - 024
     - urmston_rtu
     - make signoff from a clean checkout of f8986ce, whole sign-off: SIGNOFF PASS
     - +46.2
     - 0
     - +8.7
     - 15 at global route, 0 router violations
     - 0
     - 773.28 x 395.28 um, 36,552 cells

Records
-------

* `001 Lane size and slot count <001-lane-size.rst>`_
* `002 Placement of both levels <002-placement.rst>`_
* `003 Sustained throughput <003-throughput.rst>`_
* `004 Mutants and coverage <004-mutants-coverage.rst>`_
* `005 First whole sign-off of the lane <005-lane-signoff.rst>`_
* `006 First sign-off runs of the top <006-top-signoff.rst>`_
* `007 Second whole sign-off of the lane <007-lane-signoff.rst>`_
* `008 Port band and second whole sign-off of the top <008-top-signoff.rst>`_
* `009 Own checks on the routed levels <009-own-checks-routed.rst>`_
* `010 Static drop at the top's SRAMs <010-top-static-drop.rst>`_
* `011 Throughput counted at the testers <011-throughput-window.rst>`_
* `012 Hand-off constraints that stand alone <012-handoff-sdc.rst>`_
* `013 Surviving mutants of the lane's and the top's draws <013-mutant-kills.rst>`_
* `014 make signoff from a clean checkout <014-make-signoff.rst>`_
* `015 The top's grid into the lanes <015-top-grid-into-lanes.rst>`_
* `016 make signoff from a clean checkout, with the new top grid <016-make-signoff.rst>`_
* `017 Release bars on the layouts of commit e58edd6 <017-release-runs.rst>`_
* `018 Release run from a clean checkout <018-release-run.rst>`_
* `019 Performance counters for the throughput goal <019-performance-counters.rst>`_
* `020 Bump map of one rail a site <020-bump-map.rst>`_
* `021 Lane pin access and the counters' full start <021-lane-drc-full-start.rst>`_
* `022 make signoff from a clean checkout: Release 1.1 <022-make-signoff.rst>`_
* `023 Release run from a clean checkout: Release 1.1 <023-release-run.rst>`_
* `024 Refill grant order for rays of equal length, and make signoff <024-grant-round.rst>`_
