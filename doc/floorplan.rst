=====================================
Track Segment Finder Board: Floorplan
=====================================

1 Design
========

The LFE5U-85F has a grid of 126 by 95 tiles with its block RAM in four rows
of 52 sites (tile rows Y 22, 46, 70 and 82, columns X 4 to 120). Three
placement constraints are applied by ``flow/shell_lock.py`` before the
placer runs, in every place-and-route run of both images.

* The shell, which holds the I/O ring, the PLLs, the host port, the
  resets, the accept decoder, the tick crossing and reload and the output
  links, has one placement for both images. It is kept in
  ``flow/shell_placement.txt`` (16,109 cells), so every shell cell sits on
  the same site in both images.
* The block RAMs of the calibration copies, the weight copies and the event
  FIFO take fixed sites from ``flow/floorplan.txt``.
* Every core logic cell is held in one of the core regions of
  ``flow/core_regions.txt`` (Section 6), which never contain a shell BEL.

Before routing, ``flow/pre_route.py`` checks every shell cell and every
floorplanned block RAM against its committed BEL and user lock strength, and
every core cell against its region, and stops the run on any difference.
Sections 2 to 5 describe the release 1.0 placements, with the shell
placement of that release (16,044 cells, written on seed 1 from the
136-engine image of commit d07e903), in which the core logic was placed
freely.

The committed shell placement was written by ``make shell-placement`` from
the 144-engine stereo image of commit 6cacafd, with the shell of commit
38fa3d9, placed on seed 11 (``SHELL_SEED``) with the block RAM floorplan and
without the lock. The target writes the file only when the placer's
estimate of osc_125, tx_clk and rgmii_rxc reaches seven eighths of each
target. Of seeds 1 to 12 seeds 2 and 11 did, and seed 11 had the larger
tx_clk estimate (120.28 MHz); the others fell short on osc_125 (85.4 to
106.3 MHz), on tx_clk (seed 10, 106.7 MHz) or on both (seed 4) (run record
"Shell Placement"). The file is frozen with the shell netlists, and
the target writes ``build/stereo/shell_placement.txt`` and leaves the
committed file alone. A shell placement holds only where both images pack
every shell cell into the same cluster. ``scripts/shell_pairs.py`` rewrites
the shell netlists so that no shell flip-flop shares a slot with a LUT
whose choice depends on the image, and ``make shell-clusters`` compares the
packed clusters of both images before any placement.

The figures of Sections 2, 4 and 5 come from the release runs, seed 1 of
both images built from the tree of commit d07e903 with the shell locked and
the block RAM floorplan applied (the run record "Full-Size Place and Route",
Section 10). ``scripts/floorplan_report.py`` and ``scripts/congestion.py``
read them from the routed netlists of that run (``routed-1.json`` of each
image). Each region is the range that holds 90% of a unit's cells. In the
same run the shell comparison of the two routed images passed
(``shell_compare: PASS, 16044 shell cells identical in type, parameters and
BEL``).

2 Shell Region
==============

The shell regions are listed below. They are the same in both images.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - X
     - Y
     - Block RAM (row: count)
   * - host port (MAC, control engine, readout)
     - 9,148
     - 23 to 62
     - 3 to 31
     - 22: 4
   * - resets, accept decoder, tick crossing and reload, output links
     - 5,940
     - 3 to 70
     - 17 to 39
     - none
   * - PLLs and reference multiplexer
     - 40
     - 2 to 22
     - 4 to 25
     - none
   * - I/O ring (fabric cells; the I/O registers sit in the IOLOGIC of
       their pins)
     - 174
     - 0 to 126
     - 2 to 89
     - none

The host port fills the top band beside the Ethernet and flash banks.
The tick and output-link logic lies below it, toward the left-side output
link bank, and the input-link gearboxes follow their banks on both sides.

3 Block RAM Floorplan
=====================

