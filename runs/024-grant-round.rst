024 Refill grant order for rays of equal length, and make signoff
=================================================================

Cause
-----

The testbench's new ``equal`` workload (900 rays that each fetch the same
five nodes, measured by the documented full start) read 7.994126 box tests a
cycle on the RTL of commit 8e4ab0e:

.. code-block:: text

   snapshot after the last record: PERF_BUSY 34023, PERF_CYCLES 2128
   FIGURE box_tests_per_cycle 7.994126
   ERROR bench: counters give 7.994126 box tests per cycle, below the target of 8

The lanes filled first end their rays together, one every 8 cycles in each
lane, so for about 40 cycles more slots free than the one a cycle that the
four send positions refill. The arbiter granted the lowest-numbered eligible
lanes first. Lanes 0 to 7 took every grant while lanes 8, 9, 13 and 14
waited with free slots, and those lanes' testers idled 25 cycles in all.

Fix
---

A first version put lanes with two free slots ahead of the others. It read
7.998595 on the same case: lanes 8 and 9 still waited about 20 cycles with one
free slot each (cycles 126 to 147 of the counted window) and idled in cycles
151 to 154, so one waiting slot is not always covered by the other four.

The arbiter of commit cb2fa85 grants round the lanes (specification, section
Refill arbiter and send register). It keeps a mark on the lanes after the
last lane served. Marked lanes whose count was above zero before the cycle's
pulse lead, and every other eligible lane trails. Each group is granted from
its lowest lane, and the rays of a cycle's grants still go out in lane order.
Every free position with a staged ray is still granted, so the refill bound
stands. The leading group takes no ``slot_free`` pulse, so the trailing
group's limit comes from registered signals. New RTL assertions check that
every free position is used, that leading lanes go first, and that a lane
waits behind at most 15 grants to other lanes after its first eligible cycle.
With the leading group forced empty, which is the old order, that assertion
fires in the ``equal``, ``random`` and ``workload`` runs (lane 5 first).

.. list-table::
   :header-rows: 1

   * - Case (box tests a cycle)
     - Lowest lane first (8e4ab0e)
     - Two free slots first
     - Round (cb2fa85)
   * - ``equal``, five nodes a ray
     - 7.994126
     - 7.998595
     - 8.000000
   * - ``workload``, mixed lengths
     - 8.000000
     - 8.000000
     - 8.000000
   * - scratch scenes, three, four and five nodes a ray, other seeds
     - 7.989984 to 7.995623
     - not run
     - 8.000000

The scratch scenes were built outside the project from the ``equal`` case's
generator with two or three of the root's children internal. They are not
kept, and the throughput target is stated for the testbench's two workloads.

A reading of the new rule by a reviewer with no part in it found no case
that breaks the refill bound, the wait bound, the ray order or the route,
and nine faults in the text (review rows A1 to A9). The refill bench's model,
written from the specification, then found one more sentence inexact (commit
39946d4). That bench fails on the old arbiter on the grant order (cycle 37)
and the wait bound (16 grants at cycle 47), and on three altered copies of
the new one.

Layout
------

The top's flow with the new RTL, at 8 threads, against the layout of record
022:

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 022
     - This run
   * - setup WNS after detailed routing, SS (flow's own timing)
     - +54.5 ps
     - +55.1 ps
   * - hold after detailed routing, FF (flow's own timing)
     - +9.0 ps
     - +9.0 ps
   * - global route overflow, first pass and after repair
     - 24 and 21
     - 19 and 15
   * - cells of the top, routed
     - 35,809
     - 36,552
   * - synthesized cells of the top
     - 20,362
     - 21,155

The arbiter's own endpoints keep at least 61.8 ps of setup slack (the mark
of lane 9); the worst setup path of the top is at a lane port.

make signoff
------------

``make -j 3 signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
f8986ce with an empty build folder, beside a copy of the locked limits. A
first run on commit cb2fa85 passed the lane (27 checks) and was stopped in
the top's run when its design item failed: ``bench/runs: 13 runs (at most
12)``. Commit f8986ce runs the texture phases inside the ``final`` run, which
keeps the sign-off list at 12 runs with ``equal`` among them.

.. list-table::
   :header-rows: 1

   * - Step (UTC, 23 December)
     - Threads
     - Start
     - Wall time
     - Result
   * - lane and top flows, synthesis to GDS and views
     - 8
     - 20:47
     - 5 min
     - done
   * - lane sign-off
     - 6 jobs
     - 20:48
     - 41 min (2,470 s)
     - SIGNOFF PASS
   * - own checks and throughput run, beside the lane's sign-off
     - 4
     - 20:52
     - 4 min (230 s)
     - all pass, each fails as it must on its bad input
   * - top sign-off
     - 10 jobs
     - 21:29
     - 99 min (5,951 s)
     - SIGNOFF PASS

