=============================
Urmston-RTU integration notes
=============================

Urmston-RTU is a hard macro of 773.28 x 395.28 um, and you place one copy
beside each shader core. It takes rays and returns leaf records on its west
edge, fetches nodes from 16 node-cache banks along its north and south edges,
and carries the texture unit's return bus from its west edge to its east edge.
The ports, registers and formats are given in the interface description, and
the behaviour behind them in the specification.

This design is signed off at commit f8986ce: ``make signoff`` on a clean
checkout of that commit gave SIGNOFF PASS for the lane ``rtu_lane`` and for
the top ``urmston_rtu`` (run 024). It differs from release 1.1 (commit
c0271e1, runs 022 and 023) in the refill arbiter's grant order alone, and
its ports and pins are those of release 1.1. The release bars have not
run on it. The hand-off views of this section were built by ``make handoff``
from the databases of run 024, and their constraints give the project's slack
to 0.00 ps; those of release 1.0 (commit e58edd6, runs 016 and 018) predate
the performance counters, the lane's ``box_busy`` pin and the top grid of run
020, whose M9 supply pins lie 3.2 um west of release 1.0's. The figures below
name the run that measured them.

Hand-off views
==============

``make handoff`` gathers the views of each level from its routed database
into ``build/handoff/LEVEL/``, where ``LEVEL`` is ``urmston_rtu`` or
``rtu_lane``. Each folder holds a ``MANIFEST.rst``, written by
``scripts/handoff_manifest.py``, that names the commit, the run or stage and
the corner or mode of every file. The table lists the top's files. The lane's
are named alike, with ``rtu_lane`` in place of ``urmston_rtu``, and are the
views that the top consumed. You place only ``urmston_rtu``, and the lane's
views serve its hierarchy and flat timing.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - View
     - File
     - How it is made
   * - GDS
     - ``urmston_rtu.gds``
     - The final DEF merged with the cells' GDS, and at the top with the
       lanes' GDS. The SRAMs are empty cells, because the kit ships no layout
       for them, so you must merge their layout into the chip's GDS yourself.
   * - LEF
     - ``urmston_rtu.lef``
     - Abstract of the routed database with signal pins on the edges and
       obstructions over every layer in use (M1 to M9). The top's supply pins
       are its M8 and M9 straps (``flow/abstract.tcl``), the lane's its M5
       stripes.
   * - Liberty
     - ``urmston_rtu_SS.lib``, ``urmston_rtu_TT.lib``, ``urmston_rtu_FF.lib``
     - Timing models from the final database and its extracted parasitics,
       one corner per session, from the ``func`` constraints without the
       port driver. Use SS for setup and FF for hold.
   * - Netlist
     - ``urmston_rtu.v``
     - Verilog of the final database without fill cells, with the scan
       chains stitched. The top's netlist instantiates ``rtu_lane``, whose
       netlist is in the lane's folder.
   * - SPEF
     - ``urmston_rtu.spef``
     - Parasitics extracted from the final database.
   * - SDC
     - ``urmston_rtu.func.SS.sdc``, ``urmston_rtu.func.FF.sdc``,
       ``urmston_rtu.scan_shift.SS.sdc``, ``urmston_rtu.scan_shift.FF.sdc``
     - Plain SDC for each mode and corner, written by
       ``scripts/handoff_sdc.tcl`` from the project's constraints on the
       routed clock tree.
   * - Database
     - ``urmston_rtu.odb``
     - The routed and filled database (``final.odb``).
   * - Manifest
     - ``MANIFEST.rst``
     - The list of the files above with their sources, commit and checksums.

