# Core Floorplan: Regions Against the Locked Shell

## 1 Runs

All runs use nextpnr-ecp5 0.11.1 on the LFE5U-85F, speed grade 8, CABGA554,
with constraints/tsf.lpf, the shell locked to flow/shell_placement.txt and
the block RAMs of flow/floorplan.txt on their sites. The netlists are the
later-change stereo image (`make pack-stereo EXTRA_GROUPS=2`, 144 engines,
46,125 LUTs by synthesis) and the axial image, both from the tree of commit
102f885 with the changes of this record. Every run is placement only
(`--no-route`) on seed 1 unless stated, run by hand with the options of the
`pnr` target, and every placement was checked with scripts/placement_check.py
against the region file it was made with. No netlist of these runs is
committed.

The figures are the placer's: the wire length after the strict legaliser and
the move it caused (`HPWL after legalise: ... (delta: ...)`), the wire length
at the end of the refinement (`wirelen = ...`), and the clock estimates that
nextpnr prints after placement. The estimates rank placements against each
other and are not timing results.

## 2 What holds a region

The static placer takes regions from the pre-place hook.
`ctx.createRectangularRegion`, `ctx.addBelToRegion` and
`ctx.constrainCellToRegion` are the only region calls of the Python API
(there is no `createRegion`), so a region of chosen BELs is made as an empty
rectangle (corners 1,1 to 0,0) and filled BEL by BEL. The strict legaliser
tests the region of every cell and every cluster member, and the refinement
keeps it. The global placement does not see regions, so every cell that the
solver leaves outside its region is moved by the legaliser.

The table lists the runs that settled the mechanism.

| Run | Regions | Result |
|---|---|---|
| stereo, probe 1 | link 0 receiver in X 2 to 16, Y 18 to 45 (shell band) | stopped after 10 min in "Strict legalising 61438 cells" without progress: the tiles hold shell flip-flops, so the receiver's flip-flops had almost no legal BEL |
| stereo, probe 2 | link 0 receiver in rectangle X 2 to 24, Y 47 to 62; link 2 receiver in a BEL set, X 108 to 124, Y 18 to 45, shell BELs left out | placed in 299 s; 2,353 and 2,361 cells, none outside its region, no shell cell moved |
| stereo and axial, first floorplan | all regions of Section 15.2 and a remainder region for the SRAM unit | failed after 260 s and 239 s: `ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.` |
| axial, HeAP, first floorplan | as above, `--placer heap` | placed in 663 s, every cell inside its region, wire length 715,750 |
| stereo, HeAP, first floorplan | as above, `--placer heap` | placed in 2,305 s, wire length 750,484, core estimate 30.5 MHz |
| axial, HeAP, no regions | none | placed in 816 s, wire length 640,909 |
| stereo and axial, committed floorplan | all regions, the SRAM unit and the remainder with the formatter and DAQ | placed in 692 s and 438 s, every cell inside its region |

The legaliser of nextpnr's static placer (common/place/placer_static.cc)
searches outward from the solver's position, and once its search radius
exceeds the rip-up radius it takes the first BEL of the region it meets even
if another cell holds it. A cell that the solver leaves far from its region
therefore rips up a neighbour, which can do the same, and the run ends when
the legaliser has made eight attempts per cell. This is the likely cause of
the failure of the first floorplan; the legaliser reports no more. The SRAM unit, which the solver
places in the middle of the device, had its region in the scattered free
tiles of the shell band. Merging that remainder into the formatter and DAQ
region, which lies next to where the solver puts the SRAM unit, let both
images legalise. HeAP holds the regions but places this design about 48%
longer than the static placer without any region, so it was not taken.

## 3 Region fill

`make region-fill EXTRA_GROUPS=2` reads both packed netlists and fails above
70% of a region's free BELs (doc/floorplan.rst, Section 6). The committed
floorplan passes, with the fills below.

