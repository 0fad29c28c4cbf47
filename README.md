# Catania-CDU

Catania-CDU is the code decompression unit of a servo-drive SoC's VLIW DSP core, in IHP SG13G2 at 160 MHz. The
core's fetch unit asks for 256-bit lines of eight 32-bit slots. The unit answers from a 64-line expanded-line
buffer, or reads the compressed line from the code flash over a 128-bit AXI4 read master, decodes it in eight
lanes with private dictionary copies and returns it. A direct-mapped translation cache maps each group of 16 lines
to its flash address. The block is one flat level, `cdu`, an L-shaped outline of 2,200.32 x 1,890.0 um with the
core's fetch unit in the notch, with 54,336 synthesized cells and 22 SRAM macros.

Release 2.4 mends three faults of the RTL seen at the ports: ENABLE and FLUSH make the fill master forget the last
line read, the memory test never shows running and finished in one status word, and DISABLE is answered only once
the fetch port is closed. The mends are a metal-only ECO on release 2.2's routed database, which `make` rebuilds
from release 2.2's RTL and scripts: ten spare gates are wired in and 30 nets routed again, and no cell is added,
moved or resized. The bench and its figures, the ports, the pins, the outline, the taps, the macro placement, the
grid, the placement, the clock tree and the constraints are those of release 2.2. Release 2.0 gates the clock by
register bank (179 clock gates on 9,350 of the 10,224 registers).

![Placement of the CDU](doc/images/cdu_placement.png)

**The design is not signed off.** Run r20, `make signoff` from a clean checkout of commit c75a592, ends
`SIGNOFF OPEN cdu (not signed off): 29 passed; open: drc`. Every check of the sign-off command passes in both
modes at every corner except DRC, which fails six density rules on the 800 um fill windows that lie in the notch.
The kit's density deck judges those windows over their whole area, empty notch included, so they stay listed in
`signoff/pending` as a fault of the command ("tool:"), and our own check of the same windows over their part
inside the outline stands in for them, as in every release. The `frozen` check holds the placement, clock tree,
base layers, pins and outline of release 2.2's routed database, with the 30 changed nets listed. The project's
grid check reads `GRID CONTRACT OPEN`: the supply contract's spread holds (5.08 mV or more against 5.0 mV), and
the block's share of the static drop, 0.463% (VDD) and 0.475% (VSS) at 1.25 times the branch-miss power against
the 0.45% that the specification fixed from release 2.1's layout, is listed as `grid_drop_share`. Three of
release 2.2's targets stay open on its layout: the cell area (1.2446 mm2 against 1.240), the branch-miss power
(44.727 mW against 43.8) and the first global route (7 gcell edges, target 0).

## Targets and results

