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
about 13 s. The sign-off bench check took 38 s with its build on the patched
copy, against a budget of 40 s (run r20).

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
default simulator and in Verilator and on the release 1.1 RTL. The bench gives
the same window edges on release 2.0 (run r12) and on the patched copy of
release 2.4 (run r20).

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

Frozen RTL and patched copy
---------------------------

Release 2.4 is release 2.2's layout with three RTL mends made as an ECO on its
spare cells. ``rtl/`` and ``tests/`` hold release 2.2's sources, frozen so
that ``make`` rebuilds its routed database. ``eco/rtl.patch`` holds the mends
and is exactly release 2.3's RTL change. ``eco/bench.patch`` holds the tests
that changed with them: the port fault tests, the gate test list without the
memory test's ``running`` term, and the survivor list of mutant draw 3. ``make
eco-source`` applies both patches to a copy in ``build/eco/source``, with its
own design description ``build/eco/design.json``. The bench in ``tb/`` is the
same for both.

The release's function is the patched copy's, and the sign-off judges it. The
frozen RTL is still tested in CI, because the layout's database is built from
it. The checks run as follows:

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Check
     - Frozen RTL (``rtl/``)
     - Patched copy
   * - Bench, default mutant draw and coverage (``signoff run --only
       lock,design,bench,mutants,coverage``)
     - CI, with ``signoff/cdu.toml``
     - CI and ``make signoff``, with ``signoff/cdu_eco.toml``
   * - Bench on the reference synthesis and the final netlist (the
       sign-off's gate-level check)
     - not run
     - ``make signoff``
   * - Unit tests (``tests/unit/run.sh all``)
     - CI
     - CI, in the copy
   * - Four-state check (``tests/xcheck``)
     - CI
     - CI and ``make signoff`` (``make eco-tests``)
   * - Faulty-macro runs (``tests/bist_fault``) and lane counts
       (``tests/lanes``)
     - not run
     - CI and ``make signoff`` (``make eco-tests``)
   * - Gate tests
     - CI (``make gate-tests``), 74 cases
     - CI and ``make signoff`` (``make eco-tests``), 73 cases
   * - Mutant draws 2 to 4
     - ``make mutant-draws``, outside CI
     - ``make eco-mutant-draws``, outside CI
   * - Equivalence
     - ``make equivalence`` and ``make equivalence-placed``, on demand
     - ``make equivalence-final`` (CI), the sign-off's equivalence checks
       (``make signoff``)

The port fault tests fail on the frozen RTL, which still has the three faults
(see Port fault tests), so they run only in the patched copy. ``make
eco-synth`` synthesizes the patched RTL as the flow synthesizes release 2.2,
as the reference of the sign-off's equivalence check. That netlist (54,092
cells in run r20) is never laid out.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic, and the
bars are 26 and 14 caught. CI judges the default draw on both RTL sets, and
``make signoff`` on the patched copy. ``make mutant-draws`` (``mutants.mk``)
runs draws 2, 3 and 4 on the frozen RTL, each as ``signoff run
signoff/cdu.toml --only mutants --seed N`` into its own folder under
``build/mutants`` (for example ``cdu_seed3``). ``make eco-mutant-draws`` runs
the same target from the copy's root, on the patched RTL with the copy's
survivor list. It prints the counts and the survivors of every draw and fails
if any draw failed (``scripts/mutant_counts.py``, which ``make mutant-counts``
runs again on finished draws). ``make -j2 mutant-draws`` runs two draws side by
side.
Note that ``--seed`` also moves the other sampled points of a whole run, which
``--only mutants`` leaves out. A draw also fails when its exit status, its
``report.json`` or the mutant check in it is missing.

The mutant check runs the bench alone, and the bench is locked. A survivor is
therefore answered by one of our own tests outside the bench (a unit test of
``tests/unit`` or ``tests/bist_fault``), or it stays with a reason. These tests
do not move the sign-off counts below.

``tests/mutants/survivors`` lists survivors of the other draws with their
answers, in the format of the gate tests' list: one survivor a line, named by
draw and number (``cdu_seed3.24``), with ``caught-by=`` fields that name runs
of ``tests/unit/control.mk`` and then the reason. Beside it,
``NAME.patch`` applies that mutant to ``rtl/``. Each patch was written from the
draw's mutated netlist (``mutants/mutated.v`` of the draw folder), where the
mutant's select bit shows which register or bank it reaches, because the text
of the change names only the statement. For a draw given a list, the count:

* refuses the list when a ``caught-by`` run is not in ``control.mk``, a patch
  is missing or a line has no reason,
* fails when a listed name is not a survivor of the draw, when a patch does
  not change the file that the draw names within five lines of the named line,
  or does not apply with no fuzz,
* runs every listed unit test on the unchanged RTL, where it must pass, and on
  the patched copy, where it must fail or hang, and fails on a run that gives
  no verdict line,
* passes a draw that meets both bars by the sign-off count as before, and a
  draw that misses one only when every survivor is listed and the survivors
  that a unit test catches bring each item to its bar. A survivor listed with
  a reason alone counts as not caught.

``make mutant-counts-bad-inputs`` runs the count on a made-up draw 3 with the
list as it stands, which must pass, and on 14 broken copies, each of which
must fail with its own message: an unlisted survivor, an equivalent survivor
listed as caught by ``line_tags``, a run that is not in ``control.mk``, a
missing patch, a line without a reason, a patch at another line or in another
file, a patch that no longer applies, a patch that breaks the compile, a
listed survivor that the draw caught, a count still under the bar with the
unit tests, an item text that does not parse, a failed check with every item
at its bar and a missing report.

