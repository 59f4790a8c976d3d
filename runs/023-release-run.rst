023 Release run from a clean checkout: Release 1.1
===================================================

``make -j 3 release`` ran on a fresh clone of commit c1f57ad with an empty
build folder, beside a copy of the locked limits so that the lock item
compared them. The design inputs of commit c1f57ad are those of commit
c0271e1, which record 022 signed off with ``make signoff``: ``git diff
c0271e1 c1f57ad`` touches only the README, the documents and ``runs/``, where
``runs/signoff.csv`` is the one that record 022 renewed. Make built both
levels from synthesis to GDS and their views, then ran ``signoff run
--release`` on the lane, whose verdict the top's levels check reads, then on
the top, each at 14 jobs. Beside the release runs, only the unit benches and
the testbench's APB reset run of the last section ran, at the lowest priority
on at most 2 threads.

.. list-table::
   :header-rows: 1

   * - Step (UTC, 23 December)
     - Threads
     - Start
     - Wall time
     - Result
   * - lane flow, synthesis to GDS and views
     - 8
     - 00:07
     - 1 min
     - done
   * - top flow, synthesis to GDS and views
     - 8
     - 00:08
     - 3 min
     - done
   * - lane, ``signoff run --release``
     - 14 jobs
     - 00:11
     - 29 min (1,736 s)
     - SIGNOFF PASS, 28 checks
   * - top, ``signoff run --release``
     - 14 jobs
     - 00:40
     - 134 min (8,066 s)
     - SIGNOFF PASS, 30 checks
   * - hand-off views and their timing (``make handoff handoff-timing
       handoff-timing-bad``)
     - 8
     - 02:59
     - 6 min (357 s)
     - all pass, each bad input fails as it must

``make release`` took 2 hours 47 minutes, against 4 hours 10 minutes in
record 018.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS urmston_rtu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  macros       15 of 15 items passed, 7569 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

Every check of both levels ran to its end under the release bars and passed.
The record check compared each figure of the runs with ``runs/signoff.csv``
of record 022 and found them equal, and the top's figures line reads the
same values as there:

.. code-block:: text

   figures: bench_box_tests_per_cycle=8 bench_cycles=6886 synth_cells=37665 ... power_mw=10.097 period_ns=1.111 setup_slack_ns=0.022903 hold_slack_ns=0.005789
   figures: bench_box_tests_per_cycle=8 bench_cycles=6886 synth_cells=20362 ... power_mw=196.6 period_ns=1.111 setup_slack_ns=0.054937 hold_slack_ns=0.008529

The rebuilt layouts are those of record 022. Both pictures drawn again from
this run's ``placed.def`` and ``final.def`` by ``make picture`` are byte for
byte the ones committed from record 022's build.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Lane
     - Top
   * - setup slack, SS (the top with the lanes by their views)
     - not negative
     - +22.9 ps
     - +54.9 ps
   * - hold slack, FF
     - not negative
     - +5.8 ps
     - +8.5 ps
   * - port skew of clk at SS
     - 55.6 ps
     - 12.7 ps
     - 33.9 ps
   * - clock-pin slew, TT
     - 60 ps
     - 40.0 ps
     - 38.5 ps
   * - static drop, VDD and VSS
     - lane 1.0%, top 2.0%
     - 0.62% and 0.58%
     - 1.61% (u_lane01) and 1.79% (u_lane04)
   * - power on the workload, TT
     -
     - 10.10 mW
     - 196.6 mW
   * - DRC
     - no class beyond a stock block's
     - 9,494 markers in 8 stock rules, on 36 of 153 windows
     - 226,351 markers in 15 stock rules, on 624 of 3,120 windows
   * - synthesized cells
     -
     - 37,665
     - 20,362

The mutant checks caught 30 of 30 mutants and 18 of 20 in control logic at
the lane, 30 of 30 and 15 of 20 at the top, and named the survivors of record
022. Its prover for the survivors ran 60 minutes without an answer
this time and stopped by its own time limit, so the survivors rest on the
argument of record 013 as before. The lane's RTL check again leaves 434 of its
34,956 compare points on random cycles. The DRC checks ran on the windows that
the command draws, not on the whole die.

Hand-off views
--------------

