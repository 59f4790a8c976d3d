013 Surviving mutants of the lane's and the top's draws
=======================================================

Record 007 left five survivors in the lane's draw (one of them two mutants on
one line), and record 008 left seven in the top's, whose control score sat
exactly at its bar. The top's draw was drawn again with
``signoff run signoff/urmston_rtu.toml --only design,bench,mutants`` on the
frozen RTL and the bench of commit 7ede6bf. It gave the same score (28 of 30
over all modules, 14 of 20 control mutants) and eight survivors, one more than
record 008 named. The prover for equivalent survivors was again stopped by the
out-of-memory killer (``yosys exited with -9``), so no survivor was tried for
equivalence by the command.

Each kill below was shown by running the exact mutant with the sign-off
command's mutant bench (``+signoff_mutant=N``) rebuilt with the new bench, or,
where marked, with a copy of the RTL in which every unrolled copy of the
mutated expression was switched on one at a time. The bench with no mutant
active passed all its runs. The design was not changed.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 8 32 20 40

   * - Mutant
     - Mutation
     - Outcome
     - Test or argument
   * - 16
     - ``rtu_refill_arbiter.sv:82``, bit 2 of ``RAY_SLOTS`` inverted in the
       reset value of lane 5's free-slot count
     - killed
     - The workload run now checks that every lane used all five slot tags.
       ``ERROR 7165.172 ns bench: node05 used slot tags 00000001, expected all
       5 slots with the pool full``
   * - 29
     - ``rtu_config_sync.sv:63``, ``rst_n & config_request_sync`` inverted in
       the capture enable
     - killed
     - The rst_clk run ends with a clk reset while ``presetn`` is held low, in
       which ``ray_in_ready`` must stay low. ``ERROR 2687.148 ns bench:
       ray_in_ready high in 73 of 80 cycles after a clk reset with presetn
       low``
   * - 108
     - ``rtu_box_tester.sv:214``, ``tmax_nan`` stuck at 0 in lane 10
     - killed
     - The new run ``nan_tmax`` gives every lane rays with a NaN tmax in front
       of leaf boxes. ``ERROR 589.916 ns leaf port: ray 76 (ID 76) record 0 of
       1: expected 267fffff00000000 (final, flag 0), seen
       260004013f28b89c``
   * - 92
     - ``rtu_lane_stack.sv:188``, lane 14 slot 1's count not cleared by reset
     - equivalent (argued)
     - Refill beat 0 of every ray clears the slot's count, and the count is
       read or changed only for a slot that holds a ray.
   * - 94, 96
     - ``rtu_fp_sub.sv:154`` and ``rtu_node_setup.sv:122``, a data register's
       load enable stuck at 1
     - equivalent (argued)
     - The node setup is a pipeline without stalls. Each register is read
       only in the cycle after its stage's valid, when both versions hold the
       same value, and the multiplier's input registers load only on
       ``valid_difference``.
   * - 100
     - ``rtu_plane_unit.sv:112``, lane 3's ``in_load`` stuck at 1
     - equivalent (argued)
     - The tester's ``in_s`` and ``in_c`` cannot change between a child's
       entry and exit cycles, which are the only cycles that read the operand.
   * - 102
     - ``rtu_lane.sv:75``, lane 1's ``node_rsp_valid`` stuck at 1 as the
       enable of the tag register
     - equivalent (argued)
     - Every reader of the tag register is qualified by the registered valid,
       which follows a cycle in which both versions load the same tag.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 8 32 20 40

   * - Item
     - Mutation
     - Outcome
     - Test or argument
   * - 1, 2
     - ``rtu_lane_stack.sv:108``, bit 0 of ``base_q[s]`` (drawn in slot 3 at
       position 6) or of the constant (slot 0 at position 4) inverted in
       ``base_q[s] + 3'd1``
     - killed
     - The overflow case gains two chain trees that make every slot drop two
       stack entries at every bottom pointer with the sticky flag clear. With
       every one of the 80 unrolled copies switched on in turn, all fail. The
       drawn mutants 0 and 21 fail on the overflow run: ``ERROR 9173.444 ns
       leaf port: ray 757 (ID 245) record 1 of 2: expected 7affffff00000000
       (final, flag 0), seen 7affffff00000001 (final, flag 1)``
   * - 3
     - ``rtu_fp_sub.sv:75``, the sign compare inverted in the NaN rule of the
       x axis
     - killed
     - No scene had a node with an infinite x origin, so no ray could reach
       the mutated case. The fpspecial scene gains one as the first child of
       its top, with four rays from (+inf, NaN, NaN) that reach its leaves; the
       earlier rays' records are unchanged. With the mutant:
       ``ERROR 4178.340 ns leaf port: ray 1267 (ID 243) record 0 of 39:
       expected 79e00001ff800000 (leaf 600001 at ff800000), seen
       79e000017f800000 (leaf 600001 at 7f800000)``
   * - 4
     - ``rtu_lane_pop.sv:107``, bit 6 of slot 0's walk tmin stuck at 0
     - killed (by a hang)
     - 40 rays in the overflow case overflow before their first leaf with a
       last exit equal to their walk tmin. The drawn mutant 16 restarts eight
       rays for ever: ``BENCH FAIL watchdog after 98300 cycles: 783 rays
       taken, 775 finished``. The command counts a hang as caught, but the
       run reaches the bench's watchdog only after the command's CPU limit.
   * - 5
     - ``rtu_plane_unit.sv:295``, the result register's valid stuck at 1 as
       its load enable
     - equivalent at the lane's ports (argued)
     - The tester reads the plane units' results only three and four cycles
       after its input valid, when both versions hold the same result. The
       module's own output differs, which the module-level proof sees.
   * - 6
     - ``rtu_lane_issue.sv:104``, the clear of a queue entry stuck at 0
     - equivalent at the lane's ports (argued)
     - Entries below the queue count, which is still reset, are always written
       by a header before use, so a stale entry never reaches a register or a
       port.

The drawn lane mutants were run with the command's mutant bench of the lane's
run in record 014, rebuilt with the bench of commit 6ec29ff; mutant 150, which
is not drawn, passes there. All twelve runs pass on the RTL at commit f282b03
(22.7 s of simulation, under the 40 s that the command allows), and the
throughput run still passes.

Not done
--------

* The equivalence arguments rest on reading the RTL. No proof ran.
* The whole sign-off runs of record 014 ran at commit 89c48ff, before these
  tests, so their mutant checks judged the earlier bench. The lane's mutant
  check was not rerun on the new bench as a whole.

The top's mutant check on the new bench (commit 8df759a, ``signoff run
signoff/urmston_rtu.toml --only lock,design,bench,coverage,mutants``, as CI
runs it) caught all 30 mutants over all modules and 15 of 20 control mutants
(was 28 of 30 and 14 of 20). Its five survivors are exactly the five argued
equivalent above:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 895 s
           note: survivors were not tried for equivalence: yosys exited with -9: ...
           note: survivor 92 (control): rtl/rtu_lane_stack.sv:188: 'count_q[s] <= 4'd0' stuck at 0, ...
           note: survivor 94 (control): rtl/rtu_fp_sub.sv:154: ... valid_align stuck at 1 ...
           note: survivor 96 (control): rtl/rtu_node_setup.sv:122: ... valid_difference stuck at 1 ...
           note: survivor 100 (control): rtl/rtu_plane_unit.sv:112: ... in_load stuck at 1 ...
           note: survivor 102 (control): rtl/rtu_lane.sv:75: u_lane01.node_rsp_valid stuck at 1 ...

Coverage on the new bench is 99.6% of lines and 99.0% of branches.
