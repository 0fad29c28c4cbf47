r02: line-buffer stack moved east
=================================

With the line-buffer stack 200 um east of the inner corner the global-route
overflow fell from 19,222 to 3,383. The remaining hot spot is on the west edge
(x 0 to 29 um, y 864 to 893 um), beside the west end of the southern high
dictionary strip, at 160% of capacity. Worst setup slack is -0.009 ns, again an
SRAM read capture (``g_lane[1].u_dict_high``), and +0.040 ns after global
routing. Hold before the clock tree is -0.53 ns, from the hub line register into
the line banks' data pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Overflow
     - WNS (ns)
   * - r01
     - 50,420
     - 19,222
     - -0.151
   * - r02
     - 52,668
     - 3,383
     - -0.009

The RTL changed between the two runs, so the timing difference is not due to the
move alone. Utilization stayed at 35% of the plan's outline, so the outline must
be sized again from the measured cell area (r03).
