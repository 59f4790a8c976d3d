007 Second whole sign-off of the lane
=====================================

The lane was rebuilt from synthesis to GDS by ``make lane-flow`` at commit
ba91017 (the RTL of 2df13c6, the scan enable repair after global route and the
GDS written by rename), and the whole sign-off ran on it
(``signoff run signoff/rtu_lane.toml``, 58 minutes at 8 cores, alongside the
top's flow and sign-off).

Every check that judges the design passed. The run still ended in SIGNOFF FAIL
on the open items of run 005: the pending rows for rtl and gatesim had nothing
under them any more, and no figures had been recorded.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
           note: 9501 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rtl          6 of 7 items passed
           fail pending/*: nothing fails under the pending row rtu_lane:rtl: remove the row
   FAIL  gatesim      22 of 23 items passed
           fail pending/*: nothing fails under the pending row rtu_lane:gatesim: remove the row
   SIGNOFF FAIL rtu_lane (not signed off): 24 passed; failed: gatesim, rtl; open: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - This layout
   * - setup slack, SS (func)
     - +17.9 ps
     - +13.7 ps
   * - hold slack, FF (func and scan_shift)
     - +10.2 ps
     - +9.7 ps
   * - clock latency, skew, clock-pin slew at TT
     - 252 ps, 22.6 ps, 38 ps
     - 228 ps, 21.7 ps, 37.7 ps
   * - port skew
     - 9.6 ps
     - 10.0 ps
   * - router violations, DRC violations
     - 0, 0
     - 0, 0 (9,501 markers in the 11 rules that stock blocks break too)
   * - routed cells, utilization
     - 43,025, 61.3%
     - 43,201, 61.5%
   * - power at the workload, static drop
     - 10.4 mW, 0.76%
     - 10.46 mW, 0.54% (limit 1.0%)
   * - coverage (lines, branches)
     - 99.8%, 99.1%
     - 99.8%, 99.2%
   * - mutants (all, control)
     - 86.7%, 90.0%
     - 86.7%, 90.0%

The rtl check now finds the leaf flags equal in both readings, because they
are stored as a word per slot (commit 62f6a28), and the gate-level runs pass
from every start, because the assertions wait for a first reset. Both rows and
the record row were removed from ``signoff/pending``.

A third whole run with ``--record`` followed on the same layout and
configuration (commit 015bc2f, with the rows removed; 104 minutes at 4 cores,
beside the top's sign-off). It wrote the lane's figures to
``runs/signoff.csv`` and signed the lane off:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rtu_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A run between the two, also with ``--record``, was stopped after the kernel's
out-of-memory killer ended its power bench build while the top's sign-off ran
beside it. It decided nothing.

Surviving mutants of this draw (the check passed at 4 of 30 and 2 of 20
survivors):

* ``rtu_lane_stack.sv`` line 108, bit 0 of ``base_q[s]`` inverted and bit 0
  of the constant inverted in ``base_q[s] + 3'd1``, both in the even bottom
  pointer
* ``rtu_fp_sub.sv`` line 75, the sign compare ``in_a[31] == in_b[31]``
  inverted, in the NaN rule of the node setup's subtracter
* ``rtu_lane_pop.sv`` line 107, bit 6 of slot 0's walk tmin stuck at 0 in
  the restart test
* ``rtu_plane_unit.sv`` line 295 (control), the result register's valid
  stuck at 1 as its load enable
* ``rtu_lane_issue.sv`` line 104 (control), the clear of a queue entry stuck
  at 0

They were not analysed or proved equivalent, and no test was
added for them. They stand as open weaknesses of the testbench.
