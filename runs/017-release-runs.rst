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
     - LANE_WALL
     - LANE_VERDICT

LANE_BLOCK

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
