Catania-CDU sign-off
====================

Sign-off reads a filled GDS that is built from the routed DEF. ``make gds`` streams
``build/flow/6_final.def`` into ``build/gds/6_final_unfilled.gds`` and adds the metal and active fill to give
``build/gds/6_final.gds``. ``make signoff`` then runs the sign-off command on ``signoff/cdu.toml``. Rows for
every check that still fails stand in ``signoff/pending``.

The last whole run (r05) found a fault in the scan stitching, which is described below and in the run
records. The rebuilt layout (r06) was judged without the decks. Gate simulation, equivalence, the RTL
comparison, power (87.0 mW) and static IR drop (0.51%, 6.1 mV) then passed on every item of their own. Their
checks still printed FAIL only because the rows of r05 under them had become empty. The items that still fail:

.. code-block:: text

   OPEN  slack        29 of 30 items passed, 225 s
           fail setup/func/slow_1p08V_125C: -0.2519 ns (at least 0), u_slot_locator.g_direct.group_high_chain[27]$_DFF_P_/Q
                to g_lane[5].u_lane.u_dict_low.u_ram/A_MEN; 96 of 21512 endpoints miss, by 5.898 ns in all
   FAIL  electrical   10 of 19 items passed, 224 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_translation.g_tag_bank[5].bank_tag[9][3]$_DFFE_PP_/Q 304.5 fF
           fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_7_17_0_clk/X 15 (at most 8), clkbuf_7_15_0_clk/X 14 (at most 8)
           fail port_buffers: 287 ports meet logic with no buffer or pad between: cfg_in_data[0], cfg_in_data[10], ...

The rest of this document covers the GDS, the fill and the whole run r05.

GDS
---

``flow/gds_stream.py`` reads the DEF with KLayout. The reader options and the layer map are the platform's
(``sg13g2.lyt`` and ``sg13g2.map`` of the ihp-sg13g2 platform), read in place. The technology LEF, the
standard-cell LEF and the three SRAM LEFs are given with full paths, because the technology file would look
for them next to the DEF. Every cell is taken from the kit's GDS (the standard cells and the three SRAMs), never
from its LEF abstract.

We keep the layers as the kit's decks and Magic expect them:

- wires and vias on datatype 0
- pin shapes on datatype 2 as well as 0 (Metal1 pins are 8/2)
- pin labels as text on datatype 25 (8/25 on Metal1)
- the die outline on 189/4

The script stops when a cell has no layout, a via layer has no cuts or no pin label was written. The stream takes
about 11 s. The routed block gives 1,733,137 Via1 cuts and 559 pin labels.

Fill
----

``flow/fill_density.py`` adds the fill as plain boxes in the top cell ``cdu``, on datatype 22 of each layer. Each
layer is filled in its own process, which takes about 4.5 minutes with eight threads. The script also copies the
L-shaped die outline to the place-and-route boundary (189/0). The kit's density rules take that polygon as the
chip area, 3.0841 mm2 (the 2,189.76 x 1,878.66 um box less the 1,089.6 x 945.0 um notch). Without it they
divide by the whole box, notch included, which lowers every density by a quarter.

.. list-table::
   :header-rows: 1

   * - Layer
     - Boxes (um)
     - Spacing between boxes (um)
     - Distance to drawn shapes (um)
     - Keep-out
   * - Activ
     - 2 x 2
     - 1.0
     - 0.6 to Activ, 1.2 to GatPoly and Cont, 1.1 to NWell, nBuLay and TRANS
     - every cell outline and 0.5 um around it
   * - Metal1 to Metal4
     - 5 x 2 or 2 x 5, then 2 x 2, then 1 x 1
     - 0.6
     - 0.45, and 1.0 to TRANS
     - SRAM outlines
   * - Metal5
     - 2 x 5, then 2 x 2, then 1 x 1
     - 0.6
     - 0.45, and 1.0 to TRANS
     -
   * - TopMetal1
     - 10 x 5, then 5 x 5
     - 3.0
     - 3.0
     -
   * - TopMetal2
     - 5 x 10, then 5 x 5
     - 3.0
     - 3.0
     -

All fill stays 1 um inside the die edge (2.5 um on the top metals), so that the chip's own shapes next to the
block keep their spacing. The smallest metal box is 1 x 1 um, the smallest that the kit's own Metal filler
draws.
Each box size is tried on 16 raster origins in turn. A single raster misses the free space between the rails of
a row of fill cells, because the rows repeat at 3.78 um. The SRAMs keep their own Metal1 to Metal4 and get no
fill on those layers. GatPoly meets its density without fill, so none is added.