Each calibration copy holds 32 blocks whose read words are merged in four
groups of eight, and the event FIFO 28 blocks that the DAQ reader reads a
column at a time. Placed freely, these blocks spread along whole rows. On the
locked stereo placement of commit 90e22d5 each calibration copy spread its
blocks from X 22 to X 120 over four rows, and 41% of the wire demand that
crossed row 46 between X 40 and X 100 came from their read data. On the
placement of commit 89b8158 the event FIFO spread over row 22 from X 35 to
X 120 (the run record "Full-Size Place and Route", Section 9). The committed
sites are listed below.

.. list-table::
   :header-rows: 1

   * - Blocks
     - Row
     - Sites
   * - calibration copy 0, blocks 0 to 15
     - 46
     - X 13 to 46
   * - calibration copy 0, blocks 16 to 31
     - 70
     - X 4 to 37
   * - calibration copy 1, blocks 0 to 15
     - 46
     - X 87 to 120
   * - calibration copy 1, blocks 16 to 31
     - 70
     - X 87 to 120
   * - weight copies 0 and 2
     - 82
     - X 4 to 19, X 22 to 37
   * - weight copy 4 (stereo image only)
     - 70
     - X 40 to 55
   * - weight copies 1 and 3
     - 82
     - X 87 to 102, X 105 to 120
   * - event FIFO, depth 0, columns 0 to 6, both halves side by side
     - 22
     - X 49 to 80
   * - event FIFO, depth 1, columns 0 to 6, both halves side by side
     - 46
     - X 49 to 80

Calibration copy 0 serves engine clusters 0, 2 and 4 and copy 1 clusters 1
and 3, so the engines of the even clusters gather in the left half and
those of the odd clusters in the right half. Weight copy k serves cluster
k and sits in the engine region of that cluster. Row 46 of calibration
copy 0 starts at X 13, so that the sites X 4 to 10 hold the buffers of
links 0 and 1. The event FIFO sits between the formatter, which writes it,
and the host port, which reads it. Each range takes consecutive sites of
one row from its first column, or every second site for the FIFO halves,
and a range marked with an image name exists in that image only. The hook
stops the run on a line it cannot read, a range past the end of its row,
two blocks on one site, an unmarked block RAM that is not in the design, a
marked range that is only partly present or a shell cell on a floorplan
site.

4 Algorithm Region and Table Copies
===================================

The core takes the sites that the locked shell and the block RAM floorplan
leave free, including free sites in the shell band, which the DAQ and the
link receivers reach into. The core units of the stereo image are listed
below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - X
     - Y
     - Block RAM (row: count)
   * - segment engines (136)
     - 28,101
     - 17 to 119
     - 39 to 92
     - none
   * - calibration copy 0
     - 2,608
     - 10 to 59
     - 39 to 87
     - 46: 16, 70: 16
   * - calibration copy 1
     - 2,447
     - 50 to 118
     - 41 to 85
     - 46: 16, 70: 16
   * - weight copy 0
     - 238
     - 36 to 48
     - 29 to 61
     - 22: 1, 46: 4, 70: 2, 82: 1
   * - weight copy 1
     - 238
     - 44 to 101
     - 26 to 62
     - 22: 4, 46: 1, 70: 3
   * - weight copy 2
     - 240
     - 41 to 60
     - 55 to 80
     - 70: 5, 82: 3
   * - weight copy 3
     - 239
     - 44 to 112
     - 55 to 83
     - 70: 3, 82: 5
   * - weight copy 4
     - 263
     - 28 to 66
     - 55 to 81
     - 70: 4, 82: 4
   * - formatter
     - 6,344
     - 51 to 96
     - 38 to 73
     - none
   * - reducers
     - 2,506
     - 16 to 123
     - 41 to 93
     - none
   * - link receiver 0
     - 2,798
     - 2 to 62
     - 13 to 50
     - 22: 1
   * - link receiver 1
     - 2,799
     - 2 to 61
     - 42 to 67
     - 70: 1
   * - link receiver 2
     - 2,799
     - 58 to 123
     - 24 to 50
     - 22: 1
   * - link receiver 3
     - 2,801
     - 60 to 124
     - 16 to 49
     - 22: 1
   * - DAQ
     - 13,916
     - 55 to 101
     - 4 to 61
     - 22: 23, 46: 15
   * - SRAM record and playback
     - 4,999
     - 62 to 106
     - 48 to 85
     - 70: 2, 82: 2
   * - other core logic
     - 2,869
     - 47 to 94
     - 38 to 72
     - none

