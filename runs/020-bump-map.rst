020 Bump map of one rail a site
===============================

The top's static drop passed in record 016 on a feed model that put a bump of
each rail at every crossing of its M9 and M8 straps, so the ``VDD`` and
``VSS`` pads of one site stood 3 um apart, which 16 um pads cannot do.
``scripts/bump_feeds.tcl`` now writes a map that pads can have: each crossing
of an M9 pair with an M8 pair is one site, and the rails alternate from site
to site in a checkerboard, ``VSS`` at the south-west site. A site whose rail
has no strap there gets no bump, and the script fails when two pads would
touch.

Before
------

On the grid of commit 7687864 the map has 170 sites: the last M9 pair has no
``VDD`` strap inside the core, so its six ``VDD`` sites drop out and ``VDD``
has 82 bumps against 88 of ``VSS``. The ir check on the final layout of that
grid, with the feed points of commit e83c37e:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 957 s
     fail drop/VDD: 2.7807 % (at most 2), 19.5 mV at u_leaf_writer.u_bank0.u_macro (10.52, 219.888)
     pass drop/VSS: 1.2066 % (at most 2), 8.45 mV at rebuffer1454 (21.141, 187.92)

This run counted each lane at 0 mW. The top's check takes a lane's power from
the lane's own sign-off run on the same GDS, and the lane's power item alone
does not read the GDS, so its report could not be matched. The lane's power
and DRC items were then run together into ``build/signoff/rtu_lane`` (power
9.905 mW a lane), which the later runs found.

The check's current file shows the cause. The north leaf writer SRAM draws
6.5 mA on ``VDD``. Over it the core grid has one M8 pair, at y = 234.36 um,
which carries that current to the M9 strap over the SRAM column. The nearest
``VDD`` bumps on that strap lie 37 um south and 37 um north, since the rails
alternate along it, so the current runs along 2 um of M9 at 0.4 ohm a square:

.. code-block:: text

   M8 (15.930, 235.257) -> M8 (16.391, 235.272)  4.241 mA
   M9 (17.360, 219.351) -> M9 (17.360, 220.151)  1.786 mA
   M9 (18.329, 235.272) -> M9 (18.329, 270.168)  1.536 mA

Fix
---

The memory grid gains M8 pairs of 2 um at 9.18 um, a quarter of the core's M8
pitch, over each SRAM, joined by V8 cuts to the M9 strap above at the core's
cut pitch. They tie the memory grid's M7 stripes to that strap along the
SRAM's whole height, so the current leaves the SRAM near the bump and shares
the north-south run between M7 and M9. The M9 offset moves from 12.2 to
9.0 um, which brings the last pair's ``VDD`` strap inside the core, so every
M9 pair carries bumps of both rails: 176 sites, 88 bumps a rail. Without it
the lanes at the east end lose their ``VDD`` bump in each lane row's middle.

Each step was first judged by the router's static-drop solver on the grid
stage's database, with the check's layer resistances and feed points, the
lanes at 9.905 mW and the SRAMs at the check's power. That estimate reads
higher than the check (4.30% against 2.78% on the layout above), so it served
only to compare grids.

After
-----

Commit 4bb2429, built to GDS at 6 threads. The ir check on its final layout,
with each lane at the 9.905 mW of its own run (194 mW in all):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 936 s
     pass drop/VDD: 1.5831 % (at most 2), 11.1 mV at u_lane01 (203.664, 307.8)
     pass drop/VSS: 1.7603 % (at most 2), 12.3 mV at u_lane04 (465.264, 307.8)

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 7687864 grid, e83c37e map
     - 4bb2429
     - Source
   * - Drop, ``VDD``, lanes at 0 mW
     - 2.78%, leaf writer SRAM 0
     - 1.19%, 8.32 mV
     - ir check
   * - Drop, ``VSS``, lanes at 0 mW
     - 1.21%
     - 1.11%, 7.74 mV
     - ir check
   * - Drop, ``VDD``, lanes at 9.905 mW
     - 4.32% (estimate)
     - 1.58%, 11.1 mV, north lanes
     - ir check after, solver before
   * - Drop, ``VSS``, lanes at 9.905 mW
     - 2.13% (estimate)
     - 1.76%, 12.3 mV, north lanes
     - ir check after, solver before
   * - Setup WNS at SS, final
     - +39.7 ps
     - +31.6 ps
     - flow report
   * - Hold at FF, final
     - +9.7 ps
     - +8.8 ps
     - flow report
   * - Global-route overflow, first and after repair
     - 23, 22
     - 28, 23
     - flow report
   * - Router violations
     - 0
     - 0
     - flow report

With the lanes at 0 mW the worst node after the change is a clock buffer
just east of the leaf writer's SRAMs, ``clkbuf_leaf_73_clk`` (22.41,
190.35), and the SRAMs read 5.8 mV (``VDD``) and 4.0 mV (``VSS``) at most.

Not settled
-----------

With the lanes' power the worst nodes are the lanes' current inputs in the
north row's middle, and the SRAM column stays below 6 mV. The drop before the
change with the lanes' power was not judged by the check, only estimated by
the solver, because the run with the lanes' power had to wait for the lane's
report.

The global route still overflows its adjusted capacity on 28 edges before
repair and 23 after, against 23 and 22 on the old grid. Every such edge has
free tracks, and detailed routing ends with no violation, but the count is not
0.

The DRC check on the new layout (``--only drc,ir``) was stopped after 100 of
its 624 windows to free the machine for the ir run with the lanes' power, so
whether the new M8 pairs and V8 cuts add a class of error is not shown. The
markers of those windows over the SRAM column fall in V7.M8.AUX.2,
V5.M6.AUX.2, V4.M5.AUX.2 and the other rules that the rest of the die shows. The
hand-off LEF, whose supply pins are the M8 and M9 straps, has not been written
from the new grid.
