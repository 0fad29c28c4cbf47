r14: grid current density at the stream window
==============================================

r14 is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ea5cff1 with an empty
build folder, which now ends with ``make grid-em``, followed on the same build by ``make power-report``, ``make
handoff``, ``make handoff-check`` and ``make grid-em-map``. The layout is release 2.0's: the final DEF equals r13's
byte for byte (sha256 ``f1b0c3d2bdc8bc88...``), and so do every sign-off figure and the fill windows.

A first run of the same command at commit fad8428 gave the same sign-off and grid figures, except that its check
gave the connections of 690 ``VDD`` and 702 ``VSS`` rail-stack TopVia1 arrays to the strap arrays beside them
(TopVia1 at 13.23% and 13.01% of its limit with all taps, instead of 13.08% and 10.59%). Commit ea5cff1 takes
the array that holds a connection's lower end, and r14 is the run at that commit.

Sign-off
--------

``make signoff`` took 67 minutes. The three analysis runs, side by side, and the check took the last 10.
Every project check passed before the command ran: floorplan (56.0% of the L core), routing, spares, scan shift
on all eight chains of 1,278 flops, fill windows inside the outline (lowest Metal2 at 31.45%), fill timing
(+0.102 ns setup and +0.094 ns hold with the fill tied to ground), the four-state check, the faulty-macro and
lane-count runs, and the gate tests (74 passed, four of the survivors caught by their named unit tests). The
command, as in r13:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 204 s
   PASS  gatesim      24 of 24 items passed, 236 s
   PASS  mutants      2 of 2 items passed, 252 s
   PASS  power        3 of 3 items passed, 385 s
   PASS  ir           2 of 2 items passed, 586 s
   PASS  rtl          7 of 7 items passed, 668 s
   PASS  routing      6 of 6 items passed, 852 s
   PASS  lvs          12 of 12 items passed, 954 s
   OPEN  drc          3 of 9 items passed, 2473 s
           fail rule/M3Fil.h: 6 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2
                chip area [%]: 25.00' at (1200.00, 1200.00) in cdu, (1600.00, 800.00) in cdu, (1600.00, 1200.00) in cdu ...
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The six ``tool:`` density rows were run again and fail on the same notch windows. Setup +0.246 ns, hold
+0.071 ns, power 43.555 mW in the branch-miss window and IR drop 0.36% are r13's figures to the last digit, and
``runs/signoff.csv`` was rewritten with the same values. The analysis runs ended:

.. code-block:: text

   SIGNOFF PARTIAL cdu_stream_all (not signed off): 2 passed; not run: lock, design, ...
   SIGNOFF PARTIAL cdu_stream_south (not signed off): 2 passed; not run: lock, design, ...
   FAIL  ir           0 of 2 items passed, 355 s
           fail drop/VDD: 7.3469 % (at most 5), 88.2 mV at g_lane[7].u_lane.decoded_slot[18]$_DFF_P_ (1990.61, 756.491)
           fail drop/VSS: 5.5768 % (at most 5), 66.9 mV at clkbuf_11_15__f_clk (1962.12, 842.563)
   SIGNOFF FAIL cdu_stream_west (not signed off): 1 passed; failed: ir; not run: lock, design, ...
   OPEN  west VDD Metal1 at (952.02, 514.39): 1.4038 mA over 0.360 mA, 8908 over their limit
   OPEN  west VDD Metal5 at (98.42, 1691.05): 2.4188 mA over 2.000 mA, 5 over their limit
   OPEN  west VSS Metal1 at (784.89, 744.63): 1.1569 mA over 0.360 mA, 6374 over their limit
   GRID EM OPEN: limits exceeded, listed as grid_current_density in signoff/pending

The west-alone drop exceeds the command's default bar of 5%. That bar is not the specification's limit and is
not taken: the run is an analysis, and the drop limit is judged at the branch-miss window.

Power report and hand-off
-------------------------

