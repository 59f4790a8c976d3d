=====================
Urmston-RTU interface
=====================

``urmston_rtu`` connects to its shader core on the west edge, to 16 node-cache
banks on the north and south edges, and to the texture unit's return bus, which
crosses it from west to east. Configuration comes in over APB on a separate
clock. Each of the 16 lanes, ``rtu_lane``, has its node-fetch port wired
straight to the matching top-level ports.

The behaviour behind the ports (arithmetic, traversal, refill and result
paths, resets) is given in the specification. This document gives what you see
at the ports and registers.

Handshakes
==========

The ray, leaf and node ports use valid and ready. A transfer happens at a clock
edge where both are high. A source that raises valid holds valid and its data
unchanged until the transfer. ``ray_in_ready`` and ``leaf_out_valid`` come from
registered state, so neither depends on the other side of its handshake in the
same cycle.

The control outputs (``ray_in_ready``, ``leaf_out_valid``, ``tex_out_valid``,
``nodeNN_req_valid``, ``nodeNN_rsp_ready`` and ``apb_pready``) are 0 while the
logic behind them is in reset and are known from the first reset on. That
logic counts as in reset from the first clock edge at which the synchronized
reset clears its flops, not from the change at the pin. ``leaf_out_valid``
and ``tex_out_valid`` come straight from flops cleared by the synchronized clk
reset, so they drop about five clk edges after ``rst_n`` falls at the pin.
``apb_pready`` is the synchronized ``presetn`` itself, so it is low exactly
while the pclk logic is in reset. A data output can be unknown while its
valid is low.

Top-level ports
===============

All ports of ``urmston_rtu`` are on ``clk`` unless the table says otherwise.
The budget is the input or output delay outside the block in ``func`` mode.
In ``scan_shift`` all ports have 3.0 ns both ways at the 10 ns period. Each
input is driven by ``BUFx4_ASAP7_75t_L`` and each output sees 10 fF.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 16 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - main clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - asynchronous
     - clk-domain reset, active low
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - asynchronous
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     - clk
     - 556 ps (50%)
     - scan shift enable and test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - clk
     - 556 ps (50%)
     - bypasses the reset synchronizers
   * - ``scan_in[9:0]``
     - in
     - 10
     - clk
     - 556 ps (50%)
     - inputs of the chains on ``clk``
   * - ``scan_in[10]``
     - in
     - 1
     - pclk
     - 2.5 ns (50%)
     - input of the chain on ``pclk``
   * - ``scan_out[9:0]``
     - out
     - 10
     - clk
     - 556 ps (50%)
     - outputs of the chains on ``clk``
   * - ``scan_out[10]``
     - out
     - 1
     - pclk
     - 2.5 ns (50%)
     - output of the chain on ``pclk``

Both ``scan_en`` and ``test_mode`` are 0 in ``func`` and 1 in ``scan_shift``.

Ray port
--------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 16 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ray_in_valid``
     - in
     - 1
     - clk
     - 445 ps
     - a ray is offered
   * - ``ray_in_ready``
     - out
     - 1
     - clk
     - 555 ps
     - the pool takes a ray
   * - ``ray_in_data``
     - in
     - 256
     - clk
     - 445 ps
     - ray word

Each accepted ray gets the next ray ID. IDs count from 0 after each clk reset
and wrap at 512. ``ray_in_ready`` can drop for one or two cycles in a row
without notice, for example when a staging read takes the bank that the next
fill would write.

Leaf port
---------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 16 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``leaf_out_valid``
     - out
     - 1
     - clk
     - 555 ps
     - a record is offered
   * - ``leaf_out_ready``
     - in
     - 1
     - clk
     - 445 ps
     - the triangle units take the record
   * - ``leaf_out_data``
     - out
     - 64
     - clk
     - 555 ps
     - leaf record or final record

Each ray produces its leaf records followed by exactly one final record. The
records of one ray leave in the order its lane emitted them. Records of
different rays can interleave in any order. The sequence of records of each ray
is the one the reference model gives for it.

