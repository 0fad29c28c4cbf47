r11: where the power goes, from the RTL activity of the measured windows
========================================================================

Release 1.1 spends 88.93 mW at the typical corner over the branch-miss window (sign-off, r10 build). Of that,
23.96 mW is clock network, 52.45 mW sequential, 7.92 mW combinational and 4.60 mW macros. Most of it is the
clock, at the clock pins of 10,306 scan flops and in the leaf nets that drive them, while only 2,368 flops sit
behind clock gates. We ran the workload on the RTL with a value-change dump of the unit, and measured which
register banks, macros and buses do work in each window, to find what release 2.0 can gate and at what cost.
Every figure below is an estimate from the r10 build and the RTL run described here. No design change was made.

What was run
------------

* ``make rtl-activity`` on release 1.1's patched sources, with the final netlist of r10's ECO stage, the
  sign-off's per-instance power table of ``signoff/cdu_eco.toml`` (typical corner, branch-miss activity) and
  the sign-off's endpoint table of the ``func`` mode at the slow corner, where ``<r10>`` is r10's build
  folder::

    make rtl-activity ACTIVITY_NETLIST=<r10>/eco/flow/6_final.v \
        ACTIVITY_POWER=<r10>/signoff/cdu_eco/power/instances.tsv \
        ACTIVITY_SLACK=<r10>/signoff/cdu_eco/timing/func/slow_1p08V_125C/sta.tsv \
        ACTIVITY_WINDOWS="branch_miss stream=14234.375:22946.875"

* ``make activity-gates THREADS=4 ACTIVITY_HANDOFF=<r10>/eco/handoff`` for the clock lead of the existing gates.

The tables are in ``build/activity/1.1/<window>/`` (``banks.tsv``, ``groups.tsv``, ``candidates.tsv``,
``macros.tsv``, ``buses.tsv``, ``summary.txt``) and ``build/activity/1.1/gates.tsv``.

Windows
-------

The branch-miss window is taken from the run's FIGURE lines, 23,018.8 to 28,037.5 ns, 803 cycles. At this commit
the bench prints no other window, so the stream phase was given by time. Its run log reports the throughput
window as 1,249 beats in 1,249 cycles of fill. The dump holds one run of back-to-back fill beats that contains
it, 1,394 cycles from 14,234.375 ns, which is the whole sequential stream of the run. We took those 1,394 cycles
as the stream window. Other windows that the bench prints later are named in ``ACTIVITY_WINDOWS``.

Only the branch-miss window has a power table. The stream figures reuse it, which holds for the clock-pin
power that gating removes, because the clock toggles in every cycle whatever the data does. Macro power and
data switching in the stream window are not measured here.

Method
------

* **Banks.** A bank is one RTL register variable, flattened, without bit index (``u_translation.miss_data``,
  ``g_lane[3].u_lane.decoded_slot``). The flops of the final netlist are grouped by their instance name, and
  every bank matched its dump variables with the same bit count.
* **Clock power** of a bank is the internal power of its flops in the power table, plus for each flop the
  switching power of the leaf net that drives its clock pin divided by the clock pins on that net.
* **Load duty** is the share of cycles in which any bit of the bank changes at the rising edge, sampled just
  before each edge. This is the duty of an ideal enable. The proposed enable's own duty is given beside it.
* **Saving** of a gate in front of a bank is the gateable power times the share of cycles that the gate is
  closed, less the gate. The gateable power is the clock-pin part of the flops' internal power (at most
  6.87 uW a flop, the median of the 144 spare flops, whose value never changes), the leaf-net share and the
  leaf driver's internal power share. A closed gate costs 2.49 uW (median of the 16 existing gates) and an open
  one 2.37 uW more (CLK to GCLK energy in the typical Liberty at 160 MHz). Banks with the same enable share one
  gate. A queue gated per entry on its write pointer has exactly one entry open in each cycle, and a group of
  banks behind one gate is open in the cycles in which any of them changes.
* **Macros.** The enabled share is the share of cycles with the macro's ``A_MEN`` pin high. A read is counted
  in the cycle of its enable and followed down the RTL pipeline as the table under Macros defines.
