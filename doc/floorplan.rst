Catania-CDU floorplan
=====================

The block is an L of 2,189.76 x 1,878.66 um with the notch at the northeast, where the core's fetch and branch
unit sits. The 22 SRAM macros form three groups: the dictionary stack of both lane groups in the southwest, the
translation stack at the top of the northwest arm and the line buffer column in the southeast under the notch.
The hub logic fills the street between the dictionary stack and the line buffer and the elbow where the two arms
meet. The scripts are ``flow/settings.tcl`` (every size below), ``flow/macros.tcl`` and ``flow/pins.tcl``.

.. image:: images/cdu_placement.png
   :width: 640

Colours in the picture: lanes 0 to 3 light blue and 4 to 7 dark blue, slot locator yellow, line aligner orange,
line assembler red, fetch queue pink, line tags purple, translation green, fill master brown, configuration and
memory test cyan. Macros are grey with their pin edge drawn light.

Outline
-------

We sized the outline from the trial synthesis at eight lanes, not from the estimates of the specification. The
synthesized standard cells of the present netlist, with the cut slot registered in each lane (scan flops swapped
in later are not counted), and the macros are:

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Area (mm2)
   * - Translation (tags in flops, prefix sums)
     - 16,433
     - 0.270
   * - Line tags
     - 8,680
     - 0.140
   * - Fill master
     - 5,325
     - 0.089
   * - Line aligner
     - 6,200
     - 0.081
   * - Fetch queue
     - 5,454
     - 0.066
   * - Line assembler
     - 2,759
     - 0.058
   * - Slot locator
     - 3,192
     - 0.054
   * - Lanes 0 to 7
     - 5,222
     - 0.113
   * - Configuration, memory test, top
     - 926
     - 0.017
   * - Standard cells in all
     - 54,191
     - 0.889
   * - Macros (16 of 256x16, 2 of 256x64, 4 of 64x64)
     - 22
     - 0.838

The trial synthesis gave 0.877 mm2 of cells, and at the specification's starting utilization of 56%,
(0.877 + 0.838) / 0.56 gives a core of 3.06 mm2. The core is the L drawn in by one site (3.84 um) and one row
(3.78 um) from the die edge. The width follows from what must sit side by side in the south half:

* west passage 60 um, dictionary stack 4 x 236.8 + 3 x 1.8 = 952.6 um,
* street 125 um and macro corridor 200 um,
* line buffer 784.48 um and east passage 60 um,
* two core margins of 3.84 um,

which is 2,189.76 um on the site grid. With the notch at a quarter of the box, 0.75 x W x H less the margins
gives the core, so H was 1,878.66 um (497 rows), a utilization of 56.6% with the frozen netlist. Once the
channel mouths of the line buffer were kept free of cells (see Power grid and Trials), the arm, elbow and fill
regions reached their 60% budget at that size. The box therefore grew by 22 sites and 3 rows to 2,200.32 x
1,890.0 um (4,158,605 um2, inside the outline goal of 4,160,000 um2), and the extra width went into the street,
so every macro group keeps its place relative to its edges. The notch stays 1,089.6 x 945.0 um (24.8% of the
box), with its floor at y = 945.0 um and its west edge at x = 1,110.72 um. The core is 3.098 mm2, and the
utilization is 55.8%, which the floorplan check measures from the netlist at every run (run r09). After scan
insertion, port buffers, repair and the clock tree the placed cells take 1.14 mm2.

Note that the sizes hold for this netlist only. A change of the RTL that moves the cell area by more than about
3% takes the utilization out of its tolerance of 1.5 points, and the outline is then derived again.

Macros
------

The arrangement follows the wires between units, counted on the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Between
     - Nets
   * - slot locator and lanes
     - 796
   * - line aligner and slot locator
     - 323
   * - lanes and line assembler
     - 259
   * - fill master and translation
     - 173
   * - fill master and line aligner
     - 153
   * - fetch queue and line tags
     - 95

The decode path (fill pins, fill master, aligner, locator, lanes, assembler, line buffer, line pins) carries
almost all wires between units. The translation unit is the largest, yet its only wide interface is the one to
the fill master, so it can sit farthest from that path.

* **Dictionary stack.** Both lane groups are stacked in the southwest: lanes 0 to 3 at the bottom, lanes 4 to 7
  above. Each group is a low strip of four macros in MX (pins north), a band of 120 um and a high strip in R0
  (pins south), so both strips face their lanes. The high strip of the lower group stands back to back with the
  low strip of the upper one. Lane ``k`` takes column ``k mod 4`` from the west, so lanes 3 and 7, which read the
  widest part of the window, sit at the open east end of the bands. The stack is 60 um from the west edge, and
  the macros of a strip stand 1.8 um apart (see Macro spacing below).
