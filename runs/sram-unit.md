# SRAM Record and Playback Unit

## 1 Design

`tsf_sram` records the formatter input and the output frames of every tick into two 512K by 36 ZBT SRAMs side by side. It also plays recorded hits back in place of the links. The core side runs on `clk` (90 MHz, 15 cycles per tick) and the SRAM side on `sram_clock` (128 MHz). Two clock-crossing FIFOs of 512 by 72 bits connect the two sides. Each FIFO is two DP16KD in the 512 by 36 pseudo dual port mode, so it moves one 72-bit word per cycle on either side. Both FIFOs read through the EBR output register (Section 9).

The SRAM side holds a pipelined ZBT controller (`tsf_sram_zbt`). It drives the core-side SRAM signals of `tsf_io`. Every command loads its own address, write data follow two cycles behind their command, and read data return `READ_LATENCY` + 2 cycles after the command (parameter, 4 for the I/O ring as built). Reads, writes, write after read and write after write go back to back. A read right after a write waits one cycle, because `tsf_io` drives write data for a whole cycle centred on the SRAM clock edge, which overlaps the output enable of a read issued in the next cycle (Section 7). Record and playback never mix, so the idle cycle only occurs at a mode change.

The files are listed below.

| File | Content |
|---|---|
| rtl/sram/tsf_sram.sv | registers, run control, packing, playback output, SRAM-side transfer control |
| rtl/sram/tsf_sram_fifo.sv | 512 by 72 clock-crossing FIFO, Gray pointers |
| rtl/sram/tsf_sram_zbt.sv | ZBT command and data pipeline |
| rtl/sram/tsf_sram_sync.sv | two-flop level synchronizer |
| rtl/sram/tsf_sram_reset.sv | asynchronous assert, synchronous release |
| sim/sram/zbt_sram.sv | 512K by 36 pipelined ZBT model |
| tests/unit/sram/ | testbench, DP16KD 36-bit stand-in, Makefile, out-of-context script |

## 2 Record Layout

A tick record is the hit vector followed by the output frames. The output part is the linker frame pair (`record_linker[0]` in bits 31:0, `[1]` in 63:32) followed by the 32 momentum words (supercell 0 lowest). Bit 0 of a record is bit 0 of its first word. Builds of up to 576 wires pad the input to 8 words and the output to 5 words, so a record starts on a word. The later-change stereo build packs every record directly behind the previous one, in steps of 8 bits. The figures are given below.

| Build | Record with outputs | Input only | Ticks with outputs | Ticks of input |
|---|---|---|---|---|
| Stereo | 13 words | 8 words | 524,288 / 13 = 40,329 | 65,536 |
| Axial | 13 words | 8 words | 40,329 | 65,536 |
| Stereo, later change | 928 bits | 608 bits | 37,748,736 / 928 = 40,677 | 37,748,736 / 608 = 62,086 |

The specification gives 62,087 ticks for input alone in the later-change build. 524,288 x 72 / 608 is 62,086.7, and only 62,086 whole records fit, so the figure is rounded up by one. The unit and its test use 62,086. The customer figure of 65,000 ticks stays unmet in that build, as the specification already states.

A run starts at the start address and ends at the last whole record that fits below word 524,288, or after the programmed number of ticks. With packing, a partial last word is padded with zeros.

## 3 Ports

The core-side ports are listed below. Every record input must be stable during all 15 cycles of the local tick in which it is taken.