The table gives run r12 on the release 2.0 RTL of commit d0f3325, which is
the frozen RTL of ``rtl/``: the default draw from ``signoff run
signoff/cdu.toml --only mutants`` and draws 2 to 4 from ``make mutant-draws``.
The counts of run r11 were taken on the release 1.0 and 1.1 RTL, before the
clock gates, and do not apply to this RTL. On the patched copy the default
draw of run r20 gave the same counts, the same equivalent and set-aside
mutants and the same eight survivors.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control
     - Equivalent
     - Set aside
   * - default
     - 27 of 30
     - 15 of 20
     - 0, 103
     - 17
   * - 2
     - 27 of 30
     - 18 of 20
     - 7, 16, 111
     - 19, 90, 105
   * - 3
     - 25 of 30 (fails)
     - 18 of 20
     - 26
     - 13
   * - 4
     - 26 of 30
     - 15 of 20
     - 7, 24, 93, 94
     - 111

Draw 3 misses the bar over all modules by one mutant (25 against 26) by the
sign-off count. Its seven survivors are in ``tests/mutants/survivors``: five
are caught by a unit test and two are equivalent over the reachable states, so
the draw passes with 29 of 30 and 19 of 20 (``cdu_seed3: pass with unit
tests``). A rerun of draw 3 on the RTL of commit d0f3325 gave the same 25 of 30
and 18 of 20 and the same survivors as run r12. Draw 4 meets that bar exactly,
and the default draw and draw 4 meet the control bar with one mutant to spare.

Run r20 ran draws 2 to 4 on the patched copy (``make eco-mutant-draws``, about
13 minutes for the three, with four cores each). The target then stopped,
because its count step found no Makefile in the copy's root, and the count was
run by hand in the copy (``make -f mutants.mk mutant-counts``). The target now
calls the draws and the count apart, and in that form it ran through to its
count at commit 433f64f with the same results. The counts equal run r12's:
draw 2 27 of 30 and 18 of 20, draw 3 25 and 18, draw 4 26 and 15, and the
count ended ``mutant draws passed``. Draws 2 and 4 keep run r12's survivors,
and in draw 4 the numbers past 106 move up by one (4: 107 and 109 are 108 and
110), because the flush term of the fill master's ``last_valid`` adds a
mutant. That mutant, 4: 106, the reset term stuck at 0, is proved equivalent,
because no request is taken before an ENABLE, whose flush clears the register.
Draw 3 draws 13 in place of 31. 3: 13 holds entry macro 0's read capture open
and is caught by the smoke test's quiet check (below), so draw 3 passes with
29 of 30 and 19 of 20 (``cdu_seed3: pass with unit tests``).

Equivalent mutants are those that the command proves to change no output. It
sets aside, without proof, those that change only a macro's idle pins, unused
reads or word order, or scan mode, and draws others in their place. Neither
kind is counted.

Survivors
~~~~~~~~~