On the same build ``make power-report`` (193 s) read 43.628, 136.759, 54.393 and 16.776 mW in the branch-miss,
stream, hit-loop and quiet windows, r13's figures. ``make handoff`` (79 s) built the views, and ``make
handoff-check`` (641 s, most of it release 1.0's LEF from a checkout of commit 0bf7ef3) passed: the LEF's header
and all 541 pins equal release 1.0's in shapes, layers, direction and use, with the antenna figures of 409 pins
and the obstructions reported and not held, as in r13. ``make grid-em-map`` (21 s) drew
``doc/images/grid_west_vdd_metal1.png``, equal to the committed file.

Grid current
------------

Three analysis runs of the sign-off command at the stream window (14,728.1 to 22,528.1 ns of the workload run,
136.74 mW at the typical corner) fed the grid at all 20 taps, at the five south taps of each rail and at the five
west taps. ``make grid-em`` scaled every current by 1.25. Summary:

.. list-table::
   :header-rows: 1

   * - Feeding
     - Rail
     - Drop (command)
     - South edge (mA)
     - West edge (mA)
     - Largest tap (mA)
     - Least margin
   * - all taps
     - ``VDD``
     - 1.126% (13.5 mV)
     - 91.42
     - 22.53
     - 23.00
     - 1.48x, Metal1 rail at (1548.56, 22.68)
   * - all taps
     - ``VSS``
     - 1.129% (13.6 mV)
     - 79.19
     - 34.74
     - 23.26
     - 1.37x, Metal1 rail at (1107.64, 11.34)
   * - south alone
     - ``VDD``
     - 1.168% (14.0 mV)
     - 113.94
     - 0
     - 25.46
     - 1.41x, Metal1 rail at (1548.56, 22.68)
   * - south alone
     - ``VSS``
     - 1.214% (14.6 mV)
     - 113.95
     - 0
     - 25.34
     - 1.22x, Metal1 rail at (1107.64, 11.34)
   * - west alone
     - ``VDD``
     - 7.347% (88.2 mV)
     - 0
     - 113.95
     - 42.43
     - fails: 8,908 Metal1 segments, up to 3.90x over; 5 Metal5 segments, up to 1.21x
   * - west alone
     - ``VSS``
     - 5.577% (66.9 mV)
     - 0
     - 113.94
     - 44.85
     - fails: 6,374 Metal1 segments, up to 3.21x over

The taps of each rail added up to the run's power over 1.2 V (113.95 mA) within 0.02 mA in every feeding. The
worst segment of each layer and via layer, from ``build/grid_em/report.txt`` (place in um, current in mA after
the scaling, "over" counts the segments or arrays over their limit; "cell", "macro" and "via" name a cell's
supply pin, a macro's supply pin and a via's enclosure that the solver runs the current through):

All 20 taps, ``VDD``:

.. code-block:: text

   layer      shape     place um                   I mA width/cuts   limit mA   use %   margin   over
   Metal1     grid      (1548.56, 22.68)         0.2979   0.440 um      0.440   67.70     1.5x      0
   Metal4     via       (646.57, 59.23)          1.4250   2.810 um      5.620   25.36     3.9x      0
   Metal5     grid      (1575.52, 12.73)         0.8462   1.000 um      2.000   42.31     2.4x      0
   TopMetal1  grid      (1548.84, 16.93)        26.4375  10.000 um    150.000   17.62     5.7x      0
   Via1       array     (1548.84, 30.24)         0.3604          4      1.600   22.52     4.4x      0
   Via2       array     (1548.84, 30.24)         0.3604          4      1.600   22.52     4.4x      0
   Via3       array     (1548.84, 30.24)         0.3604          4      1.600   22.52     4.4x      0
   Via4       array     (1548.84, 30.24)         0.3604          4      1.600   22.52     4.4x      0
   TopVia1    array     (648.84, 19.28)          2.0146         11     15.400   13.08     7.6x      0

   taps: (248.84, 14.28) south 8.38 mA;
         (648.84, 14.28) south 17.63 mA;
         (1148.84, 11.93) south 19.56 mA;
         (1548.84, 11.93) south 23.00 mA;
         (1948.84, 11.93) south 22.85 mA;
         (48.84, 189.00) west 2.52 mA;
         (48.84, 567.00) west 3.22 mA;
         (48.84, 945.00) west 2.97 mA;
         (48.84, 1323.00) west 9.03 mA;
         (48.84, 1701.00) west 4.79 mA

All 20 taps, ``VSS``:

.. code-block:: text

   layer      shape     place um                   I mA width/cuts   limit mA   use %   margin   over
   Metal1     grid      (1107.64, 11.34)         0.3205   0.440 um      0.440   72.84     1.4x      0
   Metal4     macro     (97.61, 1608.21)         1.1990   2.810 um      5.620   21.33     4.7x      0
   Metal5     grid      (1548.42, 24.07)         0.8323   1.000 um      2.000   41.61     2.4x      0
   TopMetal1  grid      (1498.84, 13.15)        28.3250  10.000 um    150.000   18.88     5.3x      0
   Via1       array     (1498.84, 11.34)         0.4276          4      1.600   26.73     3.7x      0
   Via2       array     (1498.84, 11.34)         0.4276          4      1.600   26.73     3.7x      0
   Via3       array     (1498.84, 11.34)         0.4276          4      1.600   26.73     3.7x      0
   Via4       array     (1498.84, 11.34)         0.4276          4      1.600   26.73     3.7x      0
   TopVia1    array     (1498.84, 24.07)         1.6305         11     15.400   10.59     9.4x      0

   taps: (198.84, 9.78) south 3.54 mA;
         (698.84, 9.78) south 12.88 mA;
         (1098.84, 8.15) south 16.94 mA;
         (1498.84, 8.15) south 23.26 mA;
         (1998.84, 8.15) south 22.58 mA;
         (98.84, 189.00) west 5.28 mA;
         (98.84, 567.00) west 6.52 mA;
         (98.84, 945.00) west 3.98 mA;
         (98.84, 1323.00) west 5.57 mA;
         (98.84, 1701.00) west 13.40 mA

South taps alone, ``VDD``:

.. code-block:: text

   layer      shape     place um                   I mA width/cuts   limit mA   use %   margin   over
   Metal1     grid      (1548.56, 22.68)         0.3122   0.440 um      0.440   70.97     1.4x      0
   Metal4     via       (646.57, 59.23)          2.0500   2.810 um      5.620   36.48     2.7x      0
   Metal5     grid      (1575.52, 12.73)         0.8815   1.000 um      2.000   44.08     2.3x      0
   TopMetal1  grid      (1548.84, 16.93)        27.6250  10.000 um    150.000   18.42     5.4x      0
   Via1       array     (1148.84, 7.56)          0.3780          4      1.600   23.62     4.2x      0
   Via2       array     (1148.84, 7.56)          0.3780          4      1.600   23.62     4.2x      0
   Via3       array     (1148.84, 7.56)          0.3780          4      1.600   23.62     4.2x      0
   Via4       array     (1148.84, 7.56)          0.3780          4      1.600   23.62     4.2x      0
   TopVia1    array     (648.84, 19.28)          2.8990         11     15.400   18.82     5.3x      0

   taps: (248.84, 14.28) south 18.52 mA;
         (648.84, 14.28) south 25.46 mA;
         (1148.84, 11.93) south 22.14 mA;
         (1548.84, 11.93) south 24.04 mA;
         (1948.84, 11.93) south 23.78 mA

South taps alone, ``VSS``:

.. code-block:: text

   layer      shape     place um                   I mA width/cuts   limit mA   use %   margin   over
   Metal1     grid      (1107.64, 11.34)         0.3614   0.440 um      0.440   82.13     1.2x      0
   Metal4     via       (200.26, 61.48)          1.8675   2.810 um      5.620   33.23     3.0x      0
   Metal5     grid      (1548.42, 24.07)         0.9007   1.000 um      2.000   45.04     2.2x      0
   TopMetal1  grid      (1498.84, 13.15)        30.8625  10.000 um    150.000   20.58     4.9x      0
   Via1       array     (1498.84, 11.34)         0.4636          4      1.600   28.98     3.5x      0
   Via2       array     (1498.84, 11.34)         0.4636          4      1.600   28.98     3.5x      0
   Via3       array     (1498.84, 11.34)         0.4636          4      1.600   28.98     3.5x      0
   Via4       array     (1498.84, 11.34)         0.4636          4      1.600   28.98     3.5x      0
   TopVia1    array     (295.11, 59.78)          0.5820          2      2.800   20.79     4.8x      0

   taps: (198.84, 9.78) south 21.08 mA;
         (698.84, 9.78) south 22.12 mA;
         (1098.84, 8.15) south 20.97 mA;
         (1498.84, 8.15) south 25.34 mA;
         (1998.84, 8.15) south 24.44 mA

West taps alone, ``VDD``:

.. code-block:: text

   layer      shape     place um                   I mA width/cuts   limit mA   use %   margin   over
   Metal1     cell      (952.02, 514.39)         1.4038   0.260 um      0.360  389.93     0.3x   8908
   Metal4     via       (842.65, 1563.48)        2.3638   2.810 um      5.620   42.06     2.4x      0
   Metal5     grid      (98.42, 1691.05)         2.4188   1.000 um      2.000  120.94     0.8x      5
   TopMetal1  grid      (48.84, 1320.12)        30.4000  10.000 um    150.000   20.27     4.9x      0
   Via1       array     (48.84, 151.20)          0.8884          4      1.600   55.52     1.8x      0
   Via2       array     (48.84, 151.20)          0.8884          4      1.600   55.52     1.8x      0
   Via3       array     (48.84, 151.20)          0.8884          4      1.600   55.52     1.8x      0
   Via4       array     (48.84, 151.20)          0.8884          4      1.600   55.52     1.8x      0
   TopVia1    array     (148.84, 1552.52)        3.9270         11     15.400   25.50     3.9x      0

   taps: (48.84, 189.00) west 16.93 mA;
         (48.84, 567.00) west 17.48 mA;
         (48.84, 945.00) west 15.32 mA;
         (48.84, 1323.00) west 42.43 mA;
         (48.84, 1701.00) west 21.79 mA

West taps alone, ``VSS``:

.. code-block:: text

   layer      shape     place um                   I mA width/cuts   limit mA   use %   margin   over
   Metal1     cell      (784.89, 744.63)         1.1569   0.260 um      0.360  321.35     0.3x   6374
   Metal4     macro     (97.61, 1608.21)         4.0987   2.810 um      5.620   72.93     1.4x      0
   Metal5     grid      (1048.42, 137.47)        1.8275   1.000 um      2.000   91.38     1.1x      0
   TopMetal1  grid      (98.84, 1694.78)        30.6875  10.000 um    150.000   20.46     4.9x      0
   Via1       array     (998.84, 154.98)         0.5187          4      1.600   32.42     3.1x      0
   Via2       array     (998.84, 154.98)         0.5187          4      1.600   32.42     3.1x      0
   Via3       array     (998.84, 154.98)         0.5187          4      1.600   32.42     3.1x      0
   Via4       array     (998.84, 154.98)         0.5187          4      1.600   32.42     3.1x      0
   TopVia1    array     (295.11, 664.58)         0.7936          2      2.800   28.34     3.5x      0

   taps: (98.84, 189.00) west 18.85 mA;
         (98.84, 567.00) west 19.28 mA;
         (98.84, 945.00) west 12.96 mA;
         (98.84, 1323.00) west 18.00 mA;
         (98.84, 1701.00) west 44.85 mA

The Metal1 worst case with the west taps alone lies in a cell's supply pin that the solver puts in the path of
the rail beside it, judged at the pin's width of 0.26 um (limit 0.36 mA). The rail itself, at 0.44 um, reads up
to 3.19 times its limit there. ``doc/images/grid_west_vdd_metal1.png`` (``make grid-em-map``) shows where.

Clock nets, charging current at 1.2 V and 160 MHz against the direct-current limit of the weakest segment, the
five with the least margin of 2,358 (17 leaf buffers drive no load and have no wire):

.. code-block:: text

   net                                               C pF      I mA weakest           limit mA   margin
   clknet_0_u_line_aligner__00001_                 0.2726    0.0523 Via1 1 cut           0.400     7.6x
   clknet_1_0_0_clk                                0.2663    0.0511 Via1 1 cut           0.400     7.8x
   clknet_2_0_0_u_line_assembler__0258_            0.2659    0.0510 Via1 1 cut           0.400     7.8x
   clknet_8_8_0_clk                                0.2596    0.0498 Via1 1 cut           0.400     8.0x
   clknet_leaf_5_clk                               0.2553    0.0490 Via1 1 cut           0.400     8.2x

Bad inputs
----------

``make grid-em-bad-inputs`` (in CI) builds a small grid with two taps a rail, which must pass, the same grid with
an exceeded limit listed in a pending file, which must read OPEN, and 19 broken copies, which must fail:

.. code-block:: text

   PASS  good_grid: passes
   PASS  listed_over_limit: open, as listed
   PASS  segment_over_limit: fails with 'VDD Metal1 at (75.00, 100.00): 0.5000 mA over 0.440 mA'
   PASS  via_over_limit: fails with 'VSS Via3 at (100.00, 120.00)'
   PASS  unknown_layer: fails with 'layer Metal9 has no current limit'
   PASS  unknown_via_layer: fails with 'via layer Via7 has no current limit'
   PASS  missing_current_file: fails with 'VSS.current.csv is missing'
   PASS  unparsed_current_line: fails with 'unparsed line'
   PASS  segment_on_no_shape: fails with 'lies on no drawn shape'
   PASS  width_not_found: fails with 'below the table's smallest width'
   PASS  via_not_in_layout: fails with 'Via2 connection at (100.000, 100.000) lies in no via'
   PASS  feeding_not_run: fails with 'the feeding did not run'
   PASS  ir_item_error: fails with 'ir item drop/VSS'
   PASS  power_not_passed: fails with 'the power check did not pass'
   PASS  source_on_no_tap: fails with 'is on 0 tap pins'
   PASS  tap_currents_short: fails with 'the tap currents add up to 0.10 mA, not the 0.20 mA'
   PASS  clock_over_limit: fails with 'clock net clk: 0.5781 mA over 0.400 mA'
   PASS  clock_report_missing: fails with '0 net reports for 1 clock nets'
   PASS  unparsed_shape_line: fails with 'unparsed line'
   PASS  listed_but_passing: fails with 'is listed in'
   PASS  listed_but_broken: fails with 'the feeding did not run'
   19 bad inputs, the small grid and a listed miss, 0 wrong

Trials
------

The west-alone feeding fails, so the fix order of the plan was tried from Metal5 up. Each trial ran the flow
from the floorplan on release 2.0's synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - First global route overflow
     - West alone: drop (VDD, VSS)
     - West alone: Metal1 over the limit (VDD, VSS)
   * - release 2.0 (r14)
     -
     - 2 gcell edges
     - 7.35%, 5.58%
     - 8,908 and 6,374 segments, up to 3.90x
   * - e1
     - lane macros' Metal5 straps joined across the gaps between macros (196 joins, ``macro_strap_bridge``
       20 um)
     - 6 gcell edges, at 7 and at 8 threads alike
     - 6.17%, 5.31%
     - 5,410 and 6,134 segments, up to 3.43x; Metal5 19 segments over
   * - e2
     - core Metal5 straps of 2.0 um, then 1.5 um, centred on their rails as before
     - stopped at the floorplan: the grid generator could not repair the channels between the macros
     -
     -