The project's own constraints count each port budget from the mean arrival of
the clock at the block's registers, through a helper of the sign-off
installation. The hand-off SDC does not need it. Every port delay in it is
resolved to a number in ps against the routed clock tree, so each file holds
for its corner only. Time setup with the SS file and hold with the FF file.
``make handoff-timing`` times each level in fresh sessions on the delivered
netlist, SPEF and SDC, and fails when setup or hold slack differs from that of
the project's constraints by more than 3 ps (records 012 and 016). The views
of commit f8986ce's design were built by ``make handoff`` from the databases
of its sign-off run (record 024), and matched the project's constraints to
0.00 ps in both modes at SS and FF, as those of release 1.1 (record 023) and
release 1.0 (record 018) did on their release runs.

Placement and pins
==================

The outline is fixed at 773.28 x 395.28 um. The block routes on every layer up
to M9, so nothing of the chip may be routed over it. The node-cache banks must
sit against the north and south edges, opposite their node-fetch pins, so that
their paths fit the 500 ps that the block leaves outside. The shader core's
ray and leaf interfaces and the APB bus belong on the west side, and the
texture unit's bus enters on the west edge and leaves on the east edge.

Positions are in um from the block's lower-left corner, and every pin lies on
the die edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 50

   * - Edge
     - Layer
     - Along the edge
     - Pins
   * - west
     - M6
     - y 354.0 to 392.1
     - APB port (``apb_*``)
   * - west
     - M6
     - y 227.8 to 352.3
     - ray port (``ray_in_*``)
   * - west
     - M6
     - y 169.5 to 170.0
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
   * - west
     - M6
     - y 170.2 to 220.1
     - ``tex_in_data``, ``tex_in_tag``, ``tex_in_valid``
   * - west
     - M6
     - y 220.3 to 225.8
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - west
     - M6
     - y 3.2 to 167.5
     - leaf port (``leaf_out_*``)
   * - east
     - M4
     - y 169.5 to 225.8
     - ``tex_out_data``, ``tex_out_tag``, ``tex_out_valid``
   * - north
     - M5
     - x 76.2 to 767.9
     - ``node00_*`` to ``node07_*``
   * - south
     - M5
     - x 76.2 to 767.9
     - ``node08_*`` to ``node15_*``

Each node group lies over its own lane, which spans x = 75.168 + 87.264i to
158.112 + 87.264i for lane ``i`` of the north row. Lane ``i + 8`` lies
directly south of lane ``i``, so the groups ``nodeNN_*`` and
``node(NN+8)_*`` share their x positions. Every node pin has a buffer in the
block's port band right behind it.

Port timing
===========

The block was closed to the budgets below. Each is the time outside the block,
counted from the clock edge at the mean arrival of the clock at the block's
registers. The chip must therefore deliver the clock to the registers at the
other end of each path at that same arrival (the latency in section Clocks).
Every input is driven by ``BUFx4_ASAP7_75t_L``, every output sees 10 fF, and
the minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Ports
     - Clock
     - Input
     - Output
     - Held by
   * - ``ray_in_*``, ``leaf_out_*``
     - clk
     - 445 ps
     - 555 ps
     - SDC and limits
   * - ``nodeNN_*``
     - clk
     - 500 ps
     - 500 ps
     - SDC and limits
   * - ``apb_*``
     - pclk
     - 2.0 ns
     - 2.0 ns
     - SDC and limits
   * - ``tex_in_*``, ``tex_out_*``
     - clk
     - 610 ps
     - 610 ps
     - SDC and limits
   * - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - clk
     - 556 ps
     - 556 ps
     - SDC and limits, as 50% of the period
   * - ``scan_in[10]``, ``scan_out[10]``
     - pclk
     - 2.5 ns
     - 2.5 ns
     - SDC and limits, as 50% of the period
   * - every port in ``scan_shift``
     - 10 ns
     - 3.0 ns
     - 3.0 ns
     - SDC and limits

The constraints and the sign-off limits agree on every budget in the table.
The texture bus crosses in exactly two register stages, which the
constraints cannot hold. The RTL fixes the two stages and the testbench's
texture checker compares each output with the transfer sent two cycles
earlier. ``rst_n`` and ``presetn`` are asynchronous. Inside the block each
reaches only its synchronizer, within one period of its clock.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Pin
     - Frequency
     - Requirement
   * - ``clk``
     - 900 MHz
     - must run while ``rst_n`` is asserted
   * - ``pclk``
     - 200 MHz
     - asynchronous to ``clk``, must run while ``presetn`` is asserted

