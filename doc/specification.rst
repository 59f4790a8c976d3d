=========================
Urmston-RTU specification
=========================

Urmston-RTU is the ray traversal unit of one GPU shader core. It walks a
four-wide compressed bounding-volume hierarchy (BVH) for each ray it is given
and reports the leaf boxes that the ray enters. Triangle tests happen
downstream in the triangle units. The block is built in ASAP7 for 900 MHz at
the slow corner, and the GPU holds 96 of them.

Rays arrive on the west edge and wait in a 512-entry ray pool. A refill arbiter
hands them to 16 traversal lanes through a butterfly network. Each lane fetches
nodes from its node-cache bank, tests child boxes, keeps a short stack for
each of its rays and emits a record for each leaf box that a ray enters. An
inverse-butterfly network compacts the records into a 512-entry leaf buffer,
which the triangle units drain on the west edge. The texture unit's 256-bit
return bus passes straight through the block from west to east.

Normal operation
================

Before you send rays, you write the root node offset (``ROOT``) and the base
address of the node memory (``NODE_BASE``) over APB. The block raises
``ray_in_ready`` once its clk side holds a copy of the configuration, which
after a reset can still be the reset values. Send the first ray only once the
crossing time that section Configuration and status crossing gives has passed
since your last write.

You then send one ray per transfer on the ray port. The block stores the ray in
the pool and gives it the pool entry index as its ray ID. IDs are handed out in
arrival order modulo 512, counted from 0 after each clk reset, so you can
predict the ID of each ray you send. The pool accepts up to one ray per cycle
while it has a free entry below the high watermark.

As slots free up in the lanes, the arbiter grants them rays in arrival order,
and each granted ray is sent to its lane in four 64-bit beats. The lane fetches
the root node and walks the tree. Whenever the ray enters a leaf box, the lane
emits a leaf record with the ray ID, the leaf reference and the entry distance.
When the walk ends, the lane emits one final record and the slot takes the next
ray. The leaf buffer collects the records of all lanes and delivers them on the
leaf port, one per cycle at most. A ray's pool entry is freed when its final
record is written into the leaf buffer.

The records of one ray leave in the order the lane emitted them, and the final
record comes last. Records of different rays can interleave in any order.

Levels and parameters
=====================

The block is hardened in two levels. The lane is built once and placed 16
times. The top holds the head and spine logic, the four SRAM macros and the
lane instances.

.. list-table::
   :header-rows: 1
   :widths: 12 16 26 46

   * - Level
     - Module
     - Instances
     - Contents
   * - Top
     - ``urmston_rtu``
     - one
     - ray pool, staging window, send register, refill arbiter, refill
       network, result network, leaf writer and buffer, APB block, texture
       registers
   * - Lane
     - ``rtu_lane``
     - ``u_lane00`` to ``u_lane15``
     - ray slots with their stacks, node fetch, node setup, box tester,
       record queue

The parameters are set in the package ``rtu_pkg`` so that no instance can
override them.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Parameter
     - Value
     - Note
   * - ``LANES``
     - 16
     -
   * - ``RAY_SLOTS``
     - 5
     - ray slots per lane, 3 to 6, chosen from the node loop (see Throughput)
   * - ``STACK_DEPTH``
     - 8
     - stack entries per slot
   * - ``POOL_ENTRIES``
     - 512
     -
   * - ``LEAF_ENTRIES``
     - 512
     -
   * - ``SEND_POSITIONS``
     - 4
     - positions of the send register
   * - ``FINAL_LEAF``
     - ``0x7FFFFF``
     - leaf reference reserved for the final record

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func``
     - ``scan_shift``
     - Use
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - all logic except the APB registers
   * - ``pclk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - APB registers and their side of the crossing

``clk`` and ``pclk`` are asynchronous. In ``func`` mode ``scan_en`` and
``test_mode`` are 0, and in ``scan_shift`` mode both are 1. Setup is timed at
SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF. The clock uncertainty
is 33 ps for setup and 10 ps for hold.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are active
low and may be asserted asynchronously at the pins. Scan flops in ASAP7 have no
asynchronous reset, so all flops in the design use a synchronous reset or
none. Each reset pin passes through a two-flop reset synchronizer in its
domain, which the pin bypasses when ``test_mode`` is 1. The synchronized clk
reset then runs along the spine through two register stages, and both the
top's clk logic and the lanes take it from the second stage.

The clock must run while a reset is asserted. ``rst_n`` must be held at the
pin for at least 8 clk cycles, and ``presetn`` for at least 4 pclk cycles. The synchronized clk reset arrives at
the clk logic four or five clk edges after ``rst_n`` changes at the pin (two
synchronizer stages and two spine stages), and the flops take their reset
values at the next edge. ``leaf_out_valid`` and ``tex_out_valid`` come
straight from such flops, so they drop about five clk edges after ``rst_n``
falls at the pin.

No port accepts a transfer while the logic behind it is in reset. That logic
counts as in reset from the first clock edge at which the synchronized reset
clears its flops, not from the change at the pin, until the synchronized reset
is released. The table gives the level that each port holds during its domain's
reset.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Port
     - Held at
     - Reset that controls it
   * - ``ray_in_ready``
     - 0
     - ``rst_n`` (top)
   * - ``leaf_out_valid``
     - 0
     - ``rst_n`` (top)
   * - ``tex_out_valid``
     - 0
     - ``rst_n`` (top)
   * - ``nodeNN_req_valid``
     - 0
     - ``rst_n`` (lane NN)
   * - ``nodeNN_rsp_ready``
     - 0
     - ``rst_n`` (lane NN)
   * - ``apb_pready``
     - 0
     - ``presetn``

``ray_in_ready`` also stays low after a clk reset until the clk side has
applied its first complete copy of the configuration.

Reset of the clk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears the pool, the staging window, the send register, the
arbiter's slot counts (each restarts at ``RAY_SLOTS``) and its mark (no lane
carries it), all lane slots and the leaf buffer. Rays accepted before the reset are lost with their records, and
ray IDs restart at 0. A texture transfer still inside the block is lost.

The node-cache banks share ``rst_n`` with the block, so no response to a
request made before the reset arrives after it. This is an integration
requirement.

