r13: release 2.0 from a clean checkout
======================================

r13 is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 583aaa1 with an empty
build folder, release 2.0 alone, followed on the same build by ``make power-report``, ``make THREADS=4 handoff``
and ``make THREADS=4 handoff-check``. The hand-off steps ran at commit 483fcaa, whose only changes to anything
that they run are the release 1.0 LEF comparison in ``handoff.mk`` and ``scripts/compare_lef.py``. The layout
equals the last trial of run r12 (g7) byte for byte: both final DEFs have sha256 ``f1b0c3d2bdc8bc88...``.

Sign-off
--------

``make signoff`` took 50 minutes. Every project check passed before the command ran: floorplan (regions at
43.6% to 59.7%), routing, spares (2.32%, every point within 143.9 um of a spare flop), scan shift on all eight
chains of 1,278 flops, fill windows inside the outline, fill timing, the four-state check with 179 gates, the
faulty-macro runs, the lane-count runs and the gate tests (74 cases, 63 caught, 11 listed). The command:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 145 s
   PASS  gatesim      24 of 24 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 213 s
   PASS  power        3 of 3 items passed, 281 s
   PASS  clocks       10 of 10 items passed, 306 s
   PASS  ir           2 of 2 items passed, 475 s
   PASS  rtl          7 of 7 items passed, 546 s
           note: not a full proof: 9 of 34123 compare points rest on 20000 random cycles (u_translation.s2_prefix[1], ...
   PASS  routing      6 of 6 items passed, 587 s
   PASS  lvs          12 of 12 items passed, 754 s
   OPEN  drc          3 of 9 items passed, 2048 s
           fail rule/M3Fil.h: 6 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2
                chip area [%]: 25.00' at (1200.00, 1200.00) in cdu, (1600.00, 800.00) in cdu, (1600.00, 1200.00) in cdu ...
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The open rows are the six density rules on the notch windows, as in every run since r08 (``tool:`` rows in
``signoff/pending``). ``make check-fill-windows`` judged the same windows over their part inside the outline:
the lowest is Metal2 at 31.45% (limit 25%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r13)
     - Release 1.1 (r11)
   * - ``power_mw``, branch-miss window, typical corner (goal at most 52.0)
     - 43.555 mW
     - 88.929 mW
   * - setup, ``func``, slow
     - +0.246 ns (translation entry macro 0 into ``read_data[63]``)
     - +0.173 ns
   * - hold, ``func``, fast
     - +0.071 ns (``scan_in[2]`` into ``hub_line[63]``)
     - +0.068 ns
   * - setup and hold, ``shift``
     - +12.21 ns, +0.071 ns
     - +11.79 ns, +0.068 ns
   * - clock gates: enable at ``GATE``, ``func`` (all 179 gates)
     - +1.033 ns setup (slow), +0.307 ns hold (fast)
     - 16 gates
   * - ``scan_en`` at every gate's ``SCE``, ``shift``
     - +12.21 ns setup (slow), +0.427 ns hold (fast)
     - 
   * - IR drop at the window's power
     - 0.36% (4.29 mV on VDD, 4.37 mV on VSS)
     - 0.64%
   * - clock latency and skew (sign-off, slow corner, with OCV)
     - 2.348 ns, 0.366 ns
     - 1.745 ns, 0.306 ns (hand-off clock report)
   * - coverage, lines and branches
     - 99.59%, 98.74%
     - 100%, 99.74%
   * - mutants, default draw
     - 27 of 30, 15 of 20
     - 29 of 30, 18 of 20
   * - synthesized cells, registers
     - 54,336, 10,224
     - 53,978, 10,163

The flow's own figures on the same build: routed setup +0.159 ns and hold +0.071 ns, 2 gcell edges at or over
capacity at the first global route, no router violation, 1.234 mm2 of cells, 6.12% decap. With the second fill
drawn in and tied to ground, setup +0.102 ns and hold +0.094 ns (``make fill-timing``).

Power by window
---------------

``make power-report`` took about three minutes. Its branch-miss total lies 0.17% above sign-off's (43.628
against 43.555 mW); the report allows 3%.

