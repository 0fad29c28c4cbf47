r11: power baseline of releases 1.0 and 1.1 by window, unit and kind
=====================================================================

r11 is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 0aca0d4 with an empty
build folder, followed on the same build by the power reports of both releases, the RTL activity of release 1.1,
the hand-off of both releases and the mutant draws 2 to 4 on both RTLs. It measures where the power of both
releases goes in the four windows of the workload run, so that release 2.0's changes can be chosen from figures.
No RTL, constraint or layout script changed since r10, and no design change was made. Every figure below is from
this run unless it names another.

Results
-------

* **Sign-off.** ``SIGNOFF OPEN cdu (not signed off): 28 passed; open: drc`` and ``SIGNOFF OPEN cdu_eco (not
  signed off): 29 passed; open: drc``, as in r10. The six density rules AFil.g2 and M1Fil.h to M5Fil.h were run
  again and fail on the same notch windows ("tool:" rows in ``signoff/pending``); ``make check-fill-windows``
  gives the same lowest windows as r09 (Metal4 at 31.01% inside the die). Setup +0.173 ns in both releases, hold
  +0.065 and +0.068 ns, ``power_mw`` 88.921 and 88.929 mW, IR drop 0.64%, all equal to r10's.
* **Layouts.** Both final DEFs equal r10's byte for byte. r10's build folder was not kept, so r10's commit
  3abe384 was rebuilt beside r11 in a build folder of its own with the same eight threads (``make THREADS=8
  final eco``), and both DEFs compare equal: sha256 ``6204e56b...39e53d01`` for release 1.0 and
  ``078ccc6d...09327e59`` for release 1.1.
* **Bench.** Both releases pass the sign-off's bench check, 11 runs for release 1.0 and 12 for release 1.1, in
  18 and 20 s. The four windows are recorded in ``runs/signoff.csv``; the figures of the targets did not move.
* **Mutants.** The default draw judges both releases: 29 of 30 over all modules and 18 of 20 in control logic
  on each. Draws 2 and 3 meet both bars on both RTLs; draw 4 misses the all-modules bar on both (25 of 30).
  ``doc/verification.rst`` (Catania-CDU verification, Mutants) lists every survivor with its answer.
* **Hand-off.** ``make handoff``, ``make handoff-check``, ``make eco-handoff`` and ``make eco-handoff-check``
  pass, and release 1.1's LEF equals release 1.0's.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``
     - 1 h 25 min
     - both verdicts above; for its first 3 minutes the rebuild of 3abe384 ran beside it
   * - ``make power-report``
     - 3 min 04 s
     - release 1.0, four windows
   * - ``make eco-power-report``
     - 3 min 15 s
     - release 1.1, four windows
   * - ``make rtl-activity``
     - 8 s
     - release 1.1, four windows, with the per-instance tables of ``make eco-power-report``
   * - ``make THREADS=4 handoff handoff-check eco-handoff eco-handoff-check``
     - 3 min
     - every read-back check passes
   * - ``make THREADS=4 activity-gates``
     - 1 s
     - clock lead of the 16 existing clock gates, release 1.1
   * - ``make -j2 mutant-draws``
     - 11 min
     - fails on draw 4 of both RTLs, as recorded

Windows
-------

The windows are those of the workload run (Catania-CDU verification, Workload windows). Each is read from the
run's FIGURE lines by both reports.

.. list-table:: Totals by window, typical corner (run r11)
   :header-rows: 1

   * - Window
     - Start (ns)
     - End (ns)
     - Cycles
     - Release 1.0 (mW)
     - Release 1.1 (mW)
     - Sign-off power_mw (mW)
   * - Branch miss
     - 23,018.8
     - 28,037.5
     - 803
     - 88.961
     - 88.969
     - 88.921 / 88.929
   * - Stream
     - 14,728.1
     - 22,528.1
     - 1,248
     - 158.559
     - 158.575
     - n/a
   * - Hit loop
     - 28,959.4
     - 32,984.4
     - 644
     - 112.693
     - 112.698
     - n/a
   * - Quiet
     - 33,028.1
     - 36,778.1
     - 600
     - 78.728
     - 78.733
     - n/a

