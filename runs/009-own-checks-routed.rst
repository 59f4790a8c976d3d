009 Own checks on the routed levels
===================================

The project's own checks ran on the routed databases, netlists and parasitics
of both levels from commit ba91017 (``make checks checks-bad CHECK_STAGE=final``
at 2 to 4 threads). Every check passed, and every check failed on its bad
input for the reason expected.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the routed data
   * - scan shift, lane
     - 4 chains of 2,904 flops, 128 bits out as shifted in on each
   * - scan shift, top with 16 lane netlists
     - 11 chains (8 of 23,233 flops through eight lanes each, 2 of 2,259 and
       the pclk chain of 223), 128 bits on each, 32 s
   * - four-state reset (RTL)
     - 197,875 checks, no control output unknown after any reset
   * - SLVT share
     - lane 7.8% of 43,201 cells, top with lanes 8.5% of 726,140 (limit 32%)
   * - clock trees, lane
     - 11,616 sinks, insertion 199.7 to 264.6 ps, 7 levels
   * - clock trees, top
     - clk 4,546 sinks, insertion 258.1 to 562.7 ps; pclk 223 sinks, 120.4
       to 146.9 ps
   * - flat timing, func, SS
     - setup +25.1 ps, hold +25.2 ps
   * - flat timing, func, FF
     - setup +227.0 ps, hold +9.9 ps
   * - flat timing, scan_shift, SS and FF
     - setup +3,435 and +3,711 ps, hold +25.2 and +9.9 ps

The clock figures include the top's tree down to the lanes' clock pins. The
specification sets no bound on skew or insertion delay, so the check reports
them only. Sign-off's own clock checks (tree, clock-pin slew, port-register
skew) passed at both levels.

Flat timing first failed every run with 292 drivers without parasitics. They
are carry outputs of full adders that drive nothing, for which extraction
writes no net:

.. code-block:: text

   flat timing: 292 drivers without parasitics
      _26607_/CON
      _27605_/CON
   FAIL flat timing func SS: 292 drivers without parasitics

The check now counts those apart and still fails on any driver that has loads
but no parasitics, or parasitics for only some loads:

.. code-block:: text

   flat timing: 0 drivers with loads and without parasitics, 292 more that drive nothing
   flat timing: func SS setup WNS 25.1 ps, TNS 0.0 ps; hold worst 25.2 ps, TNS 0.0 ps
   PASS flat timing func SS

Flat setup at SS is 11.5 ps worse than the top's sign-off by the lane's views (+36.6 ps, run 008),
and hold at FF 0.4 ps better (+9.5 ps). Both stay positive.

Bad inputs, each failing as it must:

.. code-block:: text

   FAIL scan shift rtu_lane: exit status 1          (chains 0 and 1 crossed)
   FAIL four-state reset: exit status 1             (leaf valid without reset)
   FAIL vt share: SLVT 60.0% of 5 cells, above the limit of 32%
   FAIL clocks rtu_lane: clock clk has no built tree
   FAIL flat timing                                  (lane parasitics missing)
   FAIL flat timing func SS: setup WNS -141.9 ps     (200 ps of setup uncertainty)
