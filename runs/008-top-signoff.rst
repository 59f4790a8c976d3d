008 Port band and second whole sign-off of the top
==================================================

Run 006 left every node fetch port of the top without a buffer: the lanes
reached the die's north and south edges, so the 2,720 node ports ran straight
from the die pins to the lanes' pins and no cell could stand between them.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
     fail port_buffers: 2720 ports meet logic with no buffer or pad between:
          node00_req_addr[0], node00_req_addr[10], ... and 2715 more

The floorplan now keeps a port band of 16 rows (4.32 um) between each lane
row and its die edge. Placement puts a buffer behind each node input and
ahead of each node output there (2,128 inputs and 592 outputs), and the
blockages that keep the channels plain stop at the lanes' outer edges. The die
grows from 773.28 x 386.64 to 773.28 x 395.28 um. The lane's node port budget
of 550 ps already left 50 ps for the top over the 500 ps at the die pins.

The flow then took both levels from synthesis to GDS at commit ba91017
(``make lane-flow top-flow``, 10 minutes at 8 threads).

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Setup, SS
     - Hold, FF
     - Cells
     - Overflow
   * - placed (ideal clocks)
     - +68.3 ps
     - +4.3 ps
     - 33,079
     - n/a
   * - clock tree
     - +25.8 ps
     - +10.1 ps
     - 33,364
     - n/a
   * - global route, first
     - -42.6 ps
     - -0.8 ps
     - 33,364
     - 46
   * - global route, after repair
     - +8.3 ps
     - +10.2 ps
     - 34,784
     - 25
   * - final
     - +49.5 ps
     - +10.1 ps
     - 34,915
     - 0 router violations

All 25 overflowing edges after repair lie in the spine (y = 168 to 224 um),
and 23 of them between x = 315 and 340 um, just west of lane column 3, where
review finding R9 expected the most wires across the spine. They are
horizontal edges with a capacity of 12 to 26 tracks, one or two tracks
over each. Detailed routing
cleared them with no violation.

The whole sign-off then ran on this layout (``signoff run
signoff/urmston_rtu.toml``, 199 minutes at 6 cores, beside the lane's runs of
record 007):

.. code-block:: text

   FAIL  gatesim      22 of 23 items passed
           fail pending/*: nothing fails under the pending row urmston_rtu:gatesim: remove the row
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row urmston_rtu:lvs: remove the row
   FAIL  crossings    5 of 6 items passed
           fail pending/*: nothing fails under the pending row urmston_rtu:crossings: remove the row
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row urmston_rtu:electrical: remove the row
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.0273 % (at most 2), 35.2 mV at u_leaf_writer.u_bank1.u_macro (10.52, 174.528)
           fail drop/VSS: 4.771 % (at most 2), 33.4 mV at u_leaf_writer.u_bank0.u_macro (10.52, 219.504)
   OPEN  levels       0 of 1 items passed
           fail rtu_lane: no run of its own has judged this GDS
   SIGNOFF FAIL urmston_rtu (not signed off): 23 passed; failed: gatesim, crossings, ir, lvs, electrical; open: levels, record

Gatesim, LVS, crossings and electrical passed on the design, and only their
rows from run 006 failed, as rows with nothing under them. They were removed.
Levels was judged as the run started, before the lane's passing run of record
007 existed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - This run
   * - setup slack, SS (lanes by their views)
     - +15.7 ps
     - +36.6 ps (node01_req_ready to u_lane01)
   * - hold slack, FF
     - +8.6 ps
     - +9.5 ps
   * - clock latency, skew, clock-pin slew at TT
     - not reported
     - 518 ps, 45.9 ps, 37.9 ps
   * - port skew, clk
     - 17.4 ps
     - 31.6 ps (limit 55.6 ps)
   * - slew and port buffer misses
     - 50 and 18
     - 0 and 0
   * - DRC violations
     - not reported
     - 0 (166,581 markers in 17 rules that stock blocks break too; 624 of 3,120 windows)
   * - power at the workload, TT
     - not reported
     - 34.7 mW
   * - static drop, VDD and VSS
     - not reported
     - 5.03% and 4.77% (limit 2.0%)
   * - coverage (lines, branches)
     - 99.6%, 99.0%
     - 99.6%, 99.0%
   * - mutants (all, control)
     - 93%, 70%
     - 96.7%, 70.0%

The static drop is the top's one open design miss. The worst nodes are the
four SRAMs, each reported at its centre: 35.2 and 33.6 mV at the two leaf
writer banks beside the spine and 25 mV at the two pool banks. The worst
standard cells, 15.4 mV, stand just east of the SRAM column at the spine's
height, and the drop falls to under 9 mV 50 um further east. The lanes' own
drop (0.54%, record 007) comes on top. The cause is not settled yet. The
SRAMs are fed only through their M4 straps, the M5 stripes of the memory grid
(5.4 um pitch) and the M6 straps (21.6 um pitch), while the bumps lie on the
M9 straps 50.4 um apart, one column of them over the SRAMs. Record 010
follows this up.

Surviving mutants of the top's draw: ``rtu_config_sync.sv`` line 63 (all),
and six control mutants in lanes 01, 03, 10, 13 and 14 (a stack count clear,
three valid conditions of data registers stuck at 1, the node response valid
stuck at 1 as the tag register's enable, and the box tester's ``tmax_nan``
stuck at 0). The prover for equivalent survivors was stopped by the
out-of-memory killer at 16 GB. They have no targeted test yet.
