# Catania-CDU

Catania-CDU is the code decompression unit of a servo-drive SoC's VLIW DSP core, in IHP SG13G2 at 160 MHz. The
core's fetch unit asks for 256-bit lines of eight 32-bit slots. The unit answers from a 64-line expanded-line
buffer, or reads the compressed line from the code flash over a 128-bit AXI4 read master, decodes it in eight
lanes with private dictionary copies and returns it. A direct-mapped translation cache maps each group of 16 lines
to its flash address. The block is one flat level, `cdu`, an L-shaped outline of 2,200.32 x 1,890.0 um with the
core's fetch unit in the notch, with 54,191 synthesized cells and 22 SRAM macros.

![Placement of the CDU](doc/images/cdu_placement.png)

**The design is not signed off.** Run r11, `make signoff` from a clean checkout of commit 0aca0d4, rebuilds
release 1.0 (the layout of r09, equal byte for byte) and release 1.1, a metal-only ECO that adds a flash-read
error flag to the status word on the spare cells of release 1.0 (equal byte for byte to r10's). Both end SIGNOFF
OPEN: every check passes in both modes except DRC, which fails six density rules on the 800 um fill windows that
lie in the notch. The kit's density deck judges those windows over their whole area, empty notch included, so
they are listed in `signoff/pending` as a fault of the command ("tool:"), and our own check of the same windows
over the part inside the outline stands in for them. r11 ran the density rules again and they fail on the same
windows. The project's own target of no global-route overflow before detailed routing is missed by 5 gcell edges
(listed as well). The RTL of release 1.0 is frozen at commit b1f58e2; release 1.1 is that RTL with the patches in
`eco/`. Both releases are described below, and the power baseline of both, by window, unit and kind, under
Power.

## Targets and results

Figures name the run that made them (records in `runs/`). r09 is the layout of commit 0bf7ef3, built from an
empty build folder with eight threads and judged by the whole `signoff run signoff/cdu.toml --record` in both
modes on the routed DEF and the filled GDS. r10 (commit 3abe384) rebuilt it and judged release 1.1 by `signoff
run signoff/cdu_eco.toml`. r11 is `make THREADS=8 signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
0aca0d4 with an empty build folder: the same two layouts, byte for byte, judged again with the bench's four
workload windows and with the default mutant draw for both releases. Every figure of the release 1.0 column that
r11 judged is r11's and equal to r09's; the last column but one is release 1.1 in r11. The commits after
0aca0d4 change documents, run records, the reasons in `signoff/pending` and the bad-input cases of the power
report only. "Bench" is the sign-off command's bench check on the RTL.

| Target | Limit | Release 1.0 | Run | Release 1.1 (r11) | State |
|---|---|---|---|---|---|
| Setup at 160 MHz, slow corner, 5% OCV, 200 ps uncertainty | WNS >= 0 | +0.173 ns (sign-off) | r11 | +0.173 ns (sign-off) | met |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.065 ns (fast corner) | r11 | +0.068 ns (fast corner) | met |
| Setup and hold with the metal fill counted (fill tied to ground, flow timing) | >= 0 | +0.108 ns setup, +0.092 ns hold | r11, `make fill-timing` | +0.108 ns setup, +0.094 ns hold | met |
| Scan shift at 40 MHz in its own mode | WNS >= 0 | +11.79 ns setup, +0.065 ns hold | r11 | +11.79 ns setup, +0.068 ns hold | met |
| Port budgets 2.5 / 3.1 / 3.3 ns, skew at port registers | from the mean clock arrival | sdc, clocks and slack pass | r11 | sdc, clocks and slack pass | met |
| Hit latency | <= 5 cycles | 5 | bench, r11 | 5 | met |
| Miss latency, translation cached | <= 11 cycles | 10 | bench, r11 | 10 | met |
| Throughput, sequential misses at 60% | >= 83 lines / 100 cycles | 83.33, a beat in every cycle of the window | bench, r11 | 83.33 | met |
| Outline | bounding box <= 4,160,000 um2 | 4,158,605 um2 | r11 | unchanged (frozen) | met |
| Starting utilization | 56% | 55.8% of the L core | r11, floorplan check | unchanged | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 |  | routing check passes with Metal5 as top layer | r11 | routing check passes | met |
| Static IR drop at 1.25 x branch-miss power | <= 1.6% at the window's power | 0.64% (7.64 mV on VSS, 7.42 mV on VDD) at 88.92 mW | r11 | 0.64% at 88.93 mW | met |
| Antenna violations | 0 | 0 | r11 | 0 | met |
| Fill, DRC and LVS on the filled GDS | clean, no waiver | LVS clean; DRC fails AFil.g2 and M1Fil.h to M5Fil.h on windows in the notch | r11 | LVS clean; DRC fails the same six rules | open (tool) |
| Global-route overflow before detailed routing | 0 | 5 gcell edges (204 on r08, 5 on r09); the detailed router closes them | r11 | release 1.0's global route is not redone | open |
| Decap | >= 5% of row area | 5.54% (9,299 decap cells) | r09 (r11's DEF is the same) | unchanged (frozen) | met |
| Spare gates and scan flops | 2% of instances, a spare flop within 150 um | 2.36%, 143.9 um | r11 | 2.34%, 143.9 um, 17 spares used | met |
| Full scan, eight balanced chains | within one flop | 1,270 to 1,271 flops, shift simulation passes on every chain | r11 | 1,270 to 1,271 flops, flag flop in chain 2, shift passes | met |
| Memory BIST on the final netlist | passes; fails on a faulty macro | bist run passes in gate simulation of the final netlist; the faulty-macro runs fail as they must | r11, `tests/bist_fault` | passes; faulty-macro runs fail | met |
| Slew, capacitance, fanout | Liberty limits | electrical check passes, every port buffered | r11 | electrical check passes | met |
| Size | cells <= 110,000 | 54,191 synthesized cells at eight lanes (49,164 without buffers and ties, as the size check counts) | r11 | 53,978 cells of the patched RTL (reference only) | met |

The requirements estimated about 105,000 cells at eight lanes, the largest lane count allowed. Synthesis
gives 54,191, because one-hot slot starts keep each lane to a 15-way select (about 600 cells against the estimate
of 8,750). Eight lanes is the setting nearest the estimate, and no logic is added to reach a size.

Clock insertion delay from the `clk` pin (r09, `make handoff-clocks`, per-corner parasitics, no OCV; r11's hand-off check
prints the same figures):

| Corner | Registers (10,306): min / mean / max | Skew | SRAM clock pins (22): min / mean / max | Spread |
|---|---|---|---|---|
| slow, 1.08 V, 125 C | 1.439 / 1.573 / 1.745 ns | 0.306 ns | 1.018 / 1.300 / 1.471 ns | 0.453 ns |
| typical, 1.2 V, 25 C | 0.942 / 1.029 / 1.153 ns | 0.211 ns | 0.670 / 0.860 / 0.967 ns | 0.297 ns |
| fast, 1.32 V, -40 C | 0.663 / 0.720 / 0.818 ns | 0.155 ns | 0.473 / 0.611 / 0.690 ns | 0.217 ns |

Each SRAM takes its clock about 0.3 ns ahead of the registers that capture its read data (0.15 ns for the two
translation entry macros), so the SRAM pins form a group of their own. The registers include the 144 spare
flops.

Verification (run r11): 11 bench runs pass on the RTL of release 1.0 and 12 on release 1.1, the twelfth
(`test=fill_error`) on the new flag, on the RTL and in gate simulation of the synthesized and final netlists.
The workload run measures four windows, each asserted to be what it says (Catania-CDU verification, Workload
windows): the sequential stream, the branch misses that set the power limit, a hit loop over lines that it
primes itself, and a quiet stretch with the unit enabled and nothing in flight. Mutants of the default draw, which
now judges both releases: 29 of 30 over all modules and 18 of 20 in control logic on each. `make mutant-draws`
runs draws 2 to 4 on both RTLs: draws 2 and 3 meet both bars (28 and 26 of 30, 18 of 20), draw 4 misses the
all-modules bar with 25 of 30, and every survivor of the eight draws is listed with its answer in
`doc/verification.rst`. Coverage 100% of lines and 99.74% of branches on both. The four-state reset check finds
no unknown control output; the final netlist is proved equal to the synthesized netlist, and by the sign-off
command to the RTL for 10,153 of 10,162 registers, the other 9 (`u_translation.s2_prefix[1]` to `[9]`, a sum of
fifteen lengths) resting on 20,000 random cycles. The project's own equivalence proof of the final
netlist against the RTL (`make equivalence-final`, in CI) covers every register, and `make equivalence-eco`
proves every register of the ECO netlist against the patched RTL (run r10).

What is closed, what is open:

- Closed: setup and hold at every corner in both modes, also with the fill counted; port budgets; electrical
  limits; LVS; antennas; IR drop; power; equivalence; bench, mutants and coverage; scan and memory test on the
  final netlist.
- Open (tool): the six density rules on the notch windows. `make check-fill-windows` judges every window over
  its part inside the outline and passes (lowest window Metal4 at 31.01%, limit 25%).
- Open: 5 gcell edges over capacity at the first global route, against a target of 0 (`runs/r09_closure.rst`
  gives the three fixes that took it from 204 and what limits it now).
- Open: mutant draw 4 misses the all-modules bar by one on both RTLs (25 of 30, bar 26). Its five survivors
  are listed with their answers; one is caught by the faulty-macro runs of `tests/bist_fault`, and no port
  check reaches the other four.

Weaknesses that no check shows: the fill bound ties the fill to ground, so its real effect is bounded and not
extracted; sign-off reads an older copy of the cell Liberty (revision 0.1.3) than the kit's (0.1.4), which the
flow reads, so the sign-off figures rest on the older revision (the flow's worst setup with the kit's is
+0.136 ns); the SRAMs are black boxes to DRC, and the kit's deck reports NW.b1 markers inside a dictionary macro
even when it stands alone; the output buffers of three `scan_out` ports stand 195 to 590 um from their pins,
which leaves up to 92 fF of wire inside the block on those pins (`doc/integration.rst`).

## Release 1.0

Release 1.0 is built from a checkout of commit 0bf7ef3, whose RTL, constraints, scripts and settings it is:
`git checkout 0bf7ef3 && make THREADS=8 signoff`. The commits after it up to 8da5749 change only documents and
records of run r09.

- **Sign-off run.** `make THREADS=8 signoff SIGNOFF_FLAGS=--record` from a clean checkout of 0bf7ef3 with an
  empty build folder, 46 minutes: `SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc`. The report lines
  are in `doc/signoff.rst` and `runs/r09_closure.rst`.
- **Hand-off.** `make handoff`, `make handoff-check` and `make handoff-clocks` on the same build: the filled
  GDS, the LEF abstract, a timing model and a SPEF per corner, the SDC of each mode, the netlists and the scan
  definitions. Every read-back check passes: the LEF against the final DEF (16 of 16 checks), the timing models
  against the block's own timing within 10 ps, the netlist with its SPEF and SDC in all six mode and corner
  sessions, and the scan DEF against the netlist (8 chains, 10,162 flops). On the hand-off netlist the scan
  shift passes through every chain, the memory test passes and the three faulty-macro runs fail as they must.
  `doc/integration.rst` gives the figures.
- **Signed off.** Every check but DRC: timing in both modes at every corner, clocks, port budgets, electrical
  limits, power and IR drop, equivalence, bench, coverage, mutants, gate simulation, crossings, placement,
  routing, antennas, the supply grid, LVS and the outline goal.
- **Not signed off.** The six density rules AFil.g2 and M1Fil.h to M5Fil.h on the windows over the notch, a
  fault of the kit's deck ("tool:" rows in `signoff/pending`). `make check-fill-windows` stands in and passes:
  every window is at 31.01% or more over its part inside the die (limit 25%). The fetch unit's own fill in the
  notch decides these windows at chip level.
- **Listed misses.** The project's target of no global-route overflow before detailed routing (5 gcell edges,
  `signoff/pending`), and the weaknesses above.

## Release 1.1

Release 1.1 adds status bit 18, fill error seen, to the configuration link. Until now an errored fill beat
(RRESP SLVERR or DECERR) reached only the fetch responses that used it, and the chip's supervisor, which talks to
the unit only over the configuration link, could not see an error that no fetch response shows, such as one on a
beat past a line's decoded end. The flag is set by every errored beat in the fill master's port register, line
data and translation entries alike, one edge after the fill port takes the beat, and cleared by reset and by a
FLUSH that is carried out (Catania-CDU interface, Fill error flag). BIST_RESULT keeps bit 18 as line-buffer macro
0's failure bit.

Release 1.1 is built from a checkout of commit 3abe384, whose sources, patches, scripts and settings it is and
which run r10 built: `git checkout 3abe384 && make THREADS=8 signoff` rebuilds release 1.0 and then the ECO of
release 1.1 on it. Main no longer holds the patches, the ECO stage or its sign-off configuration; its RTL and
bench are release 1.1's with the patches folded in.
The change is an ECO on release 1.0's final database, on the metal and via layers alone:

- **Sources.** `eco/rtl.patch` and `eco/bench.patch` change a copy of the frozen RTL, bench and model, which
  `make eco-source` makes under `build/eco`. Release 1.0's RTL, bench and layout scripts are as they were. The
  fill, check and make scripts that the ECO shares with release 1.0 gained options that leave release 1.0's build
  as it was, and `make` still rebuilds release 1.0's database from a clean checkout (r10's final DEF equals
  r09's byte for byte). The patched RTL is synthesized only as the
  reference of the equivalence checks.
- **ECO stage.** `make eco` (`flow/eco.tcl`, `flow/eco_final.tcl`) finds the nets that it changes by query,
  connects 16 spare gates and one spare flop, frees their tie connections and routes only the 45 nets whose
  pins changed, holding every other net's wiring as it was. The cells, their places and the nets, with the
  slack of every path through them, are in `runs/r10_eco.rst`, and `doc/images/cdu_eco.png` shows them.
- **What stays.** No cell was added, removed, resized or moved, the clock tree, pins, outline and base layers
  are release 1.0's (the sign-off command's frozen check), the Activ fill is copied from release 1.0 and the
  metal fill was drawn again. The spares left are 2.34% of instances with a free spare flop within 143.9 um of
  every point of the die. The flag's flop joined scan chain 2, so the chains hold 1,270 to 1,271 flops.
- **Sign-off.** Run r10 judged release 1.1 by `signoff/cdu_eco.toml`, which includes the same locked limits
  and adds a `[frozen]` table and goals of zero cells added, removed, resized and moved: `SIGNOFF OPEN cdu_eco
  (not signed off): 29 passed; open: drc`, with mutant draw 2. Run r11 judged it again with the default draw,
  which now judges both releases, and the bench's four windows, with the same verdict and figures. Setup +0.173 ns, hold +0.068 ns, 88.93 mW, IR drop 0.64%; the
  netlist is proved equal to the patched RTL's synthesis and to the patched RTL (the same 9 points on random
  runs as release 1.0, covered by `make equivalence-eco`). Its figures stand in `runs/signoff.csv` under
  `cdu_eco`, and release 1.0's rows did not move.
- **Hand-off.** `make eco-handoff` and `make eco-handoff-check` on r10's build, and again on r11's: every read-back check passes, and
  the LEF equals release 1.0's pin by pin. The ports, pins, outline and supply taps do not change for the chip
  (`doc/integration.rst`).
- **Open.** The same six density rows as release 1.0 ("tool:"), and the global-route overflow of release 1.0's
  layout, which the ECO does not change. `runs/r10_eco.rst` lists what was not checked and the weaknesses of
  the ECO: the frozen table's list of changed nets by name and the stage's own estimate of a spare pin's room
  for a via. The mutant draw that r10 chose for it (draw 2) is no longer chosen per release: the default draw
  judges both, and `make mutant-draws` runs draws 2 to 4.

## Power

`make power-report` (release 1.0) and `make eco-power-report` (release 1.1) break the power of the final layout
down by window, unit and kind, from gate-level simulation of the workload run over each window, with the
sign-off's netlist, typical parasitics and cell Liberty (Catania-CDU sign-off, Power by window, unit and kind).
Figures of run r11, commit 0aca0d4, typical corner:

| Window | Cycles | Release 1.0 (mW) | Release 1.1 (mW) | Clock network | Register internal | Logic and data nets | Macros | Leakage |
|---|---|---|---|---|---|---|---|---|
| Stream (sequential misses) | 1,248 | 158.559 | 158.575 | 15.3% | 37.9% | 16.0% | 30.7% | 0.02% |
| Branch miss (the power limit's window) | 803 | 88.961 | 88.969 | 26.9% | 57.6% | 10.3% | 5.1% | 0.03% |
| Hit loop | 644 | 112.693 | 112.698 | 21.2% | 50.2% | 6.6% | 22.0% | 0.02% |
| Quiet (enabled, nothing in flight) | 600 | 78.728 | 78.733 | 30.3% | 69.6% | 0.0% | 0.0% | 0.03% |

The shares by kind are release 1.1's; release 1.0's differ by less than 0.01 point. The branch-miss totals lie
0.040 mW (+0.04%) above the sign-off's 88.921 and 88.929 mW, because the gate-level runs start the flip-flops
from a random state and 1,849 tag flops that the workload never writes start otherwise than in sign-off's run.
The largest rows by unit in the branch-miss window are the clock tree (23.92 mW), the translation unit (12.81),
the fill master (7.24), the line assembler (5.78) and the line aligner (5.64). Clocking registers that hold is
most of the power: the quiet window, with no work, spends 78.7 mW. `runs/r11_power_baseline.rst` gives the
tables of every window, the register banks by clock power with their load duty, the macro enables and used
reads, the wide buses, and the candidate changes for release 2.0 with their estimated savings (about 47 mW of
the branch-miss window's 89 mW for the drafted clock gates, more with a gate at the clock root while quiet) and
their timing and test cost. No design change was made for them.

## RTL freeze

The RTL is frozen at commit b1f58e2 (run r08). The last change before the freeze registered the cut slot in
each lane, for the setup miss of runs r06 and r07. A later RTL change needs a reason from a report, a review or
a failing test, and is recorded in `runs/runs.rst`. No RTL change was made for r09.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cdu` |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model of the line format |
| `tests/` | generated cases, unit tests, four-state check, faulty-macro and lane-count runs |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | floorplan, pins, power grid, placement, clock tree, routing, final stages, fill and its timing |
| `scripts/` | floorplan, routing, fill-window and hand-off checks, CI driver |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, floorplan, verification, sign-off, integration, design review |
| `eco/` | patches of the RTL, bench and model of release 1.1 on the frozen sources |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command is

    make ci

which runs the reference model check, the unit tests, the bench and mutants through the sign-off command, the
four-state reset check and the flow at full size through detailed routing, with the floorplan and routing checks,
the sign-off command's early run on the placed design and the equivalence proof of the final netlist against the
RTL. `make signoff` builds everything to the filled GDS, runs the project's own checks (among them
`check-fill-windows` and `fill-timing`) and then the whole sign-off command; `SIGNOFF_FLAGS=--record` records
its figures in `runs/signoff.csv`. `make handoff` builds the views for chip integration and `make handoff-check`
reads them back (see `doc/integration.rst`). Single stages are `make synth`, `floorplan`, `place`, `cts`,
`route`, `final`, `gds`. Build results go to `build/`.

