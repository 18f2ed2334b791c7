# Top-Level Testbench on tsf_top

## 1 Design

The pin-level harness of the bring-up record now builds the real tsf_top from the flow's own file list (flow/files.f) with the ECP5 models of sim/ecp5. The pattern tables are the EBR initial values made by `make tables`, and the model reads the same build/tables/weight.mem and calibration.mem at run time, so no table is written over the configuration hook any more. Every linker and momentum frame after the settle tick is compared with the model, and the linker latency is measured on every non-zero frame.

The harness changes that the real design required are listed below.

| Change | Reason |
|---|---|
| Model stepped at the reference tick of the core tick start | the formatter update that completes a probe comes after the next reference mark, so every tick was mapped one late |
| Link clocks without frequency offset, phase wander kept | the front ends run from the master of the reference (specification, Section 1), and a link substitute must keep the tick rate |
| Link 3 arrives 1.5 ticks after its sampled tick, was 1.9 | at 1.9 ticks link 3 misses the slot read at S + 4 in most ticks (see Section 4) |
| Monitor return delay of 8 windows written through the hook at start-up in CI | PLL UL starts on a link substitute (Section 4), and the reset value of 512 windows flags the first 7,136 ticks |
| Frames counted from six tx cycles after the reference mark, as the local tick | the second linker frame starts 163 ns after the mark, 3.6 ns before the next one |
| R5 sweeps the PLL UL output phase (`phase_shift` of the PLL model) by one reference period | with a PLL that follows its input, a phase ramp on the reference no longer moves the marks against the tx samples |
| Settle 2,300 ticks, relock window 2,400 ticks | measured training time of 1,900 to 2,100 ticks |
| R2 tolerance starts three ticks before the first cut frame | the loss is declared two ticks after the last count advance and applies to the slot read then |
| Probes free for four sampled ticks around a core reset | the hit path restarts with every lane masked and every link lost, which flags those ticks |
| Loss flag free from a data drop until relock | with every lane out of lock the link is unlocked (specification, Section 2.2), and the receiver stops and is retrained |
| RTL assertion messages fail the test at its end | an assertion used to abort the whole run at its first message |

The long runs (`make -C tb long`) keep the monitor's reset value and settle at 7,800 ticks. The make targets are listed below.

| Target | Action |
|---|---|
| `make -C tb test IMAGE=stereo` (or `axial`) | build tsf_top, run the top-level tests (twelve with those of Section 9), end with `N passed, N failed` |
| `make -C tb long IMAGE=...` | the same tests at full length (traffic 20,000 ticks, R5 10^6 ticks) |
| `make -C tb inject IMAGE=...` | traffic with one corrupted expected frame, which must fail |
| `make -C tb ports IMAGE=...` | run the seven port tests of Section 5 on the same bench top |
| `make -C tb ports-inject IMAGE=...` | three port tests with one flipped bit each, which must all fail |
| `make -C tb coverage` | line-coverage builds of both images, CI tests and port tests, RTL share against 90% (`PORT_TESTS=no` leaves the port tests out) |
| `make -C tb gate IMAGE=...` | flow synthesis into build/tb/gate, netlist with the cell models of sim/ecp5/gate, short traffic run |
| `make -C tb selftest`, `make -C tb stand-in IMAGE=...` | harness checks without the design |
| `make -C tests/icarus test` | four-state run of both images in Icarus and its planted fault (Section 8) |

`TB_TRACE=1` prints every change of the probed lane, link and flag state, and `--settle N` moves the settle tick. `TB_BUILD=DIR` moves every build of tb/Makefile from build/tb to DIR.

## 2 Receiver Training

Each lane swept all 128 delay taps one at a time. A tap costs a settle frame and 16 good frames, and a tap that gives no good frame costs the full dwell of 128 frames, because the framer must try all 80 bit offsets before the tap can be called bad. The sweep therefore takes at least 2,176 frames plus 129 per closed tap, which is the 6,400 to 7,000 ticks that the link unit tests showed.

The specification asks for a sweep of the delay line that settles in the middle of the widest error-free region. It does not ask for every tap. tsf_link_lane now steps `SWEEP_STEP` taps (4, or 100 ps) between measurements and settles in the middle of the widest region between two sweep points, which is at most 50 ps off a 2,083 ps bit. This is an RTL change for every build, not a simulation-only setting. The training times are listed below.

| Bench | Before | After |
|---|---|---|
| Link unit tests, `lock_from_random_bit_offset` | 6,400 to 7,000 ticks | 1,773 ticks |
| Link unit tests, relock after a 40-tick clock stop | not recorded | 1,648 ticks |
| Top-level bench, all 12 lanes valid | over 1,768 ticks (not reached) | 1,956 to 2,091 ticks |

`make -C tests/unit/link test` gives 73 passed, 0 failed after the change. The closed taps still dominate. A further cut needs a bad-tap decision that does not wait for a full hunt, which has not been made.

## 3 Runs

All runs use Verilator 5.046 with 3 or 4 jobs. The stereo build takes 247 to 271 s (108 s elaboration, 107 s compile), the axial build 227 s. The first build with four output groups and -O2 took 11 min 20 s, because one 12,700-line function held a compile job for over 7 min. The build now uses 32 output groups, split functions and -O1.

The results of `Vtb_top --image stereo --jobs 4` are given below. The eight tests take 49 s of wall time together.

| Test | Result | Ticks | Run time | Linker ticks compared | Mismatches | Latency 32 |
|---|---|---|---|---|---|---|
| traffic | pass | 2,868 | 12.4 s | 525 | 0 | 119 of 119 |
| r2_stop40 | pass | 5,308 | 31.8 s | 2,966 (1,907 flagged) | 0 | 754 of 754 |
| r2_stop600 | pass | 5,868 | 29.2 s | 3,525 (2,451 flagged) | 0 | 856 of 856 |
| r5_phase | fail | 2,968 | 13.1 s | 625 | 691, 40 missing, 8 bad CRC | 83 of 93 |
| r6_slots | pass | 2,768 | 9.2 s | 425 | 0 | 127 of 127 |
| r7_halves | pass | 2,768 | 16.5 s | 425 (44 with differing halves) | 0 | 52 of 52 |
| core_reset | pass | 2,968 | 8.6 s | 626 (26 flagged) | 0 | 151 of 151 |
| link_drop | pass | 5,468 | 18.1 s | 3,125 (1,916 flagged) | 0 | 794 of 794 |

