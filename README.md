# Catania-CDU

Catania-CDU is the code decompression unit of a servo-drive SoC's VLIW DSP core, in IHP SG13G2 at 160 MHz. The
core's fetch unit asks for 256-bit lines of eight 32-bit slots. The unit answers from a 64-line expanded-line
buffer, or reads the compressed line from the code flash over a 128-bit AXI4 read master, decodes it in eight
lanes with private dictionary copies and returns it. A direct-mapped translation cache maps each group of 16 lines
to its flash address. The block is one flat level, `cdu`, an L-shaped outline of 2,200.32 x 1,890.0 um with the
core's fetch unit in the notch, with 54,336 synthesized cells and 22 SRAM macros.

Release 2.1 states what the block accepts at its supply taps, a supply contract with a tap model of the grid for
the chip, strengthens the grid towards it and rebuilds the clock tree without the leaf buffers that drove
nothing. The function, the RTL, the bench, the ports, the pins, the outline, the taps, the macro placement and
the constraints are those of release 2.0, which gates the clock by register bank (179 clock gates on 9,350 of the
10,224 registers, halving the branch-miss window's power from release 1.1's 88.93 mW).

![Placement of the CDU](doc/images/cdu_placement.png)

**The design is not signed off.** Run r17, `make signoff` from a clean checkout of commit f08641b, ends
`SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc`. Every check of the sign-off command passes in both
modes at every corner except DRC, which fails six density rules on the 800 um fill windows that lie in the notch.
The kit's density deck judges those windows over their whole area, empty notch included, so they stay listed in
`signoff/pending` as a fault of the command ("tool:"), and our own check of the same windows over their part
inside the outline stands in for them, as in every release. Two project targets stay open as well: the first
global route leaves 5 gcell edges at or over capacity (target 0; release 2.0 had 2), and the supply contract is
not held: over the contract's set of tap currents the Metal1 rails reach 3.27 (VDD) and 3.58 (VSS) times their
current limit, and the block's own drop 2.09% against 1.6% (release 2.0: 4.31 and 4.55 times, 2.66%). With all
taps at one potential the grid holds every limit (least margin 1.46 times).

## Targets and results

