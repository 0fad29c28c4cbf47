Catania-CDU integration notes
=============================

The CDU is delivered as one hard block, ``cdu``, with one clock (``clk``), one synchronous reset (``rst_n``) and
an L-shaped outline whose notch at the northeast holds the core's fetch and branch unit. ``make handoff`` builds
every view into ``build/handoff`` (``HANDOFF_DIR``) from one copy of the flow's final database and DEF and from
the filled GDS. ``make handoff-check`` then reads every view back. The figures in these notes come from the
views of run r20, release 2.4, unless a line names another run.

Release 2.4
-----------

Release 2.4 is release 2.2's routed layout with three port mends made as a metal-only change on spare cells. Ten
spare gates are rewired and 30 nets are routed again, and no cell is added, removed, moved or resized. The
ports, pin shapes, pin order, outline, supply taps, placement, clock tree and grid are release 2.2's, and so are
the timing and power views apart from the paths through those 30 nets (setup +0.365 ns and hold +0.082 ns at
sign-off in run r20, as in release 2.2). Release 2.4 replaces release 2.3, whose own layout did not hold the
supply contract. What changes for the chip:

* ENABLE and FLUSH make the fill master forget the last line that it read. The first line read after either of
  them reads its first fill beat again, also when it starts inside the beat that ended the line read before
  (Catania-CDU interface, Fill port). A program that the chip writes into the flash while the unit is disabled
  is therefore seen by every line read after the next ENABLE;
* at the end of a memory test, the running bit (23) clears at the edge at which the finished bit (22) sets and
  the failure bits load, so no status word shows a finished test as still running;
* DISABLE's status word is loaded only once ``fetch_req_ready`` is low with the unit's enable clear, at least one
  edge after the command word is carried out, and no fetch request is taken after that edge. Where the fetch
  port was already closed, the link answers DISABLE at least one cycle later than in release 2.2.

Nothing else changes for the chip. Because only the 30 nets differ from release 2.2, the block holds the supply
contract's spread of 5.0 mV again (5.92 mV on ``VDD`` and 5.08 mV on ``VSS`` at the stream window), and its drop,
power and clock figures are those of release 2.2 (see Clocking, Power and Supply current). Its own drop stays
over its share of 0.45%, at 0.463% on ``VDD`` and 0.475% on ``VSS`` at 1.25 times the branch-miss power. Run r20
differs from run r18 in a few figures, by no more than 4 ps, 0.01 mA or 0.001 mW:

* the branch-miss power at sign-off reads 44.727 mW against 44.726 mW, and the ``VSS`` drop 0.4751% against
  0.4750% at 1.25 times that power, from the coupling of the changed nets,
* the largest register arrival at the fast corner reads 1.072 ns against 1.071 ns, and the SRAM spread at the
  typical corner 0.136 ns against 0.137 ns,
* three bounds of the tap currents move by 0.01 mA,
* the read-back of the hand-off views gives a ``func`` setup slack of 0.199, 1.620 and 2.113 ns at the slow,
  typical and fast corners, against 0.203, 1.617 and 2.109 ns, and a ``shift`` setup slack of 12.080 ns at the
  slow corner, against 12.078 ns.

Release 2.2
-----------

Release 2.2 keeps release 2.1's function, ports, pin shapes, pin order, outline, supply taps, macro placement and
grid. What changes for the chip:

* the supply contract is stated in tap potentials: the chip keeps the ten taps of a rail within 5.0 mV of each
  other in its own IR run with the tap model, and its drop to its worst tap within 1.55% at 1.25 times the
  branch-miss power. Release 2.2 holds the spread; its own drop is 0.475% at 1.25 times against its share of
  0.45% (see Supply current), which leaves the chip 1.525% on that layout;
* the clock tree is new: the SRAMs take their clock through short chains, the registers spread less, and the
  models' ``max_clock_tree_path`` and ``min_clock_tree_path`` change (see Clocking);
