=============
Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
each fault that they could show with a failing case (R1 to R9). A second
reading of the revised plan worked five more cases through it on paper,
without running anything (S1 to S5). The plan was fixed after each reading,
and the specification holds the fixes. A reading of the landed work found
four more faults in its tests and scripts (C1, C2, C4 and C5). The
performance counters were reviewed on their specification by a reviewer who
had no part in them (T1 to T8), and a second reading by another reviewer
found six more (T9 to T14). The first build of the counters (record 019)
showed one more fault in the workload run (T15). A directed refill bench case
added after record 022 found the specification's lanes-full cycle
one cycle earlier than the RTL's (T16). A workload of rays of equal length
found the throughput target missed under the lowest-lane-first grant (T17),
and the new grant order was reviewed on the specification by a reviewer who
had no part in it, on paper (A1 to A9). The review ran while their RTL
was written, and its fixes went into the specification, the RTL and the
testbench.

Each finding names the testbench run, assertion or run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All boxes on a path end at t = 5, the stack overflows and the last
       leaf exits at 5. The restart at tmin 5 hits the same boxes again,
       because the hit test is closed, so the ray does not end and its
       pool entry is not freed.
     - high
     - A ray restarts only when its last exit is greater than the tmin of
       its current walk. Otherwise it ends with bit 0 of its final record
       set.
     - overflow run (shared far face under a subtree deep enough to
       overflow), which checks bit 0 and that no record repeats
   * - R2
     - A round takes all four staged rays at the end of c0 while lanes 4 to 7
       free a slot in c0. The window stays busy until c4 and the banks refill
       it at two rays a cycle, so lanes 6 and 7 get their last beat in c13 or
       c14.
     - high
     - A send register takes the granted rays, so the window refills while
       they are sent. Eight waiting lanes then end in c10, and the network
       and the arbiter loop stay at one cycle each. The bound is stated with
       its conditions.
     - refill-bound assertion in every testbench run, burst run (rays that
       end after the root node, so that many lanes free slots together),
       refill unit bench (``tests/refill``) with eight lanes freeing in one
       cycle, and the sign-off's gate-level runs of the routed lanes inside
       the top (run records 007 and 008)
   * - R3
     - The output reads entry 8 (bank 0) while the writer's next entry is 10
       (bank 0). The single-port bank gets two accesses and one is lost, and
       at one read and one write a cycle this repeats every cycle.
     - high
     - In a read cycle the writer takes a record only if its entry is in the
       other bank. A three-entry output buffer keeps the read decision on
       registered state.
     - bank assertions in every run, drain run (leaf port ready in every
       cycle under heavy leaf traffic), random run (random stalls of
       ``leaf_out_ready``)
   * - R4
     - A ray that starts inside the box of leaf ``0x7FFFFF`` at tmin +0.0
       gets a record equal to a final record. The triangle units end the ray
       early and its pool entry frees while it still walks.
     - high
     - Leaf reference ``0x7FFFFF`` is reserved and the model rejects a scene
       that uses it. The lane marks final records on ``leaf_final``.
     - final run (leaf ``0x7FFFFE`` entered at +0.0), and the check in all
       runs that each ray gets a single final record, last
   * - R5
     - The target of 8.0 equals the peak of 16 testers at one child every
       two cycles. A node loop takes at least 12 cycles of fetch plus setup,
       tests and pop, and four slots with two-child nodes reach about 7.1.
     - high
     - The node loop is bounded at 8 x (``RAY_SLOTS`` - 1) cycles for
       four-child nodes at a 10-cycle node latency. Child beats and ``s``
       and ``c`` are kept per slot. The target is stated with its
       conditions.
     - workload run (``box_tests_per_cycle`` of 8.00 at a resolution of
       0.01; the run fails below 7.99), run record 003
   * - R6
     - A lane requests node N with tag 0, ``rst_n`` pulses, the slot requests
       the root with tag 0, and N then arrives and is taken as the root. The
       clk-side watermark copy is also lost in the reset.
     - high
     - The node-cache banks share ``rst_n``, and the testbench's node-cache
       model drops its responses in flight at reset. The clk side loads all
       configuration copies again before ``ray_in_ready`` rises.
     - rst_clk run: ``rst_n`` alone in mid-traffic with requests
       outstanding, a ray and an APB access in the first cycle after the
       reset, and a check that the watermark still holds
   * - R7
     - Texture stage 2, valid flop included, is gated by the valid of stage 1.
       One transfer loads valid and stops the clock, so ``tex_out_valid``
       stays high and the tag repeats. From an all-ones start the flop is
       not cleared.
     - high
     - Only tag and data flops are gated. Valid and control flops load every
       cycle, and a gated register with a reset has its enable ORed with the
       reset.
     - texture check in all runs (one ``tex_out_valid`` cycle per transfer,
       two cycles later), four-state reset check (``make check-fourstate``),
       and the gate-level runs from all-ones and random starts in the whole
       sign-off runs of both levels (run records 007 and 008)
   * - R8
     - Four slots need about 5,400 scan flops a lane (1,970 um2). To fit the
       6,000 um2 first planned, the other 19,600 cells would have to average
       0.073 um2, below the smallest usable gates.
     - high
     - The lane and the die are sized from the cell estimate at 0.10 um2 a
       cell, and sized again from the first synthesis, which gives a lane of
       82.944 x 162.000 um and a die of 773.28 x 395.28 um, fixed at RTL
       freeze.
     - run records 001 (cell count and area of the first synthesis), 002
       (placed lane's utilization) and 007 (routed lane at 61.5%)
   * - R9
     - About 2,100 wires cross the spine west of lane column 3, and a 28 um
       spine has about 1,800 tracks on M2, M4 and M6, with M2 mostly taken by
       cells. The texture bus unrepeated over 445 um has a slew near 400 ps.
     - medium
     - The spine is set to 57 um (58.32 um as placed) and holds the texture
       repeaters.
     - run record 008: 25 overflowing edges at the top's global route, all
       in the spine and 23 of them between x = 315 and 340 um, west of lane
       column 3; detailed routing cleared them with no violation, and
       sign-off found no slew miss
   * - S1
     - Lane 0 is granted alone in c0 and lanes 1 to 5 free a slot in c0. With
       the send register sending whole rounds, lane 5 waits for two rounds
       and gets its last beat in c13.
     - high
     - Each send position has its own beat counter and takes a grant in the
       cycle in which it sends beat 3. Rays being sent count within the
       bound's eight. Lane 5 then gets its last beat in c10.
     - refill-bound assertion in every testbench run, which counts rays
       being sent in its condition, and the refill unit bench, whose lanes
       free slots at random times
   * - S2
     - A ray overflows its stack before it reaches any leaf. Refill had
       cleared only the stack pointer and the overflow flag, so the restart
       used the exit distance left by the slot's previous ray.
     - high
     - The last exit is loaded from the ray's tmin at refill. The ray then
       ends without a restart and with bit 0 set.
     - overflow run, case with an overflow before the first leaf
   * - S3
     - A dropped entry D spans 3 to 6 and the last leaf spans 2 to 10. The
       restart at tmin 10 does not reach D, yet the final record reports a
       complete walk.
     - high
     - Each walk keeps the smallest entry distance among its dropped
       entries. At a restart, a value below the new tmin sets a sticky flag,
       which is reported in bit 0 of the final record.
     - overflow run, case with a dropped subtree below the last exit
   * - S4
     - Choosing ``RAY_SLOTS`` by cell count can make the throughput target
       unreachable. Three slots allow a loop of 16 cycles, and the loop takes
       at least 18.
     - high
     - The node loop is derived first, and ``RAY_SLOTS`` is the smallest
       value from 3 to 6 whose 8 x (``RAY_SLOTS`` - 1) covers it. The loop
       is 28 cycles, so ``RAY_SLOTS`` is 5. The buffered child beats (4 x 81
       flops a slot) are counted in the lane's area.
     - loop table in the specification, measured as 28 cycles in the lane
       unit bench; run records 001 and 003
   * - S5
     - ``presetn`` alone could clear the data of a configuration transfer
       while the clk side was capturing it, so the clk side could take a
       wrong ``ROOT``. What ``presetn`` alone does was not defined.
     - high
     - The transfer data sits in registers that ``presetn`` does not clear.
       After ``presetn`` the pclk side waits for the acknowledge to be low,
       then sends all reset values through the normal handshake. The clk-side
       copies stay unchanged until then.
     - rst_apb run (``presetn`` alone in mid-traffic with a ray and an APB
       access in the first cycle after the reset), APB crossing unit bench
       (``presetn`` alone in the middle of a transfer)
   * - C1
     - The bench counted child beats at the node ports and accepted 7.99, so
       the raw 7.998 read as the target of eight box tests a cycle.
     - medium
     - The window is the cycles in which rays wait in the pool, seen at the
       ports, and the figure has four decimals. An own run counts the tests
       at the testers and holds them to exactly eight a cycle. The port
       count differs only by the children held at the window's edges.
     - run record 011, throughput run (``make throughput``) and its starved
       run, which must fail
   * - C2
     - Twelve mutants of the lane's and the top's draws survived with no
       targeted test, and the top's control score sat at its bar.
     - medium
     - Directed cases and port checks kill seven of them; five are argued
       equivalent at the ports.
     - run record 013: nan_tmax run, slot tag and clk-reset checks, overflow
       and fpspecial cases
   * - C4
     - CI took 25 to 28 minutes against its aim of 20.
     - low
     - CI runs its sign-off, layout and test groups side by side at pinned
       thread counts, with every earlier check kept.
     - ``make ci`` timing in the README
   * - C5
     - The static-drop feed points of the top were 744 typed coordinates that
       follow the grid's strap pitch and offsets, so a grid change could
       leave them behind.
     - low
     - ``scripts/bump_feeds.tcl`` derives them from the grid settings, and
       CI fails when the configuration differs.
     - ``make feeds-check`` and its bad input in CI
   * - T1
     - The testbench expected ``apb_pslverr`` at 0x010, which ``PERF_CONTROL``
       now takes, so every run stopped in its register check.
     - high
     - The unmapped-address probe moved to an address that stays unmapped,
       and the register check reads the reset value and access type of each
       new register.
     - register check at the start of every testbench run
   * - T2
     - The enable reaches the clk side up to 14 pclk cycles (63 clk cycles)
       after the testbench writes it, so the counters miss the first cycles
       of the testbench's window, and the node-port cross-check could then
       exceed its bound of 320 box tests on a correct design.
     - medium
     - The specification states the delay. The testbench holds the counted
       cycles to its window from the clear's completion on. The cross-check
       bound stays, and its margin is an open item (-224 in the workload).
     - workload run
   * - T3
     - With a high watermark of 24 the target's listed conditions hold, but
       the lanes cannot be full, and the counters read at most about 3.4.
     - medium
     - The target keeps the requirement's wording, and its conditions name a
       steady ray supply and a high watermark of at least 16 x ``RAY_SLOTS``
       + 32. The counters give the target's figure only under them.
     - specification, section Throughput; not run with a low watermark
   * - T4
     - The plan left open what happens to a ``PERF_CONTROL`` command written
       in the pclk cycle in which a transfer starts, which is the first cycle
       after ``presetn``. Clearing the pending bit at the start would lose it.
     - medium
     - The written command stays pending for the next transfer. The RTL
       already kept it.
     - rst_apb run, snapshot written in the first cycle after the reset
   * - T5
     - A snapshot written with the enable turned off takes the counts before
       the edge at which the counters still count, so a later snapshot can
       differ by one counted cycle.
     - low
     - The specification states it.
     - APB crossing unit test (open, see the README)
   * - T6
     - The rate is undefined when ``PERF_CYCLES`` is 0.
     - low
     - The specification states it, and the testbench fails with a message
       instead of printing a figure.
     - workload run
   * - T7
     - The plan did not say that ``rst_n`` leaves the clk side's snapshot
       registers alone. Resetting them could change held data while the pclk
       side copies it.
     - low
     - The registers have no reset and load 0 when a snapshot is taken in
       reset.
     - rst_clk run; the crossing check of the sign-off
   * - T8
     - The lane's new flop changes the scan chain lengths in the
       specification and the integration notes, and the change after the RTL
       freeze needs its reason recorded.
     - low
     - The reason is recorded in run record 019. The chain figures are an
       open item.
     - scan check of the flow (open in the documents)
   * - T9
     - No test of the top level can reach the cycle counter's top value,
       about 10^12 cycles, so the stop rule is tested only at small widths.
     - medium
     - The unit bench runs the counters at 6 and 10 bits into their top
       value. At the top level this stays open.
     - ``tests/top_units/run.sh``, tb_perf_counters
   * - T10
     - A source that keeps only a few rays in the pool leaves high lanes
       short of rays under the lowest-first grant while rays still count as
       waiting, so the counters read below 8 with the target's other
       conditions met.
     - medium
     - The target's conditions name a steady supply and a high watermark of
       at least 16 x ``RAY_SLOTS`` + 32, as for T3.
     - specification, section Throughput; not run with a sparse source
   * - T11
     - The enable can arrive later than the crossing bound suggests, and the
       window's early cycles exceed the cross-check's 320 tests in the worst
       case.
     - low
     - As T2.
     - workload run
   * - T12
     - A snapshot that completes between the reads of a low and a high word
       gives a value made of two snapshots.
     - low
     - The specification tells you to write no new snapshot until all four
       registers are read.
     - specification, section Counter control and snapshot crossing
   * - T13
     - The reset and crossing sections still spoke of two handshakes.
     - low
     - They now say three.
     - specification
   * - T14
     - ``PERF_STATUS`` bit 1 clears when the pclk side sees the acknowledge,
       also for a clear that a clk reset dropped.
     - low
     - The interface description says so.
     - apb_busy and rst_clk runs
   * - T15
     - The workload enables the counters when the lanes first hold a full set
       of rays at the node ports. The enable reaches the clk side up to
       14 pclk cycles after the write, so the counted window (5,033 cycles)
       starts after the port window of the throughput target (5,063 cycles)
       and is narrower than it. No APB write can start the counters at a
       chosen clk cycle.
     - medium
     - ``PERF_CONTROL`` bit 3, full start: after the enable and after each
       clear the clk side starts counting in the first cycle in which every
       lane slot holds or has been granted a ray, which comes no later than
       the full set at the ports. The workload arms the counters before the
       first ray.
     - workload run (counted cycles against the port window); own
       throughput run (the probe's window follows the full start, counts
       equal); counters' unit bench (full start cases); APB crossing bench
       (bit 3 read back and reset)
   * - T16
     - The specification put the lanes-full cycle of the full start at the
       refill arbiter's last grant into a full set. The arbiter's free-slot
       counts take a grant and a lane's report of a freed slot only at the end
       of their cycle, so the RTL's first lanes-full cycle is the one after
       the last grant, and the cycle of a report still reads full.
     - low
     - The specification now defines the cycle from the free-slot counts at
       its start, as the RTL and the throughput probe do. The counted window
       still holds every cycle of the throughput target's port window.
     - refill bench (lanes-full case, which judges the report and grant
       cycles); own throughput run (``lanes_full`` held to the probe's model
       in every cycle, port window counted cycle by cycle)
   * - T17
     - Rays of equal length (each fetches the same five nodes) free the
       slots of the lanes filled first together, for about 40 cycles more
       than the one a cycle that the send positions refill. The
       lowest-numbered lanes take every grant, lanes 8, 9, 13 and 14 wait
       with free slots and their testers idle: 7.994126 box tests a cycle.
     - high
     - The grants go round the lanes from the one after the last lane
       served (specification, Refill arbiter and send register). The ray
       order within a cycle, the one-cycle loop and the refill bound stay.
     - ``equal`` run of the testbench and of the own throughput run (reads
       8.000000); refill bench (grant order modelled from the
       specification, directed case); arbiter assertions (every free
       position granted, leading lanes first, wait bound); record 024
   * - A1
     - The interface's row on the staging window and send positions still
       gave the lowest-lane-first grant. With the mark on lanes 10 to 15 and
       lanes 2, 11, 12, 13 and 14 eligible with four positions, the rule
       grants 11 to 14 and the row grants 2, 11, 12 and 13.
     - medium
     - The row gives the round and the wait bound, and the row on a lane's
       slot count says that a lane whose count was zero trails in the
       cycle of its pulse.
     - refill bench, whose model of the grant is written from the
       specification
   * - A2
     - The refill bound's assertion did not say when it applies. Nine lanes
       freeing a slot in c0 get their grants in c1, c5 and c9, so lane 8's
       slot is loaded in c14.
     - medium
     - Lane 8 has eight rays ahead, so the bound's third condition does not
       hold and the bound does not apply. The specification now says that
       the assertion covers every freed slot that meets the three
       conditions, counted as stated.
     - refill-bound assertion in every testbench run, which counts the rays
       ahead as the conditions state; refill bench
   * - A3
     - The requirements ask for the 10-cycle refill while rays are staged,
       with no limit on the rays ahead, and nine lanes as in A2 miss it.
     - medium
     - No change. The bound holds under the conditions that review row R2
       set, because a lane port takes one ray every four cycles, and the new
       order does not change them.
     - as R2
   * - A4
     - "Before its grant" was not defined for the wait bound. A lane granted
       in the same cycle as the waiting lane can be its second grant in the
       window.
     - low
     - The bound counts grants from the cycle after the first eligible cycle
       up to the cycle before the grant.
     - arbiter wait-bound assertion; refill bench's wait check
   * - A5
     - "The grants go round the lanes" is not exact for a lane whose count was
       zero before its pulse, which comes after the leading group in that
       cycle and among the trailing lanes by lane number.
     - low
     - The specification states the exception.
     - refill bench
   * - A6
     - The requirements' "in lane order" now holds only for the rays of one
       cycle's grants, not for the choice among eligible lanes.
     - low
     - The specification states that reading. The refill network's
       order-preserving expand needs only the order within a cycle.
     - send register's route assertions in every testbench run; refill bench
   * - A7
     - The specification said that the late pulses pass no more gates than
       the trailing group's prefix count. They also reach the sum of both
       groups' counts, the staged-ray select, the next route, the counts and
       the mark.
     - low
     - The specification lists these paths.
     - top layout and sign-off timing, record 024
   * - A8
     - The clk reset's list left out the arbiter's mark, and the verification
       section named two asserted rules, not three.
     - low
     - Both added.
     - rst_clk run; refill bench reset
   * - A9
     - The staged count of each cycle depends on the pool's read latency and
       the window's refill, which the specification does not give cycle by
       cycle, so the block's grants cannot be modelled from it alone.
     - low
     - No change. The refill bench checks the arbiter against the staged
       count it observes, and the bound needs only the conditions of R2.
     - refill bench; refill-bound assertion