Every survivor of the four draws of run r12 on the frozen RTL, and 3: 13,
which draw 3 draws on the patched RTL in place of 31, by draw and number, with
its answer. Each mutant was applied by hand to a copy of the RTL outside the
repository, and the unit test of its unit (``tests/unit/run.sh TARGET``, with
``decode_datapath`` for the datapath units and ``cdu_smoke`` for the top) was
run on the copy, and ``tests/bist_fault/run.sh`` for 2: 12. The test named in
the answer fails on the copy and passes on the RTL. "Stays" means that the unit
test passes on the copy and no check at the ports can reach the mutant, for
the reason given. Checks marked (new) are described below.

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Draw
     - Place and change
     - Answer
   * - default 3
     - ``memory_bist``, ``dict_bist_clear`` inverted
     - ``memory_bist``, the run with a faulty lane 3 low dictionary
       (``+fault=7``) reads result 000000. Also the test ports held in
       reset (new).
   * - default 13
     - ``fill_master``, skid gate opened on ``port_valid`` inverted
     - ``fill_master`` with stalls (``+stalls=30``), 17 beats never
       delivered
   * - default 29
     - ``fill_master``, bit 3 of descriptor entry 2 (length bit 2) cleared in
       every cycle in which the write pointer rests on the entry
     - ``fill_master``, full descriptor queue (new), descriptor 610 read as
       001a1 for 001a9
   * - default 92
     - ``memory_bist``, ``entry_bist_clear`` loaded from ``state == IDLE``
       in place of ``state == CLEAR``
     - ``memory_bist``, idle test ports and gates (new), 40 compare clock
       edges in 20 idle cycles
   * - default 99
     - ``fill_master``, ``build_valid`` left out of ``quiet``
     - ``fill_master``, ``quiet`` while a read is due (new), quiet with an
       entry beat due
   * - default 100
     - ``memory_bist``, ``entry_bist_clear`` not held in reset
     - ``memory_bist``, test ports held in reset (new)
   * - default 109
     - ``fill_master``, descriptor entry 0 loaded in every cycle in which the
       write pointer is on it
     - ``fill_master``, full descriptor queue (new), descriptor 640 taken
       with the waiting request's entry
   * - default 110
     - ``memory_bist``, dictionary write enable high in every march
       operation
     - ``memory_bist``, 2,560 dictionary writes counted for 1,280
   * - 2: 0
     - ``decode_lane``, lane 7's low dictionary read enable high in every
       cycle
     - Stays. The extra reads go to data that no slot takes, a read during a
       dictionary load returns the written word, and ``fetch_rsp_data``
       changes only with ``fetch_rsp_valid``.
   * - 2: 12
     - ``sram_line``, BIST write enable of line-buffer macro 0 held high
     - ``tests/bist_fault``, stuck cell in line-buffer macro 0, result bit
       18 clear
   * - 2: 15
     - ``sram_bist_compare``, compare gate of lane 5's low dictionary held
       open
     - ``memory_bist``, idle test ports and gates (new), 440 compare clock
       edges in 20 idle cycles
   * - 2: 92
     - ``cdu``, idle without the aligner's empty term
     - Stays. A line is in the aligner only while its request is in flight,
       so the fetch queue is not quiet then.
   * - 2: 95
     - ``line_tags``, tree gate opened on ``touch_valid`` inverted, which
       also delays the tree update of a lookup that has no lookup after it
     - ``line_tags``, idle gates (new), 20 edges in 20 idle cycles
   * - 3: 0
     - ``line_tags``, state gate of bank 1 held open (``done_in_bank``
       term)
     - ``line_tags``, idle gates (new), 20 edges in 20 idle cycles
   * - 3: 13 (patched RTL)
     - ``sram_translation``, entry macro 0's read capture gate held open
       (``read_issued`` high after reset)
     - ``cdu_smoke``, quiet unit, 20 gated clock edges in 20 quiet cycles
       on entry 0's capture gate (the patch holds both entry macros so)
   * - 3: 16
     - ``memory_bist``, the first march element writes every word twice
     - ``memory_bist``, 1,536 dictionary writes counted for 1,280
   * - 3: 24
     - ``line_tags``, a failed translation of entry 56 (bank 7, entry 0)
       leaves it INVALID in place of FAILED
     - Stays. Neither state matches a lookup, the victim choice does not
       read the state, and every event moves a FAILED entry where it moves an
       INVALID one, apart from the release to INVALID. Only bank 7's state
       gate opens less often. See the note below the table.
   * - 3: 25
     - ``line_tags``, state gate of bank 3 held open (``failed_in_bank``
       term)
     - ``line_tags``, idle gates (new), 20 edges in 20 idle cycles
   * - 3: 31 (frozen RTL)
     - ``slot_locator``, ``group_low_valid`` high in every cycle after reset
     - ``cdu_smoke``, quiet unit (new), 600 gated clock edges and macro
       accesses in 20 quiet cycles. The extra decodes of lanes 0 to 3 reach
       no output, because the line assembler takes their slots on the hub's
       own valid, when the lanes hold the line's slots.
   * - 3: 95
     - ``fetch_queue``, the head taken as done by any line
     - ``fetch_queue``, request 27 passed through without its line
   * - 3: 99
     - ``line_aligner``, buffer byte 30 loaded when a line ends
     - Stays. Lines are 18 to 34 bytes long, so at most 15 bytes are left
       after a line ends. Byte 30 is read only while more than 30 bytes are
       buffered, which takes a beat accepted without a line end, and every
       such beat loads byte 30 first.
   * - 4: 1
     - ``line_aligner``, error bit of window byte 7 masked for lines of known
       length
     - Stays. Byte 7 of a line shares its beat with byte 6 or byte 8, both
       inside every legal length, so the line is flagged all the same.
   * - 4: 2
     - ``line_tags``, a line done with an error leaves its bank 0 entry
       INVALID in place of FAILED
     - Stays. Neither state matches a lookup, and the victim choice skips
       pinned entries in any state.
   * - 4: 21
     - ``line_tags``, a miss in bank 4 does not mark its entry PENDING
     - ``line_tags``, a lookup beside the line's done strobe finds no
       pending entry
   * - 4: 25
     - ``line_tags``, in bank 3 ``entry_failed[j]`` reads entry j ^ 2
     - Stays. ``failed_in_bank`` is the OR of all eight flags, and the
       changed index only reorders them, so the mutant is equivalent.
   * - 4: 95
     - ``memory_bist``, ``dict_bist_enable`` not reset
     - ``memory_bist``, test ports held in reset (new)
   * - 4: 98
     - ``fill_master``, ``skid_last`` inverted
     - ``fill_master`` with stalls (``+stalls=30``), 5 reads outstanding
   * - 4: 100
     - ``fill_master``, ``quiet`` from ``out_valid`` alone
     - ``fill_master``, ``quiet`` while a read is due (new)
   * - 4: 107
     - ``fill_master``, descriptor entry 0 loaded in every cycle in which the
       write pointer is on it (``desc_push`` term)
     - ``fill_master``, full descriptor queue (new), descriptor 640 taken
       with the waiting request's entry
   * - 4: 109
     - ``fill_master``, an open build closed in a cycle with no run waiting
     - Stays. With no run waiting, ``run_first`` has advanced to the build's
       next beat, so ``continues`` holds unless the build is already closed
       (an entry read, 16 beats or a page end). The extra close then changes
       nothing.

Of the 29 survivors, 8 were already caught by an existing test, 13 are caught
by the checks below, and 8 stay.

