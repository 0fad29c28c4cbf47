Catania-CDU verification
========================

The top-level testbench ``cdu_tb`` drives the unit through its ports only. It
was written from the Catania-CDU specification and the Catania-CDU interface,
without reference to the RTL, and it takes its expected lines from the test
cases in ``tests/cases``. The sign-off command builds it with Verilator and the
kit's SRAM models and runs it once per entry of the bench's plusargs, from the
project root.

Bench
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Role
   * - ``cdu_tb``
     - Clock from ``+period_ns``, reset, the unit as ``dut``, the reset and
       workload checks, and the test program (one class method per run).
   * - ``core_model``
     - The fetch unit. Issues requests, holds them until taken, and checks
       each response against ``lines.hex`` and ``errors.hex`` and the beat
       errors that a run has armed. Classifies hits and misses from the beats
       read since the request was taken, and measures latency.
   * - ``flash_model``
     - AXI4 read slave over ``flash.hex``. The first beat of a burst is
       ready 8 cycles after its address, then one beat a cycle. Runs may add
       random wait states on both channels, hold all data, or arm SLVERR or
       DECERR on chosen beats. Reads at or past the end of flash get DECERR.
   * - ``cfg_driver``
     - The configuration peer. Sends packets, expects one status word per
       packet in order, and keeps a model of the enable, loaded, idle and
       memory-test state to check every field of every status word.
   * - ``cdu_tb_pkg``
     - Command codes, status bit positions, limits and the failure report.

Inputs are driven on the falling edge and outputs are sampled on the rising
edge. Every failed check prints ``BENCH FAIL`` with the time, the line or
packet and the expected and seen values, and a run stops after 20 of them.
The last line is ``BENCH PASS`` only when no check failed and the run reached
its end. A watchdog ends a run after 200,000 cycles, and every wait for a
response or status word has its own limit.

The bench reads no state inside the unit and sets every variable of its own
at time 0, so the gate-level runs from random and all-ones starts see the same
bench. Nothing is judged before reset has acted.

Checks in every run
-------------------

* Exactly one response per accepted request, in request order, equal to the
  expected line, or with ``fetch_rsp_error`` and all-zero data where an error
  is expected.
* At most 32 requests in flight, and ``fetch_req_ready`` low from reset until
  an ENABLE is taken and after a DISABLE has been answered.
* Fill port: ``araddr`` 16-byte aligned, ``arlen`` at most 15, no burst across
  a 4 KB boundary, at most 4 reads outstanding, entry reads one beat long, and
  ``arvalid``, ``araddr`` and ``arlen`` held until ``arready``.
* Configuration link: the command code, result and state bits of each status
  word, and ``cfg_out_valid`` and ``cfg_out_data`` held until ``cfg_out_ready``.
  ``cfg_in_ready`` must be low once a status word has waited two cycles.
* No ready or valid output high from the second edge after ``rst_n`` is
  sampled low until the second edge after it is sampled high (Catania-CDU
  interface, Reset), and none unknown after reset.

The state model in ``cfg_driver`` decides a result only where the timing
cannot change it. A request taken before the command word and still
unanswered when the status arrives means the unit was draining. Thirty-two
cycles with nothing in flight and nothing outstanding before the packet mean
it was idle. A memory test counts as running for 2,560 cycles after
BIST_START, and a status word that shows it finished earlier is a failure.
Where neither holds, done and refused are both accepted and the model follows
the answer.

Runs
----

