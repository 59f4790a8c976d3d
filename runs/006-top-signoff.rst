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
  the connections were not traced. Rebuilds of the top ran while this check
  read the GDS, so it read a file being rewritten; a GDS written afterwards
  holds the same 1,831,846 cell instances as its DEF. Writing the GDS to a
  temporary file and renaming it would keep a reader from a half-written
  file; that change is not landed yet.

Later in the same whole run, slack passed in every mode and corner (setup
+15.7 ps at SS, hold +8.6 ps at FF, the lanes timed by their views), and
corners, parasitics and grid passed. Routing, DRC, clocks, power, static
drop, goals and levels had not reported when the session's runs ended. Electrical failed again, on a changed layout figure:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
     fail slew/func/SS: 50 pins over; worst max_length23254/A 0.4192 ns (at most 0.32)
     fail port_buffers: 18 ports meet logic with no buffer or pad between:
          apb_paddr[0], apb_paddr[10], apb_paddr[11], apb_paddr[1], apb_paddr[2] and 13 more

Causes still to work on:

* In the timing-only pass the node ports ran straight from the die's edge to
  the lanes' pins with no port buffer; the whole run's layout has them, and 18
  other ports (APB address bits among them) still meet logic unbuffered.
* The scan-shift hold miss on ``rst_n`` of the timing-only pass is gone in the
  whole run.
* The slew misses sit on long spine wires and on scan enables of wide
  registers (leaf writer queue, texture pipe).

Not run yet on the top: routing, DRC, power, static drop, timing of the whole
run, and the own checks on the routed data (scan shift, flat timing).