``make handoff handoff-timing handoff-timing-bad`` built both levels' views
from this run's databases into ``build/handoff/``, with manifests naming
commit c1f57ad and no local change. Fresh timing sessions on the delivered
netlist, SPEF and stand-alone SDC gave the slack of the project's constraints
to 0.00 ps in all 16 figures:

.. code-block:: text

   rtu_lane     func        SS     setup       19.47      19.47     0.00
   rtu_lane     func        FF     hold         7.67       7.67     0.00
   urmston_rtu  func        SS     setup       55.21      55.21     0.00
   urmston_rtu  func        FF     hold         9.00       9.00     0.00
   PASS handoff timing rtu_lane: 4 cases within 3 ps of the project's constraints
   PASS handoff timing urmston_rtu: 4 cases within 3 ps of the project's constraints
   PASS supply pins: every supply pin on M8 M9, with blockages

Own checks
----------

After the hand-off, ``make checks checks-bad throughput CHECK_STAGE=final``
ran on the same build in 267 s, beside nothing else. Every check passed with
the figures of record 022 and failed on its bad input, as it must:

.. code-block:: text

   PASS scan shift rtu_lane: 4 chains in 1 s
   PASS scan shift urmston_rtu: 11 chains in 7 s
   PASS four-state reset: 197875 checks, 356 of them in reset, 2743 rays in, 3568 records out in 1 s
   PASS vt share: SLVT 9.6% of 42844 cells, limit 32%
   PASS vt share: SLVT 10.3% of 721313 cells, limit 32%
   flat timing: func SS setup WNS 31.8 ps, TNS 0.0 ps; hold worst 26.3 ps, TNS 0.0 ps
   flat timing: func FF setup WNS 235.7 ps, TNS 0.0 ps; hold worst 5.2 ps, TNS 0.0 ps
   PASS flat timing: both modes at SS and FF
   FIGURE box_tests_per_cycle 8.000000
   FIGURE tester_box_tests_per_cycle 8.000000
   PASS  starved workload fails on the counters and on the probe, as it must

Two more DRC draws of the top
-----------------------------

On the same layout, ``signoff run --only drc`` ran twice more with other
window draws (``--seed 2`` and ``--seed 3``, 7 jobs each, side by side, each
with its own output folder). Both passed, with stock markers only:

.. code-block:: text

   seed 2: PASS  drc  3 of 3 items passed, 3518 s
           note: 229480 markers lie in 15 rules that stock blocks break too, and are not judged
   seed 3: PASS  drc  3 of 3 items passed, 3491 s
           note: 230752 markers lie in 15 rules that stock blocks break too, and are not judged

Each draw holds 624 of the die's 3,120 windows. How far the three draws of
the top overlap was not worked out, so the share of the die that they cover
together is not known.

Tests after the release's sign-off
----------------------------------

The unit benches were run against the counters' test gaps that record 021
listed, each new check on the RTL of this release (pass) and on a copy with
the fault injected outside the repository (fail):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Fault
     - Caught by
     - Before
   * - counts cleared by a pclk reset, alone or with the whole counter block
     - testbench, APB reset run ("counters kept through the APB reset")
     - not shown failing
   * - clk-side enable not reset by a clk reset
     - counters' unit bench and APB crossing bench, 5 of 5 seeds each
     - counters' unit bench only
   * - counters wrapping at their top value, or stopping on the low 32 bits
     - new unit bench at the top's widths (40 and 44 bits, preloaded near the
       top value), 5 of 5 seeds
     - only at 6 and 10 bits, which miss the second fault
   * - ``lanes_full`` ignoring lane 0
     - refill path bench, lanes-full case, 5 of 5 seeds
     - no test
   * - ``lanes_full`` counting the grant of its own cycle
     - refill path bench, lanes-full case, 5 of 5 seeds
     - no test

The lanes-full case showed that the specification put the full start's first
cycle at the last grant, while the RTL and the throughput probe take the
cycle after it, from the arbiter's registered free-slot counts. The counted
window still holds every cycle of the port window (record 022), so the
specification was corrected (review row T16) and the RTL stands. The refill
path bench had not built since the counters' pins were added (record 019),
because nothing ran it. CI now runs every unit bench (162 s at 2 threads on a
loaded machine). The clk reset's own term in the started state stays masked by
the enable's reset.