APB port
--------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 16 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - 2.0 ns
     - select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - 2.0 ns
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - 2.0 ns
     - write when 1
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - 2.0 ns
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - 2.0 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 2.0 ns
     - read data, valid in the access phase
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 2.0 ns
     - 1 whenever the pclk logic is out of reset
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 2.0 ns
     - error, valid in the access phase

Texture pass-through
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 16 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``tex_in_valid``
     - in
     - 1
     - clk
     - 610 ps
     - transfer from the texture unit
   * - ``tex_in_tag``
     - in
     - 8
     - clk
     - 610 ps
     - tag
   * - ``tex_in_data``
     - in
     - 256
     - clk
     - 610 ps
     - data
   * - ``tex_out_valid``
     - out
     - 1
     - clk
     - 610 ps
     - high for one cycle per transfer, two cycles after ``tex_in_valid``
   * - ``tex_out_tag``
     - out
     - 8
     - clk
     - 610 ps
     - tag of the transfer
   * - ``tex_out_data``
     - out
     - 256
     - clk
     - 610 ps
     - data of the transfer

The bus has no back-pressure. While ``tex_out_valid`` is low, ``tex_out_tag``
and ``tex_out_data`` keep the values of the last transfer, which can be one that
a clk reset lost.

Node-fetch ports
----------------

``NN`` runs from 00 to 15 and names the lane that owns the port.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 14 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``nodeNN_req_valid``
     - out
     - 1
     - clk
     - 500 ps
     - node request
   * - ``nodeNN_req_addr``
     - out
     - 32
     - clk
     - 500 ps
     - beat address of the node's header
   * - ``nodeNN_req_tag``
     - out
     - 3
     - clk
     - 500 ps
     - slot number of the requesting ray
   * - ``nodeNN_req_ready``
     - in
     - 1
     - clk
     - 500 ps
     - the bank takes the request
   * - ``nodeNN_rsp_valid``
     - in
     - 1
     - clk
     - 500 ps
     - response beat
   * - ``nodeNN_rsp_data``
     - in
     - 128
     - clk
     - 500 ps
     - header or child beat
   * - ``nodeNN_rsp_tag``
     - in
     - 3
     - clk
     - 500 ps
     - tag of the request being answered
   * - ``nodeNN_rsp_ready``
     - out
     - 1
     - clk
     - 500 ps
     - 1 whenever lane NN is out of reset

A lane presents at most one request per cycle and has at most one request
outstanding per slot, so a tag is used again only after the last beat of its
response. The bank answers each request with the header beat followed by as
many child beats as the header gives. The beats of one response are contiguous
(no beat of another tag comes between them), although ``nodeNN_rsp_valid`` may
drop between them. The lane reads ``nodeNN_rsp_tag`` on the header beat only
and gives the child beats that follow to the same slot, so the child beats must
carry the header's tag. Responses to different tags may return in any order. The
bank must not send a beat for a tag that has no outstanding request.

APB registers
=============