* **Buses.** The toggle rate is the bit changes per bit per cycle, counted separately over the cycles in which
  the bus's valid is low and those in which it is high.

Where the power goes
--------------------

.. list-table:: Power of release 1.1 at the typical corner, branch-miss window (r10 build)
   :header-rows: 1

   * - Part
     - mW
   * - Whole block (sign-off)
     - 88.93
   * - 10,306 flops, internal power
     - 51.28
   * - 1,638 drivers of the flops' clock nets, internal power
     - 7.67
   * - The same drivers, switching power of the nets to the clock pins
     - 8.55
   * - Register banks, flop internal power and leaf-net share
     - 58.65

A flop whose value never changes spends 6.87 uW, against 4.98 uW on average over all flops, so a flop's power
is almost all clock pin. Gated flops spend almost none. The tag banks of both the line tags and the translation
cache sit behind gates (eight gates each in ``line_tags`` and ``translation``), and nothing else does.

.. list-table:: The ten banks with the most clock power (r10 build)
   :header-rows: 1

   * - Bank
     - Bits
     - Clock mW
     - Load duty, branch miss
     - Load duty, stream
     - Worst D slack (ns)
     - Start of that path
   * - ``u_translation.miss_data``
     - 736
     - 5.58
     - 0.158
     - 0.014
     - 0.329
     - ``u_translation.head_next_group``
   * - ``u_fill_master.desc_data``
     - 576
     - 4.12
     - 0.159
     - 0.822
     - 0.460
     - ``u_translation.request_entry``
   * - ``u_line_aligner.buffer_byte``
     - 264
     - 2.11
     - 0.340
     - 0.999
     - 0.480
     - ``u_fill_master.skid_valid``
   * - ``u_translation.set_valid``
     - 256
     - 2.09
     - 0.000
     - 0.000
     - 0.737
     - ``u_fill_master.kind_read``
   * - ``u_line_aligner.window_data``
     - 272
     - 2.00
     - 0.159
     - 0.832
     - 0.364
     - ``u_fill_master.skid_valid``
   * - ``u_slot_locator.stage2_window``
     - 272
     - 1.99
     - 0.159
     - 0.831
     - 3.842
     - ``u_line_aligner.window_data``
   * - ``u_translation.cache_data``
     - 244
     - 1.86
     - 0.319
     - 0.050
     - 0.692
     - ``u_fill_master.skid_valid``
   * - ``u_line_assembler.fetch_rsp_data``
     - 256
     - 1.83
     - 0.159
     - 0.831
     - 0.458
     - ``u_fetch_queue.head_entry``
   * - ``u_line_assembler.hub_line``
     - 256
     - 1.83
     - 0.159
     - 0.831
     - 1.156
     - ``u_line_assembler.record_valid``
   * - ``u_slot_locator.g_direct.group_high_window``
     - 200
     - 1.47
     - 0.159
     - 0.831
     - 4.230
     - ``u_slot_locator.stage2_window``

The slack is the sign-off's worst setup slack at the bank's D pins, slow corner, ``func`` mode. Several of these
paths start at a control register and carry the bank's enable or data select. The miss queue's push comes from
the lookup of the head's groups, the aligner's accept and beat select from the fill master's skid state, and the
response register's select from the fetch queue's head compare.

The lane registers are small one by one but add up over eight lanes. ``slot_read`` takes 1.97 mW,
``decoded_slot`` 1.83 mW, the four ``*_value_read`` and ``*_value_capture`` banks 0.92 mW each, the
dictionaries' read captures 0.92 mW a half and the dictionary load registers 1.03 mW (``load_data``) and
0.51 mW (``load_address``). Every one of them loads in every cycle, valid or not. The pipeline registers change
in 16% of the branch-miss cycles and the load registers in none.

Macros
------

