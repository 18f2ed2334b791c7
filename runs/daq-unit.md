# DAQ Unit Run Record

## 1 Design

The DAQ (`rtl/daq/tsf_daq.sv`, `tsf_daq_fifo.sv`, `tsf_daq_readout.sv`) keeps
the 128-row cyclic buffer in 10 / 9 block RAMs, builds events into the 28-EBR
event FIFO (seven columns, two EBR wide and two deep) and reads them out in the
host domain.

Each buffer bank is written as an inferred 512 x 36 memory with one write port
and one registered read port, which synthesis maps to a DP16KD in 36-bit
pseudo dual-port mode. Row words are selected from the inputs in cycles 1 to 4
of the tick and written one cycle later on the write port. The read port is
free in every cycle, so the copy reads seven words per cycle over all 15
cycles of the tick.

A row is laid out in four superlayer blocks followed by the extra words. Block
s is one flag word and the core words of superlayer s, so a superlayer's
counters can be loaded for the sparse modes without shifting. The row words
are listed below (stereo 37, axial 33, later change 39 words).

| Word | Content |
|---|---|
| block s, word 0 | best flags of engines sG to sG + G - 1 in bits G-1:0, status bits in the spare bits G and up |
| block s, words 1 to C | superlayer s counters, local wire i in bits 2i+1:2i of the 36C-bit field (C = 8 / 7 / 8) |
| extra words | counters of the wires past 18C of each superlayer (4 / 16 bits per superlayer, axial / later change), then the status bits not held in flag words |

The status vector is tick number (31:16), link lost (15:12) and lane valid
(11:0). Stereo flag words hold status bits 7:0, axial flag words bits 23:0,
and the later change holds none in flag words. Flag words live in their own
bank (the last one) and are written in local tick b + 11, five ticks after the
counters of the same row. Early words go to the other banks so that any seven
consecutive words of the event stream, across a row boundary too, sit in seven
different banks. An elaboration check in simulation fails on a layout that
breaks this.

The copy pipeline has five stages after the issue cycle, as listed below.

| Stage | Registers |
|---|---|
| 1 | read plan of every bank and the bank of every window offset, both looked up from the window position |
| 2 | bank read addresses, window offsets rotated into FIFO columns |
| 3 | block RAM read |
| 4 | bank data, one-hot column selects |
| 5 | column data through the AND-OR crossbar, written into the FIFO |

Headers are written last, at the two words reserved at the event start, and
the event is then committed by a Gray-coded event count. Sparse events (best,
one word, two words) load one superlayer block at a time into a chunk
register, and a scanner emits one body word per cycle, lowest engine first.
The chosen engine is registered for one cycle before its word is formed.
Because blocks are scanned in a fixed order, the found counts of the three
blocks not being scanned rotate through a three-entry queue, with no block
multiplexer. Body words are ordered by row, then by engine.

The start checks (deadline, early accept, FIFO room) and the FIFO room and row
age checks of the copy are registered. A start decision waits until the queue
head has been held for two cycles in IDLE. The FIFO room checks are corrected
by the words added in the previous cycle, so they are exact. The row age check
uses the row of the previous cycle, which is never newer than the row being
read, so it can only stop a copy one cycle early.

## 2 Register Map (space 0x4)

The DAQ registers are listed below. They are written on the core
configuration bus. The counters are DAQ output ports for the shell to map for
reading, 32 bits, saturating, cleared by core reset or by writing zero.

| Word | Name | Type | Content |
|---|---|---|---|
| 0x0000 | DAQ_MODE | RW | 1:0 mode (0 raw, 1 best, 2 one-word, 3 two-word), 13:8 accept latency D; kept through core reset, cleared by board reset |
| 0x0001 | DAQ_EVENTS | RO | events committed, header-only events included |
| 0x0002 | DAQ_OVERRUNS | RO | header-only events |
| 0x0003 | DAQ_DEADLINE | RO | overruns from the start deadline A - D + 91 |
| 0x0004 | DAQ_QUEUE_FULL | RO | overruns from an accept that found eight waiting |
| 0x0005 | DAQ_FIFO_FULL | RO | overruns from a full event FIFO |
| 0x0006 | DAQ_LOST | RO | accepts with no event at all (16 held, or under two free FIFO words) |

A cleared counter reads zero from the second cycle after the configuration write. The
header flags (word 0, bits 35:28) are overrun (28), deadline (29), queue full
(30), FIFO full (31) and row lost during the copy (32).

