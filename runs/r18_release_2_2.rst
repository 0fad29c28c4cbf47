Run r18: release 2.2
====================

Release 2.2 keeps release 2.1's function, RTL, bench, ports, pins, outline, taps, macros and grid, and changes the
clock stage and the supply contract. Run r17's layout held every locked limit but came out worse than release
2.0's on most physical figures, and the cause was one step of the clock flow: the SRAM clock step moved each
macro's clock pins to the ancestor tree net whose arrival lay nearest its target. On release 2.1's 12-level tree
the nearest net lay up to 0.41 ns off, lane 7's high dictionary took its clock 0.32 ns after its captures, and
the repair after the global route started from -0.318 ns and added most of 3,219 buffers and 2,282 inverters.

Cause and fix
-------------

Measured as the setup check sees it (the captures' early clock with the common-path credit, less the macro's
late clock, slow corner with the derates), release 2.1's clock-stage database had 19 of 22 macros more than
0.1 ns off their lead and lane 7's high dictionary 0.59 ns off (``make check-sram-leads`` on r17's
``4_cts.odb``, which now fails). The step also hung the macros' pins and wires on tree nets, which slowed every
register below those nets: a leaf shared by three macros of lanes 3 and 6 put lane 3's registers 0.45 ns behind
the tree's mean.

The clock stage now takes the SRAM clock pins off the clock net while the tree builder runs and hangs each
macro afterwards from the latest ungated net above its captures that is early enough, through a short chain (a
buffer beside the tap's driver, delay cells and a last buffer beside the macro) chosen by bisection on the
measured lead (Catania-CDU floorplan, Clock tree). On the same placement the tree then balanced the registers
alone, and the hand-off spreads at the slow corner fell to 0.358 ns (ungated) and 0.336 ns (gated). Most of the
rest came from routing: the registers at the northwest corner led those beside the line aligner in the
southeast, where the clock wires detour round the line buffer column. The tree builder's skew target went from
0.15 to 0.1 ns, which gives 13 levels, and the routed spreads to 0.319 and 0.310 ns. Wire limits, another buffer
list, small sink clusters and clock wire rules on every level were tried and left out (floorplan, Clock tree).

A first run r18 from commit 66c9cb7 was stopped after the sign-off command's routing check: its electrical
check failed in every mode and corner on four leaf clock buffers that drove 9 and 10 loads, because the chains'
first taps took no account of the fanout limit. Each chain now starts on the lowest net with room, and the clock
stage's check of clock cells fails on any cell over 8 loads (seen failing on that run's clock-stage database).

Run
---

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 1f265e3 with an empty build
folder (89 minutes with the grid checks), then ``make power-report``, ``make handoff``, ``make grid-em-map``,
``make handoff-check`` and ``make sram-leads`` on the same build. The layout stages equal the trial build of the
same commit cell for cell (routed WNS, area, overflow and decap alike). The command:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 304 s          (first run, 66c9cb7)
           fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_leaf_32_clk/X 10 (at most 8), ...

   PASS  electrical   19 of 19 items passed                 (1f265e3)
   PASS  slack        30 of 30 items passed, 385 s
   PASS  clocks       10 of 10 items passed, 656 s
   PASS  power        3 of 3 items passed, 654 s
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed, 1267 s
   OPEN  drc          3 of 9 items passed, 3191 s
   SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The DRC check ran the six density rules of the ``tool:`` rows again, and they fail on the same notch windows as
in every run since r08. ``make signoff`` then ended with status 2, because ``make grid-em`` failed (below).

Before and after
----------------