.. list-table:: Macro enables and used reads (r10 build)
   :header-rows: 1

   * - Kind
     - Enabled, branch miss
     - Reads used, branch miss
     - Enabled, stream
     - Reads used, stream
     - A read is used when
   * - Dictionary 256x16 (16)
     - 0.147
     - 1,888 of 1,888
     - 0.769
     - 17,156 of 17,156
     - two edges later the lane's half select takes the dictionary word, not the raw bits, and one edge after
       that the hub takes the line without a line error
   * - Line 64x64 (4)
     - 0.159 (writes only)
     - no read
     - 0.831 (writes only)
     - no read
     - the response register takes the captured read data two edges after the read
   * - Translation entry 256x64 (2)
     - 0.319
     - 272 of 512
     - 0.050
     - 140 of 140
     - the recent-entry slot that the read fills is used by a lookup that emits a line, as its group or as
       line 15's next group, before the slot is filled again or flushed

Reads are counted per macro. The dictionary read enable is already the slot's valid and the half's coded tag,
so every dictionary read is used. The rule does see unused reads. On the ``errors`` run (``make rtl-activity
ACTIVITY_RUN=+test=errors ACTIVITY_WINDOWS=all=0:100000000 ACTIVITY_DIR=build/activity/errors`` with the same
tables) 16% of the dictionary reads belong to lines answered with an error and are counted unused. The line
buffer is written once for every decoded line and read only on a hit, and neither window has a hit.

The translation reads split as follows in the branch-miss window (per macro pair): 128 reads of the head's own
group, all used, 8 reads of the next group for line 15, all used, and 120 prefetches of the next group while the
head's group is in a recent slot, none used. No branch of the run lands in the group after the one it left. In
the stream window every read is such a prefetch and every one is used, each issued while the head is at line 0
to 7 of its group. Taking the macro power as proportional to enabled cycles, the unused prefetches cost 1.00 mW
in the branch-miss window (0.54 mW of it with the head at lines 0 to 7).

Buses
-----

.. list-table:: Toggles per bit per cycle with the valid low and high (r10 build)
   :header-rows: 1

   * - Bus
     - Bits
     - Valid
     - Branch miss, valid share
     - low
     - high
     - Stream, valid share
     - low
     - high
   * - Response register
     - 256
     - ``fetch_rsp_valid``
     - 0.159
     - 0
     - 0.428
     - 0.831
     - 0
     - 0.434
   * - Line buffer read capture
     - 256
     - ``read_pipe[1]``
     - 0
     - 0
     - n/a
     - 0
     - 0
     - n/a
   * - Hub line
     - 256
     - ``line_done_valid``
     - 0.159
     - 0
     - 0.428
     - 0.831
     - 0
     - 0.434
   * - Fill port read data
     - 128
     - ``fill_rvalid``
     - 0.341
     - 0
     - 0.414
     - 1.000
     - n/a
     - 0.419
   * - Fill master port register
     - 128
     - ``port_valid``
     - 0.341
     - 0
     - 0.414
     - 0.999
     - 0
     - 0.419
   * - Fill master skid register
     - 128
     - ``skid_valid``
     - 0
     - 0.066
     - n/a
     - 0
     - 0
     - n/a
   * - Aligner placed beat
     - 272
     - ``accept``
     - 0.341
     - 0.051
     - 0.167
     - 0.999
     - 0
     - 0.218
   * - Aligner window register
     - 272
     - ``window_valid``
     - 0.159
     - 0
     - 0.333
     - 0.832
     - 0
     - 0.327
   * - Locator stage 2 window
     - 272
     - ``stage2_valid``
     - 0.159
     - 0
     - 0.333
     - 0.831
     - 0
     - 0.327
   * - Lane group windows
     - 336
     - ``group_*_valid``
     - 0.159
     - 0
     - 0.345
     - 0.831
     - 0
     - 0.341
   * - Lane slot registers
     - 272
     - ``slot_read_valid``
     - 0.159
     - 0
     - 0.387
     - 0.831
     - 0
     - 0.389

The wide buses already hold while their valid is low, even where their registers load in every cycle, because
each one loads from a stage that holds. Two exceptions remain. The skid register copies the port register in
every cycle in which no beat is taken and the skid is empty, and the aligner's beat shifter follows its shift
counts between beats. The skid register's output nets take 0.017 mW in the table, so holding buses saves little
in these windows. Note that the bench's flash holds RDATA between beats. The port register loads RDATA whenever
``fill_rready`` is high, so a flash controller that drives other data between beats would carry it into the
port register and the aligner's shifter.