The core units of the axial image are listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - X
     - Y
     - Block RAM (row: count)
   * - segment engines (120)
     - 27,671
     - 6 to 112
     - 29 to 86
     - none
   * - calibration copy 0
     - 2,634
     - 9 to 60
     - 41 to 83
     - 46: 16, 70: 16
   * - calibration copy 1
     - 2,708
     - 81 to 117
     - 33 to 78
     - 46: 16, 70: 16
   * - weight copy 0
     - 246
     - 40 to 77
     - 68 to 86
     - 70: 6, 82: 2
   * - weight copy 1
     - 238
     - 74 to 110
     - 66 to 87
     - 70: 3, 82: 5
   * - weight copy 2
     - 238
     - 22 to 77
     - 36 to 80
     - 22: 2, 46: 4, 70: 2
   * - weight copy 3
     - 256
     - 73 to 122
     - 40 to 81
     - 22: 2, 46: 2, 70: 3, 82: 1
   * - formatter
     - 5,632
     - 50 to 89
     - 38 to 72
     - none
   * - reducers
     - 6,074
     - 4 to 93
     - 16 to 89
     - none
   * - link receiver 0
     - 2,782
     - 2 to 80
     - 9 to 84
     - 22: 1
   * - link receiver 1
     - 2,778
     - 4 to 84
     - 60 to 93
     - 82: 1
   * - link receiver 2
     - 2,762
     - 83 to 124
     - 17 to 83
     - 22: 1
   * - link receiver 3
     - 2,794
     - 83 to 123
     - 16 to 80
     - 22: 1
   * - DAQ
     - 13,113
     - 58 to 106
     - 3 to 67
     - 22: 23, 46: 14
   * - SRAM record and playback
     - 5,716
     - 55 to 83
     - 49 to 90
     - 70: 2, 82: 2
   * - other core logic
     - 1,650
     - 55 to 87
     - 37 to 77
     - none

The weight copies have eight blocks each and were left to the placer in
these release-1.0 runs; Section 3 now gives them their sites. In the stereo
image copies 2, 3 and 4 stayed in rows 70 and 82, copy 1 took three rows and
copy 0 all four. In the axial image copies 0 and 1 stayed in rows 70 and 82,
copy 2 took three rows and copy 3 all four. The link receivers had no region
of their own then, and receiver 0 of the axial image spread over X 2 to 80
and Y 9 to 84. Receiver 0 held the rx0 paths that missed 120 MHz on two of
the other seeds of release 1.0 (the run record "Releases", Section 8.2);
the link regions of Section 6 replaced that spread, and no rx clock of the
release-2.0 run of 6890205 is below 131.8 MHz (the run record "Releases",
Section 5.2).

5 Congestion
============

``scripts/congestion.py`` spreads each net's half-perimeter over its
bounding box (the RUDY estimate). The figures of the seed-1 placements are
listed below in wire spans per tile, with the units that load the hottest
8 by 8 window most.

.. list-table::
   :header-rows: 1

   * - Image
     - Median
     - 99th percentile
     - Maximum
     - Hottest window
     - Mean
     - Largest shares
   * - stereo
     - 51.5
     - 123.4
     - 193.8
     - X 68 to 75, Y 40 to 47
     - 140.3
     - event FIFO 33.30, formatter 28.05
   * - axial
     - 53.0
     - 128.6
     - 191.1
     - X 64 to 71, Y 40 to 47
     - 131.5
     - formatter 40.55, event FIFO 32.29

