r04: first detailed route
=========================

Trial 11 of the floorplan was taken through the clock tree, decap, global and
detailed routing, the routed repair and the final database (commit 3fbc464,
eight threads, about five minutes from synthesis to the final DEF).

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
   * - Placement
     - 63,625
     - +0.043
     - 0
     - ideal clock
     - 136
     -
   * - Clock tree
     - 66,634
     - +0.021
     - 0
     - +0.100
     - 238
     -
   * - Route, extracted
     - 170,361 with fill and decap
     - +0.048
     - 0
     - +0.101
     - 249 at the start
     - 0

The router closed the design with no violation and no antenna violation, despite
the global router's 249 overflows. Closure depends on the routed repair step:
before it the routed design missed setup by 1.66 ns. Four pins stay at or over
their slew or capacitance limits after that repair. Decap covers 5.45% of the
rows.

Clock skew is 141 ps. After routing, 21 of the 22 SRAM clock pins arrive 0.18 to
0.48 ns ahead of their capture registers, and one only 0.02 ns ahead.

Not checked in this run: the sign-off command's timing on its own extraction,
IR drop on the workload's activity (the flow's own estimate at a toggle rate of
0.2 is 2.6% on VDD and 3.0% on VSS, above the 1.6% limit), spare cells (not yet
placed), DRC and LVS on the GDS.
