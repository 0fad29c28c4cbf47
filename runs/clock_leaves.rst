Clock tree without unloaded cells (trials c0 to c3)
===================================================

Release 2.0's layout keeps 17 clock buffers that drive nothing. We looked for their cause in the clock-stage
database, removed it, and made the clock stage and the spare check fail on any cell without loads. Every trial
below ran ``make THREADS=4 final`` on a copy of release 2.0's build (run r14), which redid only the stages whose
inputs changed.

Cause
-----

The tree builder adds no loads for balance (``Dummy loads inserted 0`` in the clock stage's log). We ran the
clock stage's commands on release 2.0's placement and listed every instance whose outputs reach no input pin
or port. Right after ``clock_tree_synthesis`` the tree has none. Eighteen of its leaf buffers clock SRAM pins
alone (``A_CLK``, ``A_BIST_CLK``). Once the SRAM clock step has moved 21 macros up the tree, 17 of those leaves
are left without loads:

.. code-block:: text

   clkbuf_leaf_57_clk   clkbuf_leaf_59_clk   clkbuf_leaf_103_clk  clkbuf_leaf_104_clk  clkbuf_leaf_105_clk
   clkbuf_leaf_122_clk  clkbuf_leaf_123_clk  clkbuf_leaf_167_clk  clkbuf_leaf_171_clk  clkbuf_leaf_175_clk
   clkbuf_leaf_179_clk  clkbuf_leaf_206_clk  clkbuf_leaf_218_clk  clkbuf_leaf_219_clk  clkbuf_leaf_226_clk
   clkbuf_leaf_227_clk  clkbuf_leaf_232_clk

All are ``sg13g2_buf_4`` except ``clkbuf_leaf_167_clk`` (``sg13g2_buf_8``). The eighteenth leaf
(``clkbuf_leaf_178_clk``) kept lane 3's low dictionary, for which no net above was both nearer its target and
free enough for its two pins. The repair after the taps kept all 17, and so did routing.

The new check of the final layout also found a tie cell without loads, ``u_slot_locator._01025_``
(``sg13g2_tielo``). Synthesis leaves 1,347 buffers without loads in the slot locator, 900 of them behind that
tie cell. Global placement removes the buffers and keeps the tie cell.

Fix
---

- The SRAM clock step removes the buffer that drove a macro's old net when nothing else hangs on that net, and
  goes on up the tree while the net above is empty too. Each macro's tap is chosen after the earlier macros'
  leaves are gone, so the fanout that they held is free.
- The clock stage fails when a buffer, inverter or clock gate of the clock network drives no pin or port. It
  checks after the SRAM clock step and again before it writes its database. ``make check-clock-tree`` runs the
  same check on a stored database.
- Placement removes tie cells that drive nothing, as its last step.
- ``make check-spares`` also runs ``scripts/check_unloaded.py``, which fails on any instance of the final DEF
  with outputs that reach no input pin or port, the spare cells apart.

On the current placement the step removed 20 buffers: the 17 leaves, ``clkbuf_leaf_178_clk``, and
``clkbuf_11_12__f_clk`` and ``clkbuf_10_11_0_clk`` above ``clkbuf_leaf_206_clk``, which served only the BIST
clock of translation entry 0. With the fanout freed, lane 3's high dictionary taps on ``clknet_11_6__f_clk``
(0.060 ns off its target, against 0.126 ns) and its low dictionary on ``clknet_leaf_54_clk`` (0.147 ns, against
0.252 ns), so 22 macros now move.

Both checks fail on release 2.0's build
---------------------------------------

``make check-clock-tree CLOCK_DB=<release 2.0 build>/flow/4_cts.odb`` (the same on its ``6_final.odb``):

.. code-block:: text

   clock tree check: clkbuf_leaf_57_clk (sg13g2_buf_4) drives nothing
   ...
   clock tree check: clkbuf_leaf_232_clk (sg13g2_buf_4) drives nothing
   Error: check_clock_tree.tcl, 9 clock tree check: 17 of 2374 clock cells drive nothing

``python3 scripts/check_unloaded.py --def <release 2.0 build>/flow/6_final.def`` exits 1:

.. code-block:: text

   FAIL  clkbuf_leaf_103_clk (sg13g2_buf_4) drives only clknet_leaf_103_clk
   ...
   FAIL  clkbuf_leaf_59_clk (sg13g2_buf_4) drives only clknet_leaf_59_clk
   FAIL  u_slot_locator._01025_ (sg13g2_tielo) drives only u_slot_locator._00512_
   FAIL  unloaded instances: 18 of 69088 instances with outputs drive nothing, spare cells (2322) and cells
         without outputs left out

``make unloaded-bad-inputs`` (in CI) passes 11 cases: each check fails on its bad inputs and on an input that
it cannot read, and passes on a good one.

Results
-------

Trial c1 is the fix. On its build both checks pass (``each of the 2354 clock cells drives a load``; 0 of 75,149
instances without loads), and so do ``make check-floorplan``, ``early``, ``check-route`` (overflow listed),
``scan-sim`` and ``equivalence-final``.

.. list-table:: Release 2.0 (r14) and the fix (c1), flow figures at the slow corner
   :header-rows: 1

   * - Figure
     - Release 2.0
     - c1
   * - clock stage setup WNS / TNS, hold WNS (ns)
     - +0.084 / 0 / +0.100
     - +0.099 / 0 / +0.100
   * - clock stage setup after global route (ns)
     - +0.098
     - +0.053
   * - routed setup WNS / TNS, hold WNS (ns)
     - +0.159 / 0 / +0.071
     - +0.216 / 0 / +0.077
   * - gcell edges at or over capacity, first global route
     - 2
     - 4
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - clock cells (tree buffers and clock gates)
     - 2,374 (2,195 and 179)
     - 2,354 (2,175 and 179)
   * - final instances without fill, decap and diodes
     - 71,410
     - 77,471
   * - routed cell area, fill and decap left out (mm2)
     - 1.234
     - 1.313
   * - decap in the final layout, spare share
     - 6.12%, 2.32%
     - 5.09%, 2.14%

Three of the edges over capacity lie where release 2.0's did, at the foot of the line buffer column's west edge
and at bank 1's east corner near (2,135, 420), and one lies near (1,393, 335).

.. list-table:: Clock insertion delay from ``clk`` (``make handoff-clocks``), min / mean / max and spread, ns
   :header-rows: 1

   * - Corner
     - Group
     - Release 2.0
     - c1
   * - slow
     - ungated registers (1,018)
     - 2.032 / 2.202 / 2.369, 0.337
     - 2.055 / 2.203 / 2.342, 0.288
   * - slow
     - gated registers (9,350)
     - 2.039 / 2.189 / 2.405, 0.366
     - 2.080 / 2.201 / 2.381, 0.301
   * - slow
     - SRAM clock pins (22)
     - 1.762 / 1.962 / 2.119, 0.357
     - 1.802 / 1.969 / 2.128, 0.325
   * - typical
     - ungated registers
     - 1.314 / 1.436 / 1.550, 0.236
     - 1.339 / 1.443 / 1.537, 0.199
   * - typical
     - gated registers
     - 1.328 / 1.432 / 1.610, 0.282
     - 1.353 / 1.447 / 1.593, 0.240
   * - typical
     - SRAM clock pins
     - 1.166 / 1.276 / 1.381, 0.215
     - 1.201 / 1.291 / 1.391, 0.190
   * - fast
     - ungated registers
     - 0.912 / 1.000 / 1.078, 0.166
     - 0.934 / 1.006 / 1.092, 0.158
   * - fast
     - gated registers
     - 0.917 / 0.995 / 1.140, 0.223
     - 0.943 / 1.009 / 1.127, 0.184
   * - fast
     - SRAM clock pins
     - 0.813 / 0.888 / 0.969, 0.156
     - 0.843 / 0.905 / 0.973, 0.131

The means move by 1 to 17 ps and every spread shrinks. Measured on the final layout at the slow corner, each
SRAM's lead over the first register that captures its read data stays within 0.055 ns of release 2.0's, except
lane 3's: its high dictionary goes from 0.481 to 0.294 ns and its low dictionary from 0.076 to 0.422 ns, against
the 0.3 ns that the step aims at.

``make power-report POWER_STEPS='simulation analysis'`` ran on both final layouts with the hand-off's typical
extraction in place of sign-off's, which for release 2.0 gives sign-off's own 43.628 mW. The clock network
takes less, and the cells that the repair added take more:

.. list-table:: Power by window, typical corner, mW
   :header-rows: 1

   * - Window
     - Release 2.0, total (clock network)
     - c1, total (clock network)
   * - Branch miss
     - 43.628 (13.044)
     - 44.519 (12.901)
   * - Stream
     - 136.755 (22.338)
     - 138.742 (22.184)
   * - Hit loop
     - 54.393
     - 54.887
   * - Quiet
     - 16.776
     - 16.640

The branch-miss window stays under release 2.0's goal of 52.0 mW.

How far the routed figures move
-------------------------------

The routed repair answers small changes with large ones. We ran three controls on the same build:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from release 2.0
     - Routed setup, hold (ns)
     - Edges over capacity
     - Cell area (mm2)
     - Decap
   * - c0
     - none, four threads instead of eight
     - +0.159, +0.071
     - 2
     - 1.234
     - 6.12%
   * - c3
     - the tie cell alone removed, release 2.0's clock scripts
     - +0.224, +0.063
     - 6
     - 1.304
     - 5.41%
   * - c2
     - the fix, with the buffers removed after all taps are chosen (release 2.0's taps)
     - +0.140, +0.059
     - 2
     - 1.301
     - 5.36%
   * - c1
     - the fix
     - +0.216, +0.077
     - 4
     - 1.313
     - 5.09%

c0 rebuilt release 2.0's clock-stage and routed databases and final DEF byte for byte, so the flow is
repeatable, at four threads as at eight. Every other trial lands at about 1.30 mm2 of cells. In c1 the fifth
round of the routed repair resized 3,100 cells (2,694 up) to take setup from -0.144 to +0.151 ns, and decap fell
from 10,264 cells before routing to 8,304 in the final layout. Release 2.0's routed figures are a favourable draw of this spread, not a level that the clock fix
gave up. We kept c1 rather than c2, because c2 chooses its taps against buffers that are about to go.

Failed or not checked
---------------------

- The first global route of c1 has 4 edges at or over capacity against release 2.0's 2 (listed as
  ``global_route_overflow``). The controls range from 2 to 6.
- Decap falls to 5.09% of row area (at least 5% is asked) and the spare share to 2.14% (at least 2%), because
  the repair added cells. Both still pass.
- The sign-off command was not run on c1, so its slack, electrical, IR-drop, DRC and LVS figures are not known
  for this layout. The timing figures above are the flow's own, and the power rests on the hand-off's
  extraction.
- ``scripts/ci.sh`` was not run as a whole. Its new step (``make unloaded-bad-inputs``) and every step of
  ``make ci-flow`` were run on c1 one by one.
