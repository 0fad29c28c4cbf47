r17: release 2.1, the whole run
===============================

r17 is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit f08641b with an empty
build folder, with the 59 grid analysis runs beside the sign-off run and ``make grid-em`` after it, followed on
the same build by ``make power-report``, ``make handoff`` (with the tap model), ``make grid-em-map`` and ``make
handoff-check``. It is the run that r15 (``runs/r15_release_2_1.rst``) was meant to be: r15's grid runs stopped
at their last feeding and its hand-off at the tap model, on two make rules that commits 41a35c1 and dfce759
fixed. Commits after d540638 change the grid checks' make rules and tolerances, the tap model's read-back (now
also simulated in ngspice), the pending row's text and records only, and r17's final DEF equals r15's byte for
byte (sha256 ``960ba604ebae...``), as does the trial build from which the contract's figures were first read.

Run r16, the same command from a clean checkout of commit b6a3be4, was stopped: after the sign-off command's
routing check had passed (at 1,305 s), the kernel killed the command for want of memory, when eight grid analysis
runs of candidates a and c had been started beside its own eight (the candidates' figures below). No figure of r16 is
used. r17 ran with nothing beside it, and the candidates' runs waited for its sign-off to end.

The layout is release 2.1's: the clock tree without unloaded cells (``runs/clock_leaves.rst``) and grid candidate
b (Catania-CDU floorplan, Power grid), on release 2.0's netlist, constraints, pins, taps and macro placement.

Sign-off
--------

``make signoff`` took 97 minutes (user time 865 minutes), the sign-off command 50 of them (its DRC check 3,001 s);
the grid runs beside it ended 19 minutes after it, and ``make grid-em`` took 9 minutes. Every project check passed
before the command ran: floorplan (56.0% of the L core), routing (0 router
violations, 0 antennas, 5 gcell edges at the first global route, listed), ports, spares (2.15%, 143.9 um), no
unloaded instance (0 of 74,643), scan shift on all eight chains of 1,278 flops, fill windows inside the outline
(lowest Metal3 32.39%), fill timing (+0.084 ns setup and +0.097 ns hold with the fill tied to ground), the
four-state check, the faulty-macro and lane-count runs and the gate tests (249 s). The command:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 396 s
   PASS  gatesim      24 of 24 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 571 s
   PASS  clocks       10 of 10 items passed, 609 s
   PASS  power        3 of 3 items passed, 661 s
   PASS  rtl          7 of 7 items passed, 964 s
   PASS  ir           2 of 2 items passed, 989 s
   PASS  routing      6 of 6 items passed, 1154 s
   PASS  lvs          12 of 12 items passed, 1249 s
   OPEN  drc          3 of 9 items passed, 3001 s
           fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area
                [%]: 25.00.' at (1200.00, 1200.00) in cdu, (1600.00, 1200.00) in cdu, (1200.00, 1490.00) in cdu ...
           fail rule/M3Fil.h: 6 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x
                800.0 µm2 chip area [%]: 25.00' at (1200.00, 1200.00) in cdu, (1600.00, 800.00) in cdu ...
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The DRC check ran the six density rules of the ``tool:`` rows again, and they fail on the same notch windows as
in every run since r08: 4 windows each on AFil.g2, M1Fil.h, M2Fil.h, M4Fil.h and M5Fil.h and 6 on
M3Fil.h. Every figure of the command's report equals r15's, and ``runs/signoff.csv`` was rewritten with the same
values.

Before and after
----------------

Release 2.0 is run r14 (commit ea5cff1), whose layout equals r13's. Slack in ns, from the sign-off command's
timing of every endpoint (TNS is the sum over endpoints with negative slack).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r14)
     - Release 2.1 (r17)
   * - ``func`` setup, slow / typical / fast
     - +0.246 / +1.674 / +2.117
     - +0.118 / +1.249 / +1.767
   * - ``func`` hold, slow / typical / fast
     - +0.293 / +0.143 / +0.071
     - +0.276 / +0.171 / +0.072
   * - ``shift`` setup, slow / typical / fast
     - +12.215 / +13.105 / +13.628
     - +11.931 / +12.895 / +13.445
   * - ``shift`` hold, slow / typical / fast
     - +0.293 / +0.143 / +0.071
     - +0.276 / +0.171 / +0.072
   * - TNS, both modes, every corner, setup and hold
     - 0
     - 0
   * - clock gates: ``GATE`` setup (``func``, slow) / hold (``func``, fast), 179 gates
     - +1.033 / +0.307
     - +0.855 / +0.378
   * - ``scan_en`` at the gates' ``SCE``: setup (``shift``, slow) / hold (fast)
     - +12.215 / +0.427
     - +11.931 / +0.523
   * - routed flow timing, setup / hold; with the fill tied to ground (``make fill-timing``; the first fill
       before the critical wires are cleared)
     - +0.159 / +0.071; +0.102 / +0.094 (-0.029 / +0.094)
     - +0.115 / +0.087; +0.084 / +0.097 (+0.056 / +0.097)
   * - first global route overflow (gcell edges)
     - 2
     - 5 (listed)
   * - router DRC, antenna violations, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - synthesized cells; placed cells (sign-off count); cell area
     - 54,336; 71,389; 1.234 mm2
     - 54,336; 76,944; 1.302 mm2
   * - buffers, inverters in the final layout
     - 11,403, 15,562
     - 14,622, 17,844
   * - clock cells (tree levels); unloaded instances
     - 2,374 (14), of them 17 unloaded; 18
     - 2,493 (12); 0
   * - wire length, vias
     - 5.700 m, 574,335
     - 5.755 m, 615,600
   * - clock latency and skew (sign-off, slow, with OCV)
     - 2.347, 0.366
     - 1.972, 0.500
   * - port skew, ``func``, slow / typical / fast
     - 0.167 / 0.108 / 0.085
     - 0.178 / 0.104 / 0.078
   * - power, branch-miss window (sign-off)
     - 43.555 mW
     - 44.630 mW
   * - IR drop (sign-off, all taps at one potential), VDD / VSS
     - 4.29 / 4.37 mV (0.36%)
     - 4.20 / 4.27 mV (0.36%)
   * - decap, final layout
     - 6.12%
     - 5.28%
   * - spares, farthest point from a spare flop
     - 2.32%, 143.9 um
     - 2.15%, 143.9 um
   * - fill windows inside the outline, lowest: Activ / Metal1 / Metal2 / Metal3 / Metal4 / Metal5
     - 36.49 / 41.95 / 31.45 / 32.22 / 32.01 / 33.41%
     - 37.05 / 41.94 / 33.18 / 32.39 / 33.21 / 35.40%
   * - coverage, mutants of the default draw
     - 99.59% / 98.74%; 27 of 30, 15 of 20
     - the same

