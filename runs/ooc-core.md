# Out-of-Context Runs of the Core Units, Later Change

## 1 Runs

The core units of the later-change build (stereo, 144 engines, `EXTRA_GROUPS=2`)
and of the axial image were each synthesized and placed and routed alone, on
base commit 102f885 and again with the changes of Sections 3 to 6. The command
is

    flow/ooc/core.sh <formatter|funnel|reducer|daq|config> <later|axial|stereo> [seed]

from the repository root, which writes `build/ooc/core/<unit>-<build>/`. It
reads the RTL with the build parameters, marks the `*_replica` registers keep
and maps with `flow/map_ecp5.tcl` at the `RESET_FLOOR` of `flow/settings.mk`
(512), as the image synthesis does. `flow/ooc/wrap.py` puts a register on every
port of the unit, so that the logic behind each input and ahead of each output
is timed. nextpnr-ecp5 0.11.1 then places and routes the unit out of context
with the static placer on the LFE5U-85F, speed grade 8, CABGA554. The core
clock is timed at `OOC_FREQ` (120 MHz, a third above 90 MHz). The host side of
the DAQ runs on the 125 MHz RGMII clock and is timed at 166 MHz. `make ooc
UNIT=...` was not used, because it synthesizes the default parameters (the
136-engine stereo build), without the keep rule for replicas and without port
registers.

Every unit ran on seeds 1 and 2 before the change. The changed units (DAQ and
formatter) ran on seeds 1 to 3 after it. The flip-flop counts include the port
registers of the wrapper.

## 2 Results

The table gives the yosys cell counts of each unit and its routed Fmax per
seed. The levels and the path are those of the worst path after the change
(of the runs before it for the unchanged units), as `scripts/worst_paths.py`
reports them (a carry cell counts as a level).

| Unit | Build | LUT4 before / after | CCU2C | FF | EBR | Fmax before, seeds 1, 2 (MHz) | Fmax after, seeds 1, 2, 3 (MHz) | Levels | Worst path after |
|---|---|---|---|---|---|---|---|---|---|
| tsf_formatter | later | 4,298 / 2,478 | 0 | 8,595 | 0 | 202.72, 200.72 | 187.86, 188.18, 190.88 | 3 | mask write decode into a mask word enable |
| tsf_formatter | axial | 3,621 / 2,086 | 0 | 7,247 | 0 | 207.17, 210.70 | 208.68, 178.44, 199.84 | 3 | mask write decode into a mask word enable |
| tsf_segment_array | later | 13,265 | 846 | 30,233 | 104 | 177.90, 178.22 | unchanged | 4 | calibration or weight request into its funnel |
| tsf_segment_array | axial | 11,216 | 718 | 25,547 | 96 | 181.59, 183.28 | unchanged | 3 to 4 | calibration or weight request into its funnel |
| tsf_reducer_array | later | 1,512 | 0 | 1,736 | 0 | 222.12, 218.29 | unchanged | 4 | odd-step strobe into the six-tick rule |
| tsf_reducer_array | axial | 3,143 | 0 | 4,536 | 0 | 208.25, 196.04 | unchanged | 4 | odd-step strobe into the six-tick rule |
| tsf_daq, core clock | later | 8,596 / 8,550 | 403 / 396 | 7,449 / 7,451 | 38 | 136.63, 131.13 | 139.88, 142.90, 126.06 | 6 to 9 | scan candidates into the block queue or the cursor |
| tsf_daq, core clock | axial | 7,745 / 7,698 | 400 | 6,803 / 6,805 | 37 | 129.82, **119.59** | 138.99, 130.17, 150.88 | 6 to 10 | scan candidates into the block queue or the cursor |
| tsf_daq, host clock | later | | | | | **144.57**, 177.30 | 186.78, 177.30, 171.06 | 4 | FIFO block RAM into the arrived word |
| tsf_daq, host clock | axial | | | | | 185.60, 203.83 | 174.79, 198.29, 191.39 | 4 to 7 | FIFO block RAM into the arrived word, host reset into `step_ahead` |
| tsf_config | later | 1,600 | 70 | 1,638 | 0 | 126.23, 125.88 | not changed | 17 | readback word into `config_read_data` |
| tsf_config | axial | 1,465 | 64 | 1,510 | 0 | 128.72, 129.95 | not changed | 7 | readback word into `config_read_data` |