The last column names the section of the specification or the interface, or
the finding of the design review (Design review, by its id), that the run
covers.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Plusargs
     - What the run does and checks
     - Covers
   * - ``+test=basic``
     - Reset of 5 cycles, status and BIST_RESULT after reset, setup. Single
       requests in 8 groups: translation miss, hit, translation hit, line 15,
       and the line that crosses a 4 KB boundary, each with the hit or miss
       checked from the beats read. A burst of 48 lines with repeats. One line
       asked for three times while its fill is in flight must be read once.
       With the flash held, exactly 32 requests are taken. Then replacement
       after a flush against a tree pseudo-LRU model: 364 requests one at a
       time, and 30 rounds of 8 to 19 requests held in flight behind a miss,
       each predicted as a hit or a miss. Last, for every entry of the model,
       a hit on it followed in the next cycle by a miss (see Replacement
       model).
     - Catania-CDU interface, Fetch port and Ordering and contention
       (Eviction)
   * - ``+test=workload``
     - Caches the translations of the 73-group run, evicts those lines with 128
       misses in other sets, then streams all 1,168 lines of the run. In the
       window (1,040 lines, 19,968 bytes) an assertion requires a fill beat in
       every cycle, and every beat must follow the one before it, so no beat
       is read twice, group joins included. Then 128 taken branches that miss
       the buffer, a loop of hits over 32 lines and a quiet stretch with the
       unit enabled (see Workload windows).
     - Catania-CDU specification, Throughput; DR-1
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - 2,400 requests (sequential runs, repeats of the last 48, random lines,
       set conflicts, erased and illegal entries) with 25% wait states on both
       fill channels, gaps on the request and configuration links and 30% back
       pressure on status words. Three line beats and one entry beat carry
       armed errors. Every 300 requests a STATUS, a BIST_RESULT, a refused
       ENABLE and FLUSH, or a DISABLE, drain, FLUSH and ENABLE.
     - Catania-CDU interface, Ordering and contention
   * - ``+test=errors``
     - Erased, all-zero, too long and too short entries, with no line read
       made. SLVERR on a beat shared by two lines, read back to back and apart.
       SLVERR on an entry beat, then the entry read again once the error is
       gone. SLVERR on a line with four waiting requests, DECERR on a line
       beat, errors inside a merged stream and on the beat that joins two
       groups. DECERR past the end of flash and SLVERR past the decoded end of
       a line 15 read as 34 bytes, which must not flag the line. Stored
       lengths one byte long and one byte short, and then every decoded
       length from 18 to 34 bytes against a stored length one byte off, each
       in a group of its own. Thirty requests in thirty cycles for one
       failing line, in eight rounds each for a line with an erased entry and
       a line with an errored beat, so that a request is looked up in the
       cycle in which its line fails.
     - DR-7, R2-1, R2-4; Catania-CDU specification, Formats (translation
       table)
   * - ``+test=config``
     - ENABLE refused before the dictionaries are loaded. DISABLE with 32
       requests in flight and the flash held, then ENABLE, FLUSH, TABLE_BASE,
       DICT_LOAD and BIST_START refused during the drain, an unknown code, and
       idle once all are answered. While enabled, the same packets are
       refused and a cached line stays a hit. A table base with its low bits
       set. BIST_START followed at once by DICT_LOAD, ENABLE, FLUSH, TABLE_BASE
       and BIST_START, all refused, then ENABLE refused until both
       dictionaries are loaded again. Three status words held back by the
       peer. Dictionary data words carry command codes in their upper bits.
     - DR-6, DR-8, R2-2, R2-3
   * - ``+test=bist``
     - BIST_RESULT clear after reset, a memory test before any load, result
       bits all zero, ENABLE refused until both dictionaries are loaded, then
       traffic, a second test after traffic and traffic again.
     - Catania-CDU interface, Memory test; DR-8
   * - ``+test=reset``
     - ``rst_n`` low for exactly 3 cycles from the start and at each point
       below. After each reset the first packet must be taken on the third
       edge after ``rst_n`` is sampled high, and the status must show the
       reset state. The table base is zero after reset (group 16 + x reads the
       entry of group x). A fetch held before ENABLE must be taken no later
       than one edge after the ENABLE status. Reset points: inside a fill
       burst, at a fetch response, with a read address waiting, inside a
       dictionary load, with a status word waiting, during a memory test,
       during a drain, between ENABLE and its status, and four random points
       of random traffic.
     - Catania-CDU interface, Reset
   * - ``+test=dr9``
     - Requests G:3, H:0, G:3, G:4 from the case file, back to back, one at a
       time and with wait states, and the same pattern on 12 more lines whose
       successor starts inside a beat. Then eight pairs of lines apart in
       flash, the second starting 1, 2, 4 up to 128 beats past the end of the
       first, requested 12 cycles apart while a read of another page holds
       the address channel. Each line must come back with its own data. The
       same with lines 2^n beats apart for n from 13 to 27, one of them a line
       15 whose entry is patched to put it past the end of flash, in both
       orders, where the far line must carry the error. Then 24 groups whose
       entries are cached, each requested whole while the address channel is
       held, so that bursts fill to 16 beats.
     - DR-9; Catania-CDU interface, Fill port
   * - ``+test=translation``
     - Groups G and G + 256 in turn, singly and back to back. Line 15 with the
       next entry missing and cached, for 34-byte and 18-byte lines, a next
       group placed apart, groups stored in reverse and the last group of
       flash. Streams across group boundaries and across a 4 KB boundary.
       Line 15 and line 0 of the next group queued behind 4 to 9 other misses
       while the address channel is held: the beat they share is read once.
       Groups 32b + x (b from 0 to 7, x from 0 to 13), then groups 256 to 269:
       a group whose set was not taken is looked up again without an entry
       read, and groups 0 to 3 read their entries again. A line of each of
       groups 0 to 255 and then another line of each, which reads no entry.
       With the table base at zero and patched entries, a group of tag 0 and
       then one of tag 1 in each bank of 32 sets, after which the first reads
       no entry. Line 15 whose group and next group are cached but not among
       the two recent entries, which must read no beat past its end.
     - Catania-CDU specification, Formats (translation table) and Units
       (translation)
   * - ``+test=positions``
     - The ``slot_positions`` case: all 320 lines as a stream, a third of them
       singly after a flush, and all again in reverse order.
     - Catania-CDU specification, Formats (compressed line)