The rows of draw 3 follow ``tests/mutants/survivors``, whose patches come
from the draw's mutated netlist. Run r12 had applied 3: 24 by hand as a failed
translation that leaves every entry of bank 7 VALID, which the tag unit test
catches. The drawn mutant touches entry 56 alone and leaves it INVALID, and the
tag unit test passes on it, so 3: 24 stays with the reason above. The check of
failed translations in every entry still holds the tags to their failure rule
and was seen failing on the hand copy. 3: 31, listed as staying in run r12, is
now caught by the smoke test's check of a quiet unit. The other rows of draws
2, 4 and the default draw were applied by hand in run r12 and have no patch.

Checks added in run r12
~~~~~~~~~~~~~~~~~~~~~~~

Each check follows from the Catania-CDU specification (Internal interfaces,
Clock gating) or the idle state of the Catania-CDU interface (Configuration
link), and was seen failing on the mutants named. The checks on gated clocks
hold a gate to its purpose. An enable wider than its bank's load conditions
changes no output, so only the gated clock shows it.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Check
     - Unit test
     - Failure seen on the mutant
   * - From the second edge of reset, the three clears high and every other
       test port signal low
     - ``memory_bist``
     - default 3 and 100, 4: 95, ``test ports not held in reset``
   * - After reset and after each test, every test port signal low and no
       edge on the memory-test gate or any of the 22 compare gates in 20
       cycles
     - ``memory_bist``
     - default 92 and 2: 15, 40 and 440 edges
   * - No edge on the tree gate or any state or tag bank gate in 20 cycles
       with no lookup, line event or flush
     - ``line_tags``
     - 2: 95, 3: 0 and 3: 25, 20 edges each
   * - Each of 32 lines fails its translation twice, each request must miss,
       and the failures must reach all 64 entries
     - ``line_tags``
     - a hand copy that leaves every failed entry of bank 7 VALID (first
       taken for 3: 24), ``outcome HIT entry 57, expected MISS``
   * - ``quiet`` low while a line beat, an entry beat or a descriptor is
       due, and an entry read with nothing else in flight
     - ``fill_master``
     - default 99 and 4: 100, ``quiet with 0 beats, 1 entry beats and 0
       descriptors due``
   * - 64 line requests with descriptors held back until the queue is full,
       then taken one at a time, so that the full queue's head rests on each
       of the 32 entries
     - ``fill_master``
     - default 29, ``descriptor 610: 001a1, expected 001a9``; default 109
       and 4: 107, ``descriptor 640: 3eb2d, expected 1eb2d``

The idle check of the memory test also catches default 3, whose clear is high
while idle. The unit tests take about 6 s in all and pass on the RTL of
commit 0d15f27, the patched copy's.

Quiet unit in the smoke test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cdu_smoke`` binds a counter into every ``clock_gate`` instance and every
memory wrapper. After the second workload stream, with the unit enabled and
nothing in flight, it waits 20 cycles and then fails on any gated clock edge
or macro access (read or write, functional or memory test) in the next 20
cycles. It also fails unless exactly 201 counters are bound (179 gates and 22
macros). Two gate families are left out, because their enables are the
queues' decoded write pointers (Catania-CDU specification, Clock gating), so
one gate of each queue stays open while the queue is empty:
``u_fill_master.g_entry[*].u_desc_gate`` and
``u_translation.g_miss_group[*].u_miss_data_gate``. With them counted, the
check fails on the RTL with 40 edges in 20 cycles, one gate of each family.
It fails on 3: 31 with 600 edges and accesses, the first at lane 0's high
dictionary, and on 3: 0 and 3: 25 as well. A scratch copy that expects 202
counters fails with ``201 clock gates and macros watched, expected 202``.

Port fault tests
~~~~~~~~~~~~~~~~

Three faults of the release 2.2 RTL were found at the ports and are checked
in the unit benches and the smoke test, which read the ports and the units'
own outputs. The checks are part of ``eco/bench.patch`` and run in the patched
copy. Each failed on the RTL of commit 7684056, which is the frozen RTL of
``rtl/``, and passes on release 2.3's RTL (commit 0d15f27), which is the
patched copy's.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Check
     - Unit test
     - Failure on the release 2.2 RTL
   * - After bring-up, a line whose last beat also holds the start of the
       next is read, the unit is disabled, the next line's bytes are replaced
       by those of another line of the same length (or the shared beat
       answers SLVERR once), then ENABLE (or FLUSH and ENABLE). A read must
       cover the shared beat again, and the next line must be the decode of
       the flash as it now is, without error. Four variants.
     - ``cdu_smoke``
     - ``line 1031 was fetched without reading its first beat 000070c
       again``, and the old line's data or error in each variant
   * - A flush pulse while idle between two lines that share a beat. The
       second line's descriptor must not be contiguous, and the shared beat
       must be delivered again exactly once.
     - ``fill_master``
     - ``line_desc_contiguous 1, expected 0`` (on a copy with an unused
       flush port), in all three runs
   * - Over three memory tests, ``finished`` and ``failures`` keep the last
       finished test's result while ``running`` is high, and take the new
       one at the edge at which ``running`` falls.
     - ``memory_bist``
     - ``finished 1 and failures 000000 while running is still high``, in
       all three runs
   * - After each of four resets, BIST_START and then STATUS back to back,
       one phase later each time. Every word must be ``0x7080_0000`` or,
       once finished, ``0x7160_0000``.
     - ``cdu_smoke``
     - ``status word 70e00000 after 854 running and 0 finished words``
   * - 32 DISABLEs with 32 requests in flight on slow misses and a request in
       every cycle, each one cycle later than the one before. From the edge
       that loads DISABLE's status word until ENABLE's, ``fetch_req_ready``
       must stay low. The test fails unless some DISABLEs meet the limit
       (23 of 32 do).
     - ``cdu_smoke``
     - ``fetch_req_ready high after the edge that loaded DISABLE's status
       word``, 3 tries, 3 requests taken