The branch-miss total of this report lies 0.040 mW (+0.04%) above sign-off's ``power_mw`` in both releases, well
inside the 3% bound. The cause is the start state: both gate-level runs start the flip-flops from a random state
of seed 1, and 1,849 translation tag flops that the workload never writes start at other values than in
sign-off's run, so the logic that selects among them toggles in 854 nets that stand still there. With
``POWER_START=zero`` the totals fall to 88.920 and 88.929 mW (r10 build, Catania-CDU sign-off, Power by window,
unit and kind). Release 1.1 spends 0.005 to 0.016 mW more than release 1.0 in every window.

Where the power goes
--------------------

The tables below are release 1.1's. Release 1.0's rows are in ``build/power/1.0``; none differs from release
1.1's by more than 0.006 mW (the clock tree row, in every window).

.. list-table:: Release 1.1 by kind, mW and share of the window (run r11)
   :header-rows: 1

   * - Kind
     - Branch miss
     - Stream
     - Hit loop
     - Quiet
   * - clock network
     - 23.961 (26.9%)
     - 24.331 (15.3%)
     - 23.873 (21.2%)
     - 23.873 (30.3%)
   * - register internal
     - 51.282 (57.6%)
     - 60.156 (37.9%)
     - 56.589 (50.2%)
     - 54.829 (69.6%)
   * - combinational logic and data nets
     - 9.131 (10.3%)
     - 25.430 (16.0%)
     - 7.418 (6.6%)
     - 0.007 (0.0%)
   * - macros
     - 4.571 (5.1%)
     - 48.633 (30.7%)
     - 24.795 (22.0%)
     - 0.000 (0.0%)
   * - leakage
     - 0.024 (0.0%)
     - 0.024 (0.0%)
     - 0.024 (0.0%)
     - 0.024 (0.0%)
   * - total
     - 88.969
     - 158.575
     - 112.698
     - 78.733

.. list-table:: Release 1.1 by unit, mW (run r11)
   :header-rows: 1

   * - Row
     - Cells
     - Branch miss
     - Stream
     - Hit loop
     - Quiet
   * - dictionary macros
     - 16
     - 0.931
     - 21.951
     - 0.001
     - 0.001
   * - line macros
     - 4
     - 1.522
     - 25.304
     - 24.951
     - 0.000
   * - translation entry macros
     - 2
     - 2.143
     - 1.466
     - 0.001
     - 0.000
   * - spare cells
     - 2,322
     - 0.991
     - 0.992
     - 0.990
     - 0.990
   * - clock tree
     - 2,081
     - 23.922
     - 24.285
     - 23.836
     - 23.836
   * - port buffers
     - 544
     - 0.116
     - 0.402
     - 0.251
     - 0.000
   * - repair buffers
     - 16,370
     - 4.697
     - 11.683
     - 3.651
     - 0.002
   * - decode lane 0
     - 489
     - 1.350
     - 2.074
     - 1.410
     - 1.410
   * - decode lane 1
     - 553
     - 1.387
     - 2.241
     - 1.404
     - 1.404
   * - decode lane 2
     - 593
     - 1.391
     - 2.283
     - 1.408
     - 1.408
   * - decode lane 3
     - 624
     - 1.389
     - 2.269
     - 1.417
     - 1.412
   * - decode lane 4
     - 662
     - 1.402
     - 2.336
     - 1.417
     - 1.409
   * - decode lane 5
     - 726
     - 1.400
     - 2.324
     - 1.414
     - 1.410
   * - decode lane 6
     - 761
     - 1.428
     - 2.434
     - 1.421
     - 1.409
   * - decode lane 7
     - 839
     - 1.438
     - 2.493
     - 1.440
     - 1.408
   * - slot distributor
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - slot locator
     - 1,245
     - 4.838
     - 7.210
     - 5.064
     - 5.040
   * - line aligner
     - 5,533
     - 5.636
     - 8.195
     - 4.720
     - 4.667
   * - line assembler
     - 2,987
     - 5.775
     - 8.851
     - 8.754
     - 5.759
   * - fetch queue
     - 5,042
     - 2.652
     - 2.984
     - 3.230
     - 2.756
   * - line tags
     - 8,048
     - 2.884
     - 3.981
     - 3.529
     - 2.752
   * - translation
     - 15,240
     - 12.809
     - 12.772
     - 13.221
     - 12.704
   * - fill master
     - 4,677
     - 7.244
     - 8.417
     - 7.551
     - 7.337
   * - config unit
     - 533
     - 1.046
     - 1.048
     - 1.040
     - 1.040
   * - memory BIST
     - 254
     - 0.564
     - 0.565
     - 0.564
     - 0.564
   * - ties
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - decap
     - 9,049
     - 0.007
     - 0.007
     - 0.007
     - 0.007
   * - fill
     - 90,700
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - antenna diodes
     - 6
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - top-level logic
     - 22
     - 0.007
     - 0.007
     - 0.007
     - 0.007
   * - total
     - 
     - 88.969
     - 158.575
     - 112.698
     - 78.733

