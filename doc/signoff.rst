Catania-CDU sign-off
====================

Sign-off reads a filled GDS that is built from the routed DEF. ``make gds`` streams
``build/flow/6_final.def`` into ``build/gds/6_final_unfilled.gds`` and adds the metal and active fill to give
``build/gds/6_final.gds``. ``make signoff`` then runs the project's own checks and the sign-off command on
``signoff/cdu_eco.toml``, the configuration of release 2.4. It includes the locked limits, reads the patched
copy's design description and the reference synthesis of the patched RTL, and adds the power goal of release 2.0
(``power_mw`` at most 52.0 mW), a ``[frozen]`` table on release 2.2's routed database (``build/flow/5_route.def``)
and goals of no cell added, removed, resized or moved. It is named ``cdu``, so its report lies in
``build/signoff/cdu``. ``signoff/cdu.toml`` judges the function of the frozen design, release 2.2's RTL, in CI.
Rows for every check that still fails stand in ``signoff/pending``. Earlier releases are judged from their own
commits (README, Earlier releases), and ``runs/runs.rst`` lists every run.

Run r20 (``make signoff`` from a clean checkout of commit c75a592, 80 minutes with the 59 grid analysis runs
beside it) judged release 2.4: ``SIGNOFF OPEN cdu (not signed off): 29 passed; open: drc``, the six density rows
on the notch windows open as in every run since r08. Setup +0.365 ns (``func``, slow, the line aligner's window
register), hold +0.082 ns (fast, a lane 1 dictionary address pin), ``shift`` setup +12.17 ns, clock skew 0.361
ns, power 44.727 mW in the branch-miss window, IR drop 4.45 mV on VDD and 4.56 mV on VSS (0.38%). The ``frozen``
check finds no change of the placement, clock tree, base layers, pins or outline of release 2.2's routed
database outside the 30 listed nets. The grid checks read ``GRID EM PASS`` (least margin 1.34 times) and ``GRID
CONTRACT OPEN``: the spread holds on both rails at both windows (5.08 mV on VSS at the stream window, the least),
and the block's one-potential drop, 0.463% and 0.475% at 1.25 times, is over its share of 0.45% and listed as
``grid_drop_share``. ``runs/r20_release_2_4.rst`` has its record and the trials of the ECO.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 254 s
   PASS  slack        30 of 30 items passed, 332 s
   PASS  gatesim      24 of 24 items passed, 373 s
   PASS  mutants      2 of 2 items passed, 451 s
   PASS  power        3 of 3 items passed, 468 s
   PASS  clocks       10 of 10 items passed, 518 s
   PASS  frozen       17 of 17 items passed, 653 s
   PASS  ir           2 of 2 items passed, 758 s
   PASS  rtl          7 of 7 items passed, 817 s
           note: not a full proof: 9 of 34123 compare points rest on 20000 random cycles (u_translation.s2_prefix[1], ...
   PASS  routing      6 of 6 items passed, 998 s
   PASS  lvs          12 of 12 items passed, 1110 s
   OPEN  drc          3 of 9 items passed, 2696 s
           fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
                at (1200.00, 1200.00) in cdu, (1600.00, 1200.00) in cdu, (1200.00, 1490.00) in cdu and 1 more
           fail rule/M3Fil.h: 6 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2
                chip area [%]: 25.00' at (1200.00, 1200.00) in cdu, (1600.00, 800.00) in cdu, (1600.00, 1200.00) in cdu ...
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF OPEN cdu (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (r20)
   * - slack
     - setup +0.365 ns (``func``, slow, ``u_line_aligner.window_data[214]``), hold +0.082 ns (fast, lane 1's high
       dictionary ``A_ADDR[1]``); ``shift`` setup +12.17 ns
   * - power, ir
     - 44.727 mW in the branch-miss window at the typical corner; 4.45 mV on VDD and 4.56 mV on VSS (0.38%)
   * - equiv, rtl
     - final netlist equal to the reference synthesis of the patched RTL; 10,215 of 10,224 registers proved equal
       to the RTL, 9 on random runs
   * - frozen
     - no cell added, removed, resized or moved; 30 nets routed again, each listed
   * - lvs
     - passes, SRAMs as black boxes
   * - drc
     - 4 windows each on AFil.g2, M1Fil.h, M2Fil.h, M4Fil.h and M5Fil.h, 6 on M3Fil.h, all over the notch
   * - goals
     - die area 4,158,605 um2 against at most 4,160,000 um2; bench latency and throughput; power at most 52.0
       mW; the four ECO figures at 0
   * - record
     - 23 figures written to ``runs/signoff.csv`` by this run (``--record``)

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

Grid current density and the supply contract
--------------------------------------------

The sign-off command judges static drop but not current density, so ``make signoff`` ends with our own checks
of the grid (``grid_em.mk``). They read the command's own static analysis, run with ``--only power,ir`` into
``build/grid_em/runs``, 59 times: every tap of each rail alone (``t01`` to ``t10``, VDD tap k and VSS tap k in
the same run), every pair of taps (``p0102`` to ``p0910``), all 20 taps, the south taps alone and the west taps
alone at the stream window, the block's peak, and the west taps alone at the branch-miss window. The runs share
the files, macros and modes of ``signoff/cdu.toml`` through ``signoff/cdu.common.toml``, but do not include the
locked limits: ``signoff/cdu_stream.common.toml`` and ``signoff/cdu_branch.common.toml`` set the window, and
each feeding lists its tap pins under ``[power] sources``. ``scripts/grid_taps.py`` writes the 55 tap
configurations from ``signoff/cdu_stream_all.toml``. These runs are analyses, not sign-offs: a run fed at one tap
ends ``SIGNOFF FAIL`` on the command's default drop bar of 5%, so its verdict is not taken, and the checks fail
instead on a power or ir item that did not run. The runs need only the layout, so ``make signoff`` starts them
beside the sign-off run, eight at a time.

``scripts/grid_shapes.py`` reads the final DEF with OpenROAD, as the command's analysis does, and writes every
supply wire, via array (with its cut count), via enclosure, cell and macro supply pin and tap pin, with the
clock nets' narrowest segments and their capacitance at the typical corner. Each segment of a current file lies
on the drawn shapes along it, at the widest shape over each stretch and the narrowest stretch, and each
connection between layers belongs to the via array that holds its lower end. Currents are scaled by 1.25 and
held to the SG13G2 Process Specification's direct-current limits (Maximum Current Densities), typed into
``scripts/grid_em.py``: Metal1 0.36 mA up to 0.36 um and 1 mA/um above, Metal2 to Metal5 0.6 mA up to 0.3 um
and 2 mA/um above, TopMetal1 15 mA/um, Via1 to Via4 0.4 mA, TopVia1 1.4 mA and TopVia2 10 mA a cut. The
technology LEF's cut figures carry no unit and would read 14 uA for a Via1 cut per square micron, so they are
not used.

``scripts/grid_em.py`` judges the all-taps feeding segment by segment, and each clock net's charging current
(its capacitance times 1.2 V times 160 MHz) against the limit of its weakest segment. A limit exceeded there
fails, whatever ``signoff/pending`` lists. The south-alone and west-alone feedings are reported for
information.

``scripts/grid_contract.py`` judges the supply contract (``doc/integration.rst``, Supply current). The static
grid is linear, so any feeding is the sum of the ten single-tap solutions weighted by the taps' currents over the
rail current. The command writes current magnitudes and the voltages of cell pins, not of grid nodes, so:

- Each term's sign comes from the tap-pair runs. A pair run reads either the sum or the difference of its two
  taps' terms, weighted by their shares, and every pair whose two readings lie apart by more than four
  tolerances fixes the relation. Relations are chained from the tap that carries the segment's largest
  current. A term that no pair decides is small beside that current and is carried as the bound
  ``sum |c_k| b_k`` on top of the signed sum, where ``c_k`` is the tap's weight and ``b_k`` the term's
  magnitude. A negative weight raises the bound as much as a positive one. Pairs that disagree, or a pair run that fits
  neither reading, fail the check.
- Each run's tap shares, and the potential of every tap in every single-tap run, come from the pin voltages: a
  pair run's pins are a weighted sum of its two single-tap runs' plus a constant, and the constant is what the
  fed taps' equal potential needs.
- The solver adds a node where a source point lies, so the TopMetal1 nodes within 12 um of a tap pin are taken
  as the tap's own node. A segment or pin in one run's files only fails the check.
- Before any figure is used, the weighted sums must reproduce, segment by segment and pin by pin, the runs that
  did not build them: all taps, south alone and west alone at the stream window, and the west alone at the
  branch-miss window. A segment must lie within 1% of the largest current it carries in any single-tap run
  plus 2 uA, a pin within 100 uV.
- The tap model comes from the tap potentials: with tap k alone taking the rail current, the drops D of the ten
  runs and the tap currents I0 at one potential give the conductance matrix G from G D = I0 1' - I. It must be
  symmetric within 1%, and ``make handoff`` reads it back (``scripts/grid_model.py``). Tap potentials v then
  give the tap currents I0 + G v on ``VDD`` (I0 - G v on ``VSS``), and these weight the single-tap solutions.
- The branch-miss window's one-potential currents are the sign-off run's own. Their tap-to-tap part is the
  stream window's, because it depends on the grid alone. The sign of the sign-off run's current against the
  single-tap terms comes from the branch-miss west-alone run where its two readings lie apart, and elsewhere it
  is carried as a bound. The sign-off run is therefore the base of this window and not an independent test.

The set of tap potentials within 5.0 mV of each other is symmetric, and up to a common shift its corners are the
1,022 points with every tap at 0 or 5.0 mV, all equal excluded. A segment's signed current is affine in the tap
potentials and the bound is convex in them, so the largest current of every segment, tap node and via array
over the set lies at a corner. The check judges every one at every corner of each window at 1.25 times the
window's power, with the spread scaled alike, and fails when any is over its limit. It then searches the largest
spread that each segment holds along each corner direction. Between the spreads at which a tap's weight changes
sign the bound is linear, so a wire segment's limit is reached at an exact root; a via array, the sum of its
connections, is bisected. The search runs up to 5.0 mV when some segment fails there and up to 20 mV
otherwise, and the limiting segment is evaluated again just below and just above its figure, which must
straddle its limit.

The drop part is shown, not assumed. At every corner the superposed drop from the worst tap (the lowest on
``VDD``, the highest on ``VSS``) must stay within 100 uV of the drop with all taps at one potential, which in
turn must equal the run's own figure within 100 uV. The corners' tap potentials must come back from the tap
model within 100 uV. At the branch-miss window the sign-off run's one-potential drop must be within the block's
share, 0.45% at 1.25 times. The sign-off command's own IR check still holds its locked 1.6% at the window's
power.

The report gives, for each rail and window, the largest spread held with the segment and the corner that set
it, each layer's worst segment at 5.0 mV and its least spread held, each tap's least and largest current over the
set at 1.25 times, and the drop figures; ``build/grid_em/contract.json`` carries the same. The check also writes
the rails' superposition to ``build/grid_em/basis.npz`` (about 300 MB), which ``make grid-em-chip`` reads.

A spread short of 5.0 mV may be listed in ``signoff/pending`` as ``grid_contract``, and a block drop over its
share as ``grid_drop_share``; either then reads ``OPEN`` with its figure, and the verdict ``GRID CONTRACT OPEN``
names the rows. A failed reproduction or a drop from the worst tap above the one-potential drop fails whatever is
listed, and so does a listed row whose item holds. A spread short of the contract is shown also where another
item fails, and the superposition is written whenever every run is reproduced. ``make
grid-em-bad-inputs`` (in CI) runs the all-taps check on 17 broken copies of a small grid, and the contract check
on a small mesh with ten taps a rail, whose sheet resistance makes 5.0 mV move about a third of the rail current.
The mesh's own figures come from its node equations: each segment's signed current is affine in the tap
potentials, so its limit along each corner direction falls at an exact root. The cases:

- the good mesh, which must pass, with the spread held at each window within 3% below the mesh's own figure
  (it matches to 1 uV), and its tap model read back and simulated;
- a ``VSS`` strap drawn so that the mesh holds 4.0 mV, which must fail with that figure, and the same listed,
  which reads OPEN;
- the all-taps feeding over with the row listed, which must fail;
- the west taps alone over a strap's limit while the spread holds, which must pass;
- a listed row while the contract holds;
- a strap whose worst corner drives a west tap to -0.115 of the rail: the check must fail with the mesh's own
  figure, while clipping the tap shares to 0 to 1 would have held the strap within its limit at 5.0 mV;
- a strap where the bound on undecided terms decides, once dropped and once taken with the weights' signs: the
  check must fail with the figure that bisection of its own superposition gives, while either change would pass;
- a pin made to fall with one tap's share, which no grid gives, so that the drop from the worst tap passes the
  one-potential drop, with ``grid_contract`` listed, which must fail;
- a branch-miss power that puts the one-potential drop over the block's share: with ``grid_contract`` listed it
  must fail, with ``grid_drop_share`` listed it must read OPEN and still write the superposition, and the
  ``grid_drop_share`` row on the good mesh must fail; the same power on the mesh short of the spread, with the
  drop listed, must fail on the spread and show the drop as OPEN;
- an unpaired segment, a pair run that gives no sign, sums or pins that miss a run, a pair that did not run,
  pins that differ between runs, and a perturbed tap model, once for its read-back and once for its simulation;
- six chip files for ``make grid-em-chip`` on the good mesh: the example of the integration notes and even tap
  currents, which must pass, and potentials 16 mV apart, a missing tap, a missing rail and currents 3% over the
  rail's, which must fail.

The whole runner takes about 40 s.

Power by window, unit and kind
------------------------------

Sign-off gives one figure for the power of the branch-miss window. ``make power-report`` breaks the power of
the same final layout down by window, unit and kind (``power.mk``). It writes ``build/power/2.0``:
``report.txt`` and ``totals.csv``, and for each window ``units.csv``, ``kinds.csv``, ``components.csv`` and
``instances.tsv``. The last holds one row per cell with the columns ``instance``, ``cell``, ``unit``, ``kind``,
``internal_w``, ``switching_w`` and ``leakage_w``. The target is run by hand after ``make signoff``, and by
default it reads the files that the sign-off run read:

.. list-table::
   :header-rows: 1

   * - Input
     - File (make variable)
   * - Final layout and netlist
     - ``build/flow/6_final.def`` and ``.v`` (``POWER_DEF``, ``POWER_NETLIST``)
   * - Typical parasitics, extracted by the sign-off command
     - ``build/signoff/cdu/parasitics/typ_1p20V_25C.spef`` (``POWER_SPEF``)
   * - Sign-off figure to compare with
     - ``build/signoff/cdu/report.json`` (``POWER_SIGNOFF_REPORT``)
   * - Testbench
     - ``tb/``

Releases 1.0 and 1.1 had a report each (run r11), built from their own commits. The clock gates count under the
clock network by kind, since they drive clock nets, and under their unit by unit.

It reads the platform's cell Liberty at ``typ_1p20V_25C``, which is the copy that sign-off reads (revision
0.1.3), copies of the kit's typical SRAM Liberty (see below) and ``constraints/cdu_func.sdc`` with propagated
clocks. The timer is OpenROAD's, in one session of four threads (``scripts/power_report.tcl``).

Activity
~~~~~~~~

The workload run of the testbench (``+test=workload``) runs twice on the final netlist, with the kit's cell and
SRAM models and no delays. A window NAME is given by name in ``POWER_WINDOWS`` (default ``branch_miss``) and
read from the FIGURE lines ``NAME_start_ns`` and ``NAME_end_ns`` of the first run. The second run compiles
``tests/power/power_dump.sv`` beside the bench as a second top. That module dumps the unit's own nets over
those windows alone, from 1 ns before each start to 1 ns after each end, so the bench itself writes no file.
``scripts/power_activity.py`` then counts for each net and window:

- a toggle at every change to a value other than the net's last known value, when it falls after the window's
  start and no later than its end, so that 0, x, 1 is one toggle and 0, x, 0 is none
- the time at one over the time at a known value, as the static probability

Both runs start the cell flip-flops from a random state of seed 1 and the registers of the SRAM models from
zero (``POWER_START``, which also takes ``zero``). From the simulator's four-state start, 5,637 nets stay
unknown for part or all of the branch-miss window, most of them behind translation tags that the workload never
writes, the line buffer's read data, which it never reads, and the memory test's state.

SRAM Liberty
~~~~~~~~~~~~

Sign-off's power check reads copies of the SRAM Liberty that differ from the kit's in one arc. The read data
(``A_DOUT``) arc from ``A_CLK`` is combinational there, and ``rising_edge`` in the kit. The kit's cell has no
flip-flop group, so with a ``rising_edge`` arc the timer takes ``A_DOUT`` for a register output that it cannot
derive an activity for. It then drops the simulated activity of the read data nets, and their 640 driver pins
and the 640 data pins of the flops that capture them keep an unknown activity, which counts as zero. That loses
0.024 mW of switching and 0.111 mW of flop internal power (88.822 mW instead of 88.958 mW, r10 build).

Sign-off reads its copies without any clock defined. This report reads the functional constraints, and there a
combinational arc from ``A_CLK`` carries the clock onto the read data nets, where the timer uses the clock's
activity of two toggles a cycle whatever is annotated (95.951 mW, r10 build). ``scripts/power_liberty.py``
therefore writes copies of the kit's three typical files to ``build/power/RELEASE/liberty``, in which the read
data arc is combinational and related to ``A_MEN``, with the same tables. It fails unless it finds exactly one
such arc in each file. The copies are read by this report alone and never for timing.

Annotation
~~~~~~~~~~

Every pin of a net takes that net's activity. On the r10 build the report annotates 69,326 nets (69,343 in
release 1.1) and no net is left without activity. The timer keeps the clock's own activity, two toggles a cycle
at duty 0.5, on the clock network ahead of the clock gates whatever is annotated there. These 11,230 pins are
accepted only because the simulation gives each of their nets the same activity within 0.1%, and any other pin
that does not take the simulated activity fails the report. Past the clock gates the simulated activity holds,
which matters because the gated clocks of the translation tag banks do not toggle in the branch-miss window.
The 1,656 outputs of spare cells that have no net (1,639 in release 1.1) take no activity and are left out.

