r05: first whole sign-off run
=============================

The routed database of r04 was streamed to GDS, filled, and judged by the whole
sign-off command in both modes (``func`` and ``shift``) at the three corners.
20 checks passed, among them lock, design, bench, coverage, mutants, size,
placement, grid, antenna, crossings, macros, corners, constraints, clocks,
routing, goals and lvs. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - gatesim
     - every run fails on the final netlist, passes on the synthesized one
   * - equiv, rtl
     - 812 of 9,874 registers and 22 macro inputs differ
   * - structure
     - 8 nets with fighting drivers (``scan_out[0]`` to ``[7]``), ``fill_rresp[0]`` unread
   * - slack
     - -0.198 ns, ``func``, slow corner, 349 endpoints
   * - electrical
     - 4 clock buffers over the fanout limit of 8, 353 ports without a buffer
   * - drc
     - density below the minimum on Metal2 and Metal3 (global) and in the 800 um windows that cross the notch, 32 TopMetal1 pin shapes off the 5 nm grid
   * - power, ir
     - not run, because the workload failed on the final netlist

Diagnosis of the functional failures: the scan stitch moved each ``scan_out``
port onto the last flop's output net, but left the tie-off buffer that
synthesis had put on the port driving a net still named ``scan_out[k]``. The
router's own netlist renames that net, so the flow's equivalence proof passed.
Every netlist written from the DEF, the sign-off command's included, reads the
name as the port and ties eight functional nets (lane 4 and 5 dictionary data,
translation control) to the tie-off.

Fix (r06): each scan output gets its own buffer and net, the leftover tie-off
and buffers are removed, and CI now fails when a DEF net carries a port's name
without the port.
