Prefix sum trial: the nine s2_prefix registers of the rtl check
===============================================================

The translation unit adds the lengths of the fifteen lines before the missed one in a balanced tree
(``pair_sum``, ``quad_sum``, ``octet_sum``) and registers the result in ``s2_prefix``. In r08 the sign-off
command's ``rtl`` check proved 10,153 of 10,162 registers. ``s2_prefix[1]`` to ``[9]`` stayed undecided and
rest on 64 random runs of 20,000 cycles, which the check passes with a note. We looked for the cause and tried
to close them without touching the frozen RTL. The attempt did not close them, so only this record is kept.

Cause
-----

Neither side of the proof keeps the tree as written.

* Synthesis builds sums that feed each other as one multi-operand sum with one carry network (synthesis
  manual, section Arithmetic). Its stage files show the fifteen lengths as the 90 operand bits of one operation
  whose result loads ``s2_prefix``. The netlist has no net for any pair, quad or octet sum.
* The check reads the RTL through Yosys, whose ``alumacc`` pass folds the whole tree into one ``$macc_v2``
  cell. A copy of the tree read with the same passes kept a single ``$macc_v2`` and no intermediate sum.
  Techmap then maps it with ``maccmap`` into full adders and one final adder, in an order of Yosys's own.

The proof therefore compares two different fifteen-operand compressor trees with no internal node in common.
Fraiging the check's miter only took it from 1,630 to 1,616 AND nodes, and SAT on each of the nine outputs
misses the limit of 3,000 conflicts. We reran SAT on the check's own AIGER file with higher limits:

.. list-table::
   :header-rows: 1

   * - Conflict limit
     - Proved
     - Undecided
     - Time
   * - 3,000 (the check's)
     - 0
     - 9
     - 0.3 s
   * - 30,000
     - bit 1 (29,110 conflicts)
     - 8
     - 5.3 s
   * - 300,000
     - bit 1
     - 8
     - 104 s

The project's own equivalence proof of the final netlist (``make equivalence-final``) follows synthesis stage
by stage and proves these registers.

Trial
-----

The array sums have no net names before synthesis, so a hold on their nets cannot be written. We held the
whole translation instance as written instead (``set_dont_touch`` on ``u_translation`` in the synthesis
script). The netlist then kept 99 pair, quad and octet sum nets. The synthesis option that leaves out
rewrites that are hard to prove was also tried, but it still built one fifteen-operand sum, so no layout was
made from it.

``make THREADS=4 final`` built the held netlist to the final DEF, and ``signoff run --only rtl`` judged it with
a copy of ``signoff/cdu.toml``:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 163 s
           note: not a full proof: 8 of 33937 compare points rest on 20000 random cycles
           (u_translation.s2_prefix[2], u_translation.s2_prefix[3], u_translation.s2_prefix[4] and 5 more)

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - Translation unit held
   * - Undecided registers in the ``rtl`` check
     - 9 (``s2_prefix[1]`` to ``[9]``)
     - 8 (``s2_prefix[2]`` to ``[9]``)
   * - Synthesized cells
     - 54,191
     - 53,854
   * - Cells of the translation unit
     - 16,433
     - 16,415
   * - Setup after placement (flow)
     - +0.049 ns
     - -0.025 ns
   * - Setup after the clock tree (flow)
     - +0.008 ns
     - -0.251 ns, TNS -44.12 ns
   * - Setup after routing (flow)
     - +0.153 ns
     - -0.255 ns, TNS -14.62 ns
   * - Hold after routing (flow)
     - +0.102 ns
     - +0.101 ns
   * - Router DRC, antenna, unrouted nets
     - 0, 0, 0
     - 0, 0, 0

The held netlist gives the proof sums that the RTL side does not have, so only bit 1 moved. It also cost
0.41 ns of routed setup. After the clock tree the second worst path (-0.21 ns) ran from
``u_fill_master.build_first`` through the held logic to ``u_translation.miss_count``. After routing the worst
paths were ``u_fill_master.skid_valid`` to ``u_line_aligner.window_data`` (-0.25 ns) and
``u_fetch_queue.request_addr`` to ``u_fetch_queue.head_entry`` (-0.18 ns). The same two groups were the
closest paths of r08, at +0.06 ns and +0.04 ns. The other units were also built anew by synthesis (the line
aligner went from 6,200 to 5,998 cells).

Small experiments
-----------------

To separate the two sides we synthesized the tree alone (fifteen 6-bit inputs, one 10-bit output, 6.25 ns)
both ways and ran the check's ABC command on a miter against the RTL read by Yosys, once plainly and once with
``alumacc``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL without ``alumacc``
     - RTL with ``alumacc``
   * - One fifteen-operand sum
     - 9 bits undecided, 27 of 1,349 nodes merged
     - 8 bits undecided
   * - Tree held as written
     - all 10 bits proved by fraiging
     - 8 bits undecided
   * - Sums kept by ``keep`` on the three arrays, in a copy of the RTL read by both sides
     -
     - 8 bits undecided, the reader still builds one ``$macc_v2``

The held tree is proved at once where the RTL keeps its sums, and never where the reader folds them. Even a
``keep`` attribute in the RTL does not stop the fold.

Outcome
-------

No synthesis setting can close these nine registers, because the RTL as the check reads it has no intermediate
sum to match, and the only hold that reaches the tree costs 0.41 ns of setup. The synthesis script is
unchanged. The registers stay on random runs, which the check accepts.

Not done: the held layout was not run through the project's equivalence proof or any other sign-off check. The
small experiments ran in the build folder and are not kept in the repository.
