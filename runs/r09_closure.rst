r09: closure of the frozen RTL at sign-off's corners
====================================================

r09 is the layout of commit 0bf7ef3, built by ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
with an empty build folder and eight threads. The RTL is the frozen one of b1f58e2. The trials that led to it
(r09a to r09q below) were built in build folders of their own from the same synthesized netlist, each from the
floorplan on, and judged at global and detailed route, some with ``signoff run --only slack,electrical,clocks``.
The layout of trial r09p is the one that r09 rebuilt, figure for figure.

Synthesis to the final DEF took about 2 minutes, the stream and both fills with the first fill's timing 6.5
minutes, the own checks of ``make signoff`` (floorplan, routing, spares, scan shift, fill windows, fill timing,
reset, faulty macros, lane counts) about 4 minutes, and the sign-off command 33 minutes; 46 minutes in all:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 178 s
   PASS  electrical   19 of 19 items passed, 172 s
   PASS  gatesim      22 of 22 items passed, 222 s
   PASS  power        3 of 3 items passed, 315 s
   PASS  ir           2 of 2 items passed, 474 s
   PASS  rtl          7 of 7 items passed, 625 s
           note: not a full proof: 9 of 33937 compare points rest on 20000 random cycles (u_translation.s2_prefix[1], ...
   PASS  routing      6 of 6 items passed, 658 s
   PASS  lvs          12 of 12 items passed, 864 s
   OPEN  drc          3 of 9 items passed, 2156 s
           fail rule/M3Fil.h: 6 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2
                chip area [%]: 25.00' at (1200.00, 1200.00) in cdu, (1600.00, 800.00) in cdu, (1600.00, 1200.00) in cdu ...
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv``. ``make handoff`` and ``make handoff-check`` then ran on the same build
(1 min 4 s and 19 s with four threads) and passed; ``doc/integration.rst`` gives their results.

Timing at sign-off's corners
----------------------------

Sign-off extracts the routed design once with the kit's rules and reads that SPEF at the slow corner with every
capacitance 12% up (``*C_UNIT 1.12 PF``), at the typical corner as it is and at the fast corner 12% down. The
flow's routed repair used to time the nominal extraction at both corners, and held a setup margin of 0.3 ns and a
capacitance margin of 10% for the difference. Now the repair extracts with a copy of the rules whose capacitance
columns are scaled by 1.12 (``scripts/scale_rules.py``; the resulting SPEF equals the nominal one times 1.12 net
for net), and the routed timing reads one copy of the extraction per corner, scaled as sign-off scales it.

``flow/endpoints.tcl`` writes the flow's worst setup endpoints at the slow corner and hold endpoints at the fast
corner, with the ``func`` constraints, and ``scripts/compare_endpoints.py`` compares them with a sign-off run's
``sta.tsv`` endpoint by endpoint. Gap is the flow's slack minus sign-off's on sign-off's 20 worst endpoints:

.. list-table::
   :header-rows: 1

   * - Layout and flow timing
     - Setup gap (ns): least, mean, most
     - Hold gap (ns): least, mean, most
   * - r08, nominal extraction (before)
     - +0.013, +0.107, +0.324
     - +0.006, +0.012, +0.046
   * - r08, the same routes read at sign-off's corners
     - -0.215, -0.070, +0.011
     - -0.005, +0.009, +0.049
   * - r09, flow as built (after)
     - -0.036, -0.014, -0.006
     - -0.036, -0.008, +0.001
   * - r09, with the cell Liberty that sign-off reads
     - -0.021, +0.006, +0.014
     - -0.014, +0.001, +0.009

Two causes remain. The flow reads the kit's cell library (revision 0.1.4), and sign-off an older copy from the
flow platform (revision 0.1.3), whose cells are faster, so the flow is the more pessimistic on most paths. With
the same Liberty the gap is the extraction alone: the router's extraction engine against the one sign-off runs.
Timed with sign-off's own SPEF, the flow's timer agrees with sign-off within 0.008 ns on its 500 worst
endpoints (trial r09l). By the flow's own slack on r09:

.. list-table::
   :header-rows: 1

   * - Flow setup slack (ns)
     - Endpoints
     - Most optimistic gap, flow as built
     - Most optimistic gap, sign-off's Liberty
   * - 0 to 0.2
     - 46
     - -0.007
     - +0.012
   * - 0.2 to 0.3
     - 296
     - -0.004
     - +0.016
   * - 0.3 to 0.5
     - 1,039
     - +0.003
     - +0.062
   * - 0.5 to 1.0
     - 2,570
     - +0.037
     - +0.142

On trial r09i one near-critical path (the fetch queue's ``head_entry`` into ``fetch_rsp_data[109]``) read 0.041 ns
more optimistic in the flow than at sign-off. That is the largest optimistic gap seen on a path with less than
0.2 ns of flow slack, so the setup margin is 0.05 ns. The flow's total capacitance lies 2% above sign-off's
(median net 4% above), and the electrical check passes with the routed capacitance margin at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (margin 0.3 ns, 10%)
     - r09 (margin 0.05 ns, 0%)
   * - Cell area, logic and buffers (fill, decap and macros left out)
     - 1,214,763 um2, 70,183 cells
     - 1,201,033 um2, 70,152 cells
   * - Instances with fill and decap
     - 165,495
     - 169,923 (larger die)
   * - Flow setup and hold after the routed repair
     - +0.153 / +0.102 ns (nominal)
     - +0.136 / +0.033 ns (slow x1.12 / fast x0.88)
   * - Sign-off setup (``func``, slow) and hold (fast)
     - +0.059 / +0.064 ns
     - +0.173 / +0.065 ns

The change saves 13,730 um2 (1.1%) of cell area and 31 cells. The flow's hold of +0.033 ns is read at the fast corner with
capacitance 12% down, and the repair extracts both corners at the slow corner's capacitance, so it pads hold
less than sign-off reads (+0.065 ns).

Metal fill and timing
---------------------

Fill stands 0.42 um from wires on Metal1 to Metal5, and neither the flow nor sign-off times it.
``flow/fill_timing.tcl`` bounds its effect: it draws every fill box of a GDS into the routed database as part
of the VSS grid, extracts, and times both corners as above. Tied to ground, each fill shape adds the most
capacitance that it can to the wires beside it, so the floating fill of the layout loads them less.

On r08's fill the bound took setup from -0.117 to -0.413 ns in the flow's view at the slow corner (a second
trial with the fill of r09k took a path of chained buffers from +0.475 to -0.033 ns). Fill now keeps 1.0 um
from the wires of the critical nets on their own layer, and 0.2 um off their footprint on the layers above and
below. The routed stage lists the clock nets and the nets within 0.15 ns of failing; a first fill on Metal1 to
Metal5 is timed with the bound, and the nets of every path that it brings within 0.1 ns of failing join the
list for the second fill, which is the one signed off. The routed repair keeps 0.75% of the period in hand and
7.5% on the wire capacitance of the nets near its target for the fill. Metal4 takes larger pieces (5 um at
1 um gaps) to keep its density with the wider keep-out.

.. code-block:: text

   critical wires: 2211 nets (2098 clock nets), 39891 boxes                   (routed stage)
   fill timing: with_fill setup -0.115 ns (slow), hold 0.094 ns (fast)        (first fill)
   critical wires: 4652 nets (2098 clock nets), 66796 boxes                   (after the first fill)
   fill timing: without_fill setup 0.136 ns (slow), hold 0.033 ns (fast)
   fill timing: with_fill setup 0.108 ns (slow), hold 0.092 ns (fast)         (second fill, signed off)

.. list-table::
   :header-rows: 1

   * - Figure, flow view with the fill tied to ground
     - r08 fill
     - r09 fill
   * - Setup, slow corner
     - -0.117 to -0.413 ns
     - +0.136 to +0.108 ns
   * - Hold, fast corner
     - +0.079 to +0.094 ns
     - +0.033 to +0.092 ns
   * - Lowest inside-die window (``make check-fill-windows``)
     - Metal4 31.99%
     - Metal4 31.01%
   * - Lowest global density (KLayout over the L)
     - Metal2 and Metal3 above 35%
     - Metal3 35.95%

Hold gains from the fill, since it can only delay a data net, and the clock nets keep it clear. ``make
fill-timing`` fails when either slack goes negative with the fill counted. It was seen failing on r08's GDS.

Global-route overflow
---------------------

The count is of gcell edges short of tracks in the congestion report of the route stage's first global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Edges over (first route)
     - Flow setup / hold after routing (ns)
   * - r08
     -
     - 204 (tracks)
     - +0.153 / +0.102 (nominal)
   * - r09a
     - rail stacks removed under the TopMetal1 strap at the line buffer column's west edge; slow-corner repair
     - 44 (57 tracks)
     - +0.043 / +0.057
   * - r09b
     - soft blockage over the top channel's west mouth, where the fetch queue had spread
     - 36 (41 tracks)
     - +0.049 / +0.058
   * - r09c
     - top vias removed as well, SRAM clock taps chosen by the slack of each side
     - 42
     - -0.334 / +0.057 (not kept)
   * - r09d
     - soft blockages over every channel mouth, top vias and taps as before
     - 11
     - +0.044 / +0.045
   * - r09e
     - rail stacks of four cut columns
     - 2
     - +0.052 / +0.047
   * - r09f
     - soft blockage over the strip along the column's west edge, and one at the notch's inner corner
     - 2
     - +0.056 / +0.054
   * - r09h
     - the global router's rounds given in full (it stopped at round 17 all the same; not kept)
     - 2
     - +0.056 / +0.054
   * - r09k
     - setup margin 0.05 ns, fill share, entry clock lead
     - 1
     - +0.144 / +0.062
   * - r09m
     - corner blockage removed (it had not helped)
     - 1
     - +0.139 / +0.072
   * - r09p
     - outline 2,200.32 x 1,890.0 um, mouth blockages 10 um west and 30 um east of the column
     - 5
     - +0.136 / +0.033
   * - r09q
     - stacks removed on the three straps within 60 um, down to the die's foot (not kept)
     - 3
     - -0.365 / +0.065

From r09k on, the floorplan check failed: the arm reached 61.2% of its rows (limit 60%), and the elbow and fill
regions stood at 59.8%. Placement-only trials that each left out one of the three overflow fixes put the arm at 60.3% to
61.0%, against 59.5% on r08: about 0.5% of cell area more, the fetch queue's cells and the buffers on its paths.
A lower placement density (0.53, r09n) left the arm at 60.5% and routed setup at -0.451 ns. A partial
blockage over the arm during global placement pushed the elbow and fill regions over at 90% of the arm's
capacity, and at 97% it passed every region but left 12 edges over at the first route. The outline had
room for that: at 2,189.76 x 1,878.66 um the frozen netlist started at 56.6%, and the locked goal is the box of
56%. r09p grows the box by 22 sites and 3 rows, to 4,158,605 um2 and 55.8%, which brings every region to 59.3%
or less.

The five edges left on r09 lie at the foot and the top of the column's west edge (1,346, 245 and 1,339, 850 and
878) and at the first VSS strap in the channel above bank 2 (1,390, 727 and 936), each by one or two tracks
against the capacity that the layer adjustment of 0.05 leaves. The detailed router closes them with no
violation. The target of zero is missed; the row stays in ``signoff/pending`` with this figure, and
``scripts/check_route.py`` now bars the count in CI (with the row taken out of the pending list it fails on r09's
summary).

SRAM input paths
----------------

The worst sign-off path of r08 ran from ``u_translation.head_group[3]`` through the lookup logic to an entry
macro's ``A_MEN`` (+0.059 ns), with a ``nand4_1`` driving 65 fF at a slew of 1.18 ns. The nominal-RC repair read
that path at +0.183 ns and left it; at the slow corner's capacitance it is repaired like any other. With that
repair (trial r09i), the class of register-to-macro-input paths read at sign-off:

.. list-table::
   :header-rows: 1

   * - Macro
     - Worst input (ns), r09i
     - Worst read (ns), r09i
     - Worst input (ns), r09
     - Worst read (ns), r09
   * - entry 0
     - +0.178 (``A_MEN``)
     - +0.445
     - +0.425
     - +0.231
   * - entry 1
     - +0.204 (``A_MEN``)
     - +0.317
     - +0.391
     - +0.328
   * - line banks 0 to 3
     - +0.508 or more
     - +0.218 or more
     - +0.754 or more
     - +0.173 or more
   * - dictionaries
     - +0.656 or more
     - +0.177 or more
     - +0.717 or more
     - +0.264 or more

Every macro's clock is taken 0.3 ns ahead of the registers that capture its read data, which gives the read path
that much against the macro's long clock-to-output and takes it from the inputs. The entry macros were the only
ones whose inputs had less slack than their reads, so their lead is now 0.15 ns (``entry_clock_lead``). A
trial that chose every macro's tap by the slacks at the clock-tree stage (r09c) moved most dictionary clocks
0.5 to 1.6 ns early on estimates taken before repair, and routed setup fell to -0.334 ns, so it was dropped.

Equivalence
-----------

The ``rtl`` check still leaves ``u_translation.s2_prefix[1]`` to ``[9]`` to its random runs. Synthesis builds
the sum of fifteen lengths as one multi-operand sum, and the check's RTL reader folds the RTL's adder tree into
one as well, so the two sides share no intermediate sum and SAT misses its conflict limit of 3,000 (bit 1 needs
29,110; bits 2 to 9 stay open at 300,000). Holding the tree as written in synthesis closed bit 1 only and cost
0.41 ns of setup (``prefix_sum_trial.rst``). The project's own equivalence proof of the final netlist against
the RTL (``make equivalence-final``, in CI) covers every register, these nine included.

What was not checked
--------------------

- The fill bound grounds the fill. No extraction of floating fill was made, so the real effect is bounded, not
  measured.
- The flow's extraction reads some paths with ample slack up to 0.142 ns more optimistic than sign-off's
  (with the same Liberty). No path with less than 0.3 ns of flow slack showed more than 0.016 ns.
- Sign-off reads cell Liberty revision 0.1.3 and the flow 0.1.4; the flow's worst setup (+0.136 ns) is read
  with the newer one.
