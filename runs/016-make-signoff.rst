016 make signoff from a clean checkout, with the new top grid
============================================================

``make -j 3 signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
e58edd6 with an empty build folder. The commit carries the top grid of record
015 and the bench of record 013, and otherwise the flow of record 014. Make
rebuilt both levels from synthesis to GDS and their views, ran the lane's
whole sign-off, the own checks beside it, then the top's whole sign-off. The
run renewed ``runs/signoff.csv`` with both levels' figures.

.. list-table::
   :header-rows: 1

   * - Step (UTC, 21 December)
     - Threads
     - Start
     - Wall time
     - Result
   * - lane flow, synthesis to GDS and views
     - 8
     - 19:07
     - 3 min
     - done
   * - top flow, synthesis to GDS and views, beside the lane's sign-off
     - 8
     - 19:11
     - 6 min
     - done
   * - lane sign-off
     - 6 jobs
     - 19:10
     - 54 min (3,252 s)
     - SIGNOFF PASS
   * - own checks and throughput run, beside the lane's sign-off
     - 4
     - 19:16
     - 6 min (360 s)
     - all pass, each fails as it must on its bad input
   * - top sign-off
     - 10 jobs
     - 20:05
     - 146 min (8,733 s)
     - SIGNOFF OPEN: the throughput goal's 'tool:' row

Lane
----

.. code-block:: text

   SIGNOFF PASS rtu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The lane's layout and every figure of its layout equal those of record 014.
The function checks judged the bench of record 013 for the first time at
this level: mutants 30 of 30 and 18 of 20 in control logic, the two
survivors being stuck valid flags of the plane unit's output and of the issue
queue's reset (3 more proved equivalent by the command).

.. list-table::
   :header-rows: 1

   * - Figure of the lane
     - Limit
     - Measured
   * - outline
     - at most 13,437 um2
     - 82.944 x 162.000 um, 13,436.9 um2
   * - setup slack, SS, func
     - not negative
     - +13.7 ps
   * - hold slack, FF, func
     - not negative
     - +9.7 ps
   * - clock latency, skew, port skew (SS)
     -
     - 228 ps, 21.7 ps, 10.0 ps
   * - static drop
     - 1.0%
     - 0.54% (3.8 mV) on VDD, 0.52% on VSS
   * - power on the workload, TT
     -
     - 10.46 mW
   * - DRC
     - no class beyond a stock block's
     - 0 violations (9,501 markers in 11 rules that stock blocks break too)
   * - lines and branches covered
     - 90%
     - 99.8% and 99.2%
   * - mutants caught
     - 85% of 30, 70% of 20 control
     - 100% and 90%
   * - utilization, routed
     -
     - 61.5%, 43,201 cells

Top
---

.. code-block:: text

   PASS  ir           2 of 2 items passed, 8287 s
           pass drop/VDD: 1.2647 % (at most 2), 8.85 mV at u_lane07 (727.248, 307.8)
           pass drop/VSS: 1.4686 % (at most 2), 10.3 mV at u_lane01 (203.472, 307.8)
   PASS  routing      6 of 6 items passed, 8712 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_box_tests_per_cycle: 7.9968 (at least 8) [open: tool: ...]
   SIGNOFF OPEN urmston_rtu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The static drop that failed run 014 passes with the grid of record 015, at
the figures that the scripted analysis had given for it (1.27% and 1.47%). The
worst nodes are lanes of the north row. The throughput goal was tried again and reads the same port
count; it stays open under its 'tool:' row. The routing check again first
reported markers with tiles of 17 um (18, 33 and 36 in three strips, slivers
at wire ends) and passed with tiles of 21 um.

