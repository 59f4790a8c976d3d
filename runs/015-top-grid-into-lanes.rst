015 The top's grid into the lanes
=================================

Run 014 failed the top's static drop once each lane counted with the
10.46 mW of its own run:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.9511 % (at most 2), 62.7 mV at u_lane15 (727.248, 87.48)
           fail drop/VSS: 8.6284 % (at most 2), 60.4 mV at u_lane13 (552.528, 87.48)

The check takes a hardened block's current in at the middle of each of its
supply pins. A lane's pins are its eight 0.12 um M5 stripes a rail, 10.8 um
apart, so each stripe takes about 1.9 mA in at the lane's mid-height
(y = 87.48 um in the south row, 307.8 um in the north row). The check's
current file showed that current running along the stripes to the top's M6
straps, 6.9 and 14.7 um away in the south row and 2.2 and 19.4 um in the
north row, at 3.9 ohm a micron:

.. code-block:: text

   M5 (721.848, 87.48) -> M5 (721.848, 94.344)   1.169 mA
   M5 (721.848, 72.744) -> M5 (721.848, 87.48)   0.782 mA
   M6 (726.496, 94.344) -> M7 (726.496, 94.344)  1.840 mA

From there the current rose through M7 straps 21.6 um apart to M8 straps up to
31 um away, and along the 0.4 ohm a square M8 and M9 to bumps 50.4 um apart.

Each change was judged by the layout tool's static-drop solver on the grid
stage's database, with the check's layer resistances, feed points and powers
for the lanes and SRAMs (the top's own 8.6 mW of cells left out). On the grid
of run 014 it gave the check's 8.95% and 8.63% exactly. The chosen grid then
went through the whole flow and the whole sign-off (record 016).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Top grid
     - VDD
     - VSS
     - Commit
   * - run 014: M6 0.288 um and M7 0.544 um at 21.6 um, M8 and M9 1.6 um at
       50.4 um
     - 8.95%
     - 8.63%
     - 89c48ff
   * - M8 pairs, and so the bumps, at 36.72 um with a row over each lane
       row's middle
     - 8.17%
     - 7.86%
     -
   * - and two M6 pairs of 0.932 um across each lane row's middle
     - not judged
     - 2.89%
     -
   * - and M7 at 10.8 um
     - not judged
     - 1.66%
     -
   * - and M7 0.8 um, M8 and M9 2.0 um
     - 1.23%
     - 1.15%
     - 0d3abdd
   * - M6 pairs 0.61 um, M7 0.608 um at 10.8 um, M8 and M9 2.0 um
     - 1.27%
     - 1.47%
     - e58edd6
   * - as e58edd6, M7 0.544 um at 5.4 um
     - 1.23%
     - 1.05%
     -
   * - as e58edd6, M7 0.608 um at 7.2 um
     - 1.26%
     - 1.19%
     -

The whole sign-off of record 016 judged the grid of e58edd6 at 1.26% on
``VDD`` and 1.47% on ``VSS``, with the top's own cells counted.

A strap that covers the exact middle of the lanes' pins leaves the solver
without a node for the lanes' terminals there (PSM-0069), so both pairs lie
beside the middle, each rail with one strap 0.35 um and one 1.06 um away.

The 0.932 um M6 and 0.8 um M7 straps of commit 0d3abdd break the rule deck's
maximum width of 0.64 um on M6 and M7 (M6.W.2, M7.W.2), a class that no stock
block breaks. Commit e58edd6 uses 0.61 um on M6, which still gives two rows of
V5 cuts, and 0.608 um on M7, 19 times the minimum width. Denser M7 straps
lower the drop a little more, but take a quarter of the M7 tracks over the
lanes, against an eighth at 10.8 um, and the spine's buses run on M7. The first
layout of 0d3abdd also showed 90 V6 spacing markers where M6 straps of a
separate lane grid met core M7 straps at a lane's edge; the M6 pairs are
therefore core straps, placed from the lanes' positions.

The 36.72 um M8 pitch is a sixth of the 220.32 um between the two rows'
middles, so a row of bumps lies over each lane row's middle. The feed points
follow from the grid settings (``make feeds``), now 165 bumps on ``VDD`` and
176 on ``VSS``.

Not settled
-----------

The feed model puts one bump for each rail at every crossing of its M9 and M8
straps, so the ``VDD`` and ``VSS`` pads of one site stand 3 um apart, which
16 um pads cannot. With the rails' bumps interleaved instead (each rail at
every second site, in a checkerboard), the same solver gives on the grid of
e58edd6:

.. list-table::
   :header-rows: 1

   * - Interleaved bumps
     - VDD
     - VSS
     - Worst node
   * - VDD at even sites
     - 1.62%
     - 2.53%
     - VSS at the north leaf writer SRAM (17.7 mV); lanes 13.2 mV
   * - VDD at odd sites
     - 2.75%
     - 1.84%
     - VDD at both leaf writer SRAMs (19.2 mV); lanes 12.9 mV

The lanes stay within 2.0% either way, but the leaf writer's SRAMs at the
west edge do not, so a bump map for the chip must keep both rails' pads close
to the SRAM column as well as over the lane rows' middles.