## 3 Readout Port

The host-side port is listed below. `read_length` is valid with the first
word of an event and stays constant until its last word is taken.

| Port | Dir | Content |
|---|---|---|
| host_clock, host_reset, host_board_reset | in | host domain clock and resets |
| read_valid, read_ready | out, in | word handshake; valid is low while host_reset is asserted |
| read_data[35:0] | out | event word, header first |
| read_last | out | last word of the event |
| read_length[15:0] | out | words in the event, headers included |

The reader registers the FIFO address, the EBR output and the selected word,
so a word reaches the 8-entry output buffer four host cycles after its read is
issued. A credit count of buffered and in-flight words limits the reads. Each
FIFO read enables only the EBR pair that row bit 10 selects, because reading
the other pair at the row being written is a port collision.

## 4 Results

`make -C tests/unit/daq test` builds the stereo, axial and later-change
configurations in Verilator and runs twelve tests in each. The reference in
`tb_daq.cpp` rebuilds rows and sparse bodies from the stimulus and the layout
above. On the final sources all three builds gave 12 passed, 0 failed
(36 passed in all).

| Test | Content |
|---|---|
| raw, best, one_word, two_word | six events each at D = 40, every word compared |
| close_pair_d63 | two accepts ten ticks apart at D = 63, 60% ready, both complete and exact |
| burst_deadline | eight accepts in consecutive ticks at D = 63, at least two complete, the rest header-only with the deadline flag, numbers 0 to 7 in order, counters match |
| queue_full | eighteen accepts at D = 0, queue-full overruns and one lost accept counted |
| fifo_full | host not ready, sixteen raw events: exactly the events that fit are complete, the rest carry the FIFO-full flag |
| core_reset | six-cycle core reset during a copy, accept in the first cycle after it: the cut event is gone, the others are exact |
| host_reset | host reset in the middle of an event's stream, ready in the first cycle after it: that event is skipped, the next two are exact |
| counter_clear | write of zero clears DAQ_EVENTS, mode and D survive |
| raw_copy_time | three raw accepts in different tick cycles, each committed within ceil((32 R + 2) / 7) + 15 core cycles of its accept (R row words), all exact |

`raw_copy_time` measures from the accept to the DAQ_EVENTS increment, so its
bound holds the specified seven words per cycle plus one tick for the queue,
the pipeline, the headers and the commit. It was run against the sources
before this rework (stereo, same testbench), where it failed at 244 cycles
against a limit of 185, and `make test` exited non-zero. On the final sources
the worst cases were 184 cycles (stereo, 12.3 ticks), 165 (axial) and 193
(later change). The copy issues one window per cycle while the FIFO has room,
so its reads take ceil(32 R / 7) cycles (170 for stereo, 11.3 ticks).

Out-of-context runs (`tests/unit/daq/ooc.sh`, nextpnr-ecp5 --out-of-context,
seed 1) are listed below. The earlier runs used one 120 MHz target for both
clocks. The final runs set 120 MHz on `clock` and 166 MHz on `host_clock`.
LUT4, FF and EBR are from the Yosys statistics.

| Run | LUT4 | FF | EBR | Fmax core | Fmax host | Raw accept to commit |
|---|---|---|---|---|---|---|
| stereo, before | 8,646 | 3,553 | 38 | 51.1 MHz | 86.6 MHz | 244 cycles (16.3 ticks) |
| stereo, final | 7,232 | 5,153 | 38 | 141.9 MHz | 180.5 MHz | 184 cycles (12.3 ticks) |
| later change, final | 7,479 | 5,242 | 38 | 140.3 MHz | 182.8 MHz | 193 cycles (12.9 ticks) |
| axial, final | 6,794 | 4,926 | 37 | 142.4 MHz | 172.2 MHz | 165 cycles (11.0 ticks) |

`ooc.sh` exits non-zero when either clock misses its target. This was seen
on the stereo run before the last readout change, where the host clock
reached 133.9 MHz against 166 MHz and the script exited 1.

The final stereo critical paths are listed below. Both are mostly routing.

```
host_clock  readout.credits -> issue -> readout.events_read CE   5.55 ns (1.12 logic, 4.43 routing)
clock       advance -> FIFO room -> abort -> found queue CE       7.05 ns (1.48 logic, 5.57 routing)
```

## 5 Causes Fixed

