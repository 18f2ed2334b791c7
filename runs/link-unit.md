# Link Receiver Timing and Write-Count Crossing

## 1 Change

The record covers one change to the link receiver and buffer on top of commit 102f885. Every figure below comes from runs of that commit (before) and of 102f885 with the change (after), in a build folder of their own, with nothing else changed.

The arrival limit of the specification (Section 2.5) leaves 2.8 ns for the Gray write count of each link to reach the first stage of its core-side synchronizer. That stage was part of one 41-bit `tsf_link_sync` instance (`core_sync`) in `tsf_link_buffer`, which the placer could put anywhere near the formatter. The write count now crosses through two instances of its own, `count_first` and `count_second`, and `core_sync` keeps the lock report and the two status counts (33 bits). `tsf_link_sync` takes a `STAGES` parameter for this. The first stage is bounded at 2.0 ns in flow/cdc_allowed.txt, on a line that must match all 32 endpoints, and the arrival table of the specification lists that step. The routed figure needs the full runs with the link regions, which were not made here.

The rx0 misses of release 1.0 (stereo seed 4 at 118.44 MHz, axial seed 3 at 111.06 MHz) ran from a lane's nibble registers through the bit alignment and the CRC check into the lock registers, seven to eight LUT levels. Each lane now takes one more input register (`current`), and the frame-end flag, the CRC check and the tick check are registered one cycle ahead, in the cycle of nibble 18. The CRC of nibbles 0 to 17 is then in `crc`, and the residue after the two CRC nibbles is zero exactly when those nibbles equal it (checked for all 65,536 pairs), so the check is a compare of `{aligned, aligned_next}` with `crc`. The dwell decisions of the delay training use comparisons registered one cycle ahead as well, because their inputs change only at a frame. The extra lane cycle is taken back by `COUNT_UPDATE` 15 instead of 16, so the write count steps at the same time after the frame reaches the pins as before and the arrival limit of 250 ns stands. The last entry word is still written one cycle ahead of the count.

In the receiver the snapshot flag and the flag of the entry-writing phases are registered a cycle ahead. The status counters take their enables from flags registered beside the lane queues. The path from a status queue into its error counter, which limited receiver 0 on every axial seed, now starts at one flag flip-flop and passes the one LUT that also takes the reset. The retrain request of the buffer was a decode of the two-bit link state and crossed into the receiver as such. A step from `LINK_CONFIRM` (11) to `LINK_HEALTHY` (00) could glitch through `LINK_REQUEST` (01), so the request is now a register, set and cleared with the state.

## 2 Out-of-Context Timing

One link (receiver and buffer, flow/ooc/link.sv) was synthesized with the image mapping (RESET_FLOOR 512) and placed and routed alone, with the receive clock at 160 MHz and the core clock at 120 MHz, a third above each:

    SEED=<n> flow/ooc/link.sh

The runs before the change used the same script and wrapper, copied into a checkout of 102f885. The worst path of each clock is listed below, from scripts/worst_paths.py.

| Seed | rx before | Levels | Routing / path ns | rx after | Levels | Routing / path ns | core before | core after |
|---|---|---|---|---|---|---|---|---|
| 1 | 146.61 | 8 | 4.99 / 6.82 | 180.54 | 6 | 4.06 / 5.54 | 129.48 | 131.68 |
| 2 | 150.22 | 6 | 5.18 / 6.66 | 178.92 | 6 | 4.11 / 5.59 | 123.53 | 133.40 |
| 3 | 162.05 | 8 | 4.34 / 6.17 | 181.13 | 6 | 4.05 / 5.52 | 118.43 | 132.87 |
| 4 | 165.48 | 6 | 4.57 / 6.04 | 181.16 | 6 | 4.05 / 5.52 | 120.89 | 134.48 |

Before, the receive clock failed 160 MHz on seeds 1 and 2, on the snapshot decision (`pending_tick` through the tick match into `scrub_slot`) and the entry word select (`phase` into `write_data`). After, the worst receive paths are the entry word select and the scrub counter, all above 178 MHz. The core side was not changed apart from the synchronizer split and the request register, and its worst path stays the block RAM read into `lane_ok` (four to five levels), so its spread is placement.

flow/ooc/link_depth.py counts the LUT4 and CCU2C cells into each register of the netlist. The lane figures are lane 0 of seed 1, the others are alike.

| Register | Levels before | Levels after |
|---|---|---|
| `slip`, `hold`, `bad_count` | 7 | 3 |
| `framer_locked`, `good_count`, `frame_valid` | 7 | 4 to 5 |
| `expected_tick`, `crc_error`, `lock_lost` | 6 | 1 to 4 |
| `crc_errors`, `lock_losses` (carry chain and reset) | 9 | 9 |

