===============================
Design Review of the Board Plan
===============================

1 Scope
=======

The architecture plan was reviewed against the requirements before design work
started. Each row below is a concrete case that breaks the plan, worked through
step by step, with the fix taken into the plan and the test or run that must
show it. A row stays open until its test exists and passes. The states are
those of the tests run on the commit that the README names.

2 First Review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - One 36-bit EBR port moves 540 bits per tick at 90 MHz, against 936 bits
       of record and 576 of playback, so record loses data from the first tick.
     - high
     - SRAM FIFOs 72 bits wide in two EBR each (specification, Section 13).
     - Record 1,000 ticks at 13 (14) words per tick with every wire toggling,
       play back a full-occupancy file, overflow and underflow assertions.
     - passed: SRAM unit test, 1,200 ticks at 13 words and full-occupancy playback
   * - R2
     - A stopped forwarded clock freezes the Gray write count and the
       receiver's lock flag, so after 256 ticks stale slots match the 8-bit tag
       again and enter unflagged.
     - high
     - The core declares the loss from the write count (Section 2.4) and
       forces a retrain.
     - Link 2's clock stopped for 40 and for 600 ticks in mid-traffic.
     - passed: top-level testbench, both images
   * - R3
     - An oscillator substitute at 100 ppm slips one tick per 10,000 against
       the links, so alignment slots are read before they are written.
     - high
     - Substitute from a live link's clock divided by five, oscillator only
       when every link is lost (Section 11.2).
     - Reference removed for 1 ms and 1 s with the oscillator at +100 and
       -100 ppm.
     - passed: top-level outage tests ``outage_plus`` and ``outage_minus``
       in both images (0.2 ms in CI, 1 ms in the long form), with
       the oscillator at +100 and -100 ppm, the substitute's link stopped
       and a core reset during the outage, every unflagged frame at 32
       ticks and equal to the model; every link lost (oscillator), a link
       retrain and a tx reset during the outage, both images; shell outage
       test with ideal clocks (1 ms, and 12 ms for 1 s); 1 s on the shell
       with the link receivers and the model, both images, +100 and
       -100 ppm; the 1 s case is not run at the top level
   * - R4
     - With 608 stereo hits, 14 words per tick hold 37,449 ticks and 9 words
       hold 58,254, both below the requirement.
     - high
     - Records packed across word boundaries (40,677 ticks). Input alone is
       limited to 62,087 ticks, carried as a known issue.
     - Record until full in the later-change image, both modes.
     - passed: SRAM unit test, 40,677 and 62,086 ticks, and the same in
       the full-length rate runs of the release run of 6890205 (run record
       "Releases", Section 6.5); 65,000 not reachable
   * - R5
     - A decoder clocked by the reference sees only its own edges and cannot
       measure the pulse width of the accept stream.
     - medium
     - Oversample the pin at 240 Msample/s on the tx clock (Section 3.1).
       The outputs and the core run on a local tick that follows the
       decoder only at the first lock or beyond one reference period of
       drift (Section 3.3).
     - Reference phase swept over a full period against the PLL outputs.
     - passed: decoder unit test (10^6 ticks, drift of one period both ways,
       edges moved at random by up to 0.5 samples), top-level testbench at
       600 ticks in one direction, both images, and the 10^6-tick top-level
       run of ``make rates`` (both images, 0 mismatches, release run of
       6890205, run record "Releases", Section 6.5); ``word_edges`` with the
       samples on the reference edges and half a sample off, both images
   * - R6
     - The engine in the last weight slot gets its result in cycle 2 of the next
       tick, and a calibration request that just misses its slot waits 47
       cycles.
     - medium
     - Two ticks for the weight and four for calibration (Sections 7.2, 10).
     - Best patterns forced on the engines of the last slots, with an
       assertion that each result arrives before its use.
     - passed: core unit test and top-level testbench
   * - R7
     - Occupancy updated once per tick puts a segment into both half-tick
       frames, so the linker's coincidence window is a full tick.
     - medium
     - Alignment and occupancy in half ticks (Sections 6.4, 8.1).
     - Tracks with T0 in each half of a tick.
     - passed: core unit test and top-level testbench
   * - R8
     - Accepts lost during a reference outage, or one accept-bit error, shift
       every later event onto the wrong trigger.
     - medium
     - The broadcast word carries the event number (Section 3.2).
     - Reference removed for 1 ms with accepts scheduled, and one accept-bit
       error.
     - passed: decoder unit test, and the top-level outage tests with
       seven accepts lost, which the host sees as gaps; ``outage_events``
       checks that accepts before the first good word after a return
       leave as gaps
   * - R9
     - A host-domain reset clears the reference monitor, which selects the dead
       reference and leaves PLL UL without input.
     - medium
     - Select and monitor settings cleared by board reset only
       (Section 11.2).
     - Host-domain reset alone in mid-traffic while on the substitute.
     - passed: shell unit test
   * - R10
     - An event FIFO of 24 EBR loses about 1e-6 of raw events, above the
       target.
     - medium
     - 28 EBR (Section 12.3).
     - Queue simulation with exact datagram sizes and Poisson accepts, and a
       full-length run at 10 kHz in raw mode.
     - passed: queue simulation, and the 10 kHz raw readout of
       ``make rates`` (stereo, 1,033 events, none lost; 217 of 217 in both
       images in the release run of 6890205, run record "Releases",
       Section 5.5)

