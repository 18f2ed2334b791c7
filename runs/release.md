# Release 1.0

Release 1.0 is commit 48fa740, and releases are named by commit. It was built by `make release`
in a fresh clone of that commit under /var/cache, with build/ empty and
HOME unset, on 15 cores. The run started at 09:19 and ended at 11:33 on
2026-12-22 (2 h 14 min) and passed every step. Every figure below comes
from that run unless a line says otherwise.

A first `make release` of the same commit ran on an earlier machine on the
same day and also passed every step, with the same place-and-route table
and the same test figures. Its outputs were lost with that machine, so
nothing here is taken from it.

## 1 Steps

`make release` synthesizes both images and then runs six steps side by
side, each logged in build/release/. Its summary reads as follows.

```
release of 48fa740ba9fb98e97f61a70ca8614d13de8809bb
full           pass    95 min
rates-stereo   pass   115 min
rates-axial    pass   113 min
coverage       pass    49 min
gate           pass    49 min
four-state     pass    13 min
```

The sign-off items of the requirements map onto the steps as shown below.

| Sign-off item | Step | Result |
|---|---|---|
| every clock met, hold too, committed seed and one of three others, all four reported | full | met in both images (Section 2) |
| no allow-fail or allow-unconstrained option | full | the nextpnr command of every run has neither `--timing-allow-fail` nor `--ignore-loops`, and pnr_check fails a run whose log shows an ignored or unconstrained constraint |
| every port has its pin and I/O standard | full | 153 of 153 ports placed in both images, constraints check in CI |
| every clock crossing listed, synchronized and bounded in the routed delays | full | 651 stereo and 907 axial crossing endpoints, 0 failing, on all eight runs |
| one shell placement, compared cell for cell | full | `shell_compare: PASS, 16044 shell cells identical in type, parameters and BEL` |
| the bitstream packs | full | stereo 1,515,488 bytes, axial 1,498,209 bytes (seed 1) |
| stated rates in full-length Verilator runs | rates-stereo, rates-axial | met in both images (Section 3) |
| 90% line coverage | coverage | 95.8% (3,434 of 3,586 lines) |
| smoke test on the synthesized netlist | gate | traffic passed in both images |
| no unknown control output after reset in Icarus | four-state | passed in both images, planted fault caught |
| each external interface has a budget | none (document) | doc/io-timing.rst, with figures from the seed-1 routed images of d07e903 (Section 4) |

## 2 Place and route

`make full JOBS=8` placed and routed both images on seeds 1 to 4 with the
shell locked to flow/shell_placement.txt. Every run logged
`shell_lock: 16044 shell cells locked, 92 of 92 block RAMs on floorplan sites`.
The summary table of the step (MHz achieved / target) is copied below.

| Image | Seed | Result | core_clk | osc_125 | rgmii_rxc | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | sram_clock | tx_clk |
|---|---|---|---|---|---|---|---|---|---|---|---|
| stereo | 1 | pass | 105.9 / 91.8 | 142.6 / 125.0 | 190.6 / 125.0 | 144.2 / 120.0 | 146.5 / 120.0 | 139.5 / 120.0 | 140.0 / 120.0 | 146.3 / 130.6 | 148.0 / 122.4 |
| stereo | 2 | pass | 100.1 / 91.8 | 141.7 / 125.0 | 189.9 / 125.0 | 130.5 / 120.0 | 134.7 / 120.0 | 127.7 / 120.0 | 136.8 / 120.0 | 157.9 / 130.6 | 146.1 / 122.4 |
| stereo | 3 | pass | 103.9 / 91.8 | 140.8 / 125.0 | 189.9 / 125.0 | 131.8 / 120.0 | 150.0 / 120.0 | 135.9 / 120.0 | 142.1 / 120.0 | 132.7 / 130.6 | 143.4 / 122.4 |
| stereo | 4 | fail (2) | 98.6 / 91.8 | 139.1 / 125.0 | 189.9 / 125.0 | 118.4 / 120.0 | 141.0 / 120.0 | 136.6 / 120.0 | 146.2 / 120.0 | 156.9 / 130.6 | 143.9 / 122.4 |
| axial | 1 | pass | 103.1 / 91.8 | 145.6 / 125.0 | 189.9 / 125.0 | 124.6 / 120.0 | 125.0 / 120.0 | 141.6 / 120.0 | 136.3 / 120.0 | 152.1 / 130.6 | 145.1 / 122.4 |
| axial | 2 | pass | 105.9 / 91.8 | 135.7 / 125.0 | 189.9 / 125.0 | 124.1 / 120.0 | 128.6 / 120.0 | 138.4 / 120.0 | 126.3 / 120.0 | 162.0 / 130.6 | 146.8 / 122.4 |
| axial | 3 | fail (2) | 105.6 / 91.8 | 138.7 / 125.0 | 189.9 / 125.0 | 111.1 / 120.0 | 135.0 / 120.0 | 132.3 / 120.0 | 127.1 / 120.0 | 170.9 / 130.6 | 146.9 / 122.4 |
| axial | 4 | pass | 107.3 / 91.8 | 138.4 / 125.0 | 189.9 / 125.0 | 125.6 / 120.0 | 127.8 / 120.0 | 134.4 / 120.0 | 132.3 / 120.0 | 162.4 / 130.6 | 142.8 / 122.4 |