Bench checks added in run r11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r11 answered the survivors of the release 1.0 and 1.1 RTL with checks in
the bench, which is now locked. Draw numbers in this table are r11's. Each
check follows from the interface or the specification and reads only the
ports. Each fails on the survivor that it answers: r11's draws after the
change listed those mutants as caught by the run named.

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

Earlier bench checks
~~~~~~~~~~~~~~~~~~~~

The default draw on release 1.0 first caught 25 of 30 and 16 of 20. These
checks were added then, each for a survivor that the bench did not observe:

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

The coverage check of the sign-off requires 90% of lines and of branches over
all runs. It runs in CI on both RTL sets and in ``make signoff`` on the patched
copy. In run r20 the patched copy had 983 of 987 lines (99.6%) and 391 of 396
branches (98.7%) covered, with the exclusions below.

When the bench was strengthened for the first mutant survivors, before release
1.0 and its clock gates, the figures were:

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

The bench changes added no coverage points, and the gain came from the
exclusions in ``signoff/cdu.common.toml``, each for code that no input can
reach in this build:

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

These points stay uncovered and counted in run r20:

* ``fill_master.sv`` line 517 and the three lines below it, the load of the
  skid register. It loads only when the line aligner holds a beat back, as
  above, but its text matches no exclusion.
* ``translation.sv`` line 341, FAILING with ``advance`` low. FAILING follows
  an entry read, nothing is emitted behind an entry read until its beat
  returns, so the output register is empty then and ``advance`` is high. No
  exclusion is listed for it because its text (``if (advance) begin``) also
  matches covered branches.
* ``line_assembler.sv`` line 193, the hub register block with
  ``record_valid[LAST]`` low. Its clock gate opens only on
  ``record_valid[LAST]``, so the block never runs with it low.
* The else arms of ``fill_master.sv`` line 357 (the build register) and
  ``line_aligner.sv`` line 192 (the aligner buffer). We have not shown why no
  run reaches them.

Equivalence
-----------

The final netlist is release 2.2's netlist with the ECO, so it is proved
against the patched RTL and not against ``rtl/``. Three checks cover it:

* ``make equivalence-final`` proves ``build/flow/6_final.v`` equal to the
  patched RTL, with ``scan_en`` held low and the scan outputs taken off both
  sides. Release 2.2's synthesis hints guide the proof. CI runs it as the last
  step of ``make ci-flow``. An ECO without the DISABLE answer term failed it
  at ``cfg_out_data[20]``, where synthesis had shared the nor2 of the ready
  and the status valid with the closing term.
* The sign-off's equivalence check proves the final netlist equal to the
  reference synthesis of the patched RTL (``build/eco/synth/1_synth.v``),
  register by register, with each register's clock, edge, reset and set.
* The sign-off's RTL check compares the final netlist with the patched RTL,
  by proof, and over random cycles where the proof is incomplete.

In run r20 both sign-off checks passed:

.. list-table::
   :header-rows: 1

   * - Compared
     - Equivalence check (reference synthesis)
     - RTL check (patched RTL)
   * - Outputs
     - 335 of 335 proved
     - 335 of 335 proved
   * - Register next states
     - 10,224 of 10,224 proved
     - 10,215 of 10,224 proved, 9 over 64 random runs of 20,000 cycles
       with no difference
   * - Register clocks and edges, resets and sets
     - 10,224 of 10,224 proved
     - 10,224 of 10,224 proved
   * - Macro inputs
     - 3,116 of 3,116 proved
     - 3,116 of 3,116 proved

Both compare with ``scan_en`` low and leave out the eight scan outputs. The RTL
check is not a full proof, because the next states of the translation unit's
prefix sums (``u_translation.s2_prefix[1]`` to ``[9]``) rest on the random
runs alone.