The five largest rows by unit in each window:

* branch miss: clock tree 23.922, translation 12.809, fill master 7.244, line assembler 5.775, line aligner
  5.636 mW (the eight decode lanes, 1.350 to 1.438 mW each, take 11.185 mW together),
* stream: line macros 25.304, clock tree 24.285, dictionary macros 21.951, translation 12.772, repair buffers
  11.683 mW,
* hit loop: line macros 24.951, clock tree 23.836, translation 13.221, line assembler 8.754, fill master
  7.551 mW,
* quiet: clock tree 23.836, translation 12.704, fill master 7.337, line assembler 5.759, slot locator 5.040 mW.

.. list-table:: Release 1.1, switching against internal power, mW (run r11)
   :header-rows: 1

   * - Window
     - Internal
     - Switching
     - Leakage
     - Flip-flop internal
     - Clock-net switching
     - Other cells' switching
   * - Branch miss
     - 68.547 (77.0%)
     - 20.398 (22.9%)
     - 0.024
     - 51.282
     - 12.964
     - 6.245
   * - Stream
     - 124.377 (78.4%)
     - 34.174 (21.6%)
     - 0.024
     - 60.156
     - 13.144
     - 16.030
   * - Hit loop
     - 93.624 (83.1%)
     - 19.050 (16.9%)
     - 0.024
     - 56.589
     - 12.922
     - 4.750
   * - Quiet
     - 65.782 (83.6%)
     - 12.927 (16.4%)
     - 0.024
     - 54.829
     - 12.922
     - 0.002

The quiet window is the floor: with no request, packet or fill read, the block spends 78.73 mW, of which
23.87 mW is the clock network and 54.83 mW the flip-flops' internal power, almost all of it at their clock
pins. Leakage is 0.024 mW. Every other window adds its data work to that floor: 10.2 mW in the branch-miss
window, 34.0 mW in the hit loop (24.8 mW of it in the line macros, read in 99.4% of its cycles) and 79.8 mW in
the stream (48.6 mW in the macros: each decoded line is written to the line buffer, and the dictionaries are
read in 77% of the cycles).

Register banks
--------------

A bank is one RTL register variable, flattened, without bit index; the copies of a register in the eight lanes
or four line-buffer banks are summed here. Clock power is the internal power of the bank's flops in the window's
per-instance table, plus for each flop its share of the switching power of the leaf net that drives its clock
pin. The load duty is the share of cycles in which any bit of the bank changes at the rising edge, which is the
duty of an ideal enable. The table takes the twelve largest of each window. The full tables, 435 banks with the
enable that a candidate proposes and its duty, are ``build/activity/1.1/WINDOW/banks.tsv`` and ``groups.tsv``.

