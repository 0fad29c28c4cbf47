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
       with no reset or flush (ENABLE, FLUSH) since that line, and the bytes
       that the previous line left in its last beat are kept.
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
input is asynchronous. Each SRAM takes its clock 0.3 ns ahead of the registers that
capture its read data (0.15 ns for the two translation entry macros), as the
setup check sees it at the slow corner: the captures' early clock with the
credit for their common path, less the macro's late clock. The lead is held to
within 0.1 ns by the clock stage. Capture runs at speed and is timed by ``func``, which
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

Clock gating
------------

From release 2.0 almost every register bank takes its clock through a clock
gate, and only loads when its bank does. A gate is a ``clock_gate`` instance
(the kit's ``sg13g2_slgcp_1``), with its test enable on ``scan_en`` through
each unit's ``test_enable`` port, so every gate is open in scan shift. The RTL
has 179 gates (the 16 tag-bank gates of release 1.0 and 163 new ones), and they
clock 9,350 of the 10,224 registers of the synthesized netlist (run r13).

Every gate follows these rules:

* The bank keeps its own load condition on the D side, and the gate's enable
  is a superset of every condition that loads the bank: the functional load,
  the bank's synchronous reset, flush, dictionary loads, table-base writes,
  memory BIST accesses and every other writer of the same state.
* The enable is written as one OR of named terms, one term for each load
  condition. ``make gate-tests`` closes each gate and drops each term that is
  not the functional load on a copy of the RTL, and the bench must then fail
  (Catania-CDU verification, Clock gate tests).
* Enables come from registers that reset, or from registered valids with at
  most a small decode, because a gate takes its clock about 0.8 ns ahead of
  its flops. A load condition that comes late stays on the D side, and a
  registered superset drives the gate (the queues' decoded write pointers, the
  stages' registered valids).
* Port registers stay on the free clock, and so does every flop whose next
  state reads an input port: the configuration word register and its valid,
  ``cfg_in_ready``, ``cfg_out_valid``, the fill port register, ``port_valid``
  and ``fill_arvalid``. Their only exact enables are the port valids.
* The read captures of the macros open on the read issued at the last edge or
  on the wrapper's registered BIST enable, so the memory test compares through
  them. The wrapper registers that hold these two take the unit's reset, so no
  gate enable is unknown after reset.
* The memory test clears ``running`` and the macro BIST enables at the edge
  that returns it to idle, which also sets ``finished`` and loads the
  failures, so its gate needs no term for the edge after.
* No gate adds a cycle to any path. The latencies and the throughput of the
  bench are those of release 1.1.

The registers that stay on the free clock are the port registers above, the
reset stages, the small valid and pointer registers that load in every cycle,
the fetch queue's slot valid bits (behind a gate they cost about 440 cells),
its pinned-entry mask, the response register ``fetch_rsp_data``, the
translation unit's head registers and the line tags' candidate registers. The
last four load from signals that come late in the cycle and have no registered
superset nearby.

.. list-table:: Clock gates of the decode pipeline
   :header-rows: 1
   :widths: 24 26 6 14 16 14

   * - Gate
     - Registers
     - Bits
     - Enable
     - Enable comes from
     - Load conditions covered
   * - ``u_line_aligner.u_line_gate``
     - ``line_entry``, ``line_length``, ``line_known``, ``line_mask``
     - 47
     - ``descriptor_waiting``
     - ``line_desc_valid`` and ``beat_valid`` of the fill master, ``line_active``
     - descriptor taken
   * - ``u_line_aligner.u_beat_gate``
     - ``buffer_byte``, ``buffer_error``, ``window_data``, ``window_byte_error``, ``window_entry``,
       ``window_length``, ``window_length_known``
     - 616
     - ``beat_waiting``
     - ``beat_valid`` of the fill master, ``line_active``
     - beat accepted, line emitted
   * - ``u_slot_locator.u_stage2_gate``
     - ``stage2_window``, ``stage2_chain``, ``stage2_end_bad``, ``stage2_entry``
     - 319
     - ``window_valid``
     - aligner window register valid
     - stage 2 advance with a window
   * - ``u_slot_locator.g_direct.u_group_gate``
     - ``group_low_window``, ``group_high_window``, ``group_low_chain``, ``group_high_chain``,
       ``line_entry``, ``line_error``
     - 406
     - ``stage2_valid``
     - locator stage 2 valid
     - line in stage 2
   * - ``g_lane[*].u_lane.g_slot_register.u_slot_read_gate`` (8)
     - ``slot_read``
     - 34 each
     - ``slot_valid``
     - locator group valid
     - slot at edge 4
   * - ``g_lane[*].u_lane.u_half_read_gate`` (8)
     - ``high_raw_read``, ``low_raw_read``, ``high_value_read``, ``low_value_read``
     - 34 each
     - ``slot_read_valid``
     - lane slot register valid
     - slot at edge 5
   * - ``g_lane[*].u_lane.u_half_capture_gate`` (8)
     - ``high_raw_capture``, ``low_raw_capture``, ``high_value_capture``, ``low_value_capture``
     - 34 each
     - ``capture_valid``
     - ``slot_read_valid`` one edge later
     - slot at edge 6
   * - ``g_lane[*].u_lane.u_decoded_slot_gate`` (8)
     - ``decoded_slot``
     - 32 each
     - ``select_valid``
     - ``capture_valid`` one edge later
     - half select at edge 7
   * - ``g_lane[*].u_lane.u_load_gate`` (8)
     - ``load_select``, ``load_address``, ``load_data``
     - 25 each
     - ``dict_write_valid``
     - configuration unit
     - dictionary load
   * - ``g_lane[*].u_lane.u_dict_high.u_read_data_gate``, ``u_dict_low.u_read_data_gate`` (16)
     - ``read_data``
     - 16 each
     - ``read_issued``, ``bist_enabled``
     - ``read_enable`` and ``bist_enable`` one edge later
     - functional read, memory test read

A dictionary load writes the macro without a read, and the macro's output
holds, so the dictionary captures need no load term.

.. list-table:: Clock gates of the line assembler, line macros and fetch queue
   :header-rows: 1
   :widths: 24 26 6 14 16 14

   * - Gate
     - Registers
     - Bits
     - Enable
     - Enable comes from
     - Load conditions covered
   * - ``u_line_assembler.u_record_gate``
     - ``record_entry``, ``record_error`` (four stages)
     - 28
     - ``line_valid``, ``record_valid[0]``, ``record_valid[1]``, ``record_valid[2]``
     - the locator's hub valid and the record valid stages
     - each stage loading from the one before it
   * - ``u_line_assembler.u_hub_gate``
     - ``hub_line``, ``line_done_entry``, ``line_done_error``
     - 263
     - ``record_valid[LAST]``
     - the last record valid stage
     - hub load
   * - ``u_line_assembler.g_bank[*].u_line_ram.u_capture_gate`` (4)
     - ``read_data``
     - 64 each
     - ``read_issued``, ``bist_enabled``
     - the read enable and the memory test enable of the last edge
     - functional read, memory test read
   * - ``u_fetch_queue.u_queue_gate``
     - ``head``, ``tail``, ``head_valid``, ``slot_status``, ``head_entry``, ``head_status``
     - 83
     - ``request_valid``, ``head_ready``, ``line_done_valid``, ``line_fail_valid``, ``reset_q``
     - request port register, head copy, the assembler's line done register, the translation's output
       stage, reset stage
     - tail write, advance of a resolved head, line done, line failed, reset
   * - ``u_fetch_queue.g_entry_group[*].u_entry_gate`` (8)
     - ``slot_entry`` of four entries
     - 24 each
     - ``tail_group_write[g]``
     - request port register and the tail pointer's top three bits, decoded
     - tail write into any of the four

The entries of the fetch queue and of the translation's miss queue share a
gate in groups of four. With one gate an entry, the hub's rows reached their
60% density budget at trial placement and the translation unit spread into
the lane band beside them (run r12).

The head advances late, from the head compare. ``head_ready`` (a valid head
whose status is no longer waiting) with the two line events is a registered
superset of it.

.. list-table:: Clock gates of the translation unit and the line tags
   :header-rows: 1
   :widths: 24 22 6 16 18 14

   * - Gate
     - Registers
     - Bits
     - Enable
     - Enable comes from
     - Load conditions covered
   * - ``u_translation.g_miss_group[*].u_miss_data_gate`` (8)
     - ``miss_data`` of four entries
     - 92 each
     - ``miss_group_onehot[g]``
     - the top three bits of the ``miss_write`` pointer, decoded
     - push into any of the four, which stays on the D side
   * - ``u_translation.u_set_valid_gate``
     - ``set_valid``
     - 256
     - ``reset_q``, ``flush``, ``entry_waiting``
     - reset stage, flush register of the configuration unit, ``state`` in ``WAIT_ENTRY``
     - reset, flush, install
   * - ``u_translation.g_recent_slot[*].u_cache_gate`` (2)
     - ``cache_group[s]``, ``cache_data[s]``, ``cache_legal[s]``
     - 150 each
     - ``read_fill[s]``, ``entry_waiting``
     - ``read_pipe[1]`` with ``read_slot``, ``state``
     - read fill of the slot, install into either slot
   * - ``u_translation.u_lookup_gate``
     - stage 1 data, ``read_group``, ``read_slot``
     - 198
     - ``head_valid``
     - head valid register
     - stage 1 advance, read issue
   * - ``u_translation.u_s2_gate``
     - stage 2 data
     - 97
     - ``s1_valid``
     - stage 1 valid register
     - stage 2 advance
   * - ``u_translation.u_out_gate``
     - ``out_kind``, ``request_entry``, ``request_address``, ``request_length``, ``request_length_known``
     - 47
     - ``s2_valid``
     - stage 2 valid register
     - output register advance
   * - ``u_translation.g_entry[*].u_entry_ram.u_read_data_gate`` (2)
     - ``read_data``
     - 64 each
     - ``read_issued``, ``bist_enabled``
     - ``read_enable`` and ``bist_enable`` registered in the wrapper
     - functional read, memory test read
   * - ``u_translation.g_tag_bank[*].u_clock_gate`` (8)
     - ``bank_tag``, the tags of 32 sets
     - 160 each
     - ``bank_write``
     - install with the set's top bits
     - install (release 1.0)
   * - ``u_line_tags.u_plru_gate``
     - ``plru``, ``touch_onehot``
     - 127
     - ``reset_q``, ``lookup_valid``, ``touch_valid``
     - reset stage, request port register valid of the fetch queue, touch valid register
     - reset, touched entry load, tree update and touch clear
   * - ``u_line_tags.g_state_bank[*].u_state_gate`` (8)
     - ``bank_state``, the states of eight entries
     - 16 each
     - ``reset_q``, ``flush``, ``miss_in_bank``, ``done_in_bank``, ``fail_in_bank``, ``failed_in_bank``
     - reset stage, flush register, candidate registers with ``lookup_valid``, line done register of the line
       assembler, output register of the translation unit, the group's own states
     - reset, flush, miss allocation, line done, line failed, release of a failed entry
   * - ``u_line_tags.g_bank[*].u_clock_gate`` (8)
     - ``bank_tag``, the tags of eight entries
     - 136 each
     - ``bank_write``
     - ``miss_valid`` with the victim's top bits
     - miss allocation (release 1.0)

The set valid bits take ``entry_waiting`` for an install, whose entry beat
comes late. Stage 1, stage 2 and the output register of the translation unit
now hold their data while their valid is low, and every reader qualifies them
with that valid.

.. list-table:: Clock gates of the fill master, configuration unit and memory test
   :header-rows: 1
   :widths: 24 24 6 18 16 12

   * - Gate
     - Registers
     - Bits
     - Enable
     - Enable comes from
     - Load conditions covered
   * - ``u_fill_master.g_entry[*].u_desc_gate`` (32)
     - ``g_entry[k].desc_entry``
     - 18 each
     - ``desc_write_select[k]``
     - decode of ``desc_write``
     - push at the tail
   * - ``u_fill_master.u_last_gate``
     - ``last_known``, ``last_end``, ``next_beat``
     - 61
     - ``request_valid``
     - translation output register
     - push of a line request
   * - ``u_fill_master.u_desc_pointer_gate``
     - ``desc_read``, ``desc_write``, ``desc_count``
     - 16
     - ``request_valid``, ``line_desc_valid``, ``reset_q``
     - translation output register, ``desc_count``, reset stage
     - push, pop, reset
   * - ``u_fill_master.u_run_gate``
     - ``run_entry_read``, ``run_first``, ``run_count``, ``run_room``
     - 35
     - ``request_valid``, ``run_valid``
     - translation output register, ``run_valid``
     - request taken, run added to a build
   * - ``u_fill_master.u_build_gate``
     - ``build_*``
     - 47
     - ``run_valid``
     - ``run_valid``
     - start, append and close of a build
   * - ``u_fill_master.u_address_gate``
     - ``fill_araddr``, ``fill_arlen``, ``kind_entry``
     - 44
     - ``build_valid``
     - ``build_valid``
     - burst issue
   * - ``u_fill_master.u_burst_gate``
     - ``kind_read``, ``kind_write``, ``outstanding``, ``beats_due``, ``taken``
     - 15
     - ``build_valid``, ``out_valid``, ``taken``, ``reset_q``
     - ``build_valid``, ``port_valid`` or ``skid_valid``, ``taken``, reset stage
     - issue, beat taken, end of a beat count, reset
   * - ``u_fill_master.u_skid_gate``
     - ``skid_data``, ``skid_error``, ``skid_last``
     - 130
     - ``port_valid``
     - ``port_valid``
     - beat moved to the skid register
   * - ``u_config_unit.u_packet_gate``
     - packet state, ``enabled``, ``loaded_*``, ``table_base``, ``flush``, ``bist_start``,
       ``dict_write_*``, ``cfg_out_data``
     - 115
     - ``word_valid``, ``disable_wait``, ``flush``, ``bist_start``, ``dict_write_valid``, ``reset_q``
     - the registers of the same names
     - word taken, DISABLE answer, end of each pulse, reset
   * - ``u_memory_bist.u_test_gate``
     - sequencer, test port and result registers
     - 78
     - ``test_active``, ``start``, ``dict_bist_clear``, ``reset_q``
     - ``state``, the configuration unit's ``bist_start``, ``dict_bist_clear``, reset stage
     - test, start, end of the clear held in reset, reset
   * - ``*.u_bist_compare.u_compare_gate`` (22)
     - ``check_pipe``, ``expected_pipe``, ``bist_fail``
     - 5 each
     - ``bist_enable``, ``bist_clear``
     - memory test port registers
     - compare during the test, clear

The skid register used to copy the port register in every idle cycle, and the
dictionary write registers the configuration word. Those copies were never
read, because the skid is valid only after an edge with ``port_valid`` high
and a dictionary write only with ``dict_write_valid``, so their gates open on
those alone. The memory test holds its three clears high during reset, because
the compare registers have no reset and are clocked only during a test or a
clear.

Power and test
--------------

* Supply enters at five taps per rail on the south edge and five on the west
  edge, as TopMetal1 block pins under the chip's TopMetal2 straps. The grid has
  TopMetal1 straps (vertical) and Metal5 straps (horizontal). Metal5 crosses each
  SRAM's Metal4 supply pins. Signals stay on Metal1 to Metal5.
* Static drop is at most 2% of the supply at 1.25 times the power of the
  branch-miss window, from the chip's pads to the block's worst cell. The 2% is
  split once between the levels: the block's drop with the ten taps of a rail at
  one potential is at most 0.45% (0.36% at the window's power, as drop is linear
  in current), and the chip's drop to its worst tap (the lowest ``VDD`` tap, the
  highest ``VSS`` tap) at most 1.55%. The block's drop is taken from the worst
  tap. Measured from there it never exceeds the drop with all taps at one
  potential, because every cell's potential is a convex combination of the tap
  potentials less its one-potential drop.
* Supply contract. The chip keeps the ten tap potentials of each rail within
  5.0 mV of each other in its own IR analysis with the block's tap model, at the
  power of the stream and of the branch-miss window. Within that set the grid
  holds every segment and via array to the SG13G2 Process Specification's
  direct-current limits (Maximum Current Densities) at 1.25 times that power,
  with the one-potential currents and the spread scaled alike (6.25 mV at 1.25
  times).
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
  release 1.0 (commit 3abe384). Its RTL, bench and model changes were patches
  then and are part of ``rtl/``, ``tb/`` and ``model/`` from release 2.0 on.
* Release 2.0 gates the clock by register bank (see Clock gating) on a new
  layout with the outline, pins, supply taps, macro placement and power grid of
  release 1.0, and must spend at most 52.0 mW in the branch-miss window at the
  typical corner.
* Release 2.1 adds the second Metal5 straps of the grid and a clock tree
  without unloaded cells.
* Release 2.2 sets each SRAM's clock lead by construction and states the supply
  contract in tap potentials (see Power and test). Its layout targets, taken from
  release 2.0: cell area at most 1.240 mm2, setup slack at least +0.20 ns at
  sign-off, decap at least 6.0% of row area, at most 43.8 mW in the branch-miss
  window, and register clock spreads of at most 0.337 ns (ungated), 0.366 ns
  (gated) and a sign-off skew of 0.366 ns at the slow corner.
* Release 2.3 mends three faults seen at the ports (the fill master's last
  line at ENABLE and FLUSH, the memory test's status, DISABLE at the request
  limit) and was laid out anew with release 2.2's outline, pins, taps, macros,
  grid and clock stage. Release 2.4 replaces it.
* Release 2.4 makes release 2.3's mends as a change of the metal and via
  layers alone, on the spare cells of release 2.2's routed database. Release
  2.2's RTL stays in ``rtl/``, and the mends are a patch that the build applies
  to a copy. No cell is added, removed, moved or resized, and every net but
  the 30 that the change routes again keeps release 2.2's wiring.
