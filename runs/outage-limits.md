# Reference Outage Limits

## 1 Tests

The tick reload from link arrivals (specification, Section 11.2) had been
tested at the top level only with live links that kept their lock. Four
board tests of tb/tests_outage.cpp now take it to its limits, and a bench of the shell with
the real link receivers runs the 1 s outage of review case R3. The runs were
made on a working tree based on commit 102f885, with the RTL unchanged.

The board tests are listed below. Each removes the reference in mid-traffic,
checks the shell tick flag of every core tick against the rules of the
specification, compares every unflagged linker and momentum frame with the
model, and measures the latency on every occupied frame, at least 20 of them
after the return.

| Test | Stimulus | Checks beyond the common ones |
|---|---|---|
| outage_osc_plus, outage_osc_minus | reload on link 0, then the four link clocks stop 20 ticks apart, so PLL UL walks to links 1, 2 and 3 and to the oscillator (+100 and -100 ppm); 200 ticks with every link stopped (6,000 with `--long`), then all restart | oscillator within three windows of the last stop, link 0 within three windows of the restart, one flag fall at the reload once the hold has ended and a link has retrained, unflagged frames compared on link 0 before the return |
| outage_retrain | PLL UL 2% slow for 50 ticks after the switch to link 0, so the local tick falls one behind; link 0 loses its data and retrains while its clock runs; links 1 to 3 lose theirs before the hold ends and stay down until link 0 has retrained | every core tick one behind until the reload, the reload from link 0 alone within 12 ticks of link 0 back in the core, every later unflagged core tick with its true number, no unflagged frame while links 1 to 3 are down |
| outage_tx_reset | tx reset over `RESET` 200 ticks after the reload on link 0; the line returns 400 ticks later (5,001 with `--long`) | every tick and every frame flagged from the reset until the hold on the reference has ended, latency 32 after the next good word |

The expected flags follow from the table of Section 11.2 of the
specification and are listed below. A window starts three ticks after the
select change seen at the core, which covers the crossing of the monitor
flags into the tx domain and of the tick record into the core.

| PLL UL input | Shell flag expected |
|---|---|
| link, during the 64-window switch hold (789 ticks) | set |
| link, hold ended, no arrival of a link with a valid offset | set |
| link, after the first arrival in place (reload done) | clear until the next switch, with at most one fall |
| oscillator | set |
| link, after a tx reset on it | set, because the reset clears every offset |
| reference, during the hold after the return | set |
| reference, from the next good word after the hold | clear |

Around a move of the local tick the frames of that tick are cut (Section 9.4
of the specification). Every irregular core tick start must come with a
flagged core tick. The ticks from two before to twelve after it are not
compared, because a window across the cut can pass the CRC and the frame
hunters of the bench need up to eight frames to find the new boundary.
Elsewhere a tick with cut frames is left out of the compare only next to a
flagged core tick.

## 2 Results of the Short Forms

The short forms ran in both images in `make -C tb ports JOBS=3`, which passed
with 31 of 31 tests in each (5 min 11 s stereo and 5 min 57 s axial at a load
of 9 on the 15 cores). The figures below are those of both images unless a
cell gives two values (stereo / axial). Ticks are counted from the start of
the run, and the wall time is that of the test run alone.

| Test | Ticks | Flags seen | Frames and latency | Wall time | Result |
|---|---|---|---|---|---|
| outage_osc_plus | 8,061 | link 0 at 2,463, reload at the end of the hold, clear for 133 ticks on link 0, set for all 1,066 ticks through links 1 to 3, 209 ticks on the oscillator and the hold on link 0, reload 2 ticks after the first link returned to the core (1,046 ticks after the hold), clear for 831 ticks on link 0, set through the 784 ticks of the return hold, clear after | 4,526 / 4,544 unflagged frames on link 0 after the reload; latency 32 in 74 / 82 frames after the return; 0 mismatches | 23.6 / 22.0 s | pass |
| outage_osc_minus | 8,061 | as above, reload 1,075 ticks after the hold | 3,632 / 4,526 on link 0; 74 / 82 after the return | 25.7 / 26.6 s | pass |
| outage_retrain | 7,920 | set for 1,929 ticks from the switch, all 1,890 core ticks after the excursion one behind; link 0 back in the core 1,897 ticks after its data returned, reload 3 ticks later; 931 unflagged core ticks on link 0 alone with their true number | latency 32 in 294 / 304 after the return; 0 mismatches | 23.8 / 21.9 s | pass |
| outage_tx_reset | 5,551 | reload on link 0 at the hold end; set in all 1,585 core ticks from the tx reset to the end of the return hold; the local tick restarted 111.1 ns off and followed the marks 2 ticks after the line returned | 0 unflagged frames in that stretch; latency 32 in 71 / 69 after the return | 17.5 / 15.2 s | pass |

