022 make signoff from a clean checkout: Release 1.1
===================================================

``make -j 3 signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
c0271e1 with an empty build folder, beside a copy of the locked limits so
that the lock item compared them. The commit carries the performance counters
with their full start (RTL of 276f87c, records 019 and 021), the lane routed
from M2 up (record 021) and the top's bump map and memory-grid M8 pairs
(record 020). Make rebuilt both levels from synthesis to GDS and their views,
ran the lane's whole sign-off with the own checks beside it, then the top's
whole sign-off. The run renewed ``runs/signoff.csv``. Nothing else ran on the
machine (15 cores, 47 GB) during the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Step (UTC, 22 December)
     - Threads
     - Start
     - Wall time
     - Result
   * - lane flow, synthesis to GDS and views
     - 8
     - 20:41
     - 1 min
     - done
   * - top flow, synthesis to GDS and views, beside the lane's sign-off
     - 8
     - 20:42
     - 3 min
     - done
   * - lane sign-off
     - 6 jobs
     - 20:42
     - 34 min (2,039 s)
     - SIGNOFF PASS
   * - own checks and throughput run, beside the lane's sign-off
     - 4
     - 20:45
     - 3 min (185 s)
     - all pass, each fails as it must on its bad input
   * - top sign-off
     - 10 jobs
     - 21:16
     - 79 min (4,759 s)
     - SIGNOFF PASS

The whole run took 1 hour 54 minutes.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS urmston_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 4563 s
     pass drop/VDD: 1.6133 % (at most 2), 11.3 mV at u_lane01 (203.664, 307.8)
     pass drop/VSS: 1.7943 % (at most 2), 12.6 mV at u_lane04 (465.264, 307.8)
   PASS  drc          3 of 3 items passed, 2750 s
           note: the deck ran on 624 of the die's 3120 windows; --seed draws others
           note: 226351 markers lie in 15 rules that stock blocks break too, and are not judged

``signoff/pending`` holds no row. The record item is not applicable in a
``--record`` run, which writes the figures instead of comparing them.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record 016 (Release 1.0)
     - This run
   * - lane setup / hold slack at sign-off
     - +13.7 ps / +9.7 ps
     - +22.9 ps / +5.8 ps
   * - top setup / hold slack at sign-off (lanes by their views)
     - +30.5 ps / +9.2 ps
     - +54.9 ps / +8.5 ps
   * - flat timing, func at SS (setup) and FF (hold)
     - +25.1 ps / +9.5 ps
     - +31.8 ps / +5.2 ps
   * - throughput goal (bench figure)
     - 7.9968 at the node ports, open
     - 8 from the counters, pass
   * - lane cells, synthesized / routed
     - 37,831 / 43,201
     - 37,665 / 42,844
   * - top cells outside the lanes, synthesized / routed
     - 19,135 / 35,071
     - 20,362 / 35,809
   * - power at the workload, TT
     - 202.2 mW, 10.46 mW a lane
     - 196.6 mW, 10.10 mW a lane
   * - static drop, top (VDD / VSS)
     - 1.26% / 1.47%, both rails at every site
     - 1.61% / 1.79%, one rail a site
   * - static drop, lane
     - 0.54% / 0.52%
     - 0.62% (worst rail)
   * - SLVT share, lane / top with lanes
     - 7.8% / 8.5%
     - 9.6% / 10.3%
   * - coverage, top (lines / branches)
     - 99.6% / 99.0%
     - 99.6% / 99.1%
   * - mutants, lane / top (all / control)
     - 100% 90% / 100% 75%
     - 100% 90% / 100% 75%
   * - timed / excepted endpoints, top
     - 31,977 / 798
     - 33,169 / 2,016

The surviving mutants are the same places as in record 013: the lane's two
(``rtu_plane_unit.sv:295`` and ``rtu_lane_issue.sv:104``) and the top's five
(``rtu_lane_stack.sv:188``, ``rtu_fp_sub.sv:154``, ``rtu_node_setup.sv:122``,
``rtu_plane_unit.sv:112``, ``rtu_lane.sv:76``), none in the new logic. The
top's prover for survivors was stopped by memory again (yosys exited with
-9), so they stand as argued in record 013. The top's excepted endpoints grew
with the counters' snapshot registers and transfer data, which cross between
the clocks and are bounded by the top's clock-to-clock constraints.

The own checks on the routed data all passed: scan shift through the lane's
four chains (longest 2,905 flops) and the top's eleven (longest 23,241), the
four-state reset bench, the Vt share, the clock trees, and flat timing in both
modes at SS and FF; each failed as it must on its bad input. The throughput
run read 8.000000 from the counters and from the tester probe, with every
cycle of the port window counted, and its starved run failed on both.

After the run, ``make handoff handoff-timing`` in the same checkout built
the hand-off views from its databases. Their manifests name commit c0271e1
with local changes, which are the run's own renewal of ``runs/signoff.csv``
(committed as e7f3d0c). Every supply pin of the top's abstract is on M8 and
M9 with its blockages, and a fresh timing session on each delivered netlist,
SPEF and stand-alone SDC gives the project's slack to 0.00 ps at both levels,
in both modes, at SS and FF:

.. code-block:: text

   urmston_rtu  func        SS     setup       55.21      55.21     0.00
   urmston_rtu  func        FF     hold         9.00       9.00     0.00
   PASS handoff timing rtu_lane: 4 cases within 3 ps of the project's constraints
   PASS handoff timing urmston_rtu: 4 cases within 3 ps of the project's constraints

The lane's release bars then ran on the same layout, in the same checkout,
at 14 jobs (23:09 to 23:41, 32 minutes):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its record item compared the lane's figures with the ``runs/signoff.csv``
that this run wrote, and all matched. The top's release bars did not run.

Not run here: ``make release`` from a clean checkout, so the release bars of
the top are not shown and the hand-off views are not yet those of release
databases.