In ``scan_shift`` both clocks run at 100 MHz. ``clk`` feeds a tree inside the
block that reaches the top's registers and the clock pins of the 16 lanes,
each of which has its own tree. ``pclk`` reaches only the APB block.

The table gives the clock figures that the sign-off runs measured, counting
each level's own registers only. The latency is the mean clock arrival at the
port registers at SS. The insertion ranges come from the own clock check,
which reads the top's tree down to the lanes' clock pins. The lane's layout is
the same in runs 022 and 024, and so are its figures. The top's skew over all
its registers was read in run 022 only, on the layout before the grant order
changed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Top
     - Lane
     - Run
   * - ``clk`` latency
     - 541 ps
     - 247 ps
     - 024
   * - ``clk`` skew
     - 45.4 ps (run 022)
     - 21.2 ps
     - 022
   * - ``clk`` skew at the port registers (limit 55.6 ps)
     - 30.1 ps
     - 12.7 ps
     - 024
   * - clock-pin slew
     - 51.2 ps
     - 40.0 ps
     - 024
   * - ``clk`` insertion, shortest to longest
     - 267.7 to 589.3 ps
     - 218.3 to 284.7 ps
     - 024
   * - ``pclk`` insertion, shortest to longest
     - 133.0 to 162.7 ps
     -
     - 024

Resets
======

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are
active low, may be asserted asynchronously and are synchronized inside. A
reset takes effect only while its clock runs. ``rst_n`` must be held at the
pin for at least 8 clk cycles, and ``presetn`` for at least 4 pclk cycles. The node-cache banks must be reset by the
same ``rst_n`` as the block, because a slot can reuse a tag at once after the
reset, so a response to a request made before it must never arrive after it.

Bring the block up in this order:

1. Start ``clk`` and ``pclk``.
2. Assert ``rst_n``, together with the node-cache banks, and ``presetn``. Hold
   ``rst_n`` for at least 8 clk cycles and ``presetn`` for at least 4 pclk
   cycles.
3. Release both. Their order is free.
4. Once ``apb_pready`` is high, write ``ROOT``, ``NODE_BASE`` and
   ``POOL_WATERMARK``.
5. Let the ray producer send rays only after ``ray_in_ready`` is high and at
   least 12 pclk cycles have passed since both the last of these writes and
   the release of ``rst_n``.

Step 5 matters because ``ray_in_ready`` rises as soon as the clk side holds
any copy of the configuration, and the first copy after a reset can hold the
reset values (``ROOT`` and ``NODE_BASE`` 0).

A reset of the clk domain alone clears the ray pool, the lanes and the leaf
buffer. Rays accepted before it are lost with their records, ray IDs restart
at 0, and a texture transfer still inside the block is lost. The APB
registers keep their values and the clk side loads them again through the
crossing, so you need not write them again. The ray producer and the triangle
units must be reset with the block, or discard what they hold for it.

A reset of the pclk domain alone returns the APB registers to their reset
values and sends those values to the clk side. Rays in flight finish with the
configuration they started with, and new rays use the reset values once the
pool is empty. You must write ``ROOT``, ``NODE_BASE`` and ``POOL_WATERMARK``
again before you send rays that rely on them.

A clk reset alone clears the performance counters and their clk-side copy of
``PERF_CONTROL``; the APB side keeps ``PERF_CONTROL`` and the last snapshot,
and the counters' next handshake transfer brings the enable back, so counting
starts again from 0. A pclk reset alone returns ``PERF_CONTROL``,
``PERF_BUSY`` and ``PERF_CYCLES`` to 0 and drops pending commands; the
counters stop when the enable's reset value arrives and keep their counts. Section Performance counters
below gives their use.