Together the runs take about 1.2 s in Verilator on the RTL, after a build of
about 13 s. The sign-off bench check took 14 s with its build on both releases,
against a budget of 40 s (bench, this commit).

Figures
-------

Latency is counted as the interface defines it, only for requests taken with
nothing else in flight and nothing outstanding on the fill port. A response
with no beat of its line read since the request is a hit. A miss counts only
when its entry was not read, and line 15 is left out because its read length
depends on the next group. Every run that sees such a request prints the
largest value.

.. list-table::
   :header-rows: 1

   * - Figure
     - Printed by
     - Goal
   * - ``lines_per_100_cycles``
     - workload: 100 x 1,040 lines over the cycles from the response of the
       line before the window to that of its last line
     - at least 83
   * - ``hit_latency_cycles``
     - basic and other runs with an uncontended hit
     - at most 5
   * - ``miss_latency_cycles``
     - basic and other runs with an uncontended miss, from the edge that takes
       the beat holding the line's last byte
     - at most 11
   * - ``stream_start_ns``, ``stream_end_ns``
     - workload, the edges that ``lines_per_100_cycles`` spans
     - window of at least 500 cycles
   * - ``branch_miss_start_ns``, ``branch_miss_end_ns``
     - workload, around the 128 taken branches
     - power window for the IR-drop limit
   * - ``hit_loop_start_ns``, ``hit_loop_end_ns``
     - workload, from the first accept of the hit loop to its last response
     - window of at least 500 cycles
   * - ``quiet_start_ns``, ``quiet_end_ns``
     - workload, the quiet stretch
     - window of at least 500 cycles

Workload windows
----------------

The workload run measures four windows, one after the other. The branch-miss
window is the power window of the IR-drop limit and is read by name by the
sign-off configuration, so the hit loop and the quiet stretch come after it and
leave its cycles unchanged. Times are those of rising clock edges, except for
the branch-miss window, which starts and ends at falling edges of the test
program. Every window but the branch-miss one must last at least 500 cycles,
or the run fails.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 8 54

   * - Window
     - Start (ns)
     - End (ns)
     - Cycles
     - What the bench asserts
   * - stream
     - 14,728.1
     - 22,528.1
     - 1,248
     - The responses after the start edge up to the end edge are exactly the
       1,040 window lines, in order, with no other response among them. The
       window's lines take 19,968 bytes, no fewer than 60% of their expanded
       size. The fill-beat assertion above holds over the same stream.
   * - branch miss
     - 23,018.8
     - 28,037.5
     - 803
     - Only the checks of every run. The window is left exactly as it was.
   * - hit loop
     - 28,959.4
     - 32,984.4
     - 644
     - No fill beat is read, no response carries the error, and every
       response is a hit by the core model's reading of the beats. A request
       is offered in every cycle until all 640 are taken.
   * - quiet
     - 33,028.1
     - 36,778.1
     - 600
     - No transfer on any port (fetch request and response, read address,
       fill beat, configuration word, status word), and no rise of
       ``fetch_rsp_valid``, ``fill_arvalid`` or ``cfg_out_valid``.

Figures are from the bench at commit 0aca0d4 (run r11), identical in the
default simulator and in Verilator and on the release 1.1 RTL.

* The stream window runs from the edge that shows the response of the line
  before the window to the edge that shows the response of the window's last
  line, the cycles of ``lines_per_100_cycles``.
* The hit loop runs over lines 0 to 31 of group 180. The interface does not say
  which lines back-to-back misses keep in the buffer, so the bench first fetches
  the 32 lines in passes, each with nothing else in flight, until a whole pass
  reads no fill beat. More than 8 such passes fail the run, and 2 are needed
  today. The window then takes 20 passes (640 requests) back to back.
  ``fetch_req_ready`` stays high throughout, so a request is taken in each of
  640 cycles and the last one is answered 5 cycles later.
* The quiet stretch opens once a STATUS packet has been answered with the
  enabled bit set and nothing is in flight, waiting or outstanding on any port.
  The buffer and the translations hold the hit loop's lines. Note that this is
  not the interface's idle state (status bit 24), which needs the unit
  disabled. The data outputs, ``fill_rready``, ``fetch_req_ready``,
  ``cfg_in_ready`` and ``scan_out`` are not judged, because the interface does
  not fix them in this state.