.. list-table:: Register banks by clock power: mW / load duty (rank) in each window, release 1.1 (run r11)
   :header-rows: 1
   :widths: 34 6 15 15 15 15

   * - Bank (copies)
     - Bits
     - Branch miss
     - Stream
     - Hit loop
     - Quiet
   * - ``u_translation.miss_data``
     - 736
     - 5.58 / 0.158 (1)
     - 5.79 / 0.006 (1)
     - 5.85 / 0.000 (1)
     - 5.85 / 0.000 (1)
   * - ``u_fill_master.desc_data``
     - 576
     - 4.12 / 0.159 (2)
     - 4.02 / 0.833 (2)
     - 4.69 / 0.000 (2)
     - 4.62 / 0.000 (2)
   * - ``u_line_aligner.buffer_byte``
     - 264
     - 2.11 / 0.340 (3)
     - 2.33 / 1.000 (9)
     - 2.14 / 0.000 (8)
     - 2.11 / 0.000 (6)
   * - ``u_translation.set_valid``
     - 256
     - 2.09 / 0.000 (4)
     - 2.09 / 0.000 (11)
     - 2.09 / 0.000 (10)
     - 2.09 / 0.000 (7)
   * - ``u_line_assembler.g_bank[*].u_line_ram.read_data`` (4)
     - 256
     - 2.07 / 0.000 (5)
     - 2.16 / 0.000 (10)
     - 2.59 / 0.994 (4)
     - 2.06 / 0.000 (8)
   * - ``u_line_aligner.window_data``
     - 272
     - 2.00 / 0.159 (6)
     - 2.60 / 0.833 (5)
     - 2.19 / 0.000 (5)
     - 2.17 / 0.000 (3)
   * - ``u_slot_locator.stage2_window``
     - 272
     - 1.99 / 0.159 (7)
     - 2.62 / 0.833 (4)
     - 2.18 / 0.000 (6)
     - 2.17 / 0.000 (4)
   * - ``g_lane[*].u_lane.slot_read`` (8)
     - 272
     - 1.97 / 0.159 (8)
     - 2.68 / 0.834 (3)
     - 2.17 / 0.000 (7)
     - 2.17 / 0.000 (5)
   * - ``u_translation.cache_data``
     - 244
     - 1.86 / 0.319 (9)
     - 1.79 / 0.052 (13)
     - 1.96 / 0.000 (12)
     - 1.95 / 0.000 (12)
   * - ``u_line_assembler.fetch_rsp_data``
     - 256
     - 1.83 / 0.159 (10)
     - 2.57 / 0.833 (6)
     - 2.70 / 0.994 (3)
     - 2.03 / 0.000 (11)
   * - ``g_lane[*].u_lane.decoded_slot`` (8)
     - 256
     - 1.83 / 0.159 (11)
     - 2.55 / 0.832 (7)
     - 2.08 / 0.000 (11)
     - 2.03 / 0.000 (10)
   * - ``u_line_assembler.hub_line``
     - 256
     - 1.83 / 0.159 (12)
     - 2.52 / 0.834 (8)
     - 2.13 / 0.000 (9)
     - 2.04 / 0.000 (9)
   * - ``u_slot_locator.g_direct.group_high_window``
     - 200
     - 1.47 / 0.159 (13)
     - 1.91 / 0.834 (12)
     - 1.60 / 0.000 (13)
     - 1.59 / 0.000 (13)

A bank's clock power moves by up to 36% between windows because a flop's internal power depends on its data
and output pins as well as on the clock. A flop whose value never changes spends 6.87 uW, against 4.98 uW on
average over all flops in the branch-miss window, so the clock pin is most of it. Gated flops spend almost
nothing: the tag banks of the line tags and of the translation cache sit behind 16 clock gates, and nothing
else does. The largest banks are wide queues and pipeline registers that load in every cycle whatever their
valid. The decode pipeline's registers take new data in 16% of the branch-miss cycles, 83% of the stream's and
none of the hit loop's or the quiet window's.
The two queues (the translation's miss queue and the fill master's descriptor queue) are written one entry at
a time, so each of their 32 entries loads once in 32 pushes.

Macros
------

.. list-table:: Macro enables and used reads, release 1.1 (run r11)
   :header-rows: 1

   * - Kind
     - Branch miss: enabled, reads used
     - Stream
     - Hit loop
     - Quiet
   * - Dictionary 256x16 (16)
     - 0.147, 1,888 of 1,888
     - 0.772, 15,412 of 15,412
     - 0, no read
     - 0, no read
   * - Line 64x64 (4)
     - 0.159, writes only
     - 0.834, writes only
     - 0.994, 2,560 of 2,560
     - 0, no read
   * - Translation entry 256x64 (2)
     - 0.319, 272 of 512
     - 0.052, 130 of 130
     - 0, no read
     - 0, no read

The enabled share is the share of cycles with the macro's ``A_MEN`` high, averaged over the macros of the kind.
Reads are counted per macro and followed down the RTL pipeline:

* a dictionary read is used when two edges later the lane's half select takes the dictionary word and one edge
  after that the hub takes the line without a line error,
* a line read is used when the response register takes the captured read data two edges after the read,
* a translation read is used when the recent-entry slot that it fills serves a lookup that emits a line, as its
  group or as line 15's next group, before the slot is filled again or flushed.