* **Translation stack.** The two 256x64 macros stand at the top of the northwest arm in R0, pins south, with a
  channel of 102 um between them. The translation logic fills the west of the arm and the elbow, and the line
  tags the east of the arm up to the notch. The fetch queue sits at the inner corner by the request pins.
* **Line buffer column.** The four 64x64 banks stand in MX (pins north) 60 um from the east edge, bank 0 at the
  bottom and bank 3 under the notch floor. Bank ``m`` holds line bits ``64m`` to ``64m + 63``, and the line pins
  run from bit 0 eastward, so the bits of the top bank stand right over it and those of the lowest bank at the
  west end, where their wires climb the corridor. Under bank 0 lie 253 um of fill rows, which hold the fill
  master and the aligner next to the fill pins. The height left up to the notch floor is shared evenly, which
  gives channels of 105.7 um and 109.5 um on top (run r09). The top channel holds the output registers under the line pins.

The floorplan rules hold, and the floorplan check tests each of them on the placed DEF:

* No macro lies in the waist (x = 0 to 1,111, y = 730 to 1,430). The dictionary stack ends at y = 727, 218 um
  below the notch floor, and the translation stack's channel starts at y = 1,430.
* Every pin edge faces at least 100 um of rows (bands of 120 um, channels of 105.7 um, the waist).
* Each stack has a corridor of 200 um on one side: east of the dictionary stack (x = 1,016 to 1,216), east of
  the translation stack (x = 848 to 1,048) and west of the line buffer (x = 1,152 to 1,352).
* Macros stand in R0 or MX, flush with the core edge (the lowest dictionary strip, the upper translation macro)
  or at least 40 um from it.
* Every two macros stand at least 1.8 um apart.
* Passages of 60 um open both ends of every band and channel. A band or channel that ends at the die edge has
  only one way out, and the router then takes wires across the macros (see the trials below).

Macro spacing
-------------

The kit's SRAM layouts draw Metal1 0.06 um from their side edges and NWell right up to them, so two macros that
touch break the Metal1 spacing (M1.b). We ran the kit's KLayout deck on small test layouts of two 256x16 macros
side by side, outside the block, with the rule tables for Metal1 and NWell and, at 0 and 1.8 um, the whole deck
without density:

.. list-table::
   :header-rows: 1

   * - Gap (um)
     - Markers between the macros as drawn
     - Markers between their wells alone
   * - 0
     - 101 M1.b
     - none
   * - 0.06, 0.48
     - 145 NW.b
     - not run
   * - 0.62, 1.2
     - none
     - 2 NW.b1
   * - 1.8
     - none
     - none

With the macros as drawn, the deck reads the wells of two neighbours as one net, so 0.62 um (NW.b) is the
smallest clean gap. With the wells alone, as a deck sees them when the macros are black boxes, it reads them as
separate nets and asks for 1.8 um (NW.b1). We use 1.8 um, which is clean both ways. At that gap the whole deck
reports only the macro's own off-grid Metal1 pins, as it does on a lone macro. The 2.18 um between the two
middle strips, which face each other, is clean as well.

The gaps were checked with nothing in them, so ``flow/macros.tcl`` closes them to wires on Metal1 to Metal4,
the layers that the macros block. The wells alone also give 66 NW.b1 markers inside every macro, between its own
well columns, at any gap. These are the NW.b1 markers that the sign-off deck reported inside the middle strips,
and they do not come from the placement.

Regions
-------

Each region must stay at 60% local density or less with decap and spares, counted as cell area times 1.02 over
the free rows plus 5 points of decap. The table gives the placed design at the settings above. The regions share
out the whole L.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Main contents
     - Free rows (mm2)
     - Cells
     - Cell area (mm2)
     - Local density
   * - lanes south
     - 0 to 1,011, 0 to 367
     - lanes 0 to 3, line assembler
     - 0.147
     - 2,800
     - 0.063
     - 48.1%
   * - lanes north
     - 0 to 1,011, 367 to 730
     - lanes 4 to 7, translation
     - 0.144
     - 2,496
     - 0.055
     - 43.1%
   * - elbow
     - 0 to 1,011, 730 to 945
     - translation, fetch queue
     - 0.217
     - 7,213
     - 0.117
     - 58.8%
   * - arm
     - 0 to 1,111, 945 to 1,430
     - translation, line tags
     - 0.539
     - 17,168
     - 0.295
     - 59.8%
   * - translation
     - 0 to 1,111, 1,430 to 1,890
     - translation, line tags
     - 0.325
     - 8,745
     - 0.158
     - 53.7%
   * - street
     - 1,011 to 1,352, 257 to 945
     - fetch queue, lanes 4 to 7, slot locator
     - 0.233
     - 7,510
     - 0.121
     - 57.1%
   * - line buffer
     - 1,352 to 2,200, 257 to 945
     - line assembler, fill master, line aligner
     - 0.382
     - 9,032
     - 0.175
     - 50.7%
   * - fill
     - 1,011 to 2,200, 0 to 257
     - line aligner, fill master, slot locator
     - 0.305
     - 10,347
     - 0.162
     - 58.2%

