Design review
=============

The plan was reviewed against the requirements before design work, and read
again against them later (rows R2). Each row below is a failing case that was shown
on the plan, the fix that went into the specification, and the test or run that
covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A sequential stream of 256 lines at 60% with line 15 read as 34 bytes and
       every group restarting at its own base costs about 21 beats per 16
       lines, so about 76 lines per 100 cycles. Reads of one line each, with 4
       outstanding and an 8-cycle first beat, cap the bus near 0.43 beats a
       cycle.
     - high
     - Misses to lines that follow each other are merged into one stream in
       bursts of up to 16 beats. The stream runs on into the next group when
       its base follows line 15, which also gives line 15's length.
     - ``test=workload``: ``lines_per_100_cycles`` at least 83 and an
       assertion that a beat is taken in every cycle of the window.
   * - DR-2
     - A binary start bit in the slot locator needs a 272-to-1 select and an
       add per step (about 3.2 ns at the slow corner), so one step a cycle and
       a 15-cycle miss against the limit of 11.
     - high
     - One-hot starts over the legal positions ``18k + 8j``, raw-half counts of
       every candidate slot in parallel, one AND-OR level a step, all eight
       steps in two cycles.
     - Placed timing at the slow corner through the locator;
       ``miss_latency_cycles`` at most 11.
   * - DR-3
     - A 1,894 um strip of dictionary macros across the waist leaves about 145
       Metal2 and Metal4 tracks for at least 250 north-south nets, and puts
       fetch response pins in front of macros.
     - high
     - No macro in the waist. Every fetch pin has open rows behind it.
     - Floorplan check script (keep-outs, pin sides); global route with no
       overflow.
   * - DR-4
     - The decode field at about 77% local density while the rest of the L sat
       near 30%.
     - high
     - Every region is sized from its own cell count at 60% or less, and the
       budget is redone from the trial synthesis.
     - Region densities from the floorplan check at placement; congestion
       map.
   * - DR-5
     - Line-buffer macros in face-to-face pairs: 684 pins into a 40 um channel,
       about 820 nets against about 270 tracks.
     - high
     - Every macro's pin edge faces at least 100 um of open rows, and a macro
       stack has a corridor of at least 200 um beside it.
     - Global route with no overflow at placement.
   * - DR-6
     - DISABLE followed by a dictionary load or BIST start with 32 requests in
       flight decodes accepted lines with mixed dictionaries. A flush while
       enabled lets two entries hold one tag.
     - high
     - DISABLE drains. Loads, table base, flush and BIST start are taken only
       while disabled and idle, and are otherwise refused with a status word.
     - ``test=config``
   * - DR-7
     - SLVERR on a line beat or an entry beat: the line or entry was installed
       anyway, later hits returned bad data without the error, and an entry of
       zeros sent sixteen lines to address 0. DECERR past the end of flash on
       line 15's over-read flagged a good line.
     - high
     - RRESP travels with every beat. An errored line or entry is never
       installed and every waiting request gets the error. Bytes past line
       15's decoded end count for nothing.
     - ``test=errors``
   * - DR-8
     - ENABLE after BIST, or after an interrupted load, decodes most halves
       from undefined dictionaries with no error.
     - medium
     - A loaded bit per dictionary, cleared by reset, BIST start and the
       command word of a load, set after a full load. ENABLE is refused until
       both are set.
     - ``test=bist``, ``test=config``
   * - DR-9
     - Requests G:3, H:0, G:3, G:4: the read for G:4 skipped the beat it shares
       with G:3, which the aligner no longer held, so G:4 was cut two bytes
       late with no error.
     - medium
     - A shared beat is skipped only when the line directly follows the
       previous one in the stream.
     - ``test=dr9``; fill master unit test
   * - DR-10
     - "Lane k takes slots k and k + LANES" needs two cycles per line at five to
       seven lanes, against 8/LANES.
     - medium
     - Slot ``s`` of line ``n`` goes to lane ``(8n + s) mod LANES``.
     - Bench runs at four and six lanes in the project's own tests.
   * - DR-11
     - ``scan_en`` held constant in both modes, so its tree to every scan flop
       and clock-gate enable was never timed.
     - low
     - ``shift`` leaves ``scan_en`` free.
     - Timing in ``shift`` at sign-off.
   * - R2-1
     - The core fetches past the last group, or branches wild, and reads an
       erased entry (every length 63) or an all-zero entry. The fill stream
       takes beats that the aligner does not expect, or a burst of 256 beats,
       and a request may never be answered, so disable never reaches idle.
     - high
     - Every length that a line uses, its own and those summed for its start,
       must lie between 18 and 34. Otherwise no read is made and the request is
       answered in order with the error.
     - ``test=errors`` (erased and all-zero entries); translation unit test
   * - R2-2
     - BIST start, then dictionary loads. Only ENABLE was refused during BIST,
       so the loads were taken while the macros sat on their BIST ports, were
       lost, and still set the loaded bits. BIST passed, ENABLE was taken, and
       lines decoded from march data without an error.
     - high
     - A running memory test counts as not idle, so DICT_LOAD, FLUSH,
       TABLE_BASE and a second BIST_START are refused until it ends.
     - ``test=config`` (a load sent right after BIST start)
   * - R2-3
     - ENABLE was not among the commands taken only while disabled and idle.
       A repeated ENABLE, or DISABLE then ENABLE before idle, flushed the tags
       under an outstanding fill, a second entry was allocated for the same
       line, and a later request matched two entries.
     - high
     - ENABLE is taken only while disabled and idle, and is otherwise refused
       with no flush.
     - ``test=config`` (ENABLE while enabled and during the drain)
   * - R2-4
     - A line whose stored length disagrees with its decoded length (a
       corrupted table or flash) would be returned as if good.
     - medium
     - The line is answered with the error and not installed.
     - ``test=errors``