Inside a merged stream the ports cannot tell a hit from a miss, because a line
that hits still has its first and last beats read for its neighbours. The
stream check therefore rests on the response order and on the fill-beat
assertion, which requires every beat from the first line's start to the last
line's end to be read once, in order, one per cycle.

Each window check was run once on a bad input and seen to fail. The bad inputs
were edits to a scratch copy of ``tb/cdu_tb.sv`` outside the repository, run
with ``tb/bench.mk`` in the default simulator and in Verilator
(``SIMULATOR=verilator``).

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Check
     - Bad input
     - Seen failing
   * - Stream responses in order, no other response
     - Line 0x658 requested a second time inside the stream
     - ``line 00658 is not response 802 of the run`` in the default
       simulator. In Verilator the
       fill-beat assertion stops the run first.
   * - Stream compression no better than 60%
     - The bound raised to 70%
     - ``1040 lines in 19968 bytes, under 60% of their expanded size``
   * - Every window at least 500 cycles
     - The bound raised to 1,300 cycles
     - stream (1,248), hit loop (644) and quiet (600) each fail
   * - At most 8 priming passes
     - SLVERR armed on the first beat of loop line 3, which is then never
       installed
     - ``loop lines still read from flash after 8 priming passes``
   * - No fill beat in the hit loop
     - Line 31 left out of the priming passes
     - ``hit loop window: fill beat 00010060 read``
   * - No errored response in the hit loop
     - As above, with SLVERR armed on line 31's first beat
     - ``hit loop window: response at cycle 4688 carries the error``
   * - Every hit-loop response a hit
     - As above
     - ``line 00b5f should have been a hit but was read from flash``
   * - A request offered in every hit-loop cycle
     - Request gaps of 10%
     - ``hit loop window: no request offered``
   * - Hit loop completed
     - One request fewer issued than the window counts
     - ``hit loop window never completed``
   * - Unit enabled before the quiet stretch
     - DISABLE sent before its STATUS
     - ``quiet window: status 71180000 shows the unit disabled``
   * - No transfer and no rising valid in the quiet stretch
     - A fetch of line 0x0BE3 (not in the buffer) and a STATUS packet 100
       cycles into the window
     - fetch request, configuration word, status word, read address, fill beat
       and fetch response each reported, and rises of ``cfg_out_valid``,
       ``fill_arvalid`` and ``fetch_rsp_valid``

Replacement model
-----------------

The interface names the victim as the tree pseudo-LRU entry among the entries
that no request in flight refers to. The basic run keeps such a tree over 64
entries and predicts every request of its replacement part as a hit or a
miss, which the core model then checks from the beats read.

* The tree bits are not reset by a flush, so their state after ENABLE is
  unknown. Every state of the tree is a relabeling of the all-zero state by
  swapping children, and the policy commutes with such swaps, so an empty
  buffer gives the same hits and misses from any state. The model starts from
  all zeros.
* The pool is every other line of groups 60 to 71, so that no two of its lines
  share a beat and a hit is never read from flash for a neighbour.
* In the rounds with requests in flight, the flash holds its data and the
  first request of a round misses, so no request of the round is answered
  before the round ends. Requests are issued four cycles apart. The documents
  do not say how soon a lookup sees the tree update and the entries in flight
  of the lookup before it, so the model predicts no other back-to-back
  lookups.
* The last part takes each entry x of the model in turn. Single hits set the
  tree so that x ^ 1 is the pseudo-LRU entry, x the one after it and x ^ 32
  the first of the other half. Then x is hit and a line that is not in the
  buffer misses in the next cycle. The request for x is in flight at that
  miss, so x must survive, and its next request must hit. Whether the miss
  sees the tree update of the hit is open, so its victim may be x ^ 1 (not
  seen) or x ^ 32 (seen). A request for the line in x ^ 1 tells them apart,
  and the model goes on with the victim that it shows. Each physical entry
  takes every role once, whatever the tree held at the flush. The RTL takes
  x ^ 32 in all 64.

Decisions where the documents are open
--------------------------------------

* Bit 21 of the status word (every macro passed) is not checked before the
  first memory test has finished, because no test has a result then.
* A memory test must finish within 3,000 cycles of BIST_START, as our reading
  of "a little over 2,560 cycles".
* A refused multi-word packet may be answered once its command word is taken.
  Its data words must still be taken and never read as commands.
* The upper 16 bits of dictionary data words are ignored.
* An entry with illegal lengths (erased or all zero) need not be kept in the
  translation cache, so the translation run does not check whether it
  replaced the group that used its set before.
* The bench and the four-state test check the reset edges that the interface
  document gives: the last reset load at edge f+1 and the first transfer at
  edge f+3.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic, and the