* the power of the windows moves by up to 0.7 mW against release 2.1 (see Power).

Release 2.1
-----------

Release 2.1 keeps release 2.0's function, ports, pin shapes, pin order, outline, supply taps and macro placement
(``make handoff-check`` compares its LEF with release 1.0's pin by pin). What changes for the chip:

* the supply contract and the tap model: the block states which split of each rail's current among its ten taps
  it is designed for, and ``cdu_grid.sp`` gives the chip a ten-port model of each rail's grid to compute its tap
  currents. Release 2.1 holds the contract on every layer but Metal1 and misses it there and in its drop (see
  Supply current);
* the grid has second Metal5 straps in the lane bands, the elbow and beside the west taps (Catania-CDU floorplan,
  Power grid);
* the clock tree is new, without the 17 leaf buffers that drove nothing: insertion delay falls by about 0.32 ns at
  the slow corner and the spread grows (see Clocking), so the models' ``max_clock_tree_path`` and
  ``min_clock_tree_path`` change;
* the power of the windows moves by up to 2.4 mW (see Power).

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
   * - ``cdu_grid.sp``
     - Tap model: a ten-port SPICE subcircuit of each rail's grid at the stream and branch-miss windows (see
       Supply current)
     - ``scripts/grid_model.py`` from ``make grid-em``, read back against the sign-off command's runs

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
through buffers alone. Each SRAM takes its clock 0.3 ns ahead of the registers that capture its read data, as the
setup check sees it (slow corner, with the derates), which gives the read path that time against the macro's
long clock-to-output. The macro hangs from a net of the tree through a short chain of buffers and delay cells
(``sram_clock_delay_*``) that sets that lead. The two translation entry macros aim at a lead of 0.15 ns only,
because their enable and address come from the lookup logic and need part of that time themselves. The SRAM
clock pins are therefore a group of their own.

.. list-table:: Clock arrival, run r20 (release 2.4), against runs r18 (release 2.2) and r17 (release 2.1)
   :header-rows: 1

   * - Corner
     - Clock pins
     - Count
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
     - Spread, release 2.2 / 2.1 (ns)
   * - slow, 1.08 V, 125 C
     - ungated registers
     - 1,018
     - 1.929
     - 2.072
     - 2.224
     - 0.295
     - 0.295 / 0.502
   * - slow, 1.08 V, 125 C
     - gated registers
     - 9,350
     - 1.968
     - 2.074
     - 2.292
     - 0.323
     - 0.323 / 0.460
   * - slow, 1.08 V, 125 C
     - SRAMs
     - 22
     - 1.656
     - 1.731
     - 1.837
     - 0.181
     - 0.181 / 0.876
   * - typical, 1.2 V, 25 C
     - ungated registers
     - 1,018
     - 1.250
     - 1.343
     - 1.451
     - 0.201
     - 0.201 / 0.340
   * - typical, 1.2 V, 25 C
     - gated registers
     - 9,350
     - 1.278
     - 1.347
     - 1.520
     - 0.243
     - 0.243 / 0.286
   * - typical, 1.2 V, 25 C
     - SRAMs
     - 22
     - 1.069
     - 1.117
     - 1.205
     - 0.136
     - 0.137 / 0.539
   * - fast, 1.32 V, -40 C
     - ungated registers
     - 1,018
     - 0.871
     - 0.933
     - 1.016
     - 0.145
     - 0.145 / 0.234
   * - fast, 1.32 V, -40 C
     - gated registers
     - 9,350
     - 0.887
     - 0.932
     - 1.072
     - 0.185
     - 0.185 / 0.185
   * - fast, 1.32 V, -40 C
     - SRAMs
     - 22
     - 0.731
     - 0.775
     - 0.849
     - 0.118
     - 0.118 / 0.348