| Port | Dir | Width | Timing |
|---|---|---|---|
| clk, reset | in | 1 | core clock and core reset |
| tick_start, tick_cycle | in | 1, 4 | tick_start with tick_cycle 0, tick_cycle counts 0 to 14 |
| local_tick | in | 16 | not used by the unit |
| config_write, config_address, config_data | in | 1, 20, 32 | core configuration bus, space 0x5 |
| record_hits | in | 576 / 512 / 608 | masked hit vector of sampled tick S, stable during local tick S + 5 |
| record_linker | in | 2 x 32 | linker occupancy presented in the same local tick |
| record_momentum | in | 32 x 8 | momentum words presented in the same local tick |
| playback_on | out | 1 | playback runs, the integrator replaces the link hits |
| playback_valid | out | 1 | playback_hits hold a recorded tick in this local tick |
| playback_hits | out | same as record_hits | stable during the whole local tick, zero when not valid |
| status_* | out | see Section 4 | registered, core domain |
| sram_clock, sram_reset | in | 1 | SRAM clock and SRAM-domain reset |
| sram_address ... sram_read_data | | | the core-side SRAM signals of `tsf_io`, same names |

A record taken in local tick L therefore holds the hits of sampled tick L - 5, the linker frame of aligned tick L - 27 and the momentum frame of aligned tick L - 21. The integrator may register `record_hits` later than S + 5, provided that the three inputs stay stable for one whole tick. Recorded ticks play back one per tick in recording order. In the mode-change case the first valid tick came five ticks after the SRAM_CONTROL write (six in the later-change build), because the playback start waits one tick boundary to fill its FIFO.

## 4 Registers

Writes use space 0x5 (`CONFIG_SPACE_SRAM`) and take effect at the next tick boundary. The register offsets are given below.

| Offset | Name | Bits | Content |
|---|---|---|---|
| 0x0000 | SRAM_CONTROL | 1:0 | mode: 0 off, 1 record input, 2 record input and output, 3 playback |
| | | 2 | playback layout: 0 input only, 1 input and output |
| 0x0001 | SRAM_START | 18:0 | first word address of the run |
| 0x0002 | SRAM_LENGTH | 19:0 | ticks to record or play, 0 for up to the end of the memory |

The configuration bus has no read path, so the status is brought out on ports for the register read multiplexer of the integrator. The suggested read offsets are given below.

| Offset | Port | Content |
|---|---|---|
| 0x0008 | status_mode, status_full, status_aborted | 1:0 mode running, 4 full, 5 run ended by a reset of the other domain |
| 0x0009 | status_words | words used by the run, 19:0 (a started partial word counts) |
| 0x000A | status_ticks | ticks recorded or played, 19:0 |
| 0x000B | status_overflows | record ticks dropped because the record FIFO had less than 16 words free, saturating |
| 0x000C | status_underflows | playback ticks with fewer words available than the tick needs, saturating |

A write of SRAM_CONTROL stops a running record or playback at the next tick boundary, and the new mode starts at the boundary after it (the record FIFO drains in between, which takes well under one tick). A running mode rewritten with the same value restarts at its start address. Status and counters clear when a run starts and hold after it ends. A record tick that finds the FIFO short of space is dropped whole and counted, and a playback tick that finds too few words gives `playback_valid` low for that tick and is counted, so the remaining ticks play one tick later.

## 5 Resets

A reset of either domain, and the flush at the end of every run, asserts one bridge reset on both sides at once (asynchronous assert, four-stage synchronous release in each domain). It clears both FIFOs, the command handshake and the SRAM-side transfer state, so neither side ever holds half of a FIFO. While it is asserted the record FIFO takes no word, the SRAM side issues no command and no read data enter the playback FIFO.

A core reset clears the registers and ends the run. A SRAM reset alone ends the run, sets `status_aborted` and leaves the registers, so a new SRAM_CONTROL write is needed. The registers are cleared by the core reset as the Interface document (Section 6.1) lists for core control registers. The specification (Section 11.3) says that a core reset keeps the mode registers, which the unit does not do (Section 8).

During a SRAM reset the controller deselects the SRAM and disables its outputs, but keeps its clock enabled and its write data path running. A write that the SRAM has already taken therefore still gets its data. The clocks-resets pin table lists `sram_cke_n` high during reset; it stays low here for this reason.

## 6 Clock Crossings

Every crossing carries a `CDC:` comment in the RTL. They are listed below.