The table gives the placed design of run r20, which is release 2.2's placement, kept under the ECO of release
2.4 (run r13, release 2.0, had the arm at 59.7%, and run r09, release 1.0, at 59.3%). Placement runs at a target
density of 0.54, which keeps the arm, the densest region, under the limit. At 0.55 the arm reached 60.6% once the
ports had buffers, and on the old outline with the channel mouths closed it reached 61.0% at 0.54 and 60.5% at
0.53.

With one gate for each queue entry, release 2.0's first full layouts put the arm at 60.0% and the translation
unit spread into the west end of the north lane band. The strips above and below that band block Metal1 to
Metal4, so those cells reached the arm only through the 60 um passage along the west edge, which overflowed by
170 to 220 gcell edges (run r12). The queue entries now share a gate in groups of four, and a soft blockage
keeps the placer's cells out of the band's west 116 um, which lane 4's cells do not need.


Pins
----

Pins are placed by query in the order of the neighbouring units, each on a routing track, vertical edges on
Metal3 and horizontal edges on Metal4.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Order and pitch
   * - fetch request
     - notch west edge, from the inner corner up
     - ``fetch_req_valid``, ``fetch_req_ready``, address bits 16 down to 0, 4.2 um
   * - fetch response
     - notch floor, from the inner corner east
     - ``fetch_rsp_valid`` and ``fetch_rsp_error`` at the corner, then line bits 0 to 255 over the top channel
       of the line buffer (x = 1,347 to 2,082), 2.88 um
   * - fill
     - south edge under the line buffer
     - read data, response, last, valid, ready, then the read address channel, 4.32 um
   * - configuration, clock, reset, scan
     - west edge in the waist (y = 760 to 1,374)
     - scan outputs and inputs, ``scan_en``, ``rst_n``, ``clk``, then the configuration link, 7.14 um

The line bits stand over the top channel rather than along the whole notch floor. Spread over the whole floor,
the bits west of the banks pulled their output registers into the corridor, and 256 wires ran back along the
channel to the pins. The pins on both notch edges stand 0.24 um back from the notch, because the router treats
the notch as an obstruction and counted every pin that touched it as a short.

Every signal port but the clock has a buffer of its own between the pin and the logic (537 in all). They are
inserted after the scan chains are stitched, so that the scan inputs get theirs as well.

Power grid
----------

Supply enters at five TopMetal1 pins a rail on the south edge and five on the west edge, under the chip's
TopMetal2 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Connection
   * - Metal1
     - horizontal
     - 0.44
     - 3.78 (every row)
     - cell rails, stacked vias of four cut columns up to TopMetal1 under every TopMetal1 strap, except under
       the strap at the line buffer column's west edge
   * - Metal5
     - horizontal
     - 1.0
     - 22.68
     - centred on a rail of its own net, vias to TopMetal1
   * - Metal5, second straps
     - horizontal
     - 2.2
     - 22.68, one a net
     - in the gap above the first strap's own rail, only in the lane bands and the elbow (to the first straps of
       the street) and within 60 um of each west tap up to x = 400 um, cut back to their outermost TopMetal1
       vias
   * - Metal5 over macros
     - horizontal
     - 2.0
     - 9.0
     - crosses the Metal4 supply pins of each SRAM, vias down to Metal4 and up to TopMetal1
   * - TopMetal1
     - vertical
     - 10.0
     - 100.0 a net, the first 45 um in
     - carries the current from the taps

We estimated the drop with the router's grid analysis on the clock-tree database at the slow corner (``make
power-estimate``). Without the workload's activity, every input and register output toggles in a fifth of the
cycles, which gives 186 mW (172 mA at 1.08 V), 45% of it in the macros. The static drop is then 28.3 mV on VDD
and 32.6 mV on VSS (2.6% and 3.0%). Near the south taps the drop is still about 13 mV, which is the Metal1 rails
between stacked vias 100 um apart. The drop grows towards the top of the arm, farthest from both tap edges.

The specification's limit is 1.6% at the power of the branch-miss window. Drop is linear in current, so this
grid meets it only if that window draws less than about 91 mA. The estimate is not a sign-off figure: the
window's power comes from the workload run, which was not available here, and the SRAM power comes from their
slow-corner models.

The sign-off run takes its activity from the workload's branch-miss window (44.7 mW at the typical corner)
and reads 4.45 mV on VDD and 4.56 mV on VSS, 0.38% against the limit of 1.6% (run r20; 0.64% on release 1.0's
r09, before the clock gates). Both figures rest on the SRAMs' own power models.

