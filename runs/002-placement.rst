002 Placement of both levels
============================

Both levels were placed at full size from commit a98c5be with
``make lane-check top-check``: the lane from its own synthesis, and the top with
the 16 lanes as blocks timed by the placed lane's SS view, the four SRAMs in the
west head and the lanes in two mirrored rows.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placed cells
     - SLVT share
     - Setup WNS, func
     - Worst path
   * - rtu_lane
     - 82.944 x 162.000
     - 40,192
     - 8.0%
     - +56.1 ps
     - ``leaf_taken`` to the record queue's count
   * - urmston_rtu
     - 773.28 x 386.64
     - 30,095
     - 12.4%
     - +74.1 ps
     - pool fill pointer to the ray port's ready flop

Scan outputs at the top
-----------------------

The first stitching ended each lane chain at its row's far lane (07 or 15),
about 700 um from the west-edge scan outputs, and the func-mode budget of the
scan outputs (half the period outside) then missed by 268 ps. A two-period
multicycle path on those outputs would have closed it on paper, but these
outputs carry no function, so no proof could stand behind it. The stitching
now ends each lane chain on a top flop next to the west edge, so the long wire
is a scan-shift path only. With that and no exception the top placed at
+74.1 ps.

Checks
------

The placement checks passed in both modes at both levels: every SDC query
matches, check_setup is clean, placement is legal, every supply pin is
connected and both supply nets are in one piece, the macros are legal and
turned as allowed. The floorplan check passed, and failed as it must on five
inputs broken on purpose at each level. Not run yet: clock tree, hold, routing,
extraction.