The block RAM floorplan was chosen on the stereo image of commit 89b8158,
placed on seed 1 without the shell lock (the run record "Full-Size Place and
Route", Section 9). There the 99th percentile and the maximum were 137.0 and
195.8 without the floorplan, with a hottest window of 135.8, and 124.1 and
169.2 with the committed arrangement, with a hottest window of 123.5. Those
placements are of another tree and unlocked, so they compare the two
arrangements with each other and not with the release placements above. The
formatter's crossbar from the four link buffers to the engine patterns and
the event FIFO beside it remain the widest structures in the middle of the
algorithm region.

6 Core Regions
==============

The core is held in six regions. Each side of the device has a link
region beside the banks whose edge clocks the forwarded clocks drive: links
0 and 1 (banks 7 and 6) on the left and links 2 and 3 (both bank 2) on the
right. A link region holds the lane gearbox fabric, word alignment, CRC,
status counters, the buffer memory and its write side, and the first stage
of the write-count synchronizer (``buffer.count_first``) of its links. The
engines of calibration copy 0 (engine e with floor((e mod 60) / 30) = 0,
that is clusters 0, 2 and 4) take the left region with both their table
copies, and those of copy 1 (clusters 1 and 3) the right region. The
reducers lie between the engine regions and reach up to the shell band,
toward the output-link bank. The formatter, the read side of the link
buffers, the DAQ, the SRAM unit and every core cell that no other line
names share the last region, which also takes every tile that no other
region names. One floorplan serves both images, and the flow holds only the
link regions of it (Section 6.3).

A region fences its own cells: they may take only the BELs of its tiles.
It does not keep the LUT BELs of its tiles to itself. The remainder region
holds every core LUT BEL, those of the other regions included, so the LUTs
that the link cells leave free stay open to the rest of the core. The
flip-flop, distributed RAM and block RAM BELs of a region stay its own
(Section 6.4). The regions are listed below,
with the tile rectangles of ``flow/core_regions.txt`` (corners included).

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Tiles (X, Y)
   * - links01
     - links 0 and 1 (bank 7, edge clock ECLK1; bank 6, ECLK0)
     - 2 to 26, 29 to 45; 2 to 10 in row 46; 2 to 26, 47 to 57
   * - links23
     - links 2 and 3 (bank 2, ECLK0 and ECLK1)
     - 103 to 124, 16 to 45
   * - left
     - engines of clusters 0, 2 and 4, weight copies 0, 2 and 4, calibration
       copy 0
     - 27 to 56, 41 to 57; 2 to 56, 59 to 93; row 46 from X 11 to 26
   * - right
     - engines of clusters 1 and 3, weight copies 1 and 3, calibration
       copy 1
     - 82 to 124, 46 to 93
   * - reducers
     - supercell reducers
     - 57 to 69, 41 to 93
   * - formatter
     - formatter, link buffer read side, DAQ, SRAM unit, other core cells
     - 40 to 102, 2 to 40; 70 to 102, 41 to 45; 70 to 81, 46 to 93; every
       tile of no other region

The map below is printed by ``scripts/region_fill.py --map`` with every
region held. Each character stands for two by two tiles, ``1`` and ``3`` for
the link regions links01 and links23, ``L``, ``R``, ``E`` and ``F`` for the
left, right, reducer and formatter regions and ``.`` for the tiles that the
formatter region takes as the remainder. Lower case letters and ``:`` mark
tiles where the shell holds most BELs, that is the shell band of Section 2.

::

    2 ...................FfFFffFFFFffFFFFFFFFFFFFFFFFFFFF...........
    4 ............:..:.::FFFFFfFFFFfFFFFFFFFFFFFFFFFFFFFF...........
    6 ...........:.....:.fFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF...........
    8 ............:::::::FffffFffFFFFFFFFFFFFFFFFFFFFFFFF...........
   10 ......::...::::::..fffffFFfFFFFFFFFFFFFFFFFFFFFFFFF...........
   12 ........:.:::.:::::fffFffFffFFFFFFFFFFFFFFFFFFFFFff...........
   14 ......:....::::::::FfffFFffFFFFFFFFFFFFFFFFFFFFFFFF...........
   16 .....:.....::::::::FfffFffFFFFFFFFFFFFFFFFFFFFFFFFF33333333333
   18 ....:.:....:::::.::FffffffFFFFFFFFFFFFFFFFFFFFFFFFF33333333333
   20 ......::...::::::::fffffffFFFFFFFFFFFFFFFFFFFFFFFFF33333333333
   22 ::..:::::.::::::.::FfffffFFFFFFFFFFFFFFFFFFFFFFFFFF33333333333
   24 ::::::.:::.::::::::FFffffFFFFFFFfFFFFFFFFFFFFFFFFFF33333333333
   26 ::.::::.....::::.:.FfffffFFFFFFFFFFFFFFFFFFFFFFFFFF33333333333
   28 ::::.::....:..::::.fffffffFFFFfFfFfFFFFFFFFFFFFFFFF33333333333
   30 1111111111111......FffffFFFfFFffffFFFFFFFFFFFFFFFFF33333333333
   32 1111111111111.:.:..ffFFFFFFffFffffffFFFFFFFFFFFFFFF33333333333
   34 1111111111111:::..:fffFFFFFFFfffffFFFFFFFFFFFFFFFFF33333333333
   36 1111111111111:.:.::fffFFFFFFFFFFFFFFFFFFFFFFFFFFFFF33333333333
   38 1111111111111......FFFFFFFFFFFFFFFfFFFFFFFFFFFFFFFF33333333333
   40 1111111111111......FFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF33333333333
   42 1111111111111LLLLLLLLLLLLLLLEEEEEEFFFFFFFFFFFFFFFFF33333333333
   44 1111111111111LLLLLLLLLLLLLLLEEEEEEFFFFFFFFFFFFFFFFF33333333333
   46 1111111111111LLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   48 1111111111111LLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   50 1111111111111LLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   52 1111111111111LLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   54 1111111111111LLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   56 1111111111111LLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   58 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   60 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   62 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   64 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   66 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   68 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   70 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   72 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   74 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   76 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   78 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   80 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   82 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   84 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   86 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   88 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   90 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR
   92 LLLLLLLLLLLLLLLLLLLLLLLLLLLLEEEEEEFFFFFFRRRRRRRRRRRRRRRRRRRRRR

A region holds the LUT BELs of its tiles that no locked shell cell takes.
The eight flip-flops of a tile share one clock and one LSR net, so a tile
that holds a shell flip-flop gives none of its flip-flops to a region, and a
tile that holds any shell cell gives no distributed RAM. A floorplanned block
RAM site belongs to the region of its block only. No region therefore holds a
shell BEL, which the static legaliser needs: it rips up any cell outside a
cluster that sits on a BEL it wants, whatever that cell's lock strength.

Cells are given to regions by the cell lines of ``flow/core_regions.txt``,
first match first. A name that Yosys derived through an input port (a LUT of
the DAQ named after the engine output it reads) does not count, a packer
cluster takes the region of its flip-flops, and the remaining cells take the
region of the cells they share nets with. In the stereo image 66,281 core
cells are placed by name, 5,541 by cluster, 10,192 by neighbours and 32 by the
last line.

6.1 Fill
--------

The fill of a region is the larger of its LUT fill and its flip-flop fill,
each the number of cells over the region's BELs of that kind, and
``make region-fill`` fails above 70% (``REGION_FILL`` in
``flow/settings.mk``). The device leaves 74,234 LUT BELs and 70,760
flip-flop BELs to the core, against 41,232 LUTs and 42,023 flip-flops of the
stereo core and 38,842 and 41,122 of the axial core, so the regions cover
every free BEL and most of them are close to the limit. The check also fails
when an engine lies in another region than its calibration or weight copy,
when a region lacks block RAM sites, when a floorplanned block RAM is
missing and when a cell line matches no cell.

The fills below come from ``scripts/region_fill.py`` with every region held
(``--held ""``, run by hand), on the packed netlists of both images of the
release-2.0 runs of commits 69a1d0f and 6890205, whose netlists are the same.
``make region-fill`` checks the regions that the flow holds (Section 6.3).

.. list-table::
   :header-rows: 1

   * - Region
     - Stereo
     - Axial
     - Engines, stereo / axial
   * - links01
     - 63.6%
     - 63.9%
     -
   * - links23
     - 57.0%
     - 56.4%
     -
   * - left
     - 68.7%
     - 56.9%
     - 84 / 60
   * - right
     - 61.6%
     - 68.8%
     - 60 / 60
   * - reducers
     - 29.2%
     - 62.5%
     -
   * - formatter
     - 61.0%
     - 54.6%
     -

6.2 Placement
-------------

nextpnr's static placer holds regions made in the pre-place hook: its strict
legaliser and its refinement keep every cell in its region. Its global
placement does not see the regions, so the legaliser moves every cell that
the solver left outside. The table compares seed 1 of both images placed
without regions, with the four link regions alone (every other core cell in
one remainder region) and with the floorplan above (the run record "Core
Floorplan: Regions Against the Locked Shell", Section 4). Wire lengths are
the placer's, and the clock figures are its estimates in MHz before
routing.

.. list-table::
   :header-rows: 1

   * - Image
     - Regions
     - Wire after legaliser (move)
     - Final wire
     - core
     - rx0
     - rx1
   * - stereo
     - none
     - 475,073 (86,688)
     - 434,487
     - 66.6
     - 119.9
     - 127.7
   * - stereo
     - links
     - 513,565 (110,774)
     - 464,855
     - 62.2
     - 125.1
     - 140.0
   * - stereo
     - all
     - 955,765 (507,084)
     - 704,880
     - 33.9
     - 128.8
     - 137.6
   * - axial
     - none
     - 471,114 (72,432)
     - 434,037
     - 81.7
     - 86.2
     - 109.5
   * - axial
     - links
     - 482,746 (79,034)
     - 441,695
     - 75.6
     - 158.8
     - 146.8
   * - axial
     - all
     - 693,996 (233,981)
     - 578,824
     - 56.9
     - 148.4
     - 165.3

Every placement of the table kept all 16,044 shell cells on their committed
BELs at user strength and every core cell inside its region. The link
regions shorten the rx0 and rx1 paths for 2% to 7% more wire. The full
floorplan costs 31% more wire in the axial image and 52% in the stereo image
than the link regions alone, because the engine, formatter and reducer
regions cut across the positions the solver chooses. A first version with
the SRAM unit in the scattered remainder tiles did not legalise in either
image (``Unable to find legal placement for all cells``), and HeAP, which
held that version, placed the design 48% longer than the static placer
even without regions. Section 6.3 gives the routed runs.

6.3 Regions held
----------------

``HELD_REGIONS`` in ``flow/settings.mk`` names the regions that the hook
applies, and an empty setting applies all of them. The flow holds the link
regions only (``links01 links23``), because with all regions seed 1 of the
axial image left 211,288 of 221,302 arcs unrouted after 2,205 s of router1,
while with the link regions alone it routed in 2,558 s and met every clock
(core 101.46 MHz, rx0 152.04 MHz, the run record "Core Floorplan: Regions
Against the Locked Shell", Section 7). Those runs had one region per link;
the two regions per side replaced them after the runs of Section 6.4. The engine, reducer and formatter
regions then give their tiles and cells to the formatter region, which
holds every core cell outside the links and every tile outside the link
regions, so that still no core cell can take a shell BEL. The fill check,
the hook and the pre-route check read the same setting. With the link
regions alone the formatter region is filled to 60.4% in the stereo image
and 58.9% in the axial image (release runs of commits 69a1d0f and
6890205), and the link fills are those of Section 6.1.

6.4 Shared LUT BELs
-------------------

Held exclusively, the link regions gave 19,389 BELs to about 10,300 link
cells, and the rest of the core packed tighter around them. On stereo seed
1 of the final RTL the legaliser then moved cells by 134,673 and the final
wire was 479,061, against 88,681 and 455,122 when the remainder region also
holds the link regions' BELs (the run record "Full-Size Place and Route",
Section 13). With every BEL shared, however, three of five stereo placements
left two or four ``count_first`` flip-flops of link 3 outside their region,
on link 2's tiles or on formatter tiles next to the region, and the
pre-route check stopped them. The link regions therefore share only their
LUT BELs: the three placements made so passed the check, with 472,217 and
477,765 of stereo wire. The flip-flops, distributed RAM and block RAM sites
of a region stay its own. One of the failing placements had put link 3's
flip-flops on link 2's tiles, so one region per side replaced the region
per link, and no two fenced regions touch.
