# Catania-CDU

Catania-CDU is the code decompression unit of a servo-drive SoC's VLIW DSP core, in IHP SG13G2 at 160 MHz. The
core's fetch unit asks for 256-bit lines of eight 32-bit slots. The unit answers from a 64-line expanded-line
buffer, or reads the compressed line from the code flash over a 128-bit AXI4 read master, decodes it in eight
lanes with private dictionary copies and returns it. A direct-mapped translation cache maps each group of 16 lines
to its flash address. The block is one flat level, `cdu`, an L-shaped outline of 2,200.32 x 1,890.0 um with the
core's fetch unit in the notch, with 54,092 synthesized cells and 22 SRAM macros.

Release 2.3 mends three faults of the RTL seen at the ports: ENABLE and FLUSH now make the fill master forget the
last line read, the memory test no longer shows running and finished in one status word, and DISABLE is answered
only once the fetch port is closed. The block is laid out again from the mended RTL. The bench and its figures,
the ports, the pins, the outline, the taps, the macro placement, the grid, the clock stage and the constraints
are those of release 2.2. Release 2.0 gates the clock by register bank (179 clock gates on 9,350 of the 10,224
registers).

![Placement of the CDU](doc/images/cdu_placement.png)

**The design is not signed off.** Run r19, `make signoff` from a clean checkout of commit 961af17, ends
`SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc`. Every check of the sign-off command passes in both
modes at every corner except DRC, which fails six density rules on the 800 um fill windows that lie in the notch.
The kit's density deck judges those windows over their whole area, empty notch included, so they stay listed in
`signoff/pending` as a fault of the command ("tool:"), and our own check of the same windows over their part
inside the outline stands in for them, as in every release. `make signoff` itself ends with a failure, because
the project's grid check fails on the block's share of the static drop: 0.510% (VSS) at 1.25 times the
branch-miss power against the 0.45% that the specification fixed from release 2.1's layout. The supply
contract's spread of 5.0 mV is not held on this layout either (4.66 mV on VDD, 2.72 mV on VSS). Two more targets
stay open: the branch-miss power (45.70 mW against release 2.2's target of 43.8) and the first global route (22
gcell edges, target 0).

## Targets and results