Note that the TopMetal2 fill covers 47% of the block. The chip's TopMetal2 straps that feed the block's taps
need their own clearance cut into it at integration.

Density
-------

We checked the density with the kit's deck in density-only mode (``run_drc.py --density_only``, 9 minutes
with four threads), first with metal boxes of 2 um and more and then with the 1 x 1 um boxes added. The
sign-off runs below read the same figures. Global densities over the L are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn (%)
     - Boxes of 2 um and more (%)
     - With 1 um boxes (%)
     - Rule (%)
     - Result
   * - Activ
     - 34.8
     - 36.5
     - 36.5
     - 35 to 55
     - met
   * - GatPoly
     - 20.9
     - 20.9
     - 20.9
     - 15 or more
     - met
   * - Metal1
     - 31.8
     - 37.6
     - 39.1
     - 35 to 60
     - met
   * - Metal2
     - 18.9
     - 26.0
     - 29.0
     - 35 to 60
     - missed
   * - Metal3
     - 27.2
     - 31.1
     - 32.5
     - 35 to 60
     - missed
   * - Metal4
     - 20.3
     - 36.3
     - 39.2
     - 35 to 60
     - met
   * - Metal5
     - 24.5
     - 38.8
     - 44.5
     - 35 to 60
     - met
   * - TopMetal1
     - 19.3
     - 46.3
     - 46.3
     - 25 to 70
     - met
   * - TopMetal2
     - 0
     - 47.3
     - 47.3
     - 25 to 70
     - met

Metal2 and Metal3 are short because the routed wires are spread thinly over the whole core. Outside the SRAMs,
Metal2 wires cover only 12.5% of the area, yet a 1 x 1 um box with its 0.45 um clearance fits on only 25.5% of
the die (19.5% for a 2 x 2 um box). The rest of the free Metal2 lies in narrow gaps between wires. For Metal3 a
box fits on 11.8% of the die. To reach 35%, the fill would have to cover 63% of that area on Metal2 and 66% on
Metal3, against 39% and 45% now, with boxes that must keep 0.6 um apart. We do not expect fill alone to close
this.

In the 800 x 800 um windows the deck reports two kinds of marker:

- Metal2 windows below the minimum of 25%. With the 1 um boxes two remain, at 24.2 and 24.8%, in the windows
  from x = 400 and 800 um at y = 800 um. They follow from the global shortfall.
- Windows that cross the notch, on Activ and Metal1 to Metal5. The deck's own figure for each of them, taken
  over the part of the window inside the die, is 25.4 to 48.6% and meets the rule. The window test itself
  divides by the whole window, notch included, and flags them anyway.

.. list-table::
   :header-rows: 1

   * - Rule
     - Windows flagged, 2 um boxes
     - Below 25%, 2 um boxes
     - Windows flagged, with 1 um boxes
     - Below 25%, with 1 um boxes
   * - AFil.g2 (Activ)
     - 6
     - 0
     - 6
     - 0
   * - M1Fil.h
     - 5
     - 0
     - 4
     - 0
   * - M2Fil.h
     - 12
     - 10
     - 9
     - 2
   * - M3Fil.h
     - 10
     - 3
     - 7
     - 0
   * - M4Fil.h
     - 4
     - 0
     - 4
     - 0
   * - M5Fil.h
     - 6
     - 0
     - 4
     - 0

Sign-off runs
-------------

