=============================
Urmston-RTU integration notes
=============================

Urmston-RTU is a hard macro of 773.28 x 395.28 um that sits beside its shader
core. It takes rays and returns leaf records on its west edge, fetches nodes
from 16 node-cache banks along its north and south edges, and carries the
texture unit's return bus from its west edge to its east edge. The ports,
registers and formats are given in the interface description, and the
behaviour in the specification.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Pin
     - Clock
     - Requirement
   * - ``clk``
     - 900 MHz
     - must run while ``rst_n`` is asserted
   * - ``rst_n``
     - asserted asynchronously
     - low for at least 4 ``clk`` cycles
   * - ``pclk``
     - 200 MHz
     - asynchronous to ``clk``, must run while ``presetn`` is asserted
   * - ``presetn``
     - asserted asynchronously
     - low for at least 4 ``pclk`` cycles

All flops in the block have a synchronous reset or none. The reset pins are
synchronized inside, so a reset takes effect only while its clock runs. The
outputs on ``clk`` reach their reset levels within about five clk edges after
``rst_n`` falls at the pin.

The node-cache banks must be reset by the same ``rst_n`` as the block. A
response to a request made before a reset must never arrive after it, because
the slot that made the request can reuse the tag at once.

A clk reset clears the ray pool and the leaf buffer. Rays accepted before it are
lost with their records, and ray IDs restart at 0. The producer of rays and the
triangle units should be reset with the block, or discard what they hold for
it. A reset of ``presetn`` alone returns the APB registers to their reset
values, and software must write ``ROOT``, ``NODE_BASE`` and ``POOL_WATERMARK``
again before it sends rays that rely on them.

Software should write ``ROOT`` and ``NODE_BASE`` while no rays are in the
block, and send the next ray only after the crossing time that the
specification gives in section Configuration and status crossing. A value
written while rays are in flight applies only once the pool is empty.

Scan ports and modes
====================

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 900 MHz, ``pclk`` 200 MHz
   * - ``scan_shift``
     - 1
     - 1
     - ``clk`` and ``pclk`` at 100 MHz

In ``scan_shift`` the reset synchronizers pass the reset pins straight through,
and the clock gates are held open by ``scan_en``. Hold ``rst_n`` and
``presetn`` high while you shift. Chains never mix clocks.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Chain
     - Clock
     - Contents
   * - ``scan_in[0]`` to ``scan_in[3]``
     - ``clk``
     - chain ``k`` of lanes 00 to 07, joined in lane order, then one top
       flop next to the west edge (23,233 flops)
   * - ``scan_in[4]`` to ``scan_in[7]``
     - ``clk``
     - chain ``k - 4`` of lanes 08 to 15, joined in lane order, then one top
       flop next to the west edge (23,233 flops)
   * - ``scan_in[8]``, ``scan_in[9]``
     - ``clk``
     - the other top flops on ``clk``
   * - ``scan_in[10]``
     - ``pclk``
     - the 223 top flops on ``pclk``

Chain ``k`` ends on ``scan_out[k]``, and all scan outputs leave from the west
edge. Each lane chain holds 2,904 flops. No chain ends on the first stage of a
synchronizer, and ``scan_en`` reaches every scan flop and clock gate through a
buffer tree. The chains are stitched in the layout, so the RTL ties
``scan_out`` to 0. Use the netlist or the hand-off views for scan.

Macros
======

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 18 30

   * - Macro
     - Use
     - Count
     - Size (um)
     - Wrapper
   * - ``fakeram7_256x256``
     - ray pool
     - 2
     - 33.25 x 84.0
     - ``rtu_sram_pool``
   * - ``fakeram_256x64``
     - leaf buffer
     - 2
     - 16.72 x 42.0
     - ``rtu_sram_leaf``

Both macros have typical views only. Their timing takes a 10% derate, and the
figures that rest on them are estimates. The kit's simulation model of the
256x64 macro ORs each write into the old word and that of the 256x256 macro is
an empty stub, so the project supplies models with the same module names
and ports. A write replaces the word, and a read returns the addressed word in
the next cycle.

The macros sit in one column at the west edge, pool bank 0 to the north, the
two leaf banks in the middle and pool bank 1 to the south. They are placed in
MY, so that their pins, all on one edge on M4, face east.

Hand-off views
==============

The Makefile builds all views from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - top with the 16 lanes and the macros merged
   * - LEF
     - abstract of ``urmston_rtu`` with pins, blockages on M1 to M9 and supply
       pins on M8 and M9
   * - Liberty
     - timing model of ``urmston_rtu``, SS for setup and FF for hold
   * - Netlist
     - Verilog of the top and the lane, scan stitched
   * - SPEF
     - extracted parasitics of the top and the lane
   * - SDC
     - constraints for ``func`` and ``scan_shift``
   * - Databases
     - routed databases of the lane and the top

.. hand-off status pending first complete flow run

Floorplan interface
===================

The outline is 773.28 x 395.28 um (1.96 : 1), fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - west
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, test ports, ray port, leaf
       port, APB port, ``tex_in_*``
   * - east
     - ``tex_out_*``
   * - north
     - ``node00_*`` to ``node07_*``, each group above its lane, lanes from
       west to east
   * - south
     - ``node08_*`` to ``node15_*``, each group below its lane, lanes from
       west to east

The block uses all routing layers up to M9, so nothing of the chip may be
routed over it. The node-cache banks should sit against the north and south
edges, opposite their node-fetch pins, so that their paths fit the 500 ps that
the block leaves outside.

Power and IR drop
=================

The block's static IR-drop limit is 3% per rail, measured from the points where
the chip's grid connects to the block's M8 and M9 mesh. Inside the block it is
split as 2.0% for the top and 1.0% for the lane. The drop in the chip's grid
comes on top of this and must be budgeted at the chip level. The analysis takes
6 mW for each ``fakeram7_256x256`` and 2 mW for each ``fakeram_256x64``.

.. block power pending sustained workload activity and first routed run

Known risks
===========

* Both networks span a full row of lanes and share the spine's M6 and M7 with
  the texture bus and its flops.
* The 10-cycle refill bound leaves no cycle for pipelining the refill network
  or the arbiter loop. The refill network must reach the far lanes, about
  650 um from the head, in the 778 ps that the lane leaves the top.
* The arbiter grants the lowest-numbered lanes first. While the pool runs
  short of rays, a high-numbered lane can wait without bound, so the latency
  of a single ray is not bounded. Throughput is not affected.
* The SRAM figures rest on typical-only views and are estimates.
* The lane came out at 37,693 cells after synthesis, about 1.5 times the
  planned 25,000, and the block at about 673,000 placed cells against the
  planned 419,000. The outline is sized from these figures.
* The throughput target equals the testers' peak and holds only under the
  conditions that the specification states with it.