.. list-table:: Totals by window, typical corner (release 1.1 from run r11)
   :header-rows: 1

   * - Window
     - Release 1.1 (mW)
     - Release 2.0 (mW)
     - Saving
   * - Branch miss
     - 88.969
     - 43.628
     - 45.34 (51%)
   * - Stream
     - 158.575
     - 136.759
     - 21.82 (14%)
   * - Hit loop
     - 112.698
     - 54.393
     - 58.31 (52%)
   * - Quiet
     - 78.733
     - 16.776
     - 61.96 (79%)

.. list-table:: Release 2.0 by kind, mW (run r13)
   :header-rows: 1

   * - Kind
     - Branch miss
     - Stream
     - Hit loop
     - Quiet
   * - clock network, clock gates included
     - 13.035
     - 22.329
     - 10.651
     - 8.990
   * - register internal
     - 16.733
     - 39.589
     - 13.052
     - 7.760
   * - combinational logic and data nets
     - 9.264
     - 26.183
     - 5.870
     - 0.000
   * - macros
     - 4.571
     - 48.633
     - 24.795
     - 0.000
   * - leakage
     - 0.025
     - 0.025
     - 0.025
     - 0.025

The macros' power did not move, since the gates change no macro access. The stream saves least, because the
decode pipeline and the queues load in most of its cycles.

Estimated and measured savings
------------------------------

Run r11 estimated each candidate's saving from the clock-pin power of its banks, their leaf nets and their
share of the leaf drivers. The measured saving is release 1.1's row minus release 2.0's, by unit of the power
report. Several candidates share a unit, so the table groups them by the units that they touch. The queue
entries' estimate is shared out by bits (translation 736, fill master 576, fetch queue 192 of 1,504), and the
macro captures' by bits too (dictionaries and line buffer 40% each, translation entries 20%). The clock buffers
have no unit: their whole saving stands in the clock tree row, while r11 counted the leaf nets and drivers in
each candidate.

.. list-table:: Saving, estimated (r11) / measured (r13), mW
   :header-rows: 1

   * - Candidates, units
     - Branch miss
     - Stream
     - Hit loop
     - Quiet
   * - decode pipeline, aligner byte buffer, dictionary and line captures; lanes, slot locator, line aligner,
       line assembler
     - 23.45 / 16.31
     - 6.33 / 4.63
     - 26.79 / 22.35
     - 30.88 / 24.02
   * - miss queue, recent entries and set valid bits, entry captures; translation
     - 11.02 / 8.82
     - 11.27 / 9.05
     - 11.51 / 11.86
     - 11.97 / 11.53
   * - descriptor queue, fill port and skid registers; fill master
     - 6.35 / 4.65
     - 5.66 / 3.20
     - 7.16 / 6.34
     - 7.16 / 6.16
   * - fetch queue entries; fetch queue
     - 1.52 / 1.51
     - 1.51 / 0.90
     - 1.63 / 1.26
     - 1.63 / 1.88
   * - configuration, dictionary load and memory test registers; config unit, memory BIST
     - 4.67 / 1.34
     - 4.68 / 1.34
     - 4.67 / 1.34
     - 4.67 / 1.34
   * - pseudo-LRU tree and entry states (not drafted); line tags
     - 0 / 1.19
     - 0 / 0.53
     - 0 / 0.83
     - 0 / 1.74
   * - clock tree
     - 0 / 11.57
     - 0 / 2.95
     - 0 / 13.69
     - 0 / 15.29
   * - repair and port buffers
     - 0 / -0.05
     - 0 / -0.79
     - 0 / 0.62
     - 0 / 0.00
   * - total
     - 47.02 / 45.34
     - 29.45 / 21.82
     - 51.76 / 58.29
     - 56.31 / 61.96

Causes of the differences over 1 mW:

* The clock tree row holds 11.6 mW of the branch-miss saving (13.7 and 15.3 mW in the hit loop and quiet
  windows): the leaf buffers and nets behind closed gates. r11 counted that share in each candidate, so every
  unit row measures less than its estimate by about its part of it. This explains the decode group (7.1 mW
  less than estimated in the branch-miss window), the translation (2.2), the fill master (1.7) and the
  configuration and memory test registers (3.3).
* The fill master's estimate included the fill port register, which stays on the free clock (R-1). In the
  stream its descriptor and run registers load in most cycles, so its saving there is smaller again.
* The stream saves 7.6 mW less than estimated in all: the gates of the decode pipeline and of the queues open
  in 81% to 83% of its cycles, and the gated flops now take data and clock together, whose internal power the
  estimate took as the clock's alone. Its repair buffers spend 0.7 mW more on the new, larger layout.