The buffers and inverters come mostly from the repair after the global route, which began from -0.318 ns (release
2.0: +0.098) and took the cell area from 1.226 to 1.302 mm2 (release 2.0: 1.218 to 1.234). The repair after the
clock tree ended at -0.005 ns (release 2.0: +0.084 ns). The clock tree builder made 12 levels on this placement
where it made 14 on release 2.0's, and the SRAM clock step found tree nets up to 0.41 ns from its targets (lanes 5
and 7, ``build/flow/4_cts.log``). The worst setup path runs from lane 7's high dictionary macro into its read data
register: in that path (slow, 5% OCV) the macro's clock arrives 0.32 ns after the register's, where the step aims
at 0.3 ns before it, because the step tapped the macro 0.37 ns from its target.

Clock arrival from ``clk`` (``make handoff-clocks``, per-corner parasitics, no OCV), min / mean / max and spread
in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins
     - Release 2.0 (r14)
     - Release 2.1 (r17)
   * - slow
     - ungated registers (1,018)
     - 2.032 / 2.202 / 2.369, 0.337
     - 1.743 / 1.877 / 2.245, 0.502
   * - slow
     - gated registers (9,350)
     - 2.039 / 2.189 / 2.405, 0.366
     - 1.752 / 1.879 / 2.212, 0.460
   * - slow
     - SRAMs (22)
     - 1.762 / 1.962 / 2.119, 0.357
     - 1.185 / 1.669 / 2.061, 0.876
   * - typical
     - ungated registers (1,018)
     - 1.314 / 1.436 / 1.550, 0.236
     - 1.122 / 1.226 / 1.462, 0.340
   * - typical
     - gated registers (9,350)
     - 1.328 / 1.432 / 1.610, 0.282
     - 1.147 / 1.235 / 1.433, 0.286
   * - typical
     - SRAMs (22)
     - 1.166 / 1.276 / 1.381, 0.215
     - 0.803 / 1.105 / 1.342, 0.539
   * - fast
     - ungated registers (1,018)
     - 0.912 / 1.000 / 1.078, 0.166
     - 0.776 / 0.856 / 1.010, 0.234
   * - fast
     - gated registers (9,350)
     - 0.917 / 0.995 / 1.140, 0.223
     - 0.798 / 0.861 / 0.982, 0.185
   * - fast
     - SRAMs (22)
     - 0.813 / 0.888 / 0.969, 0.156
     - 0.580 / 0.779 / 0.928, 0.348