Checked and found sound at the first review: macro area (0.838 mm2) and the
4.9 mm2 L, pin counts against edge lengths, SRAM read capture with about 0.6 ns
of slack given the early clock tap, static IR drop (about 12 mV estimated at
about 120 mA against 19 mV), that no port accepts a transfer during reset with
the peers reset together, and that at most 32 of the 64 buffer entries are
pinned, so a victim always exists.

Release 1.1
-----------

A review of the release 1.1 plan (the fill error flag as a metal-only ECO)
found five failing cases, and each fix went into the plan before any work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The spare check (every spare output open) and the chain checks (every
       chained flop outside the spares) fail on any used spare, so
       ``make signoff`` stops before the sign-off command.
     - high
     - The ECO stage writes the list of spares that it used, and the spare
       check, the floorplan chain check and the shift simulation's chain
       trace read it. Each was seen failing on a bad list.
     - ``make eco-checks`` in run r10; the bad lists in ``runs/r10_eco.rst``
   * - E-2
     - The unit's internal flush also pulses at ENABLE, one edge after the
       packet's status word. Taking the clear from it clears the flag at
       ENABLE, and FLUSH's own status word shows the old flag.
     - high
     - Only a FLUSH packet that is carried out clears the flag. FLUSH's status
       word shows the flag after the clear, and the ordering table says so.
     - ``test=fill_error`` (kept through ENABLE, clear in FLUSH's own word),
       the config unit's unit test, ``equiv`` on the ECO netlist in r10
   * - E-3
     - Spare flops stand on a 160 um grid with 143.9 um reach. Using a grid
       flop leaves a point about 160 to 179 um from the nearest free flop.
     - high
     - The stage takes the spare flop nearest the status logic whose loss keeps
       every point within 150 um, measured on a 2 um grid, and the spare check
       gives reach and share after the ECO.
     - spare check on the ECO database in r10 (143.9 um, 2.34%)
   * - E-4
     - With the RTL edited in place, a clean ``make`` lays out the new RTL, so
       the start database is a new layout. ``--record`` on the same
       configuration overwrites release 1.0's rows, and a committed netlist is
       out of scope.
     - high
     - The RTL and test changes are patches in ``eco/``, applied to a copy. The
       ECO has its own configuration (``signoff/cdu_eco.toml``) with the same
       locked limits, a ``[frozen]`` table and its own goals, and records under
       its own name.
     - ``make signoff`` from a clean checkout, judging release 1.0 and the ECO
       (r10)
   * - E-5
     - Taking the beat from the ``fill_rvalid`` and ``fill_rresp`` pins makes a
       far spare flop a second register on a fill input, against the rule that
       each input is sampled next to its pin, on a 3.3 ns budget.
     - medium
     - The flag is set from the fill master's port register (the registered
       beat and its error), one edge later, as the interface document states.
     - slack and port budget checks of the ECO in r10; the edge trial in
       ``test=fill_error``

Power baseline ahead of release 2.0
-----------------------------------