The clk-side copies of ``ROOT``, ``NODE_BASE`` and ``POOL_WATERMARK`` are
cleared and loaded again from the APB registers through the crossing. While
the clk side is in reset it still acknowledges each configuration transfer,
but it captures nothing. The pclk domain is not affected. APB accesses
complete as usual during and after the clk reset, and the registers keep their
values. The performance counters restart from 0 once the enable crosses
again, as section Performance counters describes.

Reset of the pclk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``presetn`` returns the APB registers to their reset values and holds
``apb_pready`` low. Of the three handshakes, it resets only the request flops on
the pclk side. The registers that hold the data of a configuration transfer,
the crossing's synchronizers and both acknowledges are not reset, so a
transfer in progress completes with the values it started with. After the
reset the pclk side waits until the acknowledge is low, then sends the reset
values of all registers through the normal handshake. The clk-side copies
keep their values until that transfer arrives.

Once the reset values arrive, the watermarks apply at once, and ``ROOT`` and
``NODE_BASE`` apply when the pool is empty, as for any other write. Rays in
flight finish with the configuration they started with. ``STATUS`` reads a
reset snapshot (idle and configuration pending set, occupancy 0) for about 3 to
4 pclk cycles after ``apb_pready`` rises, until the first real snapshot
arrives.

After ``presetn`` alone you must write ``ROOT``, ``NODE_BASE`` and
``POOL_WATERMARK`` again before you send rays that rely on them. The
performance counters stop when the reset value of the enable arrives, and keep
their counts.

Data formats
============

The bit layouts of the ray word, the node beats, the refill beats and the
records are given in the interface description, section Formats. This section
states what the fields mean.

A ray is one 256-bit word with its origin, inverse direction, tmin and tmax,
all FP32. The block computes no reciprocal, so you supply the inverse
direction directly.

Node memory is addressed in 128-bit beats. A node is a header beat followed by
one beat per child, one to four children. The header holds the node origin
``p`` (three FP32 values), one 8-bit biased power-of-two exponent ``e`` per
axis and the child count. A child beat holds six 8-bit quantized planes, a leaf
flag and a reference. For an internal child the reference is a node offset
from ``NODE_BASE``. For a leaf it is a 23-bit leaf reference, and the value
``0x7FFFFF`` is reserved. The reference model rejects a scene that uses it.

A leaf record holds the ray ID, the leaf reference and the entry distance of
the leaf box. The final record of a ray carries the reserved leaf reference.
Its bit 0 is set when the walk may have missed part of the tree because of a
stack overflow (see Traversal). Inside the block a record travels with a
separate final bit, and the lane marks it on ``leaf_final``.

Arithmetic
==========

All arithmetic is IEEE single precision (FP32), and the lanes' results are
bit-exact against the reference model. Subnormals are flushed to zero. A
subnormal input (a ray field, the node origin, ``s`` or ``c``) reads as a zero
of the same sign, and results are flushed as described below.

Node setup
----------

When a header arrives, the lane forms per axis:

* ``s = 2^(e - 127) * d``
* ``c = (p - o) * d``

where ``o`` is the ray origin and ``d`` its inverse direction. Each operation is
rounded to nearest even. For ``c`` the difference is rounded first and the
product second. A setup result is rounded to 24 significant bits as if the
exponent range were unbounded, and if its magnitude is then below 2^-126 it
becomes a zero of its sign. Overflow gives an infinity of the result's sign.

The IEEE special cases apply. An infinity times zero and the difference of two
equal infinities are NaN, and a NaN operand gives NaN. Only whether a value is
NaN matters, not its payload. An exact zero difference ``p - o`` is +0, and a
product with a zero operand is a zero whose sign is the XOR of the operands'
signs. For ``s``, a zero ``d`` gives a zero with the sign of ``d``, and an
infinite ``d`` an infinity.

Planes
------

Each plane is ``q * s + c``, where ``q`` is the child's unsigned 8-bit quantized
coordinate. The value is computed exactly and rounded once to FP32, toward
minus infinity for an entry plane and toward plus infinity for an exit plane.
The rounding goes to the FP32 values without subnormals, which gives the
following results at the edges of the range.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Exact value
     - Entry plane
     - Exit plane
   * - zero
     - +0
     - +0
   * - positive, below 2^-126
     - +0
     - +2^-126
   * - negative, above -2^-126
     - -2^-126
     - -0
   * - above the largest finite value
     - largest finite value
     - +infinity
   * - below minus the largest finite value
     - -infinity
     - minus the largest finite value

A zero ``q`` times an infinite ``s`` is NaN. A plane with a NaN operand is NaN.

For an axis whose ``d`` has its sign bit clear, the low plane is the entry plane
and the high plane the exit plane. For an axis whose ``d`` has its sign bit set
(-0 and minus infinity included), the low plane is the exit plane and the high
plane the entry plane. A NaN entry plane counts as minus infinity and a NaN exit
plane as plus infinity, so a degenerate axis cannot cull a box.

Hit test
--------

The tester evaluates the following from left to right:

* ``tnear = max(tmin, entry_x, entry_y, entry_z)``
* ``tfar = min(tmax, exit_x, exit_y, exit_z)``

A later operand replaces the running value only if it is
strictly greater (for ``max``) or strictly less (for ``min``) by IEEE
comparison. Of two equal values the earlier one is kept, which fixes the sign
of a zero result. The child is hit when ``tnear <= tfar`` by IEEE comparison,
in which -0 equals +0. Its entry distance is ``tnear`` and its exit distance
``tfar``. ``tmin`` here is the tmin of the current walk. If ``tmin`` or ``tmax``
is NaN, no child is ever hit.

The tester takes one child every two cycles.

Traversal
=========

Each slot walks one ray. It holds the following state.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - State
     - Bits
     - Content
   * - ray
     - 224
     - origin, inverse direction and tmax
   * - walk tmin
     - 32
     - tmin of the current walk
   * - ray ID
     - 9
     -
   * - last exit
     - 32
     - exit distance of the last leaf emitted
   * - stack
     - 8 x 97
     - entries of reference (32), leaf flag (1), entry distance (32) and exit
       distance (32)
   * - stack count
     - 4
     -
   * - overflow flag
     - 1
     - set when an entry is dropped in the current walk
   * - sticky flag
     - 1
     - set when a restart may have skipped a dropped entry
   * - dropped minimum
     - 32
     - smallest entry distance among entries dropped in the current walk