Figures name the run that made them (records in `runs/`). r20 is `make THREADS=8 signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit c75a592 with an empty build folder, followed by `make power-report`, `make
handoff` (with the tap model), `make grid-em-map`, `make handoff-check`, `make sram-leads` and `make
eco-mutant-draws` on the same build (`runs/r20_release_2_4.rst`). r19 judged release 2.3's own layout the same way
(commit 961af17), r18 release 2.2 (commit 1f265e3). "Bench" is the sign-off command's bench check on the RTL.

| Target | Limit | Release 2.4 (r20) | Release 2.3 (r19) | Release 2.2 (r18) | State |
|---|---|---|---|---|---|
| Setup at 160 MHz, slow corner, 5% OCV, 200 ps uncertainty | WNS >= 0 | +0.365 ns (TNS 0) | +0.324 ns | +0.365 ns | met |
| Setup margin at sign-off (release 2.2 target) | >= +0.20 ns | +0.365 ns | +0.324 ns | +0.365 ns | met |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.082 ns (fast corner, TNS 0) | +0.057 ns | +0.082 ns | met |
| Setup and hold with the metal fill counted (fill tied to ground, flow timing) | >= 0 | +0.117 ns setup, +0.086 ns hold (`make fill-timing`) | +0.097, +0.055 ns | +0.117, +0.086 ns | met |
| Scan shift at 40 MHz in its own mode, `scan_en` to every gate's test enable | WNS >= 0 | +12.17 ns setup, +0.082 ns hold (TNS 0) | +12.19 ns, +0.057 ns | +12.17 ns, +0.082 ns | met |
| Port budgets 2.5 / 3.1 / 3.3 ns, skew at port registers | from the mean clock arrival | sdc, clocks and slack pass; port skew 0.221 ns (at most 0.5 in `func`, 0.75 in `shift`) | 0.238 ns | 0.221 ns | met |
| Hit latency | <= 5 cycles | 5 (bench) | 5 | 5 | met |
| Miss latency, translation cached | <= 11 cycles | 10 (bench) | 10 | 10 | met |
| Throughput, sequential misses at 60% | >= 83 lines / 100 cycles | 83.33 (bench) | 83.33 | 83.33 | met |
| Power in the branch-miss window, typical corner (release 2.0 goal) | <= 52.0 mW | 44.727 mW | 45.703 mW | 44.726 mW | met |
| Power in the branch-miss window (release 2.2 target) | <= 43.8 mW | 44.727 mW | 45.703 mW | 44.726 mW | open |
| Cell area (release 2.2 target) | <= 1.240 mm2 | 1.2446 mm2 | 1.2379 mm2 | 1.2446 mm2 | open |
| SRAM clock lead after the clock stage, as the setup check sees it | within 0.05 ns of 0.3 ns (0.15 ns for the entry macros) | every macro within 0.047 ns | within 0.043 ns | within 0.047 ns | met |
| Register clock spread, slow corner (hand-off figures) | ungated <= 0.337, gated <= 0.366 ns | 0.295, 0.323 ns | 0.332, 0.363 ns | 0.295, 0.323 ns | met |
| Sign-off clock skew, slow corner | <= 0.366 ns | 0.361 ns | 0.363 ns | 0.361 ns | met |
| Outline | bounding box <= 4,160,000 um2 | 4,158,605 um2 | the same | the same | met |
| Starting utilization | 56% | 56.0% of the L core (floorplan check) | 55.9% | 56.0% | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 |  | routing check passes with Metal5 as top layer | passes | passes | met |
| Static IR drop, all taps at one potential (sign-off) | <= 1.6% at the window's power | 0.38% (4.56 mV on VSS, 4.45 mV on VDD) at 44.727 mW | 0.41% | 0.38% | met |
| Block's share of the 2% drop at 1.25 x branch-miss power (`make grid-em`) | <= 0.45% | 0.463% (VDD), 0.475% (VSS) | 0.455%, 0.510% | 0.463%, 0.475% | open |
| Antenna violations | 0 | 0 | 0 | 0 | met |
| Grid current density at 1.25 x the stream window, all 20 taps at one potential (`make grid-em`) | the process specification's DC limits | least margin 1.34x (a VSS cell supply pin beside south tap T4) | 1.31x | 1.34x | met |
| Supply contract: the ten taps of a rail within 5.0 mV (`make grid-em`) | DC limits at 1.25 x power and spread, stream and branch-miss windows | holds: 5.92 mV (VDD), 5.08 mV (VSS) at the stream window, 10.26 and 10.34 mV at the branch-miss window | not held: 4.66, 2.72 mV | holds: 5.92, 5.08 mV | met |
| Fill, DRC and LVS on the filled GDS | clean, no waiver | LVS clean; DRC fails AFil.g2 and M1Fil.h to M5Fil.h on windows in the notch; `make check-fill-windows` passes (lowest Metal3 32.32%) | the same six rules | the same six rules | open (tool) |
| Global-route overflow before detailed routing | 0 (at most release 1.0's 5) | 7 gcell edges (release 2.2's route); the detailed router closes them | 22 | 7 | open |
| Decap | >= 5% of row area (release 2.2 target 6.0%) | 6.19% | 6.11% | 6.19% | met |
| Spare gates and scan flops | 2% of instances, a spare flop within 150 um | 2.31% (10 used by the ECO), 143.9 um | 2.30%, 143.9 um | 2.32%, 143.9 um | met |
| ECO (release 2.4 goals) | no cell added, removed, resized or moved | none; 30 nets routed again (`frozen` check) | | | met |
| Instances whose outputs drive nothing, spares and physical cells apart | 0 | 0 | 0 | 0 | met |
| Full scan, eight balanced chains | within one flop | 8 x 1,278 flops, shift passes on every chain of the final netlist | the same | the same | met |
| Memory BIST on the final netlist | passes; fails on a faulty macro | passes; the five faulty-macro runs fail as they must | the same | the same | met |
| Slew, capacitance, fanout | Liberty limits | electrical check passes, every port buffered | passes | passes | met |
| Size | cells <= 110,000 | 54,336 synthesized cells in the layout (54,092 for the patched RTL) | 54,092 | 54,336 | met |

The requirements estimated about 105,000 cells at eight lanes, the largest lane count allowed. Synthesis gives
54,336 for the frozen RTL and 54,092 for the patched one, because one-hot slot starts keep each lane to a 15-way
select. Eight lanes is the setting nearest the estimate, and no logic is added to reach a size.

Release 2.4's layout is release 2.2's: 71,257 placed cells in 1.2446 mm2, a clock tree of 13 levels and 2,630 clock
cells (2,407 buffers, 179 gates, 44 SRAM chain cells), and the routing of every net but the ECO's 30. The paths
through the ECO's nets keep +0.667 ns of setup (the fetch port's ready through DISABLE's answer and the closing
term into the configuration unit) and +0.114 ns of hold or more in the flow's timing
(`build/flow/6_final_eco_paths.txt`), and the changed nets add 0.001 mW to the branch-miss window. Two of release
2.2's targets were missed after three attempts each (`runs/r18_release_2_2.rst`): the cell area by 0.005 mm2 and
the branch-miss power, which the clock network sets.

Clock insertion delay from the `clk` pin (`make handoff-clocks` on r20's views, per-corner parasitics, no OCV):

| Corner | Ungated registers (1,018): min / mean / max, spread | Gated registers (9,350) | SRAM clock pins (22) | Release 2.3 (r19): ungated, gated, SRAM spread |
|---|---|---|---|---|
| slow, 1.08 V, 125 C | 1.929 / 2.072 / 2.224 ns, 0.295 ns | 1.968 / 2.074 / 2.292 ns, 0.323 ns | 1.656 / 1.731 / 1.837 ns, 0.181 ns | 0.332, 0.363, 0.149 |
| typical, 1.2 V, 25 C | 1.250 / 1.343 / 1.451 ns, 0.201 ns | 1.278 / 1.347 / 1.520 ns, 0.243 ns | 1.069 / 1.117 / 1.205 ns, 0.136 ns | 0.228, 0.250, 0.144 |
| fast, 1.32 V, -40 C | 0.871 / 0.933 / 1.016 ns, 0.145 ns | 0.887 / 0.932 / 1.072 ns, 0.185 ns | 0.731 / 0.775 / 0.849 ns, 0.118 ns | 0.161, 0.181, 0.129 |

The tree builder balances the registers alone, because the SRAM clock pins leave the clock net while it runs,
and each macro then hangs from the latest tree net that is early enough through a chain of one to four cells
that sets its lead (`doc/floorplan.rst`, Clock tree). The SRAM leads and slacks of every macro after the clock
stage, after the global route and routed, at each corner, are written by `make sram-leads`.

Verification (run r20): the twelve bench runs pass on the patched RTL and in gate simulation of its reference
synthesis and of the final netlist. The unit tests and the smoke test of the patched copy hold each of the three
port faults, and each fails on release 2.2's RTL (`doc/verification.rst`, Port fault tests). Mutants of the default
draw on the patched RTL: 27 of 30 over all modules and 15 of 20 in control logic. `make eco-mutant-draws` (run
r20): draw 2 27 and 18, draw 3 25 and 18 by the sign-off count, draw 4 26 and 15. Draw 3 passes with its survivors
answered in the copy's `tests/mutants/survivors`: five caught by a unit test on a patched copy of the RTL and two
equivalent with their reasons, for 29 of 30 and 19 of 20; every other survivor is answered by a unit test or listed
with its reason in `doc/verification.rst`. Coverage 99.59% of lines and 98.74% of branches. The clock gate tests
pass with 73 cases on the patched RTL (74 on the frozen one). The four-state reset check finds no unknown control
output and no unknown enable or gated clock at any of the 179 gates. The final netlist is proved equal to the
reference synthesis of the patched RTL, and by the sign-off command to that RTL for all but 9 of 10,224 registers
(`u_translation.s2_prefix[1]` to `[9]`, a sum of fifteen lengths, on 20,000 random cycles, as since release 1.0);
the project's own proof of the final netlist against the patched RTL (`make equivalence-final`, in CI) covers every
register.

What is closed, what is open:

- Closed: setup and hold at every corner in both modes, also with the fill counted, and the setup margin of
  +0.20 ns; port budgets; electrical limits; LVS; antennas; IR drop with all taps at one potential; the grid's
  current density with all taps at one potential; the supply contract's spread of 5.0 mV; the SRAM clock leads;
  the register clock spreads and the sign-off skew; decap; the ECO's frozen layout; equivalence; bench, mutants
  and coverage; scan and memory test on the final netlist; the hand-off views, the tap model and their
  read-back; no instance that drives nothing.
- Open (tool): the six density rules on the notch windows. `make check-fill-windows` judges every window over
  its part inside the outline and passes.
- Open: the block's share of the static drop, 0.463% (VDD) and 0.475% (VSS) at 1.25 times the branch-miss
  power against 0.45% (`grid_drop_share` in `signoff/pending`). The worst cell stands where a tree buffer and
  the first buffers of two SRAM chains gather (`runs/r18_release_2_2.rst`).
- Open: 7 gcell edges at or over capacity at the first global route, against a target of 0.
- Open: cell area 1.2446 mm2 against 1.240, and branch-miss power 44.727 mW against 43.8 (release 2.2's
  targets, three attempts each, `runs/r18_release_2_2.rst`).

Weaknesses that no check shows: the fill bound ties the fill to ground, so its real effect is bounded and not
extracted; sign-off reads an older copy of the cell Liberty (revision 0.1.3) than the kit's (0.1.4), which the
flow reads; the SRAMs are black boxes to DRC and LVS; the power figures come from the bench's windows, whose
share of a real program's time is not known here. The current limits that the grid checks apply hold for 11
years at 105 C, while the slow corner is 125 C; the kit gives no rule for that case. The grid check reads the
sign-off command's current files, which carry magnitudes only, so the sign of each single-tap term comes from the
tap-pair runs and terms that no pair decides are carried as bounds (`doc/signoff.rst`). The supply contract holds
on VSS by 0.08 mV at the stream window, so any change of the cells beside south tap T4 can break it. The ECO's
nets are routed at three times the spacing under a rule that the final DEF no longer names, so a later reroute
of them would fall back to the least spacing. The RTL in `rtl/` is the frozen design's, and the released RTL
is its patched copy, so a reader of `rtl/` alone sees release 2.2's behaviour at the three ports. No
crosstalk analysis is run, because the timer has none: the 200 ps setup and 50 ps hold uncertainty of every clock
stand in for it. The design reviews of release 2.0 (R-1 to R-5), 2.1 (G-1 to G-5) and 2.2 (S-1 to S-5) are in
`doc/design_review.rst`.

## Release 2.4

Release 2.4 changes the RTL in three places and the tests that hold them, and carries the change to the layout as
a metal-only ECO on release 2.2's routed database. The bench, the constraints, the pins, the grid, the placement
and the clock tree stay.

- **Fill master.** The flush of ENABLE and FLUSH clears the fill master's record of the last line read, so the
  first line read after them reads its first beat again, also when it starts inside the beat that ended the line
  before (Catania-CDU interface, Fill port).
- **Memory test.** `running`, the macro BIST enables, `finished` and the failures change at one edge, so no
  status word shows a test running and finished.
- **DISABLE.** Its status word is loaded once `fetch_req_ready` is low with the enable already clear, at least one
  edge after the command word, so no request is taken after that word.
- **Tests.** The smoke test rewrites a line's flash bytes (or errors its first beat) under DISABLE and checks the
  line after ENABLE, and after FLUSH and ENABLE; it reads the status word back to back through the first memory
  test after each of four resets; and it sends 32 DISABLEs at the request limit. The fill master and memory test
  unit tests check the flush and the edge at which the test's results load. Each fails on release 2.2's RTL.
- **Interface document.** It states what back to back means for a shared fill beat, which beat the miss latency
  counts from for line 15 read as 34 bytes, that an entry with a length out of range is still cached, which
  victim eviction takes, when the fetch port opens after ENABLE, when a packet is judged, which bits are ignored,
  what bits 22 and 21 show during a second memory test, and when `cfg_in_ready` rises after reset.
- **ECO.** `rtl/` and `tests/` hold release 2.2's sources, from which `make` rebuilds release 2.2's routed
  database byte for byte. The RTL and test changes are `eco/rtl.patch` and `eco/bench.patch`, which `make
  eco-source` applies to a copy under `build/eco/source`. The stage `flow/eco.tcl` finds each changed cone by
  query and wires in spare gates: three buffers carry the flush 1,764 um from the configuration unit to a nor2
  and an inverter that add it to the reset term of the fill master's `last_valid`; a nand2 and an inverter form
  DISABLE's answer in the configuration unit, which replaces the term of the fetch port's ready that synthesis
  had shared with the closing term; an inverter, an and2 and a mux2 form the memory test's new enables and
  `running`, and the test clock's enable takes the reset in place of `running`. Every other net keeps its wiring
  while the 30 changed nets are routed at three times the layers' spacing, which keeps their coupling off the
  clock spines that they pass. `signoff/cdu_eco.toml` judges the release, with a `[frozen]` table on the routed database and goals of
  no cell added, removed, resized or moved.

![The ECO on the final layout: used spares in white, new wires by layer](doc/images/cdu_eco.png)

Release 2.3 laid the mended RTL out anew, and that layout is built from a checkout of commit 961af17 (run r19).

## Release 2.2

Release 2.2 changes the clock stage, the supply contract and its check, and the verification scripts; nothing in
the RTL, the bench, the constraints, the pins or the grid moves.

- **SRAM clock lead.** The SRAM clock pins leave the clock net while the tree is built. Each macro then hangs
  from the latest ungated tree net above its captures that is early enough, through a chain of a buffer beside
  the tap's driver, delay cells and a buffer beside the macro, chosen by bisection on the lead as the setup check
  sees it. The clock stage fails on any macro more than 0.1 ns off (`make check-sram-leads`, seen failing on
  release 2.1's clock-stage database) and on any clock cell that drives more than 8 loads.
- **Register tree.** The tree builder's skew target is 0.1 ns, set after reading where the earliest and latest
  registers lie (the northwest corner led the southeast by 0.36 ns at 0.15 ns). Other settings were tried and
  left out (`doc/floorplan.rst`, Clock tree).
- **Supply contract in tap potentials.** The 2% drop at 1.25 times the branch-miss power is split once: 0.45%
  for the block with all taps at one potential, taken from its worst tap, and 1.55% for the chip to its worst
  tap. The chip keeps each rail's ten taps within 5.0 mV of each other, and the block holds every segment to the
  process specification's limit at 1.25 times the power and the spread, at the stream and the branch-miss
  windows (`doc/integration.rst`, Supply current). `make grid-em` judges the 1,022 corners of that set, `make
  grid-em-chip GRID_CHIP=FILE` judges a chip's own tap potentials or currents.
- **Verification.** Mutant draw 3 is answered (`tests/mutants/survivors`, `make mutant-counts-bad-inputs` in CI),
  and `make rtl-activity` and `make activity-gates` run on release 2.0's banks or fail naming what they miss.

## Release 2.1

Release 2.1 changes the layout's grid and clock tree and the checks and views around the supply; nothing in the
RTL, the bench, the constraints or the pins moves.

- **Supply contract.** Per rail, the five west taps together take at most half of the rail's current, each tap
  at most 30%, and the south edge may take all of it; within that set every grid segment and via array must hold
  the process specification's DC limit at 1.25 times the stream window's current, and the block's drop at the
  branch-miss window 1.6% (`doc/integration.rst`, Supply current). `make grid-em` runs 59 analysis runs of the
  sign-off command (one per tap, one per pair of taps, all, south and west at the stream window, and west at the
  branch-miss window), builds every segment's current as a weighted sum of the ten single-tap solutions, shows
  that the sums reproduce every run that did not build them, and judges every segment at each of the 820 corners
  of the set. The all-taps feeding is always judged and can not be listed as pending.
- **Tap model.** `make handoff` writes `cdu_grid.sp`, a ten-port SPICE subcircuit of each rail's grid at the
  stream and branch-miss windows, and reads it back against the command's own all-taps and edge-alone runs, both
  solved in its generator and simulated from the written file in ngspice (tap currents within 0.03% of the rail
  current, tap potentials within 29 uV).
- **Grid.** Second 2.2 um Metal5 straps run in the lane bands, the elbow and beside the west taps (candidate b of
  three, `doc/floorplan.rst`, Power grid). Fed from the west alone the worst Metal1 segment falls from 3.90 to
  2.53 times its limit and over the contract's set from 4.31 to 3.27 times.
- **Clock tree.** The SRAM clock step removes each buffer that it leaves without loads, the clock stage fails on
  any unloaded clock cell, and `make check-spares` fails the final layout on any instance whose outputs drive
  nothing (seen failing on release 2.0's 17 leaf buffers and one tie cell).

## Release 2.0

Release 2.0 lowers the power of the block by gating the clock of its register banks, on a new layout of the same
outline, pins, supply taps, macro placement and power grid (Catania-CDU specification, Clock gating).

- **Gates.** 179 `clock_gate` instances, each with its test enable on `scan_en`: the 16 tag-bank gates of
  release 1.0 and 163 new ones. They clock 9,350 of the 10,224 registers (91%). Each enable is a superset of every
  condition that loads its bank and comes from registers that reset. The port registers, and every flop whose
  next state reads an input port, stay on the free clock. The synthesized netlist has 54,336 cells against
  53,978 for release 1.1's RTL.
- **Tests of the gates.** `make gate-tests` closes each gate, or drops each enable term that is not the
  functional load, on a copy of the RTL and runs the bench: 74 cases, 63 caught by a bench run, 11 listed with
  their reasons in `tests/gates/survivors`. Four of those are caught by a unit test that the harness runs on the
  same copy and that must fail there: the descriptor pointers' reset term and the skid register's gate in the
  fill master, and the memory test's two clear terms. The four-state reset check finds
  no unknown enable or gated clock at any of the 179 gates after reset. The bench's twelve runs pass on the RTL
  and on the synthesized and final netlists, with every figure as in release 1.1.
- **Layout.** Synthesis, floorplan, placement, clock tree, routing, fill and GDS were redone. The flow's repairs
  after the clock tree now spend area on period, which the gated tree needed, and two soft blockages keep the
  placer's cells out of the west end of the north lane band and the fill rows under the line buffer column, where
  the first layouts overflowed (`runs/r12_gating_trials.rst`). The scan port buffers stand at their pins.
- **Not done.** The root gate for the quiet window is not part of this release (the hit latency is at its limit
  of 5 cycles).

## Power

`make power-report` breaks the power of the final layout down by window, unit and kind, from gate-level
simulation of the workload run over each window, with the sign-off's netlist, typical parasitics and cell Liberty
(Catania-CDU sign-off, Power by window, unit and kind). Figures of run r20 (release 2.4) against runs r19
(release 2.3's own layout), r18 (release 2.2), r14 (release 2.0) and r11 (release 1.1), typical corner:

| Window | Cycles | Release 1.1 (mW) | Release 2.0 (mW) | Release 2.2 (mW) | Release 2.3 (mW) | Release 2.4 (mW) | Clock network, 2.2 / 2.3 / 2.4 | Register internal | Logic and data nets | Macros |
|---|---|---|---|---|---|---|---|---|---|---|
| Stream (sequential misses) | 1,248 | 158.575 | 136.759 | 138.442 | 139.314 | 138.449 | 24.43 / 25.24 / 24.44 | 39.62 | 25.73 | 48.63 |
| Branch miss (the power limit's window) | 803 | 88.969 | 43.628 | 44.804 | 45.786 | 44.805 | 14.17 / 15.05 / 14.17 | 16.76 | 9.28 | 4.57 |
| Hit loop | 644 | 112.698 | 54.393 | 55.336 | 56.114 | 55.337 | 11.65 / 12.34 / 11.65 | 13.08 | 5.79 | 24.80 |
| Quiet (enabled, nothing in flight) | 600 | 78.733 | 16.776 | 17.430 | 18.325 | 17.430 | 9.62 / 10.52 / 9.62 | 7.78 | 0.00 | 0.00 |

The kinds are release 2.4's in mW; the clock gates count under the clock network, and leakage is 0.026 mW in
every window. The branch-miss total lies 0.17% above the sign-off's 44.727 mW. Release 2.4 keeps release 2.2's
clock network of 2,630 cells, and every window is within 0.01 mW of release 2.2's. At 1.25 times 44.727 mW the
block's static drop is 0.475% (`doc/integration.rst`, Supply current).

## Earlier releases

Release 1.0 is built from a checkout of commit 0bf7ef3, and release 1.1 from a checkout of commit 3abe384, which
rebuilds release 1.0 and then the ECO of release 1.1 on its final database:

    git checkout 0bf7ef3 && make THREADS=8 signoff    # release 1.0 (run r09)
    git checkout 3abe384 && make THREADS=8 signoff    # releases 1.0 and 1.1 (run r10)

Both ended `SIGNOFF OPEN` on the six density rows of the notch windows only (runs r09 to r11). Release 1.1 added
status bit 18, fill error seen, to the configuration link as a metal-only ECO on release 1.0's spare cells
(`runs/r10_eco.rst`). Its scripts and patches are kept in `eco/release_1_1`, outside the build and CI, and run at
commit 0aca0d4 (run r11). Release 2.0's layout is built from a checkout of commit ea5cff1 (run r14), release 2.1's
from commit f08641b (run r17), release 2.2's from commit 1f265e3 (run r18) and release 2.3's from commit 961af17
(run r19). Main builds release 2.2's routed database and judges release 2.4, its ECO, alone.

## RTL changes

The RTL of release 1.0 was frozen at commit b1f58e2 (run r08). Release 1.1's patches were folded into `rtl/` at
the start of release 2.0, and release 2.0 adds the clock gates, their enable registers and the test enable
ports (Catania-CDU specification, Clock gating). `rtl/` holds that RTL, which releases 2.1 and 2.2 kept. Release
2.4 mends three faults seen at the ports, in the fill master, the memory test and the
configuration unit, as `eco/rtl.patch` (first written as commit 0d15f27). `runs/runs.rst` records each change
with its reason.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cdu` (release 2.2's, the frozen design) |
| `eco/` | release 2.4's RTL and test patches; release 1.1's ECO in `eco/release_1_1`, outside the build |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model of the line format |
| `tests/` | generated cases, unit tests, four-state check, clock gate tests, faulty-macro and lane-count runs |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | floorplan, pins, power grid, placement, clock tree, routing, ECO and final stages, fill and its timing |
| `scripts/` | floorplan, routing, fill-window and hand-off checks, power report, CI driver |
| `signoff/` | sign-off configurations (`cdu_eco.toml` for the release, `cdu.toml` for the frozen design), locked limits, pending items |
| `doc/` | specification, interface, floorplan, verification, sign-off, integration, design review |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command is

    make ci

which runs the reference model check, the unit tests, the bench, mutants and coverage through the sign-off
command, the four-state reset check and the clock gate tests on release 2.2's RTL, the same on the patched copy
of release 2.4 with its faulty-macro runs and lane counts (`make eco-source`, `eco-tests`), and the flow at full
size through detailed routing and the ECO, with the floorplan and routing checks, the sign-off command's early
run on the placed design and the equivalence proof of the final netlist against the patched RTL. `make signoff`
builds everything to the filled GDS, runs the project's own checks (among them `check-fill-windows`,
`fill-timing` and `eco-tests`), synthesizes the patched RTL as the reference of the equivalence check (`make
eco-synth`) and then runs the whole sign-off command on `signoff/cdu_eco.toml`; `SIGNOFF_FLAGS=--record` records
its figures in `runs/signoff.csv`. `make handoff` builds the views for chip integration and `make handoff-check`
reads them back and compares the LEF with release 1.0's, which it builds from a checkout of commit 0bf7ef3 under
`build/release_1.0` (see `doc/integration.rst`). Single stages are `make synth`, `floorplan`, `place`, `cts`,
`route`, `final` (with the ECO), `gds`, and `make eco-image` draws the ECO. Build results go to `build/`.