Partition by unit
~~~~~~~~~~~~~~~~~

Synthesis builds each unit in place, so every cell name starts with its unit's path, and the layout stages add
cells at the top level under names of their own. Every cell falls in the first row whose rule it matches, in
this order, so that no cell counts twice and the rows add up to the total:

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - dictionary macros, line macros, translation entry macros
     - cell ``RM_IHPSG13_1P_256x16_c2_bm_bist``, ``RM_IHPSG13_1P_64x64_c2_bm_bist``,
       ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - spare cells
     - ``spare_*``
   * - clock tree
     - ``clkbuf_*``
   * - port buffers
     - ``input<n>``, ``output<n>``, ``scan_out_<n>_buffer``
   * - repair buffers
     - ``rebuffer<n>``, ``hold<n>``, ``fanout<n>``, ``load_slew<n>``, ``max_cap<n>``, ``split<n>``, ``wire<n>``
   * - decode lane 0 to 7
     - ``g_lane[i].*``
   * - slot distributor
     - ``u_slot_locator.g_distributed.u_slot_distributor.*``
   * - slot locator
     - ``u_slot_locator.*``
   * - line aligner, line assembler, fetch queue, line tags, translation, fill master, config unit, memory BIST
     - ``u_line_aligner.*``, ``u_line_assembler.*``, ``u_fetch_queue.*``, ``u_line_tags.*``, ``u_translation.*``,
       ``u_fill_master.*``, ``u_config_unit.*``, ``u_memory_bist.*``
   * - ties, decap, fill, antenna diodes
     - cell ``sg13g2_tiehi`` or ``sg13g2_tielo``, ``sg13g2_decap_*``, ``sg13g2_fill_*``, ``sg13g2_antenna*``
   * - top-level logic
     - every other cell