Two runs missed before the change, both in the DAQ. After it, every unit meets
120 MHz on its core clock and the DAQ host side meets 166 MHz on all six runs.
The smallest margin is tsf_config (125.88 MHz, 5%), whose worst path reads a
status word through a 17-level chain with carry cells into the readback
register. It passes and was left alone. The DAQ, at 126.06 MHz on one seed, is
next.

## 3 DAQ copy: the abort in the scan enables

The axial DAQ missed at 119.59 MHz on seed 2. The path started at a registered
FIFO room check, went through `abort` and ended at the clock enable of the
found counts of the sparse scanner, with 6.89 ns of its 8.36 ns in routing.

    clk-to-q  0.40  0.40 Source unit.free_fourteen_TRELLIS_FF_Q.Q
    routing   1.45  4.73 Net unit.free_two_LUT4_D_Z[2] (98,44) -> (102,35)
    routing   1.30  6.22 Net unit.emit_word_LUT4_D_1_Z_LUT4_D_1_B[1] (102,35) -> (105,21)
    setup     0.00  8.36 Source unit.found_TRELLIS_FF_Q_51.CE
    ERROR: Max frequency for clock 'clock': 119.59 MHz (FAIL at 120.00 MHz)

`abort` combines the row age, the FIFO room checks and the scan state, and it
gated every register of the scan: the candidates, the found counts, the
cursor, the body length and the chunk flag, 350 to 400 flip-flops. Only the
word that would be written needs it. After an abort the copy goes to DRAIN,
which restores the cursor and body length of an overrun, and IDLE clears the
rest. The scan registers therefore now step in the abort cycle as well, and
`abort` is left on the state, the header flags and `emit_valid`, so the
aborted word is still never written. IDLE now also clears the scan
candidates, which the abort branch used to do. The `advance <= 1` of a sparse
word was dropped, because `advance` is read only in RAW and a sparse copy never
enters RAW without passing IDLE.

The later build's first worst path after this fix ran from `remaining` through
its `>= 7` compare into the cursor adders, two carry chains in series.
`remaining_large` now holds that compare one step ahead (`remaining >= 14` at
each issue), so the issue count comes straight from a register. What limits
the DAQ now is the zero test of the 30 or 36 scan candidates into the block
queue pop, 126.06 to 150.88 MHz.

## 4 DAQ readout: the host-side step

The later DAQ missed 166 MHz on its host clock at 144.57 MHz on seed 1. The
path ran from the credit count through the word step into `remaining_one`,
seven levels with 5.26 ns of routing, because `step` gates about 60 read
pointer flip-flops whose board and host resets synthesis builds into the LUTs.

    clk-to-q  0.40  0.40 Source unit.readout.credits_TRELLIS_FF_Q_1.Q
    routing   1.61  2.88 Net unit.readout.remaining_TRELLIS_FF_Q_14_DI_LUT4_Z_C_LUT4_Z_C[2] (93,84) -> (92,59)
    routing   1.48  4.54 Net unit.readout.count_TRELLIS_FF_Q_11_DI_LUT4_Z_C[3] (92,59) -> (92,86)
    setup     0.00  6.92 Source unit.readout.remaining_one_TRELLIS_FF_Q.DI
    ERROR: Max frequency for clock 'host_clock': 144.57 MHz (FAIL at 166.00 MHz)

