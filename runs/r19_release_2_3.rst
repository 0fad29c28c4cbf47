Run r19: release 2.3
====================

Release 2.3 mends three faults of release 2.2's RTL that were seen at the ports, and lays the unit out again from
the mended RTL. The bench, its figures, the ports, the pins, the outline, the taps, the macro placement, the grid,
the clock stage and the constraints are release 2.2's.

The faults
----------

- **Kept fill beat.** The fill master keeps the end address and the next beat of the last line that it read, and
  marks the next line contiguous when it starts at that end, so that a beat shared by two lines is read once. The
  record was cleared by reset alone. After a program update under DISABLE, the first line read after ENABLE (or
  FLUSH and ENABLE) that started inside the last beat read before was built from that beat's old bytes, or
  answered with its old error, without reading it again. The flush pulse of ENABLE and FLUSH now reaches the fill
  master and clears the record. The other state that holds flash data (line tags, translation tags, the recent
  slot cache) was already flushed, and the aligner keeps its leftover bytes only behind a contiguous descriptor.
- **Memory test status.** ``finished`` and the failures loaded at the edge at which the sequencer returned to
  idle, and ``running`` cleared one edge later, so the status word built in that cycle showed running, finished
  and passed at once (0x70E0_0000, 2,568 edges after BIST_START). ``running``, the macro BIST enables,
  ``finished`` and the failures now change at one edge, and the test gate loses its ``running`` term.
- **DISABLE at the request limit.** The configuration unit waited for the fetch port to close only when
  ``fetch_req_ready`` was high at the command word. At 32 requests in flight ready was low, so the status word
  (enabled 0) loaded at the edge that cleared the enable. At that edge the fetch queue loaded ready from the old
  enable and a freed slot, and one more request was taken. Every DISABLE now waits until ready is low with the
  enable already clear.

Each fault has a test in the unit benches or the smoke test that fails on the RTL of commit 7684056 and passes on
commit 0d15f27 (Catania-CDU verification, Port fault tests). The bench keeps its figures: hit 5 and miss 10
cycles, 83.33 lines per 100 cycles, the same windows.

The layout
----------