The macros are matched first, so a lane's row holds its logic without its two dictionaries. Scan flops carry the
name of the register that they replaced and count in their unit. The clock gates of the tag banks count in the
translation and line tags rows. At eight lanes the slot locator takes its direct path and has no slot
distributor, so that row is empty. The spare cells include their tie cells, and in release 1.1 the 17 spares
that the ECO connected.

Partition by kind
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Contents
   * - clock network
     - internal and switching power of the cells that drive a clock (2,081 clock buffers and inverters and 16
       clock gates), so with the wire and the clock pins of every clock net
   * - register internal
     - internal power of the 10,306 flip-flops, their clock pins included
   * - combinational logic and data nets
     - internal power of every other cell, and the switching power of every data net
   * - macros
     - internal power of the 22 SRAMs
   * - leakage
     - leakage of every cell

The switching power of a net is counted at its driver. The switching of register outputs and SRAM read data is
data-net switching and goes to the combinational logic and data nets row. The nets driven by input ports have
no driver inside the block and carry no switching power, as in sign-off's figure. A third table gives internal,
switching and leakage power for each group of cells.

Checks
~~~~~~

The report fails, and writes neither ``report.txt`` nor any table, when

- the final netlist, DEF or SPEF is missing or empty, or a window has no FIGURE lines
- the dump is missing or empty, does not cover a window, was made in a run that printed other windows, or leaves
  a net unknown for any part of a window