`make signoff` then builds release 1.1 on release 1.0's final database: `make eco-source` applies `eco/*.patch`
to a copy of the sources under `build/eco/source`, `make eco-synth` synthesizes the patched RTL as the reference
of the equivalence checks, `make eco` runs the ECO stage, `make eco-checks` streams and fills its GDS and runs
the project's checks on it, and the sign-off command judges `signoff/cdu_eco.toml`. `make eco-handoff` and
`make eco-handoff-check` build and read back its views under `build/eco/handoff`, and `make eco-image` draws the
ECO onto the layout.

`make rtl-activity` runs the bench's workload on the RTL of release 1.1 with a value-change dump of the unit and
writes, for each power window, the clock power and load duty of every register bank, the macro enables and
their used reads, and the toggle rates of the wide buses, under `build/activity/1.1` (`runs/r11_power_baseline.rst`).
`ACTIVITY_WINDOWS`, `ACTIVITY_POWER`, `ACTIVITY_NETLIST` and `ACTIVITY_SLACK` name the windows and the tables it
reads. `make activity-gates` reports the clock lead of the existing clock gates.

`make power-report` and `make eco-power-report`, run after `make signoff`, write the power of each window by
unit, kind and cell group under `build/power/1.0` and `build/power/1.1` (`POWER_WINDOWS` names the windows,
`POWER_START` the flip-flops' start state). `make rtl-activity` reads release 1.1's per-instance tables from the
second. `make power-report-bad-inputs` runs each check of the report once on a bad input and passes only when
every case fails. `make mutant-draws` runs the sign-off command's mutant check with draws 2, 3 and 4 on both
RTLs, each into its own folder under `build/mutants`, and fails when any draw misses a bar (today draw 4).

Tools needed: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD, KLayout with its Python module, Python 3 and GNU make, and the IHP SG13G2
PDK under `$PDK_ROOT`.