Each momentum lane is compared in every linker tick as well (four frames per tick). In R2 link 2 is masked and flagged from the stop until it relocks about 1,900 ticks after the clock returns, with no host action. The core reset test holds a wire-mask write from the reset on, so it is taken in the first core cycle after the reset ends, and puts six tracks on the masked wire after it.

The link_drop row comes from a rerun after its loss window was freed, with the same binary. The axial results (`Vtb_top --image axial --jobs 4`, 49 s for all eight, built after the flag fix of Section 4) are given below.

| Test | Result | Ticks | Run time | Linker ticks compared | Mismatches | Latency 32 |
|---|---|---|---|---|---|---|
| traffic | pass | 2,868 | 13.6 s | 525 | 0 | 127 of 127 |
| r2_stop40 | pass | 5,308 | 27.1 s | 2,966 (1,907 flagged) | 0 | 722 of 722 |
| r2_stop600 | pass | 5,868 | 28.4 s | 3,525 (2,453 flagged) | 0 | 868 of 868 |
| r5_phase | fail | 2,968 | 14.5 s | 625 | 43, 39 missing, 5 bad CRC | 148 of 151 |
| r6_slots | pass | 2,768 | 12.9 s | 425 | 0 | 117 of 117 |
| r7_halves | pass | 2,768 | 12.1 s | 425 (49 with differing halves) | 0 | 56 of 56 |
| core_reset | pass | 2,968 | 15.5 s | 626 (26 flagged) | 0 | 146 of 146 |
| link_drop | pass | 5,468 | 22.3 s | 3,125 (1,917 flagged) | 0 | 793 of 793 |

In the axial image the momentum frames carry real words and are compared in full. `make -C tb test` therefore takes about 4 to 5 min per image on 4 cores, build included, and ends with `7 passed, 1 failed` in both.

The checks were seen to fail on bad input. `--inject` corrupts one expected frame and the traffic test then reports 1 mismatch. Before the fixes above every test failed, for example with 3,150 mismatches and 1,689 probe errors when link 3 arrived at 1.9 ticks, and R2 showed a latency of 33 ticks in 63 frames while the PLL model kept a frequency error (Section 4).

```
traffic          PASS  linker ticks 525 (non-zero 119, halves differ 81, flagged 0), momentum ticks 525,
                       mismatches 0, missing 0, crc 0, probe 0, latency 32 in 119 of 119 (2868 ticks in 12.4 s)
traffic          FAIL  ... mismatches 1 ...                                   (--inject)
r5_phase: tick 42507 linker 0: got occ=00000038 half=0 flag=0 (bad CRC), model occ=00000000 half=0 flag=0
```

The tables above are from the runs before commit 47078e8. From that commit on the bench has nine tests (`startup` added), and `make -C tb test` ended with `9 passed, 0 failed` in both images, on the working tree of 13:53 to 14:04 and again for stereo on commit 09f8183 with the host changes (5 min 36 s on 3 jobs). r5_phase then passed with 0 mismatches and latency 32 in 152 of 152 frames.

## 4 Failures and Findings

**Reference phase sweep (R5), fixed in 47078e8.** About 200 ticks into the sweep, when the PLL outputs have moved by 1.5 tx cycles, the linker lane sent frames with bad CRC, frames went missing, and the momentum frames carried wrong tick fields with the flag set. The decoder realigned the tick phase that the output lanes and the core run on, which cut a frame and gave the core a short tick. A separate local tick now drives them and follows the decoder only at the first lock or beyond one reference period of drift (specification, Section 3.3). The test passes in both images.

**PLL model frequency error, fixed.** The behavioural PLL in sim/ecp5/ehxplll.sv kept the VCO period measured over one input period at its first lock. That lock happened on the link substitute, whose phase wanders, so the tx clock kept a frequency error against the reference after PLL UL returned to it. At local tick 43,282 the decoder realigned and the linker frames left one frame late from then on (latency 33 in 63 to 81 frames of r2_stop40, r2_stop600 and link_drop). The model now averages the period over the stable run before lock and realigns its feedback output to CLKI every four input edges (the fewest after which every output has whole periods), as a locked loop does.

**Start-up on a substitute, fixed in 47078e8 (rtl/shell).** tsf_reference_monitor judges the reference in the first window after board reset. The reference edges are counted on the tx clock of PLL UL, which does not run before PLL UL has locked, so the first window always sees the reference as missing and the monitor switches PLL UL to a link. With the reset value the ticks stayed flagged until local tick 7,136. The monitor now judges the reference only from the window after the first one with PLL UL locked throughout, and the `startup` test keeps the reset return delay to show it.

**Arrival budget, specification gap.** The specification does not state how late after its sampled tick a lane frame may reach the board pins. With a read at S + 4 the receiver met 1.6 ticks on link 1 and missed most ticks at 1.9 ticks on link 3. The specification should give this figure.

**Link loss on a data drop, specification gap.** When all three lanes of a link lose their data, the receiver stops its count, the core declares the link lost and retrains it, which takes about 1,900 ticks although the clock never stopped. Section 2.2 says that a link is locked while one of its lanes is, but not whether an unlocked link keeps writing entries. The test accepts either behaviour.

**Segment engine check.** The arrival check in tsf_segment_engine.sv fired in all 136 engines at the first tick after reset, because a realigned tick is shorter than 15 cycles. It now checks only ticks that follow five regular ticks. The check itself is unchanged.

**DP16KD model.** sim/ecp5/dp16kd.sv stopped the run on the 512 x 36 pseudo dual-port blocks of the SRAM FIFOs. The model now writes {DIB, DIA} with the byte enables on ADA3 to ADA0 and reads onto {DOB, DOA} in that mode.

**Axial tick flag, fixed (rtl/link).** tsf_hit_path flagged a tick whenever any of the 12 lane entries was invalid. In the axial image lane 2 of every link carries no wired bit, and Sections 2.1 and 9.3 say that such an entry never flags a tick. The axial r2_stop40 run showed it as the frames of aligned ticks 44,363 and 44,364 flagged by the design and not by the model, while the unwired lane 8 relocked after lanes 6 and 7. The flag now ignores lanes 2, 5, 8 and 11 in the axial image, and the stereo image is unchanged. The link unit test `flag_consistent_with_lanes` expected the old behaviour and failed on the fix with 267 errors, so its expectation in tests/unit/link/tb_hit_path.cpp now exempts the same lanes. `make -C tests/unit/link test` then gives 73 passed, 0 failed.

