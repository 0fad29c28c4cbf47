Run r20: release 2.4
====================

Release 2.4 carries release 2.3's three mends of the RTL (the fill master forgets its last line at the flush of
ENABLE and FLUSH, the memory test clears ``running`` at the edge that sets ``finished``, DISABLE waits for the
fetch port to close with the enable clear) as a metal-only ECO on release 2.2's routed database. Release 2.3 had
laid the mended RTL out anew, and its run r19 lost figures that release 2.2's database held:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r18)
     - Release 2.3 (r19)
   * - supply contract, largest spread held at the stream window, VDD / VSS
     - 5.92 / 5.08 mV, held
     - 4.66 / 2.72 mV, not held
   * - block's drop at 1.25 times the branch-miss power, VDD / VSS
     - 0.463% / 0.475%
     - 0.455% / 0.510%
   * - branch-miss power (sign-off)
     - 44.726 mW
     - 45.703 mW
   * - first global route, gcell edges at or over capacity
     - 7
     - 22

The mended RTL synthesizes to 54,092 cells against 54,336, but the new run of the flow placed it at a density of
0.52 (0.54 put the arm region over its 60% budget), and the spread placement grew the clock tree to 14 levels and
2,701 cells and moved current onto the bottom row's Metal1 rails beside south taps T4 and T5. Release 2.2's routed
database was the best one for these figures, so the release goes on from it.

The ECO
-------

``rtl/``, ``tests/``, ``flow/route.tcl`` and ``flow/settings.tcl`` go back to release 2.2's (commit 1f265e3), and
``make`` rebuilds release 2.2's routed database from them byte for byte (``build/flow/5_route.def`` equal to the
rebuild of r18 at commit 1f265e3, 8 threads). The RTL change of commit 0d15f27 and its tests become
``eco/rtl.patch`` and ``eco/bench.patch``, which ``make eco-source`` applies to a copy. The stage ``flow/eco.tcl``
reads the routed database, finds each changed cone by query and checks the cells that it expects:

- **Fill master.** ``last_valid`` loads from an a21oi of the set term, its own complement and the reset. Three
  ``buf_2`` spares carry the configuration unit's flush register 1,764 um to a nor2 and an inverter beside the
  a21oi, which put the flush into its reset input (B1).
- **Configuration unit.** The fetch port's ready reaches the unit through buffers and feeds two cells: the and3 of
  the closing term and a nor2 that is high while the ready and ``cfg_out_valid`` are both low. Synthesis had used
  that the two are never high together, and the nor2 stands in for the ready term in ``disable_wait``'s next
  value and in the status load. A nand2 and an inverter form DISABLE's answer (``disable_wait`` and that nor2),
  which replaces the nor2 at both loads, and the answer's complement replaces the ready at the and3.
- **Memory test.** An inverter of the drain's end and an and2 with the enables' next value form
  ``test_continues`` for the three macro BIST enables, a mux2 chooses ``running``'s next value by ``start`` (the
  old next value while ``start`` is high, ``test_continues`` otherwise), and the test clock enable's nor3 takes
  the reset in place of ``running``.

The other 70,415 routed nets are held as special wiring while the changed nets route, and
``scripts/splice_routes.py`` puts their wires into the edited design. ``flow/final.tcl`` reads it back and fails
on a changed instance count, a router violation, an antenna violation or an unrouted net. Ten spares are used (3
``buf_2``, 3 ``inv_1``, a nor2, a nand2, an and2 and a mux2), 30 nets routed again, no cell added, moved or
resized.

.. image:: ../doc/images/cdu_eco.png
   :width: 640

Trials
------

All on the build of release 2.2's database, 8 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares, nets
     - Flow setup / hold (ns)
     - Result
   * - r20a: the flush through an inverter and an and2 in front of ``last_valid``'s D; the and3's ready pin
       tied to its command decode input
     - 8, 25
     - +0.193 / +0.055
     - the proof of the final netlist against the patched RTL fails at ``cfg_out_data[20]``: ``disable_wait``'s
       next value keeps the nor2 of ready and ``cfg_out_valid`` as a factor
   * - r20 (first), commit 33f3d03: the answer in the configuration unit as above
     - 10, 29
     - +0.193 / +0.055
     - proved; whole sign-off OPEN on the density rows only, but 44.735 mW and a ``VSS`` drop of 0.38017%
       against release 2.2's 44.726 mW and 0.38000%
   * - the flush into the a21oi's reset input
     - 10, 30
     - +0.193 / +0.055
     - 44.735 mW
   * - the same, the changed nets at three times the spacing (commit c75a592)
     - 10, 30
     - +0.188 / +0.055
     - 44.727 mW; drop 0.37042% / 0.38008%
   * - the same at four times the spacing
     - 10, 30
     - +0.189 / +0.056
     - 44.728 mW

