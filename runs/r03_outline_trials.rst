r03: outline sized from the trial synthesis
===========================================

The L was sized from the measured cells (53,906 cells, 0.877 mm2, with 0.838 mm2
of macros) to 2,189.76 x 1,878.66 um, which puts utilization at 56.2%. Ten
floorplan trials followed on that outline, each changed from the congestion map
or the timing report of the one before. The trials, with what was seen and what
was changed, are listed in the floorplan document (Catania-CDU floorplan,
section Trials).

The trials that decided the arrangement:

* With both lane groups in the southwest and the stack ending 17 um under the
  notch floor, every wire between the arm and the south half passed a 63 um gap
  (29,581 overflows). The waist was opened below the notch floor.
* Bands and channels that ended at the die edge sent wires across the macros
  (38,345 overflows). Passages of 60 um now open both ends of every band and
  channel.
* Fencing the lanes into their bands pushed the rest of the L to 64 to 69%
  (-6.11 ns). The fence was dropped and the translation entries moved to the arm.
* The 256 line bits crossing the top bank channel from the west gave 1,099 of the
  crossings there. The line pins were moved over the top channel.
* A placed design that met timing missed by 1.53 ns after routing, because the
  aligner had spread over two bank channels. The fill rows under the banks were
  deepened from 110 to 253 um.
* A TopMetal1 strap at x = 1,315 um took the vertical tracks on the west edge of
  the banks. The straps now start 45 um in.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - WNS (ns)
   * - 2
     - 29,581
     - -0.19
   * - 6
     - 2,901
     - -0.02
   * - 9
     - 1,278
     - -0.074
   * - 10
     - 387
     - -0.013
   * - 11 (r04)
     - 136
     - +0.043

Global-route overflow was never brought to zero; the last 136 lie in the west
passage beside the upper high strip.