The whole run took 2 hours 22 minutes. A rehearsal of CI on the same commit
ran beside the last 21 minutes of the top's sign-off, so that step's wall
time is longer than on an idle machine.

.. code-block:: text

   SIGNOFF PASS rtu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS urmston_rtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack/setup/func/SS: 0.046216 ns (at least 0), node07_req_ready to u_lane07/node_req_ready
   slack/hold/func/FF: 0.008716 ns (at least 0), u_refill_path.u_send.segment[3][0][11]$_DFFE_PP_/QN to u_refill_path.u_send.segment[3][0][9]$_DFFE_PP_/SI
   ir/drop/VDD: 1.6279 % (at most 2), 11.4 mV at u_lane01 (203.664, 307.8)
   ir/drop/VSS: 1.8104 % (at most 2), 12.7 mV at u_lane04 (465.264, 307.8)
   power/total: 197.9 mW on the run test=workload, mode func, corner TT
   note: 225520 markers lie in 15 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record 022
     - This run
   * - lane setup / hold slack at sign-off
     - +22.9 ps / +5.8 ps
     - +22.9 ps / +5.8 ps
   * - top setup / hold slack at sign-off (lanes by their views)
     - +54.9 ps / +8.5 ps
     - +46.2 ps / +8.7 ps
   * - flat timing, func at SS (setup) and FF (hold)
     - +31.8 ps / +5.2 ps
     - +26.7 ps / +9.0 ps
   * - throughput goal (bench figure)
     - 8 from the counters
     - 8 from the counters; ``equal`` 8.000000 too
   * - power at the workload, TT
     - 196.6 mW, 10.10 mW a lane
     - 197.9 mW, 10.19 mW a lane
   * - static drop, top (VDD / VSS)
     - 1.61% / 1.79%
     - 1.63% / 1.81%
   * - static drop, lane (VDD / VSS)
     - 0.62% / 0.58%
     - 0.62% / 0.59%
   * - SLVT share, lane / top with lanes
     - 9.6% / 10.3%
     - 9.6% / 10.2%
   * - coverage, top (lines / branches)
     - 99.6% / 99.1%
     - 99.6% / 99.0%
   * - mutants, lane / top (all / control)
     - 100% 90% / 100% 75%
     - 100% 90% / 100% 75%
   * - DRC markers in stock rules, top
     - 226,351 in 15 rules
     - 225,520 in 15 rules

The lane's RTL and layout are those of record 022, and its figures are equal
but for power, whose activity now comes from the new workload run. The
surviving mutants are the same places as in record 013, none in the new
logic. The top's prover for survivors was stopped by memory (yosys exited
with -9), so they stand as argued there. The top's worst setup path is the
node port of lane 7, and its worst hold path a scan shift inside the send
register. In the flat run the worst hold path is the same scan
shift of the send register (``segment[3][0][9]``, +9.0 ps), and the lanes'
worst is +9.75 ps. Which path set record 022's flat +5.2 ps was not kept.

The own checks on the routed data passed, each failing as it must on its bad
input: scan shift through the lane's four chains and the top's eleven
(longest 23,241 flops), the four-state reset, the Vt share, the clock trees,
and flat timing in both modes at SS and FF. The throughput run read
8.000000 on ``workload`` (81,136 over 5,071 cycles) and on ``equal`` (34,016
over 2,126) from the counters and from the tester probe, and its starved run
failed on both.

Hand-off views
--------------

After the run, the checkout was moved to commit 2995dbb, which adds only the
renewed ``runs/signoff.csv``, and ``make handoff handoff-timing
handoff-timing-bad`` built both levels' views from the run's databases, with
manifests naming commit 2995dbb and no local change. Every supply pin of the
top's abstract is on M8 and M9 with its blockages, fresh timing sessions on
the delivered netlist, SPEF and stand-alone SDC give the project's slack to
0.00 ps in all 16 figures, and each bad input fails as it must:

.. code-block:: text

   urmston_rtu  func        SS     setup       49.36      49.36     0.00
   urmston_rtu  func        FF     hold         9.01       9.01     0.00
   PASS handoff timing rtu_lane: 4 cases within 3 ps of the project's constraints
   PASS handoff timing urmston_rtu: 4 cases within 3 ps of the project's constraints

Not run: the release bars (``make release``) on this design. They last ran on
Release 1.1's design (record 023).
