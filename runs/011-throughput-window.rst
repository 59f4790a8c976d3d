011 Throughput counted at the testers
=====================================

The testbench of record 003 counted child beats at the node ports while more
rays were in flight than the lanes can hold, printed the rate with two
decimals and accepted 7.99. The raw 7.998 therefore read 8.00, and the count
at the ports is not where the box tests are made.

The window now opens in every cycle of the workload in which the pool has
accepted more rays than the lanes have asked roots for, while the lanes may
hold a full set of rays (roots asked for, less rays finished, at least 80).
Both are seen at the ports, so the bench keeps to the sign-off rule that it
never reaches inside the design. It prints the port count with four decimals,
and fails when the count falls below eight a cycle by more than the child
beats that the lanes can hold untested at the window's edges (four children in
each of 80 slots).

The own run ``make throughput`` builds the same bench with a probe on each
lane's box tester (``tests/throughput/tester_probe.svh``, included only there)
and counts the tests that the testers take in the same window. It holds them
to eight a cycle with no tolerance. Its second run, with node responses 40
cycles late, starves the testers and must fail.

.. list-table::
   :header-rows: 1

   * - Run of the workload (commit 7ede6bf)
     - Window
     - Child beats at the ports
     - Tests at the testers
   * - record 003 window (in flight above lane capacity, after 256 cycles)
     - 4,680 cycles
     - 7.9979 a cycle
     - 8.0000 (37,440)
   * - window on waiting rays
     - 5,063 cycles
     - 7.9968 a cycle
     - 8.000000 (40,504)
   * - window on waiting rays, node latency 40 (bad input)
     - n/a
     - 5.3919 a cycle
     - 5.394570, run fails

The testers never idle while rays wait, so the cause that record 003 gave
(node responses of several slots queueing on one response port) costs no box
test at the five slots of the frozen RTL. The port count stays below eight
only by the children that lanes hold at the window's edges: 16 beats fewer at
the ports than at the testers over 5,063 cycles.

The sign-off goal ``bench_box_tests_per_cycle`` (at least 8) reads the bench's
figure, which can only be the port count:

.. code-block:: text

   ERROR goals        0 of 2 items passed, 0 s
           fail bench_box_tests_per_cycle: 7.9968 (at least 8) [open: tool: the sign-off bench may not reach inside the design, ...]

It stands in ``signoff/pending`` under a 'tool:' reason, and the own run at
the testers stands in for it. (The run above was ``--only bench,goals``, so
``die_area_um2`` had no figure; a whole run gives it.)