| Source | Destination | Signal | Bound |
|---|---|---|---|
| core | sram | record FIFO write pointer, 10-bit Gray, two flops | bit skew below 7.8 ns |
| sram | core | record FIFO read pointer, 10-bit Gray, two flops | bit skew below 7.8 ns |
| sram | core | playback FIFO write pointer, 10-bit Gray, two flops | bit skew below 7.8 ns |
| core | sram | playback FIFO read pointer, 10-bit Gray, two flops | bit skew below 7.8 ns |
| core | sram | FIFO storage in DP16KD | no timing path, a word is read only after its pointer crossed |
| core | sram | command request toggle, two flops | level held until acknowledged |
| core | sram | command mode and start address | held from before the request until the acknowledge, 7.8 ns |
| sram | core | command acknowledge toggle, two flops | level held until the next request |
| core and sram | both | bridge reset hold, asynchronous assert | no timing path |

## 7 Results

`make -C tests/unit/sram test` builds three testbenches (stereo, axial, later-change stereo) in Verilator and runs 16 cases. The testbench drives the real `tsf_io` with the ECP5 models of `sim/ecp5`, two `zbt_sram` parts and a 2.6 ns shifted capture clock. It checks that the SRAM and the FPGA never drive the bus together and that the SRAM never takes write data from a floating bus. Overflow and underflow counters must stay zero in every case. The cases are listed below.

| Case | Content |
|---|---|
| basic | record 1,200 ticks with outputs (13 words per tick, 12.9 when packed) and 1,100 without, with every wire and frame bit toggling, compare the memory word by word and play both back tick by tick; play 1,100-tick files with all-ones ticks written straight into the memory, in both layouts |
| reset_core | core reset in a running record, registers written in the first cycle after it, 300 ticks recorded and played; core reset in a running playback, restart in the first cycle after it, 400 ticks compared |
| reset_sram | the same with a SRAM reset (7 cycles in the record, 1 cycle in the playback) |
| mode_change | playback written in the middle of a record: the record ends in the tick of the write, the memory matches and the playback compares |
| fill_io, fill_in | record until full with and without outputs, count the ticks, check the full flag and compare the whole memory |

The final run gave the following lines.

```
PASS extra2 fill_io       memory full after 40677 ticks, full flag 1
PASS extra2 fill_in       memory full after 62086 ticks, full flag 1
PASS stereo fill_io       (40,329 ticks)
PASS stereo fill_in       (65,536 ticks)
16 passed, 0 failed
```

`make planted` copies the RTL, plants a fault with sed and requires the named case to fail: write data and drive one cycle early (caught by the bus checks, stereo basic), record slices one cycle late (memory compare, stereo basic) and the packer keeping the merged word after an emit (extra2 basic). All three were caught. The first attempt reported the packing fault as missed, because a make variable expanded to nothing inside the shell loop and the build ran unpacked; the parameters are now expanded by a shell case.

The first `fill_in` run of the stereo build failed on the last 32 words. The testbench keyed its stimulus to the 16-bit local tick, which wraps at 65,536 ticks, so the expected records of the last four ticks were wrong. The stimulus now follows a 32-bit tick count.

`tests/unit/sram/ooc.sh` synthesizes the unit with yosys and places and routes it alone with nextpnr-ecp5 `--out-of-context`, seed 1, with 120 MHz on `clk` and 170.7 MHz (128 MHz x 4/3) on `sram_clock`. The results are given below.

| Build | LUT (LUT4 + 2 x CCU2C) | FF | EBR | clk Fmax | sram_clock Fmax |
|---|---|---|---|---|---|
| Stereo | 2,159 | 1,935 | 4 | 126.1 MHz | 191.6 MHz |
| Axial | 1,983 | 1,807 | 4 | 125.7 MHz | 185.6 MHz |
| Stereo, later change | 3,488 | 2,010 | 4 | 85.7 MHz (missed) | 172.9 MHz |