Power by window (``make power-report``, typical corner), total and clock network in mW:

.. list-table::
   :header-rows: 1

   * - Window
     - Release 2.0 (r14)
     - Release 2.1 (r17)
     - Clock network, 2.0 / 2.1
   * - branch miss
     - 43.628
     - 44.716
     - 13.035 / 13.017
   * - stream
     - 136.759
     - 139.135
     - 22.329 / 22.574
   * - hit loop
     - 54.393
     - 54.717
     - 10.651 / 10.700
   * - quiet
     - 16.776
     - 16.709
     - 8.990 / 8.909

Grid and contract
-----------------

``make grid-em`` took its 59 runs from beside the sign-off run and read ``GRID EM PASS`` and ``GRID CONTRACT
OPEN``. Its report and contract files equal, line for line, those of the trial build of the same layout (commit
0af1e7d) from which the contract's figures were first taken.

.. list-table:: Feedings at the stream window, currents times 1.25 (``build/grid_em/report.txt``)
   :header-rows: 1

   * - Feeding
     - Rail
     - Drop (command)
     - Edges (mA)
     - Largest tap (mA)
     - Worst segment
   * - all
     - ``VDD``
     - 1.126% (13.50 mV)
     - south 88.32 mA; west 27.59 mA
     - 22.78
     - Metal1 grid at (1550.88, 22.68): 0.3024 mA against 0.440 mA, 68.7%
   * - all
     - ``VSS``
     - 1.140% (13.70 mV)
     - south 79.30 mA; west 36.63 mA
     - 23.18
     - Metal1 cell at (1962.59, 19.15): 0.2464 mA against 0.360 mA, 68.4%
   * - south
     - ``VDD``
     - 1.184% (14.20 mV)
     - south 115.93 mA
     - 26.73
     - Metal1 grid at (1550.88, 22.68): 0.3222 mA against 0.440 mA, 73.2%
   * - south
     - ``VSS``
     - 1.230% (14.80 mV)
     - south 115.92 mA
     - 25.37
     - Metal1 cell at (1962.59, 19.15): 0.2666 mA against 0.360 mA, 74.1%
   * - west
     - ``VDD``
     - 5.840% (70.10 mV)
     - west 115.91 mA
     - 26.90
     - Metal1 cell at (764.36, 219.52): 0.9119 mA against 0.360 mA, 253.3%, 5444 over their limit
   * - west
     - ``VSS``
     - 4.795% (57.50 mV)
     - west 115.91 mA
     - 37.64
     - Metal1 cell at (706.84, 502.80): 0.8830 mA against 0.360 mA, 245.3%, 4408 over their limit

Release 2.0 (r14), for comparison: all taps 1.48x (VDD) and 1.37x (VSS) least margin, south alone 1.41x and 1.22x,
west alone 8,908 VDD and 6,374 VSS Metal1 segments over their limit, up to 3.90x, and 5 VDD Metal5 straps up to
1.21x; drop with the west alone 7.35% and 5.58%. Release 2.1's Metal5 straps carry at most 69% of their limit with
the west alone.

Contract (``build/grid_em/contract.txt``). Signs: of the segments that carry over 20 uA in some single-tap run
(168,203 VDD, 169,632 VSS), no pair disagrees and no pair run fits neither sign; 376,593 and 369,460 single-tap
terms that no pair decides are carried as bounds. Reproduction: every segment of the all-taps, south-alone and
west-alone runs at the stream window and of the west-alone run at the branch-miss window lies within its
tolerance (worst 0.43 of it, a Metal5 segment beside the west taps), and the pins within 20 uV; the largest
relative errors that the file reports (up to 1,234% above 10 uA) are on segments whose current in that run is
small beside the largest that they carry in a single-tap run, within the absolute tolerance. Over the 820 corners
of the set, currents times 1.25:

.. code-block:: text

   VDD: 495215 segments, 169558 pins; stream window 139.116 mW, 115.93 mA
       layer      place um                  I mA  limit mA   use %   margin   over  corner (taps 1-10)
       Metal1     (764.36, 219.52)        1.1779     0.360  327.20    0.31x   6644  [0.300 0.300 0.000 0.000 0.000 0.300 0.100 0.000 0.000 0.000]
       Metal4     (250.01, 38.86)         2.9176     5.620   51.91    1.93x      0  [0.300 0.300 0.000 0.000 0.000 0.000 0.300 0.100 0.000 0.000]
       Metal5     (1198.42, 12.73)        1.7750     2.000   88.75    1.13x      0  [0.300 0.300 0.300 0.000 0.000 0.100 0.000 0.000 0.000 0.000]
       TopMetal1  (1548.84, 26.93)       39.6799   150.000   26.45    3.78x      0  [0.000 0.100 0.300 0.300 0.300 0.000 0.000 0.000 0.000 0.000]
       Via1       (1148.84, 22.68)        0.8388     1.600   52.42    1.91x      0  [0.300 0.300 0.300 0.000 0.000 0.100 0.000 0.000 0.000 0.000]
       TopVia1    (648.84, 19.28)         3.9646    15.400   25.74    3.88x      0  [0.000 0.300 0.200 0.000 0.000 0.000 0.000 0.000 0.200 0.300]
       tap nodes: TopMetal1 inside them at most 40.03 mA (limit 150.0 mA)
       largest west share that holds with each tap at most 30%: 0.0%
       drop over the set, from the highest tap: branch-miss window 2.091% (limit 1.6%) at [0.300 0.200 0.000 0.000 0.000 0.300 0.200 0.000 0.000 0.000]; stream window 6.900% for information
   VSS: 502547 segments, 169536 pins; stream window 139.116 mW, 115.93 mA
       layer      place um                  I mA  limit mA   use %   margin   over  corner (taps 1-10)
       Metal1     (300.19, 140.05)        1.2878     0.360  357.72    0.28x   6166  [0.300 0.000 0.000 0.000 0.200 0.300 0.200 0.000 0.000 0.000]
       Metal4     (289.36, 65.97)         3.1808     5.620   56.60    1.77x      0  [0.300 0.000 0.200 0.000 0.000 0.300 0.200 0.000 0.000 0.000]
       Metal5     (1148.42, 24.07)        1.8408     2.000   92.04    1.09x      0  [0.300 0.300 0.300 0.000 0.000 0.100 0.000 0.000 0.000 0.000]
       TopMetal1  (1098.84, 31.11)       41.5324   150.000   27.69    3.61x      0  [0.300 0.300 0.300 0.000 0.000 0.100 0.000 0.000 0.000 0.000]
       Via1       (1098.84, 11.34)        1.0165     1.600   63.53    1.57x      0  [0.300 0.300 0.300 0.000 0.000 0.100 0.000 0.000 0.000 0.000]
       TopVia1    (295.11, 59.78)         1.8919     2.800   67.57    1.48x      0  [0.300 0.000 0.200 0.000 0.000 0.300 0.200 0.000 0.000 0.000]
       tap nodes: TopMetal1 inside them at most 43.23 mA (limit 150.0 mA)
       largest west share that holds with each tap at most 30%: 0.0%
       drop over the set, from the lowest tap: branch-miss window 1.918% (limit 1.6%) at [0.300 0.200 0.000 0.000 0.000 0.300 0.200 0.000 0.000 0.000]; stream window 6.254% for information