The one link takes 1,082 LUT4, 156 CCU2C and 1,577 flip-flops after the change, against 1,064, 156 and 1,536 before. The crossing check of the run (flow/ooc/link_cdc.txt) found the 8 write-count endpoints at 0.78 to 1.11 ns, within 2.0 ns, in this compact placement.

## 3 Image Resources

`make synth` of each image gives the LUT figures below (LUT4 + 2 x CCU2C + 4 x DPR16X4).

| Image | Before | After | Flip-flops before | After |
|---|---|---|---|---|
| stereo | 44,313 | 44,343 | 46,856 | 47,020 |
| axial | 44,773 | 44,864 | 47,534 | 47,698 |
| stereo, later change | 46,125 | 46,392 | 48,403 | 48,567 |

Both release images stay below the 45,200 LUTs of the requirements, the axial image by 336. The later-change build was above it before and gains 267 LUTs, 132 of them in CCU2C halves outside the link (3,104 against 3,170 CCU2C), so part of the spread is synthesis noise. A version that shifted the entry words out of a register and compared the pending ticks a cycle ahead reached 205 to 214 MHz out of context but took 88 LUT4 more per link than the final version out of context, so it was dropped.

The synthesized later-change netlist holds the first stages as the cells below, 8 flip-flops per link and 32 in all, and the axial netlist holds the same 32 cells:

    core.hit_path.g_link[<l>].buffer.count_first.stage_TRELLIS_FF_Q
    core.hit_path.g_link[<l>].buffer.count_first.stage_TRELLIS_FF_Q_1 ... _Q_7

## 4 Tests

`make -C tests/unit/link test` passed 73 of 73 checks before and after (wire tables, `tb_buffer`, `tb_hit_path` in stereo, axial and the later-change build), and `make -C tests/unit/link mutants` caught 4 of 4 planted faults before and after. The tick counts of the unit tests moved by a few ticks (lanes valid after 1,780 instead of 1,773 ticks in stereo seed 1), because the delay moves now leave one receive cycle later and the bench's closed-eye noise depends on the stream cycle.

The cycle-exact claim was checked with a Verilator bench that is not part of the repository. It ran the changed receiver beside the receiver of 102f885 fed one cycle later, with random frames, bit errors, noise, lane slips of up to 80 bits, dead lanes, tick jumps, resets and retrain requests, for 12 runs of 20 million cycles (delay training reduced to 16 taps in eight runs, full in four). Every delay control, status count, link lock, write enable, address and data word matched in the same cycle, and the write count and lock report one cycle earlier, which is the unchanged time after the pins. The only exception were the 18 retrain requests that arrived in the count update cycle itself. The new receiver then publishes the slot it has just written, as the receiver of 102f885 does for a request in its own update cycle. The bench caught each of six planted faults (`COUNT_UPDATE` 16, an early snapshot flag, a short write phase, swapped CRC nibbles, a wrong run compare, a wrong tick compare).

tests/flow/test_cdc_report.py runs scripts/cdc_report.py on small reports and passed 9 of 9 cases: all first stages within 2.0 ns, one at 2.4 ns (fails), three links only (fails, the line is short of 32 endpoints), a renamed stage that a looser line would take (fails, short), a renamed stage with no other line (fails, not listed), and four malformed inputs (fail). `make flow-tests` passes, and `make lint` passes in both images.

The top-level tests against the C++ model passed with the change, 12 of 12 in each image (`make tb-stereo`, `make tb-axial`), among them `arrival_limit` (frames at 250 ns, 6,348 lane entries used and none missed) and `arrival_late` (one link one core cycle past the read limit, its 1,587 entries missed and every tick flagged). The pin-level board tests passed 27 of 27 in each image (`make board-stereo`, `make board-axial`). The planted-bug check of tests/mutation/table.csv was not run, and it holds no row in rtl/link.

## 5 Not Done

No image was placed and routed, so neither the routed arrival at `count_first` nor the effect on rx0 in the images is known. The 2.0 ns bound holds only once the floorplan places each `count_first` beside its receiver, and a run without that floorplan is likely to fail the crossing check. `make ooc UNIT=tsf_link_rx` stops in nextpnr ("Failed to get direction for port 'CLK' of cell 'crc_error_gray_TRELLIS_FF_Q'") on the netlist of flow/synth_unit.tcl, which deletes the cell library before writing it. The cause was not pursued, and flow/ooc/link.sh was used instead. The bench of Section 4 and the CRC identity check are not committed.
