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