The power figures are the sign-off command's power check alone on each trial build, against 44.726 mW for
release 2.2's database read the same way. Its per-instance table put the first whole run's 9 uW on clock
buffers along the flush's route (``clkbuf_leaf_1_clk`` +2.8 uW, ``clkbuf_leaf_17_clk`` +2.5 uW,
``clkbuf_leaf_126_clk``, ``_120_clk`` and ``clkbuf_10_5__f_clk`` +0.5 to 0.7 uW each): the new wires ran at the
least spacing beside clock spines on Metal4 and Metal5, and the clock toggles twice a cycle into their coupling.
At three times the spacing 0.9 uW is left, most of it on ``clkbuf_leaf_120_clk`` beside the memory test's spares
(+0.37 uW) and on the nor2 of the ready, whose load is now the answer's nand2 (+0.24 uW). The rule is dropped from
the spliced nets' entries, because the edited design does not define it; the wires keep its spacing.

Run
---

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit c75a592 with an empty build
folder (80 minutes with the grid checks), then ``make power-report``, ``make handoff``, ``make grid-em-map``,
``make handoff-check``, ``make sram-leads`` and ``make eco-mutant-draws`` on the same build. The flow rebuilt
release 2.2's routed database byte for byte, and the ECO stage gave the same final DEF as the trial build.
``make handoff-check`` passed: 541 pins equal to release 1.0's LEF, the timing models within 5.9 ps of the block
at every port, the scan chains traced and the memory test runs on the final netlist as they must (the five
faulty-macro runs report exactly their macros). The command:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 254 s
   PASS  slack        30 of 30 items passed, 332 s
   PASS  power        3 of 3 items passed, 468 s
   PASS  frozen       17 of 17 items passed, 653 s
   PASS  ir           2 of 2 items passed, 758 s
   PASS  rtl          7 of 7 items passed, 817 s
   PASS  lvs          12 of 12 items passed, 1110 s
   OPEN  drc          3 of 9 items passed, 2696 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF OPEN cdu (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The DRC check ran the six density rules of the ``tool:`` rows again, and they fail on the same notch windows as in
every run since r08; ``make check-fill-windows`` passes (lowest Metal3 32.32%). ``make grid-em`` then read:

.. code-block:: text

   GRID EM PASS
   OPEN  VDD: the drop with every tap at one potential, 0.4630% at 1.25 times the branch-miss power, is over the block's share of 0.45%, listed as grid_drop_share in signoff/pending
   OPEN  VSS: the drop with every tap at one potential, 0.4751% at 1.25 times the branch-miss power, is over the block's share of 0.45%, listed as grid_drop_share in signoff/pending
   GRID CONTRACT OPEN: grid_drop_share, the drop is over the block's share

and ``make signoff`` ended with status 0. The first r20, at commit 33f3d03 with the old contract check, ended with
status 2 on the same drop share.

Before and after
----------------

Slack in ns from the sign-off command's timing of every endpoint, other figures from the run's reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r18)
     - Release 2.3 (r19)
     - Release 2.4 (r20)
   * - ``func`` setup, slow / typical / fast
     - +0.365 / +1.737 / +2.146
     - +0.324 / +1.551 / +2.072
     - +0.365 / +1.737 / +2.146
   * - ``func`` hold, slow / typical / fast
     - +0.280 / +0.172 / +0.082
     - +0.252 / +0.174 / +0.057
     - +0.280 / +0.172 / +0.082
   * - ``shift`` setup, slow / typical / fast
     - +12.174 / +13.139 / +13.686
     - +12.191 / +13.142 / +13.649
     - +12.174 / +13.139 / +13.686
   * - routed flow timing, setup / hold; with the fill tied to ground (``make fill-timing``)
     - +0.188 / +0.055; +0.117 / +0.086
     - +0.145 / +0.050; +0.097 / +0.055
     - +0.188 / +0.055 (ECO stage +0.188 / +0.055); +0.117 / +0.086
   * - first global route overflow (gcell edges)
     - 7
     - 22
     - 7 (release 2.2's route)
   * - synthesized cells; placed cells; cell area
     - 54,336; 71,257; 1.2446 mm2
     - 54,092; 71,924; 1.2379 mm2
     - 54,336 (54,092 in the reference synthesis); 71,257; 1.2446 mm2
   * - clock cells (tree levels)
     - 2,630 (13)
     - 2,701 (14)
     - 2,630 (13)
   * - wire length
     - 5.675 m
     - 5.669 m
     - 5.680 m
   * - clock latency and skew (sign-off, slow, with OCV); port skew
     - 2.257, 0.361; 0.221
     - 2.358, 0.363; 0.238
     - 2.257, 0.361; 0.221
   * - power, branch-miss window (sign-off)
     - 44.726 mW
     - 45.703 mW
     - 44.727 mW
   * - IR drop (sign-off, all taps at one potential), VDD / VSS
     - 4.45 / 4.56 mV (0.3704% / 0.3800%)
     - 4.37 / 4.90 mV (0.41%)
     - 4.45 / 4.56 mV (0.3704% / 0.3801%)
   * - block's drop at 1.25 times the branch-miss power, VDD / VSS
     - 0.4630% / 0.4750%
     - 0.4550% / 0.5099%
     - 0.4630% / 0.4751%
   * - supply contract, spread held at the stream window, VDD / VSS
     - 5.918 / 5.076 mV
     - 4.66 / 2.72 mV
     - 5.918 / 5.076 mV
   * - supply contract, spread held at the branch-miss window, VDD / VSS
     - 10.262 / 10.343 mV
     - 9.62 / 9.84 mV
     - 10.263 / 10.341 mV
   * - grid current, all taps, least margin at 1.25 times the stream window
     - 1.34x
     - 1.31x
     - 1.34x
   * - decap; spares, farthest point from a free spare flop
     - 6.19%; 2.32%, 143.9 um
     - 6.11%; 2.30%, 143.9 um
     - 6.19%; 2.31% (10 used), 143.9 um
   * - fill windows inside the outline, lowest: Activ / Metal1 / Metal2 / Metal3 / Metal4 / Metal5
     - 37.01 / 42.25 / 33.83 / 32.32 / 33.74 / 36.74%
     - 36.82 / 41.95 / 33.89 / 32.31 / 32.99 / 35.31%
     - 37.01 / 42.25 / 33.80 / 32.32 / 33.64 / 36.74%
   * - coverage, mutants of the default draw
     - 99.59% / 98.74%; 27 of 30, 15 of 20
     - 99.60% / 98.74%; 27 of 30, 15 of 20
     - 99.59% / 98.74%; 27 of 30, 15 of 20
   * - gate tests
     - 74 cases, 74 passed
     - 73 cases, 73 passed
     - 73 cases on the patched RTL, 73 passed

The branch-miss power is 0.9 uW above release 2.2's and the ``VSS`` drop 0.0001 points, from the changed nets
(see Trials). Every other figure that the sign-off command gives equals release 2.2's at the precision it prints.

Clock arrival from ``clk`` (``make handoff-clocks``, per-corner parasitics, no OCV) equals run r18's within 1
ps: at the slow corner 1.929 / 2.072 / 2.224 ns (spread 0.295) for the ungated registers, 1.968 / 2.074 / 2.292
ns (0.323) for the gated ones and 1.656 / 1.731 / 1.837 ns (0.181) for the SRAM clock pins; the typical SRAM
spread reads 0.136 against 0.137 ns and the fast gated maximum 1.072 against 1.071 ns.

Power by window (``make power-report``, typical corner), total and clock network in mW:

.. list-table::
   :header-rows: 1

   * - Window
     - Release 2.2 (r18)
     - Release 2.3 (r19)
     - Release 2.4 (r20)
   * - branch miss
     - 44.804, 14.17
     - 45.786, 15.05
     - 44.805, 14.17
   * - stream
     - 138.442, 24.43
     - 139.314, 25.24
     - 138.449, 24.44
   * - hit loop
     - 55.336, 11.65
     - 56.114, 12.34
     - 55.337, 11.65
   * - quiet
     - 17.430, 9.62
     - 18.325, 10.52
     - 17.430, 9.62

The SRAM leads are release 2.2's, since ``make sram-leads`` reads the clock-stage, global-route and routed
databases before the ECO: every macro within 0.047 ns of its lead after the clock stage, 0.160 ns after the
global route and 0.097 ns routed (line bank 2, then bank 3), least read slack +0.347 ns at the slow corner.

Verification of the patched RTL: the copy's unit tests, with the three port fault tests, the four-state check, the
faulty-macro runs, the lane counts and 73 gate test cases pass (``make eco-tests``); the sign-off command's default
mutant draw on the patched RTL catches 27 of 30 and 15 of 20. ``make eco-mutant-draws``: draw 2 27 and 18, draw 3
25 and 18 (29 of 30 and 19 of 20 with the unit tests of the copy's survivor list), draw 4 26 and 15, the counts of
run r19. The target stopped after the three draws, because its count step found no Makefile in the copy's root; the
count was run by hand in the copy and passed, and the target now calls the draws and the count apart (commit
433f64f), which ran whole on the trial build with the same counts. ``make ci`` on a clean clone of commit 28f1f8b
with an empty HOME passed its 14 steps in 1,084 s.

What failed or went unchecked
-----------------------------

- The block's drop share is over 0.45% (0.463% and 0.475% at 1.25 times), listed as ``grid_drop_share``;
  release 2.2's layout has the same figure, and the cause stands in ``runs/r18_release_2_2.rst``.
- The first global route is release 2.2's, with 7 gcell edges over capacity (target 0). The ECO routes its
  30 nets with no router violation.
- The cell area (1.2446 against 1.240 mm2) and the branch-miss power (44.727 against 43.8 mW) of release 2.2's
  targets stay open on its layout.
- The changed nets add 0.9 uW to the branch-miss window and 0.0001 points to the ``VSS`` drop share; no layout of
  the mends was found that adds nothing.
- The six density rules of the ``tool:`` rows fail on the notch windows as before.
- The first r20 ended ``make signoff`` with status 2 under the old contract check; its power and drop figures are
  in the trials above, and its other figures equal the final run's.
- Not run again: ``make rtl-activity`` and ``make activity-gates`` (the registers and gates are release 2.2's).
- The ECO's non-default rule is not named in the final DEF, so a later reroute of the changed nets would not keep
  their spacing.