The plan for the power baseline (three more bench windows, a power report by
unit and kind, and the mutant draws answered before the bench is held fixed for
release 2.0) was reviewed in the same way. It changes no RTL and no layout. Five
failing cases were found, and each fix went into the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - A hit loop that opens at once reads fill beats, because the interface
       leaves open which lines back-to-back misses keep in the buffer, so the
       window would not measure hits.
     - high
     - The window primes its own lines: whole passes over the loop's lines with
       nothing else in flight, until one pass reads no fill beat, within a bound.
       Inside the window a fill beat or a response that is not a hit fails the
       run.
     - ``test=workload`` (hit loop window), r11
   * - P-2
     - A quiet window that asserts the data outputs, ``fill_rready`` or
       ``scan_out`` constant holds the design to more than the interface fixes,
       and a later power change that lets them move would fail a bench that is
       meant to stay fixed. Calling it idle confuses it with the disabled state
       (STATUS bit 24).
     - medium
     - The window asserts only that no port transfers and no valid output rises.
       It is named quiet, not idle.
     - ``test=workload`` (quiet window), r11
   * - P-3
     - Rows by instance path overlap: the decode lanes hold their dictionary
       macros, the slot locator holds the slot distributor, and clock and repair
       buffers carry no unit's path, so the table counts some power twice and
       leaves some out.
     - high
     - The units are matched in a fixed order as a partition (macros by kind,
       spares, clock tree and top-level buffers, then each unit), with named rows
       for what is left, and the report fails unless the rows sum to the total.
     - ``make power-report`` and ``make eco-power-report``, r11
   * - P-4
     - Locking the bench now, with release 1.1 still built through patches in
       ``eco/``, stops both releases from building whenever a later fix touches
       the bench.
     - medium
     - The bench lock is left to release 2.0. This job completes the bench and
       keeps both releases building, with both final DEFs equal to r10's.
     - ``make signoff`` from a clean checkout, r11
   * - P-5
     - Memory BIST mutants that only a faulty macro shows would call for a new
       bench run, and the bench is at the command's limit of twelve runs.
     - medium
     - Such survivors stay answered by ``tests/bist_fault``, which ``make
       signoff`` runs, and every new check goes into an existing run.
     - ``tests/bist_fault`` in r11, the mutant draws

Release 2.0
-----------

The plan of release 2.0, clock gates by register bank on new base layers, was
read against the requirements, the power baseline of run r11 and the released
RTL and specification. Each case was checked against the RTL before the plan
was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The configuration word register loads whenever ``cfg_in_ready`` is high
       and the fill port register whenever ``fill_rready`` is high. Behind a
       gate with a registered enable, the gate is closed at the edge that takes
       the first configuration word or the first beat of a burst, so the first
       packet after reset is decoded from the power-up value and a beat is lost
       with its RRESP.
     - high
     - Port registers stay ungated, and so does every flop whose next state
       reads an input port directly (configuration word and its valid,
       ``cfg_in_ready``, ``cfg_out_valid``, the fill port register,
       ``port_valid``, ``fill_arvalid``).
     - ``test=reset``, ``test=errors``, ``test=fill_error`` and the gate-closed
       cases of ``make gate-tests``
   * - R-2
     - The fetch queue's slot status is written by the resolve of a line done
       or failed for its entry, and the slot valid bit at the head. Gated on the
       tail pointer, the third request for a line in flight stays waiting and is
       never answered, and a freed slot is served again after the pointer wraps.
     - high
     - Only the entry data is gated on the tail. State written at more than one
       place has every writer in its enable, or stays ungated.
     - ``test=basic``, ``test=errors`` and the dropped-term cases of ``make
       gate-tests``
   * - R-3
     - The memory test compares through the macro read captures, so capture
       gates on the functional read alone never load during a test and good
       macros fail. A memory-test gate open only while the test runs closes one
       edge early, so the running and BIST enable flags stick and ENABLE is
       refused.
     - high
     - Capture gates open on the registered read or on the wrapper's registered
       BIST enable. The memory-test gate stays open for the edge after the test
       returns to idle.
     - ``test=bist`` on the RTL and the final netlist, ``tests/bist_fault``,
       ENABLE after the memory test in ``test=config``
   * - R-4
     - No overflow at the first global route was never reached on release
       1.0's outline (5 gcell edges after three fixes, regions at about 59.3%
       of their 60% budget), and the gates, pointer decoders and enables add
       about 1% of cell area, much of it in the hub and fill regions.
     - high
     - The first global route aims at no overflow and may not exceed 5 edges.
       Each region's budget is checked with the gates at trial placement, and
       queue entries share a gate in groups of four if a region goes over.
     - Runs r12 and r13, ``make check-floorplan``
   * - R-5
     - A power goal of 60.0 mW is too loose: the drafted gates give about
       45 mW with the port registers left ungated and the new valid and enable
       logic counted.
     - medium
     - Goal ``power_mw`` at most 52.0 mW in the branch-miss window, about 7 mW
       above the estimate.
     - The sign-off power check in r13 and ``make power-report``