The ungated registers include the 144 spare flops. Gated and ungated registers take the clock at the same mean
to within 4 ps at every corner. Release 2.4 keeps release 2.2's tree of 13 levels (release 2.1: 12), which
balances the registers alone, and the SRAMs hang from it through their chains, so the SRAMs spread by 0.18 ns at
the slow corner. The largest register arrival at each corner equals the model's ``max_clock_tree_path`` at zero
clock slew (2.292, 1.520 and 1.072 ns), 0.05 ns more than release 2.1's at the slow corner and 0.55 ns more than
release 1.0's registers (1.745 ns, run r09), so the chip's tree must give its own registers that much more delay
than for release 1.0 to balance with the block.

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
high. ``cfg_in_ready`` rises at edge ``f+2``, so the configuration link can take a word at edge ``f+3``.

Reset clears control state only:

* the unit is disabled and idle, with the fetch port closed,
* both dictionaries are marked not loaded,
* both tag arrays are empty, so every line and translation entry misses,
* the table base is zero and the memory test results are clear.

Datapath registers and the macros keep no defined value. The fetch port opens only when ENABLE is taken, which
needs both dictionaries loaded (DICT_LOAD), and TABLE_BASE must come before it unless the translation table
starts at address 0. A reset in mid-traffic drops every request in flight and forgets outstanding fill reads, so
the fetch unit, the flash controller's read port and the configuration peer must be reset in the same cycles.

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

The scan run prints, for example (run r20)::

   PASS  chain balance: lengths 1278 to 1278, 10224 of 10224 scan flops in chains (spare flops left out)
   SCAN chain 0: 1278 flops, pattern out after 1278 shifts, 0 mismatches
   SCAN PASS: 8 chains, 1278 to 1278 flops, 2844 shifts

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

The block's power at the typical corner, by window of the bench's workload run (run r20, ``make
power-report``), gives the chip its supply current in each kind of operation:

.. list-table::
   :header-rows: 1

   * - Window
     - Release 2.4 (mW, run r20)
     - Release 2.2 (mW, run r18)
     - Release 2.1 (mW, run r17)
     - Release 2.0 (mW, run r14)
   * - sequential misses (stream)
     - 138.4
     - 138.4
     - 139.1
     - 136.8
   * - back-to-back taken branches that miss (branch miss)
     - 44.8
     - 44.8
     - 44.7
     - 43.6
   * - loop of buffer hits (hit loop)
     - 55.3
     - 55.3
     - 54.7
     - 54.4
   * - enabled, nothing in flight (quiet)
     - 17.4
     - 17.4
     - 16.7
     - 16.8

The specification limits the static IR drop to 2% per rail at 1.25 times the power of back-to-back taken
branches that miss the buffer. The drops of the chip's grid and of the block add, so the 2% is split once
between the two levels (Catania-CDU specification, Power and test):

.. list-table::
   :header-rows: 1

   * - Share of the 2% at 1.25 times the branch-miss power
     - Limit
     - At the window's power
   * - The block, with the ten taps of a rail at one potential
     - 0.45% (5.40 mV)
     - 0.36% (4.32 mV)
   * - The chip, from its pads to its worst tap (the lowest ``VDD`` tap, the highest ``VSS`` tap)
     - 1.55% (18.60 mV)
     - 1.24% (14.88 mV)

The block's drop is taken from the worst tap. Every cell pin's potential is a convex combination of the ten tap
potentials less its drop with all taps at one potential, so however far the chip lets the taps part, the block's
drop below its worst tap never exceeds its one-potential drop. ``make grid-em`` shows this on the superposed
solutions at every corner of the supply contract (see Supply current). The chip's 1.55% also bounds how far the
taps can part at that window, and the chip finds its own drop to the worst tap in its IR analysis with the tap
model (see Tap model).

Sign-off r20 took the block's drop from ideal supplies on the 10 pins of each rail, all at one potential, at
44.73 mW in the branch-miss window at the typical corner (44.73 mW in release 2.2, 44.63 mW in release 2.1):

