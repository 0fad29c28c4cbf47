# Catania-CDU

Catania-CDU is the code decompression unit of a servo-drive SoC's VLIW DSP core, in IHP SG13G2 at 160 MHz. The
core's fetch unit asks for 256-bit lines of eight 32-bit slots. The unit answers from a 64-line expanded-line
buffer, or reads the compressed line from the code flash over a 128-bit AXI4 read master, decodes it in eight
lanes with private dictionary copies and returns it. A direct-mapped translation cache maps each group of 16 lines
to its flash address. The block is one flat level, `cdu`, an L-shaped outline of 2,190 x 1,879 um with the core's
fetch unit in the notch, with about 54,000 synthesized cells and 22 SRAM macros.

![Placement of the CDU](doc/images/cdu_placement.png)

**The design is not signed off.** The whole sign-off run r08 ends SIGNOFF OPEN: every check passes in both
modes except DRC, which fails six density rules on the 800 um fill windows that lie in the notch. The kit's
density deck judges those windows over their whole area, empty notch included, so they are listed in
`signoff/pending` as a fault of the command ("tool:"). Our own check of the same windows over the part inside
the outline stands in for them (see below). The RTL is frozen at commit b1f58e2.

## Targets and results

Figures name the run that made them (records in `runs/`). r08 is the layout at commit 2209a59, judged by the
whole `signoff run signoff/cdu.toml --record` in both modes on the routed DEF and the filled GDS. "Bench" is the
sign-off command's bench check on the RTL of that commit.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at 160 MHz, slow corner, 5% OCV, 200 ps uncertainty | WNS >= 0 | +0.059 ns (sign-off) | r08 | met |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.064 ns (fast corner) | r08 | met |
| Scan shift at 40 MHz in its own mode | WNS >= 0 | +12.20 ns setup, +0.064 ns hold | r08 | met |
| Port budgets 2.5 / 3.1 / 3.3 ns, skew at port registers | from the mean clock arrival | sdc, clocks and slack pass | r08 | met |
| Hit latency | <= 5 cycles | 5 | bench, r08 | met |
| Miss latency, translation cached | <= 11 cycles | 10 | bench, r08 | met |
| Throughput, sequential misses at 60% | >= 83 lines / 100 cycles | 83.33, a beat in every cycle of the window | bench, r08 | met |
| Starting utilization | 56% | 56.6% of the L core | r08, floorplan check | met |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | routing check passes with Metal5 as top layer | r08 | met |
| Static IR drop at 1.25 x branch-miss power | <= 1.6% at the window's power | 0.52% (6.26 mV) at 91.9 mW | r08 | met |
| Antenna violations | 0 | 0 | r08 | met |
| Fill, DRC and LVS on the filled GDS | clean, no waiver | LVS clean; DRC fails AFil.g2 and M1Fil.h to M5Fil.h on 4 to 6 windows each, all in the notch | r08 | open (tool) |
| Decap | >= 5% of row area | 5.58% (8,909 decap cells) | r08 | met |
| Spare gates and scan flops | 2% of instances, a spare flop within 150 um | 2.36%, 143.9 um | r08 | met |
| Full scan, eight balanced chains | within one flop | 1,270 to 1,271 flops, shift simulation passes on every chain | r08 | met |
| Memory BIST on the final netlist | passes; fails on a faulty macro | bist run passes in gate simulation of the final netlist; the faulty-macro run fails as it must | r08, `tests/bist_fault` | met |
| Slew, capacitance, fanout | Liberty limits | electrical check passes, every port buffered | r08 | met |
| Size | about 105,000 cells | 54,191 synthesized cells at eight lanes | r08 | see below |

The requirements estimated about 105,000 cells at eight lanes, the largest lane count allowed. Synthesis
gives 54,191, because one-hot slot starts keep each lane to a 15-way select (about 600 cells against the estimate
of 8,750). Eight lanes is the setting nearest the estimate, and no logic is added to reach a size.

Verification (run r08): 11 bench runs pass on the RTL and in gate simulation of the synthesized and final
netlists; mutants 29 of 30 over all modules and 18 of 20 in control logic; coverage 100% of lines and 99.7% of
branches; the four-state reset check finds no unknown control output; the final netlist is proved equal to the
synthesized netlist, and to the RTL for 10,153 of 10,162 registers, the other 9 resting on 64 random runs of
20,000 cycles.

Open items, each in `signoff/pending` with its figure:

- the six density rules on the notch windows (tool). The deck's figure over each window wholly inside the die
  passes, and so does `make check-fill-windows`, which judges every window over its part inside the outline;
- global-route overflow of 204 at the start of routing, against a target of 0. The detailed router closes it
  with no violation.

Weaknesses that no check shows yet: timing is extracted from the DEF and does not see the metal fill, which
comes to 0.42 um from signal wires; the routed repair closes setup with a margin of 0.3 ns for the difference
between the flow's extraction and sign-off's; the SRAMs are black boxes to DRC, and the kit's deck reports NW.b1
markers inside a dictionary macro even when it stands alone.

## RTL freeze

The RTL is frozen at commit b1f58e2 (run r08). The last change before the freeze registered the cut slot in
each lane, for the setup miss of runs r06 and r07. A later RTL change needs a reason from a report, a review or
a failing test, and is recorded in `runs/runs.rst`.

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
sign-off command (about 45 minutes, most of it the DRC deck). `make handoff` builds the views for chip
integration (see `doc/integration.rst`). Single stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `final`. Build results go to `build/`.

Tools needed: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD, KLayout with its Python module, Python 3 and GNU make, and the IHP SG13G2
PDK under `$PDK_ROOT`.