## 5 Port Tests

tb/tb_top.sv holds tsf_top with its host, flash and SRAM pins attached to simulated devices, beside the link and reference pins, the hook and the probes, so one device class and bench drive every test. The RGMII receive and transmit pins, the QSPI flash and the two 512K x 36 ZBT parts (sim/sram/zbt_sram.sv) are served through DPI by tb/host_peer.cpp, which sends and decodes frames with the codec of sim/host/host_models.h. The PHY delays its receive clock by 2 ns (RGMII-ID), and transmit nibbles are sampled 1 ns into each half period. The flash holds a good record with MAC 02:A1:B2:C3:D4:E5 and IPv4 10.0.0.2. The port tests (tb/tests_ports.cpp) run in a binary of their own and share the runner of tb/runner.cpp (options, known misses, result and closing lines) with tests.cpp. With the devices attached, the core tests run 12 to 18% slower (traffic 14.8 s against 12.5 s) with identical results.

The control port drops every datagram for 2^27 host cycles after a reset, over a second of simulated time. The bench lets 2,000 of those cycles pass, then sets the down counter of tsf_host_control (`quiet_left_q`) to 2,000, so the drop, its count in `RX_DROPPED` and the first request after it are still seen. Verilator takes no `defparam` below the first level, so the counter is set instead of the parameter, and the bench depends on that register name.

Every test runs the full scoreboard of Section 3 beside its own checks, so every linker and momentum frame is compared with the model throughout. The tests are listed below.

| Test | Stimulus | Checked against |
|---|---|---|
| port_host | QUERY in and after the quiet time, ARP for the board and for another address, OPEN, READ, WRITE, READ_PORT and WRITE_PORT of shell and core words, a duplicate, a stale sequence number, three malformed requests, unmapped words, a second host, CLOSE, generated traffic | interface, Sections 2 to 4, 6.2 and 6.3 |
| port_masks | three wire masks written and read back, one cleared, a mask word past the wires, tracks over the masked pivot wire | interface 7.1, model with the same masks |
| port_tables | weight and calibration writes outside table access, table access on, the best patterns of placed tracks set to weight 0 or given a new t0, a 256-word weight block write, access off, the same tracks again | interface 7.2 and 7.3, model with the same table words |
| port_daq_raw | four accepts 287 ticks apart at D = 40 in raw mode, readout over UDP | specification 12, interface 5 and 7.4; every row word against the bench's counters, probes and model best ticks |
| port_daq_sparse | three accepts 40 ticks apart at D = 24 in each of best, one-word and two-word mode; then 26 raw accepts with readout disabled, the last ten in consecutive ticks; then readout enabled | specification 12.2 bodies from the model patterns and best ticks, compared as sets; DAQ counters |
| port_sram | 300 ticks recorded with outputs at word 0x1000, played back with the links empty, 120 ticks recorded without outputs at 0x40000 | memory words against the core's masked hits and the model frames; played frames against the recorded ones |
| port_resets | eth_rx reset, SRAM reset in a record, host reset through `RESET`, each followed by requests | interface 3.4, 6.4 and 7.5 |

The raw row layout and the SRAM record layout are not in the specification. The checks take them from the DAQ and SRAM run records (runs/daq-unit.md, Section 1, and runs/sram-unit.md, Section 2): flag word and core words per superlayer, then the extra word, and a record of hits from bit 0, the two linker words and the 32 momentum words. Sparse bodies are compared as sets, because the specification fixes no order. The SRAM record offsets are found from the memory and then held for every record. Hits must match for exactly one sampled-tick offset and the linker words for exactly one aligned-tick offset.

The results of the snapshot of Section 6 are listed below (`Vtb_top --image stereo|axial --jobs 2`, 2,773 to 7,489 ticks per test).

| Test | Stereo | Axial |
|---|---|---|
| port_host | pass | pass |
| port_masks | pass | pass |
| port_tables | fail: DP16KD port collision (5 copies) | fail: DP16KD port collision (4 copies) |
| port_daq_raw | pass, 128 rows compared | pass, 128 rows compared |
| port_daq_sparse | fail: 3 of 9 sparse events header-only | fail: 3 of 9 sparse events header-only |
| port_sram | pass | pass |
| port_resets | pass | pass |

Both images end with `5 passed, 2 failed`. A rerun at 14:35 UTC on commit 47078e8 with the uncommitted rtl/host changes of that time gave the same results and the same figures in both images. Some lines of the stereo run are given below.

```
port_sram: record input and output: 300 records, the hits of sampled ticks 2323 on (268 with hits)
port_sram: record input and output: linker words of aligned tick S -22 (86 non-zero), momentum words of S 0 (49 offsets)
port_sram: playback repeats the recorded linker frames 427 ticks later: 250 ticks compared, 80 non-zero, 0 differ
port_tables: 256-word weight write answered after 342 ticks
port_tables: CORE_CONTROL writes answered after 14 and 14 ticks
port_daq_sparse: event 2: flags 11, 0 body words, accept in tick 2468
port_daq_sparse: burst of 26: events 35, overruns 17 (deadline 0, queue 0, FIFO 14), lost 0
```

In the axial image the momentum words of a record are those of aligned tick S - 16, and exactly one offset matches. In the stereo image every word is zero, so every offset matches.