- a window's activity file is missing or empty when the timer starts
- a net of the design finds no activity, or a pin takes other than the simulated activity, the clock pins above
  aside
- the cells do not add up to the timer's total within 0.01% (the timer's design total leaves out about 3 uW that
  its per-cell figures hold)
- the total of the branch-miss window lies more than ``POWER_TOLERANCE`` (3%) from ``power_mw`` in the sign-off
  report of the same release, or that report is missing

``make power-report-bad-inputs`` (``tests/power/bad_inputs.sh``) runs each check once on a bad input, starting
from the finished report (``build/power/2.0``), and passes only when every case fails with its own message. The cases
that run the analysis copy the activity of every window of that report and spoil the branch-miss window's. On
run r11's build all 11 cases failed as they must, in 3 min 56 s, and again on run r13's build of release 2.0. The script of commit 0aca0d4 copied the
branch-miss window's activity alone, and once the report read four windows by default, ``missing_net`` and
``kit_liberty`` failed on the stream window's missing activity instead of their own message, so the target
failed on r11's build (9 passed, 2 failed) until the script copied every window. The messages:

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Message
   * - ``empty_dump``, ``missing_dump``
     - an empty dump, no dump
     - ``empty.vcd is empty``, ``none.vcd does not exist``
   * - ``window_outside_dump``
     - the window moved to 40,000 to 45,000 ns
     - ``the dump does not cover 40000 to 45000 ns``
   * - ``other_window``
     - the dump asked for 23,000 to 28,000 ns
     - ``is not the one that the dump was asked to cover``
   * - ``unknown_window``
     - a window that the run does not print
     - ``the run prints no FIGURE no_such_window_start_ns``
   * - ``unknown_nets``
     - a dump from the four-state start
     - ``5637 nets are unknown for part of the window``
   * - ``no_activity``
     - no activity file
     - ``window branch_miss has no activity``
   * - ``missing_net``
     - one net taken out of the activity file
     - ``1 nets find no activity, such as cfg_in_ready``
   * - ``kit_liberty``
     - the kit's SRAM Liberty
     - ``1280 pins take a default activity``
   * - ``signoff_difference``
     - a tolerance of 0.01%
     - ``88.961 mW lies +0.04% from sign-off's 88.921 mW``
   * - ``no_signoff_report``
     - no sign-off report
     - ``no sign-off report at ... to compare with``