Slack in ns, from the sign-off command's timing of every endpoint.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r14)
     - Release 2.1 (r17)
     - Release 2.2 (r18)
   * - ``func`` setup, slow / typical / fast
     - +0.246 / +1.674 / +2.117
     - +0.118 / +1.249 / +1.767
     - +0.365 / +1.737 / +2.146
   * - ``func`` hold, slow / typical / fast
     - +0.293 / +0.143 / +0.071
     - +0.276 / +0.171 / +0.072
     - +0.280 / +0.172 / +0.082
   * - ``shift`` setup, slow / typical / fast
     - +12.215 / +13.105 / +13.628
     - +11.931 / +12.895 / +13.445
     - +12.174 / +13.139 / +13.686
   * - ``shift`` hold, slow / typical / fast
     - +0.293 / +0.143 / +0.071
     - +0.276 / +0.171 / +0.072
     - +0.280 / +0.172 / +0.082
   * - TNS, both modes, every corner, setup and hold
     - 0
     - 0
     - 0
   * - worst setup endpoint (``func``, slow)
     - 
     - lane 7's high dictionary read, +0.118
     - ``u_line_aligner.window_data[214]`` from ``skip[2]``, +0.365; the worst SRAM read +0.374 (entry 0)
   * - clock gates: ``GATE`` setup (``func``, slow) / hold (``func``, fast), 179 gates
     - +1.033 / +0.307
     - +0.855 / +0.378
     - +0.741 / +0.312
   * - ``scan_en`` at the gates' ``SCE``: setup (``shift``, slow) / hold (fast)
     - +12.215 / +0.427
     - +11.931 / +0.523
     - +12.174 / +0.400
   * - routed flow timing, setup / hold; with the fill tied to ground (``make fill-timing``; the first fill
       before the critical wires are cleared)
     - +0.159 / +0.071; +0.102 / +0.094 (-0.029 / +0.094)
     - +0.115 / +0.087; +0.084 / +0.097 (+0.056 / +0.097)
     - +0.188 / +0.055; +0.117 / +0.086 (+0.045 / +0.086)
   * - repair after the clock tree ends at (flow, setup)
     - +0.084
     - -0.005
     - +0.176
   * - first global route overflow (gcell edges)
     - 2
     - 5 (listed)
     - 7 (listed)
   * - router DRC, antenna violations, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - synthesized cells; placed cells (sign-off count); cell area
     - 54,336; 71,389; 1.234 mm2
     - 54,336; 76,944; 1.302 mm2
     - 54,336; 71,257; 1.2446 mm2
   * - buffers, inverters in the final layout
     - 11,403, 15,562
     - 14,622, 17,844
     - 12,274, 15,522
   * - clock cells (tree levels); unloaded instances
     - 2,374 (14), of them 17 unloaded; 18
     - 2,493 (12); 0
     - 2,630 (13): 2,407 tree buffers, 179 gates, 44 chain cells; 0
   * - wire length, vias
     - 5.700 m, 574,335
     - 5.755 m, 615,600
     - 5.675 m, 571,210
   * - clock latency and skew (sign-off, slow, with OCV)
     - 2.347, 0.366
     - 1.972, 0.500
     - 2.257, 0.361
   * - port skew (sign-off figure)
     - 
     - 0.369
     - 0.221
   * - power, branch-miss window (sign-off)
     - 43.555 mW
     - 44.630 mW
     - 44.726 mW
   * - IR drop (sign-off, all taps at one potential), VDD / VSS
     - 4.29 / 4.37 mV (0.36%)
     - 4.20 / 4.27 mV (0.36%)
     - 4.45 / 4.56 mV (0.38%)
   * - decap, final layout
     - 6.12%
     - 5.28%
     - 6.19%
   * - spares, farthest point from a spare flop
     - 2.32%, 143.9 um
     - 2.15%, 143.9 um
     - 2.32%, 143.9 um
   * - fill windows inside the outline, lowest: Activ / Metal1 / Metal2 / Metal3 / Metal4 / Metal5
     - 36.49 / 41.95 / 31.45 / 32.22 / 32.01 / 33.41%
     - 37.05 / 41.94 / 33.18 / 32.39 / 33.21 / 35.40%
     - 37.01 / 42.25 / 33.83 / 32.32 / 33.74 / 36.74%
   * - coverage, mutants of the default draw
     - 99.59% / 98.74%; 27 of 30, 15 of 20
     - the same
     - the same

Clock arrival from ``clk`` (``make handoff-clocks``, per-corner parasitics, no OCV), min / mean / max and spread
in ns, against releases 2.1 and 2.0 (spread):

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins
     - Release 2.2 (r18)
     - Release 2.1 (r17)
     - Release 2.0 (r14)
   * - slow
     - ungated registers (1,018)
     - 1.929 / 2.072 / 2.224, 0.295
     - 0.502
     - 0.337
   * - slow
     - gated registers (9,350)
     - 1.968 / 2.074 / 2.292, 0.323
     - 0.460
     - 0.366
   * - slow
     - SRAMs (22)
     - 1.656 / 1.731 / 1.837, 0.181
     - 0.876
     - 0.357
   * - typical
     - ungated
     - 1.250 / 1.343 / 1.451, 0.201
     - 0.340
     - 0.236
   * - typical
     - gated
     - 1.278 / 1.347 / 1.520, 0.243
     - 0.286
     - 0.282
   * - typical
     - SRAMs
     - 1.069 / 1.117 / 1.205, 0.137
     - 0.539
     - 0.215
   * - fast
     - ungated
     - 0.871 / 0.933 / 1.016, 0.145
     - 0.234
     - 0.166
   * - fast
     - gated
     - 0.887 / 0.932 / 1.071, 0.185
     - 0.185
     - 0.223
   * - fast
     - SRAMs
     - 0.731 / 0.775 / 0.849, 0.118
     - 0.348
     - 0.156