bars are 26 and 14 caught. ``make signoff`` and CI judge both releases with
the default draw. ``make mutant-draws`` (``mutants.mk``) runs draws 2, 3 and 4
on both RTLs, each as ``signoff run CONFIG --only mutants --seed N`` into its
own folder under ``build/mutants`` (for example ``cdu_eco_seed3``), after
``make eco-source`` for release 1.1. It prints the counts and the survivors of
every draw and fails if any draw failed. ``make -j2 mutant-draws`` runs two
draws side by side. Note that ``--seed`` also moves the other sampled points
of a whole run, which ``--only mutants`` leaves out. A draw also fails when its
exit status, its ``report.json`` or the mutant check in it is missing. The
target was seen to fail on draws 3 and 4 before the checks below and on draw 4
after them, and on a draw folder without ``report.json``.

The counts after the checks that this section adds are from run r11 (``make
signoff`` for the default draw, ``make mutant-draws`` for draws 2 to 4, from a
clean checkout of commit 0aca0d4). The counts before are the same draws on the
bench without those checks. Both releases drew the same mutants with the same
verdicts in every draw, except that draw 2 on release 1.1 also takes the fill
master's ``error_beat`` stuck at 0, which the errors run catches.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - Control, before
     - All modules, after
     - Control, after
   * - default
     - 29 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20
   * - 2
     - 27 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
   * - 3
     - 24 of 30 (fails)
     - 16 of 20
     - 26 of 30
     - 18 of 20
   * - 4
     - 20 of 30 (fails)
     - 18 of 20
     - 25 of 30 (fails)
     - 18 of 20

Draw 4 still misses the bar over all modules by one, so ``make mutant-draws``
fails on ``cdu_seed4`` and ``cdu_eco_seed4``. Its five survivors over all
modules are listed below, and none of them changes a port in a way that the
documents fix.

Mutants that the command proves to change no output, or sets aside as
changing only a macro's pins while idle, are not counted and are not
survivors:

* default: 0 and 12 equivalent (``fill_master`` ``contiguous`` and a tag bank
  clock-gate enable held high),
* draw 2: 6, 12 and 16 equivalent, 15 and 21 set aside,
* draw 3: none,
* draw 4: 14 and 18 equivalent, 11, 13, 93 and 104 set aside.

Survivors
~~~~~~~~~