The dictionary read enable is already the slot's valid and the half's coded tag, and the line buffer is read
only on a hit, so their enables carry no waste in these windows. The line buffer is written once for each
decoded line. The translation reads of the branch-miss window split per macro pair into 128 reads of the head's
own group, all used, 8 reads of the next group for line 15, all used, and 120 prefetches of the next group while
the head's group is in a recent slot, none used, because no branch of the run lands in the group after the one
that it left. In the stream every read is such a prefetch and every one is used, issued while the head is at
lines 0 to 7 of its group. With the macro power taken as proportional to enabled cycles, the unused prefetches
cost 1.00 mW of the branch-miss window, 0.54 mW of it with the head at lines 0 to 7.

Buses
-----

.. list-table:: Wide buses: valid share, and toggles per bit per cycle with the valid low / high, release 1.1 (run r11)
   :header-rows: 1

   * - Bus
     - Bits
     - Valid
     - Branch miss
     - Stream
     - Hit loop
     - Quiet
   * - Response register
     - 256
     - ``fetch_rsp_valid``
     - 0.159: 0 / 0.428
     - 0.833: 0 / 0.434
     - 0.994: 0 / 0.431
     - 0: 0 / n/a
   * - Line buffer read capture and macro output
     - 256
     - ``read_pipe[1]``
     - 0: 0 / n/a
     - 0: 0 / n/a
     - 0.994: 0 / 0.431
     - 0: 0 / n/a
   * - Hub line
     - 256
     - ``line_done_valid``
     - 0.159: 0 / 0.428
     - 0.834: 0 / 0.434
     - 0: 0 / n/a
     - 0: 0 / n/a
   * - Fill port read data, port register, beat to the aligner
     - 128
     - ``fill_rvalid``, ``port_valid``
     - 0.341: 0 / 0.414
     - 1: n/a / 0.419
     - 0: 0 / n/a
     - 0: 0 / n/a
   * - Fill master skid register
     - 128
     - ``skid_valid``
     - 0: 0.066 / n/a
     - 0: 0 / n/a
     - 0: 0 / n/a
     - 0: 0 / n/a
   * - Aligner placed beat
     - 272
     - ``accept``
     - 0.341: 0.051 / 0.167
     - 1: n/a / 0.217
     - 0: 0 / n/a
     - 0: 0 / n/a
   * - Aligner window register, locator stage 2
     - 272
     - ``window_valid``, ``stage2_valid``
     - 0.159: 0 / 0.333
     - 0.833: 0 / 0.327
     - 0: 0 / n/a
     - 0: 0 / n/a
   * - Lane group windows
     - 336
     - ``group_*_valid``
     - 0.159: 0 / 0.345
     - 0.834: 0 / 0.340
     - 0: 0 / n/a
     - 0: 0 / n/a
   * - Lane slot registers
     - 272
     - ``slot_read_valid``
     - 0.159: 0 / 0.387
     - 0.834: 0 / 0.390
     - 0: 0 / n/a
     - 0: 0 / n/a

The wide buses already hold while their valid is low, even where their registers load in every cycle, because
each loads from a stage that holds. Two exceptions show in the branch-miss window: the skid register copies the
port register in every cycle in which no beat is taken and the skid is empty, and the aligner's beat shifter
follows its shift counts between beats. The skid register's output nets take 0.017 mW there, so holding buses
saves little in these windows. The bench's flash holds RDATA between beats. The port register loads RDATA
whenever ``fill_rready`` is high, so a flash controller that drives other data between beats would carry it
into the port register and the aligner's shifter, which these windows do not show.

Candidates for release 2.0
--------------------------

Each gate goes behind the ``clock_gate`` wrapper. The saving of a gate in front of a group of banks is the
gateable power times the share of cycles that the gate is closed, less the gate. The gateable power is the
clock-pin part of the flops' internal power (at most 6.87 uW a flop, the median of the 144 spare flops, whose
value never changes), their leaf-net share and their share of the leaf driver's internal power; so the saving
can exceed the bank's clock power in the table. A closed gate costs 2.40 to 2.73 uW (median of the 16 existing
gates in the window) and an open one 2.37 uW more (CLK to GCLK energy in the typical Liberty at 160 MHz). Banks
with the same enable share a gate. A queue gated per entry on its write pointer has one entry open in each
cycle. The worst D slack is the sign-off's worst setup slack at the group's D pins, slow corner, ``func`` mode.