Power by window (``make power-report``, typical corner), total and clock network in mW:

.. list-table::
   :header-rows: 1

   * - Window
     - Release 2.0 (r14)
     - Release 2.1 (r17)
     - Release 2.2 (r18)
   * - branch miss
     - 43.628, 13.04
     - 44.716, 13.02
     - 44.804, 14.17
   * - stream
     - 136.759, 22.33
     - 139.135, 22.57
     - 138.442, 24.43
   * - hit loop
     - 54.393, 10.65
     - 54.717, 10.70
     - 55.336, 11.65
   * - quiet
     - 16.776, 8.99
     - 16.709, 8.91
     - 17.430, 9.62

The layout returns to release 2.0's timing and better: the repair after the clock tree ends at +0.176 ns, the
SRAM read paths are no longer the worst, and the placed cell count and decap are back at release 2.0's. The
clock network is the cost. The tree builder at 0.1 ns builds 2,407 buffers (release 2.0's tree had 2,195), and
the SRAM chains add 44 cells. Both show in every window: 1.1 mW more clock network than release 2.0 in the
branch-miss window, 2.1 mW in the stream window.

Area and power, three attempts each
-----------------------------------

Release 2.2's targets for area (at most 1.240 mm2) and branch-miss power (at most 43.8 mW) are missed. Every
attempt below is the same placement through the final stage, with the sign-off command's power check where it
was run:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cell area (mm2)
     - Power (mW)
     - Ungated spread (ns)
     - Seen
   * - chains of ``sg13g2_buf_8``, skew target 0.1 ns (first r18)
     - 1.2364
     - 44.582
     - 0.319
     - four leaf buffers over the fanout limit
   * - chains of ``sg13g2_buf_4``, 0.1 ns
     - 1.2367
     - 44.533
     - 0.329
     - leads up to 0.076 ns off, and the same fanout fault
   * - chains of ``sg13g2_buf_4``, 0.15 ns
     - 1.2470
     - 44.010
     - 0.350
     - the spread missed, the same fanout fault
   * - chains within the fanout limit, 0.1 ns (r18)
     - 1.2446
     - 44.726
     - 0.295
     - kept

The power follows the clock network: the chains draw 0.705 mW (their cells and the wires to the macros, which
the tree nets carried before), and the tree buffers 12.78 mW against release 2.0's 12.35 mW. The smaller chain
cells saved 0.05 mW, and the looser skew target 0.57 mW at the cost of the ungated spread. The area moves by
0.01 mm2 between layouts that differ in a handful of clock cells, through the repairs after the global route
and after routing, which spend area on period (``tools/README.rst``, Hooks). Both stay open with r18's figures.
The first global route overflowed 2 to 44 gcell edges over the clock trials and 7 in r18.

Grid and contract
-----------------

``make grid-em`` on r18 (59 analysis runs beside the sign-off run):

.. code-block:: text

   GRID EM PASS
   VDD stream: largest spread held: 5.918 mV (7.398 mV at 1.25 times), set by Metal1 (1550.88, 22.68) with T4 high
   VDD branch: largest spread held: 10.262 mV (12.828 mV at 1.25 times), set by Metal1 (88.56, 1746.02) with T6 T10 high
     drop: every tap at one potential 4.445 mV, 0.370% (0.463% at 1.25 times); from the worst tap over the corners at most 4.418 mV
   VSS stream: largest spread held: 5.076 mV (6.345 mV at 1.25 times), set by Metal1 (1498.93, 11.09) with T2 T3 T5 T6 T8 T10 high
   VSS branch: largest spread held: 10.343 mV (12.928 mV at 1.25 times), set by Metal1 (396.75, 177.41)
     drop: every tap at one potential 4.560 mV, 0.380% (0.475% at 1.25 times); from the worst tap over the corners at most 4.525 mV
   FAIL  VDD: the drop with every tap at one potential, 0.4630% at 1.25 times the branch-miss power, is over the block's share of 0.45%
   FAIL  VSS: the drop with every tap at one potential, 0.4750% at 1.25 times the branch-miss power, is over the block's share of 0.45%
   GRID CONTRACT FAIL

With all 20 taps at one potential the grid holds every limit at 1.25 times the stream window (least margin 1.34
times, a cell's ``VSS`` pin at the south edge beside tap T4; 1.47 times on ``VDD``). On r18's layout the grid
holds the 5.0 mV spread on both rails and at both windows, so the ``grid_contract`` row, which r17's layout
needed (4.49 mV on ``VSS``), no longer applies and was taken out of ``signoff/pending`` after the run; the
contract check run again on r18's build without it gives the same figures and fails on the drop alone. The
worst tap's drop never exceeds the one-potential drop at any corner (4.525 against 4.560 mV on ``VSS``).

The block's own drop misses its share. The split was fixed at 0.45% from run r17's 0.445% before r18 was judged,
and r18's drop is 0.38% at the window's power, 0.475% at 1.25 times. The worst ``VSS`` cell lies at (1,799,
752), where the tree buffer ``clkbuf_leaf_21_clk`` stands with the first buffers of the line banks' two chains
(``sram_clock_delay_18_0`` and ``_19_0``) beside it: the chains' first buffers stand beside their tap's driver by
design, which gathers three clock drivers of full activity in a few rows. The sign-off's IR limit of 1.6% holds
with a wide margin; the chip's share is 1.55% only while the block keeps 0.45%, and with r18's figure it would be
1.525%. Placing the chains' first buffers a few rows from the driver is the next step, and it was not tried here.

Tap currents over the set at 1.25 times (mA), for the chip's TopVia2 arrays: ``VDD`` stream from -17.03 (T7) to
38.53 (T4), branch-miss from -21.03 (T8) to 28.25 (T9); ``VSS`` stream from -24.47 (T6) to 39.02 (T6),
branch-miss from -29.91 (T6) to 33.58 (T6). A 5 x 5 TopVia2 array takes 250 mA.

Tap model (``make handoff``): read back by its generator and simulated in ngspice, 8 runs, tap currents within
0.031% of the rail current and tap potentials within 28.9 uV.

SRAM leads
----------

``make sram-leads`` measures each macro's lead as the setup check sees it, with the kit's cell library (the
flow's), after the clock stage (placement parasitics), after the global route (routed again from the database
kept before the repair) and on the routed database (extracted, per corner). The target is defined at the slow
corner; the leads at the typical and fast corners are given in ``build/flow/sram_leads`` for information. Slow
corner, ns (lead error against the target, and the read and input setup slacks on the routed database; the
input hold slack at the fast corner):

.. list-table::
   :header-rows: 1

   * - Macro
     - Target
     - After the clock stage
     - After the global route
     - Routed
     - Read setup, routed
     - Input setup, routed
     - Input hold, routed, fast
   * - ``g_lane[0].u_lane.u_dict_high``
     - 0.300
     - -0.027
     - -0.023
     - -0.019
     - 0.672
     - 1.243
     - 0.079
   * - ``g_lane[0].u_lane.u_dict_low``
     - 0.300
     - -0.007
     - +0.008
     - +0.005
     - 0.680
     - 1.216
     - 0.088
   * - ``g_lane[1].u_lane.u_dict_high``
     - 0.300
     - -0.032
     - -0.037
     - -0.026
     - 0.699
     - 1.166
     - 0.085
   * - ``g_lane[1].u_lane.u_dict_low``
     - 0.300
     - +0.010
     - +0.043
     - +0.033
     - 0.697
     - 1.119
     - 0.113
   * - ``g_lane[2].u_lane.u_dict_high``
     - 0.300
     - +0.044
     - +0.063
     - +0.075
     - 0.811
     - 1.906
     - 0.104
   * - ``g_lane[2].u_lane.u_dict_low``
     - 0.300
     - +0.003
     - +0.015
     - +0.018
     - 0.730
     - 1.839
     - 0.095
   * - ``g_lane[3].u_lane.u_dict_high``
     - 0.300
     - +0.042
     - +0.060
     - +0.068
     - 0.789
     - 1.442
     - 0.168
   * - ``g_lane[3].u_lane.u_dict_low``
     - 0.300
     - -0.025
     - -0.007
     - +0.001
     - 0.708
     - 1.532
     - 0.093
   * - ``g_lane[4].u_lane.u_dict_high``
     - 0.300
     - +0.025
     - +0.057
     - +0.058
     - 0.733
     - 1.607
     - 0.076
   * - ``g_lane[4].u_lane.u_dict_low``
     - 0.300
     - -0.026
     - -0.024
     - -0.035
     - 0.651
     - 0.887
     - 0.077
   * - ``g_lane[5].u_lane.u_dict_high``
     - 0.300
     - -0.022
     - +0.000
     - -0.040
     - 0.677
     - 1.826
     - 0.083
   * - ``g_lane[5].u_lane.u_dict_low``
     - 0.300
     - +0.006
     - +0.036
     - -0.018
     - 0.707
     - 1.209
     - 0.080
   * - ``g_lane[6].u_lane.u_dict_high``
     - 0.300
     - +0.017
     - +0.029
     - +0.025
     - 0.761
     - 2.843
     - 0.106
   * - ``g_lane[6].u_lane.u_dict_low``
     - 0.300
     - +0.013
     - +0.020
     - +0.017
     - 0.729
     - 1.454
     - 0.092
   * - ``g_lane[7].u_lane.u_dict_high``
     - 0.300
     - -0.003
     - +0.010
     - +0.025
     - 0.532
     - 3.110
     - 0.088
   * - ``g_lane[7].u_lane.u_dict_low``
     - 0.300
     - -0.005
     - +0.006
     - +0.025
     - 0.701
     - 2.167
     - 0.084
   * - ``u_line_assembler.g_bank[0].u_line_ram``
     - 0.300
     - -0.022
     - -0.038
     - -0.064
     - 0.449
     - 0.713
     - 0.097
   * - ``u_line_assembler.g_bank[1].u_line_ram``
     - 0.300
     - -0.009
     - -0.023
     - -0.027
     - 0.503
     - 0.660
     - 0.169
   * - ``u_line_assembler.g_bank[2].u_line_ram``
     - 0.300
     - +0.047
     - +0.069
     - +0.062
     - 0.567
     - 0.870
     - 0.140
   * - ``u_line_assembler.g_bank[3].u_line_ram``
     - 0.300
     - +0.031
     - +0.160
     - +0.097
     - 0.569
     - 0.564
     - 0.236
   * - ``u_translation.g_entry[0].u_entry_ram``
     - 0.150
     - -0.030
     - -0.038
     - -0.035
     - 0.347
     - 0.531
     - 0.055
   * - ``u_translation.g_entry[1].u_entry_ram``
     - 0.150
     - +0.002
     - -0.007
     - -0.012
     - 0.387
     - 0.296
     - 0.178

Every macro lands within 0.047 ns after the clock stage. The global route moves the leads by up to 0.16 ns
(bank 3 of the line buffer, +0.160; release 2.1 lost 0.31 ns between the same two points), and the routed leads
lie within 0.097 ns. The least routed read slack is +0.347 ns and the least input setup slack +0.296 ns, both
at the slow corner in the flow's timing; the least input hold slack is +0.055 ns at the fast corner (sign-off:
+0.082 ns, at lane 1's high dictionary address).

What failed or went unchecked
-----------------------------

- ``make grid-em`` fails on the block's drop share (0.463% and 0.475% against 0.45% at 1.25 times), so ``make
  signoff`` ended with status 2 after the sign-off command. The miss can not be listed. The worst cell stands at
  the gathered clock drivers named above; moving the chains' first buffers was not tried.
- The spread of the supply contract holds on r18's layout by 0.08 mV on ``VSS``, where r17's layout of the same
  grid missed it (4.49 mV). The ``grid_contract`` row was taken out of ``signoff/pending`` after the run, and the
  contract check was run again on r18's build without it: the same figures, failing on the drop alone.
- ``make grid-em-chip`` could not run on r18's build, because the contract check keeps the superposition that it
  reads only when the check passes. Its example file was judged on r17's build.
- Grid attempts g1 and g2 (stacks beside the south taps) were turned down on their routes and never judged by
  the contract check (Catania-CDU floorplan, Power grid).
- Release 2.2's targets for cell area (1.2446 against 1.240 mm2) and branch-miss power (44.73 against 43.8 mW)
  are missed after three attempts each (above). The first global route overflows 7 gcell edges (target 0).
- The six density rules of the ``tool:`` rows fail on the notch windows as before; ``make check-fill-windows``
  passes (lowest Metal3 32.32%).
- The register spreads meet their targets with little margin (0.295 against 0.337 ns, 0.323 against 0.366 ns,
  skew 0.361 against 0.366 ns), and they moved by up to 0.04 ns between trial layouts that differed in a handful
  of clock cells.
- The SRAM lead tables by corner use the kit's cell library (revision 0.1.4), while sign-off reads revision
  0.1.3; the lead at the typical and fast corners has no target.
- Not run again in release 2.2: mutant draws 2 and 4 (RTL unchanged since run r12), whose survivors keep their
  hand-applied answers.