`make gate-tests` closes each clock gate, or drops one term of its enable, on a copy of the RTL and runs the
bench on it; every case must fail a run or be listed in `tests/gates/survivors` with its reason.
`make gate-tests-bad-inputs` and `make xcheck-gates-bad-input` show those checks failing on bad inputs.

`make grid-em`, which `make signoff` runs after the sign-off command, judges the grid's current at the stream
window from 59 analysis runs of the sign-off command, which `make signoff` starts beside the sign-off run
(`make grid-runs`, `GRID_JOBS` at a time): all, south and west feedings (`signoff/cdu_stream_all.toml`,
`_south.toml`, `_west.toml`), one run per tap and one per pair of taps at the stream window, and the west feeding
at the branch-miss window (`signoff/cdu_branch_west.toml`), each with `--only power,ir` and pruned to its report
and current files. It holds every segment of VDD and VSS, scaled by 1.25, and every clock net to the process
specification's direct-current limits with all taps fed, and then every segment at every corner of the supply
contract's set (`scripts/grid_contract.py`), and writes the tap model's data for `make handoff`. `make
grid-em-bad-inputs`, in CI, runs the all-taps check on 17 broken inputs, each of which must fail, and the contract
check on 22 cases of a small mesh and 6 chip files, among them one whose edge alone fails while the set holds and
which must pass, a block drop over its share that fails unless `grid_drop_share` lists it, and a perturbed tap
model that its read-back and its simulation must fail; and `make grid-em-map` draws where the Metal1 limit is
passed with the west taps alone. A spread short of the contract and a drop over the block's share may each be
listed in `signoff/pending` (`grid_contract`, `grid_drop_share`); the check then reads `GRID CONTRACT OPEN`.

