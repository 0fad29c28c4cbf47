Catania-CDU interface
=====================

The CDU has one clock (``clk``), one synchronous active-low reset (``rst_n``) and
four interfaces: the fetch port towards the DSP core's fetch unit, the fill port
(an AXI4 read master towards the flash controller), the configuration link and
the scan port. Every input is sampled by a register next to its pin, and every
output is driven by a register next to its pin.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 160 MHz in functional mode, 40 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low (see Reset).
   * - ``fetch_req_valid``
     - in
     - 1
     - Line request valid.
   * - ``fetch_req_ready``
     - out
     - 1
     - The unit takes a request in a cycle where valid and ready are both high.
   * - ``fetch_req_addr``
     - in
     - 17
     - Line address (group ``addr[16:4]``, line ``addr[3:0]``).
   * - ``fetch_rsp_valid``
     - out
     - 1
     - One-cycle response strobe, one per accepted request, in request order.
       There is no back-pressure.
   * - ``fetch_rsp_error``
     - out
     - 1
     - The line could not be produced. ``fetch_rsp_data`` is then zero.
   * - ``fetch_rsp_data``
     - out
     - 256
     - Expanded line. Slot ``s`` is bits ``[32s+31:32s]``.
   * - ``fill_arvalid``, ``fill_arready``
     - out, in
     - 1, 1
     - AXI4 read address handshake.
   * - ``fill_araddr``
     - out
     - 32
     - Byte address, always 16-byte aligned.
   * - ``fill_arlen``
     - out
     - 8
     - Beats minus one, 0 to 15.
   * - ``fill_rvalid``, ``fill_rready``
     - in, out
     - 1, 1
     - AXI4 read data handshake.
   * - ``fill_rdata``
     - in
     - 128
     - Read data. Flash byte ``16i + b`` of beat ``i`` is bits ``[8b+7:8b]``.
   * - ``fill_rresp``
     - in
     - 2
     - Response of each beat. SLVERR and DECERR mark the beat as errored.
   * - ``fill_rlast``
     - in
     - 1
     - Last beat of a burst.
   * - ``cfg_in_valid``, ``cfg_in_ready``
     - in, out
     - 1, 1
     - Configuration words into the unit.
   * - ``cfg_in_data``
     - in
     - 32
     - Configuration word.
   * - ``cfg_out_valid``, ``cfg_out_ready``
     - out, in
     - 1, 1
     - Status words out of the unit.
   * - ``cfg_out_data``
     - out
     - 32
     - Status word.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Driven low in the RTL, connected when the chains are
       stitched.

ARSIZE is 16 bytes, ARBURST is INCR and every ID is 0. These take their AXI4
defaults and are not ports.

Fetch port
----------

A request is taken on a rising edge of ``clk`` at which ``fetch_req_valid`` and
``fetch_req_ready`` are both high. Every accepted request gets exactly one
response, and responses come in the order of the requests. The response is a
single cycle with ``fetch_rsp_valid`` high. The core must sample it in that cycle.

At most 32 requests are in flight, counting from the accept edge to the
response. ``fetch_req_ready`` is low while the unit is in reset, while it is
disabled, and while 32 requests are in flight (the port register can hold one
more request than ``fetch_req_ready`` shows, so ready falls early).

Latency is counted in clock edges from the accept edge (edge 0) to the first
edge at which the core sees ``fetch_rsp_valid`` high.

.. list-table::
   :header-rows: 1

   * - Case, without contention
     - Limit
   * - Line in the expanded-line buffer (hit)
     - 5 edges after the accept edge
   * - Miss whose translation is cached
     - 11 edges after the edge that accepts the line's last fill beat (for
       line 15 read as 34 bytes, the last beat of that read)

Without contention means that no earlier request is still unanswered, no line
buffer write falls in the same cycle as the hit read, and the decode pipeline is
empty when the line's first beat arrives.

The response for a line ``A`` is the 256-bit line that the compressed line at
the flash address given by the translation table decodes to with the loaded
dictionaries. The response carries ``fetch_rsp_error`` in these cases:

* a fill beat that the line used had SLVERR or DECERR,
* the translation entry of the line's group was read with SLVERR or DECERR,
* a length of the translation entry that the line uses (its own, or one summed
  for its start) lies outside 18 to 34 bytes, which includes an erased entry
  (all ones) and an all-zero entry (the entry is still cached when it is read
  without error),
* the decoded length of a line with a stored length differs from that length.

Bytes that a line fetch reads past the decoded end of the line count for
nothing, errors included. An errored line is never installed in the buffer, and
a later request for it fetches it again.

Fill port
---------

The unit is an AXI4 read master with one ID, so data returns in request order.
It has at most 4 reads outstanding. A burst has 1 to 16 beats of 16 bytes and
never crosses a 4 KB boundary. Translation entries are read as single beats at
``table_base + 16*G``. Line data is read in INCR bursts that cover whole beats.
Misses to lines that follow each other in flash are merged into one stream. A
beat that holds the end of one line and the start of the next is read once when
the two lines go out back to back, and read again otherwise. Back to back means
that the second line is the next line read after the first, however long after,
with no reset, ENABLE or FLUSH between them.

