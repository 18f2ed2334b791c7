# Edge Grid on a Sample Boundary

## 1 Cause

With every reference edge on a sample boundary and seen on the later sample
in 99% of cases, the decoder of release 2.1 lost accepts and its tick
confirmation. Its edge grid moved to the later sample after 63 high phases
in a row with both edges seen late, a rule meant for an edge that drifts
past a boundary. An edge that sits on the boundary gives such runs often,
and the next falling edge seen on the earlier sample then read its high
phase W - 1 (a one as a zero, a T as a one) until a rising edge seen early
moved the grid back. The grid taken after reset from a first rising edge
seen late read the same way (unit case `decoder_phase0_edge_runs`, a listed
miss).

An edge that sits on a boundary and is seen late for a long time gives the
same samples as one that has drifted past it, so no rule on the samples
alone reads both right. The old rule chose the drift. A fixed reference
phase is the normal case on the board, so the new rule chooses the edge
that sits still.

## 2 Fix

`tsf_accept_decoder` no longer moves the grid on time. The grid moves only
on an edge that cannot lie on its boundary:

- a rising edge one sample before the grid becomes the grid, and one two
  samples after it is taken as the later sample of the next boundary (the
  old rule moved the grid onto it);
- a width that no symbol can have on the present grid (1 or 10 anywhere, 6
  in a data cycle, 5 in a tick's first cycle, 8 or 7 where the running word
  calls for the other mark) is read one sample shorter or longer, and moves
  the grid by that sample (specification, Section 3.1).

A width of 3 is a zero seen late on a grid one sample early and a one seen
early on a grid one sample late, and is read on the present grid. The
accept bit is taken at the next rising edge, so that an edge that moves the
grid there also decides it; without that, the unit drift of +10 samples
without jitter made up one accept.

## 3 Results

Unit testbench of the decoder (`make -C tests/unit/shell`), 4 runs of 3,000
ticks per share at phase 0, each edge seen late with the share given.
Figures per run: decode errors after lock, ticks unconfirmed after the first
good word, accepts decoded of sent.

| Case | Release-2.1 decoder | Mended decoder |
|---|---|---|
| share 0.99 | 12/555/477 of 607, 19/823/422 of 592, 19/749/388 of 549, 7/336/516 of 616 | 0/0/607 of 607, 0/0/592 of 592, 0/0/555 of 555, 0/0/616 of 616 |
| share 0.97 | 7/286/529 of 596, 2/108/544 of 568, 3/150/539 of 568, 7/245/542 of 601 | 0/0 and every accept in all four |
| shares 0.95, 0.90, 0.50, 0.03, 0.01 | pass | pass |
| `decoder_phase0_edge_runs` | 5 decode errors (known miss) | pass |
| drift of +10 / -10 samples, each edge moved by up to 0.05 sample | pass / 4 decode errors, 576 of 611 | one zero read as a one, 553 of 565 (known miss) / pass |
| shares 0.999 and 0.9999, 12 runs each | not run | 3 of 24 runs with one accept wrong (known miss) |
| phase sweep of 40 phases with every edge moved by up to 0.3, 0.28, 0.26, 0.2, 0.1, 0.05 and 0.02 sample (scratch build) | 11 of 280 phases failed (at 0.28 and 0.26) | 0 of 280 phases failed |

Top-level port bench, `boundary_late_edges` (PLL UL on link 0 with the
reference live, every edge 3 ps before or after its sample instant, 99%
after, an accept every 6 to 14 ticks over 1,600 ticks, DAQ in best mode with
D = 0): on the release-2.1 decoder 29 of 156 accepts were never read out, 4
events carried a wrong accept, with 8 decode errors and 332 unconfirmed
ticks, in both images. With the mended decoder all 156 were read out right,
with no decode error and no unconfirmed tick, in both images (board tests of
the CI run of b5566c6). The control
`boundary_early_edges` (every edge before its instant) passes on both.

## 4 Not Checked

The residual cases of the table are listed in the README known issues. No
rule was found that reads a width of 3 right both for an edge seen late for
thousands of high phases and for a drift whose falling edge crosses first;
a drift of the board's reference phase has not been measured.

## 5 Accept Bits of Three Samples

The mend above left two cases of the same cause. A width of 3 is a zero on a
grid one sample early and a one on a grid one sample late, and the decoder
of 95f7d6f read it on the present grid after waiting for the next rising
edge. With jittered edges the first edge of a drift to cross a boundary is
as often a falling edge as a rising one, and the next rising edge seldom
shows the side, so a zero read as a one (drift later) or a one as a zero
(drift earlier). The grid taken from a first rising edge seen late after a
reset was read the same way until an edge showed its side. In both cases an
accept was made up or lost without a decode error, and the accepts after it
took their neighbours' numbers up to the next word.

## 6 Settling