Write ``ROOT`` and ``NODE_BASE`` while no rays are in the block. A value
written while rays are in flight applies only once the pool is empty. The
specification gives the crossing times in section Configuration and status
crossing, and the interface description gives the outcome of every race with
a reset in section Where requests meet.

Performance counters
====================

The block counts its own box-test rate for bring-up, in the cycles in which
rays wait to enter the lanes (specification, section Performance counters).
The registers sit on the APB port from 0x010 to 0x024: ``PERF_CONTROL``
(bit 0 enable, bit 1 clear, bit 2 snapshot, bit 3 full start),
``PERF_STATUS`` (bit 0 snapshot busy, bit 1 clear busy), and the two words of
each snapshot, ``PERF_BUSY`` (44 bits) and ``PERF_CYCLES`` (40 bits). The
interface description gives every bit and its reset value.

To measure the sustained rate of a workload:

1. Before the first ray, write ``PERF_CONTROL`` = 0xB (enable, clear, full
   start) and wait until ``PERF_STATUS`` reads 0. The counters then start by
   themselves in the first cycle in which every lane slot is taken.
2. After the workload, write ``PERF_CONTROL`` = 0xD (snapshot, keeping enable
   and full start), wait until ``PERF_STATUS`` bit 0 reads 0, and read the four
   snapshot registers before you write another snapshot.
3. The box-test rate is ``PERF_BUSY / (2 x PERF_CYCLES)``; a full rate reads
   8.0. ``PERF_CYCLES`` lasts about 20 minutes at 900 MHz, after which both
   counters hold.

A command takes effect on the clk side within 24 pclk cycles of its write.
The counters drive nothing but the snapshot, so they cannot disturb the
function. Each lane reports its tester's work to the top on its ``box_busy``
pin, which lies on the lane's south edge beside ``slot_free`` and is timed
with the lane's other spine outputs.

Scan
====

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

Every flop is a scan flop, and chains never mix clocks. In ``scan_shift`` the
reset synchronizers pass the reset pins straight through and ``scan_en``
holds every clock gate open. Hold ``rst_n`` and ``presetn`` high while you
shift.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 62

   * - Chain
     - Clock
     - Flops
     - Contents
   * - 0 to 3
     - ``clk``
     - 23,233; chain 3 23,241
     - chain ``k`` of lanes 00 to 07 in lane order, then one top flop next to
       the west edge
   * - 4 to 7
     - ``clk``
     - 23,233; chain 7 23,241
     - chain ``k - 4`` of lanes 08 to 15 in lane order, then one top flop next
       to the west edge
   * - 8, 9
     - ``clk``
     - 2,359 and 2,360
     - the other top flops on ``clk``
   * - 10
     - ``pclk``
     - 320
     - the top flops on ``pclk``

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, and all scan ports
are on the west edge. Each lane has three chains of 2,904 flops and one of 2,905 (its chain 3),
stitched from its ``scan_in`` on the south edge back to its ``scan_out``. The
longest row chains take 23,241 shift cycles, about 232 us at 100 MHz. No chain ends on the first stage
of a synchronizer, and ``scan_en`` reaches every scan flop and clock gate
through a buffer tree. The chains are stitched in the layout, and the RTL ties
``scan_out`` to 0, so use the netlist for scan. Run 009 shifted 128 bits
through every chain of the routed netlists of both levels.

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

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains. Its
supply pins in the hand-off LEF are its M9 straps, which run north to south
over the whole height, and its M8 straps, which run east to west. You connect
the chip's grid to them.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - row
     - rails along the standard-cell rows
   * - M5
     - 0.120
     - 10.8
     - stripes over the top's cells, and the lane's supply pins
   * - M6
     - 0.288
     - 21.6
     - straps across the die that meet the lanes' M5 pins
   * - M6
     - 0.610
     - 1.412
     - two pairs across the die at each lane row's middle (y = 87.48 and
       307.8 um), which meet the lanes' M5 pins where the lanes' current
       is taken in
   * - M7
     - 0.608
     - 10.8
     - straps
   * - M8
     - 2.000
     - 36.72
     - mesh, east to west, with a ``VDD`` strap over each lane row's middle
   * - M9
     - 2.000
     - 50.4
     - mesh, north to south, the block's supply pins
   * - M5, M6, M7, M8 over the SRAMs
     - 0.312, 0.288, 0.544, 2.000
     - 2.7, 5.4, 5.4, 9.18
     - memory grid, which feeds the SRAMs' M4 straps and joins the M9 strap
       over the SRAM column