Refill
------

When a ray is written into a slot, the stack is emptied, the overflow and
sticky flags are cleared and the dropped minimum is set to plus infinity. These
take effect with the write of beat 0, and the slot then asks for the root node
at offset ``ROOT``. With the write of beat 3, which holds tmin, both the walk
tmin and the last exit are loaded from the ray's tmin. The root fetch does not
wait for beat 3, because the root's header reaches node setup no earlier than
two cycles after beat 2 is written, and the box tester no earlier than after
beat 3.

Walk
----

All children of a fetched node are tested. The hit children are pushed far to
near by entry distance, so the nearest hit ends on top. Of two equal entry
distances the lower child index counts as nearer.

A push onto a full stack drops the deepest entry. Each dropped entry sets the
overflow flag and lowers the dropped minimum to its entry distance if that is
smaller. When ``k`` hits are pushed onto a stack of ``n`` entries, the
``n + k - 8`` deepest entries drop.

The slot then pops the top entry. A leaf entry is emitted as a record, its exit
distance becomes the last exit, and the slot pops again. An internal entry is
fetched at its reference.

Restart and end
---------------

When the slot must pop from an empty stack, the walk ends. What follows
depends on the overflow flag.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Action
   * - overflow clear
     - The ray ends. Bit 0 of the final record is the sticky flag.
   * - overflow set, last exit greater than walk tmin
     - The ray restarts. The sticky flag is set if the dropped minimum is
       less than the last exit. The walk tmin takes the last exit, the overflow
       flag is cleared, the dropped minimum returns to plus infinity, and the
       root is fetched again.
   * - overflow set, last exit not greater than walk tmin
     - The ray ends. Bit 0 of the final record is 1.

The restart needs a last exit strictly greater than the walk tmin because the
hit test is closed. A box that ends exactly at tmin is still hit, so a restart
from the same tmin would repeat the same walk without end. Loading the last
exit from tmin at refill makes a ray that overflows before its first leaf end
with bit 0 set, instead of restarting from a distance left by an earlier ray.

A restart from the last exit skips the dropped entries whose boxes end before
that distance. The sticky flag records that such an entry may have existed. A
final record with bit 0 clear therefore means that no dropped entry was
skipped.

Each child of a fetched node counts as one box test, which is the figure
the reference model reports for each ray.

Configuration and status crossing
=================================

The APB block is the only crossing between ``clk`` and ``pclk``. Each signal
that crosses passes through the two-flop synchronizer wrapper ``rtu_sync``.

Configuration moves from pclk to clk with a four-phase request and acknowledge
handshake on held data. Whenever the handshake is idle (request low and the
synchronized acknowledge low), the pclk side loads the current values of
``ROOT``, ``NODE_BASE`` and ``POOL_WATERMARK`` into its transfer registers and
raises the request. The clk-side acknowledge follows the synchronized request
one cycle later. The clk side captures the held data in the cycle in which its
synchronized request is high and its acknowledge still low. The clk-side
copies are therefore refreshed continually, about every 6 pclk cycles.

The clk side applies ``POOL_WATERMARK`` as soon as it captures it. It applies
``ROOT`` and ``NODE_BASE`` to the lanes only while the pool is empty (no entry
occupied and no ray in a lane), so a ray sees no change in mid-walk. A
written value waits until then, and ``STATUS`` shows it as pending.

The clk side holds a written value no later than 12 pclk cycles after the
access phase of the write. After a clk reset it holds its first complete copy
no later than 12 pclk cycles after the reset ends at the pin. Its
configuration counts as loaded, so that ``ray_in_ready`` may rise, from the
edge at which it applies that copy, one cycle after the first capture that
follows the reset.

Status runs the other way round. The pclk side keeps asking for a snapshot with
its own request, and the clk side answers with a snapshot of occupancy, idle,
pending configuration and the watermark flags, which it loads as it raises its
acknowledge and holds until the next request. The pclk side takes the held
snapshot once it sees the acknowledge. A clk reset therefore cannot disturb a
capture on the pclk side. All fields of one snapshot come from the same clk
cycle. A ``STATUS`` read returns the last snapshot that has arrived, which
shows a clk cycle at most 24 pclk cycles before the read's access phase.

Both acknowledges simply follow their synchronized requests and are never
reset. Of the three handshakes, ``presetn`` resets only the request flops.

Performance counters
====================

Two counters in the clk domain measure the rate of box tests for bring-up and
for the throughput target. Each lane reports on its ``box_busy`` output, from
a flop, whether its box tester worked in the cycle before. A tester is busy in
the cycle in which it takes a child's entry plane and in the cycle of its exit
plane, so it is busy for exactly two cycles for each child, and a tester at
its full rate of one child every two cycles is busy in every cycle.

The counters count in the cycles in which rays wait in the refill path, that
is, in which a ray has been accepted and has not yet reached its lane. Such a
ray is in the pool's write stage, in a pool entry that has not been read
toward the staging window, in a read that is under way, in the staging window
or in the send register. In each such cycle, while counting is enabled:

* ``PERF_CYCLES`` rises by one, and
* ``PERF_BUSY`` rises by the number of lanes whose tester was busy in that
  cycle, 0 to 16.

The box tests are half of ``PERF_BUSY``, and the rate of box tests is
``PERF_BUSY / (2 x PERF_CYCLES)``. Because a busy tester counts in every cycle
of a child and not only in the cycle in which it takes it, a full rate reads
exactly 8.000000 whatever the length of the window and the phases of the
lanes.

The top lines the lanes' reports up with the cycle of the waiting condition
that they are counted against. A tester's busy cycle reaches the lane's
``box_busy`` flop one cycle later and a register stage at the top one cycle
after that, and the top adds up the 16 reports in a third stage. The waiting
condition is delayed by three register stages to the same cycle. Both
counters are updated in a fourth stage from the same enable. The counters and
their pipeline drive nothing but the APB snapshot, so they are in no path of
the function.

Full start
----------