.. list-table:: Candidates and their estimated saving, mW, release 1.1 (run r11)
   :header-rows: 1

   * - Candidate
     - Gates
     - Clock mW, branch miss
     - Saving, branch miss
     - Saving, stream
     - Saving, hit loop
     - Saving, quiet
     - Worst D slack (ns)
   * - queue entries on the write pointer
     - 96
     - 11.14
     - 11.89
     - 11.80
     - 12.72
     - 12.72
     - 0.329
   * - decode pipeline on its valid
     - 53
     - 20.96
     - 19.25
     - 3.68
     - 23.21
     - 25.45
     - 0.258
   * - macro read captures on the read pipe
     - 2
     - 3.08
     - 3.08
     - 3.33
     - 1.15
     - 3.46
     - 0.173
   * - fill port and skid registers on beats
     - 2
     - 1.96
     - 1.80
     - 1.14
     - 2.29
     - 2.29
     - 1.023
   * - aligner byte buffer while a beat waits
     - 1
     - 2.37
     - 1.74
     - -0.01
     - 2.66
     - 2.66
     - 0.480
   * - translation recent entries and set valid bits
     - 7
     - 4.40
     - 4.59
     - 4.83
     - 5.06
     - 5.06
     - 0.414
   * - configuration, dictionary load and memory test registers
     - 1
     - 4.25
     - 4.67
     - 4.68
     - 4.67
     - 4.67
     - 0.203
   * - other banks, ideal enables
     - 153
     - 10.29
     - 8.46
     - 3.92
     - 7.18
     - 11.86
     - 0.305

.. list-table:: Further candidates that the figures show (estimates, run r11)
   :header-rows: 1

   * - Candidate
     - Saving, branch miss
     - Stream
     - Hit loop
     - Quiet
   * - Translation prefetch only after two lookups of consecutive lines of one group (or, simpler, only from
       line 8 on)
     - 1.00 (0.54)
     - 0, the stream's prefetches are used and issued one line later
     - 0, no read
     - 0, no read
   * - One gate at the root of the unit's clock, closed while the unit is quiet (every unit but the
       configuration unit)
     - not measured
     - 0, no quiet cycle
     - 0, no quiet cycle
     - up to 76.7 mW of 78.73 mW, less the clock buffers above the gate
   * - Port register loading only real beats and holding the skid register
     - in the fill port row above; bus switching 0.017
     - 0
     - 0
     - 0

Summed, the drafted gates (the first seven rows of the first table) would save about 47 mW of the branch-miss
window's 88.97 mW, 29 mW of the stream's 158.6 mW, 52 mW of the hit loop's 112.7 mW and 56 mW of the quiet
window's 78.7 mW; the "other banks" row adds up to 8.5, 3.9, 7.2 and 11.9 mW with ideal enables that are not
drafted. The aligner byte buffer's gate costs more than it saves in the stream (-0.01 mW), where a beat waits in
every cycle.