Figures name the run that made them (records in `runs/`). r17 is `make THREADS=8 signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit f08641b with an empty build folder, followed by `make power-report`, `make
handoff` (with the tap model), `make handoff-check` and `make grid-em-map` on the same build
(`runs/r17_release_2_1.rst`). r14 judged release 2.0 the same way (commit ea5cff1, `runs/r14_grid_current.rst`).
"Bench" is the sign-off command's bench check on the RTL.

| Target | Limit | Release 2.1 (r17) | Release 2.0 (r14) | State |
|---|---|---|---|---|
| Setup at 160 MHz, slow corner, 5% OCV, 200 ps uncertainty | WNS >= 0 | +0.118 ns (TNS 0) | +0.246 ns | met |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.072 ns (fast corner, TNS 0) | +0.071 ns | met |
| Setup and hold with the metal fill counted (fill tied to ground, flow timing) | >= 0 | +0.084 ns setup, +0.097 ns hold (`make fill-timing`) | +0.102 ns, +0.094 ns | met |
| Scan shift at 40 MHz in its own mode, `scan_en` to every gate's test enable | WNS >= 0 | +11.93 ns setup, +0.072 ns hold (TNS 0) | +12.21 ns, +0.071 ns | met |
| Port budgets 2.5 / 3.1 / 3.3 ns, skew at port registers | from the mean clock arrival | sdc, clocks and slack pass; port skew 0.178 ns (`func`, slow; at most 0.5) | 0.167 ns | met |
| Clock-gate setup and hold in `func`, and `scan_en` to every gate's test enable in `shift` | >= 0 | enables at the 179 gates +0.855 ns setup (slow), +0.378 ns hold (fast); `scan_en` +11.93 ns setup, +0.523 ns hold | +1.033, +0.307; +12.21, +0.427 ns | met |
| Hit latency | <= 5 cycles | 5 (bench) | 5 | met |
| Miss latency, translation cached | <= 11 cycles | 10 (bench) | 10 | met |
| Throughput, sequential misses at 60% | >= 83 lines / 100 cycles | 83.33, a beat in every cycle of the window (bench) | 83.33 | met |
| Power in the branch-miss window, typical corner (release 2.0 goal) | <= 52.0 mW | 44.63 mW | 43.56 mW | met |
| Outline | bounding box <= 4,160,000 um2 | 4,158,605 um2 | the same | met |
| Starting utilization | 56% | 56.0% of the L core (floorplan check) | 56.0% | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 |  | routing check passes with Metal5 as top layer | passes | met |
| Static IR drop at 1.25 x branch-miss power, all taps at one potential | <= 1.6% at the window's power | 0.36% (4.27 mV on VSS, 4.20 mV on VDD) at 44.63 mW | 0.36% at 43.56 mW | met |
| Antenna violations | 0 | 0 | 0 | met |
| Grid current density at 1.25 x the stream window's current, all 20 taps at one potential (a project check, `make grid-em`) | the process specification's DC limits | least margin 1.46x (a VDD Metal1 rail and a VSS cell supply pin at the south edge) | 1.37x | met |
| Supply contract: west taps at most half of a rail, each tap at most 30% (a project target, `make grid-em`) | DC limits at 1.25 x stream; drop <= 1.6% at branch miss | Metal1 up to 3.27x (VDD) and 3.58x (VSS) over its limit, every other layer within (Metal5 92% at most); drop 2.09% / 1.92% | 4.31x, 4.55x; 2.66% / 2.28% | open |
| Fill, DRC and LVS on the filled GDS | clean, no waiver | LVS clean; DRC fails AFil.g2 and M1Fil.h to M5Fil.h on windows in the notch; `make check-fill-windows` passes (lowest Metal3 32.39%) | the same six rules (lowest Metal2 31.45%) | open (tool) |
| Global-route overflow before detailed routing | 0 (at most release 1.0's 5) | 5 gcell edges; the detailed router closes them | 2 | open |
| Decap | >= 5% of row area | 5.28% | 6.12% | met |
| Spare gates and scan flops | 2% of instances, a spare flop within 150 um | 2.15%, 143.9 um | 2.32%, 143.9 um | met |
| Instances whose outputs drive nothing, spares and physical cells apart | 0 (release 2.1) | 0 | 18 (17 clock buffers, one tie cell) | met |
| Full scan, eight balanced chains | within one flop | 8 x 1,278 flops, shift passes on every chain of the final netlist | the same | met |
| Memory BIST on the final netlist | passes; fails on a faulty macro | passes; the five faulty-macro runs fail as they must | the same | met |
| Slew, capacitance, fanout | Liberty limits | electrical check passes, every port buffered | passes | met |
| Size | cells <= 110,000 | 54,336 synthesized cells (49,426 as the size check counts) | the same | met |

The requirements estimated about 105,000 cells at eight lanes, the largest lane count allowed. Synthesis gives
54,336, because one-hot slot starts keep each lane to a 15-way select. Eight lanes is the setting nearest the
estimate, and no logic is added to reach a size.

Release 2.1's layout places 76,944 cells in 1.302 mm2 against release 2.0's 71,389 in 1.234 mm2: 3,219 more buffers
and 2,282 more inverters. Most of them come from the timing repair after the global route, which began from -0.318
ns (release 2.0: +0.098 ns) and took the cell area from 1.226 to 1.302 mm2 (release 2.0: 1.218 to 1.234). That
costs 1.1 mW in the branch-miss window, decap that the new cells displace (6.12% to 5.28%), and half the setup
margin. The worst setup path is lane 7's high dictionary macro into its read data register: there (slow corner, 5%
OCV) the macro's clock arrives 0.32 ns after the register's, where the SRAM clock step aims at 0.3 ns before it,
because on release 2.1's shallower tree the nearest tree net that the step found lay 0.37 ns from its target (next
section).

Clock insertion delay from the `clk` pin (`make handoff-clocks` on r17's views, per-corner parasitics, no OCV):

| Corner | Ungated registers (1,018): min / mean / max, spread | Gated registers (9,350) | SRAM clock pins (22) | Release 2.0 (r14): ungated, gated, SRAM mean and spread |
|---|---|---|---|---|
| slow, 1.08 V, 125 C | 1.743 / 1.877 / 2.245 ns, 0.502 ns | 1.752 / 1.879 / 2.212 ns, 0.460 ns | 1.185 / 1.669 / 2.061 ns, 0.876 ns | 2.202, 0.337; 2.189, 0.366; 1.962, 0.357 |
| typical, 1.2 V, 25 C | 1.122 / 1.226 / 1.462 ns, 0.340 ns | 1.147 / 1.235 / 1.433 ns, 0.286 ns | 0.803 / 1.105 / 1.342 ns, 0.539 ns | 1.436, 0.236; 1.432, 0.282; 1.276, 0.215 |
| fast, 1.32 V, -40 C | 0.776 / 0.856 / 1.010 ns, 0.234 ns | 0.798 / 0.861 / 0.982 ns, 0.185 ns | 0.580 / 0.779 / 0.928 ns, 0.348 ns | 1.000, 0.166; 0.995, 0.223; 0.888, 0.156 |

The clock fix removes the leaf buffers that the SRAM clock step left without loads and fails the flow on any
that remain (`runs/clock_leaves.rst`). On release 2.0's placement it also shrank every spread (slow ungated 0.337
to 0.288 ns, trial c3). Release 2.1's placement differs with the new grid, and on it the tree builder built a
tree of 12 levels where release 2.0's had 14, with 2,493 clock cells against 2,374: the mean arrival falls by
about 0.32 ns and the spreads grow, most for the SRAM pins, whose nearest tree net lies up to 0.41 ns from the
lead that the SRAM clock step aims at. Gated and ungated registers still take the clock at the same mean within
9 ps. The sign-off skew is 0.500 ns (release 2.0: 0.366 ns) and every timing check passes.

Verification (run r17): the twelve bench runs pass on the RTL and in gate simulation of the synthesized and final
netlists. Mutants of the default draw: 27 of 30 over all modules and 15 of 20 in control logic. `make
mutant-draws` (run r12): draw 2 27 and 18, draw 3 25 (one under the bar) and 18, draw 4 26 and 15; every survivor
is answered by a unit test or listed with its reason in `doc/verification.rst`. Draw 3 passes with its survivors
answered in `tests/mutants/survivors`: five caught by a unit test on a patched copy of the RTL and two equivalent
with their reasons, for 29 of 30 and 19 of 20. The sign-off count itself stays 25 of 30. Coverage 99.59% of lines
and 98.74% of branches. The four-state reset check finds no unknown control output and no unknown enable or gated
clock at any of the 179 gates. The final netlist is proved equal to the synthesized netlist, and by the sign-off
command to the RTL for all but 9 of 10,224 registers (`u_translation.s2_prefix[1]` to `[9]`, a sum of fifteen
lengths, on 20,000 random cycles, as since release 1.0); the project's own proof of the final netlist against the
RTL (`make equivalence-final`, in CI) covers every register.

What is closed, what is open:

- Closed: setup and hold at every corner in both modes, also with the fill counted; port budgets; electrical
  limits; LVS; antennas; IR drop with all taps at one potential; the grid's current density with all taps at one
  potential; the power goal; equivalence; bench, mutants of the default draw and coverage; scan and memory test
  on the final netlist; the hand-off views, the tap model and their read-back; no instance that drives nothing.
- Open (tool): the six density rules on the notch windows. `make check-fill-windows` judges every window over
  its part inside the outline and passes.
- Open: the supply contract (row `grid_contract`). Three grids with added Metal5 were tried (candidates a to c,
  `doc/floorplan.rst`); the one kept lowers the worst Metal1 rail from 4.31 to 3.27 times its limit, but no west
  share holds while a single south tap may take 30% of a rail, because the Metal1 rails beside that tap carry it.
  Meeting it needs either a narrower contract or a grid whose rails near the taps are not Metal1 alone.
- Open: 5 gcell edges at or over capacity at the first global route, against a target of 0.
- Closed with unit tests: mutant draw 3 misses the all-modules bar by one by the sign-off count (25 of 30, bar
  26), which sees the bench alone, and passes with the unit tests that catch its survivors.

Weaknesses that no check shows: the fill bound ties the fill to ground, so its real effect is bounded and not
extracted; sign-off reads an older copy of the cell Liberty (revision 0.1.3) than the kit's (0.1.4), which the
flow reads; the SRAMs are black boxes to DRC and LVS; the power figures come from the bench's windows, whose
share of a real program's time is not known here. The current limits that the grid checks apply hold for 11
years at 105 C, while the slow corner is 125 C; the kit gives no rule for that case, and the least margin with
all taps at one potential is 1.46 times. The grid check reads the sign-off command's current files, which carry
magnitudes only, so the sign of each single-tap term comes from the tap-pair runs and terms that no pair decides
are carried as bounds (`doc/signoff.rst`). A chip split of the tap currents that lies outside the contract can
be judged only by rerunning the check; no command takes a given split. No crosstalk analysis is run, because the
timer has none: the 200 ps setup and 50 ps hold uncertainty of every clock stand in for it. The design reviews of
release 2.0 (R-1 to R-5) and release 2.1 (G-1 to G-5) are in `doc/design_review.rst`.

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
(Catania-CDU sign-off, Power by window, unit and kind). Figures of run r17 (release 2.1) against run r14
(release 2.0) and run r11 (release 1.1), typical corner:

| Window | Cycles | Release 1.1 (mW) | Release 2.0 (mW) | Release 2.1 (mW) | Clock network, 2.0 / 2.1 | Register internal | Logic and data nets | Macros |
|---|---|---|---|---|---|---|---|---|
| Stream (sequential misses) | 1,248 | 158.575 | 136.759 | 139.135 | 22.33 / 22.57 | 39.61 | 28.30 | 48.63 |
| Branch miss (the power limit's window) | 803 | 88.969 | 43.628 | 44.716 | 13.04 / 13.02 | 16.75 | 10.35 | 4.57 |
| Hit loop | 644 | 112.698 | 54.393 | 54.717 | 10.65 / 10.70 | 13.07 | 6.13 | 24.80 |
| Quiet (enabled, nothing in flight) | 600 | 78.733 | 16.776 | 16.709 | 8.99 / 8.91 | 7.78 | 0.00 | 0.00 |

The kinds are release 2.1's in mW; the clock gates count under the clock network, and leakage is 0.026 mW in
every window. The branch-miss total lies 0.19% above the sign-off's 44.630 mW. Release 2.1's clock network has
2,493 cells against release 2.0's 2,374 with its 17 unloaded leaf buffers: its power moves by -0.08 to +0.25 mW,
and the logic and data nets, with the repair buffers of the new layout, gain 0.26 to 2.1 mW. The IR-drop limit
follows the power: at 1.25 times 44.63 mW the block's static drop is 0.44%, and `doc/integration.rst` gives the
budget that this leaves the chip and the supply contract.

## Releases 1.0 and 1.1

Release 1.0 is built from a checkout of commit 0bf7ef3, and release 1.1 from a checkout of commit 3abe384, which
rebuilds release 1.0 and then the ECO of release 1.1 on its final database:

    git checkout 0bf7ef3 && make THREADS=8 signoff    # release 1.0 (run r09)
    git checkout 3abe384 && make THREADS=8 signoff    # releases 1.0 and 1.1 (run r10)

Both ended `SIGNOFF OPEN` on the six density rows of the notch windows only (runs r09 to r11). Release 1.1 added
status bit 18, fill error seen, to the configuration link as a metal-only ECO on release 1.0's spare cells
(`runs/r10_eco.rst`). Main holds release 1.1's RTL and bench, with its patches folded in. Release 2.0's layout is
built from a checkout of commit ea5cff1 (run r14), and main builds and judges release 2.1 alone.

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