The core, sram and tx targets carry the 2% relock margin of the
specification (91.8, 130.6 and 122.4 MHz). Every run reported
`hold violations 0` and `cdc_report: PASS`. The committed seed 1 and two
other seeds pass in each image, so the step applied the sign-off rule and
went on:

```
pnr_check: pnr-stereo-4 failed, exit 2
pnr_check: pnr-axial-3 failed, exit 2
pnr_check: PASS
shell_compare: PASS, 16044 shell cells identical in type, parameters and BEL
shell_io_paths: 544 I/O cell net endpoints, 218 in both images, largest difference 2.003 ns (core.hit_path.g_link[1].receiver.g_lane[1].lane.delay_move_TRELLIS_FF_Q.Q -> link_lane[4]$tr_io$IOL.MOVE), table in build/full/shell-io.txt
```

The worst path of the clock with the least margin in each run was read
from the timing reports with scripts/worst_paths.py, which was written
after the release and changes nothing in it.

| Run | Clock | MHz | Levels | Routing / path ns | From | To |
|---|---|---|---|---|---|---|
| stereo 1 | sram_clock | 146.28 | 4 | 5.72 / 6.84 | core.sram.sram_pointer | core.sram.next_start |
| stereo 2 | rx_clk[2] | 127.73 | 9 | 5.67 / 7.83 | receiver 2 phase | receiver 2 scrub_slot |
| stereo 3 | sram_clock | 132.73 | 4 | 6.42 / 7.53 | core.sram.sram_bridge.chain | core.sram.next_start |
| stereo 4 | rx_clk[0] | 118.44 | 7 | 6.79 / 8.44 | receiver 0 lane 1 nibble_q | receiver 0 lane 1 expected_tick |
| axial 1 | rx_clk[0] | 124.63 | 2 | 7.27 / 8.02 | receiver 0 loss_queue | receiver 0 lock_losses |
| axial 2 | rx_clk[0] | 124.15 | 2 | 7.30 / 8.05 | receiver 0 crc_queue | receiver 0 crc_errors |
| axial 3 | rx_clk[0] | 111.06 | 8 | 7.17 / 9.00 | receiver 0 lane 0 previous | receiver 0 lane 0 slip |
| axial 4 | rx_clk[0] | 125.58 | 2 | 7.21 / 7.96 | receiver 0 loss_queue | receiver 0 lock_losses |

Every limiting path is more than 70% routing. In the axial image link
receiver 0 limits every seed, three times on a two-level path from a
status queue into its error counter, so the receiver's cells are spread
wide (known issue 1 of the README).

Router1 took 4,371, 2,597, 3,568 and 2,897 s on the stereo seeds and
4,813, 4,130, 4,017 and 4,212 s on the axial seeds, all within the
7,200 s time-out. Packed utilization of seed 1 is listed below.

| Image | TRELLIS_COMB | TRELLIS_FF | DP16KD | TRELLIS_IO | EHXPLLL | MULT18X18D |
|---|---|---|---|---|---|---|
| stereo | 47,513 of 83,640 | 46,608 of 83,640 | 154 of 208 | 153 of 365 | 3 of 4 | 0 |
| axial | 47,827 of 83,640 | 47,286 of 83,640 | 145 of 208 | 153 of 365 | 3 of 4 | 0 |

Synthesis gave 37,433 LUT4, 3,084 CCU2C and 178 TRELLIS_DPR16X4 in the
stereo image (44,313 LUTs counted as 2 per CCU2C and 4 per DPR16X4), and
38,125, 2,986 and 169 in the axial image (44,773).

Of the 38 I/O cell nets driven from the shell's own registers and logic,
24 have equal routed delays in both images and 14 differ by up to
0.224 ns, because the placement of the shell is locked and its routing is
not. The larger differences of the table belong to nets driven from the
core, such as the DELAYF controls of the link receivers.

## 3 Full-length rates

