Catania-CDU integration notes
=============================

The CDU is delivered as one hard block, ``cdu``, with one clock (``clk``), one synchronous reset (``rst_n``) and
an L-shaped outline whose notch at the northeast holds the core's fetch and branch unit. ``make handoff`` builds
every view into ``build/handoff`` (``HANDOFF_DIR``) from one copy of the flow's final database and DEF and from
the filled GDS. ``make handoff-check`` then reads every view back. The figures in these notes come from the
views of run r14, release 2.0, unless a line names another run. r14 rebuilt the layout of run r13 byte
for byte.

Release 2.0
-----------

Release 2.0 gates the clock by register bank inside the block. Its function, ports, pin shapes, pin order,
outline and supply taps are those of release 1.1, and ``make handoff-check`` compares its LEF with release 1.0's
pin by pin, building release 1.0's LEF from a checkout of commit 0bf7ef3. What changes for the chip:

* the power of the branch-miss window falls from 88.9 mW to 43.6 mW at the typical corner, and the IR-drop
  budget of the block shrinks with it (see Power);
* the clock reaches the registers later, through 179 clock gates and the buffers behind them, so the
  insertion delay of the models grows (see Clocking), and the chip's tree must balance its registers to the
  new figure;
* every clock gate takes its test enable from ``scan_en``, so all gates are open in scan shift; the eight
  chains now hold 1,278 flops each (10,224 in all);
* the layout is new: the base layers, the metal fill and the obstructions that the LEF redraws in the pin
  openings differ from release 1.1's.

Releases 1.0 and 1.1 keep their own views, built from checkouts of commits 0bf7ef3 and 3abe384.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - File
     - Contents
     - Written by
   * - ``cdu.gds``
     - Filled layout, top cell ``cdu``
     - ``make gds`` (stream and fill), copied
   * - ``cdu.lef``
     - Abstract: pins, L outline on the OVERLAP layer, obstructions
     - the router's abstract, obstructions redrawn by ``scripts/handoff_lef.py``
   * - ``cdu.v``
     - Final netlist without fill and decap cells
     - ``flow/handoff.tcl``
   * - ``cdu_power.v``
     - Final netlist with ``VDD`` and ``VSS`` on every cell, fill and decap included, for LVS
     - ``flow/handoff.tcl``
   * - ``cdu_slow_1p08V_125C.spef``, ``cdu_typ_1p20V_25C.spef``, ``cdu_fast_1p32V_m40C.spef``
     - Parasitics of each corner, as sign-off times them
     - ``flow/handoff.tcl`` in OpenROAD
   * - ``cdu_func.sdc``, ``cdu_shift.sdc``
     - Constraints of each mode, as the block was closed
     - ``flow/handoff.tcl``
   * - ``cdu_slow_1p08V_125C.lib``, ``cdu_typ_1p20V_25C.lib``, ``cdu_fast_1p32V_m40C.lib``
     - Timing model of the block at each corner
     - ``flow/handoff.tcl``, one session per corner
   * - ``cdu_scan.def``
     - Scan chains in the DEF ``SCANCHAINS`` syntax
     - ``flow/handoff.tcl``
   * - ``scan_shift.log``, ``bist.log``, ``bist_fault.log``
     - Scan shift, memory test and faulty-macro runs on ``cdu.v``
     - ``tests/scan``, the bench's ``bist`` run, ``tests/bist_fault``

The netlists, parasitics, constraints and models all come from the same copy of the final stage, and the GDS is
streamed from the DEF of that stage. On r09 with four threads ``make handoff`` took 1 min 4 s on a GDS that
``make gds`` had already built, and ``make handoff-check`` took 19 s.

Outline and placement
---------------------

The bounding box is 2,200.32 x 1,890.0 um with the origin at its southwest corner. The notch is 1,089.6 x
945.0 um, so its west edge lies at x = 1,110.72 um and its floor at y = 945.0 um. The L covers 3.1289 mm2.
The LEF gives the box as ``SIZE`` and the L as a polygon on the OVERLAP layer, so the fetch unit may be placed
in the notch.

