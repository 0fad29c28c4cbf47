# Catania-CDU

Catania-CDU is the code decompression unit of a servo-drive SoC's VLIW DSP core, in IHP SG13G2 at 160 MHz. The
core's fetch unit asks for 256-bit lines of eight 32-bit slots. The unit answers from a 64-line expanded-line
buffer, or reads the compressed line from the code flash over a 128-bit AXI4 read master, decodes it in eight
lanes with private dictionary copies and returns it. A direct-mapped translation cache maps each group of 16 lines
to its flash address. The block is one flat level, `cdu`, an L-shaped outline of 2,200.32 x 1,890.0 um with the
core's fetch unit in the notch, with 54,336 synthesized cells and 22 SRAM macros.

Release 2.0 gates the clock by register bank. 179 clock gates clock 9,350 of the 10,224 registers, which
halves the power of the branch-miss window, the window that sets the IR-drop limit, from 88.93 mW (release 1.1)
to 43.56 mW. The function, the ports, the pins, the outline and the bench are those of release 1.1.

![Placement of the CDU](doc/images/cdu_placement.png)

**The design is not signed off.** Run r14, `make signoff` from a clean checkout of commit ea5cff1, ends `SIGNOFF OPEN cdu
(not signed off): 28 passed; open: drc`. Every check passes in both modes at every corner except DRC, which fails
six density rules on the 800 um fill windows that lie in the notch. The kit's density deck judges those windows
over their whole area, empty notch included, so they stay listed in `signoff/pending` as a fault of the command
("tool:"), and our own check of the same windows over their part inside the outline stands in for them, as in
releases 1.0 and 1.1. The project's target of no global-route overflow before detailed routing is missed by
2 gcell edges (listed as well; release 1.0 had 5). The power goal of release 2.0, at most 52.0 mW in the
branch-miss window, is met at 43.56 mW. Our own check of the grid's current density at the peak window passes
with the block fed at all 20 supply taps or at the south taps alone, and fails with the west taps alone, so the
chip must feed the south taps as well (listed; `doc/integration.rst`, Supply current).

## Targets and results

