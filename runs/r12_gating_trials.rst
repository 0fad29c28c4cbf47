r12: first layouts of release 2.0
=================================

r12 is the set of trial layouts of release 2.0, from the first synthesis of the gated RTL to the flow that
run r13 builds. Every trial ran the flow at eight threads (four for the side-by-side trials) in a build folder
of its own. Figures are the flow's own, at the slow corner with 5% OCV and 200 ps uncertainty, unless a row
names the sign-off command. "Overflow" is the count of gcell edges at or over capacity at the first global
route of the routed stage.

Baseline and first gated layout
-------------------------------

The baseline is release 1.1's RTL, folded into main, laid out by the same flow (commit 6b2a295). The first
gated layout (g1) is the RTL with 227 gates, laid out with the flow unchanged.

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock tree WNS (ns)
     - Routed WNS / TNS (ns)
     - Hold (ns)
     - Overflow
     - Cell area (mm2)
     - Branch-miss power
   * - baseline
     - -0.077
     - +0.039 / 0
     - +0.067
     - 10
     - 1.215
     - 88.364 mW (sign-off power check)
   * - g1
     - -0.305
     - -0.462 / -33.16
     - +0.055
     - 19
     - 1.245
     - 43.954 mW (sign-off power check)

The gates halve the power, as planned, but the routed paths lost 0.5 to 0.8 ns each. Worst paths of g1 against
the baseline, by endpoint bank:

.. code-block:: text

   g1      baseline  endpoint
   -0.46   +0.24     u_fetch_queue.head_entry
   -0.44   +0.47     u_line_assembler.g_bank[1].u_line_ram.u_ram/inputs
   -0.42   +0.25     u_line_aligner.window_data
   -0.39   +0.22     u_translation.g_entry[1].u_entry_ram.u_ram/inputs
   -0.21   +0.51     g_lane[6].u_lane.decoded_slot

The clock tree itself was balanced: the registers took the clock at 1.81 to 2.07 ns (gated) and 1.80 to 2.08 ns
(ungated) in the routed g1, against 1.66 to 2.07 ns in the baseline, about 0.16 ns later on the mean. The data
paths were not. On ``u_fetch_queue.head_entry`` the data arrival moved from 6.97 to 7.89 ns with the same
logic, and a ``nand4_1`` drove 33 fF of wire at 0.69 ns. The repair after the clock tree had stopped early:

.. code-block:: text

   [INFO RSZ-9933] Room was not short (839504 um^2 free, 69.8 % of the cells): further steps gained less than
   they cost (rows marked x). At this slack 1 % of the period is worth 2.9 % of area.
   [INFO RSZ-9962] The miss is over 4 % of the period, so it was not closed at higher prices or in the clock tree.

Clock tree and repair trials
----------------------------

Trials t1 to t6 started from g1's placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock tree WNS (ns)
     - Routed WNS / TNS (ns)
     - Overflow
     - Cell area (mm2)
   * - t1
     - skew limit 0.3 ns with 0.25 ns of useful skew
     - -0.256
     - -0.617 / -94.55
     - 16
     - 1.241
   * - t2
     - 0.25 ns of useful skew within the 0.15 ns limit (no change from g1)
     - -0.305
     - -0.462 / -33.16
     - 19
     - 1.245
   * - t3
     - no skew limit
     - -0.325
     - -0.327 / -101.3
     - 15
     - 1.242
   * - t4
     - repairs after the tree price 1% of period at 20% of area, and close the ends within reach
     - -0.112
     - -0.131 / -0.31
     - 18
     - 1.267
   * - t5
     - t4 with the repairs' higher effort
     - -0.133
     - -0.018 / -0.07
     - 17
     - 1.306
   * - t6
     - t4 without a skew limit
     - -0.061
     - -0.425 / -121.4
     - 20
     - 1.260

Skew spent on purpose did not help: the tree moved the failures elsewhere and the routed design lost more.
The repair pricing did, so t5's setting went into the flow as a hook of the clock and routed stages.

Placement and floorplan trials
------------------------------

With the repair setting, two full runs overflowed where the earlier trials had not:

* g2 (hook, channel-mouth blockage widened from 30 to 60 um east) overflowed 190 edges, most of them in the
  passage between the west edge and the north lanes' high strip. The wider mouth blockage only moved the
  channel's overflow west, so it was taken back.
* g3 (hook, queue entries gated in groups of four) routed at +0.104 ns setup and +0.074 ns hold in the flow,
  and at +0.136 ns setup and +0.079 ns hold by the sign-off command's slack check, with 45.135 mW, but
  overflowed 220 edges in the same passage.

In both, the translation unit had spread from the arm into the west end of the north lane band. The strips
above and below the band block Metal1 to Metal4, so those cells reach the arm only through the 60 um passage
along the west edge. The arm stood at 60.0% of its rows in g2, at its budget, so the queue entries went into
groups of four (R-4). Placement-only trials on g3's netlist then compared fixes at the first global route of
placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow at placement
     - Arm density
   * - g3
     - none
     - 176
     - 58.9%
   * - p1
     - soft blockage over the north band's west end, 116 um
     - 0
     - 59.5%
   * - p2
     - the same, 236 um
     - 1
     - 59.9%
   * - p3
     - placement density 0.57 in place of 0.54
     - 4
     - 60.4% (over budget)

p1 went into the floorplan (g4): routed +0.218 ns setup, +0.053 ns hold, one edge of overflow.

Later RTL changes and the last fixes
------------------------------------

The mutant check could not try any survivor on the gated RTL, because arrays written under several gated
clocks were read as memories that its prover cannot model. The miss queue, the fetch queue's entries and the
translation's recent slots were then held in packed registers of their group, which changed the netlist:

* g6 routed at +0.081 ns setup and +0.087 ns hold, with 6 edges at or over capacity (four at the foot of the
  line buffer column's west edge, in the fill rows under it, and two at bank 1's east corner), and failed the
  final stage on decap: the routed repair, now pricing period higher, took 0.94 points of row area of decap
  out, which left 4.73% against 5%.
* g7 runs the column's west-edge blockage down to the die's foot and inserts decap with a margin of 1.2 points
  in place of 0.5. It routed at +0.159 ns setup and +0.071 ns hold, with 2 edges, 1.234 mm2 of cells and 6.12%
  decap. This is the flow of run r13.

Not checked here
----------------

The trials were judged by the flow's own timing and the first global route. Only g1 (power), the baseline
(power and IR drop), g3 and g7 (slack, electrical, clocks, power) went through parts of the sign-off command.
No trial was filled, streamed or checked by DRC or LVS.