The block must stand in R0 with the notch towards the fetch unit. The LEF declares no ``SYMMETRY``, because the
pin order on the notch edges follows the fetch unit's own order. The notch holds none of the block's shapes on
any layer. Fill stays 1 um inside the outline on Metal1 to Metal5 and 2.5 um inside it on the top metals, and
the pins on the notch edges stand 0.24 um back from it, so the chip must keep only its own spacing rules to the
outline.

Pins
----

Signal pins are 0.2 x 1.0 um, on Metal3 along vertical edges and on Metal4 along horizontal edges. Positions
are those of the pins' south or west sides.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Position (um)
     - Order
   * - fetch request
     - notch west edge, Metal3
     - y = 950.8 to 1,026.4
     - ``fetch_req_addr[0]`` nearest the inner corner up to ``[16]``, then ``fetch_req_ready`` and
       ``fetch_req_valid``
   * - fetch response
     - notch floor, Metal4
     - x = 1,116.9 to 2,092.2
     - ``fetch_rsp_valid`` and ``fetch_rsp_error`` at the inner corner, then ``fetch_rsp_data[0]`` to ``[255]``
       eastward from x = 1,357.8
   * - fill
     - south edge, Metal4
     - x = 1,357.8 to 2,109.5
     - ``fill_rdata``, ``fill_rresp``, ``fill_rlast``, ``fill_rvalid``, ``fill_rready``, then the read address
       channel
   * - configuration, clock, reset, scan
     - west edge, Metal3
     - y = 760.1 to 1,374.1
     - ``scan_out``, ``scan_in``, ``scan_en``, ``rst_n``, ``clk``, ``cfg_out_valid``, ``cfg_out_ready``,
       ``cfg_out_data``, ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data``

Metal1 to Metal5 and TopMetal1 are obstructed over the whole L except an opening around each pin. An opening is
the pin grown by its layer's largest spacing (0.6 um on Metal1 to Metal5, 1.64 um on TopMetal1) and runs out to
the outline, so the chip's wires reach every pin from outside. Other nets' wires and fill can stand inside that
distance, because the least spacing is 0.21 um on Metal3 and Metal4. Those shapes are read from the filled GDS
and obstructed again inside the openings. In r08 this covered 1 wire and 97 fill pieces on Metal3 and 12 wires
and 380 fill pieces on Metal4. These counts were not re-measured on r09, where the LEF check found no metal or
fill of other nets left open in any opening. TopMetal2 is free in the LEF.

Clocking
--------

``clk`` is the only clock (``core_clk`` in the SDC). No input is asynchronous. Every port is registered next to
its pin. Time the block with propagated clocks. The models carry the insertion delay on the ``clk`` pin as
``max_clock_tree_path`` and ``min_clock_tree_path``, and the chip's tree must balance its own registers to it.

``make handoff-clocks`` measures the arrival of the clock edge from the ``clk`` pin, with the per-corner SPEF, a
sharp edge at the pin and no OCV. A register is gated when its clock comes from one of the 179 clock gates
through buffers alone. Each SRAM takes its clock from a tree net about 0.3 ns ahead of the registers that
capture its read data, which gives the read path that time against the macro's long clock-to-output. The two
translation entry macros take a lead of 0.15 ns only, because their enable and address come from the lookup
logic and need part of that time themselves. The SRAM clock pins are therefore a group of their own.

.. list-table:: Clock arrival, run r13 (release 2.0), against release 1.0's registers (run r09)
   :header-rows: 1

   * - Corner
     - Clock pins
     - Count
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
   * - slow, 1.08 V, 125 C
     - ungated registers
     - 1,018
     - 2.032
     - 2.202
     - 2.369
     - 0.337
   * - slow, 1.08 V, 125 C
     - gated registers
     - 9,350
     - 2.039
     - 2.189
     - 2.405
     - 0.366
   * - slow, 1.08 V, 125 C
     - SRAMs
     - 22
     - 1.762
     - 1.962
     - 2.119
     - 0.357
   * - slow, 1.08 V, 125 C
     - release 1.0 registers
     - 10,306
     - 1.439
     - 1.573
     - 1.745
     - 0.306
   * - typical, 1.2 V, 25 C
     - ungated registers
     - 1,018
     - 1.314
     - 1.436
     - 1.550
     - 0.236
   * - typical, 1.2 V, 25 C
     - gated registers
     - 9,350
     - 1.328
     - 1.432
     - 1.610
     - 0.282
   * - typical, 1.2 V, 25 C
     - SRAMs
     - 22
     - 1.166
     - 1.276
     - 1.381
     - 0.215
   * - typical, 1.2 V, 25 C
     - release 1.0 registers
     - 10,306
     - 0.942
     - 1.029
     - 1.153
     - 0.211
   * - fast, 1.32 V, -40 C
     - ungated registers
     - 1,018
     - 0.912
     - 1.000
     - 1.078
     - 0.166
   * - fast, 1.32 V, -40 C
     - gated registers
     - 9,350
     - 0.917
     - 0.995
     - 1.140
     - 0.223
   * - fast, 1.32 V, -40 C
     - SRAMs
     - 22
     - 0.813
     - 0.888
     - 0.969
     - 0.156
   * - fast, 1.32 V, -40 C
     - release 1.0 registers
     - 10,306
     - 0.663
     - 0.720
     - 0.818
     - 0.155