A command over APB reaches the clk side some tens of clk cycles after the
condition that prompted it, so software cannot start the counters at a chosen
clk cycle. With ``PERF_CONTROL`` bit 3 (full start) set, the clk side starts
them itself: after the enable turns on, and after each clear, the counters
wait until the first cycle that begins with every slot of every lane holding
a ray or granted one. The refill arbiter decides this from its free-slot
counts, which take a lane's report of a freed slot and each grant at the end of
their cycle, so that cycle is the one after the last grant into a full set of
80 rays, and a freed slot breaks the condition from the cycle after its
report. From that cycle on the counters count as described above, until the
enable turns off or the next clear, after which they wait for such a cycle
again. The lanes-full condition goes through the same three register stages as
the waiting condition, so the first counted cycle is that cycle itself. Since
the ray reaches its lane and asks for its root some cycles after its grant, the
counters start no later than the first cycle in which the lanes, as seen at
the node ports, hold a full set of rays.

With bit 3 clear, the counters count from the cycle in which the enable
arrives, as before. The clk side takes bit 3 with the enable in every
transfer. It keeps a started state whatever bit 3 is: the state clears while
the enable is off, at each clear and in a clk reset, and sets in the first
lanes-full cycle after that. Clearing bit 3 therefore never stops the
counters, and setting it makes them wait only if no lanes-full cycle has come
since the enable turned on or the last clear, even if they were counting with
bit 3 clear until then.

``PERF_CYCLES`` has 40 bits and ``PERF_BUSY`` 44 bits, which last 1,221 s
(more than 20 minutes) at 900 MHz and the full rate. When ``PERF_CYCLES``
reaches its top value (all ones), both counters stop and hold their values
until they are cleared, so their ratio stays exact. ``PERF_BUSY`` cannot
overflow, because it rises by at most 16 in a cycle that ``PERF_CYCLES``
counts.

Counter control and snapshot crossing
-------------------------------------

You control the counters through ``PERF_CONTROL`` on the APB side. Its enable
bit and its full start bit are levels that the clk side follows. Its clear and snapshot bits are
commands. Writing 1 to either marks the command as pending, and the bit reads
0. ``PERF_STATUS`` shows a command as busy from the write until it has
completed.

The commands cross in a third four-phase handshake on held data, through
``rtu_sync`` wrappers in both directions, in the same way as the configuration
and status. Whenever this handshake is idle, the pclk side loads the enable bit
and the pending commands into its transfer registers, marks those commands as
in flight and raises its request. It keeps doing so when no command is
pending, so the clk side's copy of the enable is refreshed about every 6 pclk
cycles. In the cycle in which the clk side's synchronized request is high and
its acknowledge still low, the clk side:

* loads both counters into its snapshot registers if the transfer holds a
  snapshot,
* clears both counters if it holds a clear, and
* takes the transfer's enable and full start bit.

A snapshot and a clear in one transfer therefore give the values from before
the clear. The clearing edge sets both counters to 0 and drops the counts of
that cycle. The clk side raises its acknowledge one cycle later and holds its
snapshot registers until the next snapshot. Once the pclk side sees the
acknowledge, it copies the snapshot registers into ``PERF_BUSY`` and
``PERF_CYCLES`` if the transfer held a snapshot, marks the commands of the
transfer as done and drops its request. A snapshot is thus taken within
12 pclk cycles of the write's access phase if the handshake was idle, and
within 24 pclk cycles if a transfer was in flight. It can be read once
``PERF_STATUS`` shows it done. ``PERF_STATUS`` shows a command done no later
than 24 pclk cycles after the access phase of its write. Both counters in one
snapshot come from the same clk cycle. Reads of the low and high words in any
order give one consistent value as long as no snapshot completes between them,
so write no new snapshot until you have read all four registers.

A snapshot or clear written while one of the same kind is already pending
merges with it. One written while one is in flight waits as pending and goes
with the next transfer, so it always sees counts from after its write. This
also holds for a write in the pclk cycle in which a transfer starts: the
transfer takes the commands that were pending before the write, and the
written command stays pending for the next one.

A snapshot holds the counts from before the edge at which the clk side takes
its transfer. If the same transfer turns the enable off, the counters still
count at that edge, so a later snapshot can exceed it by one counted cycle.
The snapshot registers have no reset. They load only when a transfer holds a
snapshot, and they load 0 while the clk side is in reset.

If ``PERF_CYCLES`` reads 0, no cycle was counted and the rate is undefined.

A clk reset alone clears both counters, the clk side's enable and full start
copies, the started state and the counters' pipeline. Like the other handshakes, the clk side still acknowledges
every transfer during the reset and loads its snapshot registers if the
transfer holds a snapshot, which then reads 0, but it applies no clear and no
enable. After the reset the next transfer brings the enable back, no later
than 12 pclk cycles after the reset ends at the pin, and counting starts again
from 0. The pclk side keeps ``PERF_CONTROL`` and the last snapshot.

A pclk reset alone returns ``PERF_CONTROL``, ``PERF_BUSY`` and ``PERF_CYCLES``
to 0 and drops every pending and in-flight command. It resets only the
handshake's request flop. The transfer registers, the synchronizers, the
acknowledge and the clk side's snapshot registers are not reset, so a transfer
in flight still completes on the clk side with the commands that it started
with. After the reset the pclk side waits until the acknowledge is low, then
sends the reset values of the enable and the full start bit, 0, and the clk
side stops counting when they arrive. The counters keep their values.

Refill path
===========

Ray pool and staging window
---------------------------

The pool is a circular buffer of 512 entries in two ``fakeram7_256x256`` banks.
Entry ``e`` lives in bank ``e[0]`` at address ``e[8:1]``. An entry is occupied
from the write of its ray until the ray's final record is written into the leaf
buffer. ``ray_in_ready`` is high when the clk logic is out of reset, the
configuration has been loaded since the last clk reset, the occupancy is below
the high watermark, and the entry at the fill pointer is free.

A staging window of four 256-bit registers holds the next rays in arrival
order. It is refilled from both banks, two rays a cycle, while the send
register is busy. A fill write and a staging read that meet on one bank in one
cycle are resolved in favour of the staging read, and the ray port drops ready
for that cycle.

Refill arbiter and send register
--------------------------------

