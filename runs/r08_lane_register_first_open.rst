r08: lane slot register, port buffers and new fill, first whole run that is open only on the deck
===================================================================================================

r08 is the layout at commit 2209a59, built from a clean ``build/flow`` with eight threads (synthesis to the
final DEF in 2 min 50 s, stream and fill in 4 min 24 s). ``signoff run signoff/cdu.toml --record`` judged it
whole, in both modes, on the routed DEF and the filled GDS, and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 142 s
   PASS  electrical   19 of 19 items passed, 136 s
   PASS  power        3 of 3 items passed, 218 s
   PASS  ir           2 of 2 items passed, 403 s
   PASS  lvs          12 of 12 items passed, 665 s
   OPEN  drc          3 of 9 items passed, 1764 s
           fail rule/M1Fil.h: 4 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any
                800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1200.00) in cdu, (1200.00, 1478.66) ...
   SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Changes since r07
-----------------

* **RTL.** r06 and r07 missed setup by 0.25 and 0.23 ns on the path from the slot locator's chain registers at
  the hub through the lane's slot extraction to the dictionary address pins, up to 1 mm away. Each lane now
  registers its cut slot (35 flops a lane), which takes one of the two spare cycles of the miss budget. A trial
  that held these flops in a region in each lane's band turned the whole decode path round in placement and
  left placed setup at -0.58 ns, so they stay free.
* **Port buffers.** The flow now inserts a buffer at every port after scan stitching.
* **Capacitance.** Sign-off times the slow corner with maximum RC, 12% above the nominal extraction that the
  flow repairs on. Every capacitance repair now keeps a margin of 10%.
* **Setup margin.** Sign-off read the routed paths 0.2 to 0.29 ns slower than the flow's own extraction. The
  routed repair aims 0.3 ns above zero and keeps taking rounds while any gain remains.
* **Strip gaps.** The dictionary macros stand 1.8 um apart, closed to wires on Metal1 to Metal4. Abutted, the
  Metal1 that the macros draw 0.06 um from their side edges broke M1.b (checked with the kit's deck on a test
  layout of two macros).
* **Line buffer column.** The banks are in reverse order, bank 0 at the bottom. With bank 0 on top, the wires
  of the lowest bank climbed the east passage under two supply straps. On the lane-register RTL the global
  router's overflow at the start of routing fell from 1,875 to 204.
* **Fill.** Metal fill takes every free space 0.42 um from metal and other fill, in pieces at most 5 um long and
  at least 1 um wide, in place of fixed boxes on a raster at 0.45 um. The two M2Fil.b markers of r06 came from
  boxes placed by a routine that kept its spacing only inside one free polygon.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (or r06 where marked)
     - r08
   * - Setup, ``func``, slow corner (sign-off)
     - -0.227 ns, 185 endpoints
     - +0.059 ns
   * - Hold, fast corner (sign-off)
     - +0.059 ns (r06)
     - +0.064 ns
   * - Setup and hold, ``shift`` (sign-off)
     - +11.87 and +0.059 ns (r06)
     - +12.20 and +0.064 ns
   * - Ports without a buffer
     - 283
     - 0
   * - Pins over their capacitance limit
     - 2 (312.3 fF)
     - 0
   * - Global-route overflow at the start of routing
     - about 230
     - 204
   * - Router DRC, antenna, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - Metal2 and Metal3 global density (deck)
     - 28.96% and 32.51% (r05)
     - pass (at least 35%)
   * - DRC rules failing on the filled GDS
     - 10, among them M2.j, M3.j, M2Fil.b and the TopMetal1 pin grid (r06)
     - 6, all on windows in the notch
   * - LVS
     - 12 of 12 (r06)
     - 12 of 12, 165,495 instances, 71,018 nets
   * - Power in the branch-miss window, static IR drop
     - 87.0 mW, 0.51% (r06)
     - 91.9 mW, 0.52%
   * - Synthesized cells
     - 53,906
     - 54,191
   * - Starting utilization
     - 56.2%
     - 56.6%
   * - Miss latency (bench)
     - 9 cycles
     - 10 cycles

What is still open
------------------

* The kit's density deck fails AFil.g2 and M1Fil.h to M5Fil.h on 4 to 6 of the 800 um windows each. They are
  the windows that lie mostly or wholly in the notch, where the deck counts the empty notch as part of the
  window. These stay as rows with the reason "tool:" in ``signoff/pending``.
* Global-route overflow is 204, not 0. Most of it lies at the west mouths of the upper line buffer channels,
  where the via stacks of the TopMetal1 strap at x = 1,344 to 1,354 um take about a quarter of the horizontal
  tracks. The detailed router closes it with no violation.
* The setup margin of the routed repair stands in for the difference between the two extractions. It is not a
  model of the slow corner.
* Timing is extracted from the DEF, so it does not see the metal fill, which now comes to 0.42 um from signal
  wires on Metal1 to Metal5.
* The ``rtl`` check proves 10,153 of 10,162 registers. The other 9 (``u_translation.s2_prefix``) rest on
  64 random runs of 20,000 cycles.
* The kit's deck reports NW.b1 markers inside each dictionary macro even when it stands alone. Sign-off reads
  the macros as black boxes, so it neither counts nor clears them.
