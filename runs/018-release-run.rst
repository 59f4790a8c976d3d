018 Release run from a clean checkout
=====================================

``make release`` ran on a fresh clone of commit 14c564a with an empty build
folder, alone on a machine of 15 cores and 47 GB. Commit 14c564a adds the
``release`` target to the Makefile; its RTL, constraints, layout scripts and
settings, bench, tests and sign-off configuration are those of commit e58edd6,
whose ``make signoff`` run is record 016 (``git diff e58edd6 14c564a`` touches
only the README, the documents, ``runs/`` and the Makefile's new target). Make
built both levels from synthesis to GDS and their views, then ran
``signoff run --release`` on the lane, whose verdict the top's levels check
reads, then on the top. Each sign-off run had 14 jobs. Beside the lane's run
ran the trial proof of a mutant named at the end (2 threads, 15 minutes), and
beside the top's run the hand-off build below, at the lowest priority; nothing
else ran. ``make release`` took 4 hours 10 minutes and ended with exit 2,
because the top's run fails on its open item.

The rebuilt layouts are those of record 016: every figure that both runs
report is the same (the lane's setup slack 13.663 ps, hold 9.693 ps, power
10.461 mW, 37,831 synthesized cells; the top's figures in the table below),
and the routed top's picture, drawn again from this run's ``final.def`` by
``make picture``, is byte for byte the one that record 016 committed.

.. list-table::
   :header-rows: 1

   * - Step (UTC, 22 December)
     - Threads
     - Start
     - Wall time
     - Result
   * - lane flow, synthesis to GDS and views
     - 8
     - 00:28
     - 5 min
     - done
   * - top flow, synthesis to GDS and views
     - 8
     - 00:33
     - 6 min
     - done
   * - lane, ``signoff run --release``
     - 14 jobs
     - 00:39
     - 77 min (4,598 s)
     - SIGNOFF PASS, 28 checks
   * - hand-off views and their timing (``make handoff handoff-timing
       handoff-timing-bad``), beside the top's run
     - lowest priority
     - 01:59
     - 12 min (718 s)
     - all pass, each bad input fails as it must
   * - top, ``signoff run --release``
     - 14 jobs
     - 01:56
     - 163 min (9,757 s)
     - SIGNOFF FAIL: 29 checks pass; the throughput goal, open under its
       'tool:' row, fails under the release bars

The lane
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 988 s
           note: survivor 104 (control): rtl/rtu_plane_unit.sv:295: u_box_tester.g_axis[1].u_plane.valid_round stuck at 1 as the condition of 'out_plane <= result;', ...
           note: survivor 112 (control): rtl/rtu_lane_issue.sv:104: 'queue_q[i] <= 3'd0' stuck at 0, in the logic of u_issue.queue_q
   PASS  rtl          6 of 6 items passed, 1494 s
           note: not a full proof: 432 of 34952 compare points rest on 20000 random cycles (u_box_tester.g_axis[0].u_plane.sum_round[10], ...)
   PASS  gatesim      24 of 24 items passed, 3077 s
   PASS  power        3 of 3 items passed, 4408 s
   PASS  ir           2 of 2 items passed, 4577 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_box_tests_per_cycle=7.9968 bench_cycles=6284 synth_cells=37831 die_area_um2=13437 core_area_um2=13174 cell_area_um2=8040.3 wire_length_um=2.8013e+05 power_mw=10.461 period_ns=1.111 setup_slack_ns=0.013663 hold_slack_ns=0.009693 timed_endpoints=50116 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The lane signs off under the release bars: every check ran to its end and
passed, the record check among them, which the ordinary run of record 016 had
as not applicable. Its figures are those of record 016: static drop 0.54% on
VDD and 0.52% on VSS, 10.46 mW at TT on the workload, lines and branches
99.8% and 99.2%, mutants 30 of 30 and 18 of 20 in control logic (the two
survivors of record 013, argued equivalent at the lane's ports), DRC with no
violation and 9,501 markers in 11 rules that stock blocks break too, on 36 of
the die's 153 windows as the command draws them.

The note of the RTL check, that 432 of its 34,952 compare points rest on
random cycles and not on a proof, had not been written into a record before.
The points are bits of the plane units' rounding sums. The flow's own
equivalence step proves the placed lane's netlist equal to the RTL with no
such gap: the checker accepted the certificate in mode replace, with scan held
off (``build/rtu_lane/equivalence/report.json`` of this run). That proof is of
the placed netlist; the routed netlist is tied to it by the command's
equivalence check (5 of 5 items).

The top
-------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1152 s
           note: survivors were not tried for equivalence: yosys exited with -9: ...
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  ir           2 of 2 items passed, 9554 s
           pass drop/VDD: 1.2647 % (at most 2), 8.85 mV at u_lane07 (727.248, 307.8)
           pass drop/VSS: 1.4686 % (at most 2), 10.3 mV at u_lane01 (203.472, 307.8)
   PASS  routing      6 of 6 items passed, 9733 s
   PASS  levels       1 of 1 items passed, 0 s
           pass rtu_lane: build/signoff/rtu_lane/report.json says PASS
   FAIL  goals        1 of 2 items passed, 0 s
           fail bench_box_tests_per_cycle: 7.9968 (at least 8) [open: tool: the sign-off bench may not reach inside the design, ...]
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_box_tests_per_cycle=7.9968 bench_cycles=6284 synth_cells=19135 die_area_um2=3.0566e+05 core_area_um2=3.0063e+05 cell_area_um2=4874.6 wire_length_um=1.2565e+06 power_mw=202.24 period_ns=1.111 setup_slack_ns=0.030468 hold_slack_ns=0.009209 timed_endpoints=31977 exceptions=20 excepted_endpoints=798 max_delays_ns=16.111
   SIGNOFF FAIL urmston_rtu (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Every check of the top ran to its end under the release bars. All but the
throughput goal passed, the record check among them, which compared each of
the run's figures with ``runs/signoff.csv`` as record 016 wrote it and found
them all equal. The release bars count an item under a pending row as failed,
so the row that leaves the ordinary run OPEN makes this one FAIL; nothing
else differs from record 016. The goal was tried again and reads the same
port count, 7.9968, against the testers' 8.000000 of the own run (records 011
and 016).

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Limit
     - This run
   * - setup slack, SS, lanes by their views
     - not negative
     - +30.5 ps
   * - hold slack, FF
     - not negative
     - +9.2 ps
   * - port skew at SS, clk and pclk
     - 55.6 ps and 250 ps
     - 26.3 ps and 3.7 ps
   * - clock-pin slew, TT
     - 60 ps
     - 38.3 ps
   * - static drop
     - 2.0%
     - 1.26% (8.85 mV) on VDD, 1.47% (10.3 mV) on VSS
   * - power on the workload, TT, with the lanes at 10.46 mW each
     -
     - 202.24 mW
   * - DRC
     - no class beyond a stock block's
     - 0 violations; 216,705 markers in 17 rules that stock blocks break
       too, on 624 of the die's 3,120 windows as the command draws them
   * - lines and branches covered
     - 90%
     - 99.57% and 99.04%
   * - mutants caught
     - 85% of 30, 70% of 20 control
     - 100% and 75%; the five survivors of record 013, argued equivalent
   * - cells and wire
     -
     - 19,135 synthesized; 1.2565 m of wire

Hand-off views
--------------

``make handoff handoff-timing handoff-timing-bad`` built both levels' views
from this run's databases into ``build/handoff/``, with manifests that name
commit 14c564a. Fresh timing sessions on the delivered netlist, SPEF and
stand-alone SDC gave the slack of the project's constraints to 0.00 ps in all
16 figures (two levels, two modes, SS and FF, setup and hold):

.. code-block:: text

   rtu_lane     func        SS     setup       11.30      11.30     0.00
   rtu_lane     func        FF     hold         9.90       9.90     0.00
   urmston_rtu  func        SS     setup       35.41      35.41     0.00
   urmston_rtu  func        FF     hold         9.52       9.52     0.00
   PASS handoff timing rtu_lane: 4 cases within 3 ps of the project's constraints
   PASS handoff timing urmston_rtu: 4 cases within 3 ps of the project's constraints
   PASS supply pins: every supply pin on M8 M9, with blockages

Against the sign-off slack of this run the hand-off figures differ by 2.4 ps
(setup) and 0.2 ps (hold) at the lane, and by 4.9 ps and 0.3 ps at the top,
as in record 016: the command times the top by the lanes' views, and applies
its own port budgets.

The first manifests named the commit with ``+local-changes``, because the
run's two log files lay untracked in the clone; the logs were moved out and
the manifests alone written again (``make handoff`` rebuilt nothing else).

Own checks
----------

After the top's run, ``make checks checks-bad throughput CHECK_STAGE=final``
ran on the same build in 637 s, beside a rehearsal of CI. Every check passed
with the figures of record 016 and failed on its bad input, as it must:

.. code-block:: text

   PASS scan shift rtu_lane: 4 chains in 4 s
   PASS scan shift urmston_rtu: 11 chains in 29 s
   PASS four-state reset: 197875 checks, 356 of them in reset, 2743 rays in, 3568 records out in 4 s
   PASS vt share: SLVT 7.8% of 43201 cells, limit 32%
   PASS vt share: SLVT 8.5% of 726287 cells, limit 32%
   flat timing: func SS setup WNS 25.1 ps, TNS 0.0 ps; hold worst 26.5 ps, TNS 0.0 ps
   flat timing: func FF setup WNS 216.7 ps, TNS 0.0 ps; hold worst 9.5 ps, TNS 0.0 ps
   PASS flat timing: both modes at SS and FF
   FIGURE tester_box_tests_per_cycle 8.000000
   PASS  workload
   FIGURE tester_box_tests_per_cycle 5.394570
   PASS  starved workload fails as it must

Skipped, pending or not judged
------------------------------

* ``urmston_rtu:goals:bench_box_tests_per_cycle``, the one row of
  ``signoff/pending``: 7.9968 at the node ports against at least 8, under its
  'tool:' reason. The own run ``make throughput`` stands in for it with
  8.000000 at the testers (record 016). It is the only check of either level
  that did not pass, and it is why the top, and so the design, is not signed
  off.
* Not applicable at the lane, as the command gives them: frozen (nothing is
  frozen), macros (the lane holds no macro), antenna (the kit has no antenna
  rules), rebuilt (no rebuilt view is listed), levels (the lane is the lowest
  level), faults (no fault is listed). At the top: frozen, antenna, rebuilt
  and faults, for the same reasons.
* Left out by the checks themselves, as their notes say: the top's prover of
  equivalent mutants, stopped by the kernel for memory although the run had
  the machine to itself, so the top's five and the lane's two control
  survivors stand argued equivalent in record 013, not proved; the DRC deck
  on 36 of 153 windows at the lane and 624 of 3,120 at the top; LVS traced
  metal and vias to the cells' pins with no device extracted (the kit has no
  LVS deck), and took the SRAMs as their LEF pins and the lanes as checked
  at their own level; the SRAMs' power and timing from their typical-only
  views, so paths through them, the top's power and its static drop are
  estimates; activity from a run without cell delays, so glitch power is left
  out; one set of RC rules for both corners; the lane's RTL check with 432 of
  34,952 compare points on random cycles, above.

Tried and not settled
---------------------

* A proof that the top's survivor 94 changes no output was tried with the
  equivalence checker in mode reset, on the mutated ``rtu_node_setup`` alone
  against its RTL: no answer after its budget of 900 s (exit 2, no relation
  found between the registers). The seven survivors stay argued, not proved.
