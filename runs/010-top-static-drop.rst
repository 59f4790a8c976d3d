010 Static drop at the top's SRAMs
==================================

Run 008 failed the top's static drop: 35.2 mV (5.03%) on VDD and 33.4 mV
(4.77%) on VSS against 2.0%, worst at the two leaf writer SRAMs beside the
spine, 25 mV at the two pool SRAMs, and 15.4 mV at the cells just east of the
SRAM column.

The check's current file shows the path. Each SRAM is fed only through its
own M4 straps. Over the leaf writer bank of 16.72 x 42 um the grid had three
M5 stripes of 0.12 um (5.4 um pitch), two M6 straps and one M7 strap of the
core grid (21.6 um pitch), joined by six V5 and two V6 arrays. Up to 2.9 mA
ran through a single V6 array and down a single M7 strap, and about 1 mA along
each thin M5 stripe:

.. code-block:: text

   2.918 mA M6 (13.696,159.144) -> M7 (13.696,159.144)
   2.269 mA M7 (13.696,159.144) -> M7 (13.696,167.78)
   2.360 mA M5 (14.152,159.144) -> M6 (14.152,159.144)
   0.978 mA M5 (14.152,158.4) -> M5 (14.152,159.144)

The memory grid was changed in two steps, each judged by the ir check alone
(``signoff run --only ir``) on a layout built from synthesis to GDS with the
change. Both layouts routed with no violation.

.. list-table::
   :header-rows: 1

   * - Memory grid
     - Worst drop, VDD
     - Worst cell, VDD
     - Flow's final setup, hold (FF)
   * - M5 0.12 um at 5.4 um (run 008)
     - 35.2 mV, 5.03%
     - 15.4 mV
     - +49.5 ps, +10.1 ps
   * - M5 0.312 um at 2.7 um, M6 at 5.4 um
     - 16.6 mV, 2.37%
     - 9.7 mV
     - +33.3 ps, +9.2 ps
   * - as above, and M7 0.544 um at 5.4 um
     - 9.4 mV, 1.34%
     - 8.3 mV (in the spine at x = 320 um)
     - +22.7 ps, +8.7 ps

After the first step the largest currents ran along the M8 strap from the bump
to the single M7 strap over the SRAMs (5.9 mA), so the second step added M7
stripes over the memories. With both, the SRAMs are no longer the worst nodes
by much, and the worst cells lie in the spine.

The check on the second layout:

.. code-block:: text

   OPEN  ir           1 of 2 items passed
     fail drop/VSS: 2.1797 % (at most 2), 15.3 mV at clkbuf_leaf_53_clk (38.016, 313.2)

VDD now passes. VSS still misses, by 1.3 mV, at a clock leaf buffer at the
west end of a row just east of the north pool SRAM. Every cell over 10 mV
lies in that one 25 um tile. The rows there start at x = 37.422 um, two
microns of halo east of the SRAM's edge at 35.41 um, and the core grid's VSS
stripe on M5 lies at 37.200 to 37.320 um, just west of the rails' ends, so
the rails get no via there. The nearest VSS via is on the next stripe at
48.0 um, 10.6 um along the rails. The VDD stripe, at 37.392 to 37.512 um,
does overlap its rails.

A halo of 1.6 um, which starts the rows west of that stripe, was tried
first. Its placement failed the flow's placement check (19,200 cells outside
rows), so it was not taken further, and its drop was not measured. The core
M5 stripes were then started 0.324 um further east (offset 3.024 um), which
puts the VSS stripe at 37.524 to 37.644 um, over the rails' ends. On that
layout, built by ``make top-flow`` at 8 threads with the flow now committed,
the check passed on both rails:

.. code-block:: text

   drop/VDD pass 1.3447 % (at most 2), 9.41 mV at u_leaf_writer.u_bank1.u_macro (10.52, 174.528)
   drop/VSS pass 1.336 % (at most 2), 9.35 mV at clkbuf_2_0_0_clk (303.588, 189.54)

Its flow reports gave setup +33.2 ps at SS and hold +9.1 ps at FF after
detailed routing, with no router violation.

The first two trial layouts were built at 8 and 12 threads. The last one was
built by ``make`` at its 8 threads from the committed flow. The top's whole
sign-off on it has not run, and the static drop stays in ``signoff/pending``
until it does (that row must go before the run, since the check now
passes). The wider memory grid
took global-route headroom: after repair the top's global route overflowed on
30 edges against 25, and its setup there read -13.8 ps against +8.3 ps before
detailed routing recovered it.