`tsf_accept_decoder` now settles an accept bit of 3 samples from the edges
around it (specification, Section 3.1). Every rising edge, and the falling
edge of every high phase whose width fixes its symbol, is classed as seen on
the grid or one sample after it, and two ages count reference cycles since
the last edge of each class. An edge of the other class within 192 reference
cycles rules out the second reading, because a drift of 17 ps per reference
cycle moves an edge 0.78 sample in that time, less than the 0.88 sample
(one sample less the 0.5 ns pulse-width error) that separates the two
boundaries. A move of the grid settles the bit as well. A bit that nothing
settles is held, with the accepts behind it, in a queue of four, and is
dropped as a decode error 64 reference cycles after the first held bit. The
accepts leave the queue in order, one per tick. A word in which an
unsettled bit of its own ticks was dropped confirms the tick but does not
restore the event count.

The evidence and the queue run on registered copies of the pulse stage, and
the queue is dropped one cycle after a decode error, which keeps both off the
grid and symbol paths. Out of context (the decoder behind registered ports,
160 MHz requested, seeds 1 to 3, static placer):

| Decoder | Fmax, MHz | Worst path | LUT4 + CCU2C | FF |
|---|---|---|---|---|
| 95f7d6f | 135.9, 131.3, 145.9 | samples and high count to grid | 761 + 108 | 506 |
| settled | 141.9, 135.6, 132.4 | samples to grid, word tick to symbol | 1,031 + 123 | 637 |

The first versions of the queue timed at 85 and then 103 to 125 MHz, with
the settle logic, the queue write index and the decode-error drop on one
path; the evidence, the support flags, the emit slot and the drop were then
registered.

## 7 Results

Decoder unit bench, the new cases against the decoder of 95f7d6f and the
settled decoder (runs failed of 8 per row; a run fails on an accept made up,
lost or misnumbered without a decode error, where an error up to 65
reference cycles after the accept counts):

| Drift, jitter per edge | 95f7d6f | Settled |
|---|---|---|
| +10 samples in 3,000 ticks, 0.02 / 0.05 / 0.2 | 5 / 4 / 4 | 0 / 0 / 0 |
| +3 samples in 3,000 ticks, 0.02 / 0.05 / 0.2 | 3 / 2 / 3 | 0 / 0 / 0 |
| -10 samples in 3,000 ticks, 0.02 / 0.05 / 0.2 | 2 / 2 / 1 | 0 / 0 / 0 |
| +10 samples in 600 ticks, 0.02 / 0.05 / 0.06 | 2 / 5 / 3 | 0 / 0 / 0 |
| -10 samples in 600 ticks, 0.02 / 0.05 / 0.06 | 0 / 2 / 2 | 0 / 0 / 0 |

None of the 120 runs of the settled decoder reported a decode error. In
`decoder_share_extreme_restart` (shares 0.999, 0.9999, 0.001 and 0.0001, 64
runs each, the line held low for two ticks in mid-run) the decoder of
95f7d6f failed 4 of 256 runs with an accept wrong, the settled decoder none,
with 139 decode errors beside the 256 planted line losses.
`decoder_boundary_share_extreme` now allows decode errors at its extreme
shares, as Section 3.1 does, and passes with 22 decode errors in 36 runs;
the decoder of 95f7d6f fails it on accepts made up. Every other shell unit
case passes, the shares 0.99 to 0.50 and 0.03 to 0.01 without a decode
error, and `decoder_drift_jitter` is no longer a known miss.

Board test `drift_jitter_edges` (PLL UL on link 0 with the reference live,
the line delay a triangle of 5,000 ps either side at 10 ps per reference
cycle, each edge 0 to 400 ps late, an accept every 6 to 14 ticks, DAQ in
best mode with D = 0, 7,407 ticks): on the decoder of 95f7d6f 399 events
for 397 accepts, 14 wrong and 10 lost, with no decode error, in both
images; settled, 397 of 397 right with no decode error in both images.
`boundary_late_edges` and `boundary_early_edges` pass on both images.

## 8 Not Checked

With edge jitter of 0.2 sample at 17 ps per reference cycle, four times the
pulse-width error, a scratch build of the unit bench still made up or lost
an accept in 6 of 16 runs (0 of 16 at 0.1 sample), because the drift then
leaves less than the support age between the two boundaries. The copy-time
figures of Section 12.2 were not measured with accepts held in the queue.
No layout carries the settled decoder yet.

## 9 Realign After a One-Sample Low Phase