Figures name the run that made them (records in `runs/`). r19 is `make THREADS=8 signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit 961af17 with an empty build folder, followed by `make power-report`, `make
handoff` (with the tap model), `make grid-em-map`, `make handoff-check` and `make sram-leads` on the same build
(`runs/r19_release_2_3.rst`). r18 judged release 2.2 the same way (commit 1f265e3), r17 release 2.1 (commit
f08641b). "Bench" is the sign-off command's bench check on the RTL.

| Target | Limit | Release 2.3 (r19) | Release 2.2 (r18) | Release 2.1 (r17) | State |
|---|---|---|---|---|---|
| Setup at 160 MHz, slow corner, 5% OCV, 200 ps uncertainty | WNS >= 0 | +0.324 ns (TNS 0) | +0.365 ns | +0.118 ns | met |
| Setup margin at sign-off (release 2.2 target) | >= +0.20 ns | +0.324 ns | +0.365 ns | +0.118 ns | met |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.057 ns (fast corner, TNS 0) | +0.082 ns | +0.072 ns | met |
| Setup and hold with the metal fill counted (fill tied to ground, flow timing) | >= 0 | +0.097 ns setup, +0.055 ns hold (`make fill-timing`) | +0.117, +0.086 ns | +0.084, +0.097 ns | met |
| Scan shift at 40 MHz in its own mode, `scan_en` to every gate's test enable | WNS >= 0 | +12.19 ns setup, +0.057 ns hold (TNS 0) | +12.17 ns, +0.082 ns | +11.93 ns, +0.072 ns | met |
| Port budgets 2.5 / 3.1 / 3.3 ns, skew at port registers | from the mean clock arrival | sdc, clocks and slack pass; port skew 0.238 ns (at most 0.5 in `func`, 0.75 in `shift`) | 0.221 ns | 0.369 ns | met |
| Hit latency | <= 5 cycles | 5 (bench) | 5 | 5 | met |
| Miss latency, translation cached | <= 11 cycles | 10 (bench) | 10 | 10 | met |
| Throughput, sequential misses at 60% | >= 83 lines / 100 cycles | 83.33 (bench) | 83.33 | 83.33 | met |
| Power in the branch-miss window, typical corner (release 2.0 goal) | <= 52.0 mW | 45.70 mW | 44.73 mW | 44.63 mW | met |
| Power in the branch-miss window (release 2.2 target) | <= 43.8 mW | 45.70 mW | 44.73 mW | 44.63 mW | open |
| Cell area (release 2.2 target) | <= 1.240 mm2 | 1.2379 mm2 | 1.2446 mm2 | 1.302 mm2 | met |
| SRAM clock lead after the clock stage, as the setup check sees it | within 0.05 ns of 0.3 ns (0.15 ns for the entry macros) | every macro within 0.043 ns | within 0.047 ns | 19 of 22 more than 0.1 ns off | met |
| Register clock spread, slow corner (hand-off figures) | ungated <= 0.337, gated <= 0.366 ns | 0.332, 0.363 ns | 0.295, 0.323 ns | 0.502, 0.460 ns | met |
| Sign-off clock skew, slow corner | <= 0.366 ns | 0.363 ns | 0.361 ns | 0.500 ns | met |
| Outline | bounding box <= 4,160,000 um2 | 4,158,605 um2 | the same | the same | met |
| Starting utilization | 56% | 55.9% of the L core (floorplan check) | 56.0% | 56.0% | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 |  | routing check passes with Metal5 as top layer | passes | passes | met |
| Static IR drop, all taps at one potential (sign-off) | <= 1.6% at the window's power | 0.41% (4.90 mV on VSS, 4.37 mV on VDD) at 45.70 mW | 0.38% | 0.36% | met |
| Block's share of the 2% drop at 1.25 x branch-miss power (`make grid-em`) | <= 0.45% | 0.455% (VDD), 0.510% (VSS) | 0.463%, 0.475% | 0.437%, 0.445% | open |
| Antenna violations | 0 | 0 | 0 | 0 | met |
| Grid current density at 1.25 x the stream window, all 20 taps at one potential (`make grid-em`) | the process specification's DC limits | least margin 1.31x (a VSS cell supply pin beside south tap T5) | 1.34x | 1.46x | met |
| Supply contract: the ten taps of a rail within 5.0 mV (`make grid-em`) | DC limits at 1.25 x power and spread, stream and branch-miss windows | not held: 4.66 mV (VDD), 2.72 mV (VSS) at the stream window; 9.62 and 9.84 mV at the branch-miss window | holds: 5.92, 5.08 mV | 5.88, 4.49 mV | open |
| Fill, DRC and LVS on the filled GDS | clean, no waiver | LVS clean; DRC fails AFil.g2 and M1Fil.h to M5Fil.h on windows in the notch; `make check-fill-windows` passes (lowest Metal3 32.31%) | the same six rules | the same six rules | open (tool) |
| Global-route overflow before detailed routing | 0 (at most release 1.0's 5) | 22 gcell edges; the detailed router closes them | 7 | 5 | open |
| Decap | >= 5% of row area (release 2.2 target 6.0%) | 6.11% | 6.19% | 5.28% | met |
| Spare gates and scan flops | 2% of instances, a spare flop within 150 um | 2.30%, 143.9 um | 2.32%, 143.9 um | 2.15%, 143.9 um | met |
| Instances whose outputs drive nothing, spares and physical cells apart | 0 | 0 | 0 | 0 | met |
| Full scan, eight balanced chains | within one flop | 8 x 1,278 flops, shift passes on every chain of the final netlist | the same | the same | met |
| Memory BIST on the final netlist | passes; fails on a faulty macro | passes; the five faulty-macro runs fail as they must | the same | the same | met |
| Slew, capacitance, fanout | Liberty limits | electrical check passes, every port buffered | passes | passes | met |
| Size | cells <= 110,000 | 54,092 synthesized cells | 54,336 | 54,336 | met |

The requirements estimated about 105,000 cells at eight lanes, the largest lane count allowed. Synthesis gives
54,092, because one-hot slot starts keep each lane to a 15-way select. Eight lanes is the setting nearest the
estimate, and no logic is added to reach a size.

Release 2.3's layout places 71,924 cells in 1.2379 mm2, against release 2.2's 71,257 in 1.2446 mm2. Placement
runs at a target density of 0.52 (release 2.2: 0.54), which keeps the arm region between the lanes and the
translation macros within its 60% budget on the mended RTL's netlist, and hold is repaired after detailed routing
alone, because the global route's estimate of the configuration unit's clock padded its inputs with hold cells
that the routed clock did not need (`runs/r19_release_2_3.rst`). The spread placement costs clock network: 2,701
clock cells in 14 levels against 2,630 in 13, and 0.9 mW more in the branch-miss window.

Clock insertion delay from the `clk` pin (`make handoff-clocks` on r19's views, per-corner parasitics, no OCV):

| Corner | Ungated registers (1,018): min / mean / max, spread | Gated registers (9,350) | SRAM clock pins (22) | Release 2.2 (r18): ungated, gated, SRAM spread |
|---|---|---|---|---|
| slow, 1.08 V, 125 C | 2.074 / 2.218 / 2.406 ns, 0.332 ns | 2.076 / 2.199 / 2.439 ns, 0.363 ns | 1.803 / 1.878 / 1.952 ns, 0.149 ns | 0.295, 0.323, 0.181 |
| typical, 1.2 V, 25 C | 1.339 / 1.431 / 1.567 ns, 0.228 ns | 1.356 / 1.427 / 1.606 ns, 0.250 ns | 1.156 / 1.207 / 1.300 ns, 0.144 ns | 0.201, 0.243, 0.137 |
| fast, 1.32 V, -40 C | 0.926 / 0.985 / 1.087 ns, 0.161 ns | 0.936 / 0.983 / 1.117 ns, 0.181 ns | 0.792 / 0.829 / 0.921 ns, 0.129 ns | 0.145, 0.185, 0.118 |

The tree builder balances the registers alone, because the SRAM clock pins leave the clock net while it runs,
and each macro then hangs from the latest tree net that is early enough through a chain of two or three cells
that sets its lead (`doc/floorplan.rst`, Clock tree). The tree has 14 levels and 2,701 clock cells (2,472
buffers, 179 gates, 50 chain cells). The SRAM leads and slacks of every macro after the clock stage, after the
global route and routed, at each corner, are written by `make sram-leads`.

Verification (run r19): the twelve bench runs pass on the RTL and in gate simulation of the synthesized and final
netlists. The unit tests and the smoke test hold each of release 2.3's three port faults, and each fails on
release 2.2's RTL (`doc/verification.rst`, Port fault tests). Mutants of the default draw: 27 of 30 over all
modules and 15 of 20 in control logic. `make mutant-draws` (run r19 on release 2.3's RTL, the counts of run
r12): draw 2 27 and 18, draw 3 25 and 18 by the sign-off count, draw 4 26 and 15. Draw 3 passes with its
survivors answered in `tests/mutants/survivors`: five caught by a unit test on a patched copy of the RTL and two
equivalent with their reasons, for 29 of 30 and 19 of 20; every other survivor is answered by a unit test or
listed with its reason in `doc/verification.rst`. Coverage 99.60% of lines and 98.74% of branches. The
clock gate tests pass with 73 cases. The four-state reset check finds no unknown control output and no unknown
enable or gated clock at any of the 179 gates. The final netlist is proved equal to the synthesized netlist, and
by the sign-off command to the RTL for all but 9 of 10,224 registers (`u_translation.s2_prefix[1]` to `[9]`, a
sum of fifteen lengths, on 20,000 random cycles, as since release 1.0); the project's own proof of the final
netlist against the RTL (`make equivalence-final`, in CI) covers every register.

What is closed, what is open:

- Closed: setup and hold at every corner in both modes, also with the fill counted, and the setup margin of
  +0.20 ns; port budgets; electrical limits; LVS; antennas; IR drop with all taps at one potential; the grid's
  current density with all taps at one potential; the SRAM clock leads; the register clock spreads and the
  sign-off skew; the cell area of 1.240 mm2; decap; equivalence; bench, mutants and coverage, with draw 3
  answered; scan and memory test on the final netlist; the hand-off views, the tap model and their read-back; no
  instance that drives nothing.
- Open (tool): the six density rules on the notch windows. `make check-fill-windows` judges every window over
  its part inside the outline and passes.
- Open: the block's share of the static drop, 0.455% (VDD) and 0.510% (VSS) at 1.25 times the branch-miss
  power against 0.45%, so `make grid-em` and `make signoff` fail; and the supply contract's spread, held to 4.66
  mV (VDD) and 2.72 mV (VSS) at the stream window against 5.0 mV, set by Metal1 rails of the bottom row beside
  the south taps T5 and T4 (`grid_contract` in `signoff/pending`). Release 2.2's layout held the spread.
- Open: 22 gcell edges at or over capacity at the first global route, against a target of 0.
- Open: branch-miss power 45.70 mW against release 2.2's target of 43.8 mW, set by the clock network.

Weaknesses that no check shows: the fill bound ties the fill to ground, so its real effect is bounded and not
extracted; sign-off reads an older copy of the cell Liberty (revision 0.1.3) than the kit's (0.1.4), which the
flow reads; the SRAMs are black boxes to DRC and LVS; the power figures come from the bench's windows, whose
share of a real program's time is not known here. The current limits that the grid checks apply hold for 11
years at 105 C, while the slow corner is 125 C; the kit gives no rule for that case. The grid check reads the
sign-off command's current files, which carry magnitudes only, so the sign of each single-tap term comes from the
tap-pair runs and terms that no pair decides are carried as bounds (`doc/signoff.rst`). The contract check stops
at a failed drop share before it reports the spread as a failure, so on r19 the spread's miss shows only as its
figures. `make grid-em-chip` reads a superposition that the contract check keeps only when it passes, so it could
not run on r19's build. The register spreads and the sign-off skew meet their targets by 0.003 to 0.005 ns, and
they move by a few hundredths between layouts, so they may be missed by the next layout. No crosstalk analysis
is run, because the timer has none: the 200 ps setup and 50 ps hold uncertainty of every clock stand in for it.
The design reviews of release 2.0 (R-1 to R-5), 2.1 (G-1 to G-5) and 2.2 (S-1 to S-5) are in
`doc/design_review.rst`.

## Release 2.3

Release 2.3 changes the RTL in three places, the tests that hold them, the interface document and two settings of
the layout flow; the bench, the constraints, the pins, the grid and the clock stage stay.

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
- **Layout.** Placement density 0.52 and hold repaired after detailed routing alone (above).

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
(Catania-CDU sign-off, Power by window, unit and kind). Figures of run r19 (release 2.3) against runs r18
(release 2.2), r14 (release 2.0) and r11 (release 1.1), typical corner:

| Window | Cycles | Release 1.1 (mW) | Release 2.0 (mW) | Release 2.2 (mW) | Release 2.3 (mW) | Clock network, 2.0 / 2.2 / 2.3 | Register internal | Logic and data nets | Macros |
|---|---|---|---|---|---|---|---|---|---|
| Stream (sequential misses) | 1,248 | 158.575 | 136.759 | 138.442 | 139.314 | 22.33 / 24.43 / 25.24 | 39.66 | 25.75 | 48.63 |
| Branch miss (the power limit's window) | 803 | 88.969 | 43.628 | 44.804 | 45.786 | 13.04 / 14.17 / 15.05 | 16.77 | 9.36 | 4.57 |
| Hit loop | 644 | 112.698 | 54.393 | 55.336 | 56.114 | 10.65 / 11.65 / 12.34 | 13.08 | 5.87 | 24.80 |
| Quiet (enabled, nothing in flight) | 600 | 78.733 | 16.776 | 17.430 | 18.325 | 8.99 / 9.62 / 10.52 | 7.78 | 0.00 | 0.00 |

The kinds are release 2.3's in mW; the clock gates count under the clock network, and leakage is 0.026 mW in
every window. The branch-miss total lies 0.18% above the sign-off's 45.703 mW. Release 2.3's clock network has
2,701 cells against release 2.2's 2,630 and release 2.0's 2,374, and costs 0.7 to 0.9 mW more than release
2.2's in every window, while the register, logic and macro power stay within 0.1 mW of release 2.2's. At 1.25
times 45.70 mW the block's static drop is 0.510% (`doc/integration.rst`, Supply current).

## Releases 1.0 and 1.1

Release 1.0 is built from a checkout of commit 0bf7ef3, and release 1.1 from a checkout of commit 3abe384, which
rebuilds release 1.0 and then the ECO of release 1.1 on its final database:

    git checkout 0bf7ef3 && make THREADS=8 signoff    # release 1.0 (run r09)
    git checkout 3abe384 && make THREADS=8 signoff    # releases 1.0 and 1.1 (run r10)

Both ended `SIGNOFF OPEN` on the six density rows of the notch windows only (runs r09 to r11). Release 1.1 added
status bit 18, fill error seen, to the configuration link as a metal-only ECO on release 1.0's spare cells
(`runs/r10_eco.rst`). Main holds release 1.1's RTL and bench, with its patches folded in. Release 2.0's layout is
built from a checkout of commit ea5cff1 (run r14), release 2.1's from commit f08641b (run r17), release 2.2's
from commit 1f265e3 (run r18), and main builds and judges release 2.3 alone. The scripts and patches of release
1.1's ECO are kept in `eco/`, outside the build and CI, and run at commit 0aca0d4 (run r11).

## RTL changes

The RTL of release 1.0 was frozen at commit b1f58e2 (run r08). Release 1.1's patches were folded into `rtl/` at
the start of release 2.0, and release 2.0 adds the clock gates, their enable registers and the test enable
ports (Catania-CDU specification, Clock gating). Release 2.3 mends three faults seen at the ports, in the fill
master, the memory test and the configuration unit (commit 0d15f27). `runs/runs.rst` records each change with its
reason.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cdu` |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model of the line format |
| `tests/` | generated cases, unit tests, four-state check, clock gate tests, faulty-macro and lane-count runs |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | floorplan, pins, power grid, placement, clock tree, routing, final stages, fill and its timing |
| `scripts/` | floorplan, routing, fill-window and hand-off checks, power report, CI driver |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, floorplan, verification, sign-off, integration, design review |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command is

    make ci

