r06: scan output fix and spare cells
====================================

The layout was rebuilt with the scan output fix of r05 and with spare cells
(1,512 gates and 143 scan flops, 2.36% of instances, every core point within
144 um of a spare flop). Sign-off was run on the routed DEF without the decks
(``signoff run signoff/cdu.toml --only ...``, all but drc, lvs, coverage and
mutants, which CI runs).

.. list-table::
   :header-rows: 1

   * - Check
     - r05
     - r06
   * - gatesim, final netlist
     - 11 of 22 runs fail
     - all pass
   * - equiv and rtl registers
     - 812 differ
     - all proved (9 points of ``s2_prefix`` rest on 20,000 random cycles)
   * - setup, ``func``, slow corner
     - -0.198 ns, 349 endpoints
     - -0.252 ns, 96 endpoints, TNS -5.90 ns
   * - hold, fast corner
     -
     - +0.059 ns
   * - power, branch-miss window
     - not run
     - 87.0 mW
   * - static IR drop
     - not run
     - 0.51% (6.1 mV), limit 1.6%
   * - clock buffers over fanout 8
     - 4
     - 6
   * - ports without a buffer
     - 353
     - 287
   * - pins over 300 fF
     - 0
     - 2 (304.5 fF)

The flow's own extraction still reads +0.031 ns, so the sign-off extraction is
about 0.28 ns more pessimistic on the worst path: the slot locator's chain
registers at the hub drive the lane's dictionary address and enable pins (for
example ``group_high_chain[27]`` to ``g_lane[5].u_lane.u_dict_low.u_ram/A_MEN``)
across about 1 mm. A wire register in the lane, one of the two spare cycles of
the miss budget, would remove this path, at a miss latency of 10 cycles.

The decks were then run on this layout's filled GDS (``--only decks``). LVS
passed, 12 of 12 items. DRC gave the same density markers as r05 (Metal2 and
Metal3 global density, the windows that cross the notch), the 32 off-grid
TopMetal1 pin shapes, which r07 fixes in the flow, and one new rule: two Metal2
fill boxes 0.42 um apart at (1079.90, 105.10) um (M2Fil.b), not yet diagnosed.