The SRAM side first reached 119 MHz, limited by the Gray decoder and the 10-bit subtract in front of every pop. Registering the decoded pointer gave 159 MHz. Pop flags computed one cycle ahead (two or more words, exactly one word) and a registered free count for the read credit gave 167.8 MHz and then 191.6 MHz.

| Step (stereo) | sram_clock Fmax |
|---|---|
| combinational fill level | 119.0 MHz |
| registered pointer decode | 159.2 MHz |
| pop flags one cycle ahead | 167.8 MHz |
| registered free count for reads | 191.6 MHz |

## 8 Open Issues

The following points failed or were not checked.

- The later-change build missed 120 MHz on `clk` (85.7 MHz), because the playback EBR was read without its output register. Section 9 gives the fix and its results.
- The unit uses 2,159 LUTs in the stereo build and 3,488 in the later-change build, against a budget of about 1,500 (2,864 and 4,211 after Section 9). The 13-to-1 slice multiplexer, the two 576-bit (608-bit) playback registers and the byte rotators dominate. No area reduction was attempted.
- The FIFOs use the 512 by 36 pseudo dual port mode (write on port A with DIA and DIB, read on port B onto DOA and DOB, byte enables on ADA3..ADA0), which is the mapping yosys itself produces for a 512 by 72 memory. `sim/ecp5/dp16kd.sv` models this mode with the output register of both halves under REGMODE_B and OCEB. The unit tests use their own model (`tests/unit/sram/dp16kd_pdp36.sv`), which registers each half under the register mode and output enable of its own port, as nextpnr times it. Both FIFOs set the two ports alike, so the two models agree for this unit.
- When this record was first written, the Interface document placed the SRAM registers in space 0x3 and the unit had neither loop playback nor the data port. Both were built later, and the Interface document now gives space 0x5 with SRAM_ADDRESS and SRAM_DATA (Section 7.5 there).
- Read latency 4 (address at `sram_address` to data at `sram_read_data`) holds for `tsf_io` with a 2.6 ns capture phase and zero-delay models. Board delays, the SRAM clock-to-output and the capture window were not analysed, and the OOC runs contain no I/O placement.
- Write data from `tsf_io` overlap a read issued in the next cycle by about half a cycle less the SRAM output-enable time. The controller inserts one idle cycle there. A falling-edge tristate register in the I/O ring would remove it.
- The specification's 62,087 input-only ticks of the later-change build is one more than fits (Section 2).
- The ZBT controller was tested only through the record and playback traffic of `tsf_sram`, which never mixes reads and writes. A direct test of back-to-back read and write sequences was not written.
- Only seed 1 was run for the out-of-context timing.

## 9 Playback Output Register

This section records commit 102f885 plus the change described here. Every figure of it was taken in that tree, with `tests/unit/sram/ooc.sh` for timing.

### 9.1 Cause

At 102f885 the later-change build reached 85.6 MHz on `clk` against 120 MHz (seed 1). The playback FIFO read its EBR without the output register, so its word left the EBR 4.26 ns after the clock and then passed the byte rotation and merge into `held`. The report gave the following lines.

```
Info:   clk-to-q  4.26  4.26 Source playback_fifo.g_ebr[1].ram.DOB3
Info:      setup  0.00 11.69 Source held_TRELLIS_FF_Q_51.DI
Info: 6.06 ns logic, 5.62 ns routing
ERROR: Max frequency for clock        'clk': 85.58 MHz (FAIL at 120.00 MHz)
```

In the pseudo dual port mode nextpnr times the write port (ADA, DIA, DIB, CEA) on CLKA and the read port (ADB, CEB, OCEB) and both outputs (DOA, DOB) on CLKB. The playback FIFO writes on `sram_clock` and reads on `clk`, so its write side is timed against 128 MHz x 4/3 = 170.7 MHz and its read side and output register against 90 MHz x 4/3 = 120 MHz. These are the targets that `ooc_clocks.py` already sets, and they were kept.

### 9.2 Fix