The arbiter keeps a count of free slots per lane, which starts at
``RAY_SLOTS`` after reset, and a mark on the lanes that come after the last
grant, which no lane has after reset. A lane reports each freed slot with a
one-cycle pulse on ``slot_free``. In one cycle the arbiter:

1. adds the pulses to the counts,
2. marks a lane eligible when its count is above zero and no send position is
   sending to it, up to and including the cycle in which its beat 3 is sent,
3. puts an eligible lane in the leading group when it carries the mark and its
   count was above zero before this cycle's pulse, and every other eligible
   lane in the trailing group,
4. grants the lowest-numbered lanes of the leading group, then the
   lowest-numbered lanes of the trailing group, at most as many in all as
   there are free send positions and staged rays,
5. gives the i-th granted lane (in lane order) the i-th staged ray (in arrival
   order),
6. moves the mark to the lanes above the highest granted lane of the trailing
   group, or above the highest granted lane if only leading lanes were
   granted, and keeps it when nothing is granted, and
7. subtracts the grants from the counts.

The grants thus go round the lanes, starting after the last lane served,
except that a lane whose count was zero before its pulse comes after the
leading group in that cycle and takes its place among the trailing lanes by
lane number. They fill every free send position that has a staged ray
and an eligible lane. Lane order applies within each cycle's grants, whose
rays go out in lane order by step 5, and not to the choice among more
eligible lanes than free positions.

This loop closes in one cycle and is not pipelined. A lane gets at most one
ray at a time, because its port takes one beat a cycle. Two rays to one lane
are therefore separated by a gap of one cycle.

The send register has four positions, each with its own beat counter. Granted
rays are copied into free positions at the end of the grant cycle. A position
sends beats 0 to 3 in the next four cycles and takes a new grant in the cycle
in which it sends beat 3. The rays not granted move down the window in order.

Refill network
--------------

The refill network is the butterfly network of *Efficient Permutation
Instructions for Fast Software Cryptography*, section CROSS, which forms the
first half of the Benes network described there. It has 16 positions and stage
distances 8, 4, 2 and 1. Position ``i`` is lane ``i``. Lane ``i + 8`` sits
directly south of lane ``i``, so the distance-8 stage only crosses the spine
and the other stages run along it.

In each cycle the beats of the active send positions enter network positions 0
to ``k - 1`` in the order of their target lanes. Each beat carries 64 bits of
data, the beat number and the ray ID. Any order-preserving expand from the
low positions routes on this network without conflict, and the switch settings
follow from prefix counts of the destination mask. The beat bound for lane
``L`` enters at position ``r``, the number of destination lanes below ``L``.
At the stage with distance 2^j it crosses when bit ``j`` of ``r`` differs from
bit ``j`` of ``L``, and it leaves at position ``L``.

The route of a cycle's beats (their order by target lane and the 32 switch
settings) is worked out a cycle ahead, in the grant cycle for a new ray, and
registered with the send register. The beat data still run from the send
register through the network to the lanes' input registers in one cycle, with
no register between.

Refill bound
------------

In this section a cycle number names the cycle at whose end a register loads.
``c0`` is the cycle in which the lane loads the ``slot_free`` pulse of the
freed slot, so the arbiter sees the pulse in ``c1``. A beat sent in cycle ``c``
loads the lane's input register at the end of ``c`` and the slot at the end of
``c + 1``.

A freed slot is loaded with beat 3 of its new ray at the end of ``c10`` at the
latest when all of the following hold:

* in ``c1`` the slot's lane has no other slot waiting for a ray and no ray
  being sent to it,
* in ``c1`` at least eight accepted rays have not yet been granted, and
* at most seven rays go ahead of it, counting the rays still being sent in
  ``c1`` and the grants to other lanes from ``c1`` up to its own grant.

The top asserts the bound at the send register for every freed slot that
meets the three conditions, counted as they are stated above, in this form:
beat 3 for the lane leaves no later than ``c9``, so the slot is written in
``c10``. In an idle
block the slot is granted in ``c1`` and loaded with beat 3 at the end of
``c6``.

The worst case is eight lanes freeing a slot in ``c0`` with nothing being sent.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - Four lowest lanes
     - Four other lanes
   * - c0
     - slot freed, ``slot_free`` loaded
     - slot freed, ``slot_free`` loaded
   * - c1
     - granted, rays loaded into send positions 0 to 3
     - counted, no free position
   * - c2
     - beat 0 sent, input register loaded
     - waiting
   * - c3
     - beat 1 sent, slot loaded with beat 0 (stack and flags cleared, root requested)
     - waiting
   * - c4
     - beat 2 sent, slot loaded with beat 1
     - waiting
   * - c5
     - beat 3 sent, slot loaded with beat 2, positions free
     - granted, rays loaded into the four positions
   * - c6
     - slot loaded with beat 3
     - beat 0 sent
   * - c7
     -
     - beat 1 sent, slot loaded with beat 0 (stack and flags cleared, root requested)
   * - c8
     -
     - beat 2 sent, slot loaded with beat 1
   * - c9
     -
     - beat 3 sent, slot loaded with beat 2
   * - c10
     -
     - slot loaded with beat 3

The worst case ends exactly at ``c10``. No register stage can therefore be
added to the refill network or to the arbiter loop. Rays already being sent
count within the eight because they hold send positions. A ray granted in
``c0`` frees its position in ``c4``, which is earlier than the rays granted in
``c1``, so a mix of rays being sent and waiting slots does not end later than
the case in the table.

The bound cannot hold for more than eight rays in total, or for a lane with
another slot waiting, because a lane port takes one ray every four cycles.

Grant order and waiting
-----------------------

From the cycle after a lane's first eligible cycle up to the cycle before its
grant, at most 15 rays go to other lanes, at most one to each. Grants to other
lanes in the cycle of its own grant do not delay it and are not counted. In
the first eligible cycle itself up to four more can go ahead, because a lane
whose count was zero before the pulse trails the leading group in that cycle.
The RTL asserts the bound of 15. A lane that keeps freeing slots therefore
cannot hold back a higher lane, and the waits of a burst of freed slots are
shared among the lanes.

The leading group takes no ``slot_free`` pulse, so that the limit left to the
trailing group comes from registered signals. The pulses still pass the
trailing group's prefix count, the sum of both groups' counts below each lane
(which sets each granted lane's staged ray and the next cycle's route), the
counts and the mark. These paths close in the layout of the top.