A W far enough off its place realigns the decoder tick and sets its number
from the mark. Whether the realigned phase lands in the first half of a tick
was read from `rise_age_q` in the cycle of the mark's symbol. When the W's
falling edge is seen on the later sample and the next rising edge on the
earlier one, both fall in one tx cycle, `rise_age_q` has already restarted
for the next rising edge, and the decoder tick took the mark's number less
one. The local tick and the accepts followed it up to the next word: 31 or
32 ticks one low, unflagged, and the accepts of those ticks read out one
tick low without a decode error. `mark_step_q` and `mark_number_q` were
right, because they are registered one cycle behind the rise registers. The
landing is now registered beside them from the mark's age one cycle on.

## 10 Held Bits After the Hold

A bit held for 64 reference cycles was a decode error. With edges on a
boundary and one edge in a hundred on the other sample, an edge of the
settling kind is rare. A scratch count over the 64 runs of
`decoder_boundary_share_seeds` at share 0.01 gave gaps of 69.9 reference
cycles on average between such edges (10,887 gaps, 6.4% longer than 192,
longest 916), and 37.6 at share 0.99 (longest 494). Gaps of more than 192
+ 64 cycles were therefore common, and 30 of 64 runs at share 0.01 had
decode errors after lock.

A bit still held after 64 cycles is now read on the present grid when a
settling edge came within the quiet age of 1,000 reference cycles before it,
and is a decode error otherwise (specification, Section 3.1). A steady drift
that crosses a sample within 1,000 cycles brings edges over the next
boundary within the hold, and they settle the bit first. The ages are 10
bits wide.

Longer holds filled the queue of four at the bench's accept rate of 0.2 per
tick (30 of 37 decode errors at share 0.01 in a scratch run were a full
queue). Reading the held bits on the present grid as soon as the queue was
nearly full read accepts wrong in 8 of 768 drift runs with jitter 0.2, so a
full queue stays a decode error, and the queue is now a ring of eight with
the ticks in distributed RAM and a registered copy of the head state. A ring
of sixteen timed at 96 to 104 MHz out of context, with the head multiplexer,
the overflow test and the write enables on one path.

Two equivalent rewrites took the count adders off the grid path:
`early_rise_d` and the width tests of the grid moves now compare the
registered counts directly. Out of context (160 MHz requested, seeds 1 to 3,
static placer):

| Decoder | Fmax, MHz | Worst path | LUT4 + CCU2C + DPR16X4 | FF |
|---|---|---|---|---|
| 9a03e24 | 131.9, 132.7, 133.9 | high count to grid | 1,051 + 123 + 0 | 506 |
| ring of eight | 124.6, 128.9, 128.3 | high count to grid | 1,127 + 121 + 4 | 617 |
| with both rewrites (38fa3d9) | 139.8, 140.1, 140.2 | support ages, word tick to grid | 1,126 + 123 + 4 | 617 |

## 11 Results

The new cases were written from the specification against 9a03e24, where
they fail, and pass on 38fa3d9:

| Case | 9a03e24 | 38fa3d9 |
|---|---|---|
| `decoder_drift_jitter_realign`, seeds 101 to 164, drifts +10, +3, -3 and -10 samples in 3,000 ticks, jitter 0.02, 0.05 and 0.2 (768 runs) | 3 runs fail (seed 156: 32 ticks one low, 7 accepts one tick low; seeds 105 and 161: 31 ticks) | 0 fail |
| `decoder_realign_word_mark`, four one-sample steps, W with both edges late, phases 0 and 1 | 2 of 2 fail, 31 ticks one low each | pass, 174 and 165 accepts right |
| `decoder_boundary_share_seeds`, 11 shares from 0.01 to 0.99, 64 seeds each | share 0.01: 30 runs with 46 decode errors; 0.02: 1 run; 0.99: 4 runs with 5 | 704 of 704 runs without a decode error |
| board `realign_word_edges`, both images | W of tick 3680 realigns, ticks 3681 to 3711 one low, 124 of 2,784 momentum tick fields wrong and unflagged, 5 of 22 accepts one tick low | 22 of 22 right, 0 tick fields wrong |
| board `boundary_share_edges_1` to `_4`, 1% of edges late, 4,000 ticks, both images | `_3`: 3 decode errors, 21 of 410 accepts lost | 400, 408, 410 and 398 of as many right, no decode error |

Every other shell unit case (20 of 20) and board test (41 of 41 in each
image) passes, among them `decoder_drift_jitter_seeds`,
`decoder_share_extreme_restart` and `drift_jitter_edges` (397 of 397 right,
no decode error).

## 12 Not Checked

The quiet age rests on a steady drift. A drift that stops with the edges
just over the next boundary, seen there less than about once in a hundred,
can leave a bit held through its hold, and its reading on the present grid
is then wrong without a decode error; no test covers that case. At shares of
0.005 and 0.995 (32 scratch runs each) one run lost an accept to a decode
error before the first good word that the bench's count does not excuse,
and one found no good word within 80 ticks, both from bits held right after
reset, when no edge of either kind has been seen. The copy-time figures of
Section 12.2 were not measured with accepts held in the queue.