The first core path ran from `sparse_block` through a MULT18X18D and a second
multiplier into the read plan lookup. Indices such as `BLOCK * sparse_block`
and `(bank * ROW + position) * 4` on 32-bit operands were built as
multipliers. The sparse window position is now a register stepped by
constants, and the plan lookups read a registered position only. No
MULT18X18D is left.

The column write enables compared `(c + 7 - phase) % 7` on 32-bit operands,
which gave two carry chains in series. A 3-bit function now forms the
offset.

Synthesis merged the position register into the plan ROM, so the path ran
from the issue decision through the next position and the ROM into the
address registers. The plan is now registered before the address stage,
and the sequencing registers step on `issue` alone, not on `issue && !abort`.

The FIFO room, row age and start checks were subtractions and compares in
the issue path. They are registered as described in Section 1.

The bank-to-column crossbar was an indexed multiplexer on a 4-bit bank code.
It is now a one-hot AND-OR from registered selects.

On the host side the Gray decode of the event count fed the header issue and
the FIFO address directly (16 levels). The decoded count and the event compare
are registered, the FIFO address and enable are registered, the EBR output
word is registered, and the `remaining` compares are replaced by two flags
kept with the counter.

## 6 Known Issues

- The unit misses the LUT budget of 3,500 (7,232 stereo, 6,794 axial, 7,479
  later change). Parts were removed from synthesis copies of the stereo unit
  to size them. In the version with the indexed crossbar (7,432 LUT4) the
  crossbar accounted for 3,490, part of which was logic that only fed the
  banks it no longer read, and the row write multiplexer for 889. The one-hot
  crossbar then saved 198. In the final version (7,234) the best flags
  accounted for 947 and the sparse scanner for 1,052. The crossbar and the
  write multiplexer follow from ten banks feeding seven FIFO columns with a
  per-event rotation, so reaching the budget needs a different buffer or FIFO
  organization, which the specification fixes.
- The FF count rose from 3,553 to 5,153 with the pipeline registers.
- Sparse modes read a row block by block and wait for the scanner, so a
  sparse copy that starts close to its deadline can lose its last rows and
  becomes a header-only event with the row-lost flag. The sparse row rate was
  not measured after this rework.
- The buffer banks are inferred, and synthesis maps them to DP16KD in the
  512 x 36 pseudo dual-port mode. The unit tests simulate the RTL memory, not
  that cell, and no simulation of the synthesized netlist was run with the
  DAQ.
- A core reset does not clear the committed FIFO pointers, which are cleared by
  board reset only (ports `board_reset`, `host_board_reset`). This differs from
  the core reset row of the register map in the interface document, which
  clears FIFO pointers. DAQ_MODE sits in space 0x4 here, not at word 0x002 of
  space 0x3 as the interface document shows.
- Accepts that arrive while eight wait are held in eight further slots and leave
  as header-only events. Beyond sixteen they are counted in DAQ_LOST only.
- Only seed 1 was run out of context. Not tested: mode change during a copy,
  16-bit tick wrap inside an event, accept tick values with D < 12 waiting
  for rows, the deadline loss rate at D = 63 under Poisson accepts, and the
  CDC bounds on routed delays.

## 7 Sparse Copy Rework

The board test `port_daq_sparse` failed in both images. The third accept of
each sparse mode, 40 ticks after the second at D = 24, left as a header-only
event with flags 0x11 (overrun, row lost) and no deadline, queue or FIFO
count:

```
port_daq_sparse: event 2: flags 11, 0 body words, accept in tick 2468
port_daq_sparse: burst of 26: events 35, overruns 17 (deadline 0, queue 0, FIFO 14), lost 0
```

The cause was in the sparse read sequence. Each superlayer block was read as
two seven-word windows into the chunk register, and the next block was issued
only after the scanner had taken the chunk, so every block paid the five-stage
read latency again. A row took about 35 cycles and an event 71 to 83 ticks,
against the 11.3 ticks of the raw copy on which the start deadline of
A - D + 91 rests. A copy that started near its deadline reached rows that had
already been overwritten and was cut to a header-only event, and that cause
was counted as an overrun only.

The fix reads a whole block in one window of 9 / 8 words (two more crossbar
columns, BLOCK in place of seven words at the block starts of the read plan)
and lets the reads run ahead of the scanner through a 16-block queue in
distributed RAM (81 / 72 DPR16X4). The extra words of a row are read once per
row before its blocks and merged into each block as it enters the queue. The
scanner is unchanged and spends one cycle per block and one per body word.
The start deadline is now A - D + 91 for raw and one-word events and
A - D + 87 for two-word and best events, derived for the largest bodies in
the specification (Section 12.2). A copy that loses a row all the same carries
the deadline flag with the row-lost flag and is counted in `DAQ_DEADLINE`, so
the overrun causes always add up. The raw path is unchanged apart from two
constant compares that replaced 32-bit sums.