`make power-report`, run after `make signoff`, writes the power of each window by unit, kind and cell group
under `build/power/2.0` (`POWER_WINDOWS` names the windows, `POWER_START` the flip-flops' start state).
`make power-report-bad-inputs` runs each check of the report once on a bad input and passes only when every
case fails. `make rtl-activity` writes the clock power and load duty of every register bank from a value dump of the
workload run on the RTL, and `make activity-gates` the clock lead of every clock gate. Both run on the release 2.0
banks, which release 2.1 keeps, and fail naming every bank, signal, table row or gate that they cannot find (`make
activity-bad-inputs`). On run r17's layout and power tables, the analysis finds 552 banks of 10,224 flops (the 144
spare flops apart), 402 of them (9,350 flops) behind a gate, and 18.25 mW of register-bank clock power in the
branch-miss window. Ideal enables on the 150 banks still on the free clock, port registers included, would save at
most 5.7 mW there (an estimate). The 179 gates take the clock 0.37 to 1.17 ns ahead of their flops at the slow
corner (mean 0.63 ns), and the least enable slack that the analysis gives, 0.689 ns at
`u_translation.g_tag_bank[2]`, lies below the sign-off's 0.855 ns at the same gate. `make mutant-draws` runs the
sign-off command's mutant check with draws 2, 3 and 4, each into its own folder under `build/mutants`, and fails
when a draw misses a bar unless the unit tests of `tests/mutants/survivors` catch enough of its survivors (`make
mutant-counts-bad-inputs` checks the count on broken lists). `make eco-mutant-draws` runs the same draws in the
patched copy, on release 2.4's RTL with its own survivor list.

Tools needed: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD, KLayout with its Python module, ngspice (the tap model's simulation),
Python 3, GNU make and git, and the IHP
SG13G2 PDK under `$PDK_ROOT`.
