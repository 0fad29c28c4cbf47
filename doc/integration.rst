Catania-CDU integration notes
=============================

The CDU is delivered as one hard block, ``cdu``, with one clock (``clk``), one synchronous reset (``rst_n``) and
an L-shaped outline whose notch at the northeast holds the core's fetch and branch unit. ``make handoff`` builds
every view into ``build/handoff`` (``HANDOFF_DIR``) from the flow's final database and the filled GDS.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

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
   * - ``cdu.spef``
     - Extracted parasitics of the routed block
     - ``flow/handoff.tcl``
   * - ``cdu_func.sdc``, ``cdu_shift.sdc``
     - Constraints of each mode, as the block was closed
     - ``flow/handoff.tcl``
   * - ``cdu_slow_1p08V_125C.lib``, ``cdu_typ_1p20V_25C.lib``, ``cdu_fast_1p32V_m40C.lib``
     - Timing model of the block at each corner
     - ``flow/handoff.tcl``, one session per corner
   * - ``cdu_scan.def``
     - Scan chains in the DEF ``SCANCHAINS`` syntax
     - ``flow/handoff.tcl``
   * - ``scan_shift.log``, ``bist.log``
     - Scan shift and memory test on ``cdu.v``
     - ``tests/scan`` and the bench's ``bist`` run

Every view is taken from one copy of the final database, so the netlist, the parasitics, the constraints and the
models always belong to the same layout. The GDS is streamed from the DEF of the same final stage.

Outline and pins
----------------

The bounding box is 2,189.76 x 1,878.66 um with the origin at its southwest corner. The notch is 1,089.6 x
945.0 um, so its west edge lies at x = 1,100.16 um and its floor at y = 933.66 um. The L covers 3.0841 mm2.
The LEF gives the box as ``SIZE`` and the L as a polygon on the OVERLAP layer, so the fetch unit may be placed in
the notch. The block must stand in R0, with the notch towards the fetch unit, and the LEF declares no
``SYMMETRY``.

Signal pins are 0.2 x 1.0 um, on Metal3 along vertical edges and on Metal4 along horizontal edges. Pins on the
two notch edges stand 0.24 um back from the notch.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Position (um)
     - Order
   * - fetch request
     - notch west edge, Metal3
     - y = 939.5 to 1,015.1
     - ``fetch_req_addr[0]`` nearest the inner corner up to ``[16]``, then ``fetch_req_ready`` and
       ``fetch_req_valid``
   * - fetch response
     - notch floor, Metal4
     - x = 1,106.4 to 2,081.8
     - ``fetch_rsp_valid`` and ``fetch_rsp_error`` at the inner corner, then ``fetch_rsp_data[0]`` to ``[255]``
       eastward from x = 1,347.4
   * - fill
     - south edge, Metal4
     - x = 1,347.4 to 2,099.0
     - ``fill_rdata``, ``fill_rresp``, ``fill_rlast``, ``fill_rvalid``, ``fill_rready``, then the read address
       channel
   * - configuration, clock, reset, scan
     - west edge, Metal3
     - y = 760.2 to 1,374.2
     - ``scan_out``, ``scan_in``, ``scan_en``, ``rst_n``, ``clk``, ``cfg_out_valid``, ``cfg_out_ready``,
       ``cfg_out_data``, ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data``

Metal1 to Metal5 and TopMetal1 are obstructed over the whole L. Each pin has an opening of its layer's largest
spacing around it (0.6 um on Metal1 to Metal5, 1.64 um on TopMetal1), and the opening of an edge pin runs out
to the outline, so the chip's wires reach every pin from outside. TopMetal2 is free in the LEF. Note that the
GDS holds TopMetal2 fill over 47% of the block, which must be cleared under the chip's straps and their spacing
(Catania-CDU sign-off, Fill).

Supply taps
-----------

Supply enters at five TopMetal1 pins per rail on the south edge and five on the west edge. Each pin is 10 x 10 um
and lies on a TopMetal1 strap of the block's grid. The chip's TopMetal2 straps join the pins with TopVia2.