``tests/power/test_activity.py``, in CI, holds the converter to the counting rules above on small dumps. It
failed all but two of its 12 checks when its windows were given in the wrong unit.

Results of run r11
~~~~~~~~~~~~~~~~~~

The report covers the four windows of the workload run. With all four, each release took about three minutes
(3 min 04 s for release 1.0, 3 min 15 s for release 1.1, run r11). On the r10 build, with the branch-miss
window alone, each took about one minute: 14 to 17 s for the two runs and the activity, 41 to 46 s for the
timer and 2 s for the tables. Run r11 gives the same branch-miss figures as that single-window report, to the
last digit. The tables below are the branch-miss window's; ``runs/r11_power_baseline.rst`` gives all four
windows.

.. list-table::
   :header-rows: 1

   * - Release
     - This report (mW)
     - Sign-off ``power_mw``, r11 (mW)
     - Difference
     - Flip-flops started at zero, r10 build (mW)
   * - 1.0
     - 88.961
     - 88.921
     - +0.040 mW (+0.04%)
     - 88.920
   * - 1.1
     - 88.969
     - 88.929
     - +0.040 mW (+0.04%)
     - 88.929

Every flip-flop toggles as in sign-off's run within one toggle. The difference lies in 854 nets that toggle
here and stand still in sign-off's run, in the translation unit (0.021 mW) and in repair buffers (0.017 mW). They
follow the lookup address through the logic that selects among the tag flops. Of the 1,849 tag flops that the
workload never writes, 517 start at one here and 80 in sign-off's run, so here that logic sees different values
far more often. With ``POWER_START=zero`` every net's toggle count matches sign-off's within one
and the totals fall to 88.920 and 88.929 mW. Seeds 2 and 3 give 88.958 and 88.961 mW for release 1.0. We keep a
random start, because the flip-flops of the chip start in no known state.

