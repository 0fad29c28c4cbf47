Catania-CDU specification
=========================

The code decompression unit (CDU) sits between the DSP core's fetch unit and the
chip's code flash. The core asks for 256-bit lines of eight 32-bit slots. We
answer from a 64-line expanded-line buffer, or we fetch the compressed line over
a 128-bit AXI4 read master, decode it in eight lanes and return it. The design is
one flat level, ``cdu``, with one clock and one synchronous reset, in IHP SG13G2
at 160 MHz. Lines compress to about 60%, so the 2 MB code flash holds about 3 MB
of DSP code.

The ports, the configuration packets and the outcome of every contention case
are in the interface document (Catania-CDU interface). This document gives the
formats, the units and their pipeline, the memories, clocking and reset, the
floorplan and the power and test plan.

Formats
-------

Expanded line
  256 bits, slot ``s`` at bits ``[32s+31:32s]``. A slot's high half is its bits
  ``[31:16]``, its low half ``[15:0]``.

Compressed line
  Starts on a byte boundary and is read as a bit string from bit 0 of its first
  byte: bit ``i`` of the string is bit ``i mod 8`` of byte ``i div 8``. It holds
  slots 0 to 7 in order, each as the code of its high half, then its low half. A
  half is a one-bit class tag, then an 8-bit dictionary index (tag 0, 9 bits) or
  the 16 raw bits (tag 1, 17 bits). Fields are stored least significant bit
  first. A slot with ``m`` raw halves takes ``18 + 8m`` bits, so a line with
  ``r`` raw halves takes exactly ``18 + r`` bytes (18 to 34) and needs no
  padding. Slot ``k`` starts at bit ``18k + 8j`` for some ``j`` from 0 to ``2k``.

Dictionaries
  Two tables of 256 x 16 bits. The high dictionary codes high halves and the low
  dictionary low halves.

Line address
  17 bits. Group ``G = addr[16:4]``, line ``k = addr[3:0]``.

Translation table
  One 128-bit entry per group at ``table_base + 16*G``. Bits ``[31:0]`` hold the
  flash byte address of line 0 and bits ``[32+6j +: 6]`` the length in bytes of
  line ``j`` for ``j`` = 0 to 14. Bits ``[127:122]`` are zero. Line ``k`` starts
  at the base plus the lengths of lines 0 to ``k-1``. Line 15 has no stored
  length. Groups are stored back to back, so when the next group's entry is
  cached and its base lies 18 to 34 bytes after line 15's start, the difference
  is line 15's length. Otherwise line 15 is read as 34 bytes and its end is found
  by decoding.

A length of an entry that a line uses (its own, or one that is summed for its
start) must lie between 18 and 34. If one does not, no line read is made and
the request is answered with an error. Erased flash (all ones) and an all-zero
entry both fall under this rule.

These further rules hold for the table and the image:

* ``table_base`` is a multiple of 16, so every entry is one beat. Entry bit
  ``i`` is beat bit ``i``. Bits ``[127:122]`` are ignored by the unit.
* Line 15's distance is (next base minus line 15's start) modulo 2\ :sup:`32`,
  and only the next entry's base is used. The group after 8191 is group 0.
* A group whose base lies 18 to 34 bytes after the previous group's line 15
  follows it directly. The compressor places a group that does not at least 35
  bytes after that line's start.