Both images ran the three full-length Verilator tests against the model.

| Test | stereo | axial |
|---|---|---|
| rate_readout, raw events at 10 kHz, D = 40, 120,000 ticks | 217 of 217 events complete and exact, 0 missing, DAQ_LOST 0, 868 datagrams, link load 0.489 | 217 of 217, 0 missing, DAQ_LOST 0, 868 datagrams, link load 0.439 |
| rate_record until the SRAM is full | 40,329 ticks, 524,277 words, 0 overflows, every record exact | 40,329 ticks, 524,277 words, 0 overflows, every record exact |
| r5_phase, PLL UL phase swept by one reference period | 1,007,868 ticks, 0 mismatches, latency 32 in 272,932 of 272,932 frames | 1,007,868 ticks, 0 mismatches, latency 32 in 272,663 of 272,663 frames |

```
rate_readout: event loss 0 of 217; 257362 readout words, link load 0.489; 140 ticks per second
rate_record: 40329 ticks recorded in 383.5 s (105 ticks per second): SRAM_STATUS 10, SRAM_TICKS 40329, SRAM_WORDS 524277, SRAM_OVERFLOWS 0
r5_phase: linker latency 32 ticks in 272932 frames
```

## 4 Tests, netlist and four-state runs

The coverage step ran the 12 top-level tests and the 27 board tests of
each image with Verilator line coverage. All passed (`12 passed, 0 failed`
and `27 passed, 0 failed` twice), and the RTL total is
`3434 / 3586 95.8 %  (target 90 %)`. The gate step ran the traffic test
on the synthesized netlist of each image, which passed with 0 mismatches.
The four-state step reported
`1772 reset registers known 40 us after reset, every control output known from 10 us on`
for the stereo image and 1,685 for the axial image, and the planted
undriven core reset was caught with 1,139 reset registers unknown.

The I/O figures of doc/io-timing.rst and doc/floorplan.rst were extracted
from the seed-1 routed images of commit d07e903 and were not extracted
again. The release changes no RTL, constraint or place-and-route input of
d07e903, and its synthesized netlists, packed results and the eight routed
configurations of the earlier machine's release run were byte-identical
to those of d07e903.

## 5 Reproducibility

The outputs of this run have the SHA-256 sums below. A release run of the
same commit must give the same files.

| File | SHA-256 |
|---|---|
| stereo/synth.json | f6ae3ed93c1e652bd23209b6db0217f309deb50b017730073b918ac1b7a8b9fd |
| axial/synth.json | fae9d9c6cce9ec5bf547df1176b372dced9537dc4e5ffde649e00242577e03a9 |
| stereo/tsf-1.config | dc645a31d693edd8f90f429a1a4dd767606ce625c04ea31f8eff9d6dd1395021 |
| stereo/tsf-2.config | c2729966e0673f702e81df791f30535ba9fe33f349b36db854fc4d1ba80b6613 |
| stereo/tsf-3.config | 5ab14e70cadab3db647f150b5493908832d98bd896c6e7a3269d3b180b78582c |
| stereo/tsf-4.config | 1230cc0c4296888da64e9acee2b8e9a2b6f76dc44da7ef5bdeb8dd21f073f45b |
| axial/tsf-1.config | b942d253508ec8578e9d172cda18e0422d4ca2a280b7daf1c0f189202425c2d6 |
| axial/tsf-2.config | 87d2f0eb65f2d25ccb7af180d8c0e967628ffc32613505251fd19c6f9aa38dc5 |
| axial/tsf-3.config | 4b7a9d9f15117406dbef72fc09b99440ce17cb7c623282895597518fa4bd1873 |
| axial/tsf-4.config | 1c65df8e69d9f937bb0b20f3a1b412583ab128990161e4f02a584fd12422e9d0 |
| stereo/tsf-1.bit | be827d17ab62dd6c50733b50a145b204c0e80993937c4f4797b3f2aad5da7670 |
| axial/tsf-1.bit | 7789b4c5cca8aaf7591d404aeaddaeae7059930aea519c99c4608df1a6affef6 |

## 6 Not run or not met

- Stereo seed 4 and axial seed 3 miss rx_clk[0] (known issue 1).
- The later-change build (`EXTRA_GROUPS=2`) is not part of the release.
  Its runs against the locked shell are in runs/full-size.md, Section 11.
- The I/O budgets rest on assumed board and far-end figures (known
  issue 6). No hardware was available, so nothing ran on a board.
- The Murphi models (`make model`) and the long testbench targets
  (`make -C tb long`, `ports-long`) are not part of `make release` and
  did not run on this commit.