* The hit loop and quiet windows save 6.5 and 5.7 mW more than estimated, because banks that r11 did not draft
  are gated too (the line tags, the translation's lookup stages, the fill master's run and build registers,
  the memory test's compare registers), and because the clock tree row, whose leaves are nearly all closed in
  those windows, falls by more than the estimate's leaf shares.

Clock tree
----------

``make handoff-clocks`` gives the arrival of the clock at every register and SRAM clock pin from the ``clk``
pin, with the per-corner SPEF, no OCV and a sharp edge. A register is gated when its clock comes from a clock
gate through buffers alone. The ungated registers include the 144 spare flops.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ungated registers (1,018): min / mean / max, spread
     - Gated registers (9,350)
     - SRAM clock pins (22)
     - Release 1.0 registers (10,306) and SRAMs (r09)
   * - slow
     - 2.032 / 2.202 / 2.369, 0.337 ns
     - 2.039 / 2.189 / 2.405, 0.366 ns
     - 1.762 / 1.962 / 2.119, 0.357 ns
     - 1.439 / 1.573 / 1.745, 0.306 ns; 1.018 / 1.300 / 1.471, 0.453 ns
   * - typical
     - 1.314 / 1.436 / 1.550, 0.236 ns
     - 1.328 / 1.432 / 1.610, 0.282 ns
     - 1.166 / 1.276 / 1.381, 0.215 ns
     - 0.942 / 1.029 / 1.153, 0.211 ns; 0.670 / 0.860 / 0.967, 0.297 ns
   * - fast
     - 0.912 / 1.000 / 1.078, 0.166 ns
     - 0.917 / 0.995 / 1.140, 0.223 ns
     - 0.813 / 0.888 / 0.969, 0.156 ns
     - 0.663 / 0.720 / 0.818, 0.155 ns; 0.473 / 0.611 / 0.690, 0.217 ns

The gated and ungated registers take the clock at the same mean to within 13 ps at every corner, so the tree is
balanced through the gates. Each gate stands by its bank: a query of the final database (by hand, not a make
target) put the median gate 15.7 um from the centre of its flops (Manhattan distance) and nine in ten within
65 um. The farthest is the slot locator's stage 2 gate, 307 um from the centre of its 319 flops, which spread
over the hub with the 272-bit window. The insertion delay grew by 0.63 ns at the slow corner (the gates and the levels
behind them), and the spread of all registers by 0.07 ns.

Hand-off
--------

``make handoff`` and ``make handoff-check`` pass on r13's build: the LEF against the final DEF (16 of 16
checks), the timing models against the block's own timing within 7.3 ps (tolerance 10 ps), the SDC of both
modes in all six mode and corner sessions, the scan DEF against the netlist (8 chains, 10,224 flops), the
scan shift on every chain of the hand-off netlist, the memory test on it, and the five faulty-macro runs, each
failing with exactly its expected result bits. ``check-handoff-release-lef`` built release 1.0's LEF from
commit 0bf7ef3 and at first failed on 409 pins:

.. code-block:: text

   FAIL  LEF compare: 409 parts differ, such as pin cfg_in_data[10], pin cfg_in_data[13], pin cfg_in_data[16], ...
   -    ANTENNAMAXAREACAR 7.682624 LAYER Metal3 ;
   +    ANTENNAMAXAREACAR 6.752906 LAYER Metal3 ;

Each pin's shapes, layer, direction and use were equal. The differences were the antenna figures that the
abstract takes from the wiring behind each pin, which is the new layout's own, like the obstructions redrawn in
the pin openings. Commit ceba605 holds the comparison to the shapes, layers, direction and use and reports the
rest. Run again on r13's build with that script, it passes: "541 pins, shapes, layers, direction, use and header
equal", with antenna figures differing on 409 pins and the obstructions differing, both reported.

Not checked, and weaknesses
---------------------------

* Mutant draw 3 misses the all-modules bar by one (25 of 30), so ``make mutant-draws`` fails on it
  (Catania-CDU verification, Mutants).
* The estimated-against-measured table shares the queue and capture estimates out by bits and cannot split the
  clock tree's saving by unit.
* The power figures rest on the workload's windows, which the bench fixes, and on a run without cell delays.
* The SRAMs are black boxes to DRC and LVS, as in every release.