.. list-table::
   :header-rows: 1

   * - Rail
     - Run r20 at the window's power
     - At 1.25 times (share 0.45%)
     - Run r18 (release 2.2) at 1.25 times
     - Run r17 (release 2.1) at 1.25 times
   * - ``VDD``
     - 4.45 mV (0.370%)
     - 0.463%, over the share
     - 0.463%, over the share
     - 0.437%
   * - ``VSS``
     - 4.56 mV (0.380%)
     - 0.475%, over the share
     - 0.475%, over the share
     - 0.445%

The percentages are of 1.2 V. The share was fixed from run r17's figures, and release 2.4 misses it on both
rails, as release 2.2 does on the same layout. Its worst ``VSS`` cell is the first buffer of an SRAM clock chain,
``sram_clock_delay_19_0`` at (1802.84, 752.52), next to the tree buffer ``clkbuf_leaf_21_clk`` and the first
buffer of a second chain (``sram_clock_delay_18_0``), and its worst ``VDD`` pins lie beside them, around the tree
buffer ``clkbuf_leaf_20_clk`` at (1781.52, 756.51) (sign-off r20). On that layout the chip keeps 1.525%, not
1.55%. The block's share is not met. The contract check of run r20 reports it as open (``GRID CONTRACT OPEN``)
under the ``grid_drop_share`` row of ``signoff/pending``. The block's figure stops at the macros' supply pins,
because the SRAM layouts are abstracts to the grid analysis, so the drop inside the macros is an estimate that
rests on the kit's own macro design.

Supply current
--------------

Each rail enters at ten TopMetal1 tap pins, five on the south edge and five on the west edge (see Power). A chip
grid will not hold the ten taps of a rail at one potential, and how the rail's current divides among them follows
from the potentials that the chip's straps leave at the taps. The block therefore states its supply contract in
tap potentials, and gives the chip a model of its grid (see Tap model) with which to find them.

The contract, for each rail, at the stream window (the block's peak) and at the branch-miss window:

- The chip keeps the ten tap potentials of the rail within 5.0 mV of each other in its own IR analysis with the
  tap model, at the window's power.
- The block then holds every grid segment and via array to the SG13G2 Process Specification's direct-current
  limits (Maximum Current Densities) at 1.25 times that power, with the one-potential currents and the spread
  scaled alike (6.25 mV at 1.25 times).
- At the branch-miss window the drop split of Power applies, with the block's drop taken from the worst tap.

Within 5.0 mV a tap can carry far more than its one-potential current, and a tap far from the load can take
current back from the block (a negative tap current below). ``make grid-em`` judges every segment at every
corner of the set and searches the largest spread that each segment holds (Catania-CDU sign-off, Grid current
density and the supply contract).

Run r20's layout holds the contract's spread on both rails at both windows, while its own drop is over its share
(see Power). The largest spread that each rail holds follows. Currents are at 1.25 times the window's, the spread
at the window's power, and the corner names the taps that stand above the rest (T1 to T5 are the south taps from
west to east, T6 to T10 the west taps from south to north, as in the tap model):

.. list-table:: Largest spread of the tap potentials held
   :header-rows: 1

   * - Rail
     - Window
     - Run r20 (release 2.4)
     - Segment that sets it, run r20
     - Run r18 (release 2.2)
     - Run r17 (release 2.1)
   * - ``VDD``
     - stream
     - 5.92 mV
     - Metal1 at (1550.88, 22.68) beside tap T4, 0.44 mA limit, T4 high
     - 5.92 mV
     - 5.88 mV
   * - ``VDD``
     - branch miss
     - 10.26 mV
     - Metal1 at (88.56, 1746.02), T6 and T10 high
     - 10.26 mV
     - 10.14 mV
   * - ``VSS``
     - stream
     - 5.08 mV
     - Metal1 at (1498.93, 11.09) beside tap T4, 0.36 mA limit, T2, T3, T5, T6, T8 and T10 high
     - 5.08 mV
     - 4.49 mV
   * - ``VSS``
     - branch miss
     - 10.34 mV
     - Metal1 at (396.75, 177.41), all but T1, T6 and T7 high
     - 10.34 mV
     - 9.50 mV