.. list-table::
   :header-rows: 1

   * - Rail
     - South edge, x of the pin's west side (um)
     - South edge, y (um)
     - West edge, x (um)
     - West edge, y of the pin's south side (um)
   * - ``VDD``
     - 243.84, 643.84, 1,043.84, 1,543.84, 1,943.84
     - 9.28 to 19.28 (first two), 6.93 to 16.93
     - 43.84 to 53.84
     - 182.87, 558.60, 934.33, 1,310.06, 1,685.79
   * - ``VSS``
     - 193.84, 693.84, 1,093.84, 1,493.84, 1,993.84
     - 4.78 to 14.78 (first two), 3.15 to 13.15
     - 93.84 to 103.84
     - the same five heights as ``VDD``

The two rails' taps stand at the same heights on the west edge and at overlapping heights on the south edge.
A TopMetal2 strap that runs east and west over the taps of one rail would therefore meet the taps of the other,
so the chip must reach them with straps that run north and south. That means one strap per rail over each west
column and one per tap from the south edge.

The specification's static IR-drop limit is 2% per rail at 1.25 times the power of the branch-miss window, and
the drops of the chip's grid and of the block add. In the sign-off run r08 the block dropped 0.52% (6.26 mV)
at 91.9 mW. At 1.25 times that power the block takes 0.65% of the limit, which leaves 1.35% for the chip's grid
down to the TopMetal2 straps over the taps.

Clocks, modes and port budgets
------------------------------

``clk`` is the only clock (``core_clk`` in the SDC). No input is asynchronous.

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

Both modes use a setup uncertainty of 200 ps, a hold uncertainty of 50 ps and 5% OCV. Every port is registered
next to its pin. Port delays count from the mean arrival of the block's clock at its registers: each
``set_input_delay`` and ``set_output_delay`` of the hand-off SDC names the register nearest that mean as its
``-reference_pin``. The budgets were closed with ``sg13g2_buf_4`` driving every input and 10 fF on every output.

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

Timing models
-------------

Each model is written in a session that loads its own corner only, because with several corners loaded the fast
model would take the slow clock-to-output. The models are written from the layout's own constraints, which run
the ``func`` clock with ``scan_en`` free, so the scan ports have their arcs too. The inputs get no driving cell
while the models are written, because it would be counted into every arc.

The models must be used as follows:

* Time them with propagated clocks. The ``clk`` pin carries the block's insertion delay as
  ``max_clock_tree_path`` and ``min_clock_tree_path`` (about 1.75 and 1.21 ns at the slow corner in r06), and the
  chip's tree must balance its own registers to it.
* The setup and hold checks of the inputs already hold the block's 5% OCV. The clock-to-output arcs do not, so
  derate the model's delay arcs like those of any cell (``set_timing_derate -cell_delay``) and leave its checks
  alone.

The models hold no power data. The SPEF and the models come from the router's extraction with the kit's rules,
which have a single model, so one SPEF serves all three corners. Note that the sign-off command's own extraction
reads worse: on the worst internal setup path it gave -0.252 ns where the flow gave +0.031 ns (r06), and -0.227 ns
against +0.059 ns (r07). The flow now closes with a margin of 0.3 ns for this, and sign-off read +0.059 ns on
the r08 layout.

Reset
-----

``rst_n`` is synchronous and active low. It must be held low for at least 3 cycles of ``clk``, and the first
transfer can be taken three edges after ``rst_n`` is sampled high again (Catania-CDU interface, Reset). The
fetch unit, the flash controller's read port and the configuration peer must be reset in the same cycles,
because an AXI master cannot drop an outstanding read. No ready or valid output is high during reset. After
reset the fetch port stays closed until the configuration link has loaded both dictionaries and sent ENABLE.

Scan
----

The block has eight muxed-D chains, ``scan_in[k]`` to ``scan_out[k]``, with one enable, ``scan_en``, active high.
Shift runs in the ``shift`` mode at 40 MHz and capture at speed in ``func``. Every clock gate
(``sg13g2_slgcp_1``) is held open while ``scan_en`` is high. The chains hold 1,270 or 1,271 flops each (r08).
The 143 spare flops are in no chain.