In stereo outage_tx_reset the momentum hunter of the bench locked on windows
12 bits off the frame boundary for 40 frames after the follow (Section 6).

## 3 Results of the Long Forms

`make -C tb ports-long` runs the forms below, which were run alone with the
flags of that target. They passed in both images, and so did the 1 ms forms
of outage_plus and outage_minus (44.6 / 43.9 s and 50.7 / 48.7 s).

| Test | Ticks | Flags and moves seen | Wall time |
|---|---|---|---|
| outage_osc_plus | 19,759 | 6,009 core ticks on the oscillator, reload 1,053 / 1,055 ticks after the hold, core tick start moved by +55.6 ns at the reload | 59.1 / 56.0 s |
| outage_osc_minus | 19,759 | reload 1,046 / 1,047 ticks after the hold, core tick start moved by +88.9 ns at the reload | 54.4 / 52.6 s |
| outage_retrain | 16,060 | as the short form, then 6,006 unflagged frames on link 0 after every link had retrained, 4,031 core ticks with their true number on link 0 | 46.1 / 44.0 s |
| outage_tx_reset | 16,060 | set from the reset to the end of the return hold, 5,001 ticks after the reset | 50.4 / 47.8 s |

On the oscillator the local tick drifts by 0.6 ticks in 1 ms at 100 ppm, so
the frames slide against the marks until the reload moves the tick back.
Every frame of that stretch is flagged, and the ticks whose frames the bench
cannot place are left out of the compare next to flagged core ticks.

## 4 The 1 s Outage

