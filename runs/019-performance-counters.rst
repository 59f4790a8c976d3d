019 Performance counters for the throughput goal
================================================

The RTL was frozen at commit 2df13c6. It changed after the freeze for one
reason, the goals line of records 016 and 018, which kept the top from
SIGNOFF PASS:

.. code-block:: text

   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_box_tests_per_cycle: 7.9968 (at least 8) [open: tool: ...]

The sign-off bench may watch only the ports, and a lane takes every child beat
at once and holds up to four children in each of its five slots. A count of
child beats at the node ports therefore differs from the testers' count by the
children held at the window's edges, and no port count can show the testers'
rate exactly. The block now measures the rate itself, as the specification's
section Performance counters describes. Each lane reports its tester's busy
cycles from a flop on a spine-side pin (``box_busy``), and the top counts them
and the cycles in which rays wait in the refill path. Enable, clear and
snapshot cross from the APB registers through a third four-phase handshake.
Nothing else in the function changed.

Waiting condition
-----------------

The condition was chosen with the tester probe of the own throughput run, on
the sustained workload, over the cycles after the lanes first held a full set.
Each candidate was compared with the bench's port window of record 011.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Rays counted as waiting
     - Cycles
     - Busy cycles
     - Tests a cycle
   * - pool write stage and unread entries
     - 5,013
     - 80,208
     - 8.000000
   * - the above, reads under way and the staging window
     - 5,060
     - 80,960
     - 8.000000
   * - the above and the send register (``rays_waiting``)
     - 5,064
     - 81,024
     - 8.000000
   * - bench's port window (record 011)
     - 5,063
     - 81,008
     - 8.000000

Only the last condition held every cycle of the port window, so the counters
use it. Over the whole run the counters' pipeline added up exactly the same
busy cycles as the probe counted against ``rays_waiting`` in the tester's own
cycle (5,166 cycles and 81,808 busy cycles both ways), which shows the
alignment.

Results
-------

The testbench's workload enables the counters with a clear once the lanes
hold a full set, and reads a snapshot after the last record:

.. code-block:: text

   workload: snapshot after the last record: PERF_BUSY 80528, PERF_CYCLES 5033
   FIGURE box_tests_per_cycle 8.000000
   workload: counters 40264.0 box tests in 5033 cycles, node ports 40488 beats in 5063 cycles, -224.0 apart
   workload: 54 cycles of the bench's window came before PERF_STATUS showed the clear done

All 12 testbench runs passed (21.9 s of simulation), and the own throughput
run held the counters equal to its probe, with the starved run failing on
both (5.394348 box tests a cycle).

The counted window is 5,033 cycles, 30 fewer than record 011's 5,063, because
the enable needs up to 14 pclk cycles to reach the clk side after the bench
writes it. That window is narrower than record 011's, which the goal does not
allow, so it stays open until the measurement starts earlier.

Both levels were built from commit 9f4563a and signed off in a scratch
folder, with the bench's unmapped-address probe moved off 0x010 by hand
(the bench of that commit still expected an error there).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record 016
     - This build
   * - lane setup / hold slack
     - +13.7 ps / +9.7 ps
     - +29.1 ps / +10.1 ps
   * - top setup / hold slack
     - +30.5 ps / +9.2 ps
     - +36.0 ps / +8.4 ps
   * - top cells after synthesis
     - 19,135
     - 20,495
   * - top static drop, old feed model
     - pass
     - pass

.. code-block:: text

   SIGNOFF FAIL rtu_lane (not signed off): 25 passed; failed: drc, sdc
   FAIL  drc  fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (58.73, 81.67) in rtu_lane
   FAIL  sdc  fail output_delay/func: box_busy: no [[timing.port]] gives output_ns
   SIGNOFF FAIL urmston_rtu (not signed off): 26 passed; failed: drc, levels, record; open: goals

The sdc item was fixed at commit 090c06e, which gives ``box_busy`` the spine
budget. The lane's DRC marker is a pin access of the router on an AO21x1 in
the new placement, where an M1 patch and a VIA12 sit 5 nm off the cell's own
M1 over its V0. The top's two markers are the same point in the two lanes that
the check's windows drew. It is not fixed yet. The top's levels item fails on
the lane's verdict, its record item on the new cell and endpoint counts, and
its goals item on the old bench's port count. The mutant check passed with one
survivor in the new logic, the reset value of one stage of the waiting
pipeline, which only a transfer in the first clk cycle after a reset could
show.