Grid current at the peak window
-------------------------------

The plan for a current density check of the grid at the stream window, with
supply figures for the chip, was read against the requirements, the grid of
release 2.0 and the sign-off command's IR analysis.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - Per-tap currents of a feeding that holds all taps at one potential are
       no bound for the chip, whose grid spreads. A tap sized from an even
       split of about 14 mA gets two TopVia2 cuts, while an edge that carries
       the whole rail puts about 28.5 mA on each of its taps.
     - high
     - Three feedings (all taps, the south taps alone, the west taps alone),
       and every tap takes the full TopVia2 array that fits in it, more than a
       whole rail's current.
     - ``make grid-em`` in run r14, ``doc/integration.rst`` (Supply current)
   * - M-2
     - The rail stacks, the stacks at the column's mouths and the SRAM vias
       carry 14 to over 100 times less than their limits, and widening them is
       what overflowed the first global route in runs r08 and r09.
     - medium
     - A failing segment is fixed at its cause, from Metal5 and TopVia1 up, and
       no grid change goes on before its first global route is judged against
       release 1.0's 5 gcell edges.
     - Trials e1 and e2 of run r14
   * - M-3
     - A grid solve of the project's own, matched to the sign-off's drop, would
       copy and test the sign-off's IR check, and could not show the macro
       currents placed.
     - medium
     - The check reads the command's own current files from analysis
       configurations at the stream window and re-derives no drop.
     - ``signoff/cdu_stream_*.toml``, ``scripts/grid_em.py``

The check then failed with the west taps alone, which the plan's budget had
expected to leave the smallest margin but to pass: the Metal1 rails take about
a third of the current that crosses the core from the west edge, and reach 3.9
times their limit in the lane bands. Neither joining the lane macros' straps
nor wider core straps could close it (run r14), so it stays open and the chip
must feed the south taps as well.

Supply contract, tap model and clock leaves
-------------------------------------------

The plan for release 2.1 (a contract on the tap currents, a tap model for the chip, a grid that meets the
contract, a clock tree without unloaded cells) was read in its first form, which allowed a west share of up to
one half and judged the grid on the line between the south-alone and west-alone solutions, against the
requirements, run r14's record, the grid and clock scripts, the grid check and the sign-off command's
description of its IR analysis. Currents are at 1.25 times the stream window's, in mA.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The line between the edge-alone solutions fixes each edge's division among its taps, and the all-taps
       run lies off it. Half the rail at the west with 22.8 at the y = 1,701 tap meets an edge-share rule,
       while the Metal5 straps beside that tap carry about 2.53 against 2.0 and a check on the line passes.
     - high
     - The contract bounds each tap at 30% of its rail as well as the west edge at one half, and every
       segment is judged at every corner of that set, from ten single-tap solutions of the command.
     - The single-tap and tap-pair runs and ``scripts/grid_contract.py`` in run r17
   * - G-2
     - The hand-off views hold no grid, so a chip IR run with fixed sinks on the tap pins reads the
       one-potential split whatever its straps do.
     - high
     - A ten-port model of each rail and window (``cdu_grid.sp``: tap-to-tap resistors and the one-potential
       tap currents), read back against the command's runs.
     - ``make handoff`` in run r17, and a perturbed model among the bad inputs
   * - G-3
     - A bad input whose two edges pass while the even split fails cannot exist, since the split is bounded by
       the larger of the two.
     - medium
     - Bad inputs built on the set of tap currents: a grid whose all-taps feeding passes while a corner fails,
       and one where an edge alone fails while the set holds, which must pass.
     - ``make grid-em-bad-inputs`` in CI
   * - G-4
     - A listed ``grid_current_density`` row turned every failure of every feeding into OPEN, so a change that
       took the all-taps ``VSS`` rail from 0.32 to 0.46 against 0.44 would pass CI.
     - medium
     - The all-taps feeding always fails on a limit exceeded. Only the contract's miss can be listed, as
       ``grid_contract``.
     - The bad input ``all_taps_over_listed``
   * - G-5
     - The even split needs about 2.4 times the east-west Metal5 in the bands and the elbow. Straps of 2 um
       would leave 0.41 at the split against 0.36, and trial e1's joins alone overflowed 6 gcell edges.
     - medium
     - The first candidate is sized from that need where the rails crowd and judged first by its global route
       and placed timing. After three attempts the contract is stated at the best grid's figures and stays
       open.
     - Candidates a to c (Catania-CDU floorplan, Power grid) and run r17