The mended RTL synthesizes to 54,092 cells (release 2.2: 54,336), and the first full build of it (commit 0d15f27,
release 2.2's flow settings) came out worse than release 2.2 on several figures. Two causes were read from its
reports and mended:

- Sign-off setup was +0.171 ns, on ``cfg_in_data`` to ``u_config_unit.word``. Those inputs carried two
  ``dlygate4sd3`` and three ``buf_1`` hold cells (1.6 ns at the slow corner), and sign-off read +0.69 ns of hold
  slack on them at the fast corner. The cells came from the hold repair after the global route, whose estimate
  put the capture clock of ``word[6]`` at 1.664 ns at the fast corner against 0.898 ns once routed (each clock
  buffer on the way two to three times slower on the estimated wires). The routed repair already repairs hold
  with the same margin on extracted wires, so the hold repair at the global route was taken out (commit be934ce).
  On the same placement: sign-off setup +0.202 ns, cell area 1.2621 to 1.2455 mm2, hold cells 2,931 to 1,552.
- The first ``make signoff`` of commit be934ce stopped at the floorplan check: the arm region held 60.3% with
  decap against its 60% budget (release 2.2: 59.8%). The placer put 2,700 um2 more cell area there, the
  translation unit 4,300 um2 more and the line tags 2,300 um2 less. The placement density went from 0.54 to 0.52 (commit 961af17): the arm at 60.0% with 0.53 and
  59.8% with 0.52.

.. list-table:: Trial builds of release 2.3 (8 threads, flow to the final stage)
   :header-rows: 1

   * - Build
     - Arm
     - First global route (edges)
     - Flow setup / hold (ns)
     - Cell area (mm2)
     - Decap
     - Sign-off setup / hold (ns)
   * - 0d15f27, density 0.54, hold repair at global route
     - 60.3%
     - 37
     - +0.115 / +0.054
     - 1.2621
     - 6.00%
     - +0.171 / +0.091
   * - no hold repair at global route
     - 60.3%
     - 37
     - +0.129 / +0.049
     - 1.2455
     - 5.91%
     - +0.202 / +0.078
   * - the same, decap margin 1.5 points
     - 60.3%
     - 16
     - -0.007 / +0.058
     - 1.2424
     - 6.31%
     - not run
   * - density 0.53
     - 60.0%
     - 9
     - +0.140 / +0.058
     - 1.2581
     -
     - not run
   * - density 0.52 (961af17)
     - 59.8%
     - 22
     - +0.145 / +0.050
     - 1.2379
     - 6.11%
     - +0.324 / +0.057

The decap margin trial was dropped for its flow setup, and 0.53 for its arm (60.0% is over 0.600 before
rounding).

Run
---

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 961af17 with an empty build
folder (87 minutes with the grid checks), then ``make power-report``, ``make handoff``, ``make grid-em-map``,
``make handoff-check`` and ``make sram-leads`` on the same build. The layout equals the trial build of the same
settings (routed WNS, area, overflow and decap alike). ``make handoff-check`` passed: 541 pins equal to release
1.0's LEF, the timing models within 6.3 ps of the block at every port, the scan chains traced and the memory test
runs on the final netlist as they must. The command:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 335 s
   PASS  clocks       10 of 10 items passed, 552 s
   PASS  power        3 of 3 items passed, 491 s
   PASS  ir           2 of 2 items passed, 802 s
   PASS  lvs          12 of 12 items passed, 1073 s
   OPEN  drc          3 of 9 items passed, 2957 s
   SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The DRC check ran the six density rules of the ``tool:`` rows again, and they fail on the same notch windows as in
every run since r08; ``make check-fill-windows`` passes (lowest Metal3 32.31%). ``make signoff`` then ended with
status 2, because ``make grid-em`` failed:

.. code-block:: text

   GRID EM PASS
   FAIL  VDD: the drop with every tap at one potential, 0.4550% at 1.25 times the branch-miss power, is over the block's share of 0.45%
   FAIL  VSS: the drop with every tap at one potential, 0.5099% at 1.25 times the branch-miss power, is over the block's share of 0.45%
   GRID CONTRACT FAIL

Before and after
----------------

Slack in ns from the sign-off command's timing of every endpoint, other figures from the run's reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r18)
     - Release 2.3 (r19)
   * - ``func`` setup, slow / typical / fast
     - +0.365 / +1.737 / +2.146
     - +0.324 / +1.551 / +2.072
   * - ``func`` hold, slow / typical / fast
     - +0.280 / +0.172 / +0.082
     - +0.252 / +0.174 / +0.057
   * - ``shift`` setup, slow / typical / fast
     - +12.174 / +13.139 / +13.686
     - +12.191 / +13.142 / +13.649
   * - TNS, both modes, every corner, setup and hold
     - 0
     - 0
   * - worst setup endpoint (``func``, slow)
     - ``u_line_aligner.window_data[214]``, +0.365
     - ``u_fetch_queue.head_status[0]`` from ``request_addr[4]``, +0.324
   * - worst hold endpoint (fast)
     - +0.082
     - line buffer bank 0 ``A_DIN[38]`` from ``hub_line[38]``, +0.057
   * - routed flow timing, setup / hold; with the fill tied to ground (``make fill-timing``)
     - +0.188 / +0.055; +0.117 / +0.086
     - +0.145 / +0.050; +0.097 / +0.055
   * - first global route overflow (gcell edges)
     - 7
     - 22
   * - router DRC, antenna violations, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - synthesized cells; placed cells (sign-off count); cell area
     - 54,336; 71,257; 1.2446 mm2
     - 54,092; 71,924; 1.2379 mm2
   * - buffers, delay cells, inverters in the final layout
     - 12,274, 1,047, 15,522
     - 11,842, 724, 16,811
   * - clock cells (tree levels): tree buffers, gates, SRAM chain cells
     - 2,630 (13): 2,407, 179, 44
     - 2,701 (14): 2,472, 179, 50
   * - wire length, vias
     - 5.675 m, 571,210
     - 5.669 m, 580,372
   * - clock latency and skew (sign-off, slow, with OCV)
     - 2.257, 0.361
     - 2.358, 0.363
   * - port skew (sign-off figure)
     - 0.221
     - 0.238
   * - power, branch-miss window (sign-off)
     - 44.726 mW
     - 45.703 mW
   * - IR drop (sign-off, all taps at one potential), VDD / VSS
     - 4.45 / 4.56 mV (0.38%)
     - 4.37 / 4.90 mV (0.41%)
   * - decap, final layout
     - 6.19%
     - 6.11%
   * - spares, farthest point from a spare flop
     - 2.32%, 143.9 um
     - 2.30%, 143.9 um
   * - fill windows inside the outline, lowest: Activ / Metal1 / Metal2 / Metal3 / Metal4 / Metal5
     - 37.01 / 42.25 / 33.83 / 32.32 / 33.74 / 36.74%
     - 36.82 / 41.95 / 33.89 / 32.31 / 32.99 / 35.31%
   * - coverage, mutants of the default draw
     - 99.59% / 98.74%; 27 of 30, 15 of 20
     - 99.60% / 98.74%; 27 of 30, 15 of 20
   * - gate tests
     - 74 cases, 74 passed
     - 73 cases (the ``running`` term is gone), 73 passed