``cdu_scan.def`` lists each chain as a DEF ``SCANCHAINS`` entry with these parts:

* a partition of its own (``chain0`` to ``chain7``), so that a reordering tool keeps every flop in its chain,
* ``START PIN scan_in[k]`` and ``STOP PIN scan_out[k]``,
* the flops in shift order from the input (``ORDERED``), with ``SCD`` in and ``Q`` out on every flop.

The buffers and inverter pairs that repair put on the chain nets are not listed, and no chain inverts. The file is
traced from the database by the scan step of ``flow/handoff.tcl``, which fails on a chain that is lost, loops,
inverts or differs from the others by more than one flop.

``scan_shift.log`` is the scan shift simulation of ``cdu.v``. It traces every chain in the netlist, checks the
``scan_en`` tree and shifts a pattern through all eight chains.

Memory test
-----------

The memory test is started by the BIST_START packet on the configuration link, only while the unit is disabled
and idle. It runs a March C- over all 22 macros and ends within 3,000 cycles. BIST_RESULT returns a failure bit
for each macro (Catania-CDU interface, Memory test). The test leaves the macros' contents undefined, so the
dictionaries must be loaded again before ENABLE.

``bist.log`` is the bench's ``bist`` run on ``cdu.v``, with the kit's cell and SRAM models and no delays. The
sign-off command runs every bench test on the final netlist as well, from random and all-one start states, in
its ``gatesim`` check (``build/signoff/cdu/report.json``).

What was checked
----------------

We read every view back once with an open tool, on the views built from the r06 layout. On the r08 layout,
``make handoff`` builds every view and its scan and ``bist`` runs pass, but the read-back below was not
repeated:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Check
     - Result
   * - ``cdu.gds``
     - KLayout: top cell, outline on the place-and-route boundary, pin labels
     - one top cell ``cdu``, L of 3.0841 mm2, 559 labels for 539 signal pins and the 20 taps
   * - ``cdu.lef``
     - OpenROAD ``read_lef``, and KLayout: obstruction area per layer, the notch, pins under obstructions, open
       path from each signal pin to the outline
     - read by both; the L less the pin openings obstructed on each of the six layers (3.0806 to
       3.0841 mm2), none in the notch, no pin covered, every pin open to the outline
   * - ``cdu_*.lib``
     - OpenROAD: the model under a wrapper of one instance, with propagated clock and 5% cell-delay derate,
       against the block's own timing with the same port delays
     - input checks within 0.1 ps, outputs within 1.2 ps, at all three corners
   * - ``cdu.v``
     - Yosys: read and linked against the kit's Liberty; compared with the flow's final netlist
     - 70,191 cells, all known; equal to the flow's netlist without its fill and decap cells
   * - ``cdu.spef``, ``cdu_*.sdc``
     - OpenSTA: netlist, SPEF and each mode's SDC at the slow corner, against the router's timer
     - same worst slack in both (``func`` setup +0.03 ns, hold +0.22 ns; ``shift`` setup +11.88 ns); only the
       outputs of spare cells and of 19 unloaded clock buffers have no parasitics
   * - ``cdu_scan.def``
     - chain order against the scan shift simulation's own trace of ``cdu.v``; OpenROAD ``read_def`` of the final
       DEF with the section added, and ``write_def``
     - all eight chains equal, flop by flop; read and written back unchanged
   * - ``scan_shift.log``, ``bist.log``
     - the runs pass, and a faulty dictionary model makes the ``bist`` run on ``cdu.v`` fail
     - pass; the faulty run fails on the status packet

Not checked:

* No chip exists yet, so the abstract has not been placed and routed against, and the models have not been
  compared with flat timing of a chip.
* The decks were not run by ``make handoff``. DRC and LVS of the filled GDS are the sign-off command's (Catania-CDU
  sign-off), and ``cdu_power.v`` has not been through an LVS of its own.
* The models and SPEF are not compared with the sign-off command's parasitics.
* The antenna figures on the LEF pins are the router's and were not checked against the kit's rules.