Release 2.0 over the same set (run r14's layout, with the check as first committed in c102376, not run again
since 0af1e7d changed how connections into a tap's node are summed): Metal1 4.31x (VDD) and 4.55x (VSS) over,
Metal5 1.34x and 1.20x over, branch-miss drop 2.66% and 2.28%, no west share.

Clock nets: 2,494 judged, none drives nothing; least margin 5.9 times, on
``clknet_0_g_lane_1__u_lane__0041_`` (0.356 pF, 0.068 mA through a single Via1 cut; release 2.0: 7.6 times).

Tap model (``make handoff``, ``build/handoff/work/grid_model.log``): the generator's read-back and the
simulation of the written file in ngspice, against the command's runs:

.. code-block:: text

   PASS  cdu_grid_vdd_stream all: tap currents within 0.000% of the rail current, tap voltages within 0.2 uV
   PASS  cdu_grid_vdd_stream south: tap currents within 0.000% of the rail current, tap voltages within 0.4 uV
   PASS  cdu_grid_vdd_stream west: tap currents within 0.004% of the rail current, tap voltages within 0.7 uV
   PASS  cdu_grid_vdd_branch west: tap currents within 0.010% of the rail current, tap voltages within 2.5 uV
   PASS  cdu_grid_vss_stream all: tap currents within 0.000% of the rail current, tap voltages within 10.3 uV
   PASS  cdu_grid_vss_stream south: tap currents within 0.000% of the rail current, tap voltages within 8.2 uV
   PASS  cdu_grid_vss_stream west: tap currents within 0.028% of the rail current, tap voltages within 29.0 uV
   PASS  cdu_grid_vss_branch west: tap currents within 0.030% of the rail current, tap voltages within 5.4 uV
   TAP MODEL PASS: 8 runs read back, 0 failed
   PASS  cdu_grid_vdd_stream all in ngspice: tap currents within 0.000% of the rail current, tap voltages within 0.2 uV
   PASS  cdu_grid_vdd_stream south in ngspice: tap currents within 0.000% of the rail current, tap voltages within 0.8 uV
   PASS  cdu_grid_vdd_stream west in ngspice: tap currents within 0.004% of the rail current, tap voltages within 0.7 uV
   PASS  cdu_grid_vdd_branch west in ngspice: tap currents within 0.010% of the rail current, tap voltages within 2.5 uV
   PASS  cdu_grid_vss_stream all in ngspice: tap currents within 0.000% of the rail current, tap voltages within 10.3 uV
   PASS  cdu_grid_vss_stream south in ngspice: tap currents within 0.000% of the rail current, tap voltages within 8.2 uV
   PASS  cdu_grid_vss_stream west in ngspice: tap currents within 0.028% of the rail current, tap voltages within 29.0 uV
   PASS  cdu_grid_vss_branch west in ngspice: tap currents within 0.030% of the rail current, tap voltages within 5.4 uV
   TAP MODEL SPICE PASS: 8 runs simulated, 0 failed

``make handoff`` took 74 s. ``make power-report`` took 4 minutes and read r15's figures to the last digit. ``make
grid-em-map`` (24 s) drew ``doc/images/grid_west_vdd_metal1.png``, the VDD Metal1 use with the west taps alone:
3,834 of 72,250 bins over the limit, at most 2.53 times (release 2.0's picture, run r14, reached 3.9 times), now
committed in place of release 2.0's. ``make handoff-check`` (12 minutes) passed: the LEF's 16 checks, the
timing models within 3.0 ps of the block at every port, six constraint sessions read cleanly, the scan DEF, and
release 1.0's LEF (from a checkout of commit 0bf7ef3) equal in header and all 541 pins, with the antenna figures
of 384 pins and the obstructions reported and not held. Its clock report equals r15's (``make handoff-clocks``,
in the before-and-after table above).


What failed or went unchecked
-----------------------------

- Open, listed in ``signoff/pending``: the six density rules on the notch windows (``tool:``; ``make
  check-fill-windows`` passes), 5 gcell edges at the first global route (target 0), and the supply contract
  (``grid_contract``: Metal1 3.27x and 3.58x over the set, branch-miss drop 2.09% and 1.92%, no west share).
- Run r16 was stopped by the kernel for want of memory (see the top); its figures are not used.
- The clock tree's spreads grew against release 2.0 (slow ungated 0.337 to 0.502 ns, SRAM pins 0.357 to 0.876
  ns), although the clock fix alone had shrunk them on release 2.0's placement (``runs/clock_leaves.rst``,
  trial c3): the tree builder made a shallower tree on the new placement, and the SRAM clock step's nearest tree
  nets lay up to 0.41 ns from its targets. Timing passes everywhere; the lost SRAM lead sets the worst setup path.
- Not run on release 2.1: ``make rtl-activity`` and ``make activity-gates`` (run on release 1.1 only) and ``make
  mutant-draws`` (run r12; the RTL has not changed since).
- The tap model was read back against the block's own runs in its generator and in ngspice; it has not been used
  in a chip's IR analysis. A chip split outside the contract can be judged only by running the check again.
- The candidates' contract figures in Catania-CDU floorplan, Power grid come from runs of the same check on their
  own builds at the closing commit's scripts, not from this run.