Clock arrival from ``clk`` (``make handoff-clocks``, per-corner parasitics, no OCV), min / mean / max and spread
in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins
     - Release 2.3 (r19)
     - Release 2.2 (r18), spread
   * - slow
     - ungated registers (1,018)
     - 2.074 / 2.218 / 2.406, 0.332
     - 0.295
   * - slow
     - gated registers (9,350)
     - 2.076 / 2.199 / 2.439, 0.363
     - 0.323
   * - slow
     - SRAMs (22)
     - 1.803 / 1.878 / 1.952, 0.149
     - 0.181
   * - typical
     - ungated, gated, SRAMs (spread)
     - 0.228, 0.250, 0.144
     - 0.201, 0.243, 0.137
   * - fast
     - ungated, gated, SRAMs (spread)
     - 0.161, 0.181, 0.129
     - 0.145, 0.185, 0.118

Power by window (``make power-report``, typical corner), total and clock network in mW:

.. list-table::
   :header-rows: 1

   * - Window
     - Release 2.2 (r18)
     - Release 2.3 (r19)
   * - branch miss
     - 44.804, 14.17
     - 45.786, 15.05
   * - stream
     - 138.442, 24.43
     - 139.314, 25.24
   * - hit loop
     - 55.336, 11.65
     - 56.114, 12.34
   * - quiet
     - 17.430, 9.62
     - 18.325, 10.52

The lower placement density spreads the registers, and the clock network grows with them: 71 more clock cells,
one more level, and 0.8 to 0.9 mW more in every window. The logic, register and macro power of the branch-miss
window are within 0.1 mW of release 2.2's.

Grid and contract
-----------------

With all taps at one potential the grid holds the current limits at 1.25 times the stream window (least margin
1.31 times, a ``VSS`` cell supply pin at (1993.01, 11.19) beside south tap T5). The supply contract is not held
on this layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r18)
     - Release 2.3 (r19)
   * - spread held, stream window, VDD / VSS
     - 5.92 / 5.08 mV
     - 4.66 / 2.72 mV
   * - spread held, branch-miss window, VDD / VSS
     - 10.26 / 10.34 mV
     - 9.62 / 9.84 mV
   * - segment that sets the stream window's spread, VDD / VSS
     -
     - Metal1 (1932.22, 14.78) beside T5 / Metal1 (1501.20, 11.34) beside T4
   * - block's drop at 1.25 times the branch-miss power, VDD / VSS
     - 0.463% / 0.475%
     - 0.455% / 0.510%

The ``grid_contract`` row is back in ``signoff/pending`` with these figures. The contract check returns on the drop
share before it prints the spread's miss as a failure, so the spread appears in its report as the figures above
and not as a ``FAIL`` line.

SRAM leads
----------

After the clock stage every macro is within 0.043 ns of its lead (lane 5's low dictionary the farthest), against
0.047 ns on release 2.2. The chains have 2 or 3 cells each, 50 in all. ``make sram-leads`` (slow corner, the
kit's cell library):

.. list-table::
   :header-rows: 1

   * - Stage
     - Farthest lead (ns off)
     - Least read slack (ns)
     - Least input setup / hold slack (ns)
   * - clock stage
     - 0.043, lane 5 low dictionary
     - +0.256
     - +0.249 / +0.177
   * - global route
     - 0.074, lane 7 low dictionary
     - +0.305
     - +0.456 / +0.039
   * - routed
     - 0.071, lane 7 low dictionary
     - +0.293
     - +0.242 / +0.166

Release 2.2 read 0.047, 0.160 and 0.097 ns off at the same stages.

What failed or went unchecked
-----------------------------

- ``make grid-em`` fails on the block's drop share (0.455% and 0.510% against 0.45% at 1.25 times), so ``make
  signoff`` ended with status 2 after the sign-off command. The spread of the supply contract is not held either
  (4.66 and 2.72 mV against 5.0 mV). Neither was worked on in this release.
- The first global route overflows 22 gcell edges (release 2.2: 7; target 0). The router closes them.
- The branch-miss power rose from 44.73 to 45.70 mW (release 2.2's target 43.8 mW stays open), from the clock
  network of the spread placement.
- The register spreads meet their targets with less margin than on release 2.2 (0.332 against 0.337 ns, 0.363
  against 0.366 ns, skew 0.363 against 0.366 ns).
- The six density rules of the ``tool:`` rows fail on the notch windows as before.
- ``make images`` drew the placement picture, but not the congestion map, because the placement stage wrote no
  congestion report (no edge over capacity after placement); the committed map stays run r13's.
- ``make mutant-draws`` first failed on draw 3: the new RTL draws mutant 13 (entry macro 0's read capture held
  open) in place of release 2.2's 31, which the survivor list still named. 3: 13 is answered by the smoke test's
  quiet check, 31 left the list and its patch, and the draw then passes with 29 of 30 and 19 of 20 (the counts
  read again from this run's draw). Its patch holds both entry macros' captures open, since the wrapper has no
  instance parameter.
- Not run again: ``make rtl-activity`` and ``make activity-gates`` on the new layout.