Both FIFOs now read through the EBR output register (REGMODE_A and REGMODE_B at "OUTREG"), so a word leaves the EBR two read-clock cycles after its read. Playback reads slice j of a tick in tick cycle j instead of j + 1, and the word reaches the unpacking in cycle j + 2 as before. Slice 0 is read in the boundary cycle itself, so the tick decision (end of run, loop wrap, words in the FIFO) is registered in the cycle before the boundary, from the words, room and length that the boundary cycle will hold. A SRAM_LENGTH write in that cycle is taken straight from the configuration bus. The record decision was moved to the same registers. A data-port fetch waits one more cycle for its word to pass the register.

Moving the read uncovered control paths of 8 to 10 ns in the later-change build. They were shortened in turn, each after a run had shown it:

- A room register (capacity less words) replaces the 20-bit add and compare at the boundary. A tick takes at most 14 words, so only the low four bits are compared.
- The words of the next tick are registered in steps from the residual at the first slice of the tick, because every tick moves the residual by a fixed step.
- The byte rotation uses one-hot selects decoded a cycle ahead, as the residual holds still from the first slice to the last. Record and playback words are rotated apart. The compact rotation had mapped its index arithmetic to a carry chain in front of the byte multiplexers.
- The emit check of the last record slice is registered a cycle early.
- The record FIFO has an empty flag (pointer compare), which replaces `record_free == 512` in the data port and drain logic.
- On the SRAM side the pointer and the loop counters step on the wanted transfer. The bridge reset has priority in those registers, so its term is no longer on that path.

The behaviour at the ports of the unit stays as specified, with two differences in cycle timing. The fill levels of both FIFOs are sampled one cycle before the boundary, less the word that the unit writes in that cycle. A word that crosses in that last cycle therefore counts only for the following tick, which matters only when a tick is short of words. No test case reaches that margin. A fetch of SRAM_DATA is answered one core cycle later, and the longest answer in the unit testbench grew from 15 to 16 cycles.

### 9.3 Results

The out-of-context results before and after the change are given below (seed 1, LUT counts LUT4 + 2 x CCU2C, targets 120 MHz on `clk` and 170.7 MHz on `sram_clock`).

| Build | Tree | LUT | FF | EBR | clk Fmax | sram_clock Fmax |
|---|---|---|---|---|---|---|
| Stereo 136 | 102f885 | 2,638 | 2,389 | 4 | 120.6 MHz | 209.7 MHz |
| Stereo 136 | 102f885 + change | 2,864 | 2,441 | 4 | 132.4 MHz | 216.5 MHz |
| Axial | 102f885 | 2,514 | 2,261 | 4 | 126.0 MHz | 209.6 MHz |
| Axial | 102f885 + change | 2,728 | 2,313 | 4 | 138.8 MHz | 200.7 MHz |
| Stereo 144 (later change) | 102f885 | 3,525 | 2,478 | 4 | 85.6 MHz (missed) | 195.0 MHz |
| Stereo 144 (later change) | 102f885 + change | 4,211 | 2,562 | 4 | 132.5 MHz | 199.0 MHz |

Seeds 2 and 3 of the changed tree met both clocks in all builds, as listed below.

| Build | Seed 2 clk / sram_clock | Seed 3 clk / sram_clock |
|---|---|---|
| Stereo 136 | 135.1 / 194.2 MHz | 128.0 / 204.6 MHz |
| Axial | 122.5 / 206.4 MHz | 134.0 / 210.7 MHz |
| Stereo 144 | 127.7 / 182.4 MHz | 134.4 / 208.4 MHz |

After the change the limiting `clk` paths of seed 1 are control paths of 7.2 to 7.6 ns, of which 4.3 to 5.9 ns are routing. nextpnr times the registered EBR output at 0.72 ns clock to output. The later-change build gained 686 LUTs, mostly in the two rotators and the doubled merge.

