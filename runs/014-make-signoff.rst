014 make signoff from a clean checkout
======================================

``make -j 3 signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
89c48ff with an empty build folder, with nothing else on the machine but
work in other folders. The locked limits of that commit carry both levels'
outline goals. Make rebuilt both levels from synthesis to GDS and their
views, ran the lane's whole sign-off, then the top's, and ran the own checks
as soon as both flows were done, beside the lane's sign-off. The run renewed
``runs/signoff.csv`` with both levels' figures.

.. list-table::
   :header-rows: 1

   * - Step (UTC, 21 December)
     - Threads
     - Start
     - Wall time
     - Result
   * - lane flow, synthesis to GDS and views
     - 8
     - 13:27
     - 6 min
     - done
   * - top flow, synthesis to GDS and views, beside the lane's sign-off
     - 8
     - 13:33
     - 11 min
     - done
   * - lane sign-off
     - 6 jobs
     - 13:33
     - 71 min (4,262 s)
     - SIGNOFF PASS
   * - own checks and throughput run, beside the lane's sign-off
     - 4
     - 13:44
     - 9 min (527 s)
     - all pass, each fails as it must on its bad input
   * - top sign-off
     - 10 jobs
     - 14:44
     - 162 min (9,723 s)
     - SIGNOFF FAIL: static drop; goals open

Lane
----

.. code-block:: text

   SIGNOFF PASS rtu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_box_tests_per_cycle=7.9968 bench_cycles=6284 synth_cells=37831 die_area_um2=13437 core_area_um2=13174 cell_area_um2=8040.3 wire_length_um=2.8013e+05 power_mw=10.461 period_ns=1.111 setup_slack_ns=0.013663 hold_slack_ns=0.009693 timed_endpoints=50116 exceptions=4 excepted_endpoints=0

``record`` is not applicable in a run with ``--record``, which writes the
figures instead of comparing them. Every figure equals that of record 007,
whose layout was built at commit ba91017: the lane's flow gives the same
layout.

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
     - 0.54% (3.8 mV)
   * - power on the workload, TT
     - 
     - 10.46 mW
   * - DRC
     - no class beyond a stock block's
     - 0 violations (9,501 markers in rules that stock blocks break too)
   * - lines and branches covered
     - 90%
     - 99.8% and 99.2%
   * - mutants caught
     - 85% of 30, 70% of 20 control
     - 86.7% and 90%
   * - utilization, routed
     - 
     - 61.5%, 43,201 cells

Top
---

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 9311 s
           fail drop/VDD: 8.9511 % (at most 2), 62.7 mV at u_lane15 (727.248, 87.48)
           fail drop/VSS: 8.6284 % (at most 2), 60.4 mV at u_lane13 (552.528, 87.48)
   PASS  routing      6 of 6 items passed, 9705 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_box_tests_per_cycle: 7.9968 (at least 8) [open: tool: ...]
   SIGNOFF FAIL urmston_rtu (not signed off): 27 passed; failed: ir; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, the levels check on the lane's passing run of the
same make. Run 010 gave the top 1.34% on both rails when it judged the drop
alone, in a build that held no run of the lane, so the lanes counted with no
power. Here each lane counts with the 10.46 mW of its own run, 193.6 mW of
the block's 202.3 mW in all, and the drop at the lanes' supply terminals is
over four times the limit. The top's own cells see about 1.5% (0.689 V at
worst on VDD). The top's M6 and M7 straps, 21.6 um apart, carry each lane's
current down to its M5 pins; they were sized for the top's own cells. This is
the next work.

The routing check first reported 23, 20, 8 and 3 markers in four strips with
tiles of 17 um, all slivers at wire ends, and then judged with tiles of 21 um,
which leaves out the false markers at tile edges. It passed. (A flow that
saves the routed database before extracting parasitics was tried while the
check ran and gave the same final DEF, so it was not kept.)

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
     - +31.3 ps
   * - hold slack, FF
     - not negative
     - +7.8 ps
   * - clock latency, skew, port skew, clock-pin slew
     - port skew 55.6 ps
     - 557 ps, 37.1 ps, 24.6 ps, 37.4 ps
   * - static drop
     - 2.0%
     - 8.95% on VDD, 8.63% on VSS: fails
   * - power on the workload, TT, with the lanes
     -
     - 202.3 mW
   * - DRC
     - no class beyond a stock block's
     - 0 violations (177,127 markers in 17 rules that stock blocks break too)
   * - lines and branches covered
     - 90%
     - 99.6% and 99.0%
   * - mutants caught (bench of 89c48ff)
     - 85% of 30, 70% of 20 control
     - 93.3% and 70%
   * - cells
     -
     - 19,135 synthesized, 35,949 routed

Own checks
----------

.. code-block:: text

   PASS scan shift rtu_lane: 4 chains in 12 s
   PASS scan shift urmston_rtu: 11 chains in 93 s
   PASS four-state reset: 197875 checks, 356 of them in reset, 2743 rays in, 3568 records out in 5 s
   PASS vt share: SLVT 7.8% of 43201 cells, limit 32%
   PASS vt share: SLVT 8.7% of 727165 cells, limit 32%
   PASS clocks rtu_lane
   PASS clocks urmston_rtu
   flat timing: func SS setup WNS 25.1 ps, TNS 0.0 ps; hold worst 23.5 ps, TNS 0.0 ps
   flat timing: func FF setup WNS 235.9 ps, TNS 0.0 ps; hold worst 9.1 ps, TNS 0.0 ps
   flat timing: scan_shift SS setup WNS 3383.1 ps, TNS 0.0 ps; hold worst 23.5 ps, TNS 0.0 ps
   flat timing: scan_shift FF setup WNS 3682.6 ps, TNS 0.0 ps; hold worst 9.1 ps, TNS 0.0 ps
   PASS flat timing: both modes at SS and FF
   PASS workload
   PASS starved workload fails as it must

Each own check also ran on its bad input and failed as it must
(``make checks-bad``). Flat timing read both levels' final netlists and
parasitics and timed the 16 lanes in place.

Not in this run
---------------

* The tests that kill the surviving mutants (record 013) and the derived feed
  points (commit 3ab09e3) landed after 89c48ff. The function checks of this
  run judged the bench of 89c48ff. The feed points are the same 744 points.
* ``signoff run --release`` was not run.