The unit testbench gained six tests in each build. `sparse_deadline_one`,
`_two` and `_best` stamp accepts at the deadline with every counter non-zero
(the largest bodies) in all 15 cycles of the tick: the twelve decided inside
the deadline tick must be complete and exact, the rest refused with flags
0x03. `sparse_row_lost` sends a best event far above the bound and expects
flags 0x13 and one deadline count. `sparse_rate` sends 60 Poisson accepts at
10 kHz through the three sparse modes, all complete. `sparse_copy_time`
reports the accept-to-commit time. Built against the sources before the
rework (stereo), the new testbench gave 13 passed and 5 failed: the three
deadline tests with no complete event, `sparse_row_lost` with flags 0x11 and
no deadline count, and `sparse_rate` with 3 of 60 events cut at D = 40.

The deadlines were checked by raising them in copies of the sources. With the
two-word limit at 89 the later-change build lost rows at the deadline, and at
90 the stereo build did too; at 88 the later-change build failed in the late
tick cycles. These edges match the latest starts that the specification
derives for the stereo image (88) and the later change (87). The axial edge
(90) was not probed.

The results are listed below (`make -C tests/unit/daq test`, 18 tests per
build; `make ooc UNIT=tsf_daq`, stereo, seed 1, 120 MHz target).

| Quantity | Before | After |
|---|---|---|
| Unit tests | 36 passed | 54 passed |
| port_daq_sparse, stereo and axial | fail (listed miss) | pass |
| Sparse copy, stereo, largest one-word / two-word body | 1,142 / 1,250 cycles (76.1 / 83.3 ticks) | 281 / 417 cycles (18.7 / 27.8 ticks) |
| LUT4 / CCU2C / DPR16X4 (synthesis) | 7,842 / 388 / 11 | 8,297 / 406 / 92 |
| FF | 5,153 | 5,276 |
| DP16KD | 38 | 38 |
| Fmax clock / host_clock | 145.5 / 196.9 MHz | 130.1 / 157.9 MHz |

Whole-image synthesis (`make synth`) gave 37,393 / 38,112 LUT4, 2,878 /
2,805 CCU2C and 178 / 169 DPR16X4 (stereo / axial), which is 43,861 / 44,398
LUTs in the count of the README against 43,179 / 43,841 before and the 45,200
of the requirements, with 154 / 145 EBR as before.

The host side is unchanged, and its figure moved with the placement (187.4
MHz in the first run after the change). The worst core path after the change
runs from `remaining` to `cursor_count` in the raw sequencer (7.68 ns, 4.70 ns
of routing). Only seed 1 was run. The DAQ still uses 38 / 37 block RAMs
against the 20 of the requirements, as the plan derives, and the queue adds
none.

Open points: a sparse copy with the largest bodies is slow (27.8 ticks), so at
D = 63 the deadline drops up to 7.4e-3 of two-word events if every event had
that body (specification, Section 12.3). A best event above 273 words can
still lose a row, flagged and counted. A change of `DAQ_MODE` in the cycle of
a start decision uses the deadline of the old mode. The queue and scanner
were not simulated on the synthesized netlist.

## 8 Event FIFO Read Enables

The board test `daq_spacing` was listed as failing because the event FIFO
reader read a row while the copy wrote the next one-word event into it. The
reader registered one read enable for every column, so each read of a word
enabled the EBR of all seven columns at that row. The copy writes the next
event from the committed position on, which is often in the same row, and the
EBR returns undefined data for a word that the other port writes in the same
cycle. `WRITEMODE` only sets what the writing port itself reads back, and port
B never writes, so no write mode defines the case. The reader discarded the
other columns, so no event was wrong, but the design relied on an undefined
read.

The reader now registers a one-hot enable per column (`fifo_read_enable`,
7 bits), and each EBR pair enables port B only for the column and depth of the
word read. A word is read only after the event count that covers it has
crossed from the core, so an enabled word is never being written. The tags
take their valid bit from a separate flop (`read_issued`). No comparison and no
logic between the EBR outputs and the word register was added.

On the commit before the change, `daq_spacing` no longer showed a collision
message in either image, and it failed on its last events instead:

```
daq_spacing: no event for accept 76 of tick 5578
daq_spacing: no event for accept 77 of tick 5582
daq_spacing: no event for accept 78 of tick 5585
daq_spacing: 76 events, 76 right, 0 wrong, 3 gaps
```

A scratch copy of the test that polled the datagrams showed 76 events complete
150 ticks after the last accept and all 79 by 200 ticks, with one header-only
event from the copy deadline (`DAQ_OVERRUNS` 1, `DAQ_DEADLINE` 1). Events left
about 21 ticks apart at the end of the burst, the 1 Gb/s rate for about 75
words. Run for 400 ticks, the test passed in both images with and without the
change. A monitor in a scratch copy of `tsf_daq.sv` counted reads of a row
that a column was writing, sampled at both clock edges.

| Quantity | Before | After |
|---|---|---|
| `daq_spacing`, stereo / axial | fail, 3 / 2 events missing | fail, 3 / 2 events missing |
| `daq_spacing` run for 400 ticks, stereo / axial | pass / pass | pass / pass |
| Enabled reads of a word being written, stereo (host edges, core edges) | 1, 0 | 0, 0 |
| Reads of a row being written, stereo (host edges, core edges) | 1, 0 | 1, 0 |
| `make -C tests/unit/daq test` | not run | 54 passed, 0 failed |
| `make -C tb ports`, stereo / axial | not run | 24 passed, 0 failed, 3 known misses each |
| LUT4 / CCU2C / FF, stereo (synthesis) | 7,678 / 406 / 5,278 | 7,699 / 405 / 5,285 |
| DP16KD | 38 | 38 |
| Fmax clock / host_clock (120 / 166 MHz targets, seed 1) | 130.94 / 181.52 MHz | 144.34 / 173.88 MHz |

The out-of-context figures come from the commands of `ooc.sh` on the stereo
build only. The worst host path is the same in both runs, from an EBR output
through the column and depth multiplexer into `arrived_word` (5.51 ns before,
5.75 ns after). The axial monitor counted no row meeting in either version.
The test itself was not changed, and it stays a known miss because its
150-tick wait is shorter than the drain of its own burst. `make lint` passed
on both images.

## 9 Host Reset off the Readout Pop

In the release run of commit 966f388 (run record "Releases", Section 3.2)
axial seed 3, the committed seed, missed osc_125 at 124.04 MHz against
125.00. The path
started at the shell's `host_reset` flip-flop at X95/Y9 and ran through
`read_valid` (`!reset && nonempty`) at X41/Y17, the pop, the credit count
and the credit compare into `step_ahead`, with 6.41 of 8.06 ns in routing.
Paths with the same start and end had limited osc_125 in three runs of
commit b5566c6.

Commit 5b499ef forms the pop from `nonempty && read_ready`. Outside a
reset `read_valid` equals `nonempty`, and the buffer pointers, the
occupancy and the credits load a pop only outside a reset, so none of
their next states changes. The credit count that `step_ahead` compares has
no reset term any more, because `stream_next` is low in a reset. The host
reset then reaches `step_ahead` through `stream_next` alone. `read_valid`
still masks the buffer in a reset, so the port shows no word there.

The old and new modules were compared with yosys (`read_slang`, `proc`,
`memory -nomap`, `equiv_make`, `equiv_simple -seq 2`, `equiv_induct -seq
2`, `equiv_status -assert`), with the three internal wires whose meaning
changed (`pop`, `credits_next`, `occupancy_next`) renamed in the new copy
so that only registers and outputs are paired. All 635 `$equiv` cells were
proven. A copy whose credit count drops its pop term left 5 cells unproven,
so the comparison does fail on a bad input. The comparison ran in a
scratch folder and is not part of `make test`.

`make unit-daq` passed 54 of 54, `make board-axial` and `make board-stereo`
35 of 35 each, `make tb-axial` and `make tb-stereo` 18 of 18 each, and
`make lint` passed. `flow/ooc/core.sh daq axial 1` gave these results,
before (commit 2a97a1d) and after:

| Build | LUT4 before / after | CCU2C | FF | clock Fmax before / after | host_clock Fmax before / after |
|---|---|---|---|---|---|
| Axial | 7,698 / 7,714 | 400 | 6,805 | 138.99 / 135.46 MHz | 174.79 / 188.01 MHz |

The wrapper of `flow/ooc/core.sh` registers every port next to the unit,
so these runs do not contain the route from the shell. The axial image
after the change was placed and routed on four seeds (run record
"Releases", Section 3.5).