``fill_rready`` may be low in any cycle. The unit never issues a read while its
reset is active, and it cannot drop an outstanding read, so the flash
controller's read port must be reset together with the unit.

Configuration link
------------------

Words on ``cfg_in`` are taken on an edge where ``cfg_in_valid`` and
``cfg_in_ready`` are both high. Every packet gets exactly one status word on
``cfg_out``, in packet order. A status word is held until ``cfg_out_ready`` is
high. ``cfg_in_ready`` falls while a status word waits, so the link
back-pressures but never deadlocks and never drops a packet. A packet that the
unit cannot carry out in its present state is refused with a status word, and
nothing else happens. Its data words are still taken and thrown away, and the
status word follows the last of them. A packet is judged on the state at the
edge at which the unit carries out its command word, which can be later than the
edge at which the link takes it.

A packet starts with a command word. ``[31:28]`` is the command and ``[27:0]`` its
argument. Argument bits that a command does not use are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Code
     - Command
     - Words
     - Action
   * - 0x1
     - ENABLE
     - 1
     - Taken only while the unit is disabled and idle and both dictionaries are
       loaded. Flushes both tag arrays, then opens the fetch port.
       ``fetch_req_ready`` rises at the edge after the one that loads ENABLE's
       status word.
   * - 0x2
     - DISABLE
     - 1
     - Always taken. Closes the fetch port. Requests already taken are still
       answered. The status word is loaded once ``fetch_req_ready`` is low, at
       least one edge after the command word is carried out, and no request
       is taken after that edge.
   * - 0x3
     - FLUSH
     - 1
     - Taken only while disabled and idle. Invalidates every line tag and every
       translation tag.
   * - 0x4
     - TABLE_BASE
     - 2
     - Taken only while disabled and idle. The second word is the flash byte
       address of the translation table. Bits ``[3:0]`` are ignored.
   * - 0x5
     - DICT_LOAD
     - 257
     - Taken only while disabled and idle. Argument bit 0 selects the high (0) or
       low (1) dictionary. The next 256 words hold entries 0 to 255 in bits
       ``[15:0]``. Bits ``[31:16]`` are ignored. Every lane's copy is written. The dictionary's loaded bit is
       cleared by the command word and set after the last entry.
   * - 0x6
     - BIST_START
     - 1
     - Taken only while disabled and idle. Clears both loaded bits and starts
       the memory test. The status word is sent when the test starts.
   * - 0x7
     - STATUS
     - 1
     - Always taken. Reports the state.
   * - 0x8
     - BIST_RESULT
     - 1
     - Always taken. Reports the failure bit of every macro.

Any other code is answered with result 2 and no action.

The unit is idle when it is disabled, no request is in flight, no fill read is
outstanding, the decode pipeline is empty and no memory test runs.

Status word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:28]``
     - Command code of the packet that is answered.
   * - ``[27:26]``
     - Result: 0 done, 1 refused in this state, 2 unknown command.
   * - ``[25]``
     - Enabled.
   * - ``[24]``
     - Idle.
   * - ``[23]``
     - Memory test running.
   * - ``[22]``
     - Memory test finished since reset. While another test runs, ``[22]`` and
       ``[21]`` keep the result of the last finished test.
   * - ``[21:0]``
     - STATUS and all other commands: ``[21]`` every macro passed the last
       test (0 until a test has finished), ``[20]`` high dictionary loaded, ``[19]`` low dictionary loaded,
       ``[18]`` fill error seen (release 1.1, zero in release 1.0), ``[17:0]`` zero. BIST_RESULT: failure
       bit of each macro (below).

The state bits show the state after the packet has been carried out.

Fill error flag
~~~~~~~~~~~~~~~

Release 1.1 adds bit 18, fill error seen, so that the chip's supervisor can see
over the configuration link that the flash returned an error. The flag is set
by every fill beat with RRESP SLVERR or DECERR, line data and translation entries
alike, also where no fetch response shows the error (a beat past a line's
decoded end). It is cleared by reset and by a FLUSH packet that is carried out.
Nothing else changes it: the flush at ENABLE, a refused FLUSH and traffic leave
it as it is. BIST_RESULT keeps bit 18 as the failure bit of line-buffer macro 0.

Take edge ``b`` as the edge at which the fill port takes the errored beat
(``fill_rvalid`` and ``fill_rready`` high). The beat is then in the fill
master's port register, and the flag is set at edge ``b+1``. A status word
shows the state after the edge that loads it into the output register (the edge
after which ``cfg_out_valid`` is high with that word), so every word loaded at
edge ``b+1`` or later shows the flag, and a word loaded at edge ``b`` does not.