The pointers now take `step_ahead`, a register loaded with the step of the
next cycle from the next STREAM and SKIP states, the next credit count and the
next zero flag. A simulation assertion checks `step_ahead == step` in every
cycle outside reset. With the credit term of `step_ahead` planted wrong, the
later DAQ unit test stopped on the assertion (`step_ahead 1, step 0`). The
zero and one flags of a loaded length now compare the header's body length
with 0xFFFE and 0xFFFF instead of adding the two header words first.

A first form took `step_ahead` from the whole next state of the sequencer.
Its worst path then ran from the event compare through the header issue into
`step_ahead`, and the axial DAQ reached only 162.89 MHz on seed 3. Only the
STREAM and SKIP terms of the next state are now formed, which leaves the
header issue out of that cone.

## 5 Formatter counters: reset built into the LUTs

The tick update and the core reset reach the formatter through eight replica
registers of the hit path, one per group of wires. Each replica reset drove
152 counter flip-flops in the later build (128 axial), below the
`RESET_FLOOR` of 512, so synthesis built the reset into the counter LUTs. The
counters now take their reset from copy 0 alone, 1,216 / 1,024 flip-flops plus
the 33 link status registers of the hit path, which maps it to the LSR pin.
The counter reset itself stays, because the specification requires a core
reset to clear the pipeline and a counter without reset cannot be cleared
within the reset (see Section 6). Out of context the formatter fell from 4,298
to 2,478 LUT4 (later) and from 3,621 to 2,086 (axial), and its worst path is
still the mask write decode. The replicas of the update and of the pattern
and record-hit enables are unchanged. The fan-out of the single reset net is
timed in these runs but has not been seen in a whole-image placement.

The change was withdrawn in commit 353031e after a whole-image placement.
The 144-engine image of commit 44b1d05, placed with the link regions on seed
1, needed a legalisation move of 216,884 (HPWL 627,918 after legalisation,
539,808 after refinement). The same tree with only the per-copy counter reset
restored needed 134,673 (544,239 and 479,061). The single reset net put the
counters on one LSR net, so they no longer pack freely with the other
flip-flops of their tiles, the mechanism of design review L3. The per-copy
reset costs the 500 to 580 LUTs of this section again.

## 6 Resets

The registers with a reset in rtl/core (without tsf_config.sv) and rtl/daq were
listed from the later build after flip-flop mapping, grouped by reset net. The
core reset drives 4,213 flip-flops and board reset 824, so both sit on the LSR
pin and their registers cost no LUTs. The resets built into LUTs in these units
were the eight formatter counter groups (Section 5), the DAQ block queue
(reset or IDLE), the six DAQ counters (reset or clear), and the host-side
readout pointers and valid bits.

The table lists the change made to a reset, its argument and the LUT change
measured by a whole-image synthesis of base commit 102f885 with that change
alone. A LUT counts a CCU2C as two and a DPR16X4 as four.

| Group | Registers | Change | Argument | LUTs, later / axial |
|---|---|---|---|---|
| DAQ block queue | `block_head`, `block_tail`, `block_count`, `blocks_held`, `load_block`, `load_row` (25 FF) | reset removed, IDLE clear kept | A core reset puts the copy into IDLE at its first edge. IDLE clears the queue in every cycle and only SPARSE reads it, so the queue is clear from the second cycle of the reset on. | +16 / -30 |
| Formatter counters | `counter` (1,216 / 1,024 FF) | reset kept, taken from copy 0 | not a removal (Section 5) | -501 / -580 |

The groups below were examined and keep their reset. The reasons are listed
in the table.

