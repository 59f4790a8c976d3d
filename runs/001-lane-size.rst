001 Lane size and slot count
============================

The first synthesis of the lane counted its cells for each slot count from
4 to 6, to size the floorplan and to check the slot count that the node loop
gives. The counts come from the lane at commit da4388b, synthesized with the
RVT SS library alone and inferred clock gates.

.. list-table::
   :header-rows: 1

   * - RAY_SLOTS
     - Cells
     - Registers
     - Cell area (um2)
   * - 4
     - 39,835
     - 9,964
     - 5,620
   * - 5
     - 44,531
     - 11,607
     - 6,317
   * - 6
     - 48,941
     - 13,249
     - 7,081

The node loop is 28 cycles (19 + SETUP_LATENCY + TESTER_LATENCY, with 4 and
5), so 5 is the smallest slot count from 3 to 6 for which
8 x (RAY_SLOTS - 1) covers it. Four slots would need the two latencies to add
up to 5. The cell count alone would have pointed at 3 slots, which cannot
reach the throughput target, so the count was not used to choose.

The flow's synthesis (commit a98c5be, all three threshold flavours) gave
37,693 cells, 11,616 registers, 1,718 clock gates and 6,551 um2 for five slots.
The lane is about 1.5 times the 25,000-cell estimate. The node setup and the box
tester are about 19,100 cells of it, because both run at full rate with three
axes in parallel (three subtract-and-multiply pairs and three plane units), and
each slot holds 324 flops of child beats and 192 flops of s and c besides its
ray and stack. The floorplan was sized from this synthesis.

Not done: a setup unit at half rate (two subtract-and-multiply pairs) would
save about 2,700 cells a lane for one cycle of loop latency; it was not tried.