BIST_RESULT bit order: bit ``2k`` is lane ``k``'s high dictionary and bit
``2k+1`` its low dictionary (bits 0 to 15), bits 16 and 17 are the translation
macros for entry bits ``[63:0]`` and ``[127:64]``, and bits 18 to 21 are the
line-buffer macros 0 to 3. A bit is set when that macro failed the last test.
Bits of lanes that are not built read as zero.

Memory test
-----------

The test is a March C- over every word of every macro, with solid all-zero
and all-one data. The macros are tested in three groups, one for each macro
shape, which run side by side. The test takes 10 operations per word of the
deepest macro (256 words) and ends at most 3,000 cycles after BIST_START
is taken. It leaves the macro
contents undefined. Enable is refused until both dictionaries have been loaded
again.

Ordering and contention
-----------------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Line buffer write against a hit read in the same cycle
     - The write goes first. The read waits one cycle.
   * - Translation entry write against a lookup
     - The write goes first. Lookups wait until the entry is written and then
       see the new entry.
   * - Two requests for one line, the second while the first line's fill is in
       flight
     - The second request waits for the same fill and gets the same line (or the
       same error). No second entry is allocated and no second read is made.
   * - Two requests for one line, the second after the first's response
     - The second is a hit, unless the line was evicted or errored in between.
   * - Eviction
     - With one request in flight at a time, the victim is the tree pseudo-LRU
       entry, and invalid entries have no preference. Otherwise the victim is
       any entry that no request in flight refers to, and which one is free.
       Since at most 32 of the 64 entries are referred to, a victim always
       exists.
   * - Translation set replaced while a queued miss refers to the old entry
     - Misses look their entry up in order when they reach the translation
       stage, so the miss fetches its own entry again.
   * - Error on a beat shared by two lines
     - Both lines are answered with the error. Neither is installed.
   * - Error on a translation entry beat
     - The entry is not installed. The line that needed it, and every request
       waiting on that line, get the error. The next miss in that group reads
       the entry again.
   * - Error on a line that has several waiting requests
     - Every waiting request gets the error.
   * - Error or end of flash past line 15's decoded end
     - Ignored. The line is returned without error.
   * - DISABLE with requests in flight
     - They are answered normally. Idle is reported once all are answered and
       no read is outstanding.
   * - ENABLE, FLUSH, TABLE_BASE, DICT_LOAD or BIST_START while enabled, while
       draining or while the memory test runs
     - Refused with result 1. Nothing changes.
   * - ENABLE with a dictionary not loaded
     - Refused with result 1.
   * - Two packets
     - Carried out and answered in order.
   * - Errored fill beat and the building of a status word in the same cycle
       (release 1.1)
     - The word is loaded at edge ``b+1``, the edge that sets the flag, and
       shows bit 18 set.
   * - First status word after reset (release 1.1)
     - Bit 18 is clear, also for a word that is taken in the first cycle after
       reset ends.
   * - FLUSH carried out while the fill error flag is set (release 1.1)
     - The flag is cleared, and FLUSH's own status word shows bit 18 clear, as
       its state bits show the state after the packet.
   * - FLUSH refused while the fill error flag is set (release 1.1)
     - The flag stays set, and the status word (result 1) shows it.
   * - Errored fill beat in the cycle in which a FLUSH is carried out
       (release 1.1)
     - The beat wins and the flag stays set. This cannot happen at the ports,
       because FLUSH is taken only while idle, with no fill read outstanding.

Reset
-----

``rst_n`` is sampled by a port register and passes one more register stage in
each unit. Take edge ``e`` as the first edge that samples ``rst_n`` low. Control
registers load their reset values at edge ``e+2`` and at every edge after it
while the reset lasts. Take edge ``f`` as the first edge that samples ``rst_n``
high again. Edge ``f+1`` is then the last edge at which control registers load
their reset values, and edge ``f+3`` is the first at which a transfer can be
taken on any port. ``rst_n`` must be held low for at least 3 consecutive cycles,
so that every control register sees its reset on at least one edge before the
pipeline releases it. In every cycle from edge ``e+2`` to edge ``f+2``, no ready
or valid output is high.

After reset the unit is disabled, both dictionaries are marked not loaded,
both tag arrays are empty, the table base is zero and the BIST results are
clear. ``cfg_in_ready`` rises at edge ``f+2``, so a word can be taken at edge
``f+3``. The fetch port opens only after an ENABLE packet has been taken.

Reset in the middle of traffic drops every request in flight without a
response and forgets every outstanding fill read. The fetch unit, the flash
controller's read port and the configuration peer must be reset in the same
cycles, because an AXI master cannot drop an outstanding read. Datapath
registers and the memories keep no defined value through reset.

Scan
----

In scan shift (``scan_en`` high) the eight chains run from ``scan_in[i]`` to
``scan_out[i]`` and differ in length by at most one flip-flop. Clock gates are
open while ``scan_en`` is high. Capture runs at the functional clock rate with
``scan_en`` low.
