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