Addresses are byte addresses on ``apb_paddr`` and are decoded on all 12 bits.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 12 40

   * - Address
     - Register
     - Access
     - Bits
     - Reset
     - Field
   * - 0x000
     - ``ROOT``
     - RW
     - 31:0
     - 0
     - offset of the root node from ``NODE_BASE``, in beats
   * - 0x004
     - ``NODE_BASE``
     - RW
     - 31:0
     - 0
     - beat address of node offset 0
   * - 0x008
     - ``POOL_WATERMARK``
     - RW
     - 9:0
     - 0
     - low watermark
   * -
     -
     -
     - 25:16
     - 512
     - high watermark, ``ray_in_ready`` needs the occupancy below it
   * -
     -
     -
     - others
     - 0
     - read 0, writes ignored
   * - 0x00C
     - ``STATUS``
     - RO
     - 9:0
     - 0
     - occupancy (pool entries occupied)
   * -
     -
     -
     - 16
     - 1
     - idle (occupancy 0 and no record anywhere in the leaf path, from the
       write queue to the output buffer)
   * -
     -
     -
     - 17
     - 1
     - configuration pending (``ROOT`` or ``NODE_BASE`` received on the clk
       side with a value other than the one in use, or no configuration
       applied since the last clk reset)
   * -
     -
     -
     - 18
     - 0
     - occupancy below the low watermark
   * -
     -
     -
     - 19
     - 0
     - occupancy at or above the high watermark
   * -
     -
     -
     - others
     - 0
     - read 0
   * - 0x010
     - ``PERF_CONTROL``
     - RW
     - 0
     - 0
     - enable, the counters count while it is 1
   * -
     -
     - W
     - 1
     - 0
     - write 1 to clear both counters, reads 0
   * -
     -
     - W
     - 2
     - 0
     - write 1 to take a snapshot of both counters, reads 0
   * -
     -
     - RW
     - 3
     - 0
     - full start: after the enable and after each clear, start counting in
       the first cycle in which every lane slot holds or has been granted a ray
   * -
     -
     -
     - others
     - 0
     - read 0, writes ignored
   * - 0x014
     - ``PERF_STATUS``
     - RO
     - 0
     - 0
     - snapshot busy (written and not yet in ``PERF_BUSY`` and ``PERF_CYCLES``)
   * -
     -
     -
     - 1
     - 0
     - clear busy (written and not yet acknowledged by the clk side; a clear
       that arrives while the clk side is in reset has no effect)
   * -
     -
     -
     - others
     - 0
     - read 0
   * - 0x018
     - ``PERF_BUSY_LOW``
     - RO
     - 31:0
     - 0
     - busy tester cycles in the last snapshot, bits 31:0
   * - 0x01C
     - ``PERF_BUSY_HIGH``
     - RO
     - 11:0
     - 0
     - busy tester cycles in the last snapshot, bits 43:32
   * - 0x020
     - ``PERF_CYCLES_LOW``
     - RO
     - 31:0
     - 0
     - counted cycles in the last snapshot, bits 31:0
   * - 0x024
     - ``PERF_CYCLES_HIGH``
     - RO
     - 7:0
     - 0
     - counted cycles in the last snapshot, bits 39:32

The block answers each access with zero wait states while the pclk logic is
out of reset. An access to any other address reads 0 and returns
``apb_pslverr``. A write to ``STATUS`` returns ``apb_pslverr`` and has no
effect. A read of ``ROOT``, ``NODE_BASE`` or ``POOL_WATERMARK`` returns the
value held in the APB register, which can differ from the copy in use on the
clk side.
A write to ``PERF_STATUS`` or to one of the counter registers also returns
``apb_pslverr`` and has no effect.
``STATUS`` returns the last snapshot received from the clk side. Its reset
column gives the reset snapshot, which it reads after ``presetn`` until the
first real snapshot arrives. Bit 17 shows a write only once the clk side holds
it, so a read of ``STATUS`` is sure to reflect a write to ``ROOT`` or
``NODE_BASE`` from 36 pclk cycles after the write's access phase (12 cycles for
the crossing and a snapshot of a clk cycle up to 24 cycles before the read's
access phase). The timing of the crossing is given in
the specification, section Configuration and status crossing.

The counter registers return the last snapshot of the performance counters.
To measure from the cycle in which the lanes first hold a full set of rays,
write ``PERF_CONTROL`` with bits 0, 1 and 3 set before the rays arrive. To
read the counters, write ``PERF_CONTROL`` with bit 2 set (and bits 0 and 3 as
you want them kept), poll ``PERF_STATUS`` until bit 0 reads 0, then read the four counter
registers in any order. The box-test rate is ``PERF_BUSY / (2 x PERF_CYCLES)``.
The specification, section Performance counters, defines what the counters
count, what each reset does to them and what they do at their top value.

Formats
=======

All floating-point fields are IEEE single precision (FP32).

Ray word
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 31:0
     - origin x
   * - 63:32
     - origin y
   * - 95:64
     - origin z
   * - 127:96
     - inverse direction x
   * - 159:128
     - inverse direction y
   * - 191:160
     - inverse direction z
   * - 223:192
     - tmin
   * - 255:224
     - tmax

Refill beats
------------

Beat ``k`` of a ray carries bits ``64k + 63`` to ``64k`` of its ray word.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Beat
     - Bits 63:32
     - Bits 31:0
   * - 0
     - origin y
     - origin x
   * - 1
     - inverse direction x
     - origin z
   * - 2
     - inverse direction z
     - inverse direction y
   * - 3
     - tmax
     - tmin