* A line with a stored length whose decoded length differs is answered with
  the error. The compressor never writes such an image, so the bench builds
  this case itself.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``fetch_queue``
     - Request port register, the in-flight queue of up to 32 requests, and the
       response order. It decides in every cycle which response goes out next
       and commands the line assembler to read the buffer, pass a fresh line
       through or send an error.
   * - ``line_tags``
     - 64 fully associative tags of 17 bits in flops, with a state per entry
       (invalid, pending, valid, failed) and a tree pseudo-LRU. A victim is never
       an entry that a request in flight refers to. A miss allocates its entry in
       the compare cycle, so a second request for the line in the next cycle
       finds the pending entry.
   * - ``translation``
     - Direct-mapped cache of 256 sets. Tags (5 bits and valid) are in flops,
       entries in two 256x64 macros. Misses are taken in order. A tag miss
       reads the entry over the fill port and writes it before the lookup is
       repeated. A hit gives the line's start (base plus the prefix sum of the
       lengths) and length, and for line 15 also looks up the next group.
   * - ``fill_master``
     - AXI4 read master. INCR bursts of up to 16 beats, one ID, up to 4 reads
       outstanding, no 4 KB crossing. Lines that follow each other in flash are
       merged into one stream, split into bursts at 16 beats and at 4 KB
       boundaries. Entry beats go to the translation unit, line beats to the line
       aligner. RRESP travels with every beat. From release 1.1 the port
       register's beat and its error also go to the configuration unit.
   * - ``line_aligner``
     - Cuts each line's bytes out of the beat stream into a 272-bit window with
       one error bit per byte.
   * - ``slot_locator``
     - The serial chain. Each slot's start is a one-hot vector over its legal
       positions ``18k + 8j``. The raw-half count of a slot at every candidate
       position is computed in parallel from the window, and each step of the
       chain is one AND-OR level.
   * - ``decode_lane`` (x ``LANES``)
     - Extracts its slot at its start bit, reads its own copies of the high and
       low dictionaries, and selects raw or dictionary halves.
   * - ``line_assembler``
     - Collects the slots of a line, writes the line buffer (four 64x64 macros,
       slots ``2m`` and ``2m+1`` in macro ``m``) and drives the response
       registers next to the fetch pins.
   * - ``config_unit``
     - Configuration packets, dictionary loads (written to every lane's copy),
       table base, enable, disable, flush, status, and from release 1.1 the fill
       error flag of the status word.
   * - ``memory_bist``
     - March C- over all macros through their BIST ports, in three groups by
       shape, with a failure bit per macro.

Memories and clock gates sit behind wrappers: ``sram_dictionary``,
``sram_translation``, ``sram_line`` and ``clock_gate``. Each memory wrapper
holds the macro (instance ``u_ram``) and the register that captures its read
data at the pins, with no logic between. ``A_DLY`` is tied to 1 and the bit mask
to all ones. The BIST clock pin is tied to ``clk``.

Instance names
~~~~~~~~~~~~~~

The floorplan scripts find the units by these names.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
   * - ``u_fetch_queue``, ``u_line_tags``, ``u_translation``, ``u_fill_master``
     - control units
   * - ``u_translation.g_entry[i].u_entry_ram``
     - ``sram_translation``, entry bits ``[64i+63:64i]``
   * - ``u_line_aligner``, ``u_slot_locator``
     - decode front
   * - ``g_lane[k].u_lane``
     - ``decode_lane``
   * - ``g_lane[k].u_lane.u_dict_high``, ``g_lane[k].u_lane.u_dict_low``
     - ``sram_dictionary``
   * - ``u_line_assembler``
     - ``line_assembler``
   * - ``u_line_assembler.g_bank[m].u_line_ram``
     - ``sram_line``, slots ``2m`` and ``2m+1``
   * - ``u_config_unit``, ``u_memory_bist``
     - control and test

Lane mapping
~~~~~~~~~~~~

``LANES`` is 4 to 8 and is 8 in this build. Slot ``s`` of the ``n``-th line in
the slot stream goes to lane ``(8n + s) mod LANES``. At eight lanes lane ``k``
always takes slot ``k``. At four to seven lanes a cycle can hold slots of two
lines, decode takes ``8/LANES`` cycles per line on average, and the line aligner
is held back to that rate. The latency limits apply at eight lanes.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every unit takes ``reset`` (active high, from the top's port register) and
registers it once before use. All handshakes are valid/ready, taken on an edge
where both are high.

Fill master to line aligner, beats:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``beat_valid``, ``beat_ready``
     - 1, 1
     - Handshake. ``beat_ready`` may depend combinationally on ``beat_valid``.
   * - ``beat_data``
     - 128
     - Line data beat, straight from the ``fill_rdata`` port register when the
       aligner is not stalled.
   * - ``beat_error``
     - 1
     - The beat's RRESP was SLVERR or DECERR.

Fill master to line aligner, one descriptor per line, in the order of the
beats:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``line_desc_valid``, ``line_desc_ready``
     - 1, 1
     - Handshake.
   * - ``line_desc_entry``
     - 6
     - Line buffer entry that the line fills.
   * - ``line_desc_contiguous``
     - 1
     - The line starts at the byte after the previous descriptor's line ends,
       and the bytes that the previous line left in its last beat are kept.
       When low, the aligner drops every byte it holds and starts at
       ``line_desc_offset`` in the next beat.
   * - ``line_desc_offset``
     - 4
     - Byte offset of the line's start in its first beat when not contiguous.
   * - ``line_desc_length``
     - 6
     - Length in bytes, 18 to 34.
   * - ``line_desc_length_known``
     - 1
     - Low for line 15 read as 34 bytes. The next descriptor is then never
       contiguous.

Fill master to configuration unit (release 1.1): ``error_beat``, high while the
port register holds a valid beat whose RRESP was SLVERR or DECERR. It comes from
the port register alone, so the fill inputs keep their one port register and
their budget.

Line aligner to slot locator: ``window_valid``, ``window_data[271:0]`` (line
byte ``b`` at bits ``[8b+7:8b]``), ``window_byte_error[33:0]``,
``window_entry[5:0]``, ``window_length[5:0]``, ``window_length_known``. Bytes
past the line's length are don't-care and their error bits are zero.

Line assembler to fetch queue and line tags, one strobe per decoded line, from
the register at the hub (edge 8 of the miss path): ``line_done_valid``,
``line_done_entry[5:0]``, ``line_done_error``. In the same cycle the assembler
starts the buffer write of that line, unless it is errored. The line is errored
when a byte inside its decoded length came from an errored beat, or its stored
length differs from its decoded length.

Fetch queue to line assembler, response commands: ``rsp_cmd_valid``,
``rsp_cmd_kind[1:0]`` (0 read the buffer, 1 pass the line at the hub through,
2 send an error), ``rsp_cmd_entry[5:0]``. A read puts the address on the macros
at the next edge, captures the data at the edge after, and drives the response
registers at the third edge. A pass-through or an error drives the response
registers at the next edge. The fetch queue issues at most one command a cycle,
never two whose responses land on one edge, never a pass-through unless
``line_done_valid`` names that entry without error in the same cycle, and
never a read in a cycle where ``line_done_valid`` is high without error,
because the buffer write goes first.

Configuration unit to lanes: ``dict_write_valid``, ``dict_write_select`` (0
high, 1 low), ``dict_write_address[7:0]``, ``dict_write_data[15:0]``, one entry a
cycle, broadcast to every lane. Writes come only while the unit is disabled and
idle, so they never meet a decode read.

Memory test to each memory wrapper: ``bist_enable`` (macro on its BIST port),
``bist_write``, ``bist_read``, ``bist_address``, ``bist_pattern`` (one bit,
written to or expected on every data bit), ``bist_clear``. Each wrapper compares
its own captured read data two edges after the read edge and keeps a sticky
``bist_fail``, so only one bit per macro returns to the test controller.

Pipeline and latency
--------------------

The hit path, from the edge that accepts the request:

.. list-table::
   :header-rows: 1

   * - Edge
     - Hit path
   * - 0
     - Request in the port register
   * - 1
     - Tag compare done, hit index registered
   * - 2
     - Address at the line-buffer macros
   * - 3
     - Macro read, data captured at its pins
   * - 4
     - Response register next to the fetch pins
   * - 5
     - The core samples ``fetch_rsp_valid`` (limit 5)

The miss path with a cached translation, from the edge that accepts the last
fill beat:

.. list-table::
   :header-rows: 1

   * - Edge
     - Miss path
   * - 0
     - Beat in the port register
   * - 1
     - Aligned window
   * - 2 to 3
     - Slot locator, all eight steps
   * - 4
     - Lane extraction, slot registered
   * - 5
     - Dictionary address at the macros
   * - 6
     - Dictionary read, data captured at its pins
   * - 7
     - Raw or dictionary select
   * - 8
     - Line assembled at the hub
   * - 9
     - Response register next to the fetch pins
   * - 10
     - The core samples the line (limit 11)

The plan kept two cycles of the miss budget for wire stages that the layout
might call for. The slot register at edge 4 takes one of them. The routed
design missed setup from the locator at the hub to the dictionary address pins,
which lie up to 1 mm away (runs r06 and r07). The cut slot is now
registered, so that the wire to the macros has a cycle of its own. One spare
cycle is left. At four to seven lanes
the slot distributor's register drives the cut slot straight to the macros, so
the lanes have no slot register and the miss path is one edge shorter than the
table shows for its lane stages.

Throughput
----------

The workload run measures throughput. After the translations of the region are
cached, the core streams requests over one unbroken run of consecutive lines
with groups stored back to back, and every line misses the buffer. The window is
at least 1,000 lines inside that run, and its lines average exactly 19.2 bytes
(60%). The bench's flash answers the first beat 8 cycles after the address and
then one beat a cycle, with up to 4 reads outstanding. In the window a beat is
taken in every cycle, and the rate must be at least 83 lines per 100 cycles,
against the fill port's bound of 16 / 19.2 = 0.833 lines a cycle. The target
applies at eight lanes.

The same run then issues back-to-back taken branches that all miss the buffer.
The bench prints the start and end of that window (``branch_miss_start_ns`` and
``branch_miss_end_ns``), which give the power for the IR-drop target.

Clocking, reset and modes
-------------------------

``clk`` is the only clock, at 6.25 ns in ``func`` and 25 ns in ``shift``. No
input is asynchronous. Capture runs at speed and is timed by ``func``, which
holds ``scan_en`` at 0. ``shift`` leaves ``scan_en`` free, so its tree to every
scan flop and clock-gate enable is timed.

The reset pipeline has two stages: the port register of ``rst_n`` and one
stage in each unit. Control registers load their reset values two edges after
``rst_n`` is first sampled low, and the first edge at which a port can take a
transfer is three edges after ``rst_n`` is first sampled high (the interface
document gives the exact edges). Every control register must see reset on at
least one edge, and the port register and the unit stage each take one edge,
so the minimum assertion is 2 + 1 = 3 cycles. Datapath registers have no
reset.

Power and test
--------------

* Supply enters at five taps per rail on the south edge and five on the west
  edge, as TopMetal1 block pins under the chip's TopMetal2 straps. The grid has
  TopMetal1 straps (vertical) and Metal5 straps (horizontal). Metal5 crosses each
  SRAM's Metal4 supply pins. Signals stay on Metal1 to Metal5.
* Static drop is at most 2% of the supply at 1.25 times the power of the
  branch-miss window. Drop is linear in current, so the limit is 1.6% at that
  window's power.
* Decap of at least 5% of row area, inserted before detailed routing.
* Full scan in eight chains of equal length (within one flop), with muxed-D scan
  flops stitched by location after global placement. Clock gates use
  ``sg13g2_slgcp_1`` with the test enable on ``scan_en``.
* Spare gates and spare scan flops make up 2% of instances, with a spare flop
  within 150 um of every point of the core.
* The memory test covers all 22 macros and reports a failure bit for each. It
  must pass on the final netlist, and a run with a faulty macro model must fail.

Releases
--------

* Release 1.0 is the layout of the frozen RTL.
* Release 1.1 adds the fill error flag (status bit 18 in the interface
  document) as a change of the metal and via layers alone, on the spare cells of
  release 1.0. Its RTL, bench and model are those of release 1.0 with the
  patches in ``eco/``. Every cell keeps its place and size, and the spares that
  the change connects stop counting as spares, so the free ones must still make
  up 2% of instances and keep a spare flop within 150 um of every point of the
  core.
