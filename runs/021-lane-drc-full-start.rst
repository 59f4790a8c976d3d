021 Lane pin access and the counters' full start
================================================

Two items that record 019 left open, both found on the first build of the
performance counters.

Lane DRC: V0.M1.AUX.3
---------------------

The lane's DRC of record 019 failed on one marker, which the top showed again
in each lane that its check's windows drew:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 338 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
           direction perpendicular to the M1 length' at (58.73, 81.67) in rtu_lane; stock blocks have none
           note: the deck ran on 36 of the die's 153 windows; --seed draws others

The lane built again from commit 7687864 (the lane's inputs are those of
9f4563a) gave the same marker in the same place. At that point the router had
drawn an M1 patch and a VIA12 5 nm off the M1 of an AO21x1's pin, over the
cell's V0, so the merged M1 there is wider than the V0 under it. The lane
routed signals on M1 to M5, and only the lane routed on M1: the top and the
kit's own flow start signals on M2. With M1 left to the cells, the router
reaches a pin with a VIA12 alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane, commit
     - Signals on M1 to M5 (7687864)
     - Signals on M2 to M5 (2e3c608)
   * - DRC, seed 1 windows
     - FAIL, V0.M1.AUX.3 at (58.73, 81.67)
     - PASS
   * - DRC, seed 2 windows
     - PASS
     - PASS
   * - DRC, seed 3 windows
     - not run
     - PASS
   * - stock-class markers (not judged), seed 1
     - 9,557 in 11 rules
     - 9,494 in 8 rules
   * - global route overflow
     - 0
     - 0
   * - setup / hold slack, flow's final report
     - +23.1 ps / +9.9 ps
     - +12.1 ps / +9.7 ps
   * - setup / hold slack, sign-off (slack item)
     - +29.1 ps / +10.1 ps (record 019)
     - +22.9 ps / +5.8 ps
   * - routed cells
     - 42,715
     - 42,844

Each DRC run checks 36 of the lane's 153 windows of 10 um; the three seeds of
the new lane together drew most of them, not all. The sign-off figures of the
new lane come from ``signoff run --only slack,electrical,routing,antenna``
(all passing, antenna not applicable in the kit).

Counters' window: full start
----------------------------

The workload enabled the counters with a clear once the lanes held a full set
at the node ports. The enable reached the clk side up to 14 pclk cycles later,
so the counters counted 5,033 cycles against the port window's 5,063 (record
019), narrower than record 011's window. No write over APB can start the
counters at a chosen clk cycle, so the block now starts them itself:
``PERF_CONTROL`` bit 3 (full start) makes the counters wait, after the enable
and after each clear, for the first cycle in which every lane slot holds or
has been granted a ray (specification, section Performance counters, Full
start; review T15). The grant precedes the ray's arrival in its lane and its
root request, so the counted window starts no later than the port window.

The workload now writes ``PERF_CONTROL`` with enable, clear and full start
before the first ray, and reads a snapshot after the last record (commit
66c7cc0, RTL of 276f87c):

.. code-block:: text

   workload: snapshot after the last record: PERF_BUSY 81072, PERF_CYCLES 5067
   FIGURE box_tests_per_cycle 8.000000
   workload: counted window 5067 cycles, bench's port window 5063 cycles, 4 wider
   FIGURE tester_box_tests_per_cycle 8.000000            (own throughput run)
   workload: 5063 of 5063 cycles of the bench's port window counted

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Window
     - Cycles
     - Busy cycles
     - Tests a cycle
   * - enable written at the full set (record 019)
     - 5,033
     - 80,528
     - 8.000000
   * - full start (this record)
     - 5,067
     - 81,072
     - 8.000000
   * - bench's port window (record 011)
     - 5,063
     - 81,008 at the testers
     - 8.000000

The own throughput run's probe follows the full start from its own count of
free slots and grants, equals the counters exactly, and checks in every cycle
of the port window that the counters count it. Its starved run still fails on
both (5.393235). All 12 testbench runs pass in 19.4 s of simulation, and the
counters' unit benches 21 of 21. Each new check was seen to fail on a copy of
the RTL with a fault injected outside the repository: the full start removed,
started one stage early or one or eight cycles late, a clear or an enable
toggle not re-arming it, bit 3 not reset, not read back or not crossing, and
``lanes_full`` ignoring lane 15. The same change with lane 0 ignored cannot
fail any test, since grants go in lane order and lane 0 always fills first. The mutant check on
this RTL passed (45 of 50 caught; of the two mutants drawn in the counters,
one in the new logic, ``hold_full_start_q`` stuck at 1, both caught), with
its equivalence step stopped by memory while other jobs ran.