Node beats
----------

Node memory is addressed in 128-bit beats. A node at beat address ``A`` has its
header at ``A`` and its children at ``A + 1`` to ``A + count``. The lane
requests address ``NODE_BASE + offset``, added modulo 2^32. The offset is
``ROOT`` for the root and the child's reference for an internal child.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Header bits
     - Field
   * - 31:0
     - node origin x (``px``)
   * - 63:32
     - node origin y (``py``)
   * - 95:64
     - node origin z (``pz``)
   * - 103:96
     - biased scale exponent x (``ex``)
   * - 111:104
     - biased scale exponent y (``ey``)
   * - 119:112
     - biased scale exponent z (``ez``)
   * - 121:120
     - child count minus 1 (one to four children)
   * - others
     - ignored, write 0

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Child bits
     - Field
   * - 7:0
     - low plane x (``qlo_x``), unsigned
   * - 15:8
     - low plane y (``qlo_y``)
   * - 23:16
     - low plane z (``qlo_z``)
   * - 31:24
     - high plane x (``qhi_x``)
   * - 39:32
     - high plane y (``qhi_y``)
   * - 47:40
     - high plane z (``qhi_z``)
   * - 48
     - leaf flag
   * - 95:64
     - reference, a node offset for an internal child
   * - 86:64
     - leaf reference for a leaf child (bits 95:87 ignored)
   * - others
     - ignored

Leaf reference ``0x7FFFFF`` is reserved for the final record and must not
appear in a scene.

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Leaf record bits
     - Field
   * - 63:55
     - ray ID
   * - 54:32
     - leaf reference
   * - 31:0
     - entry distance of the leaf box

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Final record bits
     - Field
   * - 63:55
     - ray ID
   * - 54:32
     - ``0x7FFFFF``
   * - 31:1
     - 0
   * - 0
     - 1 when the walk may be incomplete

The triangle units recognize a final record by its leaf reference.

Lane ports
==========

All ports of ``rtu_lane`` are on ``clk``. Each output is driven by a flop in
the lane, and each input is captured by a flop in the lane. Only
``node_req_ready`` and ``leaf_taken`` pass through a little logic first, as
enables of the registers they control. Spine-facing ports have 778 ps (70% of
the period) outside the lane, node-fetch ports 550 ps and test ports 556 ps
(50%). In ``scan_shift`` every lane port has 3.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - 778 ps
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - clk
     - 556 ps (50%)
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - clk
     - 556 ps (50%)
     - test mode, not used inside the lane
   * - ``scan_in``
     - in
     - 4
     - clk
     - 556 ps (50%)
     - chain inputs, stitched in the layout
   * - ``scan_out``
     - out
     - 4
     - clk
     - 556 ps (50%)
     - chain outputs, stitched in the layout
   * - ``refill_valid``
     - in
     - 1
     - clk
     - 778 ps
     - a refill beat is present
   * - ``refill_beat``
     - in
     - 2
     - clk
     - 778 ps
     - beat number, 0 to 3
   * - ``refill_ray_id``
     - in
     - 9
     - clk
     - 778 ps
     - ray ID
   * - ``refill_data``
     - in
     - 64
     - clk
     - 778 ps
     - refill beat
   * - ``slot_free``
     - out
     - 1
     - clk
     - 778 ps
     - one-cycle pulse per freed slot
   * - ``box_busy``
     - out
     - 1
     - clk
     - 778 ps
     - the box tester was busy in the previous cycle, from a flop
   * - ``leaf_valid``
     - out
     - 1
     - clk
     - 778 ps
     - a record is offered
   * - ``leaf_final``
     - out
     - 1
     - clk
     - 778 ps
     - the offered record is a final record
   * - ``leaf_data``
     - out
     - 64
     - clk
     - 778 ps
     - record
   * - ``leaf_taken``
     - in
     - 1
     - clk
     - 778 ps
     - the top took the record offered in the previous cycle
   * - ``cfg_root``
     - in
     - 32
     - clk
     - 778 ps
     - ``ROOT`` in use
   * - ``cfg_node_base``
     - in
     - 32
     - clk
     - 778 ps
     - ``NODE_BASE`` in use
   * - ``node_req_valid``
     - out
     - 1
     - clk
     - 550 ps
     - as ``nodeNN_req_valid``
   * - ``node_req_addr``
     - out
     - 32
     - clk
     - 550 ps
     - as ``nodeNN_req_addr``
   * - ``node_req_tag``
     - out
     - 3
     - clk
     - 550 ps
     - as ``nodeNN_req_tag``
   * - ``node_req_ready``
     - in
     - 1
     - clk
     - 550 ps
     - as ``nodeNN_req_ready``
   * - ``node_rsp_valid``
     - in
     - 1
     - clk
     - 550 ps
     - as ``nodeNN_rsp_valid``
   * - ``node_rsp_data``
     - in
     - 128
     - clk
     - 550 ps
     - as ``nodeNN_rsp_data``
   * - ``node_rsp_tag``
     - in
     - 3
     - clk
     - 550 ps
     - as ``nodeNN_rsp_tag``
   * - ``node_rsp_ready``
     - out
     - 1
     - clk
     - 550 ps
     - as ``nodeNN_rsp_ready``

