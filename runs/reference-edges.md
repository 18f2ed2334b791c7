# Reference Edges on the Samples

## 1 Cause

The board test `word_edges` counted 1 good broadcast word of 20 in 640 ticks
with the tx samples on the reference edges, where the PLL model puts them,
and 20 of 20 half a sample off. A temporary print of every rising-edge
spacing and high-sample count in `tsf_accept_decoder` over the stereo run
(removed again) gave the counts below.

| Rising-edge spacing (samples) | 9 | 10 | 11 |
|---|---|---|---|
| Edges | 967 | 13,026 | 967 |

| High samples | 1 | 2 | 3 | 4 | 6 | 8 | 9 |
|---|---|---|---|---|---|---|---|
| High phases | 803 | 8,472 | 1,005 | 941 | 3,623 | 87 | 30 |

On the edges, a rising edge came now and then a sample late (an 11-sample
spacing followed by a 9, 967 times in the run), and its high phase read a
sample short. The bins of the specification take a nominal width W as W or
W + 1, so a short read turns a one into a zero, a T into a one and a W into a
T, and 19 of 20 words failed. A falling edge seen late (9 samples for a W)
stays in its bin. A move of PLL UL by exactly one reference period puts the
samples back on the edges, which is why every later tick stayed unconfirmed
in that case (runs/tb-top.md, Section 9).

Bins centred between the nominal widths cannot help, because the count is a
whole number and both edges of a pulse lie on the same sampling phase. A
rising edge seen late with a falling edge seen early reads W - 1, the
opposite pair reads W + 1, and W - 1 and (W - 2) + 1 are the same count.

## 2 Fix

The rising edges are regular, so the decoder takes a rising edge 11 samples
after the one before as seen late, and it adds one sample to the width of
that high phase and of the next 63 whose rising edges follow 10 samples
apart. Any other spacing ends the correction. A width then reads W or W + 1,
and the bins stay as they were. The correction lapses after 64 edges because
a stale one reads an edge that has drifted past the next sample boundary as
W + 2, which can turn a one into a T and realign the decoder tick. With the
correction held for good, the drift of +10 samples in the decoder unit test
gave 3 decode errors, one local tick of the wrong length and 10 lost
accepts. The change is confined to the width measurement and symbol decision
of `rtl/shell/tsf_accept_decoder.sv` (a flag, a 6-bit count and the width
add).

`synth_ecp5` of the decoder alone gave 435 LUT4 and 350 flip-flops against
394 and 343 before. A run with the correction disconnected, which is the
old logic, gave 401 LUT4, so about 7 of the difference is mapping noise.
Counted in LUT4, PFUMX and CCU2C cells from flip-flop to flip-flop, the
symbol register is 6 levels deep against 5 before, the new registers 6 and 7,
and the deepest register of the width section (the rising-edge spacing) stays
at 8. The deepest register of the decoder stays at 13. The decoder tick
number went from 11 to 12 levels although its logic did not change, which
shows the spread of the mapping.

## 3 Results

The decoder unit test gained a second phase sweep, 40 phases of 2,500 ticks
each with every edge moved at random by up to 0.5 samples, so that edges near
a sample boundary are seen on either side of it. Two faults were added to
`make -C tests/unit/shell planted`: the correction left out of the width, and
a correction that never lapses.

| Check | Before | After |
|---|---|---|
| `word_edges`, stereo, good words on the edges / half a sample off | 1 / 20 of 20, FAIL | 20 / 20 of 20, PASS |
| `word_edges`, axial | known miss, not run here | 20 / 20 of 20, PASS |
| `arrival_limit --local-shift -41667`, stereo (PLL UL moved by exactly one reference period) | FAIL, 526 of 526 ticks flagged, 3,156 mismatches | PASS, 0 flagged, 0 mismatches |
| decoder unit test, edges moved by up to 0.5 samples | 30 of 40 phases fail | 0 of 40 |
| the same, up to 0.4 / 0.35 samples (sweep argument changed in a copy) | 30 / 30 of 40 | 0 / 0 of 40 |
| the same, up to 0.3 / 0.28 / 0.26 samples | 30 / 30 / 30 of 40 | 4 / 9 / 10 of 40 |
| `make -C tests/unit/shell test` | | 4 passed, 0 failed |
| `make -C tb test`, stereo | 12 passed, 0 failed | 12 passed, 0 failed, flagged counts unchanged |
| `make -C tb test`, axial | | 12 passed, 0 failed |
| `make -C tb ports`, stereo | 24 passed, 3 known misses (runs/tb-top.md, Section 10) | 25 passed, 0 failed, 2 known misses |
| `make -C tb ports`, axial | 24 passed, 3 known misses (runs/tb-top.md, Section 10) | 25 passed, 0 failed, 2 known misses |
| `make -C tests/unit/shell planted` | 16 of 16 caught (doc/clocks-resets.rst, Section 7) | 18 caught, 0 missed |

```
  word_edges: good broadcast words in 640 ticks: 20 with the samples on the reference edges, 20 half a sample off
word_edges       PASS  linker ticks 1445 (non-zero 0, halves differ 0, flagged 0), momentum ticks 1445, mismatches 0, missing 0, crc 0, probe 0, latency 32 in 0 of 0; 0 port check failures; broadcast words at two sampling phases (3788 ticks, last 0.6 s)
arrival_limit    PASS  linker ticks 526 (non-zero 127, halves differ 92, flagged 0), momentum ticks 526, mismatches 0, missing 0, crc 0, probe 0, latency 32 in 127 of 127; lane frames 250.0 ns after the mark, local tick moved -41.7 ns (3268 ticks in 13.9 s)
```

## 4 Not Checked

The failing phases with 0.26 to 0.3 samples of jitter all lay 0.25 samples
after a sample, where the rising edge is seen on its earlier sample only once
in 12 to 52 cycles and can stay on the later one for longer than the 64-edge
hold (README, known issue 5). The jitter of the board's reference edges and
sampling clock is not known, and apart from the decoder unit test the tests
keep the phase still or move it without jitter. The decoder was not placed and routed, so its tx timing was
not checked beyond the level counts above.