At the stream window, the block's peak (136.74 mW), we hold every segment of the grid to the process
specification's current limits at 1.25 times its current (``make grid-em``, run r14). Fed at all 20 taps the
grid passes with a least margin of 1.37 times, on a Metal1 rail at the south edge. Fed at the south taps alone
it passes too, since TopMetal1 carries the current north. Fed at the west taps alone it fails: east-west current
has only the 1 um Metal5 straps and the Metal1 rails, which take about a third of it, so the rails of the lane
bands and of the elbow carry up to 3.9 times their limit on the way to the line buffer column. Two trials did
not close it. Joining the lane macros' Metal5 straps across the gaps between the macros (trial e1) lowered the
west-alone drop from 7.35% to 6.17% and left the rails 3.4 times over, with 6 overflowing gcell edges. Core
straps of 1.5 and 2.0 um (trial e2) stopped the grid generator, which could not repair the channels between the
macros. The rails' share falls only as the Metal5 beside them grows: to bring the worst rail under its limit, the
core straps would need about five times their metal, close to half of the Metal5 tracks in the core, or a thick
layer running east and west, while the specification puts the block's grid on Metal5 and TopMetal1 and leaves
TopMetal2 to the chip's straps. The chip must therefore feed the south taps as well
(``doc/integration.rst``, Supply current).

Release 2.1 adds a second Metal5 strap of each net in each 22.68 um pitch where the rails crowd: the lane bands
and the elbow, west of the street's first straps, and the rows within 60 um of each west tap. Each strap is
2.2 um wide and fills the gap between two rails above the first strap's own rail, which gives 3.2 times release
2.0's east-west Metal5 there. A strap that reaches the Metal5 pads of a rail stack leaves that rail unconnected,
which is what stopped the grid generator on the wider straps of trial e2, so the second straps widen into the
free gap instead. They are taken off the street, the fill rows and the rows beside the south taps, because
there they put 5 gcell edges over at the line buffer column's west edge and cost 0.35 ns between the fill master
and the line aligner (candidate a). Three candidates were built on release 2.0's netlist:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Second straps
     - First global route (gcell edges)
     - Placed WNS (ns)
     - Routed WNS (ns)
     - Contract's set: worst Metal1, VDD / VSS (times its limit)
     - Contract's set: branch-miss drop, VDD / VSS
     - Largest west share that holds
   * - release 2.0
     - none
     - 2
     - +0.130
     - +0.159
     - 4.31 / 4.55
     - 2.66% / 2.28%
     - none
   * - a
     - 2.2 um, bands, elbow, street, fill rows, beside every tap
     - 5
     - +0.217
     - -0.225
     - 3.23 / 3.35
     - 2.06% / 1.82%
     - none
   * - b (release 2.1)
     - 2.2 um, bands and elbow west of the street, beside the west taps
     - 3
     - +0.203
     - +0.131
     - 3.27 / 3.58 (with the clock fix, run r17)
     - 2.09% / 1.92%
     - none
   * - c
     - as b at 1.4 um
     - 11
     - +0.217
     - -0.000
     - 3.34 / 3.50
     - 2.24% / 2.02%
     - none

The contract's figures of a and c come from ``make grid-em`` run on their own routed layouts (release 2.0's
netlist, no clock fix, built again from their commits d890a31 and a60565c with the same placed and routed WNS
as before), with the scripts of run r17's commit; release 2.0's from run r14's layout (check as first committed,
c102376). Every other layer holds over the set on all three candidates (Metal5 at 89%, 92% and 99.6% of its
limit at most for a, b and c), and all three pass with all taps at one potential. On every grid the worst Metal1
segments lie in the southern lane band, 280 to 770 um from the west edge and 140 to 230 um from the south edge,
at corners that put 30% of the rail on the westernmost south tap and 30% on the southernmost west tap.

None of the three met release 2.0's 2 edges, and the count followed the placement more than the grid: candidate
c has less Metal5 than b and more overflow, nine of its edges 270 um east of the nearest second strap. With the
clock tree fix of release 2.1 the first route alone overflowed 2 to 6 edges over four trials, 4 in the one kept.
We keep candidate b, which with the clock fix overflows 5 edges and routes clean: a holds the contract's Metal1
a little better but fails routed timing, and c is worse on every count. None of the three holds the supply
contract (``doc/integration.rst``, Supply current), so it stays open at b's figures.

Release 2.2 states the contract in tap potentials instead: the chip keeps the ten taps of a rail within
5.0 mV of each other (``doc/integration.rst``, Supply current). Both grids were judged on their routed layouts
(release 2.1's on run r17's, release 2.0's on run r14's), and both were built again with release 2.2's clock
tree for the route and timing figures:

.. list-table::
   :header-rows: 1

   * - Grid
     - Spread held, stream window, VDD / VSS (mV)
     - Spread held, branch-miss window, VDD / VSS (mV)
     - Limiting segment
     - Block's drop at 1.25 times, VDD / VSS
     - First global route (edges)
     - Placed WNS (ns)
     - Routed WNS (ns)
   * - release 2.1 (kept)
     - 5.88 / 4.49
     - 10.14 / 9.50
     - Metal1, bottom ``VSS`` rail beside south tap T4 (1,498.9, 11.1)
     - 0.437% / 0.445%
     - 7 (run r18)
     - +0.203
     - +0.188
   * - release 2.0
     - 3.95 / 3.35
     - 10.11 / 8.55
     - Metal1 (302.9, 502.7), west of the southern lane band
     - 0.446% / 0.455%
     - 6
     - +0.130
     - -0.369

Neither grid holds 5.0 mV. We keep release 2.1's, which holds more on every rail and window, overflows one
edge less and meets routed timing. Its one miss is a Metal1 segment of the bottom ``VSS`` rail, where the
current of south tap T4 enters the rail through a stack of four cut columns: 0.372 mA against 0.360 mA at
5.0 mV, of which 0.046 mA is the bound carried for seven single-tap terms whose sign no pair run decides
(without them the segment holds 5.68 mV). Two attempts added rail stacks beside the south taps, where the
check shows the limiting segments, and both were turned down on their routes before any analysis run:

* g1: two more full stacks under each south tap strap, 3.5 um either side of the first, on every rail of its
  net within 30 um of the south edge (252 vias). The copied top vias and via arrays overlapped the strap's own,
  and the first global route overflowed 27 gcell edges, with 468 router violations (cut shorts and spacing at
  the taps) and placed WNS -0.401 ns.
* g2: the stacks' vias up to Metal5 alone, 3.3 um either side, joined to the first stack by a Metal5 bar, on
  rails within 25 um (144 vias). The router closed it clean, but the first global route overflowed 9 edges and
  the routed cell area grew to 1.3075 mm2 (1.2446 mm2 without them, run r18). The overflowing edges lie at the
  line buffer column's west edge (x = 1,340 to 1,390 um, y = 317 to 490 um) and at the east edge, away from the
  taps: the placement moved with the new shapes, as it did for every grid candidate of release 2.1.

Neither was judged by the contract check, because each would need its own 55 single-tap and tap-pair analysis
runs, which the machine could not run beside the sign-off run, and neither could be kept for its route alone.
No third attempt was made. On release 2.2's layout, which release 2.4 keeps, the same grid holds the spread at
both windows. The stream window is the tighter one, with 5.92 mV held on ``VDD`` and 5.08 mV on ``VSS`` (run r20).

The strap at x = 1,344 to 1,354 um stands just west of the line buffer column (x = 1,352). Its stacks on every
rail took all vertical Metal2 and Metal4 tracks across its width at the west mouths of the bank channels, where
the wires of the lower banks climb to the line pins. Between the column's foot and the notch that strap has no
rail stacks, and those rails are fed from the next strap of their net, 100 um on. Every other rail stack keeps
four cut columns, which leaves most tracks under a strap free between the rails. Soft placement blockages keep
the placer's cells out of each channel's west mouth (10 um west to 30 um east of the column) and out of a 10 um
strip along the column's west edge, from the die's foot to the notch, so that the mouths keep their tracks for
the wires that pass them. Release 2.0 ran that strip down through the fill rows under the column, where four of
the first route's six edges lay in run r12.

Clock tree
----------

The clock enters at the ``clk`` pin on the west edge. The tree builder reaches the 10,368 registers through
buffers and the 179 clock gates, and the 22 SRAMs take their clock ahead of the registers that capture their
read data: by 0.3 ns, and by 0.15 ns for the two translation entry macros, whose inputs come from the lookup
logic and need part of that time (Catania-CDU specification, Clocking).

We take the SRAM clock pins off the clock net while the tree builder runs, so that it balances the registers
alone, and hang each macro from the finished tree (``flow/sram_clock_taps.tcl``). A macro's tap is a net of the
ungated tree above its capture registers, and a short chain of cells makes up the rest of the lead:

* a buffer beside the tap net's driver, so that the tree sees one input more where it already has wire, and
  not the wire to the macro;
* delay cells where needed, and a last buffer beside the macro, so that both clock pins see a sharp edge.