Refill
------

After the top grants a lane a ray, the lane receives its four beats in four
consecutive cycles, beat 0 first, all with the same ``refill_ray_id``. Between
two rays to one lane ``refill_valid`` is low for at least one cycle. The lane
loads each beat into its input register at the end of the cycle in which it is
sent, and into the slot at the end of the next cycle. The ray goes into the
lowest-numbered empty slot, where a slot is empty when it holds no ray and no
refill is in progress. The slot number becomes the tag of the ray's node
requests.

The top does not send a lane more rays than it has empty slots. Its count for
each lane starts at ``RAY_SLOTS`` after reset, drops by one with each grant and
rises by one with each ``slot_free`` pulse.

Slot free
---------

The lane pulses ``slot_free`` for one cycle for each slot that becomes empty,
at most one pulse per cycle. A slot becomes empty when its final record has
been handed to the lane's record queue.

Record port
-----------

``leaf_valid``, ``leaf_final`` and ``leaf_data`` come from one output register
and hold their record until it is taken. The top samples a lane in cycle ``t``.
If it takes the record, it drives ``leaf_taken`` high in ``t + 1``. The lane
loads its next record, or clears ``leaf_valid``, at the end of the cycle in
which ``leaf_taken`` is high, so the new value shows in ``t + 2``. The top does
not take a lane in the cycle after it took it, because the record it sees then
is the one already taken. A lane therefore delivers at most one record every
two cycles.

Configuration
-------------