Every limiting segment is on Metal1. Release 2.4 holds 5.0 mV on both rails at both windows, with little to
spare on ``VSS`` at the stream window. At 5.0 mV and that window the ``VSS`` segment beside tap T4 carries
0.359 mA against its limit of 0.360 mA, and the ``VDD`` segment beside the same tap 0.418 mA against 0.440 mA,
while every other layer stays within 58% of its limit (the Metal5 straps). Run r17's layout of the same grid held
only 4.49 mV on ``VSS``, and the two layouts differ only in their cells, so the figure moves with the placement of
the cells that draw beside the tap.

Each tap's current over the set, at 1.25 times the window's power, run r20 (mA; negative where the tap takes
current back):

.. list-table::
   :header-rows: 1

   * - Tap
     - ``VDD`` stream
     - ``VDD`` branch miss
     - ``VSS`` stream
     - ``VSS`` branch miss
   * - T1
     - -5.64 to 23.97
     - -12.46 to 17.15
     - -19.36 to 28.70
     - -22.95 to 25.11
   * - T2
     - 8.10 to 35.24
     - -7.23 to 19.92
     - 4.58 to 28.91
     - -7.76 to 16.58
   * - T3
     - 13.07 to 32.50
     - -2.94 to 16.49
     - 10.92 to 30.25
     - -3.71 to 15.61
   * - T4
     - 17.79 to 38.53
     - -2.23 to 18.51
     - 18.61 to 38.67
     - -1.76 to 18.29
   * - T5
     - 18.32 to 37.56
     - -1.73 to 17.51
     - 18.64 to 37.10
     - -1.36 to 17.11
   * - T6
     - -12.36 to 20.66
     - -15.30 to 17.72
     - -24.47 to 39.02
     - -29.91 to 33.58
   * - T7
     - -17.03 to 28.40
     - -20.86 to 24.57
     - -19.23 to 37.50
     - -25.79 to 30.94
   * - T8
     - -16.29 to 32.46
     - -21.03 to 27.72
     - -19.27 to 32.15
     - -23.20 to 28.22
   * - T9
     - -14.57 to 32.65
     - -18.97 to 28.25
     - -17.29 to 31.87
     - -20.76 to 28.40
   * - T10
     - -6.75 to 21.81
     - -10.24 to 18.32
     - -6.45 to 37.55
     - -13.72 to 30.28

With every tap at one potential the taps carry, at the stream window's current and from T1 to T10, 7.33, 17.33,
18.22, 22.52, 22.35, 3.32, 4.55, 6.47, 7.23 and 6.03 mA of ``VDD`` and 3.74, 13.39, 16.47, 22.91, 22.29, 5.82,
7.30, 5.15, 5.83 and 12.44 mA of ``VSS`` (run r20).

The drop from the worst tap never exceeds the one-potential drop on run r20's layout, at any corner. At the
branch-miss window the block's drop from the worst tap reaches at most 4.42 mV on ``VDD`` and 4.53 mV on ``VSS``
over the corners, below the one-potential 4.45 and 4.56 mV. Taken from the best tap, as the earlier share
contract took it, the same corners read up to 9.42 and 9.53 mV, because that reference puts the whole spread
into the block's share and leaves the chip none. The one-potential drop itself is over the block's share (see
Power).

What the block has been seen to hold, at 1.25 times the stream window's current:

- All 20 taps at one potential: every layer within its limit, least margin 1.34 times, on a ``VSS`` cell supply
  pin at (1513.19, 11.56) beside south tap T4 (0.268 mA against 0.360 mA), and 1.47 times on the ``VDD`` Metal1
  rail beside the same tap (0.300 mA against 0.440 mA). This feeding is judged in every run and can not be
  listed as pending.
- The south taps alone: least margin 1.30 times, on the same ``VSS`` cell pin.
- The west taps alone (for information, far outside the set): 5,167 ``VDD`` and 3,952 ``VSS`` Metal1 segments
  over their limit, by up to 3.29 times.

What the check does not hold:

- The ``VSS`` spread at the stream window holds by 0.08 mV on run r20's layout and was 4.49 mV on run r17's, so
  the figure moves with the cells placed beside tap T4. A chip that cannot keep its taps well inside 5.0 mV
  must judge its own tap potentials with ``make grid-em-chip`` (below).
- The block's own drop at the branch-miss window, which is over its share (see Power).
- The check judges the block's grid only. The chip must run its own IR analysis with the tap model to know its
  tap potentials and its drop to the worst tap; the block can not see the chip's straps.
- The figures are at the typical corner, and the current limits hold for 11 years at 105 C (see Vias and
  limits).

Judging a chip's own taps
~~~~~~~~~~~~~~~~~~~~~~~~~