Result path
===========

Batches and the result network
------------------------------

Lanes offer records on ``leaf_valid``. When the batch is used up, the new
batch is the set of lanes offering a record in that cycle, leaving out the lane
taken in the previous cycle, and up to two of them are taken in that same
cycle. Each cycle up to two records of the batch are taken, in lane order, as
far as the write queue has room. A batch of 16 records therefore takes eight
cycles, or 16 while the leaf port drains a record every cycle.

The top registers its takes and drives them back as ``leaf_taken``. The lane
still holds the record in the cycle in which ``leaf_taken`` is high, and the
record is routed in that cycle into the write queue.

The taken records are compacted by the inverse butterfly network of the same
section, which forms the second half of the Benes network described there. It has 16 positions
and stage distances 1, 2, 4 and 8. Any order-preserving compress to the low
positions routes on it without conflict. The record from lane ``L`` with rank
``r`` (0 or 1) among the records taken in the cycle crosses at the stage with
distance 2^j when bit ``j`` of ``L`` differs from bit ``j`` of ``r``, and it
leaves at position ``r``. Positions 0 and 1 feed the write queue.

Leaf buffer
-----------

The routed records enter a six-entry write queue, three entries for each bank,
position 0 before position 1. The queue feeds the leaf buffer, a 512-entry FIFO
in two ``fakeram_256x64`` banks. Entry ``k`` lives in bank ``k[0]`` at address
``k[8:1]``.

The buffer reads ahead into a three-entry output buffer in flops that drives
the leaf port. Its read decision depends only on registered state. A bank that
is read in a cycle is not written in that cycle. The writer therefore moves
from the queue into the buffer:

* two records in a cycle without a read,
* one record in a read cycle if its entry is in the bank not being read, and
* none otherwise.

Takes are limited by the room in the write queue alone. When the buffer is
full, the queue stops draining and the takes stop with it. The leaf path holds
up to 521 records: 512 in the buffer, 3 in the output buffer and 6 in the
write queue. A final record written into the buffer frees the pool entry of
its ray. The free is registered and pulses in the cycle after the write. The
RTL asserts that no bank is read and written in one cycle.

Texture pass-through
====================

``tex_in_valid``, ``tex_in_tag`` and ``tex_in_data`` are registered twice on
``clk`` and leave as ``tex_out_*`` two cycles later, with no logic on
the path. The first stage sits at the west end of the spine and the second at
the east end, with repeaters in the spine between them. Only the 264 tag and
data flops of each stage are clock-gated, by that stage's input valid. Both
valid flops are clocked every cycle and reset to 0, because a valid flop gated
by itself would repeat its last transfer.

Throughput
==========

The target is eight box tests per cycle while the pool holds rays. This is
the peak of the 16 testers at one child every two cycles, so no tester may
wait. The target applies under these conditions:

* every internal node of the scene has four children,
* the node-cache bank presents the header beat 10 cycles after the cycle in
  which it accepts the request, or in the cycle after its previous response
  ends if that is later, and the child beats in the following cycles without
  gaps,
* the scene's rate of leaf records stays below the leaf port's rate of one per
  cycle, and
* the pool holds rays that no lane has been sent, which needs a steady supply
  of rays and a high watermark of at least 16 x ``RAY_SLOTS`` + 32.

The block measures the figure itself with its performance counters. The
testbench has two sustained workloads, one of rays of mixed lengths
(``workload``) and one of 900 rays that each fetch the same five nodes
(``equal``). Each enables the counters once the lanes have first held a full
set of rays (16 x ``RAY_SLOTS``), as seen at the node ports, takes a snapshot
after the last record, reads both counters over APB and prints
``FIGURE box_tests_per_cycle`` as ``PERF_BUSY / (2 x PERF_CYCLES)`` with six
decimals. The full rate reads exactly 8.000000. The counters give the
target's figure only under the conditions above. With a low high watermark,
for example, rays wait in transit while lanes have free slots, and the
counters then read below 8.

As a cross-check, the testbench also counts the child beats that the lanes
accept at the node ports over its own window, the cycles in which the block
has accepted more rays than the lanes have asked roots for while the lanes
may hold a full set. The lanes take every child beat at once and hold up to
four children in each of their slots, so this count can differ from the
testers' count by at most 16 x ``RAY_SLOTS`` x 4 = 320 box tests. The
enable reaches the clk side some cycles after the testbench writes it, up to
14 pclk cycles (63 clk cycles), so the counters leave out the first cycles of
the testbench's window. Every later cycle of that window is a cycle in which
rays wait in the refill path.

Node loop
---------

A four-child node keeps the tester busy for eight cycles. The tester stays
busy while one slot of the lane is being refilled when the other
``RAY_SLOTS - 1`` slots together supply one node every eight cycles. Each slot
must therefore take at most ``8 x (RAY_SLOTS - 1)`` cycles from the acceptance
of a node request to the presentation of its next request. ``RAY_SLOTS`` is
the smallest value from 3 to 6 that meets this for the loop derived below. The
loop takes at least 18 cycles (10 of node latency and 8 of tests), which rules
out three slots.

The loop is derived cycle by cycle from the lane's RTL, for a four-child
internal node whose nearest hit is an internal node. Cycle ``c0`` is the cycle
in which the node request is accepted, and each later step is given in the
cycle in which it is present at a port or in a register.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Step
     - Cycle
     - Set by
   * - ``node_req_valid`` from the head register of the request queue,
       request accepted
     - c0
     - definition
   * - header beat at the node port
     - c10
     - node latency
   * - header in the lane's input register, node setup starts with the
       slot's origin and direction selected by the tag, node queued for the
       tester
     - c11
     - input register
   * - child beats 0 to 3 in the input register, each written to the slot's
       child buffer
     - c12 to c15
     - node latency
   * - ``s`` and ``c`` returned by node setup, the issue register loads child
       0 and takes ``s`` and ``c`` straight from the setup output
     - c15
     - ``SETUP_LATENCY`` = 4
   * - tester takes children 0, 1, 2 and 3
     - c16, c18, c20, c22
     - one child every two cycles
   * - results of children 0 to 3, each sorted into place among the node's
       hits as it arrives
     - c21, c23, c25, c27
     - ``TESTER_LATENCY`` = 5
   * - last result, the nearest internal hit goes straight into the request
       queue without a push and pop
     - c27
     - lane RTL
   * - next request presented (``node_req_valid``)
     - c28
     - request queue

