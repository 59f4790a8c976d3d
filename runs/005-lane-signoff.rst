005 First whole sign-off of the lane
====================================

The lane was taken from synthesis to GDS by ``make`` (clock tree, global and
detailed routing, fill, GDS merge, views) and the whole sign-off ran on it
(``signoff run signoff/rtu_lane.toml``, 55 minutes at 8 cores). The layout
came from the flow committed with this record and the RTL of commit 3698b48.
The leaf-flag declaration below was changed in the working tree about half an
hour into the run, so checks that read the RTL after that saw the new
declaration; the rtl check's failure is from the old one.
Verdict: SIGNOFF FAIL, 23 checks passed, 4 failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS (func)
     - +17.9 ps
   * - hold slack, FF (func and scan_shift)
     - +10.2 ps
   * - clock latency, skew, clock-pin slew at TT
     - 252 ps, 22.6 ps, 38 ps
   * - port skew
     - 9.6 ps
   * - router violations, DRC violations
     - 0, 0 (9,968 markers in the 12 rules that stock blocks break too)
   * - placed cells, utilization
     - 43,025, 61.3%
   * - power at the workload, static drop
     - 10.4 mW, 0.76% (limit 1.0%)
   * - coverage (lines, branches)
     - 99.8%, 99.1%
   * - mutants (all, control)
     - 86.7%, 90.0%

Failures and what followed:

* structure: seven inputs are read by nothing, bits 127 to 122 of the node
  response (reserved by the node format) and ``test_mode`` (the lane holds no
  test bypass). They are now listed under ``[[allow]]`` with that reason.
* rtl: the next states of the 20 leaf flags of the child buffers, and of the
  tester's leaf register, differ from the RTL as the check reads it. The
  flags were declared as a two-dimensional array of single bits, which one
  reader numbers by child and the other by bit of the slot's word, so flop
  ``leaf_q[s][k]`` held child k in one netlist and child 3 - k in the other.
  The flags are now a four-bit word per slot. Open until the check runs again.
* gatesim: every gate-level run stopped at 1 ns on the result network's
  conflict assertion. From a random or all-ones start the synchronized reset
  can read as released before the pin's reset reaches it, and the assertion
  then judged random state. Every assertion now waits for a first reset, in
  simulation only. Open until the check runs again.
* record: no figures were recorded yet.

Not run: the scan shift simulation and flat timing on this layout.