The checks were seen to fail on bad input. `make -C tb ports-inject` flips one bit in the ID word read back (port_host: `ID reads 54530000, expected 54530100`), in the first body word of the first readout datagram (port_daq_raw: `event 0 row 0 (sampled tick 2357) word 0: c00000001, expected c00000000`) and in record 20 of each SRAM run (port_sram: the records match the core's hits at 0 offsets), and each test then fails.

**Table writes collide with the idle lookup port (port_tables, open).** Port B of every weight block RAM keeps CEB high during table access, and a host write to the word that port B addresses is a port collision, which sim/ecp5/dp16kd.sv reports as an error. The 256-word block write from pattern 0x8000 hits block 4 of every copy at address 0. In silicon the read data of that cycle is undefined, and the lookups ignore it while table access is set, so the loaded table is not at risk. Either port B is disabled in table access (tsf_weight_tables.sv, and the calibration tables likewise) or the model is told that this collision is harmless. Apart from the collision messages every check of the test passes: the changed words reach every copy, and the model with the same words matches every frame.

**Sparse events lose rows within their start deadline (port_daq_sparse, open).** The third accept of each sparse mode, 40 ticks after the second, ends as a header-only event with flags 0x11 (overrun and row lost during the copy). `DAQ_OVERRUNS` counts it, but none of `DAQ_DEADLINE`, `DAQ_QUEUE_FULL` and `DAQ_FIFO_FULL` does, so the overrun counters of the interface (Section 7.4) do not add up and the row-lost cause has no register. The specification (Section 12.2) shows that a copy started by A - D + 91 finishes before its oldest row is overwritten at A - D + 103, which holds for the raw copy of 11.3 ticks. The sparse scan takes much longer: with D = 24 the third copy cannot start before the second ends and is still running at A + 79, so a sparse copy takes more than about 50 ticks. The specification gives no sparse copy time, and the deadline check does not cover it.

**Assertion messages do not fail a test.** VerilatedDevice::assertions_failed() returns `gotError()`, which Verilator sets only at the error limit, and the device raises that limit to 10^6. A `$error` of the RTL or of a model therefore never failed a test. The port tests read `errorCount()` instead. tb/device_verilated.cpp should do the same. No CI test printed an assertion message in the runs of Section 6.

**Other observations.** `TABLE_IGNORED` counts words, not requests (a 2-word calibration write outside table access adds 2). After a request that is not executed (BAD_REQUEST, NOT_OWNER, BUSY, a stale drop), the board's last executed sequence number stays, so a host that increments its number for every new request (interface, Section 3.1) has its next request dropped as stale. The port tests keep their number after such replies, and the interface should say which rule holds. A 1-word core write is answered after 14 ticks (2.3 us) and a 256-word table write after 342 ticks (57 us). `LINK_LOSSES` reads 1 on every link after start-up, from the loss declared while the receivers trained. The broadcast word of the bench counted the accept of its own first tick in its event field, against Section 3.2 of the specification. tb/sources.cpp now leaves it out, which only the DAQ event numbers see.

## 6 Line Coverage

The RTL moved while these runs were made, so the figures come from one snapshot of the working tree, taken at 13:45 UTC on top of commit 9b53ed7 with the uncommitted changes of rtl/host and rtl/shell (8 files) and tests.cpp at that time. `make -C <snapshot>/tb coverage JOBS=3` built the four coverage binaries and ran the nine CI tests and the seven port tests in both images (28 min 43 s). The before column is the same run reported from the CI tests alone (`coverage_report.py` on the 18 CI data files), so both columns count the same lines.

| Area | Lines | CI tests | CI and port tests |
|---|---|---|---|
| rtl/core | 434 | 390 (89.9%) | 426 (98.2%) |
| rtl/daq | 589 | 434 (73.7%) | 541 (91.9%) |
| rtl/host | 976 | 472 (48.4%) | 938 (96.1%) |
| rtl/link | 319 | 319 (100.0%) | 319 (100.0%) |
| rtl/shell | 519 | 482 (92.9%) | 483 (93.1%) |
| rtl/sram | 261 | 155 (59.4%) | 239 (91.6%) |
| rtl/top | 16 | 14 (87.5%) | 14 (87.5%) |
| Total, both images | 3,114 | 2,266 (72.8%) | 2,960 (95.1%) |
| Total, stereo alone | 3,093 | 2,240 (72.4%) | 2,923 (94.5%) |

The report script now also prints these folder totals. The total passes the 90% target with the port tests, although two of them fail, and lines hit by a failing test count as hit. The files with the most missed lines are tsf_daq.sv (41, mostly layout functions that run only at elaboration), tsf_sram.sv (22, mostly the packed record path of the later change, which no coverage build has), tsf_host_mdio.sv (19, the MDIO master, which no register starts) and tsf_reference_monitor.sv (16, the return from a link substitute and the oscillator fallback). The axial and stereo images were both run, the later-change build was not.

## 7 Netlist Smoke Run

`make -C tb gate` runs the flow's synth_shell.tcl and synth.tcl into build/tb/gate, writes the netlist as Verilog and drops the cell parameters that the models do not declare, because Verilator stops on them (79 in the stereo netlist). The netlist holds LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 and TRELLIS_IO cells besides the primitives that the RTL instantiates, and sim/ecp5/gate has a model of each, written from the cell behaviour. The netlist has no hierarchy to probe and no simulation hook, so the bench steps the model from the reference with the expected lane and flag values, and the frames are the only check. The run settles after the monitor's reset value (7,800 ticks) and then compares 200 ticks of traffic.

The first stereo run built in 8 min 25 s and stopped at once, because yosys maps 14 of the inferred DAQ memories to DP16KD with RESETMODE ASYNC, which the block RAM model refused. The model now clears its output latches at the reset edge in that mode. The second run passed. The axial netlist was then run with `make -C tb gate IMAGE=axial JOBS=2 TB_BUILD=build/h-verif` on the RTL of commit 9b53ed7, and it passed as well. Both runs are listed below.

| Item | Stereo netlist | Axial netlist |
|---|---|---|
| Synthesis (shell, then image) | about 6 min | 1 min 30 s and 3 min 45 s |
| Netlist cells | | 31,535 LUT4, 45,969 TRELLIS_FF, 145 DP16KD |
| Verilator build | 12 min 6 s on 4 jobs, run included | 14 min 26 s on 2 jobs |
| Simulated ticks | 8,068 in 55.7 s | 8,068 in 65.8 s |
| Linker ticks compared | 226 (39 non-zero, 24 with differing halves) | 226 (46 non-zero, 34 with differing halves) |
| Mismatches, missing, bad CRC | 0, 0, 0 | 0, 0, 0 |
| Linker latency | 32 ticks in 39 of 39 frames | 32 ticks in 46 of 46 frames |

The axial netlist dropped 77 cell parameters that the models lack, and the whole target took 20 min 21 s.

```
traffic          PASS  linker ticks 226 (non-zero 39, halves differ 24, flagged 0), momentum ticks 226,
                       mismatches 0, missing 0, crc 0, probe 0, latency 32 in 39 of 39 (8068 ticks in 55.7 s)
traffic          PASS  linker ticks 226 (non-zero 46, halves differ 34, flagged 0), momentum ticks 226,
                       mismatches 0, missing 0, crc 0, probe 0, latency 32 in 46 of 46 (8068 ticks in 65.8 s)
```

## 8 Four-State Run in Icarus

Icarus 13.0 (`iverilog -g2012`) cannot parse the RTL. `make -C tests/icarus direct` ends with exit code 42 and 37 error lines, from these constructs:

- packed and unpacked array parameters (the generated wire map, the table initial values, tsf_sram.sv, tsf_host_control.sv),
- `case ... inside` and `inside` expressions (tsf_config.sv, tsf_segment_engine.sv),
- the assignment pattern `'{default: '0}` (tsf_segment_engine.sv, tsf_reducer.sv),
- a named struct pattern (tsf_host_control.sv).

The shared models sim/ecp5/dp16kd.sv and ehxplll.sv use unpacked array parameters as well. The run therefore simulates Verilog written by yosys. tests/icarus/netlist.tcl elaborates tsf_top with read_slang and the settings of flow/read_rtl.tcl, runs only `proc`, `flatten`, `opt_clean`, `memory_collect` and `bwmuxmap`, and writes the design with `write_verilog`. Registers keep their names and initial values, and no logic is optimized. The I/O primitives use their sim/ecp5 models, and tests/icarus holds Icarus versions of DP16KD (ecp5_ebr.v) and EHXPLLL (ecp5_pll.v). tb/gate_params.py drops the 623 cell parameters that the models do not declare.

tb_four_state.v holds board_reset_n low for 2 us and runs 40 us after its release, with the oscillator, the PHY clock, four 240 MHz link clocks with idle lanes, a 24 MHz reference carrying tick marks but no valid broadcast word, the two SRAM models and board pull-ups on MDIO and the QSPI lines. Every domain reset is released about 5 us after board reset.

The check has two parts. From 10 us after the release of board_reset_n to the end of the run, a monitor fails the run on any X or Z of a control output. Control outputs are every clock, strobe and enable pin (rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n, qspi_sck, qspi_cs_n, sram_clk, sram_we_n, sram_adv_ld_n, sram_ce_n, sram_oe_n, sram_cke_n, sram_bw_n), the serial output lanes with their clocks (linker and momentum), which carry no valid signal of their own, and the tristate enables of the bidirectional pins inside the I/O ring (MDIO, QSPI data and the 72 SRAM data bits). MDIO and the QSPI data lines have pull-ups, so the pins themselves are watched as well. Data buses count only while their qualifier is active: rgmii_txd while rgmii_tx_ctl is high, sram_addr at an SRAM clock edge with sram_ce_n low, and each sram_dq bit while the board drives it. At 40 us every register whose flip-flop yosys gives a reset, set or load from a net named reset or rst must be known (tests/icarus/reset_registers.py). Registers without any reset are not checked.

The traced causes and the registers that now have a start value are listed below. Each start value is the register's value in reset, or for a synchronizer the value of its source in reset, and an ECP5 flip-flop takes it at power-up from its init attribute.

| Register (file) | Start value | Cause in the netlist run |
|---|---|---|
| `request_sync` (rtl/host/tsf_host_bridge.sv) | 0 | the core side samples the host's request toggle from its first clock, and the X stages made the acknowledge toggle X in the core reset, so `config_write`, `config_read`, `TABLE_IGNORED`, the DAQ counters, the SRAM command path and the SRAM pins stayed X |
| `event_count_gray` (rtl/daq/tsf_daq.sv) | 0 | the readout side in the host domain leaves reset before the core clock runs and synchronized the X count, so `idle_seen` and the readout state machine locked up in X (row, column, count, events_read, remaining, tags, `fifo.read_enable`) |
| `write_count`, `count_last` (rtl/link/tsf_link_buffer.sv) | 0 | the count sample is taken at every tick boundary, also in the core reset, and the first one met the crossed count while it was still X, so `stalled` went X, and the link state went X for good through the retrain handshake (state, `link_lost`, `link_loss_count`, the receiver's request and lock report, the input of `LINK_LOSS_FLAGS`, DAQ extra bits 1,156 to 1,159) |

The set is the smallest found in stereo runs that took candidates away. With `write_count` and the stages of tsf_link_sync.sv set but neither `state` nor `count_last`, the link registers stayed X, and with `state` set alone as well. With `count_last` set they were known, also without start values on the synchronizer stages. Without a start value on `acknowledge_sync` of the host bridge the run passed, so that synchronizer keeps none.

The 128 formatter counter bits were not an RTL cause. The `check_bits` task of the bench takes 1,024 bits, and `core.hit_path.formatter.counter` has 1,152, so bits 1,024 to 1,151 read as X. reset_registers.py now splits wider nets into slices of 1,024 bits.

The results of `make four-state` (`make -C tests/icarus test`) on the working tree of 21:05 UTC, and again after the time format of the monitor's messages changed at 21:55, are listed below. The target took 8 min 5 s and 9 min 46 s at a load of 15 to 22 on 15 cores, about 3 min per image and 2 min for the plant. In the plant the monitor also reported linker_lane, sram_we_n and sram_ce_n unknown at 12 us.

| Run | Before | After |
|---|---|---|
| stereo | 70 of 1,924 registers or pins unknown, sram_addr, sram_we_n, sram_ce_n and sram_bw_n among them, FAIL | 1,904 reset registers known, no control output event from 10 us on, PASS |
| axial | not rerun (78 of 1,817 in the earlier record on commit 47078e8) | 1,801 reset registers known, no control output event from 10 us on, PASS |
| stereo, core reset synchronizer forced to X (planted) | 1,273 unknown, caught | 1,261 reset registers unknown, caught |

```
four-state: 1904 reset registers known 40 us after reset, every control output known from 10 us on
FOUR-STATE PASS (stereo)
four-state: 1801 reset registers known 40 us after reset, every control output known from 10 us on
FOUR-STATE PASS (axial)
planted: undriven core reset caught (1261 reset registers unknown)
```

One start value was also removed by hand once (`request_sync` of the host bridge) and the stereo run failed with 28 reset registers unknown and four control outputs unknown from 12 us on (sram_we_n, sram_ce_n, sram_bw_n and the SRAM data output enables). The start value was put back before the runs above.

The run takes 8 to 11 minutes for both images and the plant, so it is a release check (`make four-state`) and not part of `make test`.

Note that yosys turns `if` and `case` into multiplexers, so an X select gives X where the RTL would take the else branch. The run is therefore more pessimistic than a four-state simulation of the RTL. Every cause above came through such a multiplexer, and in hardware each register powers up to a defined value, so the start values change no behaviour of the board after reset.

## 9 Arrival and Local Tick Limits, Interface Rules

The specification now gives the latest lane frame arrival (Section 2.5) and the local tick offset (Section 3.4). The read limit was first measured with tb/tests_limits.cpp on the stereo image, all four links at one arrival, no wander and the local tick at mark + 6 (`Vtb_top --arrival A --local-shift -1 arrival_limit`). Arrival is the start of the latest lane frame after the rising edge of its mark, and the lanes of a link start up to 0.8 bit apart. Each run gave all or nothing, so the limit does not wander over a run. The receive path of the specification sums to 322.2 ns.

| Arrival (ns) | 266.7 | 283.3 | 300.0 | 316.7 | 321.0 | 322.0 | 323.0 | 324.5 | 326.0 | 333.3 | 350.0 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Lane entries used | all | all | all | all | all | none | none | none | none | none | none |

The miss at 1.9 ticks (316.7 ns) of Section 4 came from an earlier state of the RTL and the bench. On this tree 316.7 ns is used, and the cause of the difference was not traced. With the PLL UL outputs moved 41.2 ns early the core tick starts 81.1 ns after the mark instead of 122.2 ns, and the read limit moves with it (Section 2.5 of the specification).

The three tests below are part of `make -C tb test`. The local tick is moved by a ramp of the PLL UL output phase over 400 ticks after training, 0.5 ns short of 5 tx cycles. At exactly one reference period (41,667 ps) every later tick stayed unconfirmed, while 41,660 and 41,500 ps recovered at the next broadcast word. The decoder has since been corrected for this case (runs/reference-edges.md).

| Test | Stimulus | Check | Stereo | Axial |
|---|---|---|---|---|
| arrival_limit | every lane at 250 ns, local tick 41.2 ns early | every lane entry used, 0 mismatches, latency 32 | pass, 6,348 entries used, latency 32 in 127 of 127 frames | pass, 6,348 used, 122 of 122 |
| arrival_late | link 2 one core cycle past the read limit of that local tick (291.9 ns), others at 170 ns | link 2 masked and every tick flagged from the settle tick on, 0 mismatches | pass, 1,587 entries missed, 526 of 526 ticks flagged | pass, same counts |
| offset_moved | PLL UL ramped 58.8 ns early during traffic | the local tick moves once, frames of that stretch flagged or cut, latency 32 before and after | pass, core tick 122.2 ns after the mark before and 107.8 ns after, 4 flagged and 6 cut frames, 196 of 196 at 32 | pass, same offsets and frames, 206 of 206 at 32 |

Both tests were seen to fail on bad input. arrival_late with the local tick left at mark + 6 (`--local-shift -1`) used every lane of link 2 and failed with 1,689 probe errors. offset_moved with its ramp cut to 41.2 ns failed with "the local tick did not move back to the marks" and "no flagged or cut frame where the local tick moved". The 9 earlier tests pass unchanged in both images, and `make -C tb test` ends with `12 passed, 0 failed` (stereo 1 min 3 s on 3 jobs after the build, axial 4 min 18 s with the build).

The board tests settle the interface rules of Section 5. The host of tb/tests_ports.cpp now moves to its next sequence number after every reply, as the interface asks, and port_host sends a READ of zero words (BAD_REQUEST) and then a READ with the next number, which executes. `LINK_LOSSES` counts only the losses of a link in service, so it reads 0 on every link after start-up, and `TABLE_IGNORED` counts words, as the interface now says. `make -C tb ports` ends with `6 passed, 0 failed` and the known miss port_daq_sparse in both images.

```
  port_host: LINK_LOSSES after training 0 0 0 0
port_host        PASS  linker ticks 805 (non-zero 80, ...), latency 32 in 80 of 80; 0 port check failures
arrival_limit    PASS  ... lane frames 250.0 ns after the mark, local tick moved -41.2 ns
offset_moved     PASS  ... latency 32 in 196 of 196, skipped 126; PLL UL moved -58.8 ns against the reference
```

## 10 Merged Tree (commit 90e22d5)

The clean-clone CI run of commit 90e22d5 (`.ci/run`, `make -j 6 test
JOBS=4`) gave the counts below, run beside eight place-and-route runs.

| Step | Stereo | Axial |
|---|---|---|
| `make -C tb test` (top level against the model) | 12 passed, 0 failed | 12 passed, 0 failed |
| `make -C tb ports` (pin-level board tests) | 24 passed, 0 failed, 3 known misses | 24 passed, 0 failed, 3 known misses |
| core unit bench | 28 passed, 0 failed (stereo, axial, later change) | |

The board tests now include the table checksum readback (port_table_crc),
the SRAM data port with single and loop playback (port_sram_file), a record
at 13 words per tick read back through the port (port_record_full), the
reference outages at +100 and -100 ppm with a core reset and a stopped
substitute (outage_plus, outage_minus), accepts across a return
(outage_events), a relock 2% slow for 50 ticks on a substitute with the
tick reload (outage_slip), and a reset of each domain alone in mid-traffic
with an access in the first cycle after it (reset_core, reset_tx,
reset_rx0 to reset_rx3, reset_sram, reset_host, reset_eth_rx,
reset_board). The three known misses are reference_modes, word_edges and
daq_spacing (README, known issues). The tests of the checksum, SRAM port and
record were written from the interface while the RTL was built separately,
and passed at the first merge. outage_slip first checked the tick 64 ticks
after the relock; the specification arms the reload only after the
64-window switch hold, so the check now starts 64 ticks after the hold,
and a bench fault that left the PLL model's lock forced low was found on
the way. With the hold-based check and the bench fault fixed, 0 of 741
ticks are wrong.

`make -C tb coverage` on the same tree (top-level and board tests of both
images, 78 data files) covers 3,387 of 3,539 RTL lines, 95.7% against the
90% target:

```
rtl/core/                                           510 /    521    97.9 %
rtl/daq/                                            557 /    606    91.9 %
rtl/host/                                           961 /    998    96.3 %
rtl/link/                                           319 /    319   100.0 %
rtl/shell/                                          640 /    663    96.5 %
rtl/sram/                                           384 /    416    92.3 %
RTL total                                          3387 /   3539    95.7 %  (target 90 %)
```

The smoke test on the synthesized stereo netlist of the same tree
(`make -C tb gate IMAGE=stereo`) passed traffic against the model:

```
traffic          PASS  linker ticks 226 (non-zero 39, halves differ 24, flagged 0), momentum ticks 226, mismatches 0, missing 0, crc 0, probe 0, latency 32 in 39 of 39 (8068 ticks in 77.6 s)
```

The axial netlist passed the same test:

```
traffic          PASS  linker ticks 226 (non-zero 46, halves differ 34, flagged 0), momentum ticks 226, mismatches 0, missing 0, crc 0, probe 0, latency 32 in 46 of 46 (8068 ticks in 89.3 s)
```

`make four-state` on the same RTL (with the input register model of the
SRAM read path added to the Icarus cell list in 711d3f0) passed in both
images and caught its planted fault:

```
four-state: 1803 reset registers known 40 us after reset, every control output known from 10 us on
FOUR-STATE PASS (stereo)
four-state: 1716 reset registers known 40 us after reset, every control output known from 10 us on
FOUR-STATE PASS (axial)
planted: undriven core reset caught (1138 reset registers unknown)
```

The core unit bench failure noted in an earlier version of this record (23
of 25) was not seen again; the core bench gives 28 of 28 on this tree.

## 11 Reference Modes and the PLL Relock Model

reference_modes failed in both images with frames of bad CRC, missing
frames and momentum frames taken as unflagged, and with the PLL UL input left
on link 0 after two mask writes in mode 2. A stereo run with the select
changes, the local tick jumps and the realigns of the PLL model printed
showed that the local tick did not move in the test: its only jump was the
first lock. The bad frames came 0.7 us after two of the seven switches, from
link 0 to the oscillator (ticks 2,541 to 2,547 of the run) and from the
oscillator back to the reference (tick 2,615), where the model relocked and
stepped its outputs by +2,611 and -2,577 ps. The other relocks stepped by
803 ps or less and gave no error.

The model in sim/ecp5/ehxplll.sv moved each output to the new phase at that
output's next edge. A step above half a period of the 240 MHz edge clock
(2,083 ps) gave the edge clock one edge more or less than the 120 MHz clock
of the same gearbox, and the output lanes slipped two bits. The bench's frame
hunters then saw bad CRCs and hunted again. The momentum check did not look
at the CRC, so it took the windows across the slip as frames and counted
those with bit 15 clear as unflagged mismatches. A VCO cannot step its phase,
and all outputs of PLL UL come from the one VCO, so the model now slews every
correction at 2% of the period, the relock excursion that the specification
assumes, and all outputs move together. The model still aligns the feedback
output to the nearest of its edges, so a relock moves the local tick by at
most half a tx cycle. The momentum check now excuses a flagged frame only
when its CRC is good, as the linker check does.

The mask writes expected PLL UL to leave a live link 0 for link 2 and for
link 1. The monitor keeps a live substitute, as the interface (Section 6.2,
mode 2) and the specification (Section 11.2) state, and the specification
now gives the reason: every change of the select relocks PLL UL and flags
the ticks until the reload is done. The test now expects the live link to be
kept after a mask write in mode 2 and checks the mask at the next choice
(mode 2 written on the oscillator with links 1 and 3 preferred takes link
1). The later steps of the test, which take link 2 in mode 0 on a reference
loss and leave a stopped preferred link in mode 2, are unchanged.

While the jumps were traced, the frame stage of the output links was found
to use a stale read after a local tick move that lands on phase 17 or 18. On
18 the read of the tick before was still registered with a matching tag, and
on 17 a follow reads, as the decoder is written, with a next tick number
that the decoder latches only up to phase 16. Either sent the frames of a tick again, unflagged, one tick
late. The frame stage now uses a read only when phase 16 has passed since the
last jump, and sends the flagged empty frame otherwise (specification,
Section 9.4). The output-link unit test gained moves from phase 5 onto
phases 16 to 19 and from phases 17 and 18 onto phase 0. On the sources
before the fix it fails the moves onto 17 and 18, and the planted fault
`read_unarmed` removes the new condition and is caught.

The results are listed below (`make -C tb ports IMAGE=... TESTS=reference_modes`).

| Run | Mismatches | Missing | CRC | Port check failures | Result |
|---|---|---|---|---|---|
| stereo, before | 28 | 32 | 8 | 2 | fail |
| stereo, model slewed, test unchanged | 0 | 0 | 0 | 2 | fail |
| stereo, after | 0 | 0 | 0 | 0 | pass |
| axial, after | 0 | 0 | 0 | 0 | pass |

```
reference_modes  PASS  linker ticks 1202 (non-zero 317, halves differ 228, flagged 1173), momentum ticks 1202, mismatches 0, missing 0, crc 0, probe 0, latency 32 in 7 of 7, flagged frames not compared 2346; 0 port check failures; REFERENCE_CONTROL modes and preferred links (3545 ticks, last 0.3 s)
reference_modes: mode 2, mask link 2, live link 0 kept: select 1 link 0, REFERENCE_STATUS f01
reference_modes: mode 2 from the oscillator, mask links 1 and 3: select 1 link 1, REFERENCE_STATUS f05
```

The full benches ran on the same tree, with `make -C tests/unit/shell test`
and `planted` beside them:

| Step | Stereo | Axial |
|---|---|---|
| `make -C tb ports` | 25 passed, 0 failed, 2 known misses (word_edges, daq_spacing) | 25 passed, 0 failed, 2 known misses (word_edges, daq_spacing) |
| `make -C tb test` | 12 passed, 0 failed | 12 passed, 0 failed |
| `make -C tests/unit/shell test` | 4 passed, 0 failed | |
| `make -C tests/unit/shell planted` | 17 caught, 0 missed | |
| `make lint` | passed | passed |

The axial run of reference_modes before the fixes was not repeated here. No
board test checks the frames around a local tick move against the model,
and the Icarus PLL model of the four-state run (tests/icarus/ecp5_pll.v) has
no realign and was not changed.

## 12 Tree of the Timing Fixes (commit d07e903)

The RTL of commit d07e903 holds the registered output frames and host
ready, the event FIFO column read enable, the reference-mode fixes, the
decoder's late-edge correction and the registered monitor and realign
paths. No test is listed as a known miss any more. The benches gave the
counts below on that RTL.

| Step | Stereo | Axial |
|---|---|---|
| `make -C tb test` (top level against the model) | 12 passed, 0 failed | 12 passed, 0 failed |
| `make -C tb ports` (pin-level board tests) | 27 passed, 0 failed | 27 passed, 0 failed |
| `make -C tests/unit/shell test planted` | 4 passed, 0 failed; 19 faults caught, 0 missed | |
| host and DAQ unit benches | 26 passed and 54 passed, 0 failed | |

`make -C tb coverage` (78 data files, both images with the board tests)
covers 3,434 of 3,586 RTL lines, 95.8% against the 90% target:

```
rtl/core/                                           511 /    522    97.9 %
rtl/daq/                                            562 /    611    92.0 %
rtl/host/                                           964 /   1001    96.3 %
rtl/link/                                           319 /    319   100.0 %
rtl/shell/                                          678 /    701    96.7 %
rtl/sram/                                           384 /    416    92.3 %
rtl/top/                                             16 /     16   100.0 %
RTL total                                          3434 /   3586    95.8 %  (target 90 %)
```

The smoke test on the synthesized stereo netlist passed:

```
traffic          PASS  linker ticks 226 (non-zero 39, halves differ 24, flagged 0), momentum ticks 226, mismatches 0, missing 0, crc 0, probe 0, latency 32 in 39 of 39 (8068 ticks in 118.5 s)
```

The axial netlist passed the same test:

```
traffic          PASS  linker ticks 226 (non-zero 46, halves differ 34, flagged 0), momentum ticks 226, mismatches 0, missing 0, crc 0, probe 0, latency 32 in 46 of 46 (8068 ticks in 72.0 s)
```

`make four-state` took 8 min 53 s and passed in both images, with every
control output known from 10 us after board reset and 1,772 (stereo) and
1,685 (axial) reset registers known at 40 us. The planted undriven core
reset was caught with 1,139 reset registers unknown.

## 13 Later-Change Build and Outage Limits (commits 3b4a8f3 and 0c878fc)

From commit 3b4a8f3 on, `IMAGE=stereo` builds 144 engines (EXTRA_GROUPS
2) in every target, and the 136-engine build is `stereo-136`. The bench top
and the harness take the extra groups (`--extra-groups`), records follow the
packed layout of the specification (928 bits per tick, 608 with input
alone), DAQ rows are 39 words, and r6_slots takes the last two engines of
the build (142 and 143). The results below were taken on that tree.

| Build | Top-level tests | Board tests |
|---|---|---|
| stereo, 144 engines | 12 of 12 | 27 of 27 |
| axial | 12 of 12 | 27 of 27 |
| stereo, 136 engines | 12 of 12 | 27 of 27 (outside CI) |

Latency was 32 ticks in every measured frame. In the 144-engine build
port_record_full checked 1,000 records of 928 bits bit for bit (12,889
words), port_daq_raw compared 128 rows of 39 words, port_table_crc read
back every weight and calibration copy, and port_host read CORE_BUILD
(0x0002_9024). A 144-engine board binary run with `--extra-groups 0` fails
port_host on CORE_BUILD and 132 frames, and `ports-inject` and `inject`
report their planted faults. `make test` from an empty build folder took
12 min 6 s with the 136-engine top-level tests included.

The release checks ran on the same tree: `make coverage` gave 96.2% of RTL
lines (3,449 of 3,587) over the axial and 144-engine builds with the packed
record lines of the SRAM unit hit, `make gate` passed traffic in both images
(latency 32 in 42 of 42 and 46 of 46 frames), and `make four-state` passed
in both images with 1,684 (stereo 144) and 1,685 (axial) reset registers
known and the planted fault caught.

The same checks ran again on the tree after the SRAM, link and DAQ changes.
On commit f43667c, whose RTL differs from the final one only in the reset
of the formatter counters (withdrawn in 353031e), `make coverage` gave
96.2% of RTL lines (3,523 of 3,662) with every test passing, and `make
gate` passed traffic in both images (latency 32 in 42 of 42 and 46 of 46
frames). On commit af65347 `make four-state` passed in both images with
1,697 (stereo 144) and 1,698 (axial) reset registers known and the planted
fault caught with 1,056 unknown.

Commit 0c878fc adds four port-bench tests of the tick reload at its limits,
each in both images: outage_osc_plus and outage_osc_minus stop every link
clock in turn, so that PLL UL falls back to the oscillator; outage_retrain
retrains link 0 during a slipped outage; outage_tx_reset resets the tx
domain after the reload. All pass in the short and long forms, with the
flag checked on every tick, every unflagged frame against the model and
latency 32 after the return (runs/outage-limits.md). The board tests then
number 31 in each image. The 1 s outage of design review R3 ran on a bench
of the real shell and hit path with the model as the core, because at the
top level it would take 4.6 h or more (runs/outage-limits.md).

## 14 Not Run or Not Checked

- The long forms (`make -C tb long`, `make -C tb ports-long`) were run on
  the stereo image only, on working trees before the final merges: the 1 ms
  outages and the four rx resets with their full retrain passed.
- The rate runs of the final RTL (runs/rates.md, Section 7) ran in both
  images on af65347.
- The board tests ran on one seed each. The tests of Section 13 ran before
  the SRAM, link and DAQ changes of the final tree. The host lease expiry (10 s) is not exercised at the top level.
- The Icarus run checks registers with a reset only, and its netlist is
  X-pessimistic (Section 8).
- The limit tests move the local tick early only. The late direction rests
  on r5_phase.
