r15: release 2.1, first run
===========================

r15 is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit d540638 with an empty
build folder. Its final DEF equals, byte for byte, the trial build of the same layout (sha256 ``960ba604ebae...``):
the clock tree without unloaded cells and grid candidate b.

The sign-off run ended ``SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc``. The six density rows were
run again and fail on the same notch windows (``tool:``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r14)
     - Release 2.1 (r15)
   * - setup / hold (ns)
     - +0.246 / +0.071
     - +0.118 / +0.072
   * - ``shift`` setup (ns)
     - +12.21
     - +11.93
   * - power, branch-miss window (mW)
     - 43.555
     - 44.630
   * - clock power, branch-miss window (mW, sign-off)
     - 13.04
     - 13.02
   * - IR drop
     - 0.36%
     - 0.356% (4.27 mV)
   * - cell area (mm2)
     - 1.234
     - 1.302
   * - first global route overflow (gcell edges)
     - 2
     - 5 (listed)
   * - router DRC, antennas
     - 0, 0
     - 0, 0
   * - unloaded instances in the final layout
     - 18 (17 clock buffers, one tie cell)
     - 0
   * - spares
     - 2.32%
     - 2.15%

What failed or went unchecked:

- The grid analysis runs beside the sign-off run stopped at the last one: the branch-miss west feeding was an
  explicit make rule whose empty stem named the runs folder itself, which the command refused to empty (fixed
  in 41a35c1). A later rerun of that feeding on the same build was stopped midway, so ``make grid-em`` on r15's
  build read ``GRID EM PASS`` (all taps) and ``GRID CONTRACT FAIL`` on the missing current file of that feeding.
  The contract's figures of release 2.1 therefore come from the trial build of the same layout at commit
  0af1e7d: ``GRID CONTRACT OPEN``, every independent run reproduced within tolerance, Metal1 up to 3.27 (VDD) and
  3.58 (VSS) times its limit over the set, no west share that holds with the 30% ceiling, and a branch-miss drop
  over the set of 2.09% and 1.92% against 1.6%. All taps: ``GRID EM PASS``.
- ``make handoff`` built every view but the tap model, whose rule named ``/model.json`` (fixed in dfce759).
  ``make handoff-check`` passed, and ``make power-report`` ran.
- The documents (README, integration notes) still give release 2.0's figures.

Run r17 (``runs/r17_release_2_1.rst``) repeated the whole run from a clean checkout of commit f08641b, with the two
make rules fixed; r16 before it was stopped (see that record).