| Region | Stereo | Axial |
|---|---|---|
| link0 | 62.8% | 63.1% |
| link1 | 62.1% | 62.3% |
| link2 | 55.8% | 55.4% |
| link3 | 55.3% | 56.0% |
| left, engines 84 / 60 | 68.9% | 57.0% |
| right, engines 60 / 60 | 61.2% | 68.8% |
| reducers | 29.1% | 62.6% |
| formatter, DAQ, SRAM and remainder | 68.9% | 59.1% |

The first fill check of the regions found that the per-cluster strobe
registers of the segment array (`cluster_gen[k]`) do not exist in the
netlist under that name (Yosys names them after the engine nets they drive
and merges the copies of clusters with equal strobes), and the check now
fails on any cell line that matches no cell.

## 4 Placement figures

The table compares the placements. "Links" holds only the four link
regions, with every other core cell in one remainder region, which keeps it
off the shell BELs.

| Image | Regions | Legalised wire (move) | Final wire | Time | core | rx0 | rx1 | rx2 | rx3 | sram |
|---|---|---|---|---|---|---|---|---|---|---|
| stereo | none | 475,073 (86,688) | 434,487 | 286 s | 66.6 | 119.9 | 127.7 | 93.7 | 98.2 | 104.1 |
| stereo | links | 513,565 (110,774) | 464,855 | 486 s | 62.2 | 125.1 | 140.0 | 108.9 | 97.1 | 104.7 |
| stereo | all (committed) | 955,765 (507,084) | 704,880 | 692 s | 33.9 | 128.8 | 137.6 | 109.7 | 97.1 | 91.1 |
| axial | none | 471,114 (72,432) | 434,037 | 281 s | 81.7 | 86.2 | 109.5 | 95.4 | 94.3 | 109.0 |
| axial | links | 482,746 (79,034) | 441,695 | 387 s | 75.6 | 158.8 | 146.8 | 101.4 | 93.2 | 100.8 |
| axial | links, engines | 684,092 (288,619) | 561,907 | 570 s | 55.7 | 149.9 | 173.4 | 109.7 | 97.7 | 112.0 |
| axial | links, formatter | 688,655 (284,104) | 535,249 | 516 s | 50.9 | 161.6 | 168.7 | 115.1 | 97.7 | 117.7 |
| axial | links, reducers | 587,098 (154,381) | 515,984 | 440 s | 75.4 | 145.8 | 158.1 | 117.7 | 93.7 | 111.3 |
| axial | links, engines, reducers | 701,002 (240,697) | 581,299 | 436 s | 54.2 | 161.3 | 165.3 | 114.3 | 95.4 | 120.3 |
| axial | all (committed) | 693,996 (233,981) | 578,824 | 438 s | 56.9 | 148.4 | 165.3 | 106.8 | 96.0 | 112.7 |

The link regions alone hold rx0 and rx1 well above 120 MHz in the estimate
(axial rx0 from 86.2 to 158.8 MHz) for 2% to 7% more wire. Each further
region moves cells the solver placed elsewhere: the full floorplan adds 31%
wire in the axial image and 52% in the stereo image against the link
regions alone, and the core estimate falls to 56.9 and 33.9 MHz. On an
earlier tree a legaliser move of 278,976 and a wire length of 641,949 did
not route (runs/full-size.md, Section 2), so the committed floorplan is not
expected to route within the time-out in the stereo image. Links 2 and 3
stay near 100 MHz in every placement, so their limit is not the spread of
their cells.

## 5 Checks seen to fail

The pre-route hook flow/pre_route.py was run on the placed axial netlist of
the HeAP run with `--no-pack --no-place`. With a planted move of one shell
LUT to a free BEL of its tile it stopped the run before routing:

```
plant: shell.tx_tick_confirmed_LUT4_Z moved from X27/Y32/SLICEC.K0 to X27/Y32/SLICEB.K1 at weak strength
pre_route: shell cell shell.tx_tick_confirmed_LUT4_Z on X27/Y32/SLICEB.K1, committed X27/Y32/SLICEC.K0
ERROR: Error occurred while executing Python script .../plant_then_check.py
```

