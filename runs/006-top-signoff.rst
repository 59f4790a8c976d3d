006 First sign-off runs of the top
==================================

The top was taken from synthesis to GDS by ``make`` with the 16 routed lanes
as blocks (their LEF, Liberty at three corners and GDS) and the four SRAMs.
Its routed timing in the flow (placement parasitics replaced by the router's
estimate) was +58.4 ps setup at SS and +9.7 ps hold at FF, with 32,584 cells
and no router violation. Global routing showed 38 overflowing edges before
detailed routing cleared them.

A first sign-off pass of timing alone (``--only slack,electrical,clocks``) on
that layout gave:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
     fail slew/func/SS: 38 pins over; worst load_slew22862/A 0.3991 ns (at most 0.32)
     fail port_buffers: 2739 ports meet logic with no buffer or pad between
   FAIL  slack        33 of 36 items passed
     fail hold/scan_shift/SS: -0.095177 ns, rst_n to u_reset_sync.u_sync.stage1_q/D;
          3 of 15015 endpoints miss

The whole run then started on the same layout (commit a903707's
configuration). At the time of this record it had passed lock, size,
structure, design, coverage, equiv, rtl, bench, mutants and placement, and
failed:

* gatesim: every run stopped on the lane's response-tag assertion, judged
  before the first reset from a random start. The lane's assertions now wait
  for a reset (commit after a903707).
* crossings: the entry for the scan-shift mode matched nothing, because that
  mode is only shifted and not searched. The entry was removed.
* lvs: the GDS lacked 917,654 wires and 1,780,456 cells of the database, so
  the connections were not traced. The GDS was written two minutes after the
  DEF, so the merge itself drops shapes and cells of the top; the cause is
  not found yet.

Causes still to work on:

* The node ports run straight from the die's edge to the lanes' pins, so no
  port has a buffer. The floorplan needs a band of rows between each lane row
  and the die's edge for the port buffers.
* The reset pin reaches its synchronizer's first stage with too little delay
  for scan-shift hold; a hold buffer on that path is the fix.
* The 38 slew misses sit on the texture pipe's scan enables and on long
  spine wires.

Not run yet on the top: routing, DRC, power, static drop, timing of the whole
run, and the own checks on the routed data (scan shift, flat timing).