The loop is 28 cycles, which is 19 + ``SETUP_LATENCY`` + ``TESTER_LATENCY``.
Four slots would allow 24 cycles and five allow 32, so ``RAY_SLOTS`` is 5, the
smallest value from 3 to 6 with 8 x (``RAY_SLOTS`` - 1) >= 28.

Rays of equal length in lanes that filled together free their slots in
bursts, for a while more than one a cycle, which is more than the send
positions refill. The arbiter's round (section Grant order and waiting) then
shares the waits among the lanes, so that each lane's wait stays short enough
for its other slots to cover. The ``equal`` workload measures this case.

The other hits of the node are pushed onto the stack, two per cycle, in
``c28`` and ``c29``, off the loop. The stack then ends as if all hits had been
pushed and the nearest popped. A node with no hit goes through the pop unit,
and its loop takes 30 cycles. A node whose nearest hit is a leaf pushes all
its hits first and then goes through the pop unit.

Each slot keeps its own child beats and its own ``s`` and ``c``, so the next
node's setup overlaps the current node's tests. The root fetch of a new ray
starts when beat 0 of the ray is written into the slot, as described in the
section Refill.

Floorplan
=========

The outline is a rectangle of about 2:1. The lanes sit in two rows of eight,
north and south of the top's spine, and the head with the SRAM column sits at
the west end. The sizes below are the placed sizes, derived from the first
synthesis with ``RAY_SLOTS`` = 5.

The RTL is frozen at commit 2df13c6, and the outline with it:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``urmston_rtu`` die
     - 773.280
     - 395.280
     - 305,662
   * - ``rtu_lane``
     - 82.944
     - 162.000
     - 13,437

The lane's size gives 58% utilization after the scan flop swap and taps, and
the die holds two rows of eight lanes, the spine, the head and the port bands
in a 1.96 : 1 rectangle. After freeze, an RTL change needs a reason from a
sign-off report, a review finding or a failing test, and is recorded in
``runs/`` with that reason.

Lane area
---------

A slot holds about 1,660 flops, and most of them are the ray, the stack, the
buffered child beats and the node's ``s`` and ``c``.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Flops
     - Note
   * - ray, walk tmin, ray ID, node reference
     - 297
     -
   * - stack
     - 776
     - 8 entries of 97 bits
   * - stack count, flags, last exit, dropped minimum
     - 70
     -
   * - buffered child beats
     - 324
     - 4 beats of 81 bits
   * - ``s`` and ``c``
     - 192
     - six FP32 values
   * - one slot
     - 1,659
     -
   * - five slots
     - 8,295
     -

The first synthesis of the lane gave the following figures. The registers
beyond the five slots sit in the port registers, the node setup and box tester
pipelines and the lane's queues.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Lane figure
     - Value
   * - cells after synthesis
     - 37,693
   * - registers
     - 11,616
   * - clock gates
     - 1,718
   * - cell area after synthesis
     - 6,551 um2
   * - outline
     - 82.944 x 162.000 um
   * - utilization after the scan flop swap and taps
     - 58%
   * - placed cells
     - 40,192
   * - placed utilization
     - 58.3%

The lane came out at about 1.5 times the 25,000 cells first estimated, and
within its ceiling of 50,000. The node setup unit and the box tester run at
full rate, and their three subtract-and-multiply pairs and three plane units
take about 19,000 cells. Each slot also holds 4 x 81 flops of child beats and
192 flops of ``s`` and ``c`` besides its ray and stack.

The outline takes the cell area, with the scan flops swapped in and the tap
cells added, at 58% of the core, with the core about 1.95 times as tall as it
is wide. The width is then rounded up to the 0.432 um pin grid and the height
to the 2.16 um row grid, which gives 82.944 x 162.000 um.

Die and regions
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Placed size (um)
     - Contents
   * - Die
     - 773.28 x 395.28
     - outline 1.96 : 1, 0.306 mm2
   * - West head
     - x 0 to 75.168
     - SRAM column, then pool control, staging window, send register,
       arbiter, leaf writer and buffer control, APB block
   * - North port band
     - y 388.80 to 393.12
     - buffers of the north lanes' node-fetch ports
   * - North row
     - y 226.80 to 388.80
     - lanes 00 to 07 from west to east, 82.944 x 162.000 each, 4.32 um
       channels
   * - Spine
     - y 168.48 to 226.80
     - network switches by lane column, texture registers and repeaters,
       reset and configuration distribution
   * - South row
     - y 6.48 to 168.48
     - lanes 08 to 15, mirrored about x (MX)
   * - South port band
     - y 2.16 to 6.48
     - buffers of the south lanes' node-fetch ports

The die width is the head (75.168 um) plus eight lanes (663.552 um), seven
channels of 4.32 um and a margin of 4.32 um at the east edge, which gives
773.28 um. The height is two lane rows, the spine, a port band of 4.32 um
(16 rows) at the north and south edges and a margin of 2.16 um beyond each
band, 2 x 162 + 58.32 + 2 x (4.32 + 2.16) = 395.28 um. The head's
75 um and the channels' 4 um are rounded up so that every lane sits on the
0.432 um grid. Lane ``i`` of the north row spans x = 75.168 + 87.264i to
158.112 + 87.264i, and lane ``i + 8`` lies directly south of it. The channels
stay well under the 12 um limit for plain channels.

The south row is mirrored so that its node-fetch pins face south and its spine
pins face north. The node-fetch pins of each lane lie on its outer edge,
directly under the matching die pins. Each of these 2,720 die pins has a
buffer in the port band between the die edge and the lane, so that the lane's
own port cells never drive or load the die pin directly.

Spine
-----