The lead is measured as the setup check sees it: the capture registers' early clock with the credit for their
common path, less the macro's late clock, at the slow corner with the 5% derates. The tap starts at the lowest
ungated net above the captures and moves up one net at a time until the shortest chain reaches the target, and
the chain is then chosen from a list of 19 by bisection on the measured lead. Since the tap is the latest net
that is early enough, the chain makes up less than one step of the tree, which keeps the lead's cost to the
read path (about 0.1 of the chain's delay through the derates) and its cost to the macro inputs small. The
clock stage fails on any macro more than 0.1 ns off its target (``make check-sram-leads`` reads a stored
database; it fails on 19 of release 2.1's 22 macros, which lay 0.37 to 0.59 ns off as the setup check sees it).

We considered two other ways. A branch of its own from the root would share no path with the captures below
the root, which loses the common-path credit, about 0.1 ns of each lead at the slow corner. An insertion target
per sink in the tree builder aims at the builder's own late arrivals, so the lead as setup sees it would still
need a measurement and a correction step like this one. The chains keep the target in the setup check's terms
and leave the register tree as the builder made it. Release 2.1's step moved each macro's pins up to the
ancestor net nearest the target: on a 12-level tree the steps were coarse, the macros' pins and wires slowed
every register below the nets they joined, and lane 7's high dictionary took its clock 0.32 ns after its
captures.

The tree builder's skew target is 0.1 ns. At 0.15 ns it built 11 levels, and once routed the registers at the
northwest corner (spare flops, the configuration unit) led those beside the line aligner in the southeast by
0.36 ns, where the clock wires detour round the line buffer column and the first global route is tightest.
With the tighter target the builder spans the die with 13 levels. Other settings were tried on the same
placement and left out:

.. list-table::
   :header-rows: 1

   * - Setting
     - Levels
     - First global route (edges)
     - Routed WNS (ns)
     - Cell area (mm2)
     - Spread, ungated / gated (ns)
     - Seen
   * - skew target 0.15 ns
     - 11
     - 4
     - +0.221
     - 1.2406
     - 0.358 / 0.336
     - the northwest leads the southeast
   * - skew target 0.1 ns (kept)
     - 13
     - 5
     - +0.217
     - 1.2364
     - 0.319 / 0.310
     - 0.08 ns builds the same tree; four leaf buffers over the fanout limit
   * - the same, chains within the fanout limit (run r18)
     - 13
     - 7
     - +0.188
     - 1.2446
     - 0.295 / 0.323
     - electrical check passes
   * - buffer list with ``sg13g2_buf_2``
     - 11
     - 6
     - +0.238
     - 1.2413
     - 0.370 / 0.279
     - the spread grows
   * - longest wire 250 or 400 um
     - 19 to 27
     - not routed
     - not routed
     - 1.206 to 1.258 at the tree
     - not routed
     - latency 2.9 to 3.6 ns, placement estimate after the global route -0.13 to -0.32 ns
   * - longest wire 800 um
     - 11
     - 5
     - +0.147
     - 1.2415
     - not measured
     - worse timing
   * - sink clusters at most 60 um
     - 11
     - 10
     - +0.168
     - 1.2813
     - not measured
     - 3,407 tree buffers
   * - clock wire rules on every level
     - 11
     - 44
     - +0.158
     - 1.2430
     - 0.342 / 0.262
     - overflow

The spreads are the hand-off clock figures at the slow corner (``make handoff-clocks``) of each trial's routed
layout, all on the same placement. The first chains were hung without the fanout rule, and four leaf buffers
drove 9 and 10 loads, which the sign-off's electrical check failed. Each chain now starts on the lowest net with
room, and the clock stage fails on any clock cell over 8 loads. The spreads and the area move by up to 0.04 ns
and 0.01 mm2 between layouts that differ in a handful of cells: a chain with a weaker first buffer, which
brought every lead within 0.042 ns, gave 0.359 ns on the ungated registers.

Release 2.4 ECO
---------------

Release 2.4 makes release 2.3's three RTL mends on release 2.2's routed database, in the metal and via layers
alone. The stage ``flow/eco.tcl`` runs between the routed database and the final stage. It finds the logic to
change by query, wires free spare gates into it and routes the changed nets again. No cell is added, removed,
moved or resized.

.. image:: images/cdu_eco.png
   :width: 640

The picture shows the final layout of run r20 (``make eco-image``). The used spares are white squares, and the
new wires are drawn by layer (Metal1 light blue, Metal2 green, Metal3 yellow, Metal4 orange, Metal5 pink).

The spares stand in groups of one scan flop and 12 gates on a grid of 160 um, with their inputs tied and their
outputs open. For each new gate the stage takes the nearest free spare of its type to the point where it is
needed. Run r20 used ten gates from five groups:

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Mend
     - Spares
     - Place (um)
   * - The flush of ENABLE and FLUSH clears ``u_fill_master.last_valid``
     - three ``sg13g2_buf_2`` repeaters (``spare_gate_76_12``, ``_64_12``, ``_52_12``), then an ``sg13g2_nor2_1``
       (``spare_gate_40_3``) and an ``sg13g2_inv_1`` (``spare_gate_40_6``) that join the flush to the flag's reset
     - (1,085, 883), (1,404, 720), (1,723, 561), then (2,022, 403) and (2,022, 399)
   * - DISABLE is answered only once the fetch port is closed
     - an ``sg13g2_nand2_1`` and an ``sg13g2_inv_1`` (``spare_gate_74_1``, ``_74_5``) that form
       ``disable_answer``
     - (738, 883) and (746, 883)
   * - The memory test never shows running and finished together
     - an ``sg13g2_inv_1`` and an ``sg13g2_and2_1`` (``spare_gate_74_6``, ``_74_8``) that form
       ``test_continues``, and an ``sg13g2_mux2_1`` (``spare_gate_74_11``) for the next value of ``running``
     - (747, 883), (752, 883) and (760, 879)

The flush register sits in the configuration unit at the elbow, 1,764 um by Manhattan distance from the valid
flag's logic in the line buffer region, so the stage puts a repeater every 450 um on the way. The flag loads from
an a21oi, and the flush joins the reset at its B1 input rather than at the flop's D input, so that no new cell
switches with the set term. The stage checks that B1 is the fill master's reset before it rewires it. In the
configuration unit the new answer replaces the old nor2 term at its two loads, and its complement replaces the
fetch port's ready at the and3 of the closing term. In the memory test the nor3 of the test clock enable takes the
reset in place of ``running``, which moves one pin and no cell.

The router would move other nets' wires to make room for the new ones. The stage therefore takes the wires off the
changed nets alone, holds every other routed net (70,415 in run r20) as fixed special wiring of the same shapes,
and routes the changed nets around it. The changed nets take three times the layers' spacing, because the new
wires run for up to 1.8 mm beside held clock wires, and at the least spacing their coupling adds clock power.
``scripts/splice_routes.py`` then copies their new wires into the edited design, and ``flow/final.tcl`` reads it
back and checks the instance count, router DRC, antennas, unrouted nets and decap. The 30 changed nets are those
whose pins changed: the new nets, the nets that gained or lost a pin, and the tie nets that the used spares left.
The release's sign-off configuration lists them as the only nets whose wiring may differ from the routed database.

A spare's pins were never wired, and other nets' wires can lie right over them. The stage takes a spare only if
each of its pins has room for a Via1 whose Metal1 and Metal2 shapes keep their spacing from other nets. Where
the router still reports a violation at a used spare's pin, the spare is named, and the next try passes it over
(at most four tries). In run r20 the first try left one violation at ``spare_gate_74_2``, a nand2, and the second
took ``spare_gate_74_1`` and routed clean. The router's antenna repair is kept to metal.

.. list-table::
   :header-rows: 1

   * - Figure (run r20)
     - Value
   * - Nets routed again
     - 30, with 6,269 um of wire and 731 vias
   * - Spare cells used
     - 10 gates, no flop
   * - Cells added, removed, moved, resized (sign-off goals)
     - 0, 0, 0, 0
   * - Changes outside the 30 nets to ports, pins, outline, placement, clock tree and the wiring of Metal1 to
       Metal5 and Via1 to Via4 (sign-off frozen check)
     - none
   * - Router DRC, antenna violations, unrouted nets
     - 0, 0, 0
   * - Least slack of the paths through the changed nets, setup (slow) / hold (fast)
     - +0.667 / +0.114 ns
   * - Flush path to ``last_valid``, setup (slow) / hold (fast)
     - +2.421 / +0.872 ns
   * - Decap, final layout
     - 6.19% of row area

Trials
------

Each change below was made from a congestion map or a timing report of the trial before it. Overflow is the
global router's total after placement, and WNS the placed setup slack at the slow corner. The first three rows
used layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, which had no derivation. From the fourth
on we use 0.05 on every layer, the value of the kit's reference flow. At that value the detailed router later
closed this floorplan with no violation.

.. list-table::
   :header-rows: 1

   * - Trial
     - Seen
     - Change
     - Overflow
     - WNS (ns)
   * - 1, first L of 2,800 x 2,328 um
     - utilization 35%
     - outline sized from the trial synthesis
     - 3,383
     - -0.009
   * - 2, box 2,130 x 1,916 um, both lane groups southwest, translation at the top of the arm
     - the lane stack ended 17 um under the notch floor, so every wire between the arm and the south half passed
       a gap of 63 um east of the stack
     - waist opened below the notch floor, translation entries and banks in one column under the notch
     - 29,581
     - -0.19
   * - 3, six macros in one column flush east
     - overflow over the macros, where wires from channels closed at the east end crossed the banks, and from
       band ends at the west edge crossed the strips
     - passages of 60 um at both ends of every band and channel
     - 38,345
     - -0.10
   * - 4, passages
     - the translation spread over both bands, the channels and the elbow, and its paths wound round the strips
       (5.4 mm of wire for 0.8 mm of distance)
     - lanes fenced into their bands
     - 1,015
     - -2.28
   * - 5, lanes fenced
     - the lanes fill a fifth of the bands, and the rest of the L rose to 64 to 69%
     - fence dropped, translation entries moved to the arm, four banks with wider channels
     - 10,232
     - -6.11
   * - 6, translation in the arm
     - overflow at the top channel's west end, 1,099 of the crossings there from ``fetch_rsp_data``
     - line bits moved over the top channel
     - 2,901
     - -0.02
   * - 7, line bits over the top channel
     - arm and elbow at 62%
     - arm widened from 1,000 to 1,100 um, bands narrowed from 140 to 120 um
     - 794
     - -0.30
   * - 8, wider arm
     - legalizing moved cells up to 130 um after repair, which broke two paths by 2 ns
     - second repair after legalizing, placement density 0.55
     - 767
     - -2.23
   * - 9, second repair
     - met at placement, but the routed design missed by 1.53 ns on paths from the aligner's select registers,
       because the aligner had spread over two bank channels
     - fill rows under the banks deepened from 110 to 253 um, which narrows the channels from 136 to 102 um
     - 1,278
     - -0.074
   * - 10, deeper fill rows
     - met after routing (+0.022 ns), no router violation; the overflow left runs down the west edge of the
       banks, under a VDD strap of TopMetal1 at x = 1,315 whose via stacks take the vertical tracks there
     - TopMetal1 straps start 45 um in instead of 15, which puts that strap over the banks
     - 387
     - -0.013
   * - 11
     - met after routing (+0.048 ns), no router violation
     -
     - 136
     - +0.043
   * - 12, cut slot registered in each lane (new netlist)
     - overflow in the east passage and at the west mouths of the bank channels. With bank 3 at the bottom, the
       output registers of bits 224 to 255 stood beside it and their wires climbed the east passage, under two
       supply straps, to the pins at the east end of the notch floor
     - port buffers and gaps of 1.8 um in the dictionary strips, made for the electrical and DRC checks
     - 2,022
     - +0.018
   * - 13, port buffers and strip gaps
     - the same two places
     - bank order turned round, bank 0 at the bottom
     - 607
     - -0.055
   * - 14, bank 0 at the bottom
     - the east passage clear, a little left at the mouths of the upper channels. The arm at 60.6%
     - placement density 0.55 to 0.54
     - 66
     - +0.088
   * - 15
     - met after routing (sign-off +0.059 ns), no router violation
     -
     - 162
     - +0.085
   * - r09, this floorplan
     - met after routing (sign-off +0.173 ns), 5 gcell edges over at the first global route
     - rail stacks off the mouth strap, four-column stacks, soft blockages over the mouths, box 2,200.32 x
       1,890.0 um
     - 2
     - -0.168 (+0.017 after the tree)
   * - r13, release 2.0
     - met after routing (sign-off +0.246 ns), 2 gcell edges at or over capacity at the first global route
     - clock gates, queue entries gated in fours, soft blockages over the north band's west end and down the
       column's west edge to the die's foot
     - 1
     - +0.130

.. image:: images/cdu_congestion.png
   :width: 640

The map shows the gcells at or over capacity at the first global route of the route stage of run r13, drawn on
its placement: 2 gcell edges, at the foot of the line buffer column's west edge and at bank 1's east corner. On
release 1.0's r09 there were 5, at the foot and the top of the column's west edge and at the first VSS strap in
the channel above bank 2. In trial 15 (r08) the overflow lay at the west
mouths of the upper bank channels, under the TopMetal1 strap at x = 1,344 to 1,354, whose via stacks on every
rail took the vertical tracks there, and in trial 11 in the passage west of the upper high strip. Each spot was
where cells in a band or channel reach cells outside it.

Open items
----------

* The global router keeps 7 gcell edges at or over capacity at the first global route of the route stage in
  release 2.2, whose routed database release 2.4 keeps (runs r18 and r20; 5 in release 2.1, 2 in release 2.0's
  r13, 5 in release 1.0's r09, 204 on r08). In run r20 six of them stand in one column of gcells 38 to 45 um
  east of the line buffer column's west edge, between y = 317 and 432 um, and one near the east edge at
  (2,135, 421). The count moves with the clock tree on the same placement (2 to 44 over the clock trials). The
  detailed router closes with no violation, but the target of zero is not met.
* Spare cells are placed after scan stitching (``flow/spares.tcl``): a group of one scan flop and 12 gates
  every 160 um, with extra flops where the grid falls short, 2.36% of instances in all. With their tie cells
  they take 2.28% of the cell area, a little over the 2% that the region budget allows, and every region still
  stays at 60% or less (run r06).
* The SRAM clock chains stand where the tree builder left room: each chain's first buffer beside its tap's
  driver, which gathers two chain buffers and a tree buffer near (1,800, 752). The block's worst static drop
  lies there on both rails (run r20). The chains and the 13-level tree cost about 1.1 mW in the branch-miss
  window against release 2.0.
* The block's drop with the ten taps of a rail at one potential is 0.463% on ``VDD`` and 0.475% on ``VSS`` at
  1.25 times the branch-miss power, over its share of 0.45% (run r20).