Candidates for release 2.0
--------------------------

.. list-table:: Gating candidates and their estimated saving (r10 build)
   :header-rows: 1

   * - Candidate
     - Gates
     - Clock mW
     - Saving mW, branch miss
     - Saving mW, stream
     - Gate enable
   * - Queue entries of the miss queue, the descriptor queue and the fetch queue's entry field, one gate each
     - 96
     - 11.14
     - 11.89
     - 11.89
     - decode of the write pointer register (``miss_write``, ``desc_write``, ``tail``)
   * - Decode pipeline from the aligner's window register to the response register
     - 53
     - 20.96
     - 19.25
     - 3.42
     - the valid of the data loaded, from registers
   * - Read captures of the line and translation macros
     - 2
     - 3.08
     - 3.08
     - 3.38
     - ``read_pipe[0]`` of each unit
   * - Fill master port and skid registers
     - 2
     - 1.96
     - 1.80
     - 1.06
     - beat taken at the port, and a beat held back
   * - Aligner byte buffer
     - 1
     - 2.37
     - 1.74
     - 0.00
     - a line open and a beat waiting
   * - Translation recent entries and set valid bits
     - 7
     - 4.40
     - 4.59
     - 4.90
     - fill of each slot, install or flush
   * - Configuration, dictionary load and memory test registers
     - 1
     - 4.25
     - 4.67
     - 4.67
     - configuration word, dictionary write or memory test in progress
   * - All other banks, each with an ideal enable
     - 153
     - 10.29
     - 8.46
     - 4.06
     - not drafted
   * - Translation prefetch only after two lookups of consecutive lines
     - 0
     - n/a
     - 1.00
     - 0
     - a register in the lookup

