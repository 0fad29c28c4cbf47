r07: SRAM clock taps within the fanout limit, supply taps on grid
=================================================================

Two flow changes after r06, each with its cause:

* r06 had six clock buffers over the Liberty fanout limit of 8 (worst 15). The
  SRAM clock-tap step moves each macro's two clock pins onto a higher tree net,
  and took nets that already drove 8 loads. A tap now skips every net that it
  would push past 8.
* r05's deck found 32 TopMetal1 pin edges off the 5 nm grid, all on the west
  supply taps, whose centres were whole nanometres. The centres now snap to
  10 nm.

Rebuilt from placement to the final DEF and judged by the sign-off command's
electrical, slack and clocks checks (not the whole run, and not the decks):

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Clock buffers over fanout 8
     - 6
     - 0
   * - Setup, ``func``, slow corner (sign-off)
     - -0.252 ns, 96 endpoints
     - -0.227 ns, 185 endpoints, TNS -5.95 ns
   * - Setup, the flow's own extraction
     - +0.031 ns
     - +0.059 ns
   * - Hold (flow)
     - +0.100 ns
     - +0.100 ns
   * - Pins over 300 fF
     - 2 (304.5 fF)
     - 2 (312.3 fF)
   * - Ports without a buffer
     - 287
     - 283
   * - Router DRC, antenna, unrouted nets
     - 0, 0, 0
     - 0, 0, 0

The pin grid fix waits for a deck run on the new GDS. The worst setup path is
still the slot locator to the dictionary address pins.
