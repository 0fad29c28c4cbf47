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

Figures name the run that made them (records in `runs/`). r06 is the layout at commit f784e08, judged by
`signoff run signoff/cdu.toml` without the decks; r07 is the current layout, judged by the electrical, slack and
clocks checks. DRC and LVS figures are those of r05 and r06; no deck run has read the r07 layout yet. "Bench" is the sign-off command's bench check on the RTL at commit a33063b.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at 160 MHz, slow corner, 5% OCV, 200 ps uncertainty | WNS >= 0 | -0.227 ns, 185 endpoints (sign-off); +0.059 ns in the flow | r07 | open |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.059 ns (fast) | r06 | met |
| Scan shift at 40 MHz in its own mode | WNS >= 0 | +11.87 ns setup, +0.059 ns hold | r06 | met |
| Port budgets 2.5 / 3.1 / 3.3 ns, skew at port registers | from the mean clock arrival | sdc and clocks pass; port skew 0.154 ns | r06 | met |
| Hit latency | <= 5 cycles | 5 | bench | met |
| Miss latency, translation cached | <= 11 cycles | 9 | bench | met |
| Throughput, sequential misses at 60% | >= 83 lines / 100 cycles | 83.33, a beat in every cycle of the window | bench | met |
| Starting utilization | 56% | 56.2% of the L core | r06, floorplan check | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | routing check passes with Metal5 as top layer | r06 | met |
| Static IR drop at 1.25 x branch-miss power | <= 1.6% at the window's power | 0.51% (6.1 mV) at 87.0 mW | r06 | met |
| Antenna violations | 0 | 0 | r06 | met |
| Fill, DRC and LVS on the filled GDS | clean, no waiver | LVS clean; DRC: Metal2 and Metal3 density short (29.0%, 32.5% against 35%), 32 TopMetal1 pin shapes off grid (fixed in r07, deck run due), 2 Metal2 fill spacing markers, notch windows | r05, r06 | open |
| Decap | >= 5% of row area | 5.41% | r06 | met |
| Spare gates and scan flops | 2% of instances, a spare flop within 150 um | 2.36%, 143.9 um | r06 | met |
| Full scan, eight balanced chains | within one flop | 1,234 to 1,235 flops, shift simulation passes on every chain | r06 | met |
| Memory BIST on the final netlist | passes; fails on a faulty macro | bist run passes in gate simulation of the final netlist; the faulty-macro run fails as it must | r06, `tests/bist_fault` | met |
| Slew, capacitance, fanout | Liberty limits | fanout met; 2 pins at 312 fF; 283 ports without a buffer | r07 | open |
| Size | about 105,000 cells | 53,906 synthesized cells at eight lanes | synthesis | see below |

The requirements estimated about 105,000 cells at eight lanes, the largest lane count allowed. The trial synthesis
gives 53,906, because one-hot slot starts keep each lane to a 15-way select (about 600 cells against the estimate
of 8,750). Eight lanes is the setting nearest the estimate, and no logic is added to reach a size.

Verification (commit a33063b and run r06): 11 bench runs pass on the RTL and in gate simulation of the
synthesized and final netlists; mutants 29 of 30 over all modules and 18 of 20 in control logic; coverage 100%
of lines and 99.7% of branches; the four-state reset check finds no unknown control output; the final netlist
is proved equal to the RTL.

The open items stand in `signoff/pending` with their figures. The RTL is not frozen yet: the setup miss of r07
calls for one more RTL change, a wire register in each lane between the slot locator and the dictionary
address (one of the two spare cycles of the miss budget).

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
RTL. `make signoff` builds everything to the filled GDS, runs the project's own checks and then the whole
sign-off command (about 40 minutes). Single stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `final`. Build results go to `build/`.

Tools needed: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD, KLayout with its Python module, Python 3 and GNU make, and the IHP SG13G2
PDK under `$PDK_ROOT`.
