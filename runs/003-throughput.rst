003 Sustained throughput
========================

The target is eight box tests per cycle, the testers' peak. The lane's own
bench measured child beats accepted per cycle on the sustained workload with
refill beats arriving later than the top's idle case by 0, 4 and 8 cycles
(16 lanes assumed alike), at commit f2d8513 plus the lane control of that time.

.. list-table::
   :header-rows: 1

   * - RAY_SLOTS
     - Delay 0
     - Delay 4
     - Delay 8
   * - 4
     - 7.728
     - n/a
     - 7.650
   * - 5
     - 7.999
     - 7.993
     - 7.977
   * - 6
     - 8.000
     - 8.000
     - 8.000

At five slots the tester starved in a few cycles where node responses of
several slots queued behind each other on the lane's response port while a
new ray had not yet asked for its root. The root fetch now starts with the
first beat instead of the fourth (commit da4388b), which takes three cycles
off every refill: the root's header cannot reach setup before the third beat is
written, nor the tester before the fourth. After the change the lane bench gave
0.5000 tests per cycle per lane at delay 0 and 0.4993 at delay 8.

The top-level testbench (commit ebe9585) prints
``FIGURE box_tests_per_cycle 8.00`` on the sustained workload, from 7.998 raw
over its window. The figure's resolution is 0.01, because the count at the node
ports includes beats still buffered in the lanes at the window edges.