Joining the macro rows helps little because the rails carry current wherever they run beside the straps. At
x = 300 um with the west taps alone, 9.8 mA of ``VDD`` crossed on Metal1 and 22.7 mA on Metal5, so the rails take
about 30%. Their share falls as G1 / (G1 + G5) with the Metal5 conductance G5: to bring the worst rail from 3.9
times its limit under it, the core straps would need about five times their metal, close to half of the Metal5
tracks in the core, which e2 could not even place at one and a half times. The specification keeps the grid on
Metal5 and TopMetal1, and TopMetal1 runs north and south. e1 also overflowed 6 edges, more than release 1.0's 5,
so neither trial was taken, and the layout stays release 2.0's.

Failed or not checked
---------------------

- ``make grid-em`` with the west taps alone: open, listed as ``grid_current_density`` in ``signoff/pending``.
- The six density rows, run again here, fail on the same notch windows (``tool:``).
- The per-tap split holds only for a chip grid that keeps every tap at one potential.
- The solver's currents are magnitudes without direction, so no current balance at a node could be checked. The
  tap currents' sum against the power is the check of the reading.
- No alternating-current limit is applied to the clock nets; the direct-current reading stands in.
- 17 clock leaf buffers drive no load. The clock-tree stage's DEF already has them, after the SRAM clock step
  moved 21 macros' clock pins up the tree, so they are most likely the leaves that served those macros alone.
  They are not removed in release 2.0.
- The limits hold for 11 years at 105 C; the slow corner is 125 C, and the kit gives no rule for it.

CI
--

``.ci/run`` on a clean clone of commit ea5cff1 with an empty ``HOME`` passed in 661 s: 8 passed, 0 failed, with
``grid-em-bad-inputs`` in 2 s and the gate tests in 274 s.