* **Queue entries** (``miss_write``, ``desc_write``, the fetch queue's ``tail``): each entry loads only when it
  is written. The push stays on the D-side multiplexer, because it comes late: the miss queue's D path from the
  lookup has 0.329 ns of slack and would fail behind a gate.
* **Decode pipeline** (aligner window register to response register, 115 banks behind 53 gates): the enables
  are registered valids (``window_valid``, ``stage2_valid``, each lane's ``slot_valid`` and
  ``slot_read_valid``, ``record_valid[3]``) or registered supersets where the RTL enable comes late. It needs
  about four more valid flops in each lane, about 0.27 mW, which the figure does not subtract.
* **Macro read captures**: the capture registers of the four line macros and two entry macros load in every
  cycle; their gate is ``read_pipe[0]``. In the hit loop the line captures load in 99.4% of the cycles and the
  saving falls to 1.15 mW.
* **Configuration, dictionary load and memory test registers** (129 banks, one gate): they load only on a
  configuration word, a dictionary write or during the memory test, none of which comes in these windows.
* **Root gate while quiet.** The quiet window spends 78.73 mW on clocking registers that hold. A gate at the
  root of the clock of every unit but the configuration unit, closed after the unit has been quiet and opened by
  a fetch request or fill beat, would save up to the window's total less leakage, the configuration unit
  (1.05 mW), the spare cells (0.99 mW) and the clock buffers above the gate, which the figures do not split.
  The hit latency is at its limit of 5 cycles, so the gate must open in the cycle in which a request is taken:
  its enable comes from the ``fetch_req_valid`` port, whose input budget is part of the interface, and the
  gate's own insertion delay comes on top. The branch-miss and stream windows have few or no quiet cycles.

Timing cost
-----------

A gate sees the clock ahead of the flops below it. On the existing gates that lead is 0.77 to 0.83 ns at the
slow corner, with the flops' clock at 1.68 to 1.76 ns against a mean of 1.574 ns over all registers.

.. list-table:: Clock lead of the existing gates, slow corner, release 1.1 (``make activity-gates``, run r11)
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
about 0.9 ns stays on the D side, and a wider enable from registers drives the gate, which is why the queues are
gated on their pointers and the aligner and response registers on supersets. The other enables are register
outputs with at most a small decode, and their slack was not timed. The data paths keep their timing, except
that gated flops take the clock 0.1 to 0.18 ns later, which moves slack between the paths that they launch and
those that they capture. Three places need care:

* the response register drives the fetch port, whose worst output slack is 0.537 ns (``fetch_rsp_data[58]``)
  and whose budget sign-off judges from the mean clock arrival,
* the fill port register samples RDATA with 1.323 ns of slack and ``fill_rvalid`` arrives as late as RDATA,
  so a gate on it would keep about 0.5 ns (estimate),
* the line and entry macro captures hold the block's worst setup slack (0.173 ns), and the SRAMs take their
  clock 0.15 to 0.3 ns ahead of these registers. A later capture clock gains setup there and loses hold.

The gated clocks join the tree as new leaves below their gates, so the clock tree of release 2.0 has 162 more
gate outputs to balance for the drafted gates (315 with the other banks), and the gates themselves stand at the
level of today's leaf drivers.

Test cost
---------

* Every gate takes ``test_enable`` on ``scan_en`` through the ``clock_gate`` wrapper, so all gates are open in
  scan shift. Only ``line_tags`` and ``translation`` have that port today. The fill master, line aligner, slot
  locator, lanes, line assembler, fetch queue, config unit and memory test would gain one, and ``scan_en`` 162 more
  gate pins (315 with the other banks), timed in the ``shift`` mode at 40 MHz.
* In capture a gated flop loads only when its enable is high, so the enable logic joins the capture paths. The
  chains and their balance do not change, apart from the about 32 new valid flops.
* Every enable must come from registers that reset, or the four-state reset check sees a gated clock unknown
  after reset. The valids and write pointers proposed here reset.
* The bench is held fixed for release 2.0. An enable wider than needed changes no output and the mutant check
  proves such a mutant equivalent; a gate held closed is caught because its data never loads. The prefetch
  change moves a macro read, so the workload's beat-in-every-cycle assertion and the translation run must pass
  with it. A root gate while quiet would be judged by the quiet window's assertions and the latency figures.

Checks of the analysis
----------------------

The power report fails, and writes no figure, on a missing or empty activity file, a dump that does not cover
its window, nets without activity, pins that take a default activity or a total that lies more than 3% from
sign-off's; ``make power-report-bad-inputs`` shows each case failing (Catania-CDU sign-off, Power by window,
unit and kind). The activity script stops with an error when a window has no FIGURE lines, when a register bank
of the netlist has no variable in the dump, when a signal that it follows is missing, or when a flop or its
clock driver has no row in the power table. Each was seen once on the r10 build:

* a window that the run does not print: "the run printed no FIGURE stream_start_ns and stream_end_ns" (on a
  bench without the stream window),
* a dump made without the simulator's array option: "29 register banks of the netlist have no variable in the
  dump, first u_fetch_queue.slot_entry",
* the power table cut to its first 100,000 rows: "10306 flops or their clock drivers have no row".

Not checked, and weaknesses
---------------------------

* The savings are estimates from the activity of the present RTL and the power of the present layout. No gated
  RTL was synthesized or timed; a trial synthesis with the gates is the next check.
* The ideal load duty is a lower bound on a real enable's duty. Where a proposed enable exists, its own duty is
  used. The "other banks" row uses ideal enables only.
* The clock-pin part of a flop is capped at the idle spare flops' median, which differs from flop to flop with
  the clock slew. The macros' power is taken as proportional to their enabled cycles.
* Gated subtrees above the leaf drivers, the enable logic and the D-side multiplexers that a gate makes
  redundant are not counted.
* The activity comes from runs without cell delays, so glitch power is left out, as in sign-off's figure.
* The bus rates depend on the bench's flash, which holds RDATA between beats.
* The windows are the bench's. The share of a real program's time in each of them is not known here, so no
  weighted saving is given.