Every survivor of the eight draws, by draw and number (release 1.0's
numbering, which release 1.1 shares), with its answer. "Stays" means that
no check at the ports can reach it, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Draw
     - Place and change
     - Answer
   * - default 30
     - ``line_tags``, bit 26 of the reset value of ``second_onehot`` inverted
     - Stays. The register takes its next value at the first edge after
       reset and is read only by a lookup, which cannot come before the
       fetch port opens.
   * - default 98
     - ``fill_master``, ``build_valid`` left out of ``quiet``
     - Stays. A burst is built only for a line whose request is in flight,
       so the fetch queue is never quiet while a build is open.
   * - default 107
     - ``memory_bist``, dictionary write enable high in every march operation
     - ``tests/bist_fault``, stuck cell in lane 2's high dictionary
   * - 2: 0, 3: 27, 4: 31
     - ``decode_lane``, a dictionary read enable high in every cycle (lane 7
       low, lanes 0 to 3 both, lane 5 both)
     - Stays. The extra reads go to data that no slot takes, a read during a
       dictionary load returns the written word, and ``fetch_rsp_data``
       changes only with ``fetch_rsp_valid``.
   * - 2: 5
     - ``slot_locator``, stored length not compared for a decoded length of
       26 bytes
     - errors, every decoded length against a stored length one byte off
   * - 2: 10
     - ``sram_line``, BIST write enable of line-buffer macro 0 held high
     - ``tests/bist_fault``, stuck cell in line-buffer macro 0 (new)
   * - 2: 90, 3: 96
     - ``line_aligner``, buffer error bits loaded in every cycle, or buffer
       byte 30 loaded when a line ends
     - Stays. Only bytes at or past the buffered count change, and those
       are loaded again before they are used.
   * - 2: 91
     - ``cdu``, idle without the aligner's empty term
     - Stays. A line is in the aligner only while its request is in flight,
       so the fetch queue is not quiet then.
   * - 3: 14
     - ``clock_gate``, tag bank 2 of the translation clocked on the falling
       edge
     - Stays. The tag is written half a cycle early, in the cycle of the
       install, and no lookup reads the tags in that cycle.
   * - 3: 16
     - ``memory_bist``, the first march element writes every word twice
     - Stays. The test takes 256 more cycles but still ends within the 3,000
       cycles that the interface allows, and the result is the same.
   * - 3: 22, 3: 26, 4: 30
     - ``line_tags``, the choice between the two victim candidates, or the
       second candidate (bit 0 of ``first_onehot`` in ``swap``, entry 32
       never available as the second, one term of ``chosen_second``
       inverted)
     - basic, a hit followed at once by a miss for every entry
   * - 3: 28
     - ``fill_master``, the end of the last line also loaded by entry reads
     - Stays. A line that follows another in flash is then read from its
       own start when an entry read went out between them, and the
       interface does not say whether such lines go out back to back. A
       line is taken as following an entry read only where it starts at that
       entry's address plus a length from an unrelated cache slot.
   * - 3: 92
     - ``fetch_queue``, the head taken as done by any line
     - Stays. Lines finish in the order of their misses, so the head is never
       waiting while another line finishes.
   * - 3: 100
     - ``translation``, a tag write in bank 4 writes all 32 sets
     - translation, a tag write changes its own set only
   * - 3: 108
     - ``translation``, line 15 does not wait for a cached next entry that is
       not among the recent entries
     - translation, line 15 with its next entry cached reads no beat past
       its end
   * - 4: 1
     - ``line_aligner``, error bit of window byte 7 masked for lines of known
       length
     - Stays. No beat brings byte 7 alone, and the bytes beside it carry the
       same error.
   * - 4: 2
     - ``translation``, bit 4 of one set's tag read as 1 (``set_tag[194]``
       as the command names it, tag bank 6 set 25 in its netlist, which is
       set 217)
     - translation, every set keeps its entry
   * - 4: 5
     - ``fetch_queue``, a request that finds its line pending misses the
       line's failure in the same cycle (bit 3 of the entry)
     - errors, thirty requests in thirty cycles for a failing line
   * - 4: 7
     - ``line_tags``, failed entry 7 becomes invalid while requests still
       refer to it
     - Stays. Failed and invalid entries behave alike at every output.
   * - 4: 19
     - ``fill_master``, address bit 25 left out of the page compare
     - dr9, lines 2^n beats apart past the end of flash
   * - 4: 27
     - ``fill_master``, the room of an open burst not limited by its 16 beats
     - dr9, whole groups requested while the address channel is held
   * - 4: 28
     - ``memory_bist``, translation macro write enable inverted
     - ``tests/bist_fault``, stuck cell in the translation macro of entry
       bits 63 to 0 (new)
   * - 4: 32
     - ``translation``, a prefetch of the next entry may take the slot of the
       head's group
     - Stays. The head's group is then read from the macro again, which only
       delays later lookups. No output value and no latency that the
       interface limits changes, and the workload window still takes a beat
       in every cycle.
   * - 4: 96
     - ``fill_master``, ``quiet`` from the port register alone
     - Stays. Every outstanding read belongs to a request in flight, so the
       fetch queue is not quiet while one is outstanding.
   * - 4: 102
     - ``fill_master``, an open burst closed when no line waits instead of
       when the next line does not follow
     - Stays. Only the burst lengths and issue times change. A line that
       follows another still starts at the beat after it, so no beat is read
       twice, and the workload window still takes a beat in every cycle.

The three memory-test survivors show only with a faulty macro, because a
macro that writes and reads in one cycle returns the written word. Each was
applied by hand to a copy of the RTL in ``build/mutants/bist_fault`` and
``tests/bist_fault/run.sh`` was run on it with ``RTL`` pointing at the copy.
Each failed on exactly the case named above, with the result bit of the
faulty macro clear, and passed every other case.

Checks added and seen failing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check below follows from the interface or the specification and reads
only the ports. Each fails on the survivor that it answers: the draws after
the change list those mutants as caught by the run named, and
``mutants/runs/NUMBER.log.cmd`` in the draw's folder repeats the failing run.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Check
     - Run
     - Failure seen on the mutant
   * - A hit followed in the next cycle by a miss, for every entry, with
       either victim that the documents allow and the hit line kept
     - basic
     - 3: 22 and 26 and 4: 30, a line predicted as a hit or a miss read the
       other way
   * - Every decoded length against a stored length one byte off
     - errors
     - 2: 5, the 26-byte line answered without the error
   * - Thirty requests in thirty cycles for one failing line
     - errors
     - 4: 5, five requests never answered
   * - Every set keeps its entry
     - translation
     - 4: 2, the entry of group 217 read again
   * - A tag write changes its own set only
     - translation
     - 3: 100, the entry of the tag 0 group in bank 4 read again
   * - Line 15 with its group and next group cached reads no beat past its
       end
     - translation
     - 3: 108, the beat after line 15 read
   * - Lines 2^n beats apart past the end of flash
     - dr9
     - 4: 19, the line in flash answered with the error
   * - Whole groups requested while the address channel is held
     - dr9
     - 4: 27, reads of 17 and 18 beats
   * - Stuck cells in translation macro 0 and line-buffer macro 0
     - ``tests/bist_fault``
     - 4: 28 and 2: 10, result bit 16 or 18 clear