.. list-table::
   :header-rows: 1

   * - Unit (branch-miss window)
     - Cells
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - dictionary macros
     - 16
     - 0.931
     - 0.931
   * - line macros
     - 4
     - 1.522
     - 1.522
   * - translation entry macros
     - 2
     - 2.143
     - 2.143
   * - spare cells
     - 2,322
     - 0.990
     - 0.991
   * - clock tree
     - 2,081
     - 23.916
     - 23.922
   * - port buffers
     - 544
     - 0.116
     - 0.116
   * - repair buffers
     - 16,370
     - 4.695
     - 4.697
   * - decode lanes 0 to 7
     - 489 to 839 each
     - 1.350 to 1.438 each, 11.185 in all
     - the same
   * - slot distributor
     - 0
     - 0
     - 0
   * - slot locator
     - 1,245
     - 4.838
     - 4.838
   * - line aligner
     - 5,533
     - 5.636
     - 5.636
   * - line assembler
     - 2,987
     - 5.775
     - 5.775
   * - fetch queue
     - 5,042
     - 2.651
     - 2.652
   * - line tags
     - 8,048
     - 2.884
     - 2.884
   * - translation
     - 15,240
     - 12.809
     - 12.809
   * - fill master
     - 4,677
     - 7.244
     - 7.244
   * - config unit
     - 533
     - 1.046
     - 1.046
   * - memory BIST
     - 254
     - 0.564
     - 0.564
   * - ties, decap, fill, antenna diodes
     - 1, 9,049, 90,700, 6
     - 0.000, 0.007, 0.000, 0.000
     - the same
   * - top-level logic
     - 22
     - 0.007
     - 0.007

