017 Release bars on the layouts of commit e58edd6
================================================

``signoff run --release`` applies the release bars, under which an open item
fails. Both levels were judged on the layouts that ``make -j 3 signoff``
built from a clean checkout of commit e58edd6 (record 016), in a clean clone
of the same commit holding a copy of that run's build folder. Each run had
its own output folder, 3 jobs, a lower priority than the runs of record 016,
and was the first process that the kernel stops when memory runs short.

.. list-table::
   :header-rows: 1

   * - Level
     - Start (UTC, 21 December)
     - Wall time
     - Result
   * - ``rtu_lane``, first attempt
     - 20:11
     - 46 min
     - stopped by the kernel for memory (exit 137) while the top's release
       run proved its mutants beside it
   * - ``urmston_rtu``
     - 20:38
     - 65 min
     - stopped by hand after the grid check, to give the top's run of
       record 016 the machine; 13 checks passed up to then and none failed
   * - ``rtu_lane``, second attempt
     - 20:58
     - 115 min
     - stopped by the kernel for memory (exit 137) in the mutant check, while
       a rehearsal of CI beside it proved the top's mutants (31 GB); 25
       checks passed up to then and none failed
   * - ``rtu_lane``, third attempt, alone at 14 jobs
     - 23:13
     - not finished at landing (past 37 min)
     - 24 checks passed under the release bars by 23:50, mutants among
       them (30 of 30 and 18 of 20, the two survivors of record 013), and
       none failed; power, static drop, goals and record were still running

The second attempt judged every check of the lane under the release bars but
the mutants, goals and record: lock, design, size, structure, LVS,
equivalence, placement, crossings, grid, routing, bench, RTL equivalence,
power, parasitics, electrical, slack, corners, static drop, coverage, DRC,
exceptions, constraints, clocks, SDC and gate simulation all passed, with
the figures of the ordinary run. The release bars accept no partial run
(``SIGNOFF ERROR: a release runs every check: drop --only``), so the mutants
could only be judged by a whole run again.

The top
-------

The top cannot pass the release bars while the throughput goal stands open
under its 'tool:' row, which the release bars count as open. Its release run
was therefore stopped once the checks that the ordinary run had judged in
the same way had passed: lock, size, structure, design, equivalence,
placement, RTL equivalence, crossings, coverage, bench, gate simulation,
mutants and grid.
Routing, static drop, DRC, LVS, timing, clocks and the record were not judged
under the release bars.

What the release bars found
---------------------------

Nothing that the ordinary runs did not: every check that the release runs
judged passed with the figures of record 016. No run judged every check of
a level under the release bars to its end, so release 1.0 has no SIGNOFF
verdict of its own under them.