3 Second Review
===============

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - S1
     - The core runs 2% slow for 50 ticks during a relock, the local tick falls
       one behind, and every linker frame leaves at 33 ticks, unflagged,
       until the reference returns.
     - high
     - The arrival offset of every link is measured while the reference is
       good, and on a link substitute the local tick is reloaded from the
       arrivals after the switch hold. Ticks are flagged until the reload is
       done (Section 11.2).
     - Reference removed with a relock excursion, flags checked.
     - passed: shell outage test with relock excursions slipping 1 tick,
       12 ticks, 2.4 ticks either way and 3.6 tx cycles, and one within the
       reload tolerance; top-level ``outage_slip`` (2% slow for 50 ticks,
       741 ticks after the switch hold checked, none wrong), both images
   * - S2
     - A drifting link read as 100, 100, 102, 103 was declared lost while its
       receiver stayed locked, and without a new lock report it stayed masked.
     - high
     - Loss only after two ticks without any advance, and a forced retrain on
       every loss (Section 2.4).
     - Link unit test with the count sampled 100, 100, 102, 103, and a
       recovery without host action.
     - passed: link unit test
   * - S3
     - A dead lane leaves valid entries that match the 8-bit tag again from
       T + 193 to T + 256 while the other lanes keep the link alive.
     - high
     - The receiver writes an invalid entry for every lane without a good
       frame in a tick (Section 2.2).
     - Link unit test with one lane dead for more than 300 ticks.
     - passed: link unit test, 400 ticks
   * - S4
     - When the link that supplies the substitute clock stops, its frozen lock
       flag keeps it selected and PLL UL loses its input.
     - high
     - The monitor checks the edges of all four link clocks and keeps a
       substitute only while it is live (Section 11.2).
     - Monitor unit test with the substitute link's clock stopped.
     - passed: shell unit test
   * - S5
     - At one word per cycle a raw copy takes 79 ticks, so a second accept 10
       ticks after the first reads rows that were overwritten.
     - medium
     - Copy at seven words per cycle with a start deadline, and a flagged
       header-only event when the deadline is missed (Section 12.2).
     - DAQ test with accepts 10 ticks apart at the largest accept latency.
     - passed: DAQ unit test

4 Review of the Later Change
============================

The plan for the later change (144 stereo engines around the release-1.0
shell, with a core floorplan) was reviewed in the same way. Its cases are
listed below. The states of L1 and L5 name the release run of commit
6890205.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - L1
     - A reducer region sized for the stereo build at 70% fill has about
       3,600 sites, and the axial reducers need about 6,100 cells, so every
       axial seed fails to legalise.
     - high
     - One floorplan sized for the larger image in each region, with the
       fills of both images checked from the packed netlists before
       placement (document "Track Segment Finder Board: Floorplan",
       Section 6).
     - ``make region-fill`` in ``make full``, and four seeds of both images
       placed and routed with the regions.
     - fill check with every region passes in both images (reducers 29.2%
       stereo, 62.5% axial, left 68.7% and 56.9%, packed netlists of the release
       run of 6890205);
       only the two link regions are held in the runs (document "Track
       Segment Finder Board: Floorplan", Section 6); all eight runs of the
       release run of 6890205 routed and met every clock with hold (run
       record "Releases", Section 6.2); in the earlier run of 69a1d0f two
       of them did not finish routing within three hours (Section 4.2)
   * - L2
     - Engine e uses calibration copy floor((e mod 60) / 30), so the eight new
       engines all go to copy 0: 84 engines on the left and 60 on the right.
     - medium
     - Engine regions sized from the slot formula.
     - The fill report lists the engines of each side in both images.
     - passed: the fill report with every region gives 84 / 60 engines
       stereo and 60 / 60 axial
   * - L3
     - A core RESET_FLOOR of 64 raised the legaliser's move from 66,250 to
       278,976 and the wire estimate from 442,696 to 641,949, because each
       tile has one LSR net.
     - medium
     - RESET_FLOOR stays 512. Needless resets are removed in the RTL.
     - LUT, legaliser and wire figures before and after.
     - measured: taking the formatter counters' reset from one replica saved
       about 500 LUTs but raised the legalisation move from 134,673 to
       216,884, so it was withdrawn (run record "Out-of-Context Runs of the
       Core Units, Later Change", Section 5); no floor below 512 was
       measured with the regions
   * - L4
     - The static legaliser rips up a locked shell cell that is not in a
       cluster, so a core LUT crowded into a region can take a shell LUT's
       BEL, and the shell comparison fails only after routing.
     - medium
     - Regions made of BELs that leave out every shell BEL, and a check of
       every shell cell's BEL and lock strength before routing.
     - ``flow/pre_route.py`` in every run, seen to fail on a planted move.
     - passed: planted move stopped before routing (run record "Core
       Floorplan: Regions Against the Locked Shell", Section 5);
       ``tests/flow/test_region_checks.py`` in CI
   * - L5
     - The arrival limit leaves about 2.8 ns for the Gray write count of a
       link buffer to reach the first synchronizer stage. With the write side
       at the bank edge and the formatter in the middle, about 5 ns of
       routing makes every frame near the 250 ns limit miss its read.
     - medium
     - The first stage (``count_first``) is its own instance in the link
       region, and the crossing is bounded at 2 ns in flow/cdc_allowed.txt.
     - The crossing check on every seed, and the top-level test at the
       arrival limit in the 144-engine build.
     - arrival_limit passed in the 144-engine build (run record "Top-Level
       Testbench on tsf_top", Section 13); routed arrival 1.412 to 1.646 ns
       against 2.0 ns on all eight seeds of the release run of 6890205
       (run record "Releases", Section 6.3)