The ungated registers include the 144 spare flops. Gated and ungated registers take the clock at the same mean
to within 13 ps at every corner. The largest register arrival at each corner equals the model's
``max_clock_tree_path`` at zero clock slew (2.405, 1.610 and 1.140 ns), 0.66 ns more than release 1.0's at the
slow corner, so the chip's tree must give its own registers that much more delay to balance with the block.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - ``func``
     - 6.25 ns (160 MHz)
     - held at 0 by case analysis
     - operation and at-speed capture
   * - ``shift``
     - 25 ns (40 MHz)
     - free
     - scan shift

Both modes use a setup uncertainty of 200 ps, a hold uncertainty of 50 ps and 5% OCV. Port delays count from the
mean arrival of the block's clock at its registers: each ``set_input_delay`` and ``set_output_delay`` of the
hand-off SDC names the register nearest that mean as its ``-reference_pin``. The budgets were closed with
``sg13g2_buf_4`` driving every input and 10 fF on every output. The hand-off SDC names that cell without its
library, so that it reads at every corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` input and output (ns)
     - ``shift`` input and output (ns)
   * - ``fetch_*``
     - 2.5
     - 10
   * - ``fill_*``
     - 3.3
     - 10
   * - ``cfg_*``
     - 3.1
     - 10
   * - ``rst_n``, ``scan_*``
     - 3.1
     - 10

Reset
-----

``rst_n`` is synchronous and active low, sampled by a port register and passed through one more register in each
unit (Catania-CDU interface, Reset). It must be held low for at least 3 consecutive cycles of ``clk``. Take edge
``e`` as the first edge that samples ``rst_n`` low and edge ``f`` as the first that samples it high again.
Control registers load their reset values from edge ``e+2`` up to edge ``f+1``, and edge ``f+3`` is the first at
which a transfer can be taken on any port. From edge ``e+2`` up to edge ``f+2`` no ready or valid output is
high.

Reset clears control state only:

* the unit is disabled and idle, with the fetch port closed,
* both dictionaries are marked not loaded,
* both tag arrays are empty, so every line and translation entry misses,
* the table base is zero and the memory test results are clear.

Datapath registers and the macros keep no defined value. The configuration link is ready in the first cycle
after reset. The fetch port opens only when ENABLE is taken, which needs both dictionaries loaded (DICT_LOAD),
and TABLE_BASE must come before it unless the translation table starts at address 0. A reset in
mid-traffic drops every request in flight and forgets outstanding fill reads, so the fetch unit, the flash
controller's read port and the configuration peer must be reset in the same cycles.

Scan and memory test
--------------------

The block has eight muxed-D chains, ``scan_in[k]`` to ``scan_out[k]``, with one enable, ``scan_en``, active high.
The chip's test controller drives them as follows:

* hold ``scan_en`` high and clock ``clk`` at up to 40 MHz (the ``shift`` mode), 1,278 cycles to load or unload
  each chain,
* drop ``scan_en`` for the capture cycles, which run at speed in the ``func`` mode,
* shift the response out while the next pattern goes in.

Every one of the 179 clock gates (``sg13g2_slgcp_1``) is held open while ``scan_en`` is high, so every flop
shifts on every edge whatever its gate's enable. The 144 spare flops are in no chain.
``cdu_scan.def`` gives each chain with its own partition (``chain0`` to ``chain7``), ``START PIN scan_in[k]``,
``STOP PIN scan_out[k]`` and its flops in shift order (``ORDERED``, ``SCD`` in and ``Q`` out). The buffers and
inverter pairs on the chain nets are not listed, and no chain inverts.

The memory test runs a March C- over all 22 macros through their BIST ports and is driven over the
configuration link (Catania-CDU interface, Memory test):

#. While the unit is disabled and idle, as it is after reset, send BIST_START (``0x6000_0000``). Its status word
   comes back when the test starts.
#. Send STATUS (``0x7000_0000``) until bit 22 (finished since reset) is set and bit 23 (running) is clear. The
   test ends within 3,000 cycles of BIST_START. Bit 21 is set when every macro passed.
#. Send BIST_RESULT (``0x8000_0000``). Bits 21 to 0 of its status word hold one failure bit per macro.
#. Load both dictionaries again before ENABLE, because the test leaves the macros' contents undefined.

.. list-table::
   :header-rows: 1

   * - Run on ``cdu.v`` (r13)
     - Result
   * - scan shift (``scan_shift.log``)
     - eight chains of 1,278 flops, 10,224 in all; a pattern through every chain in 2,844 shift cycles with no
       mismatch; ``scan_en`` tree of 2,822 buffers in 18 levels reaching all 10,403 SCE pins, the gates' test
       enables among them
   * - memory test (``bist.log``)
     - finished between cycles 2,520 and 2,584 after its start, result ``000000``, bench passes
   * - faulty macros (``bist_fault.log``)
     - lane 5 low dictionary stuck (``000800``), every high dictionary stuck (``005555``) and one cell of lane 2's
       high dictionary stuck (``000010``), one cell of translation macro 0 (``010000``) and one of line-buffer
       macro 0 (``040000``): each result names exactly the faulty macros, so the test fails as it must

The scan run prints, for example::

   PASS  chain balance: lengths 1270 to 1271, 10162 of 10162 scan flops in chains (spare flops left out)
   SCAN chain 0: 1271 flops, pattern out after 1271 shifts, 0 mismatches
   SCAN PASS: 8 chains, 1270 to 1271 flops, 2830 shifts

and the faulty-macro run::

   stuck-at-0 on bit 9 of word 77 of cdu_tb.dut.g_lane[2].u_lane.u_dict_high.u_ram.select_fault
   memory test result 000010, expected 000010
   BENCH PASS

The runs use the kit's cell and SRAM models without delays. The sign-off command also runs every bench test on
the final netlist in its ``gatesim`` check.

Power
-----

Supply enters at five TopMetal1 pins per rail on the south edge and five on the west edge. Each pin is 10 x 10 um
and lies on a TopMetal1 strap of the block's grid. The chip's TopMetal2 straps must land on every one of the 20
pins with TopVia2.

.. list-table::
   :header-rows: 1

   * - Rail
     - South edge, x of the pin's west side (um)
     - South edge, y (um)
     - West edge, x (um)
     - West edge, y of the pin's south side (um)
   * - ``VDD``
     - 243.84, 643.84, 1,143.84, 1,543.84, 1,943.84
     - 9.28 to 19.28 (first two), 6.93 to 16.93
     - 43.84 to 53.84
     - 184.00, 562.00, 940.00, 1,318.00, 1,696.00
   * - ``VSS``
     - 193.84, 693.84, 1,093.84, 1,493.84, 1,993.84
     - 4.78 to 14.78 (first two), 3.15 to 13.15
     - 93.84 to 103.84
     - the same five heights as ``VDD``

The two rails' taps stand at the same heights on the west edge and at overlapping heights on the south edge. A
TopMetal2 strap that runs east and west over the taps of one rail would therefore meet the taps of the other, so
the chip must reach them with straps that run north and south: one strap per rail over each west column and one
per tap from the south edge.

The block's power at the typical corner, by window of the bench's workload run (run r13, ``make
power-report``), gives the chip its supply current in each kind of operation:

.. list-table::
   :header-rows: 1

   * - Window
     - Release 2.0 (mW)
     - Release 1.1 (mW, run r11)
   * - sequential misses (stream)
     - 136.8
     - 158.6
   * - back-to-back taken branches that miss (branch miss)
     - 43.6
     - 89.0
   * - loop of buffer hits (hit loop)
     - 54.4
     - 112.7
   * - enabled, nothing in flight (quiet)
     - 16.8
     - 78.7

The specification limits the static IR drop to 2% per rail at 1.25 times the power of back-to-back taken
branches that miss the buffer. The drops of the chip's grid and of the block add, so the 2% is shared between
the two levels. Sign-off r13 took the drop from ideal supplies on the 10 pins of each rail, at 43.56 mW in the
branch-miss window at the typical corner (88.9 mW in release 1.0 and 1.1). Drop is linear in current, which
gives the block's share at 1.25 times that power:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block at the window's power (r13)
     - Block at 1.25 times the power
     - Left for the chip down to the pins
     - Release 1.0 and 1.1, left for the chip
   * - ``VDD``
     - 4.29 mV (0.36%)
     - 5.36 mV (0.45%)
     - 18.64 mV (1.55%)
     - 14.72 mV (1.23%)
   * - ``VSS``
     - 4.37 mV (0.36%)
     - 5.46 mV (0.46%)
     - 18.54 mV (1.55%)
     - 14.45 mV (1.20%)

The percentages are of 1.2 V. The chip's grid must hold its own drop from the pads to the TopMetal2 straps over
the pins to 1.55% of the supply on each rail. The block draws half release 1.1's current in that window, so a
chip grid that served release 1.1 serves release 2.0 with room to spare. The block's figure stops at the macros' supply pins, because the
SRAM layouts are abstracts to the grid analysis, so the drop inside the macros is an estimate that rests on the
kit's own macro design.

Supply current
--------------

The stream window (sequential misses) is the block's peak: 136.74 mW at the typical corner, 113.95 mA per rail,
three times the branch-miss window. The chip's supply figures and our current density check of the grid
(``make grid-em``) are taken there, from the sign-off command's own static analysis at the stream window in
three feedings: all 20 taps, the five south taps of each rail alone and the five west taps alone. The chip's
grid will not hold every tap at one potential, so the edge-alone feedings bound what its spread can push across
the block. Currents are those of run r14. The block's drop at the stream window is given for information; the
specification's drop limit is judged at the branch-miss window above.

.. list-table::
   :header-rows: 1

   * - Feeding
     - Rail
     - South edge (mA)
     - West edge (mA)
     - Largest tap (mA)
     - Block drop
   * - all 20 taps
     - ``VDD``
     - 91.42
     - 22.53
     - 23.00 (south, x = 1,548.84 um)
     - 1.13% (13.5 mV)
   * - all 20 taps
     - ``VSS``
     - 79.19
     - 34.74
     - 23.26 (south, x = 1,498.84 um)
     - 1.13% (13.6 mV)
   * - south taps alone
     - ``VDD``
     - 113.94
     - 0
     - 25.46
     - 1.17% (14.0 mV)
   * - south taps alone
     - ``VSS``
     - 113.95
     - 0
     - 25.34
     - 1.21% (14.6 mV)
   * - west taps alone
     - ``VDD``
     - 0
     - 113.95
     - 42.43 (y = 1,318 um)
     - 7.35% (88.2 mV)
   * - west taps alone
     - ``VSS``
     - 0
     - 113.94
     - 44.85 (y = 1,696 um)
     - 5.58% (66.9 mV)

Fed at all 20 taps, the south taps carry 8.4, 17.6, 19.6, 23.0 and 22.9 mA of ``VDD`` from west to east and the
west taps 2.5, 3.2, 3.0, 9.0 and 4.8 mA from south to north. The ``VSS`` taps carry 3.5, 12.9, 16.9, 23.3 and
22.6 mA, and 5.3, 6.5, 4.0, 5.6 and 13.4 mA. These split the rail only for a chip grid that holds every tap at
one potential, so they are given for information and no tap may be sized from them.

Each 10 x 10 um tap takes a full array of 5 x 5 TopVia2 cuts (0.9 um cuts at 1.06 um spacing with 0.5 um of
TopMetal1 and TopMetal2 around them, from the kit's technology LEF). At 10 mA a cut (SG13G2 Process
Specification, Maximum Current Densities) that is 250 mA, more than a whole rail's 142.4 mA at 1.25 times the
stream window's current, so every tap can carry its rail alone. The chip must land the full array on every tap.

We hold every grid segment, scaled by 1.25, to the specification's direct-current limit at its drawn width, and
every via array to the limit of a cut times its cut count:

- Fed at all 20 taps the grid passes. The least margin is 1.37 times, on a ``VSS`` Metal1 rail at the south
  edge (0.321 mA against 0.44 mA); Metal5 straps reach 42%, TopMetal1 19%, the rail stacks 27% and the TopVia1
  arrays 13% of their limits.
- Fed at the south taps alone the grid passes with a least margin of 1.22 times, on the same rail.
- Fed at the west taps alone the grid fails. TopMetal1 runs north and south, so all the current that the east
  part of the block draws crosses the core on the 1 um Metal5 straps and the Metal1 rails, which take about a
  third of it. 8,908 ``VDD`` and 6,374 ``VSS`` Metal1 segments exceed their limit, by up to 3.9 times, in the lane
  bands between the macro rows and north of them, and five ``VDD`` Metal5 straps by up to 1.21 times beside the northernmost west tap.

The block must therefore not be fed from its west edge alone: the chip must land on the south taps as well,
and its grid must hold them near the potential of the west taps. How far the two edges may part is not measured
here. Joining the lane macros' Metal5 straps across the gaps between the macros lowered the west-alone drop from
7.35% to 6.17% but left the rails 3.4 times over their limit, and the flow's grid generator could not place wider
core straps (run r14, trials e1 and e2). The limits hold for 11 years at 105 C, while the block's slow corner is
125 C; the kit gives no rule for that case, and the least margin that the all-taps feeding leaves for it is 1.37
times.

Clock nets carry alternating current, for which the specification gives no limit. We hold each clock net's
charging current (its extracted capacitance at the typical corner times 1.2 V times 160 MHz) to the direct-current
limit of its weakest segment, which is a conservative reading. The least margin is 7.6 times, on
``clknet_0_u_line_aligner__00001_`` (0.273 pF, 0.052 mA through single Via1 cuts of 0.4 mA). 17 leaf buffers of
the clock tree drive no load and have no wire.

Fill
----

The GDS holds the block's own fill on every layer, on datatype 22. The kit's density deck judges 800 um windows
over the bounding box and counts the notch as empty, so six rules fail on the windows that lie mostly in the
notch (sign-off r14 as in every run since r08, Catania-CDU sign-off). These windows must be judged at chip
level, with the fetch unit and its own fill in the notch. ``make check-fill-windows`` judges every window of the
same grid over its part inside the outline. On the r14 GDS of release 2.0 18 of the 20 windows have a part
inside, and none is out of range:

.. list-table::
   :header-rows: 1

   * - Layer
     - Lowest window (%)
     - Highest window (%)
     - Limits (%)
     - Windows failed over the whole window
   * - Activ
     - 36.49
     - 39.46
     - 25 to 65
     - 4
   * - Metal1
     - 41.95
     - 44.26
     - 25 to 75
     - 4
   * - Metal2
     - 31.45
     - 39.86
     - 25 to 75
     - 4
   * - Metal3
     - 32.22
     - 38.45
     - 25 to 75
     - 6
   * - Metal4
     - 32.01
     - 49.53
     - 25 to 75
     - 4
   * - Metal5
     - 33.41
     - 48.25
     - 25 to 75
     - 4

The windows in question are those at (800, 800), (1200, 800), (800, 1090) and (1400.32, 800) um, with 49.9%,
18.1%, 38.8% and 18.1% of their area inside the block, and on Metal3 also the two at y = 400 um, with 68.1% of
theirs inside. The fetch unit's fill must bring these windows into range at chip level.

Note that the TopMetal2 fill covers 47.4% of the block although TopMetal2 is free in the LEF. The chip must cut
the fill out under its straps and their spacing before its own DRC (Catania-CDU sign-off, Fill).

Fill port
---------

The fill port is an AXI4 read master with only the channels that it needs (Catania-CDU interface, Fill port).
The signals that are not ports take fixed values, which the chip's interconnect must supply:

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ARSIZE
     - 16 bytes (``3'b100``), the full 128-bit width
   * - ARBURST
     - INCR (``2'b01``)
   * - ARID, RID
     - 0 for every read
   * - ARLEN
     - 0 to 15 (a port)
   * - ARADDR
     - 16-byte aligned, no burst crosses a 4 KB boundary (a port)

The unit keeps at most 4 reads outstanding. Because every read carries the same ID, the interconnect must
return the data in request order, and each burst must deliver exactly ARLEN + 1 beats with RLAST on the last,
because the unit counts completed bursts by RLAST. ``fill_rready`` may be low in any cycle. RRESP travels with
each beat, and bit 1 (SLVERR or DECERR) marks the beat as errored. The remaining AR signals (lock, cache,
protection, QoS, region) are tied by the chip, and the unit makes no assumption about them.

Timing models and parasitics
----------------------------

Each model is written in a session that loads its own corner only, because with several corners loaded the fast
model would take the slow delays and hide hold misses at the top. The models are written from the layout's own
constraints, which run the ``func`` clock with ``scan_en`` free, so the scan ports have their arcs too. The
driving cell of the inputs is left out of that SDC while the models are written, because it would be counted
into every arc.

Use the models as follows:

* Time them with propagated clocks.
* The setup and hold checks of the inputs already hold the block's 5% OCV. The clock-to-output arcs do not, so
  derate the model's delay arcs like those of any cell (``set_timing_derate -cell_delay``) and leave its checks
  alone.
* The models hold no power data.

Sign-off times the slow corner on the nominal extraction with all capacitance scaled by 1.12, the typical
corner at 1.0 and the fast corner at 0.88. The hand-off SPEF is extracted the same way, in OpenROAD on the final
DEF with the flow's rules file and the technology LEF's cut resistances, and each corner's file carries its
scale in its header (``*C_UNIT 1.12 PF`` at slow, ``*C_UNIT 0.88 PF`` at fast). The r09 files are equal to the
sign-off run's own extraction of the same layout, line for line below the header. Each model is written on its
own corner's file.

The worst port figures of the models, in ns from the clock edge at the ``clk`` pin, with the 5% OCV and without
the clock uncertainty, are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Input setup, slow
     - Input hold, slow
     - Input hold, fast
     - Clock to output, latest, slow
     - Clock to output, earliest, fast
   * - ``fetch_*``
     - 18 in, 259 out
     - -0.211
     - 1.041
     - 0.528
     - 4.668
     - 0.926
   * - ``fill_*``
     - 133 in, 42 out
     - -0.209
     - 1.075
     - 0.516
     - 2.627
     - 0.872
   * - ``cfg_*``
     - 34 in, 34 out
     - -0.031
     - 0.777
     - 0.418
     - 3.786
     - 1.091
   * - ``rst_n``
     - 1 in
     - -0.237
     - 0.625
     - 0.358
     -
     -
   * - ``scan_en``, ``scan_in``
     - 9 in
     - 0.956
     - 1.104
     - 0.555
     -
     -
   * - ``scan_out``
     - 8 out
     -
     -
     -
     - 3.850
     - 1.061

In release 1.0 the output buffers of four ``scan_out`` ports stood 105 to 590 um from their pins, which gave
those outputs up to 92.3 fF of pin capacitance in the models. From release 2.0 the flow moves every scan
port's buffer to its pin and holds it there, and the floorplan check finds the cell on every signal pin's net
within 50 um of it (run r13).

``make check-handoff-models`` compares every port of every model with the block's own timing at the same corner,
in the router's timer, on the same database copy, SPEF and constraints with every port delay set to zero. The
model sits in a wrapper of one instance and is read with ``cdu.lef``. The tolerance is 10 ps on each port's
setup and hold slack, a twentieth of the setup uncertainty and a fifth of the hold uncertainty. The differences
come from the load interpolation of the clock-to-output tables, which hold no point at the 10 fF load. The
largest difference (``cfg_out_data[19]`` at slow) falls between table points at 2.0 and 23.4 fF:

.. list-table::
   :header-rows: 1

   * - Corner (r09)
     - Largest difference, setup side (ps)
     - Largest difference, hold side (ps)
     - Ports outside 10 ps
   * - slow
     - 3.4
     - 2.6
     - 0
   * - typical
     - 2.1
     - 0.8
     - 0
   * - fast
     - 1.1
     - 0.8
     - 0

The input checks agree within 0.01 ps. ``fill_rresp[0]`` has no path on either side, because the unit does not
read it.

Note that the cell Liberty differs between sign-off and the hand-off views. The flow and these views read the
kit's cell libraries (revision 0.1.4), while sign-off reads the older copy that the OpenROAD flow scripts'
platform carries (revision 0.1.3). The SRAM models are the same apart from one capacitance limit. On r09 the
worst ``func`` setup slack of ``cdu.v`` with the slow SPEF and ``cdu_func.sdc`` reads +0.119 ns with the kit's
library, where sign-off reported +0.173 ns, and hold at the fast corner reads +0.039 ns, where sign-off reported
+0.065 ns. The same reading with the platform's library was not re-measured on r09. On r08 it gave sign-off's own
figures (+0.059 ns setup and +0.063 ns hold, against -0.061 ns and +0.031 ns with the kit's library). The models
therefore carry the kit's timing, which on r09 meets setup at the slow corner by 119 ps and hold at the fast
corner by 39 ps, 54 ps and 26 ps less than sign-off.

What was read back
------------------

``make handoff-check`` ran on the r13 views, and every check below passed.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Check
     - Result (r13)
   * - all
     - the copies of the final database, DEF and GDS equal the flow's
     - equal
   * - ``cdu.lef``
     - read in the router with the final DEF (``scripts/lef_readback.tcl``), then compared in
       ``scripts/check_handoff_lef.py``: size, origin and L outline; every pin's name, direction, use, layer,
       rectangles and edge; ten supply pins per rail; obstructions on Metal1 to Metal5 and TopMetal1 inside the
       L, over no pin, open only within 2 um of a pin, and with no GDS metal or fill in an opening apart from the
       pin's own wires; a label of the pin's name on every pin shape of the GDS
     - 16 of 16 checks pass; 541 pins, 258 on the notch floor and 175 on the south edge in Metal4, 19 on the
       notch west edge and 87 on the west edge in Metal3, 5 taps per rail on each of the south and west edges
   * - ``cdu_*.lib``
     - model against the block at each corner, port by port (above)
     - every port within 7.3 ps
   * - ``cdu.lef`` against release 1.0's
     - built from a checkout of commit 0bf7ef3 and compared in ``scripts/compare_lef.py --pins-only``: header,
       and every pin's shapes, layer, direction and use
     - 541 pins equal; the antenna figures of 409 pins and the obstructions in the pin openings differ, as the
       wiring behind the pins is the new layout's
   * - ``cdu.v``, ``cdu_*.spef``, ``cdu_*.sdc``
     - each mode at each corner read in the router's timer from the netlist, the SPEF and the mode's SDC:
       no warning, ``check_setup`` clean, every net with a load has wires in the SPEF
     - 6 sessions clean; ``func`` setup 0.127, 1.504 and 2.048 ns and hold 0.240, 0.099 and 0.033 ns at slow,
       typical and fast; ``shift`` setup 12.019 ns at slow
   * - ``cdu_scan.def``
     - every chain against the chains traced in ``cdu.v`` (``scripts/check_scan_def.py``)
     - eight chains, 10,224 flops, equal flop by flop
   * - ``scan_shift.log``, ``bist.log``, ``bist_fault.log``
     - verdicts of the three runs on ``cdu.v``
     - all pass

Each check was seen to fail once on a bad input: the LEF check on a copy of ``cdu.lef`` with
``fetch_req_addr[0]`` moved up by 0.4 um, the model check with the fast model's port slacks given as the slow
model's, the read-back of the constraints on a copy of ``cdu_func.sdc`` without the output delay of
``fetch_rsp_data[7]`` and on a copy of the slow SPEF without one net, and the scan check on a copy of
``cdu_scan.def`` with two flops of ``chain3`` swapped, and the comparison with release 1.0's LEF on a copy with
one pin renamed and on one with a pin rectangle moved by 0.4 um.

Not checked:

* No chip exists yet, so the abstract has not been placed and routed against, and the models have not been
  compared with flat timing of a chip.
* The decks were not run by ``make handoff`` or ``make handoff-check``. DRC and LVS of the filled GDS are the
  sign-off command's (Catania-CDU sign-off), and ``cdu_power.v`` has not been through an LVS of its own.
* The models were compared at zero input slew on the data pins and a sharp clock edge only, which are the first
  points of their tables.
* The antenna figures on the LEF pins are the router's and were not checked against the kit's rules.
