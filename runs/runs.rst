Runs
====

Figures are at the slow corner with 5% OCV and 200 ps uncertainty, from the
flow's own timing unless a row says otherwise. Area is the standard-cell area
of the stage's database, macros not counted.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - r01
     - placement, plan outline
     - -0.151
     -
     -
     - 19,222
     -
     -
     - r01_first_placement.rst
   * - r02
     - global route, plan outline
     - -0.009
     - -0.009
     - -0.53 (ideal clock)
     - 3,383
     -
     - 1.067
     - r02_line_buffer_corridor.rst
   * - r03
     - placement, ten outline trials
     - -6.11 to -0.013
     -
     -
     - 38,345 to 387
     -
     -
     - r03_outline_trials.rst
   * - r04
     - detailed route
     - +0.048
     - 0
     - +0.101
     - 249
     - 0
     - 1.142 (clock tree)
     - r04_first_route.rst
   * - r05
     - whole sign-off
     - -0.198 (sign-off)
     - -16.23
     - 
     - 249
     - 0 (router); density and pin grid in the deck
     - 1.142
     - r05_first_signoff.rst
   * - r06
     - sign-off without decks
     - -0.252 (sign-off)
     - -5.90
     - +0.059
     - 230
     - 0 (router)
     - 1.191
     - r06_scan_fix_spares.rst
   * - r07
     - detailed route; sign-off electrical, slack, clocks
     - -0.227 (sign-off)
     - -5.95
     - +0.100 (flow)
     - 
     - 0 (router)
     - 
     - r07_taps_and_pin_grid.rst
   * - r08
     - whole sign-off run, OPEN on the notch windows only
     - +0.059 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 204
     - 0 (router); 6 density rules on notch windows in the deck
     - 1.215
     - r08_lane_register_first_open.rst
   * - prefix trial
     - detailed route and the ``rtl`` check, translation unit held in synthesis (not kept)
     - -0.255 (flow)
     - -14.62
     - +0.101 (flow)
     -
     - 0 (router)
     -
     - prefix_sum_trial.rst
   * - r09a to r09q
     - detailed route, trials of corner timing, channel mouths, fill and outline (some with sign-off's slack check)
     - -0.451 to +0.144 (flow)
     - 0 to -187.3
     - +0.033 to +0.072 (flow)
     - 1 to 57 (first route)
     - 0 (router)
     - 1.190 to 1.212
     - r09_closure.rst
   * - r09
     - whole ``make signoff`` from a clean checkout, OPEN on the notch windows and the overflow row
     - +0.173 (sign-off); +0.136 (flow)
     - 0
     - +0.065 (sign-off)
     - 5 (first route)
     - 0 (router); 6 density rules on notch windows in the deck
     - 1.201
     - r09_closure.rst
   * - r10a to r10h
     - release 1.1 ECO stage trials on release 1.0's final database (flow timing, some with sign-off's frozen
       check)
     - -3.480 to +0.136 (flow)
     -
     - +0.033 to +0.040 (flow)
     -
     - 0 to 2 (router, at spare pins)
     - 1.201
     - r10_eco.rst
   * - r10
     - whole ``make signoff`` from a clean checkout: release 1.0 again (equal to r09), then the ECO of release
       1.1, both OPEN on the notch windows
     - +0.173 (sign-off, both releases); +0.136 (flow)
     - 0
     - +0.065 (1.0), +0.068 (1.1) (sign-off)
     - 5 (first route, release 1.0)
     - 0 (router); 6 density rules on notch windows in the deck
     - 1.201
     - r10_eco.rst
   * - r11
     - whole ``make signoff`` from a clean checkout with the four workload windows and the default mutant draw
       for both releases (both DEFs equal to r10's), then the power reports, RTL activity, hand-off and mutant
       draws 2 to 4 of both releases
     - +0.173 (sign-off, both releases); +0.136 (flow)
     - 0
     - +0.065 (1.0), +0.068 (1.1) (sign-off)
     - 5 (first route, release 1.0)
     - 0 (router); 6 density rules on notch windows in the deck
     - 1.201
     - r11_power_baseline.rst
   * - r12
     - release 2.0 trials: first gated layout, clock tree and repair trials, placement trials, last fixes
       (g1 to g7, t1 to t6, p1 to p3)
     - -0.617 to +0.218 (flow); +0.136 and +0.246 (sign-off slack check on g3 and g7)
     - -121.4 to 0
     - +0.052 to +0.087 (flow)
     - 1 to 220 (first route)
     - 0 (router)
     - 1.215 (baseline) to 1.339
     - r12_gating_trials.rst
   * - r13
     - whole ``make signoff`` of release 2.0 from a clean checkout, then the power report and the hand-off
     - +0.246 (sign-off); +0.159 (flow)
     - 0
     - +0.071 (sign-off)
     - 2 (first route)
     - 0 (router); 6 density rules on notch windows in the deck
     - 1.234
     - r13_release_2_0.rst
   * - r14
     - whole ``make signoff`` of release 2.0 from a clean checkout, now with the grid current check at the stream
       window in three feedings (west alone fails), then the power report and the hand-off; trials e1 and e2 of
       the grid
     - +0.246 (sign-off); +0.159 (flow)
     - 0
     - +0.071 (sign-off)
     - 2 (first route); 6 in trial e1
     - 0 (router); 6 density rules on notch windows in the deck
     - 1.234
     - r14_grid_current.rst
   * - c0 to c3
     - clock tree without unloaded cells, release 2.0's build through the final stage: the fix (c1), removal
       after all taps (c2), the tie cell alone (c3), release 2.0 again at four threads (c0)
     - +0.216 (flow, c1); +0.140 to +0.224
     - 0
     - +0.077 (flow, c1); +0.059 to +0.077
     - 4 (first route, c1); 2 to 6
     - 0 (router)
     - 1.313 (c1); 1.234 to 1.313
     - clock_leaves.rst
   * - a to c
     - grid candidates on release 2.0's netlist through the final stage: second Metal5 straps of 2.2 um
       everywhere the rails crowd (a), west of the street and beside the west taps (b), as b at 1.4 um (c)
     - -0.225 (a), +0.131 (b), -0.000 (c)
     - 
     - 
     - 5, 3, 11 (first route); contract's set, Metal1 VDD / VSS: 3.23 / 3.35 (a), 3.27 / 3.58 (b with the clock
       fix, r17), 3.34 / 3.50 (c) times its limit
     - 0 (router)
     - 1.272 (a), 1.225 (c)
     - Catania-CDU floorplan, Power grid
   * - r15
     - whole ``make signoff`` of release 2.1 from a clean checkout of d540638; the grid runs stopped at the last
       feeding and the hand-off at the tap model
     - +0.118 (sign-off); +0.115 (flow)
     - 0
     - +0.072 (sign-off)
     - 5 (first route)
     - 0 (router); 6 density rules on notch windows in the deck
     - 1.302
     - r15_release_2_1.rst
   * - r16
     - whole ``make signoff`` of release 2.1 from a clean checkout of b6a3be4; the sign-off command was killed by
       the kernel for want of memory after its routing check, when the grid analyses of candidates a and c ran
       beside it (no figures taken)
     - 
     - 
     - 
     - 
     - 
     - 
     - r17_release_2_1.rst
   * - r17
     - whole ``make signoff`` of release 2.1 from a clean checkout of f08641b with the 59 grid runs and the
       contract check, then the power report, the hand-off with the tap model and its check; r15's layout
     - +0.118 (sign-off); +0.115 (flow)
     - 0
     - +0.072 (sign-off)
     - 5 (first route)
     - 0 (router); 6 density rules on notch windows in the deck
     - 1.302
     - r17_release_2_1.rst
   * - clock trials
     - release 2.2's clock stage on r17's placement through the final stage: SRAM chains with the tree builder
       at its old settings (skew target 0.15 ns), then skew target 0.1 and 0.08 ns, a buffer list with
       ``sg13g2_buf_2``, wire limits of 250, 400 and 800 um, sink clusters of 60 um, clock wire rules on every
       level, weaker first chain buffers, chains of ``sg13g2_buf_4``
     - +0.147 to +0.238 (flow); +0.365 and +0.394 (sign-off, buf_4 chains at 0.1 and 0.15 ns)
     - 0
     - +0.055 to +0.075 (flow)
     - 2 to 44 (first route)
     - 0 (router)
     - 1.236 to 1.281
     - Catania-CDU floorplan, Clock tree; r18_release_2_2.rst
   * - g20
     - release 2.0's grid with release 2.2's clock stage, through the final stage
     - -0.046 (0.15 ns target), -0.369 (0.1 ns)
     - -28.4 (0.1 ns)
     - +0.057
     - 6 (first route)
     - 0 (router)
     - 1.221, 1.241
     - Catania-CDU floorplan, Power grid
   * - g1, g2
     - extra rail stacks beside the south taps, through the final stage
     - +0.196 (g1), +0.159 (g2) (flow)
     - 0
     - +0.072, +0.064
     - 27, 9 (first route)
     - 468 (g1), 0 (g2) (router)
     - 1.248, 1.307
     - Catania-CDU floorplan, Power grid
   * - r18 (first)
     - whole ``make signoff`` of release 2.2 from a clean checkout of 66c9cb7, stopped after the sign-off
       command's routing check: the electrical check failed on four leaf clock buffers with 9 and 10 loads,
       where the SRAM chains' first taps took no account of the fanout limit
     - +0.217 (flow)
     - 0
     - +0.068 (flow)
     - 5 (first route)
     - 0 (router)
     - 1.236
     - r18_release_2_2.rst
   * - r18
     - whole ``make signoff`` of release 2.2 from a clean checkout of 1f265e3 with the 59 grid runs and the
       contract check, then the power report, the hand-off with the tap model, its check and the SRAM leads by
       stage and corner
     - +0.365 (sign-off); +0.188 (flow)
     - 0
     - +0.082 (sign-off)
     - 7 (first route)
     - 0 (router); 6 density rules on notch windows in the deck
     - 1.245
     - r18_release_2_2.rst
   * - r19a
     - release 2.3's RTL (commit 0d15f27) through the final stage with release 2.2's flow, then the sign-off
       command's slack, electrical and clocks checks: setup set by hold cells on the configuration inputs
     - +0.171 (sign-off); +0.115 (flow)
     - 0
     - +0.091 (sign-off)
     - 37 (first route)
     - 0 (router)
     - 1.262
     - r19_release_2_3.rst
   * - r19b to r19d
     - the same placement without the hold repair at the global route (b), with a decap margin of 1.5 points
       (c), and at placement densities of 0.53 (d)
     - +0.202 (b, sign-off); +0.129, -0.007, +0.140 (flow)
     - 0; -0.007 (c)
     - +0.078 (b, sign-off)
     - 37, 16, 9 (first route)
     - 0 (router)
     - 1.246, 1.242, 1.258
     - r19_release_2_3.rst
   * - r19 (first)
     - whole ``make signoff`` of release 2.3 from a clean checkout of be934ce, stopped at the floorplan check:
       the arm region at 60.3% against its 60% budget
     - +0.129 (flow)
     - 0
     - +0.049 (flow)
     - 37 (first route)
     - 0 (router)
     - 1.246
     - r19_release_2_3.rst
   * - r19
     - whole ``make signoff`` of release 2.3 from a clean checkout of 961af17 (placement density 0.52) with the
       59 grid runs and the contract check, then the power report, the hand-off with the tap model, its check and
       the SRAM leads by stage and corner
     - +0.324 (sign-off); +0.145 (flow)
     - 0
     - +0.057 (sign-off)
     - 22 (first route)
     - 0 (router); 6 density rules on notch windows in the deck
     - 1.238
     - r19_release_2_3.rst
   * - r20a
     - release 2.4's ECO on release 2.2's routed database (rebuilt byte for byte): eight spares, 25 nets, then
       the proof of the final netlist against the patched RTL, which failed at ``cfg_out_data[20]`` because the
       ready term that synthesis shared with DISABLE's closing term was left in place
     - +0.193 (flow)
     - 0
     - +0.055 (flow)
     - 7 (release 2.2's first route)
     - 0 (router)
     - 1.245
     - r20_release_2_4.rst
   * - r20 (first)
     - whole ``make signoff`` of release 2.4 from a clean checkout of 33f3d03: release 2.2's routed database and
       the ECO on ten spares and 29 nets. SIGNOFF OPEN on the density rows, but 44.735 mW and a VSS drop of
       0.4752% at 1.25 times against release 2.2's 44.726 mW and 0.4750%: the new wires' coupling to clock spines
     - +0.365 (sign-off); +0.193 (flow)
     - 0
     - +0.082 (sign-off)
     - 7 (release 2.2's first route)
     - 0 (router); 6 density rules on notch windows in the deck
     - 1.245
     - r20_release_2_4.rst
   * - r20
     - whole ``make signoff`` of release 2.4 from a clean checkout of c75a592: the flush into the fill master's
       reset term and the changed nets at three times the spacing (10 spares, 30 nets), the 59 grid runs and the
       contract check, then the power report, the hand-off with the tap model, its check, the SRAM leads by
       stage and corner and the mutant draws on the patched RTL
     - +0.365 (sign-off); +0.188 (flow)
     - 0
     - +0.082 (sign-off)
     - 7 (release 2.2's first route)
     - 0 (router); 6 density rules on notch windows in the deck
     - 1.245
     - r20_release_2_4.rst

RTL freeze
----------

The RTL is frozen at commit b1f58e2, the RTL of run r08. A later change of ``rtl/`` needs a reason from a
report, a review or a failing test, and is recorded here with that reason and its run. Run r09 made no change
of ``rtl/``. Release 1.1 leaves ``rtl/`` as it is: its change is the patch ``eco/rtl.patch``, applied to a copy
(run r10). Run r11 made no change of ``rtl/``, ``eco/rtl.patch`` or the layout scripts.

Release 2.0 changed ``rtl/`` for reasons that its plan and review give (Catania-CDU specification, Clock
gating). The patches of release 1.1 were folded in first (commit d361d0b). The clock gates followed, with the
test enable ports, the reset of the macro wrappers' capture enables (the four-state check found them unknown
after reset), the queue entries gated in groups of four (run r12, the hub at its density budget) and the
grouped registers of the queues and recent slots (run r12, the mutant check's prover could not model the
arrays). Run r13 judged the RTL of commit 583aaa1. Releases 2.1 (runs r15 and r17) and 2.2 (run r18) made no
change of ``rtl/``. Release 2.3 (run r19) mended three faults that were seen at the ports, each with a test that
fails on the RTL before it (commit 0d15f27): the fill master forgets its last line at the flush of ENABLE and
FLUSH, the memory test clears ``running`` at the edge that sets ``finished``, and DISABLE is answered only once the
fetch port is closed with the enable clear. Release 2.4 (run r20) takes ``rtl/`` and ``tests/`` back to release
2.2's and carries that change as ``eco/rtl.patch`` and its tests as ``eco/bench.patch``, applied to a copy, with a
metal-only ECO on release 2.2's routed database.


Sign-off record
---------------

``runs/signoff.csv`` holds the figures of the last ``make signoff SIGNOFF_FLAGS=--record`` run, r20 of release
2.4, whose configuration ``signoff/cdu_eco.toml`` is named ``cdu``; release 2.3's last record is the file at
commit 31d8b3f (run r19), release 2.2's the file at commit f7abd80 (run r18), release 2.1's the file at commit
9ee66dc (run r17), release 2.0's the file at commit e09bc90 (run r14). Release 1.1's last record is the file at
commit 6028ed0 (run r11).