The top-level port bench simulates 360 ticks per second of wall time (the
1 ms form of outage_plus, 16,060 ticks in 44.6 s, both images), and r5_phase
reached 231 ticks per second with traffic (run record "Full-Length Rate
Runs"). A 1 s outage is 6,000,000 ticks, which takes 4.6 to 7.2 hours on one
core, against 2 h 14 min for the whole `make release`. The board tests also
keep the core's view of every tick (counters, rows and patterns), about
1 kB a tick, so the run would need some 6 GB. It was not run at the top
level.

The 1 s outage runs instead on tb_shell_links, which holds the shell and the
hit path (link lanes, receivers, alignment buffers and formatter) as they are
in the image, with the model standing in for the segment pipeline. It is
built and run by `make -C tests/unit/shell links-outage`, outside CI. The
bench drives every link lane as a nibble stream of 80-bit frames with a
delay line eye per lane, so the lanes train, frame and lock as on the board,
and it follows PLL UL with the lock low for 20 us and 2% slow for 8.33 us
after every switch, which slips the local tick by one. It checks the items
below.

| Check | Rule |
|---|---|
| tick number | every unflagged core tick carries the number of the master tick whose mark came last |
| lanes | no lane masked and no link lost in an unflagged tick |
| formatter input | the 576 / 512 input bits of every unflagged sampled tick equal the frames sent for that master tick |
| output frames | every linker pair and momentum frame at the shell pins equals the model's, which the bench presents two ticks after the model's own tick, so they leave seven and five ticks after it |
| flags | set once at the loss and cleared once within 4 us after the switch hold; set once at the return and cleared within 8 us after that hold; return after 512 windows |

Together these give the 32 ticks. The slot of sampled tick S is read in
local tick S + 4, which the formatter input check pins to the master tick,
the segment pipeline is a fixed number of local ticks, and the shell sends
what it is given exactly five (linker) or three (momentum) ticks later. The
bench was seen to fail on two bad inputs. `make -C tests/unit/shell
links-outage-inject` corrupts one expected linker frame and is caught, and a
copy of tsf_tick_reload.sv that takes every first arrival as in place
(no move) gave 19,240 unflagged core ticks with a wrong number in 20,000
ticks.

The four runs were made side by side as the four commands of the target. The
results are listed below.

| Image, oscillator | Core ticks | Tick numbers checked | Frames checked | Errors | Wall time |
|---|---|---|---|---|---|
| stereo, +100 ppm | 6,011,199 | 6,006,247 | 6,007,830 linker pairs, 24,031,312 momentum frames | 0 | 21 min 18 s |
| stereo, -100 ppm | 6,011,199 | 6,006,244 | the same | 0 | 21 min 16 s |
| axial, +100 ppm | 6,011,199 | 6,006,247 | the same | 0 | 19 min 42 s |
| axial, -100 ppm | 6,011,199 | 6,006,244 | the same | 0 | 20 min 27 s |

Each run reported the lines below (stereo, +100 ppm).

```
PLL UL left the reference 1.24 us after the loss; on select 1 link 0 when the line came back
outage: flag set 0.11 us after the loss, cleared 131.53 us after the switch (hold 131.1 us)
back on the reference 513.5 windows after the line
return: flag cleared 132.87 us after the switch
tick numbers: 6006247 unflagged ticks checked against the master, 0 wrong
lanes: 0 sampled ticks with a lane masked or a link lost while flagged, 0 while not
759 flagged core ticks one behind the master
formatter input: 6007838 sampled ticks against the frames sent, 0 wrong
frames: 6007830 linker pairs (6006243 unflagged) and 24031312 momentum frames against the model, 0 and 0 wrong
```

## 5 Checks Seen to Fail

Each board test was run against a copy of tsf_tick_reload.sv with one
planted fault, with the port bench built from the copy. The faults and the
failures are listed below (stereo).

| Fault | Test | Failure |
|---|---|---|
| offsets kept through a tx reset | outage_tx_reset | 407 of 1,585 core ticks unflagged after the reset, 53 unflagged ticks with a wrong number, 2,260 unflagged frames |
| reload kept done when the link substitute is left | outage_osc_plus | all 1,066 core ticks unflagged through the stops and the oscillator, all 784 of the return hold |
| every first arrival taken as in place | outage_retrain | 992 unflagged core ticks with a wrong number, probe errors from the bench |

## 6 Frame Hunting on Momentum Lanes

The momentum hunter of the bench accepts a window when either CRC coding
fits. After a move of the frame boundary it can lock on a window that is not
a frame. In the stereo image an idle frame's inverted CRC-8 also fits 12 bits
late in 30 of 299 consecutive frames, in runs of up to 15, and in the axial
image a body of zeros fits the inverted coding 4 bits late in every frame.
The true axial coding alone has no such window. The new tests take such a
window as a cut frame (the board never sends it), and the hunter itself was
not changed.

## 7 CI Time

The four short forms add 91 s (stereo) and 86 s (axial) of run time to the
board tests of each image, against about 350 s for the 27 tests before. The
stereo board tests took 2 min 3 s (5 min 50 s of CPU) before and 2 min 19 s
(6 min 39 s of CPU) after, each on 3 jobs at a load of 5 to 7 on the
15 cores. CI runs them on 4 jobs, so each image's board tests grow by about
25 s, and the two images run side by side. The axial figures, 3 min 15 s
before and 4 min 59 s after, were taken at a load of 18 and do not compare.

## 8 Not Run or Not Checked

- A drift of the link delay during an outage is not tested.
- The 1 s bench keeps the PLL UL phase across a switch and moves it only by
  the excursion, so the realign of the PLL model to its input is not part of
  it, and the core pipeline is the model. Its stand-in core presents results
  by tick start, so 2 to 10 flagged frames just after a jump of the local
  tick were not compared in each run. It runs the 1 s outage with every link
  live, as review case R3 states it, and neither the oscillator nor a
  retrain for that long.
- The board tests ran on one seed each, and not in the later-change build.
- The planted faults were run in the stereo image only and are not part of
  the committed tests, because each needs a copy of the shell source.