`make -C tests/unit/sram test` passed all 31 runs in the three builds. It has one new case, `length`, which writes SRAM_LENGTH during a playback in tick cycles 13, 14 and 0 and requires the run to end after the written count. The loop case has a new file of nine records that ends on the top word, where in the packed build the last record reads one word less than the others. `make -C tests/unit/sram planted` caught all 13 faults, among them two new ones: the next-tick words taken from the residual before the last slice (`ahead`, extra2 loop) and the length bypass removed (`bypass`, stereo length). The `regmode` fault now removes the register from the low half of both FIFOs.

The testbench was also built against the RTL of 102f885 and both were run with `+trace=FILE`, which writes every core-side output port in every core cycle. The traces were identical for basic, reset_core, reset_sram, mode_change, loop, length and bus in all three builds and for the four fill runs. The port and busy traces differed from the first fetch on, as expected, and gave the same answers and tick states in the same order.

`make board-stereo` and `make board-axial` passed their 27 cases each, including port_sram, port_sram_file, port_record_full and reset_sram, with the shared `sim/ecp5/dp16kd.sv`. That model already registers both halves of the 512 by 36 mode under REGMODE_B, so it was not changed, and the core and link unit tests were not rerun.

The commands were as follows.

```
make -C tests/unit/sram test
make -C tests/unit/sram planted
tests/unit/sram/ooc.sh
SEED=2 tests/unit/sram/ooc.sh
SEED=3 tests/unit/sram/ooc.sh
make board-stereo
make board-axial
```

### 9.4 Not Run

The following was not run or not checked.

- No whole-image place and route was run, so the change was not timed in context with the shell placement.
- The sampling of the FIFO fill levels one cycle early was not exercised at its margin. No test case makes a tick short of words.
- `make -C tests/unit/sram lint` stops on nine UNUSEDSIGNAL warnings in `sim/ecp5/dp16kd.sv`, at 102f885 and after the change alike. With the same flags the unit RTL gives no warning in any of the three builds.
- The trace comparison used a copy of 102f885 in a scratch folder and is not part of `make test`.

## 10 Core Reset and Length Strobe

### 10.1 Cause

In the full-size runs of commit 353031e (run record "Full-Size Place and Route", Section 12) the worst core_clk path of every axial seed started at the shell's core reset register and ended in the record state (`full_seen`, `end_seen`), seven or eight LUT levels with 9.1 to 9.5 ns of routing in 10.7 to 11.4 ns. The path ran through the strobe gating of the length register (`!reset && sram_space && config_address == 2`), the look-ahead mux `control_length_next` and the 20-bit compare with the tick count. On axial seed 3 the bridge hold, an OR of the core reset, the SRAM reset and the flush, reached the SRAM clock's release chain 21 ps over its 7.6 ns bound, again on the route of the core reset across the device.

### 10.2 Fix

Commit 6f0c772 compares both candidates with the tick count ahead of the choice: `length_done_held` for the held length and `length_done_written` for a length written in this cycle. The strobe, gated by the reset, then picks one of the two results, so the reset and the strobe meet only the last LUT. The function is that of the look-ahead it replaces. The bridge hold takes the core reset from a register of the unit (`reset_q`), so the hold asserts and releases one cycle after the run logic, which clears its own state in the reset. The FIFOs are still reset on both sides together.

A first version registered the reset, the board reset and every configuration input of the unit together. It failed the `length` case in all three builds: a length written in tick cycle 14 reached the unit after the tick boundary, and the playback ran on to the end of the memory. It was not kept.

### 10.3 Results

`make -C tests/unit/sram test` passed 31 of 31 runs and `make -C tests/unit/sram planted` caught 13 of 13 faults, with the `bypass` fault now removing the written candidate. Axial seed 1 of the new netlist, placed and routed with the release-1.0 shell locked (run record "Full-Size Place and Route", Section 13, run H), met core_clk at 102.42 MHz, where the same seed of 353031e reached 88.51 MHz, and all 907 crossing endpoints were inside their bounds. The stereo synthesis has 268 more LUT4 and 17 more CCU2C than that of 353031e, the axial 106 and 15; which cells make up the difference was not traced.