.. list-table::
   :header-rows: 1

   * - Kind (branch-miss window)
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - clock network
     - 23.956
     - 23.961
   * - register internal
     - 51.282
     - 51.282
   * - combinational logic and data nets
     - 9.127
     - 9.131
   * - macros
     - 4.571
     - 4.571
   * - leakage
     - 0.024
     - 0.024

.. list-table::
   :header-rows: 1

   * - Cells, release 1.0
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
   * - clock network (2,097)
     - 10.997
     - 12.959
     - 0.001
   * - flip-flops (10,306)
     - 51.282
     - 1.164
     - 0.007
   * - SRAMs (22)
     - 4.571
     - 0.024
     - 0.001
   * - other cells (157,498)
     - 1.697
     - 6.243
     - 0.014
   * - total
     - 68.547 (77.1%)
     - 20.389 (22.9%)
     - 0.024

Internal power of the flip-flops is 58% of the window's power, and most of it is clocking. A flip-flop whose
output stays still in the window draws 3.9 uW on average (4,206 of them), and one whose output changes 5.7 uW
(5,956). Release 1.1 adds 0.008 mW over 497 cells, as sign-off also finds. Of this, 0.005 mW is switching in the
clock tree, because sign-off's extraction of release 1.1 gives some clock nets more capacitance although their
wiring is release 1.0's (``clknet_8_214__f_clk`` 0.167 pF against 0.160 pF).

What the report leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The simulation has no delays, so glitches are not counted, as in sign-off's figure.
- The copies of the SRAM Liberty index the read data slew by the transition at ``A_MEN`` instead of ``A_CLK``.
  Only the data pin power of the capturing flops depends on that slew.
- Only the typical corner is reported.
- Only the branch-miss window has a sign-off figure to compare with. The other three windows rest on the same
  netlist, parasitics, Liberty and counting rules, and on the same checks of their activity.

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