The other figures moved little from run 014: setup +30.5 ps against +31.3,
hold +9.2 against +7.8, and 35,071 routed cells against 35,949. The denser
M7 straps take an eighth of the M7 tracks, and the layout still routed with no
violation and global routing overflow of 41 before repair, against 61.

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Limit
     - Measured
   * - outline
     - at most 305,663 um2
     - 773.28 x 395.28 um, 305,662 um2
   * - setup slack, SS, lanes by their views
     - not negative
     - +30.5 ps
   * - hold slack, FF
     - not negative
     - +9.2 ps
   * - clock latency, skew, port skew, clock-pin slew
     - port skew 55.6 ps
     - 541 ps, 41.0 ps, 26.3 ps, 38.3 ps
   * - static drop
     - 2.0%
     - 1.26% (8.85 mV) on VDD, 1.47% (10.3 mV) on VSS
   * - power on the workload, TT, with the lanes
     -
     - 202.2 mW (193.6 mW in the lanes and SRAMs)
   * - DRC
     - no class beyond a stock block's
     - 0 violations (216,705 markers in 17 rules that stock blocks break too)
   * - lines and branches covered
     - 90%
     - 99.6% and 99.0%
   * - mutants caught
     - 85% of 30, 70% of 20 control
     - 100% and 75% (the five survivors of record 013)
   * - cells
     -
     - 19,135 synthesized, 35,071 routed

Own checks
----------

.. code-block:: text

   PASS scan shift rtu_lane: 4 chains in 4 s
   PASS scan shift urmston_rtu: 11 chains in 23 s
   PASS four-state reset: 197875 checks, 356 of them in reset, 2743 rays in, 3568 records out in 3 s
   PASS vt share: SLVT 7.8% of 43201 cells, limit 32%
   PASS vt share: SLVT 8.5% of 726287 cells, limit 32%
   PASS clocks rtu_lane
   PASS clocks urmston_rtu
   flat timing: func SS setup WNS 25.1 ps, TNS 0.0 ps; hold worst 26.5 ps, TNS 0.0 ps
   flat timing: func FF setup WNS 216.7 ps, TNS 0.0 ps; hold worst 9.5 ps, TNS 0.0 ps
   flat timing: scan_shift SS setup WNS 3361.9 ps, TNS 0.0 ps; hold worst 26.5 ps, TNS 0.0 ps
   flat timing: scan_shift FF setup WNS 3669.4 ps, TNS 0.0 ps; hold worst 9.5 ps, TNS 0.0 ps
   PASS flat timing: both modes at SS and FF
   FIGURE tester_box_tests_per_cycle 8.000000
   PASS workload
   FIGURE tester_box_tests_per_cycle 5.394570
   PASS starved workload fails as it must

Each own check also ran on its bad input and failed as it must. Flat timing
read both levels' final netlists and parasitics and timed the 16 lanes in
place.

Hand-off views
--------------

``make handoff handoff-timing handoff-timing-bad`` ran on a copy of this
run's build folder at the same commit. Fresh timing sessions on the delivered
netlist, SPEF and stand-alone SDC of each mode gave the slack of the project's
constraints to 0.00 ps in every case:

.. code-block:: text

   rtu_lane     func        SS     setup       11.30      11.30     0.00
   rtu_lane     func        FF     hold         9.90       9.90     0.00
   urmston_rtu  func        SS     setup       35.41      35.41     0.00
   urmston_rtu  func        FF     hold         9.52       9.52     0.00
   PASS handoff timing rtu_lane: 4 cases within 3 ps of the project's constraints
   PASS handoff timing urmston_rtu: 4 cases within 3 ps of the project's constraints
   PASS supply pins: every supply pin on M8 M9, with blockages

Against the sign-off runs, the hand-off sessions read the lane's setup
2.4 ps lower and its hold 0.2 ps higher, and the top's setup 4.9 ps higher
and its hold 0.3 ps higher. The sign-off command extracts its own parasitics
and applies its own port budgets, so the figures are not expected to agree
exactly.

Not in this run
---------------

* The top's prover of equivalent mutants was stopped by the kernel for
  memory (23 GB), as in run 014, so its five control survivors stand as
  argued in record 013.
* The DRC deck ran on 624 of the top's 3,120 windows and 36 of the lane's
  153, as the command draws them.
* ``signoff run --release`` ran beside this run on a copy of its build
  folder (record 017).