About 2,100 wires cross the spine west of lane column 3. They are the used
links of both networks, the feed from the staging window, the texture bus, the
configuration and the control signals. The spine's horizontal tracks are on M4
(48 nm pitch, 20.8 tracks per um) and M6 (64 nm pitch, 15.6 tracks per um),
because M2 is mostly taken by the switch and repeater cells. Together they give
36.5 tracks per um, so 2,100 wires need 57.6 um. The spine is set to 57 um,
and rounding the die height up to the row grid makes it 58.32 um tall. The
margin that the router needs comes from M6 over the lane rows, which the lanes
leave free (about 2,530 tracks over each row). Switches and repeaters can only
sit in the spine or the head.

The spine runs 698 um from the head to the east edge.

Head and macros
---------------

The SRAM column holds pool bank 0 at the north end, the two leaf banks in the
middle and pool bank 1 at the south end. The macros are stacked 84 + 42 + 42 +
84 = 252 um high, which leaves about 135 um of the die height for the gaps
between and around them. They are placed unrotated in MY, so that their pins,
all on one edge on M4, face east toward the logic, and their M4 supply straps
stay horizontal. The column is 33.25 um wide.

The top's synthesis gives 19,197 cells with the 16 lanes and the four SRAMs as
blocks, 4,749 of them registers (staging window, send register, texture
stages, leaf queues and output buffer, APB block), and placement gives 29,994
cells. The head and spine together offer about 63,000 um2 outside the macros,
so the top's size is set by the macro column and the spine's wires, not by its
cells.

The whole block is then 16 x 40,192 + 29,994 = 673,066 placed cells, about
673,000, against the 419,000 first estimated.

Routing layers
--------------

The lanes route on M1 to M5 and have their supply pins on M5. The top routes
signals up to M7 and carries power on M8 and M9, so over the lanes it has only
M6 and M7. Long spine buses run on M6 (horizontal) and M7 (vertical), the
texture bus among them.

Clocking
========

``clk`` enters on the west edge and runs east along the spine as a trunk on a
non-default rule, with a tap at each of the eight lane columns. Each tap feeds
the north lane, the south lane and the spine registers of its column. Each
lane's clock tree is built with the lane. The top's tree balances the lane
clock pins against the top's registers, using the insertion delay of the lane's
timing view. Flat timing across both levels is checked by a script of the
project.

``pclk`` only reaches the APB block in the head and has a small tree.

Synthesis infers clock gates from the enables of wide data registers, 1,718
of them in the lane. The texture pipe's two data stages use the clock-gate
wrapper ``rtu_clock_gate`` directly, which holds the ASAP7 ICG cell, and it is
the only clock gate written in the RTL. All clock gates take ``scan_en`` as
their test enable. Valid and control flops are never clock-gated. A gated
register that has a reset has its enable ORed with its domain's synchronous
reset.

Scan
====

All flops are scan flops, and chains never mix clocks. The chains are stitched
by location in the layout, so the RTL ties ``scan_out`` to 0 and leaves
``scan_in`` unread. ``scan_en`` reaches every scan flop and clock gate through
a buffer tree.

Each lane has three chains of 2,904 flops and one, chain 3, of 2,905. The top
has 11 chains:

* Chains 0 to 7 each thread the eight lanes of a row, chain ``k`` of each
  lane, and end on one top flop next to the west edge, so the scan outputs
  leave from the west edge. Chains 0 to 3 run through the north row and chains
  4 to 7 through the south row.
* Chains 8 and 9 hold the other top flops on ``clk``.
* Chain 10 holds the 320 top flops on ``pclk``.

No chain ends on the first stage of a synchronizer. A row chain holds
8 x 2,904 + 1 = 23,233 flops, or 8 x 2,905 + 1 = 23,241 for chains 3 and 7, so
at the 100 MHz shift clock one load takes about 232 us. The chain map is given in the integration notes, section Scan.

Power
=====

The static IR-drop limit of 3% per rail is split between the levels because
their drops add. The top takes 2.0% and the lane 1.0%. The top's mesh on M8 and
M9 covers the whole die and connects down to the lanes' M5 supply pins. Supply
sites (bumps) lie at every crossing of an M9 strap with an M8 strap of the same
net, 50.4 um apart east to west and 36.72 um north to south, with a row over
each lane row's middle. The analysis adds 6 mW for each ``fakeram7_256x256``
and 2 mW for each ``fakeram_256x64`` to their Liberty power, and counts each
lane with the power of its own sign-off run. The cell activity comes from the
sustained workload. The integration notes give the grid, the measured drop at
each level and the power.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Budget
     - Figure
   * - Cells
     - lane 25,000 planned, 37,693 after synthesis (ceiling 50,000), top
       19,000 planned, 19,197 after synthesis (ceiling 38,000)
   * - Threshold voltage
     - SLVT at most 32% of cells, LVT unrestricted

The top's port budgets are listed with the ports in the interface description.
The lane's ports are budgeted as time outside the lane, which leaves the top
its network and wire time. The time left inside is the period less the outside
time and the 33 ps setup uncertainty, and it includes the clock-to-output or
setup time of the lane's port register.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lane ports
     - Period
     - Outside
     - Left inside
   * - spine-facing
     - 1.111 ns
     - 778 ps (70%)
     - 300 ps
   * - node-fetch
     - 1.111 ns
     - 550 ps
     - 528 ps

The spine-facing budget leaves the top 778 ps for a network and its wires. The
refill network has to reach the far lanes (07 and 15) from the send register in
the head within that time, through four switch stages and about 650 um of
spine. The node-fetch ports of a lane reach the die pins above them through
one port buffer each in the port band. They have 550 ps outside the lane and
500 ps outside the block, so the buffer and the top's wires from the die pin
to the lane pin get the 50 ps between them. The lane's port budgets are checked against flat timing.

Verification
============

The reference model implements the arithmetic and traversal rules above bit for
bit. It writes the test inputs and expected records into ``tests/cases/``. The
self-checking testbench drives all ports of ``urmston_rtu``, models the 16
node-cache banks from a BVH image, and checks each ray's records in order
against the model. It tests each reset alone, in mid-traffic, with an access in
the first cycle after the reset ends.

Three rules cannot be seen at the ports and are asserted in the RTL, where a
failing assertion fails the testbench. These are the refill bound, the
arbiter's wait bound of 15 grants and the leaf-buffer bank rule. The design review's table names the run that covers
each finding.

The run table in ``runs/`` gives the results of the testbench, the flow and
sign-off, each with the run that made it.