``make equivalence`` and ``make equivalence-placed`` prove the frozen RTL's
synthesized and placed netlists against ``rtl/``.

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
       unknown before reset acted, since the start was then not unknown. A
       checker in every ``clock_gate`` instance fails on an unknown enable or
       gated clock (see Clock gate tests).
     - a copy of ``rtl/fill_master.sv`` without the reset of ``fill_rready``
       (``fill_rready`` unknown from the first judged edge on), and ``make
       xcheck-gates-bad-input``
   * - ``tests/unit/run.sh all``
     - The unit tests of the decode datapath, the memory wrappers, the clock
       gate cell and each control unit, every one against its own model, and
       the smoke test of the whole unit with its check of a quiet unit.
     - the mutant copies of Mutants, Survivors, and the patches of
       ``tests/mutants``
   * - ``scripts/grid_em.py`` (``make grid-em``)
     - Every segment and via array of ``VDD`` and ``VSS`` in the sign-off
       command's current files at the stream window with all 20 taps fed,
       scaled by 1.25, against the process specification's direct-current
       limits at its drawn width or cut count, whatever ``signoff/pending``
       lists; the tap currents must add up to the run's power; each clock
       net's charging current against its weakest segment. The edges alone
       are reported for information.
     - ``make grid-em-bad-inputs`` (in CI): 17 broken copies of a small grid,
       among them a segment and a via array over their limit, a layer missing
       from the table, a missing or unparsed current file, a segment on no
       shape, a feeding that did not run, a source off the taps and a clock
       net over its limit
   * - ``scripts/grid_contract.py`` (``make grid-em``)
     - The supply contract: the ten single-tap solutions, signed by the 45
       tap-pair runs and weighted by tap shares, must reproduce the all-taps,
       south-alone, west-alone and branch-miss west-alone runs segment by
       segment and pin by pin; then every segment and via array at the 820
       corners of the contract's set, the largest west share that holds, and
       the branch-miss drop over the set.
     - ``make grid-em-bad-inputs`` (in CI): a ten-tap mesh that passes, an
       edge alone over while the set holds (must pass), a corner over while
       all taps pass, the same listed (OPEN), all taps over with the row
       listed, a listed row while the set holds, an unpaired segment, a pair
       run that gives no sign, sums or pins that miss a run, a pair that did
       not run, pins that differ between runs
   * - ``scripts/grid_model.py`` (``make handoff``)
     - The tap model ``cdu_grid.sp`` must give the tap currents within 0.5% of
       the rail current and the tap voltages within 60 uV of the all-taps and
       edge-alone runs, solved from the parsed file (``readback``) and
       simulated in ngspice from a deck that includes the file
       (``simulate``); a missing simulator or an unread value fails.
     - a tap model with one resistor doubled, in ``make grid-em-bad-inputs``,
       once for each; ``simulate`` without ngspice on the path (by hand)
   * - ``flow/clock_tree_check.tcl`` (clock stage, ``make check-clock-tree``)
     - Every buffer, inverter and clock gate of the clock network must drive
       a pin or a port. The clock stage runs it after the SRAM clock taps and
       before it writes its database.
     - ``make unloaded-bad-inputs`` (in CI): a leaf buffer, a clock gate and
       an inverter without loads, and a netlist without a clock; release
       2.0's clock-stage database (17 buffers)
   * - ``scripts/check_unloaded.py`` (``make check-spares``, in CI)
     - Every instance of the final DEF with outputs must drive a pin or a
       port, apart from the spare cells. Pin directions come from the cell
       and SRAM LEFs.
     - ``make unloaded-bad-inputs``: a buffer on an empty net, a buffer with
       an open output, a tie cell without loads, an unknown cell and an
       unknown pin; release 2.0's final DEF (the 17 buffers and one tie cell)
   * - ``scripts/mutant_counts.py`` (``make mutant-draws``,
       ``make mutant-counts``)
     - The counts of each draw from its report, and the survivors of
       ``tests/mutants/survivors`` with their unit tests on the patched copies
       (see Mutants).
     - ``make mutant-counts-bad-inputs``: the 14 broken copies listed under
       Mutants
   * - ``scripts/rtl_activity.py`` (``make rtl-activity``)
     - Every register bank of the final netlist must have a variable in the
       RTL dump of the workload run, every signal that the analysis reads
       must be in the dump, every name pattern of its candidate and enable
       tables must match a bank, and every flop, clock driver and macro must
       have a row in each window's power table. A failure lists every name
       that is missing.
     - ``make activity-bad-inputs``: the descriptor entries renamed in the
       dump alone (32 banks listed), then in the netlist too (the candidate
       pattern listed), the slot locator's line registers renamed (an entry
       of the enable table listed), ``fill_rvalid`` renamed in the dump, a
       power table without one flop and one macro row, no power table
   * - ``scripts/gate_timing.tcl`` (``make activity-gates``)
     - Each clock gate's clock arrival against the mean arrival at the flops
       that its gated net reaches through the tree's buffers and inverters.
       It fails on any gate that reaches no flop, on any pin below a gate
       that is not a flop's clock pin, naming them all, and when the number
       of gates is not ``ACTIVITY_GATE_COUNT`` (179).
     - ``make activity-bad-inputs``: a copy of the database with the output
       of ``u_line_aligner.u_beat_gate`` cut, and an expected count of 180

The scripts take the simulator from the project's simulator make include
through ``tb/bench.mk``. ``tests/bist_fault`` and ``tests/lanes`` also run in
Verilator (``SIMULATOR=verilator``). ``tests/xcheck`` always uses the
include's default simulator, which runs in four states. Every script takes
``BUILD`` for its build folder, and ``tests/lanes/run.sh`` and
``tests/xcheck/run.sh`` take replacement RTL files as arguments, which is how
the bad inputs above were run.

Results of the last runs on the patched copy. The first three are from run
r20 (``make eco-tests``). The sign-off run does not run the unit tests, and
their result is from release 2.3's RTL (commit 0d15f27), which equals the
patched copy's.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``tests/bist_fault/run.sh``
     - 5 of 5 faults found, each with exactly the expected result bits
   * - ``tests/lanes/run.sh``
     - 6 of 6 runs pass at 4 and 6 lanes, miss latency 11 cycles at both
   * - ``tests/xcheck/run.sh``
     - 6,607 edges judged, none with an unknown control output, 109
       responses (4 with the error), 19 status words, 179 clock gates
       checked with no unknown enable or gated clock sample
   * - ``tests/unit/run.sh all``
     - every unit test passes, about 6 s

On the frozen RTL (commit d0f3325, run r12) the first three gave the same
results.