Each case was then run. The single-tap, tap-pair and independent runs of release 2.1's layout reproduced every
segment within tolerance, and the tap model read back within 0.03% of the rail current and 29 uV (run r17).
The contract itself was not met by any of the three candidates: candidate b, kept, leaves the Metal1 rails at
3.27 (VDD) and 3.58 (VSS) times their limit over the set and the branch-miss drop at 2.09%, and no west share
holds with the 30% ceiling, because a south tap at 30% already overloads the rails beside it. G-5's last step
applies: the contract stays open as ``grid_contract``, with those figures.

SRAM clock lead, area and margins, and a supply contract in tap potentials
------------------------------------------------------------------------------

The plan for release 2.2 (each SRAM's lead set by a delay chain, the register tree's settings taken from the
placement, release 2.0's area and margins back, and the supply contract restated in tap potentials) was read
against the requirements, run r17's record, the clock and grid scripts and the grid check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A spread stated at 90% of what the same layout holds can never be missed, and a layout that holds under
       0.11 mV would state 0.0 mV.
     - high
     - A fixed spread of 5.0 mV in the specification, judged on every layout.
     - The bad inputs ``spread_short_all_taps_within`` and ``spread_short_listed``, and run r18's check
   * - S-2
     - Taking the block's drop from its best tap holds the block to the whole 2% at 1.25 times while the chip
       is also given 1.55%.
     - high
     - The block's drop is taken from its worst tap, with all taps at one potential (0.45% at 1.25 times),
       and the chip's to its worst tap (1.55%). The check shows at every corner of the set that the drop from
       the worst tap never exceeds the one-potential drop.
     - The bad inputs ``worst_tap_drop_above_one_potential`` and ``one_potential_drop_over_share``, and run r18's check
   * - S-3
     - Potentials judged unscaled at 1.25 times the current, and a closed form that needs the signs of terms
       that run r17 carried unsigned (376,593 on ``VDD``, 369,460 on ``VSS``). At a negative tap current the
       bound term subtracts.
     - medium
     - The spread is scaled with the current, unsigned terms are carried as a sum of their bounds times the
       absolute weights, and the spread each segment holds is found by a search along every corner's
       direction.
     - The bad inputs ``negative_tap_current``, ``unsigned_term_dropped`` and ``unsigned_term_subtracted``
   * - S-4
     - Leads compared on late arrivals alone. A chain of delay D costs about 0.1 D of the read lead through
       the derates and adds as much to the macro's input paths.
     - medium
     - The lead is measured as the setup check sees it, the chain starts from the latest net that is early
       enough, and every macro's read and input slacks are recorded beside its lead.
     - The clock stage's lead check, ``make sram-leads`` in run r18
   * - S-5
     - The first global route is counted before the repair that follows it, and release 2.1's grid gave 3 to 6
       edges without the clock regression, so it is not a figure that the clock fix restores.
     - medium
     - The first global route keeps its target and its listed row and is weighed in the grid choice.
     - The grid table (Catania-CDU floorplan, Power grid) and run r18

Each case was then run (run r18). The leads, measured as the setup check sees them, came within 0.047 ns of their
targets after the clock stage, and the clock stage fails on any macro more than 0.1 ns off (19 of release 2.1's 22
were). The worst setup path at sign-off is no longer an SRAM read, at +0.365 ns. The spread is fixed at 5.0 mV and
r18's layout holds it (5.08 mV on ``VSS`` at the stream window, the least). The split from the worst tap holds at
every corner, but the block's own drop, 0.475% at 1.25 times, is over the 0.45% that the specification fixed from
release 2.1's 0.445% before the layout was judged, so S-2's check fails on r18 and stays open. S-5 held as read:
the first global route overflowed 7 gcell edges with the clock fix, and the row stays listed.