| Group | Registers | Reason the reset stays |
|---|---|---|
| Formatter counters | `counter` | A core reset clears the pipeline. Loading the counters in every reset cycle instead (as the patterns do) would clear them only after three updates, and in four-state simulation a counter that starts unknown stays unknown through 1 -> 2 -> 3 -> 0. |
| Engine outputs | `aligned_weight` | During a core reset and the wait for the first marker the tick cycle stays 0, so no engine tick edge occurs while the reducers step in every cycle and read these weights. |
| Engine outputs, axial | `aligned_position` | Only read through a candidate with a non-zero weight, so the reset is not needed for the outputs. The core unit test compares the positions with the model after mid-traffic resets, and the reset is on the core reset net (no LUT saving), so it was left. |
| Engine control | `active`, `closing_held`, `emit_pipe`, `trigger_held`, `valid` | control state and valid bits |
| Reducers | `record`, `window`, `occupancy_even`, `occupancy_pending`, `occupancy`, `momentum` | Six-tick rule state, and output registers read at the first tick edge after the wait before the step that rewrites them. |
| DAQ flags | `flags_late`, `flags_held` | `flags_late` accumulates over three ticks, so rows written after a reset would carry flags from before it. `flags_held` is rewritten at the first tick start, but only where the tick sequence restarts after the reset, and it is on the LSR net. |
| DAQ scan | `scan_candidates`, `chunk_full` | IDLE now clears them, so the reset is not needed for function. Removing it raised the axial DAQ from 7,700 to 8,084 LUT4 in a trial synthesis, so it was kept. |
| DAQ counters | `counter_value` | cleared by a core reset in the register map |
| DAQ readout | `fifo_read_enable`, `read_issued`, `tag_valid_*`, pointers, buffer state | valid bits, enables, and pointers cleared by board reset only |
| Segment array | `residue`, `access_history`, `table_flag`, readback state | control state and the tick flag path |

## 7 Image synthesis

The table gives `make synth IMAGE=stereo EXTRA_GROUPS=2` and `make synth
IMAGE=axial` (the statistics at the end of `build/<image>/synth.log`) on base
commit 102f885 and with every change of this record.

| Image | Tree | LUT4 | CCU2C | DPR16X4 | LUTs | FF | EBR |
|---|---|---|---|---|---|---|---|
| stereo, later change | 102f885 | 39,189 | 3,104 | 182 | 46,125 | 48,403 | 154 |
| stereo, later change | with the change | 38,537 | 3,105 | 182 | 45,475 | 48,405 | 154 |
| axial | 102f885 | 38,125 | 2,986 | 169 | 44,773 | 47,534 | 145 |
| axial | with the change | 37,553 | 2,908 | 169 | 44,045 | 47,536 | 145 |

The later-change build falls by 650 LUTs and the axial image by 728. The two
new flip-flops are `remaining_large` and `step_ahead`. Synthesis of the whole
image is not stable to small edits: between the base tree and two builds that
differ from it in one DAQ line or in the formatter only, the unchanged segment
array came out with 829, 874 and 866 CCU2C. Differences below about 100 LUTs,
such as the block queue row of Section 6, lie within that spread.

## 8 Tests

The tests below were run on the final tree. All passed.

| Command | Result |
|---|---|
| `make -C tests/unit/core test` | 28 passed, 0 failed (stereo, axial, later) |
| `make -C tests/unit/daq test` | 54 passed, 0 failed (stereo, axial, later) |
| `make -C tests/unit/link test` (formatter inside the hit path) | 73 passed, 0 failed |
| `make lint` | passed |
| `make tb-stereo`, `make tb-axial` | 12 passed, 0 failed in each |
| `make board-stereo`, `make board-axial` | 27 passed, 0 failed in each |
| `make four-state` (EXTRA_GROUPS=0) | stereo: 1,772 reset registers known at 40 us, every control output known from 10 us; axial: 1,685 and the same; planted undriven core reset caught (1,139 registers unknown) |

## 9 Not checked

- Out of context nextpnr routes the clock on general routing, so the figures
  assume an ideal clock, and the units were placed without the core regions.
- Only seeds 1 and 2 ran before the change, and only the changed units ran
  after it. Hold was checked by `scripts/pnr_check.py` in every run, with no
  violation.
- The top-level and board tests run the 136-engine stereo build and the axial
  image. The later-change build of the formatter, DAQ and core units was run
  only in the unit tests and out of context.
- The single counter reset of the formatter has not been placed in a whole
  image, and the legaliser move and wire estimate of a whole-image placement
  were not measured.