``make grid-em-chip GRID_CHIP=FILE`` judges the block's grid at the tap potentials or tap currents that the chip
reads from its own IR analysis with the tap model, from the superposition that the last ``make grid-em`` wrote.
The file is TOML with a table per window (``stream``, ``branch``) and, per rail, either ``potentials_mv`` (each
tap's own potential in mV, within 10% of the rail's supply) or ``currents_ma`` (the current into the block at
each tap in mA, which must add up to the rail's current at that window within 1%), ten numbers from T1 to T10,
at the window's power. ``tests/cases/grid_chip.toml`` is an example:

.. code-block:: toml

   [stream]
   VDD.potentials_mv = [1188.62, 1189.10, 1189.55, 1190.40, 1191.25, 1188.30, 1188.55, 1188.95, 1189.40, 1189.85]
   VSS.potentials_mv = [11.10, 10.62, 10.20, 9.35, 8.52, 11.45, 11.20, 10.80, 10.35, 9.90]

   [branch]
   VDD.potentials_mv = [1195.45, 1195.60, 1195.75, 1196.05, 1196.30, 1195.35, 1195.45, 1195.55, 1195.70, 1195.85]
   VSS.potentials_mv = [4.30, 4.15, 4.00, 3.72, 3.45, 4.42, 4.33, 4.20, 4.05, 3.90]

A file that misses a window, a rail or a tap, or whose currents do not add up, fails. Every segment and via
array is judged at 1.25 times the window's power and the command prints the worst. At the branch-miss window
it also prints the drop at 1.25 times: with potentials, the chip's drop to its worst tap, the block's drop below
it and their sum against 1.55%, 0.45% and 2%; with currents, the block's part alone, since the chip's own part
is not in the file. It ends ``GRID CHIP PASS`` or ``GRID CHIP FAIL``. The command reads the superposition that
the last ``make grid-em`` wrote, which the contract check writes unless one of its runs is not reproduced. On run
r20's build the example passes: its worst segment is the ``VSS`` Metal1 segment at (1498.93, 11.09) at 74.4% of
its limit (stream window), and at the branch-miss window the drop is 0.484% + 0.392% on ``VDD`` and 0.460% +
0.404% on ``VSS``.

Tap model
~~~~~~~~~

``cdu_grid.sp`` among the hand-off views holds four SPICE subcircuits, ``cdu_grid_vdd_stream``,
``cdu_grid_vdd_branch``, ``cdu_grid_vss_stream`` and ``cdu_grid_vss_branch``. Each has ports ``T1`` to ``T10``
(the south taps from west to east, then the west taps from south to north, at the pin centres listed in the file)
and ``REF``. A resistor joins every pair of taps, and each tap carries a current source of the current that it
takes with all taps at one potential, from the tap to ``REF`` on ``VDD`` and from ``REF`` to the tap on ``VSS``.
The chip connects ``T1`` to ``T10`` to its TopMetal2 where it lands on the pins, ties ``REF`` to its ground node
(the sources fix the current whatever its potential), and reads the current through each tap, and each tap's
potential, from its own IR analysis at both windows. The tap potentials must lie within 5.0 mV of each other
at each window (see Supply current), and the chip's drop to its worst tap within 1.55% at 1.25 times the
branch-miss power (see Power).

The model is written by ``scripts/grid_model.py`` from the grid check's single-tap solutions: the conductances
follow from how each tap's current moves when the taps part, and the currents from the all-taps feeding. ``make
handoff`` reads it back against the sign-off command's own runs, twice: the generator parses the written file
and solves each feeding, and ngspice simulates each feeding from a deck that includes the file as it is (the fed
taps held by voltage sources, the others open, ``REF`` at ground). Either fails if a tap current misses by more
than 0.5% of the rail current or a tap potential by more than 60 uV (the contract check's own tolerances are 1%
and 100 uV). Run r20's generator read-back:

.. code-block:: text

   PASS  cdu_grid_vdd_stream all: tap currents within 0.000% of the rail current, tap voltages within 0.2 uV
   PASS  cdu_grid_vdd_stream south: tap currents within 0.000% of the rail current, tap voltages within 0.5 uV
   PASS  cdu_grid_vdd_stream west: tap currents within 0.004% of the rail current, tap voltages within 0.7 uV
   PASS  cdu_grid_vdd_branch west: tap currents within 0.014% of the rail current, tap voltages within 3.7 uV
   PASS  cdu_grid_vss_stream all: tap currents within 0.000% of the rail current, tap voltages within 10.2 uV
   PASS  cdu_grid_vss_stream south: tap currents within 0.000% of the rail current, tap voltages within 8.2 uV
   PASS  cdu_grid_vss_stream west: tap currents within 0.028% of the rail current, tap voltages within 29.0 uV
   PASS  cdu_grid_vss_branch west: tap currents within 0.035% of the rail current, tap voltages within 5.6 uV
   TAP MODEL PASS: 8 runs read back, 0 failed

The branch-miss window's model is the sign-off run's solution with the stream window's tap-to-tap part scaled by
the power ratio (0.3231), because the tap-to-tap part depends on the grid alone; it is read back against the
branch-miss west-alone run.

Vias and limits
~~~~~~~~~~~~~~~

Each 10 x 10 um tap takes a full array of 5 x 5 TopVia2 cuts (0.9 um cuts at 1.06 um spacing with 0.5 um of
TopMetal1 and TopMetal2 around them, from the kit's technology LEF). At 10 mA a cut (SG13G2 Process
Specification, Maximum Current Densities) that is 250 mA, more than a whole rail's 144.2 mA at 1.25 times the
stream window's current, so no tap's vias depend on the spread (over the set a tap carries at most 39.0 mA in run
r20). The chip must land the full array on every tap.

The limits hold for 11 years at 105 C, while the block's slow corner is 125 C. The kit gives no rule for a
higher temperature or a longer life, so the margins above are reported as they are and this stands as a caveat:
with all taps at one potential the least margin is 1.34 times (run r20).

Clock nets carry alternating current, for which the specification gives no limit. We hold each clock net's
charging current (its extracted capacitance at the typical corner times 1.2 V times 160 MHz) to the direct-current
limit of its weakest segment, which is a conservative reading. The least margin is 5.7 times, on
``clknet_0_g_lane_1__u_lane__0041_`` (0.366 pF, 0.070 mA through a single Via1 cut of 0.4 mA, run r20). Every one
of the 2,631 clock nets drives a load.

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
     - -0.586
     - 1.415
     - 0.707
     - 4.500
     - 1.109
   * - ``fill_*``
     - 133 in, 42 out
     - -0.654
     - 1.513
     - 0.702
     - 3.228
     - 1.134
   * - ``cfg_*``
     - 34 in, 34 out
     - -0.326
     - 1.338
     - 0.668
     - 3.986
     - 1.254
   * - ``rst_n``
     - 1 in
     - -0.799
     - 1.255
     - 0.598
     -
     -
   * - ``scan_en``, ``scan_in``
     - 9 in
     - 0.499
     - 1.539
     - 0.724
     -
     -
   * - ``scan_out``
     - 8 out
     -
     -
     -
     - 4.175
     - 1.245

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

``make handoff-check`` ran on the r20 views, and every check below passed.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Check
     - Result (r20)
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
     - every port within 5.9 ps
   * - ``cdu.lef`` against release 1.0's
     - built from a checkout of commit 0bf7ef3 and compared in ``scripts/compare_lef.py --pins-only``: header,
       and every pin's shapes, layer, direction and use
     - 541 pins equal; the antenna figures of 361 pins and the obstructions in the pin openings differ, as the
       wiring behind the pins is the new layout's
   * - ``cdu.v``, ``cdu_*.spef``, ``cdu_*.sdc``
     - each mode at each corner read in the router's timer from the netlist, the SPEF and the mode's SDC:
       no warning, ``check_setup`` clean, every net with a load has wires in the SPEF
     - 6 sessions clean; ``func`` setup 0.199, 1.620 and 2.113 ns and hold 0.256, 0.143 and 0.060 ns at slow,
       typical and fast; ``shift`` setup 12.080 ns at slow
   * - ``cdu_scan.def``
     - every chain against the chains traced in ``cdu.v`` (``scripts/check_scan_def.py``)
     - eight chains, 10,224 flops, equal flop by flop
   * - ``scan_shift.log``, ``bist.log``, ``bist_fault.log``
     - verdicts of the three runs on ``cdu.v``
     - all pass
   * - ``cdu_grid.sp``
     - each subcircuit against the sign-off command's runs that it must reproduce, solved by
       ``scripts/grid_model.py readback`` and simulated in ngspice by ``scripts/grid_model.py simulate``: the
       all-taps and edge-alone feedings at the stream window, the west-alone feeding at the branch-miss window;
       tap currents within 0.5% of the rail current, tap potentials within 60 uV
     - 8 runs read back and 8 simulated; tap currents within 0.035% of the rail current, potentials within 29 uV

Each check was seen to fail once on a bad input: the LEF check on a copy of ``cdu.lef`` with
``fetch_req_addr[0]`` moved up by 0.4 um, the model check with the fast model's port slacks given as the slow
model's, the read-back of the constraints on a copy of ``cdu_func.sdc`` without the output delay of
``fetch_rsp_data[7]`` and on a copy of the slow SPEF without one net, and the scan check on a copy of
``cdu_scan.def`` with two flops of ``chain3`` swapped, and the comparison with release 1.0's LEF on a copy with
one pin renamed and on one with a pin rectangle moved by 0.4 um, and the tap model's read-back on a perturbed model
(``make grid-em-bad-inputs``).

Not checked:

* No chip exists yet, so the abstract has not been placed and routed against, and the models have not been
  compared with flat timing of a chip.
* The decks were not run by ``make handoff`` or ``make handoff-check``. DRC and LVS of the filled GDS are the
  sign-off command's (Catania-CDU sign-off), and ``cdu_power.v`` has not been through an LVS of its own.
* The models were compared at zero input slew on the data pins and a sharp clock edge only, which are the first
  points of their tables.
* The antenna figures on the LEF pins are the router's and were not checked against the kit's rules.
* The tap model was read back against the block's own analysis runs only, in its generator and in ngspice. It
  has not been used in a chip's IR analysis.
