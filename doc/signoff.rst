Catania-CDU sign-off
====================

Sign-off reads a filled GDS that is built from the routed DEF. ``make gds`` streams
``build/flow/6_final.def`` into ``build/gds/6_final_unfilled.gds`` and adds the metal and active fill to give
``build/gds/6_final.gds``. ``make signoff`` then runs the project's own checks and the sign-off command on
``signoff/cdu.toml``. Rows for every check that still fails stand in ``signoff/pending``. It then builds release
1.1, the ECO on release 1.0's final database, and runs the command on ``signoff/cdu_eco.toml``, which includes
the same locked limits, compares the layout with release 1.0's (``[frozen]``) and draws mutants with
``--seed 2`` (Catania-CDU verification, Release 1.1). Release 1.1's GDS keeps release 1.0's Activ fill and
draws the metal fill again in the same two passes.

Run r10 (``make signoff`` from a clean checkout of commit 3abe384, 69 minutes) gave release 1.0 the figures of
r09 below, and release 1.1 ``SIGNOFF OPEN cdu_eco (not signed off): 29 passed; open: drc``, with the same six
density rules on the notch windows open, frozen passing with no cell added, removed, resized or moved and 45
nets rerouted, setup +0.173 ns and hold +0.068 ns. ``runs/r10_eco.rst`` has its report lines.