Figures name the run that made them (records in `runs/`). r14 is `make THREADS=8 signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit ea5cff1 with an empty build folder, followed by `make power-report`, `make
handoff` and `make handoff-check` on the same build (`runs/r14_grid_current.rst`). It rebuilt r13's layout
(commit 583aaa1, `runs/r13_release_2_0.rst`) byte for byte and read every sign-off figure as r13 did, and it adds
the grid current check. r11 judged release 1.1 the same way (commit 0aca0d4).
"Bench" is the sign-off command's bench check on the RTL.

| Target | Limit | Release 2.0 (r14) | Release 1.1 (r11) | State |
|---|---|---|---|---|
| Setup at 160 MHz, slow corner, 5% OCV, 200 ps uncertainty | WNS >= 0 | +0.246 ns | +0.173 ns | met |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.071 ns (fast corner) | +0.068 ns | met |
| Setup and hold with the metal fill counted (fill tied to ground, flow timing) | >= 0 | +0.102 ns setup, +0.094 ns hold (`make fill-timing`) | +0.108 ns, +0.094 ns | met |
| Scan shift at 40 MHz in its own mode, `scan_en` to every gate's test enable | WNS >= 0 | +12.21 ns setup, +0.071 ns hold | +11.79 ns, +0.068 ns | met |
| Port budgets 2.5 / 3.1 / 3.3 ns, skew at port registers | from the mean clock arrival | sdc, clocks and slack pass; port skew 0.213 ns | pass | met |
| Clock-gate setup and hold in `func`, and `scan_en` to every gate's test enable in `shift` | >= 0 | enables at the 179 gates +1.033 ns setup (slow), +0.307 ns hold (fast); `scan_en` +12.21 ns setup, +0.427 ns hold | 16 gates | met |
| Hit latency | <= 5 cycles | 5 (bench) | 5 | met |
| Miss latency, translation cached | <= 11 cycles | 10 (bench) | 10 | met |
| Throughput, sequential misses at 60% | >= 83 lines / 100 cycles | 83.33, a beat in every cycle of the window (bench) | 83.33 | met |
| Power in the branch-miss window, typical corner (release 2.0 goal) | <= 52.0 mW | 43.56 mW | 88.93 mW | met |
| Outline | bounding box <= 4,160,000 um2 | 4,158,605 um2 | the same | met |
| Starting utilization | 56% | 56.0% of the L core (floorplan check) | 55.8% | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 |  | routing check passes with Metal5 as top layer | passes | met |
| Static IR drop at 1.25 x branch-miss power | <= 1.6% at the window's power | 0.36% (4.37 mV on VSS, 4.29 mV on VDD) at 43.56 mW | 0.64% at 88.93 mW | met |
| Antenna violations | 0 | 0 | 0 | met |
| Grid current density at 1.25 x the stream window's current (a project check beyond the targets, `make grid-em`) | the process specification's DC limits | all 20 taps: least margin 1.37x (a VSS Metal1 rail); south taps alone: 1.22x; west taps alone: Metal1 rails up to 3.9x over their limit (r14) | not checked | open |
| Fill, DRC and LVS on the filled GDS | clean, no waiver | LVS clean; DRC fails AFil.g2 and M1Fil.h to M5Fil.h on windows in the notch; `make check-fill-windows` passes (lowest Metal2 31.45%) | the same six rules | open (tool) |
| Global-route overflow before detailed routing | 0 (release 2.0: at most release 1.0's 5) | 2 gcell edges; the detailed router closes them | 5 (release 1.0's layout) | open |
| Decap | >= 5% of row area | 6.12% | 5.54% | met |
| Spare gates and scan flops | 2% of instances, a spare flop within 150 um | 2.32%, 143.9 um | 2.34%, 143.9 um | met |
| Full scan, eight balanced chains | within one flop | 8 x 1,278 flops, shift passes on every chain of the final netlist | 1,270 to 1,271 | met |
| Memory BIST on the final netlist | passes; fails on a faulty macro | passes; the five faulty-macro runs fail as they must | the same | met |
| Slew, capacitance, fanout | Liberty limits | electrical check passes, every port buffered | passes | met |
| Size | cells <= 110,000 | 54,336 synthesized cells (49,426 as the size check counts) | 53,978 | met |

The requirements estimated about 105,000 cells at eight lanes, the largest lane count allowed. Synthesis gives
54,336, because one-hot slot starts keep each lane to a 15-way select. Eight lanes is the setting nearest the
estimate, and no logic is added to reach a size.

Clock insertion delay from the `clk` pin (`make handoff-clocks` on r13's views, per-corner parasitics, no OCV),
beside release 1.0's registers (r09):

| Corner | Ungated registers (1,018): min / mean / max, spread | Gated registers (9,350) | SRAM clock pins (22) | Release 1.0 registers (10,306) |
|---|---|---|---|---|
| slow, 1.08 V, 125 C | 2.032 / 2.202 / 2.369 ns, 0.337 ns | 2.039 / 2.189 / 2.405 ns, 0.366 ns | 1.762 / 1.962 / 2.119 ns | 1.439 / 1.573 / 1.745 ns, 0.306 ns |
| typical, 1.2 V, 25 C | 1.314 / 1.436 / 1.550 ns, 0.236 ns | 1.328 / 1.432 / 1.610 ns, 0.282 ns | 1.166 / 1.276 / 1.381 ns | 0.942 / 1.029 / 1.153 ns, 0.211 ns |
| fast, 1.32 V, -40 C | 0.912 / 1.000 / 1.078 ns, 0.166 ns | 0.917 / 0.995 / 1.140 ns, 0.223 ns | 0.813 / 0.888 / 0.969 ns | 0.663 / 0.720 / 0.818 ns, 0.155 ns |

The ungated registers include the 144 spare flops. Gated and ungated registers take the clock at the same mean
to within 13 ps, so the tree is balanced through the gates; the gates and the levels behind them add 0.63 ns of
insertion delay at the slow corner. Each SRAM still takes its clock about 0.3 ns ahead of the registers that
capture its read data (0.15 ns for the translation entry macros).

Verification (run r13): the twelve bench runs pass on the RTL and in gate simulation of the synthesized and final
netlists. Mutants of the default draw: 27 of 30 over all modules and 15 of 20 in control logic. `make
mutant-draws` (run r12): draw 2 27 and 18, draw 3 25 (one under the bar) and 18, draw 4 26 and 15; every survivor
is answered by a unit test or listed with its reason in `doc/verification.rst`. Coverage 99.59% of lines and
98.74% of branches. The four-state reset check finds no unknown control output and no unknown enable or gated
clock at any of the 179 gates. The final netlist is proved equal to the synthesized netlist, and by the sign-off
command to the RTL for all but 9 of 34,123 compare points (`u_translation.s2_prefix[1]` to `[9]`, a sum of
fifteen lengths, on 20,000 random cycles, as in release 1.0); the project's own proof of the final netlist
against the RTL (`make equivalence-final`, in CI) covers every register.

What is closed, what is open:

- Closed: setup and hold at every corner in both modes, also with the fill counted; port budgets; electrical
  limits; LVS; antennas; IR drop; the power goal; equivalence; bench, mutants of the default draw and coverage;
  scan and memory test on the final netlist; the hand-off views and their read-back.
- Open (tool): the six density rules on the notch windows. `make check-fill-windows` judges every window over
  its part inside the outline and passes.
- Open: 2 gcell edges at or over capacity at the first global route, against a target of 0
  (`runs/r12_gating_trials.rst`).
- Open: mutant draw 3 misses the all-modules bar by one (25 of 30, bar 26).
- Open: the grid's current density with the block fed from its west taps alone. Fed at all 20 taps or at the
  south taps alone it passes; fed from the west edge alone, 8,908 VDD and 6,374 VSS Metal1 segments exceed
  their limit by up to 3.9 times, because TopMetal1 runs north and south and the current crosses the core on the
  Metal5 straps and the rails. The chip must feed the south taps too (`doc/integration.rst`, Supply current).

Weaknesses that no check shows: the fill bound ties the fill to ground, so its real effect is bounded and not
extracted; sign-off reads an older copy of the cell Liberty (revision 0.1.3) than the kit's (0.1.4), which the
flow reads; the SRAMs are black boxes to DRC and LVS; the power figures come from the bench's windows, whose
share of a real program's time is not known here. The current limits that the grid check applies hold for 11 years at 105 C, while
the slow corner is 125 C; the kit gives no rule for that case, and the least margin found with all taps fed is
1.37 times. No crosstalk analysis is run, because the timer has none: the 200 ps setup and 50 ps hold
uncertainty of every clock stand in for it. The clock tree keeps 17 leaf buffers that drive no load: they are left at the
clock-tree stage once the SRAM clock step has moved 21 macros' clock pins up the tree, and they still take a
little clock power (found by the grid check's clock net list, r14). The design review of release 2.0 (R-1 to R-5) is in
`doc/design_review.rst`.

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
(Catania-CDU sign-off, Power by window, unit and kind). Figures of run r13 against release 1.1's of run r11,
typical corner:

| Window | Cycles | Release 1.1 (mW) | Release 2.0 (mW) | Saving | Clock network | Register internal | Logic and data nets | Macros |
|---|---|---|---|---|---|---|---|---|
| Stream (sequential misses) | 1,248 | 158.575 | 136.759 | 14% | 22.33 | 39.59 | 26.18 | 48.63 |
| Branch miss (the power limit's window) | 803 | 88.969 | 43.628 | 51% | 13.04 | 16.73 | 9.26 | 4.57 |
| Hit loop | 644 | 112.698 | 54.393 | 52% | 10.65 | 13.05 | 5.87 | 24.80 |
| Quiet (enabled, nothing in flight) | 600 | 78.733 | 16.776 | 79% | 8.99 | 7.76 | 0.00 | 0.00 |

The kinds are in mW; the clock gates count under the clock network, and leakage is 0.025 mW in every window.
The branch-miss total lies 0.17% above the sign-off's 43.555 mW. Run r11 estimated the drafted gates at 47.0 mW
of saving in that window, and 45.3 mW was measured; `runs/r13_release_2_0.rst` compares each group of candidates
window by window and gives the causes. The IR-drop limit follows the new power: at 1.25 times 43.56 mW the
block's static drop is 0.46%, and `doc/integration.rst` gives the budget that this leaves the chip.

## Releases 1.0 and 1.1

Release 1.0 is built from a checkout of commit 0bf7ef3, and release 1.1 from a checkout of commit 3abe384, which
rebuilds release 1.0 and then the ECO of release 1.1 on its final database:

    git checkout 0bf7ef3 && make THREADS=8 signoff    # release 1.0 (run r09)
    git checkout 3abe384 && make THREADS=8 signoff    # releases 1.0 and 1.1 (run r10)

Both ended `SIGNOFF OPEN` on the six density rows of the notch windows only (runs r09 to r11). Release 1.1 added
status bit 18, fill error seen, to the configuration link as a metal-only ECO on release 1.0's spare cells
(`runs/r10_eco.rst`). Main holds release 1.1's RTL and bench, with its patches folded in, and builds and judges
release 2.0 alone.

## RTL changes

The RTL of release 1.0 was frozen at commit b1f58e2 (run r08). Release 1.1's patches were folded into `rtl/` at
the start of release 2.0, and release 2.0 adds the clock gates, their enable registers and the test enable
ports (Catania-CDU specification, Clock gating). `runs/runs.rst` records each change with its reason.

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

`make grid-em`, which `make signoff` runs after the sign-off command, takes the grid's current at the stream
window from three analysis runs of the sign-off command (`signoff/cdu_stream_all.toml`, `_south.toml` and
`_west.toml`, each with `--only power,ir`), and holds every segment of VDD and VSS, scaled by 1.25, and every
clock net to the process specification's direct-current limits. `make grid-em-bad-inputs`, in CI, shows it
failing on 19 broken inputs, and `make grid-em-map` draws where the Metal1 limit is passed with the west taps
alone.

`make power-report`, run after `make signoff`, writes the power of each window by unit, kind and cell group
under `build/power/2.0` (`POWER_WINDOWS` names the windows, `POWER_START` the flip-flops' start state).
`make power-report-bad-inputs` runs each check of the report once on a bad input and passes only when every
case fails. `make rtl-activity` writes the clock power and load duty of every register bank from a value dump of
the workload run on the RTL, and `make activity-gates` the clock lead of every clock gate; both were run on
release 1.1 (run r11) and not on release 2.0, whose renamed banks the activity script may not all find. `make mutant-draws`
runs the sign-off command's mutant check with draws 2, 3 and 4, each into its own folder under `build/mutants`,
and fails when any draw misses a bar (today draw 3).

Tools needed: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD, KLayout with its Python module, Python 3, GNU make and git, and the IHP
SG13G2 PDK under `$PDK_ROOT`.