The same run also listed 1,786 core cells outside their regions, because
that placement was made before the cell assignment was changed (Section 6),
and so it showed the region check failing on a real placement as well. The
planted cases of tests/flow/test_region_checks.py (a core cell in another
region, a core flip-flop in a tile with a shell flip-flop, a moved or
weakened shell cell, a block RAM off its site, an over-full region, an
engine away from its calibration copy, a cell line that matches nothing)
run without nextpnr in `make flow-tests`.

## 6 Cell assignment

Cells are given to regions by name, but Yosys names a cell after a net it
drives or, failing that, one it reads, and a flattened name keeps the
hierarchy of that net. A LUT of the DAQ's best-flag tree is named
`...engine_gen[2].engine.emit_flag_LUT4_D...` after the engine output it
reads. Such names, with a step through an input port, do not vote: the cell
follows its packer cluster, where a flip-flop decides, or the cells it
shares nets with. In the stereo image 66,281 cells are placed by name, 5,541
by cluster, 10,192 by neighbours and 32 by the fallback line.

## 7 Routing

Seed 1 of the axial image was placed and routed twice with the pre-route
check in the run: once with the full floorplan (`make pnr IMAGE=axial
SEED=1` with every region held) and once with the four link regions
alone, from a region file that gives the same cell assignment as
`HELD_REGIONS := link0 link1 link2 link3`. Both passed the pre-route check before routing started:

```
pre_route: PASS, 16044 shell cells and 124 block RAMs, 0 off their BEL or unlocked, 79549 of 79549 core cells inside their regions
```

The table compares router1 on the two runs.

| Regions | Router1 at stop or end | Arcs left | Result |
|---|---|---|---|
| all | 2,205 s, stopped by hand | 211,288 of 221,302 | not routed; 53,000 iterations, the last thousand taking 75 to 432 s |
| links | 2,558 s | 0 of 221,493 | routed |

Seed 1 of the stereo image was then run through the flow with the link
regions held (`make pnr IMAGE=stereo SEED=1 EXTRA_GROUPS=2`). It placed as
the link-only placement of Section 4 (513,565 after the legaliser, 464,855
final), passed the pre-route check (16,044 shell cells, 132 block RAMs,
82,046 of 82,046 core cells inside their regions) and started router1 on
229,386 arcs. After 5,425 s of router1 96,290 arcs were left (117,850 at
3,504 s, 101,786 at 5,082 s), so the run could not finish inside the
two-hour time-out, and it was stopped by hand; `pnr_check` then failed on
the missing `Routing complete.`.

The routed link-only run meets every clock with no hold violation
(`pnr_check: PASS`, `cdc_report: 907 crossing endpoints, 0 failing`), and
its shell matches the committed placement (`shell_compare: PASS` against
itself and `placement_check: PASS` against flow/shell_placement.txt).

| Clock | Target (MHz) | Routed (MHz) |
|---|---|---|
| core_clk | 91.8 | 101.46 |
| rx_clk[0] | 120 | 152.04 |
| rx_clk[1] | 120 | 162.26 |
| rx_clk[2] | 120 | 139.78 |
| rx_clk[3] | 120 | 137.25 |
| tx_clk | 122.4 | 144.76 |
| sram_clock | 130.6 | 147.93 |
| host (osc_125) | 125 | 138.87 |
| eth_rx (rgmii_rxc) | 125 | 189.93 |

Router1 took 2,558 s on the axial image against 4,017 to 4,813 s for the
axial release runs (the run record "Releases", Section 8.2). The stereo image of the
later change did not route on seed 1 with the link regions within the
time-out on this tree (runs/full-size.md, Section 12, has the runs of the
final RTL). Because the full floorplan did not route, flow/settings.mk holds
only the link regions (`HELD_REGIONS := link0 link1 link2 link3`), and the
other regions stay defined and checked in flow/core_regions.txt.

## 8 Not run

No seed other than 1 was run here, and the stereo image was not routed with
the full floorplan. The four-seed runs with the link regions are those of
`make full` in runs/full-size.md, Section 12. Since commit 82113dd the first
synchronizer stage of each link is the instance `buffer.count_first`, which
flow/core_regions.txt now names.