While writing these checks we found that the Verilator release on this
machine (5.046) can lose a change to a local variable made inside a loop of a
class task when the loop holds both ``continue`` and a timing control. The new
checks avoid that form. The two older loops of that form (the joins in the
translation run and the pairs apart in the dr9 run) were checked by printing
their counters, which were right.

Earlier checks
~~~~~~~~~~~~~~

The default draw first caught 25 of 30 and 16 of 20. These checks were added
then, each for a survivor that the bench did not observe:

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Survivor
     - Check added
     - Run
   * - ``fill_master`` ``build_next`` bit held at 1 while a burst waits
     - Lines apart in flash, queued while the address channel is held, each
       come back with their own data
     - dr9
   * - ``fetch_queue`` ``pinned_next`` bit 44 inverted
     - Replacement rounds with requests in flight against the tree model
     - basic
   * - ``line_tags`` ``touched`` bit stuck, so the tree misses an update
     - Replacement one request at a time against the tree model
     - basic
   * - ``translation`` ``s2_next_near`` inverted, line 15 read as 34 bytes
     - Every beat of the workload window read once and in order
     - workload
   * - ``translation`` ``head_next_group`` loaded while the head waits
     - Line 15 held among misses with line 0 of the next group behind it, the
       shared beat read once
     - translation
   * - ``translation`` tag bank write enable inverted
     - Entries of sets that no other group took are not read again
     - translation

Coverage
--------

``signoff run signoff/cdu.toml --only coverage`` requires 90% of lines and of
branches over all runs.

.. list-table::
   :header-rows: 1

   * - Measure
     - Before the bench changes
     - After, with the exclusions below
   * - Lines
     - 932 of 940 (99.1%)
     - 935 of 935 (100%)
   * - Branches
     - 384 of 394 (97.5%)
     - 381 of 382 (99.7%)

The bench changes added no coverage points, and the gain comes from the
exclusions in ``signoff/cdu.toml``, each for code that no input can reach in
this build:

* the skid register of the fill master, which takes a beat only when the line
  aligner holds one back. At eight lanes the slot locator takes a window in
  every cycle, so the aligner never does. The lane test at four lanes fills
  it.
* the failure flag of ``sram_bist_compare``, set only by a faulty macro
  (reached by ``tests/bist_fault``).
* the wait in ``translation`` for an entry read of the head's group whose tag
  no longer hits. Tags change only in WAIT_ENTRY or at a flush while idle.
* the default arms of the translation lookup state, whose fourth code is
  never written.

One branch stays uncovered and counted: ``translation.sv`` line 287, FAILING
with ``advance`` low. FAILING follows an entry read, nothing is emitted behind
an entry read until its beat returns, so the output register is empty then
and ``advance`` is high. No exclusion is listed for it because its text
(``if (advance) begin``) also matches covered branches.

Outside sign-off
----------------

These scripts exit with a non-zero status on failure. Each was also run on a
bad input and seen to fail, as listed.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Script
     - What it runs and checks
     - Seen to fail on
   * - ``tests/bist_fault/run.sh``
     - The bist run with our own models of the three macros
       (``tests/bist_fault/macro_stuck.v``), with one data bit stuck at 0 in
       every instance whose path contains ``+fault_instance``. The result
       must name exactly those macros: lane 5's low dictionary with read data
       bit 5 stuck (bit 11), every high dictionary (bits 0, 2 to 14), lane
       2's high dictionary with bit 9 of word 77 stuck in the array (bit 4),
       the translation macro of entry bits 63 to 0 with bit 33 of word 200
       stuck (bit 16), and line-buffer macro 0 with bit 50 of word 37 stuck
       (bit 18).
     - an expected result of zero with a fault, and each stuck cell with a
       copy of the RTL that holds that group's BIST write enable high in
       every march operation, or inverts it (see Mutants)
   * - ``tests/lanes/run.sh``
     - basic and both random seeds at 4 and 6 lanes, from a copy of the top
       with its default ``LANES`` changed, since the bench never overrides a
       parameter. The throughput goal holds at 8 lanes only, so the workload
       run is not among them (DR-10).
     - a copy of ``rtl/slot_distributor.sv`` that takes the slot's lane
       modulo 8 (all three runs at 6 lanes fail)
   * - ``tests/xcheck/run.sh``
     - ``xcheck_tb`` in four states from an all-unknown start, with ``rst_n``
       low for the minimum 3 cycles at the start and again inside a fill
       stream. Data inputs are unknown whenever their valid is low and
       ``scan_in`` always. From the third edge after ``rst_n`` is first
       sampled low, no control output (``fetch_req_ready``,
       ``fetch_rsp_valid``, ``fetch_rsp_error``, ``fill_arvalid``,
       ``fill_rready``, ``cfg_in_ready``, ``cfg_out_valid``, ``scan_out``)
       may be X or Z at any edge. The traffic loads the dictionaries, fetches
       merged misses, hits, a line 15 and failing lines, drains a DISABLE and
       runs a memory test. The run also fails when no control output was
       unknown before reset acted, since the start was then not unknown.
     - a copy of ``rtl/fill_master.sv`` without the reset of ``fill_rready``
       (``fill_rready`` unknown from the first judged edge on)