Clock gate tests
----------------

Release 2.0 clocks most banks through ``clock_gate`` instances, 179 in the RTL
of commit d0f3325. Each enable must cover every condition that loads its bank
(Catania-CDU specification, Clock gating). A missing term loses state only in
the cycles of that term, which the runs of every check above may never meet,
so we test each gate and each term on its own.

``make gate-tests`` (``gates.mk``) reads the cases of ``tests/gates/*.cases``.
A case names an RTL file, a gate instance, and either ``closed`` or one term of
the gate's enable. For each case the harness copies ``rtl/``, ties the gate's
enable to zero or replaces the one term by zero on the enable's assign line,
and runs the twelve bench runs on the copy until one fails. A run still going
after the bench's limit of 40 s counts as a hang and also catches the case.

* The unchanged RTL runs first and must pass all twelve runs.
* The unit starts from a random state (seed ``GATE_SEED``, default 1), so that
  a dropped reset or flush term leaves its bank in a state that the bench can
  see. The unit's own assertions are left out in these runs, because they are
  judged at the first edge, before the reset stage has its value.
* The harness refuses the whole list before any simulation when a case cannot
  be applied exactly: an unknown file or instance, an enable without a
  one-line assign, or a term found zero or several times.
* A run that ends without a verdict, such as a compile error, fails the
  target.
* A case that no run catches fails the target unless ``tests/gates/survivors``
  lists it with its reason. A listed case that is caught, or a listed name
  that is no case, also fails the target, so the list stays true.
* A survivor may name, in a ``caught-by`` field, runs of the control unit
  tests that must fail on the same copy of the RTL, such as
  ``caught-by=fill_master+stalls=30+seed=7``. Each must be a run of
  ``tests/unit/control.mk``, so that the unit test set runs it too, and must
  pass on the unchanged RTL beside the baseline. The case fails the target if
  a named run passes on the copy or ends without its ``PASS`` or ``FAIL``
  line.

The frozen RTL has 74 cases, one ``closed`` case for each gate or generate loop
of gates and one case for each term other than the functional load. The
patched copy has 73, because its memory test gate has no ``running`` term
(case ``bist_test_running``). In run r20 (``make eco-tests``) the target took
210 s on the patched copy with four cases side by side and ended ``73 passed,
0 failed``. On the frozen RTL it ended ``74 passed, 0 failed`` (run r12). No
case was caught by a hang, and the bench runs caught:

.. list-table::
   :header-rows: 1

   * - Run
     - Patched copy (run r20)
     - Frozen RTL (run r12)
   * - basic
     - 45
     - 45
   * - config
     - 6
     - 7
   * - workload
     - 3
     - 3
   * - reset
     - 3
     - 3
   * - random seed 1
     - 2
     - 2
   * - errors
     - 2
     - 2
   * - fill_error
     - 1
     - 1
   * - all runs
     - 62
     - 63

The other 11 survive every bench run on both and are listed in
``tests/gates/survivors`` with the reason that the bench does not see them.
Four of them name the unit test run that fails on them:

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Why the bench does not see it
     - Unit test run that fails
   * - ``fill_desc_pointer_reset``
     - The descriptor count opens this gate in reset unless it starts at
       zero. Only a start with a zero count and unequal pointers, about one in
       64, leaves the pointers apart, and the seed is not one of them.
     - ``fill_master +desc_read_start=5``
   * - ``fill_burst_taken``
     - A stale taken flag only delays the beat count of a short burst until
       the gate next opens.
     - none
   * - ``fill_skid_closed``
     - At eight lanes the bench never fills the skid register.
     - ``fill_master +stalls=30 +seed=7``
   * - ``config_packet_bist_start``
     - The start pulse stays high until the next word, and a second start
       does nothing.
     - none
   * - ``config_packet_dict_write``
     - The dictionary write repeats its last address and data.
     - none
   * - ``bist_test_clear``
     - The clear held in reset stays high until a test starts, which only
       keeps the failure flags at zero.
     - ``memory_bist`` (idle test ports, 440 compare clock edges)
   * - ``compare_clear``
     - The compare registers have no reset, and without the term the clear
       held in reset no longer flushes them. A read left in a compare pipe
       by the start state is judged at the first test, and the start of
       seed 1 leaves none.
     - ``memory_bist +stale_compare``
   * - ``set_valid_reset``, ``state_reset``
     - ENABLE flushes these states before the fetch port opens, and no lookup
       reads them before that.
     - none
   * - ``plru_reset``
     - Any tree value is a legal victim choice, and a touched entry left from
       the start is cleared at the first lookup.
     - none
   * - ``state_failed``
     - FAILED and INVALID entries are alike at every output.
     - none

Two of these runs were added for the start state. ``+desc_read_start=5``
forces the fill master's descriptor count to zero, its write pointer to 0 and
its read pointer to 5 during reset, after the reset has reached the unit.
``+stale_compare`` forces one macro of each group into reset with a read in
its compare pipe, an expected value of 0 and captured data of all ones. The
reset undoes both states on the RTL, and each run fails on its case.

The reason first given for ``compare_clear``, that every clear comes with the
BIST enable, missed the clear held in reset. We ran the six survivors whose
state after reset comes from the start state (``fill_desc_pointer_reset``,
``bist_test_clear``, ``compare_clear``, ``set_valid_reset``, ``plru_reset``,
``state_reset``) with seeds 1 to 9. The config run caught ``compare_clear``
at seeds 4 and 9, and the other five survived every seed.

In run r20 each of the four unit test runs that the survivors name failed on
its copy. In an earlier run of release 2.0's code, ``fill_run_split`` was
reported as a time-out of the basic run, although its log shows ``BENCH FAIL``
at 12.1 us, because that run went on past its failure until the 40 s limit.

Each check of the harness was run once on a bad input with ``make
gate-tests-bad-inputs``, which runs the harness in
``build/gates_bad_inputs``. Each input must fail with its own message, and the
first seven before any simulation. It printed (paths shortened):

.. code-block:: text

   PASS  missing_file: ERROR  missing_file.cases:1: rtl/line_tag.sv is not an RTL file of design.json
   PASS  missing_instance: ERROR  missing_instance.cases:1: line_tags_closed: clock_gate instance g_bank[*].u_tags_gate found 0 times
   PASS  missing_term: ERROR  missing_term.cases:1: line_tags_flush: term flush found 0 times in the assign of bank_write
   PASS  doubled_term: ERROR  doubled_term.cases:1: line_tags_miss: term miss_valid found 2 times in the assign of bank_write
   PASS  split_assign: ERROR  split_assign.cases:1: translation_install: the assign of enable bank_write does not end on its first line
   PASS  no_assign: ERROR  no_assign.cases:1: line_tags_miss: enable bank_write has no assign statement beside its gate
   PASS  unknown_unit_run: ERROR  unknown_unit_run.survivors:1: caught-by=line_tags+no_such_option is no run of tests/unit/control.mk
   PASS  survivor: line_tags_flush                          SURVIVED every run (flush dropped from bank_gate_enable)
   PASS  passing_unit_test: line_tags_flush                          SURVIVED every run, but its listed unit test line_tags passes
   PASS  unit_no_verdict: ERROR  baseline: unit test fill_master +desc_read_start=5 gave no verdict, see unit_no_verdict/baseline/unit_fill_master_desc_read_start_5.log
   PASS  caught_survivor: line_tags_closed                         caught by +test=basic, but listed as a survivor
   PASS  failing_baseline: ERROR  baseline: the unchanged RTL fails +test=basic, +test=workload, +test=random +seed=2, +test=config, +test=translation
   PASS  compile_error: line_tags_copies                         ERROR  run +test=basic gave no verdict, see compile_error/line_tags_copies/basic.log
   bad inputs: 13 passed, 0 failed

Four-state check of the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/xcheck/run.sh`` binds a checker into every ``clock_gate`` instance.
From the edge at which the control outputs are first judged, it fails when a
gate's enable is unknown at a rising edge, or its gated clock is unknown 1 ns
into the high phase or at any change. It prints the number of gates checked
and fails if that is zero or differs from the number of instances. In run r20
on the patched copy (``make eco-tests``) it printed:

.. code-block:: text

   xcheck: 179 clock gates checked, 0 unknown enable or gated clock samples

``make xcheck-gates-bad-input`` runs it on a copy of ``rtl/line_tags.sv`` in
which a register that is never reset also opens the tag bank gates, and passes
only when the check fails on those gates. It printed (first lines):

.. code-block:: text

   XCHECK gate xcheck_tb.dut.u_line_tags.g_bank[0].u_clock_gate.u_clock_gate_check edge 4: at the edge, enable x gated_clk x
   XCHECK gate xcheck_tb.dut.u_line_tags.g_bank[1].u_clock_gate.u_clock_gate_check edge 4: at the edge, enable x gated_clk x
   XCHECK gate xcheck_tb.dut.u_line_tags.g_bank[2].u_clock_gate.u_clock_gate_check edge 4: at the edge, enable x gated_clk x
   XCHECK gate xcheck_tb.dut.u_line_tags.g_bank[3].u_clock_gate.u_clock_gate_check edge 4: at the edge, enable x gated_clk x
   PASS  xcheck bad input: the unreset gate enable was found

Limits
~~~~~~

* One random start state is tried, so a term that matters only from some
  start states can survive. Such a survivor names a unit test run that forces
  a state that shows it. The unit test sees the unit alone, in four states,
  from that one forced state.
* The bench's runs are the only stimulus of ``make gate-tests``. With the
  unit's assertions left out, a dropped term is caught only by what the bench
  sees at the ports.
* A gate held open changes no output and is not tried here. The idle checks
  of the ``memory_bist`` and ``line_tags`` unit tests cover the gates of those
  units (see Mutants).

Release 1.1
-----------

Release 1.1 adds status bit 18, the fill error flag (Catania-CDU interface, Fill
error flag). It was made as a patch on release 1.0. The ``main`` branch now
holds its RTL and bench, and release 2.0 builds on them. Releases 1.0 and 1.1
are built from checkouts of commits 0bf7ef3 and 3abe384 (see the README).
Release 1.1 left the workload run as it was, so its bench measures the same
four windows.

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

Faults planted by hand in a scratch copy of the release 1.1 RTL, each caught:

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

Release 1.0's bench fails on the release 1.1 RTL, as it must: random seeds 1
and 2, errors and translation read bit 18 set where they expect 0.

In run r11 draw 2 took the fill master's ``error_beat`` stuck at 0, which the
errors run caught, and no draw left a survivor in the logic of the flag.
Coverage on the release 1.1 RTL was 100% of lines and 99.74% of branches, the
new logic fully reached.
