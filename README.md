# Catania-CDU

Catania-CDU is the code decompression unit of a servo-drive SoC's VLIW DSP core, in IHP SG13G2 at 160 MHz. The
core's fetch unit asks for 256-bit lines of eight 32-bit slots. The unit answers from a 64-line expanded-line
buffer, or reads the compressed line from the code flash over a 128-bit AXI4 read master, decodes it in eight
lanes with private dictionary copies and returns it. A direct-mapped translation cache maps each group of 16 lines
to its flash address. The block is one flat level, `cdu`, an L-shaped outline of 2,190 x 1,879 um with the core's
fetch unit in the notch, with about 54,000 synthesized cells and 22 SRAM macros.

![Placement of the CDU](doc/images/cdu_placement.png)

**The design is not signed off.** The sign-off command has not yet given SIGNOFF PASS; the open items are listed
below and in `signoff/pending`.

## Targets and results

Figures name the run and commit that made them. "Bench" is `signoff run signoff/cdu.toml --only
lock,design,bench` at commit a33063b; "flow" is the layout flow's own timing of run r04 (commit 3fbc464, see
`runs/`).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at 160 MHz, slow corner, 5% OCV, 200 ps uncertainty | WNS >= 0 | +0.048 ns after routing | flow, r04 | met in the flow; sign-off timing not yet run |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.101 ns | flow, r04 | met in the flow; sign-off timing not yet run |
| Scan shift at 40 MHz in its own mode | WNS >= 0 | not measured | | open |
| Port budgets 2.5 / 3.1 / 3.3 ns | from the mean clock arrival | in the SDC | early sign-off run, r04 | constraints pass the early run; slack not yet signed off |
| Hit latency | <= 5 cycles | 5 | bench | met |
| Miss latency, translation cached | <= 11 cycles | 9 | bench | met |
| Throughput, sequential misses at 60% | >= 83 lines / 100 cycles | 83.33, a beat in every cycle | bench, workload run | met |
| Starting utilization | 56% | 56.2% | floorplan check, r04 | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | router limited to Metal5 | floorplan check | met in the flow |
| Static IR drop at 1.25 x branch-miss power | <= 1.6% at the window's power | 2.6% VDD, 3.0% VSS (estimate at toggle rate 0.2) | flow's power estimate, r04 | open |
| Antenna violations | 0 | 0 | flow, r04 | met in the flow |
| Fill, DRC and LVS on the filled GDS | clean, no waiver | not run | | open |
| Decap | >= 5% of row area | 5.45% | final stage check, r04 | met |
| Spare gates and scan flops | 2% of instances, a spare flop within 150 um | not placed | | open |
| Full scan, eight balanced chains | within one flop | 8 chains, 1,206 to 1,207 flops at r02; no shift simulation yet | flow | open |
| Memory BIST on the final netlist | passes; fails on a faulty macro | passes on the RTL; the faulty-macro run fails as it must | bench, `tests/bist_fault` | final netlist not yet run |
| Size | about 105,000 cells | 53,906 cells at eight lanes | synthesis | see below |

The requirements estimated about 105,000 cells at eight lanes, the largest lane count allowed. The trial synthesis
gives 53,906, because one-hot slot starts keep each lane to a 15-way select (about 600 cells against the estimate
of 8,750). Eight lanes is the setting nearest the estimate, and no logic is added to reach a size.

Verification figures (commit a33063b): 11 bench runs pass on the RTL; mutants 29 of 30 over all modules and 18 of
20 in control logic; coverage 100% of lines and 99.7% of branches; the four-state reset check finds no unknown
control output.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cdu` |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model of the line format |
| `tests/` | generated cases, unit tests, four-state check, faulty-macro and lane-count runs |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | floorplan, pins, power grid, placement, clock tree, routing and final stages |
| `scripts/` | floorplan and routing checks, CI driver |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, floorplan, verification, design review |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command is

    make ci

which runs the reference model check, the unit tests, the bench and mutants through the sign-off command, the
four-state reset check and the flow at full size through detailed routing, with the floorplan and routing checks,
the sign-off command's early run on the placed design and the equivalence proof of the final netlist against the
RTL. Single stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `final`. Build results go to `build/`.

Tools needed: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD, KLayout with its Python module, Python 3 and GNU make, and the IHP SG13G2
PDK under `$PDK_ROOT`.