### 10.4 Not Run

The out-of-context runs of `tests/unit/sram/ooc.sh` were not repeated for this change, and the trace comparison of Section 9 was not made.

## 11 Tick Cycle Decodes Registered Ahead

### 11.1 Cause

In the release run of commit b5566c6 (run record "Releases", Section 4.3) the stereo image missed core_clk on its committed seed 3 (90.10 MHz) and on seed 2 (90.96 MHz) against 91.80 MHz. Both paths began at the shell's `tick_crossing.cycle_q` register, at X44/Y39 and X50/Y45, and decoded the tick cycle in LUTs that synthesis had shared between the DAQ and this unit. Seed 3 then ran through `priming` and `play_read` into the CEB of the playback FIFO, seed 2 through the residual logic into `stay_words`; 9.37 and 9.34 ns of the 11.10 and 10.99 ns were routing.

### 11.2 Fix

`tsf_tick_ahead` gives the cycle that the tick schedule shows in the next core cycle: 1 after a start, 0 after cycle 14 or a held cycle 0, and one more otherwise. `tsf_sram` registers every decode of the cycle that it uses from that value, once for each record layout, together with a binary copy of the cycle for the record slice select. With `tick_start` high it takes the decodes of cycle 0, which covers a realigned start. The tick cycle from the shell now feeds only the prediction and the registers behind it, and in the cycle that uses a decode only `tick_start` and the layout select meet it. The Clocks and Resets document (Section 2.2) gives the behaviour of the schedule that this relies on.

The prediction is wrong in one case, the first cycle of a core reset, when the shell has returned to cycle 0 and the unit is itself in reset with `tick_active` clear, so no decode acts. A simulation check inside `tsf_sram` compares the decodes and the cycle with those of the cycle shown in every other cycle.

A first version decoded the record slice select one-hot. It took 535 more LUTs in the unit than the version before the change (4,760 against 4,229 in the 144-engine build, 3,231 against 2,691 in the axial build, seed 1) and was not kept.

### 11.3 Results

All figures were taken on commit 8295bbd, the change itself.

- `make unit-sram`: 31 of 31 runs passed, and `tick_ahead` passed.
- `tb_tick_ahead` runs `tsf_tick_ahead` against `tsf_tick_crossing` for two million core cycles. The tx phase jumps at random, the tx and core resets pulse at random, and the tx clock drifts by up to about 1,000 ppm around 120 MHz. The run saw 132,852 starts after a tick end, 525 realigned starts and 73 starts after a wait, with 1,730 core cycles in reset and no mismatch. A copy with the wrap moved to cycle 13 reported 97,043 mismatches.
- `make -C tests/unit/sram planted`: 14 of 14 faults were caught. The new fault `cycle` (wrap at cycle 13) was caught by the check inside `tsf_sram` in the stereo basic case, and the `slice` fault now shifts the record slice in the decode function.
- `make tb-stereo` and `make tb-axial` passed 18 of 18 each, and `make board-stereo` and `make board-axial` 35 of 35 each, with the check inside `tsf_sram` compiled in. `make lint` passed, and `make shell-hash` found all three shell digests unchanged.
- `tests/unit/sram/ooc.sh`, seed 1, before (commit 2a97a1d) and after:

| Build | LUT before / after | FF before / after | clk Fmax before / after | sram_clock Fmax before / after |
|---|---|---|---|---|
| Stereo, 144 engines | 4,229 / 4,309 | 2,563 / 2,589 | 140.4 / 144.5 MHz | 194.3 / 203.7 MHz |
| Axial | 2,691 / 2,731 | 2,314 / 2,339 | 150.0 / 145.9 MHz | 213.2 / 204.6 MHz |

### 11.4 Not Run

The out-of-context runs used seed 1 only, and they cannot show the gain, because the cycle decode sat on the route from the shell. The timing in the images is in the run record "Releases", Section 3.2. The 136-engine stereo build was not run out of context.