``cfg_root`` and ``cfg_node_base`` are static while the lane holds any ray.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Requests
     - Outcome
   * - pool bank
     - fill write and staging read in one cycle
     - The staging read wins and ``ray_in_ready`` is low for that cycle. No
       ray is lost.
   * - pool entry
     - a new ray and the previous ray with the same ID
     - The entry takes a new ray only after the previous ray's final record
       is written into the leaf buffer. That final record leaves the leaf
       port before any record of the new ray.
   * - staging window and send positions
     - more eligible lanes than free send positions or staged rays
     - The grants go round the lanes from the one after the last lane served.
       A lane whose count was zero before this cycle's ``slot_free`` pulse
       comes after the leading group in that cycle. The i-th granted lane in
       lane order gets the i-th staged ray in arrival order. The other lanes
       keep their counts and wait. From the cycle after a lane's first
       eligible cycle, at most 15 rays go to other lanes before the cycle of
       its grant, and at most four more in that first cycle. The
       specification, section Refill arbiter and send register, gives the
       rule and its groups step by step.
   * - slot count of a lane
     - ``slot_free`` pulse and a grant in one cycle
     - Both apply in that cycle, and the pulse counts toward the lane's
       eligibility in that cycle. A lane whose count was zero before the pulse
       is in the trailing group in that cycle.
   * - lane slots
     - a ray arrives while several slots are empty
     - The lowest-numbered empty slot takes it.
   * - lane node port
     - several slots ready to request in one cycle
     - One request per cycle. The order among slots is free.
   * - node tags
     - several outstanding requests of one lane
     - One request per slot. Responses return in any order, and the beats of
       one response are contiguous.
   * - result network
     - several lanes offer records
     - Records are taken by batch, in lane order within a batch. At the leaf
       port the order among rays is free and the order within a ray is fixed.
   * - leaf-buffer bank
     - read and write of one bank in one cycle
     - The read wins. The writer writes the other bank or waits. A bank is
       not read and written in the same cycle.
   * - leaf buffer
     - records arrive while the buffer is nearly full
     - The top takes records only while the write queue has room. When the
       buffer is full the queue stops draining, the takes stop and the lanes
       hold their records. No record is lost.
   * - ``ROOT`` and ``NODE_BASE``
     - write while rays are in flight
     - The clk side applies the new value in the first cycle in which it
       holds it and the pool is empty. Rays accepted before that cycle use the
       old value, and rays accepted in or after it the new one. While the pool
       stays busy the write stays pending and ``STATUS`` bit 17 shows it.
   * - ``ROOT`` and ``NODE_BASE``
     - a second write while the first is pending
     - The later value replaces the pending one, and the value held when the
       pool empties is applied. A value replaced while still pending never
       reaches the lanes.
   * - ``ROOT`` and ``NODE_BASE``
     - both written, one after the other
     - Each travels in the first transfer that starts after its write, so the
       two can reach the clk side in different transfers. If the pool is
       empty in between, rays accepted then use the new value of one register
       with the old value of the other. Write both while no rays are sent.
   * - ``POOL_WATERMARK``
     - write while rays are offered
     - The clk side applies the new value when it captures it. The order
       against rays offered before the crossing time of the write has passed
       is free.
   * - APB registers
     - access while a crossing transfer is in progress
     - The access completes without wait states. A write changes the
       register at once and travels in the next transfer. The transfer in
       progress keeps the values it started with.
   * - APB registers
     - write racing ``presetn``
     - A write answered with ``apb_pready`` high has been written before the
       reset, which then returns the register to its reset value. A write
       whose access phase meets the reset waits while ``apb_pready`` is low
       and is written when it rises, so no write is answered without being
       written. If a write was taken into a transfer before the reset, the
       clk side can receive it and then the reset values. An access with its
       setup or access phase in a cycle in which ``apb_pready`` is low is
       answered with ``apb_pslverr`` low, even at an address that would return
       an error, because the reset clears the error flop.
   * - APB registers
     - write during ``rst_n`` alone
     - The write completes, and the clk side takes it with its first copy
       after the reset.
   * - ray port
     - transfer racing ``rst_n``
     - All rays accepted before the clk logic leaves reset are lost with
       their records, and IDs restart at 0.
   * - leaf port
     - transfer racing ``rst_n``
     - Records can still be delivered until the clk logic enters reset.
       Records not delivered by then are lost.
   * - texture bus
     - transfer racing ``rst_n``
     - A transfer sampled while ``rst_n`` is low at the pin, or at one of the
       first five clk edges after it rises, may be lost. All other transfers
       pass unchanged.
   * - node port
     - response racing ``rst_n``
     - The bank shares ``rst_n`` and drops its responses in flight.
       ``nodeNN_rsp_ready`` is low while the lane is in reset.

Accesses after a reset
======================

After ``rst_n`` rises, ``ray_in_ready`` stays low until the clk side has
applied its first copy of the configuration, one cycle after its first capture
that follows the reset. The specification, section Configuration and status
crossing, bounds this time. A ray offered in the first cycle after the reset
waits and is accepted when ready rises. APB accesses are not affected by
``rst_n``.

After ``presetn`` rises, ``apb_pready`` rises at the second or third pclk edge,
when the synchronized reset releases. An access started in the first cycle
after the reset completes when ``apb_pready`` rises. The registers read their
reset values. ``STATUS`` reads the reset snapshot (idle and configuration
pending set, occupancy 0) for about 3 to 4 pclk cycles after ``apb_pready``
rises, until the first real snapshot arrives. The ray, leaf, node and texture
ports keep working through ``presetn``, and the clk side takes the reset values
of the configuration as the specification describes.