We ran ``signoff run signoff/cdu.toml`` once in full on the routed layout (170,361 instances with fill cells
and decap) and the GDS with the first fill (boxes of 2 um and more), with ``files.gds`` pointed at the filled
GDS. The run took 32 minutes. DRC took 30 of them and LVS 12, side by side with the other checks. The verdict
is ``SIGNOFF FAIL``, with 20 checks passed. After the 1 um boxes were added we ran the decks again
(``--only decks``) on the final GDS, which took 30 minutes. Both GDS files match the database (no cell or
wire missing) and pass LVS. Neither breaks a filler rule of the deck.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, bench, coverage, mutants, crossings
     - pass
     - 100% of lines, 99.7% of branches, 96.7% of mutants killed
   * - placement, macros, grid, antenna, routing
     - pass
     - 0 router violations, 5,946,576 um of signal wire
   * - lvs
     - pass
     - 12 of 12 items, on both GDS files
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
     -
   * - goals
     - pass
     - hit latency 5 cycles, miss latency 9 cycles, 83.33 lines per 100 cycles
   * - slack
     - fail
     - setup -0.1975 ns in func at slow_1p08V_125C (349 endpoints), hold +0.0913 ns
   * - electrical
     - fail
     - 4 clock buffers over the fanout limit of 8 (worst 15), 353 ports without a buffer
   * - structure
     - fail
     - ``fill_rresp[0]`` unread, 8 ``scan_out`` nets with two drivers
   * - equiv, rtl
     - fail
     - 812 registers and 22 macro inputs differ, from the ``scan_out`` nets
   * - gatesim
     - fail
     - all 11 tests fail on the final netlist, from the ``scan_out`` nets
   * - power, ir
     - error
     - not run, because the workload fails on the final netlist
   * - drc
     - fail
     - 77 markers in 9 rules with the first fill, 68 with the final fill, all density except the TopMetal1
       pin grid
   * - record
     - error
     - ``runs/signoff.csv`` has no row for the block yet

The lines of the report behind the failures:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 39 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": fill_rresp[0]
           fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], ...
   FAIL  slack        29 of 30 items passed, 164 s
           fail setup/func/slow_1p08V_125C: -0.1975 ns (at least 0), u_slot_locator.g_direct.group_high_chain[16]$_DFF_P_/Q
                to g_lane[4].u_lane.u_dict_low.u_ram/A_ADDR[3]; 349 of 21512 endpoints miss, by 16.23 ns in all
   FAIL  gatesim      11 of 22 items passed, 178 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 3678.1 ns: line 00408
                (accepted at cycle 546) slot 5 is 84820108, expected 84a20128, ...
   FAIL  drc          3 of 12 items passed, 1813 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1094.88, 939.33) in cdu
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (1094.88, 939.33) in cdu
           fail rule/topmetal1_pin_Offgrid: 32 of '3.1 topmetal1_pin_Offgrid: topmetal1_pin layer is Offgrid
                (All features are on a drawing grid of 5 nm)' at (43.84, 182.87) in cdu, ...

The decks run on the final GDS, with the rows of ``signoff/pending`` in place:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 626 s
   OPEN  drc          3 of 12 items passed, 1691 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1094.88, 939.33) in cdu
           fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2
                chip area [%]: 25.00' at (1600.00, 1200.00) in cdu, (800.00, 1200.00) in cdu, ...
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (1094.88, 939.33) in cdu

Causes
~~~~~~

- The routed DEF puts each ``scan_out`` pin on a functional net, while a net that keeps the name
  ``scan_out[k]`` is still driven by the tie-low buffer of the RTL's tie-off. ``scan_out[1]`` sits on
  ``g_lane[4].u_lane.u_dict_low.read_data[14]``, for example. The netlist that sign-off writes then drives eight
  functional nets from two cells. That one fault explains the structure, equivalence and gate-level failures,
  and stops the power and IR checks.
- The setup path runs through an ``a22oi_1`` and a ``buf_1`` that drive 102 fF and 215 fF with 1.33 ns of slew
  on the extracted wires.
- The clock buffers ``clkbuf_6_40_0_clk`` and ``clkbuf_6_38_0_clk`` drive 15 and 11 sinks.
- The eight TopMetal1 supply pins on the west edge lie at y = 187.866, 563.598, 1315.062 and 1690.794 um, off
  the 5 nm grid. The pins on the south edge are on it.
- Metal2 and Metal3 miss their density as described above. With the final fill, every window marker on Activ,
  Metal1, Metal3, Metal4 and Metal5, and 7 of the 9 on Metal2, comes from a window that crosses the notch.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Power and static IR drop did not run, so the specification's IR-drop limit is still unmeasured on the
  workload.
- The three SRAMs are black boxes for DRC and LVS. The kit's deck also reports 1,215 M1.b markers and 540
  NW.b1 markers inside the 16 dictionary SRAMs, which abut side by side with no gap (at x = 300.64, 537.44 and
  774.24 um) and leave 2.18 um between the two middle rows. Sign-off does not count them because they lie
  inside the macros. A lone 256x16 SRAM passes both rules in the same deck, so the markers come from the
  placement.