The last whole run (r09, ``make signoff`` from a clean checkout of commit 0bf7ef3, 46 minutes) ends ``SIGNOFF
OPEN``. Every check passes in ``func`` and ``shift`` at the slow, typical and fast corners, except the DRC deck's
density rules on the 800 um windows that lie in the notch:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 178 s
   PASS  gatesim      22 of 22 items passed, 222 s
   PASS  power        3 of 3 items passed, 315 s
   PASS  ir           2 of 2 items passed, 474 s
   PASS  rtl          7 of 7 items passed, 625 s
           note: not a full proof: 9 of 33937 compare points rest on 20000 random cycles (u_translation.s2_prefix[1], ...
   PASS  routing      6 of 6 items passed, 658 s
   PASS  lvs          12 of 12 items passed, 864 s
   OPEN  drc          3 of 9 items passed, 2156 s
           fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
                at (1200.00, 1200.00) in cdu, (1600.00, 1200.00) in cdu, (1200.00, 1490.00) in cdu and 1 more
           fail rule/M3Fil.h: 6 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2
                chip area [%]: 25.00' at (1200.00, 1200.00) in cdu, (1600.00, 800.00) in cdu, (1600.00, 1200.00) in cdu ...
   SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (r09)
   * - slack
     - setup +0.173 ns (``func``, slow, line bank 3's read data into ``read_data[0]``), hold +0.065 ns (fast);
       ``shift`` setup +11.79 ns
   * - power, ir
     - 88.9 mW in the branch-miss window at the typical corner; 7.42 mV on VDD and 7.64 mV on VSS (0.64%)
   * - equiv, rtl
     - final netlist equal to the synthesized one; 10,153 of 10,162 registers proved equal to the RTL, 9 on
       random runs
   * - lvs
     - passes, SRAMs as black boxes
   * - drc
     - 4 windows each on AFil.g2, M1Fil.h, M2Fil.h, M4Fil.h and M5Fil.h, 6 on M3Fil.h, all over the notch
   * - goals
     - die area 4,158,605 um2 against at most 4,160,000 um2
   * - record
     - 17 figures written to ``runs/signoff.csv`` by this run (``--record``)

The deck places its 800 um windows over the bounding box, 400 um apart, and tests each window's density over
the whole window. It passes the outline as the tile boundary, but the part of a window outside it counts as
empty, so a window that lies mostly in the notch fails however dense the die beside it is. Only the ratio that
the deck writes into each marker is taken over the part inside the die. These rows stay in
``signoff/pending`` with reasons that start with "tool:". In their place, ``make check-fill-windows``
(``scripts/check_fill_windows.py``) judges every window of the same grid over its part inside the outline.

The nine registers that the ``rtl`` check leaves to random runs are ``u_translation.s2_prefix[1]`` to ``[9]``,
the sum of fifteen line lengths. Synthesis builds that sum as one multi-operand sum, and the check's RTL reader
folds the RTL's adder tree into one as well, so the two sides share no intermediate sum and SAT misses its
conflict limit. Holding the tree as written in synthesis closed one of them and cost 0.41 ns of setup, so it was
not kept (``runs/prefix_sum_trial.rst``).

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
about 7 s. The routed block of r09 gives 1,632,765 Via1 cuts and 559 pin labels.

Fill
----

``flow/fill_density.py`` adds the fill in the top cell ``cdu``, on datatype 22 of each layer. Each layer is
filled in its own process. Both fills with the first one's timing take about 6.5 minutes with eight threads
(r09). The script also copies the L-shaped die
outline to the place-and-route boundary (189/0), which the kit's density rules take as the chip area, 3.1289 mm2.

Metal1 to Metal5 take every free space 0.42 um from drawn metal and other fill, which is the deck's fill
spacing, and 1 um from TRANS. Near the wires of the critical nets they keep farther off (see Fill and timing). The space is cut into pieces, first by lines across the routing direction so that
the gaps between parallel wires stay whole, and then along it. A piece is at least 1 um wide and at most 5 um
long. Pieces that are left with narrow steps or necks are redrawn as rectangles clear of each other.

.. list-table::
   :header-rows: 1

   * - Layer
     - Piece length (um)
     - Gap between pieces (um)
     - Keep-out
   * - Metal1
     - 5
     - 1.2
     - SRAM outlines
   * - Metal2, Metal3
     - 5
     - 0.42
     - SRAM outlines
   * - Metal4
     - 5
     - 1.0
     - SRAM outlines
   * - Metal5
     - 3
     - 2.0
     -
   * - Activ
     - boxes of 4, 2 and 1 um
     - 1.0
     - 0.6 to Activ, 1.2 to GatPoly and Cont, 1.1 to NWell, nBuLay and TRANS, 0.5 around every cell
   * - TopMetal1, TopMetal2
     - boxes of 10 x 5 and 5 x 5 um
     - 3.0
     - 3.0 to drawn shapes

Metal2 and Metal3 take the smallest gap, because their routed wires leave little room. Metal4 takes large pieces
too, which makes up for what the critical wires keep clear. Metal1 and Metal5 take a wider gap, which keeps them
clear of the 60% maximum over the die. All fill stays 1 um inside the
die edge (2.5 um on the top metals), so that the chip's own shapes next to the block keep their spacing. GatPoly
meets its density without fill.

Note that the TopMetal2 fill covers 47% of the block. The chip's TopMetal2 straps that feed the block's taps
need their own clearance cut into it at integration.

The fixed boxes of runs r05 to r07 (5 x 2, 2 x 2 and 1 x 1 um on a raster, 0.6 um apart and 0.45 um from
metal) left Metal2 at 28.96% and Metal3 at 32.51% of the die, short of the global minimum of 35%, because a
gap between wires of 1 to 2 um took only a 1 um box. They also left two Metal2 boxes 0.2 um apart (M2Fil.b),
since the routine that placed them kept its spacing only inside one free polygon. Metal fill no longer uses it.
In r08 the deck's global density rules all pass. On r09 the lowest global density, measured with KLayout over
the L, is Metal3 at 35.95% (35% minimum).

Fill and timing
---------------

Fill at 0.42 um loads the wires beside it, and neither the flow's timing nor sign-off's sees it. We bound the
effect with ``flow/fill_timing.tcl``. It draws every Metal1 to Metal5 fill box of a GDS (``flow/fill_boxes.py``)
into the routed database as part of the VSS grid, extracts, and times the slow corner with capacitance 12% up and
the fast corner with it 12% down, as the routed stage does. Tied to ground, a fill shape adds the most
capacitance that it can to the wires beside it, so the floating fill of the layout loads them less. ``make
fill-timing`` fails when setup or hold goes negative with the fill counted.

Fill at the rule distance everywhere took the flow's worst setup on r08 from -0.117 to -0.413 ns, most of it
on long wires with weak drivers. Fill therefore keeps 1.0 um from the wires of the critical nets on their own
layer, and 0.2 um off their footprint on the layers above and below. The list is built in two steps:

1. The routed stage lists the clock nets and every net whose driver is within 0.15 ns of failing setup.
2. A first metal fill with that list is timed with the bound, and the nets of every path that it brings within
   0.1 ns of failing join the list. The second fill, with the whole list, is the one that is signed off.

Fill can only delay a net, so a data path gains hold from it, and the clock nets keep clear of it. The routed
repair keeps 0.75% of the period in hand for the fill and counts 7.5% more wire capacitance on the nets near its
target, about what fill at the rule distance added to all nets of r08 on average.

.. list-table::
   :header-rows: 1

   * - Figure, flow timing
     - Without fill
     - First fill, tied to ground
     - Signed-off fill, tied to ground
   * - Setup, slow corner (ns)
     - +0.136
     - -0.115
     - +0.108
   * - Hold, fast corner (ns)
     - +0.033
     - +0.094
     - +0.092
   * - Critical nets kept clear
     -
     - 2,211 (2,098 clock nets)
     - 4,652

These are the figures of r09. The flow's setup at the slow corner reads 0.006 to 0.036 ns below sign-off's on
sign-off's 20 worst endpoints (see Timing at sign-off's corners), so the fill bound holds for sign-off's timing
too.

Timing at sign-off's corners
----------------------------

Sign-off extracts the routed design once with the kit's rules and reads it at the slow corner with every
capacitance 12% up, at the typical corner as it is, and at the fast corner 12% down. The routed stage now does the
same: its repair extracts with a copy of the rules whose capacitances are scaled by 1.12
(``scripts/scale_rules.py``), and its reports read one copy of the extraction per corner. ``flow/endpoints.tcl``
and ``scripts/compare_endpoints.py`` compare the flow's endpoint slacks with a sign-off run's, endpoint by
endpoint (``runs/r09_closure.rst`` gives the tables). On sign-off's 20 worst setup endpoints the flow's slack
minus sign-off's was +0.013 to +0.324 ns on r08 at nominal RC, and is -0.036 to -0.006 ns on r09.

The flow reads the kit's cell Liberty (revision 0.1.4), and sign-off an older copy from the flow platform
(revision 0.1.3), whose cells are faster. With the Liberty that sign-off reads, the flow's slack lies within
-0.021 to +0.014 ns of sign-off's on those endpoints, and no endpoint with less than 0.3 ns of flow slack is more
than 0.016 ns more optimistic. The routed repair aims 0.05 ns above zero, the largest optimistic gap seen on a
near-critical path over the trials (0.041 ns on r09i), and keeps no capacitance margin.

Density
-------

``make check-fill-windows`` judges the deck's window grid (800 um windows 400 um apart from the lower left,
with an extra row and column flush with the top and right edges) over the part of each window inside the
outline. It counts the same datatypes as the deck. On run r09's GDS, 18 of the 20 windows have a part inside
the die, and none is out of range:

.. list-table::
   :header-rows: 1

   * - Layer
     - Lowest window (%)
     - Highest window (%)
     - Limits (%)
     - Windows that the deck fails over the whole window
   * - Activ
     - 36.62
     - 39.03
     - 25 to 65
     - 4
   * - Metal1
     - 42.04
     - 44.57
     - 25 to 75
     - 4
   * - Metal2
     - 32.51
     - 39.98
     - 25 to 75
     - 4
   * - Metal3
     - 31.80
     - 39.35
     - 25 to 75
     - 6
   * - Metal4
     - 31.01
     - 50.76
     - 25 to 75
     - 4
   * - Metal5
     - 33.34
     - 49.18
     - 25 to 75
     - 4

The windows that the deck fails are those at (800, 800), (1200, 800), (800, 1090) and (1400.32, 800) um, with
49.9%, 18.1%, 38.8% and 18.1% of their area inside the die, and on Metal3 also the two at y = 400 um, which are
68.1% inside and read 22.48% and 23.29% over the whole window. A window with a sixth of its area inside would
need 140% there, so no fill can clear them. On the first fill of run r05 the script's list of deck failures and
its ratios matched the deck's own report to 0.01%, and it failed that fill, which was short inside the die on
Metal2 and Metal3. It also fails a copy of the r08 GDS with the Metal2 fill taken out of one window (24.38%).

Earlier runs
------------

The first whole run (r05) ended ``SIGNOFF FAIL``. The scan stitching had left each ``scan_out`` pin on a
functional net while the tie-off buffer of the RTL still drove a net of the port's name, so the final netlist
drove eight functional nets from two cells. That fault explained the structure, equivalence and gate-level
failures and stopped the power and IR checks. Runs r06 and r07 then missed setup by 0.25 and 0.23 ns on the
slot locator to dictionary address path, had clock buffers over the fanout limit and ports without buffers,
and the deck found Metal2 and Metal3 short of their global density and the west supply pins off the 5 nm grid.
Each cause and fix is in ``runs/``.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The three SRAMs are black boxes for DRC and LVS. In runs r05 and r06 the kit's deck, outside sign-off,
  reported M1.b markers where the dictionary macros abutted. They now stand 1.8 um apart, which a test layout
  of two macros passes in the kit's deck. The filled GDS of r08 has not been run through the kit's whole deck
  outside sign-off, so markers inside the macros are not known for it. The deck reports NW.b1 markers inside
  a dictionary macro's wells even when it stands alone.
- The fill is bounded with the fill tied to ground. No extraction of the floating fill was made, so its effect
  is bounded, not measured.
- Sign-off reads cell Liberty revision 0.1.3 and the flow 0.1.4. The block's figures in the sign-off report rest
  on the older revision.