The scripts take the simulator from the project's simulator make include
through ``tb/bench.mk``. ``tests/bist_fault`` and ``tests/lanes`` also run in
Verilator (``SIMULATOR=verilator``). ``tests/xcheck`` always uses the
include's default simulator, which runs in four states. Every script takes
``BUILD`` for its build folder, and ``tests/lanes/run.sh`` and
``tests/xcheck/run.sh`` take replacement RTL files as arguments, which is how
the bad inputs above were run.

Results of the last runs, on the RTL at commit b1f58e2:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``tests/bist_fault/run.sh``
     - 5 of 5 faults found, each with exactly the expected result bits
       (run r11)
   * - ``tests/lanes/run.sh``
     - 6 of 6 runs pass at 4 and 6 lanes, miss latency 11 cycles at both
   * - ``tests/xcheck/run.sh``
     - 6,607 edges judged, none with an unknown control output, 109
       responses (4 with the error), 19 status words

Release 1.1
-----------

Release 1.1 adds status bit 18, the fill error flag (Catania-CDU interface, Fill
error flag). Its bench and model changes are ``eco/bench.patch``, applied with
the RTL patch to a copy of the sources (``make eco-source``), and the sign-off
configuration ``signoff/cdu_eco.toml`` reads that copy. The patch leaves the
workload run as it is, so release 1.1's bench measures the same four windows.

* The model gains the flag, stepped one edge at a time, and the bit 21 to 0
  field of every status word. ``tests/test_model.py`` has five more tests of it.
* Every run checks bit 18 of every status word but BIST_RESULT's against the
  flag as it stands after the edge that loaded the word, from every fill beat
  taken with RRESP bit 1 set. Bits 17 to 0 are still checked as zero.
* ``+test=fill_error``, the twelfth run, sets the flag by an errored line beat,
  an errored translation entry and an errored beat past line 15's decoded end
  (the line itself is returned without error), keeps it through DISABLE,
  ENABLE, traffic, a refused FLUSH and the memory test (BIST_RESULT bit 18
  stays 0), and clears it by FLUSH and by reset: reset alone, reset in the
  middle of traffic, and a STATUS whose word is taken in the first cycle after
  reset ends. It moves an errored beat against a stream of STATUS packets one
  cycle at a time until one word is loaded at the beat's edge ``b`` (bit 18
  clear) and one at ``b+1`` (bit 18 set), and fails if 16 trials do not give
  both.
* The config unit's unit test drives ``fill_error_beat`` and checks the flag
  set, kept through ENABLE and a refused FLUSH, cleared only by a FLUSH that is
  carried out, and an errored beat at the FLUSH's load edge winning over it.
  The fill master's unit test checks the new ``error_beat`` output.

Faults planted by hand in a scratch copy of the patched RTL, each caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs
   * - A refused FLUSH clears the flag
     - random seeds 1 and 2, fill_error; config unit unit test
   * - ENABLE clears the flag
     - random seeds 1 and 2, errors, translation, fill_error; config unit unit
       test
   * - Entry beats never set the flag
     - random seed 2, fill_error; fill master unit test
   * - A FLUSH wins over a beat in the same cycle
     - config unit unit test (the case cannot arise at the ports)
   * - The flag is set one edge early
     - fill_error (the edge trial)
   * - The flag is set one edge late
     - random seeds 1 and 2, fill_error
   * - The flag is ORed into BIST_RESULT bit 18
     - random seed 2, fill_error

Release 1.0's bench fails on the patched RTL, as it must: random seeds 1 and 2,
errors and translation read bit 18 set where they expect 0.

The ECO's sign-off uses the default draw, as release 1.0's does. That draw
takes no mutant in the new logic. Draw 2, which ``make mutant-draws`` runs,
takes the fill master's ``error_beat`` stuck at 0, and the errors run catches
it. No draw leaves a survivor in the new logic (see Mutants). Coverage on the patched RTL is 100% of lines and 99.74% of branches, the
new logic fully reached.