The drafted gates would save about 47 mW of the branch-miss window's 88.93 mW and about 29 mW in the stream
window. The decode pipeline needs four more valid flops in each lane (the valid delayed to the capture and
select stages and the dictionaries' read enables delayed by one), about 0.27 mW, which the figure does not
subtract. Gated subtrees above the leaf drivers, the enable logic and any D-side multiplexers that a gate makes
redundant are not counted either.

* **Queue entries.** Each entry of the three queues loads only when it is written, 1 in 32 pushes. A gate per
  entry opened by the write pointer's decode runs one entry's clock in each cycle, whatever the traffic. The
  push stays on the D-side multiplexer, because it comes late. The miss queue's D path from the lookup has
  0.329 ns and would fail behind a gate.
* **Decode pipeline.** The stage-2, group, lane, dictionary capture, hub and response registers load in every
  cycle, and carry data in 16% of branch-miss cycles and 83% of stream cycles. Their enables are registered
  valids (``window_valid``, ``stage2_valid``, each lane's ``slot_valid`` and ``slot_read_valid``,
  ``record_valid[3]``) or registered supersets where the RTL enable comes late. The aligner's window register
  takes a line open with a beat in the fill master (``line_active`` and ``port_valid`` or ``skid_valid``) in
  place of ``emit``, and the response register takes ``read_pipe[1]``, ``line_done_valid``, ``line_fail_valid``
  or an errored head in place of its command decode.
* **Macro read captures.** The capture registers of the four line macros and two entry macros load in every
  cycle. In both windows the line macros are never read.
* **Fill master.** The port register could take only real beats (``fill_rvalid`` and ``fill_rready``), and the
  skid register only a beat that is held back, which never happens at eight lanes.
* **Translation prefetch.** The next group is read while the head's group streams in. A flag that two
  consecutive lookups took consecutive lines of one group would drop all 120 unused prefetches of the
  branch-miss window and keep the stream's, issued one line later. Prefetching only from line 8 on is simpler
  and drops 64 of them (0.54 mW).

Timing cost
-----------

A gate sees the clock ahead of the flops below it. On the existing gates that lead is 0.77 to 0.83 ns at the
slow corner, and their flops' clock arrives at 1.68 to 1.76 ns, against a mean of 1.574 ns over all registers
(hand-off clock report of release 1.1, r10 build).

.. list-table:: Clock lead of the existing gates, slow corner (``make activity-gates``, r10 build)
   :header-rows: 1

   * - Gates
     - Gate clock (ns)
     - Flops' mean clock (ns)
     - Lead (ns)
     - Enable slack (ns)
   * - ``u_line_tags.g_bank[0..7]``, 136 flops each
     - 0.914 to 0.949
     - 1.680 to 1.717
     - 0.766 to 0.778
     - 1.143 to 1.613
   * - ``u_translation.g_tag_bank[0..7]``, 160 flops each
     - 0.910 to 0.925
     - 1.698 to 1.757
     - 0.773 to 0.833
     - 0.873 to 1.810

An enable moved from the D pins to a gate therefore loses about 0.8 ns. Every RTL enable with a D slack under
about 0.9 ns must stay on the D side, and a wider enable from registers drives the gate. This is why the table
above gates the queues on their pointers and the aligner and response registers on supersets. The other
enables are register outputs with at most a small decode, and their slack was not measured separately. The
data paths keep their timing, except that gated flops take the clock 0.1 to 0.18 ns later, which moves slack
between the paths that they launch and those that they capture. Three places need care:

* the response register drives the fetch port, whose worst output slack is 0.537 ns (``fetch_rsp_data[58]``)
  and whose budget sign-off judges from the mean clock arrival,
* the fill port register samples RDATA with 1.323 ns of slack and ``fill_rvalid`` arrives as late as RDATA,
  so a gate on it would keep about 0.5 ns (estimate),
* the line and entry macro captures hold the block's worst setup slack (0.173 ns), and the SRAMs take their
  clock 0.15 to 0.3 ns ahead of these registers. A later capture clock gains setup there and loses hold.

Test cost
---------

* Every gate goes through the ``clock_gate`` wrapper with ``test_enable`` on ``scan_en``, so all gates are open
  in scan shift. Only ``line_tags`` and ``translation`` have that port today. The fill master, line aligner,
  slot locator, lanes, line assembler, fetch queue, config unit and memory test would gain one, and
  ``scan_en`` about 160 more gate pins, timed in the ``shift`` mode.
* In capture, a gated flop loads only when its enable is high, so the enable logic joins the capture paths.
  The chains and their balance do not change, apart from the 32 new valid flops.
* Every enable must come from registers that reset, or the four-state reset check sees a gated clock unknown
  after reset. The valids and write pointers proposed here reset.
* The sign-off's mutant check replaces a mutant that it proves changes no output, which covers an enable wider
  than needed, and sets aside one that shows only when a gate's test pin rises. A gate held closed is caught
  by the bench, because its data never loads. The equivalence proofs already pass with the 16 instantiated
  gates, and synthesis keeps instantiated gates.
* The prefetch change moves a macro read, so the workload's beat-in-every-cycle assertion and the translation
  run must pass with it.

Checks of the analysis
----------------------

The script stops with an error, and ``make rtl-activity`` fails, when a window has no FIGURE lines, when a
register bank of the netlist has no variable in the dump, when a signal that it follows is missing, or when a
flop or its clock driver has no row in the power table. Each was seen once:

* ``--window stream`` on the workload run's log: "the run printed no FIGURE stream_start_ns and
  stream_end_ns",
* a dump made without the simulator's array option: "29 register banks of the netlist have no variable in the
  dump, first u_fetch_queue.slot_entry",
* the power table cut to its first 100,000 rows: "10306 flops or their clock drivers have no row".

Not checked, and weaknesses
---------------------------

* The stream window has no power table of its own, and no hit or idle window was run. Macro and data power
  outside the branch-miss window are not known.
* The ideal load duty is a lower bound on a real enable's duty. Where a proposed enable exists, its own duty
  is used. The "other banks" row uses only ideal enables.
* The clock-pin part of a flop is capped at the idle spare flops' median, which differs from flop to flop with
  the clock slew. The macros' power is taken as proportional to their enabled cycles.
* The enable slack of the proposed gates was not timed. The figures above bound it from the D-pin slack and
  the existing gates' lead, and a trial synthesis with the gates is the next check.
* The bus rates depend on the bench's flash, which holds RDATA between beats.