which runs the reference model check, the unit tests, the bench, mutants and coverage through the sign-off
command, the four-state reset check, the clock gate tests and the flow at full size through detailed routing,
with the floorplan and routing checks, the sign-off command's early run on the placed design and the equivalence
proof of the final netlist against the RTL. `make signoff` builds everything to the filled GDS, runs the
project's own checks (among them `check-fill-windows`, `fill-timing` and `gate-tests`) and then the whole
sign-off command; `SIGNOFF_FLAGS=--record` records its figures in `runs/signoff.csv`. `make handoff` builds the
views for chip integration and `make handoff-check` reads them back and compares the LEF with release 1.0's,
which it builds from a checkout of commit 0bf7ef3 under `build/release_1.0` (see `doc/integration.rst`). Single
stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`. Build results go to `build/`.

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
check on 14 small cases, among them one whose edge alone fails while the set holds and which must pass, and a
perturbed tap model that its read-back and its simulation must fail; and `make grid-em-map` draws where the
Metal1 limit is passed with the west taps alone.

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
mutant-counts-bad-inputs` checks the count on broken lists).

Tools needed: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD, KLayout with its Python module, ngspice (the tap model's simulation),
Python 3, GNU make and git, and the IHP
SG13G2 PDK under `$PDK_ROOT`.