The pitch is that of a ``VDD`` and ``VSS`` pair. The 16 ``VDD`` straps on M9
have their west edges at x = 13.16 + 50.4n um and the 16 ``VSS`` straps at
x = 10.16 + 50.4n um, and each runs from y = 2.151 to 393.129 um. The 11
``VDD`` straps on M8 lie at y = 14.04 + 36.72n um and the 11 ``VSS`` straps
3 um lower (centres).

The static drop is analysed with the block fed from a bump map of one rail a
site. Each crossing of an M9 pair with an M8 pair is a site, 50.4 um apart east
to west and 36.72 um north to south, which gives 16 by 11 sites. The rails
alternate from site to site in a checkerboard, with ``VSS`` at the south-west
site, so each rail has 88 bumps. A bump sits where its rail's M9 strap
crosses its rail's M8 strap and feeds the M9 strap at three points 6 um
apart, for a 16 um pad. ``make feeds`` writes these points into the sign-off
configuration from the grid settings, and refuses a map whose pads touch.
Your bumps must feed the block at least as densely as this map for the
figures below to hold.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The drop in the chip's grid above the block's M9 pins comes
on top and must be budgeted at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 28 18 36 18

   * - Level
     - Limit
     - Measured
     - Run
   * - ``urmston_rtu``
     - 2.0%
     - 1.63% on ``VDD`` and 1.81% on ``VSS``, at the north row's lanes, with
       the bump map above
     - 024
   * - ``rtu_lane``
     - 1.0%
     - 0.62% on the worse rail
     - 024

The drop analysis adds 6 mW for each ``fakeram7_256x256`` and 2 mW for each
``fakeram_256x64`` to their Liberty power, and takes for each lane the power
of the lane's own run (10.19 mW in run 024). The analysis takes each lane's current in at
the middle of its M5 pins, so the top's grid crosses each lane row's middle
with two M6 pairs (record 015).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Power on the sustained workload
     - Corner
     - Measured
     - Run
   * - ``urmston_rtu`` with its 16 lanes
     - TT
     - 197.9 mW
     - 024
   * - ``rtu_lane``, one lane
     - TT
     - 10.19 mW
     - 024

The activity comes from the testbench's sustained workload at 900 MHz. The
SRAM power rests on typical-only views, so these figures are estimates.

Known weaknesses
================

* The rate of eight box tests per cycle is measured on the testbench's two
  sustained workloads (rays of mixed lengths and rays of equal length), not
  proven for every scene. Freed slots that come faster than one a cycle for
  longer than a lane's other slots cover its wait would idle testers under
  any grant order.
* The lane is about 1.5 times its cell estimate of 25,000 (37,831 cells after
  synthesis in run 007), because node setup and the box tester run at full
  rate. The outline is sized from the synthesized lane.
* Five surviving mutants of the top's sign-off draw and two of the lane's are
  equivalent only by argument (run 013). The sign-off command's prover for
  equivalent survivors was stopped by a lack of memory at the top, also in
  the release run with the machine to itself (run 018).
* The static drop is judged with the block fed from the bump map above. A
  chip whose bumps feed the block less densely must analyse its own map.
* Both networks span a full row of lanes and share the spine's M6 and M7 with
  the texture bus and its flops. The 10-cycle refill bound leaves no cycle for
  pipelining the refill network or the arbiter loop.
