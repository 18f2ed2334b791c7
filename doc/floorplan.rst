=====================================
Track Segment Finder Board: Floorplan
=====================================

1 Design
========

The LFE5U-85F has a grid of 126 by 95 tiles with its block RAM in four rows
of 52 sites (tile rows Y 22, 46, 70 and 82, columns X 4 to 120). Two
placement constraints are applied by ``flow/shell_lock.py`` before the
placer runs, in every place-and-route run of both images.

* The shell, which holds the I/O ring, the PLLs, the host port, the
  resets, the accept decoder, the tick crossing and reload and the output
  links, has one placement for both images. It is kept in
  ``flow/shell_placement.txt`` (16,044 cells), so every shell cell sits on
  the same site in both images.
* The block RAMs of the two calibration copies and of the event FIFO take
  fixed sites from ``flow/floorplan.txt``.

The rest of the core is placed by nextpnr's static placer in the sites left
free. No logic region is set (``CORE_REGION`` in ``flow/settings.mk`` is
empty).

The committed shell placement is written by ``make shell-placement``, which
places the stereo image on the committed seed with the block RAM floorplan
and without the lock. A shell placement holds only where both images pack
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
     - X 4 to 37
   * - calibration copy 0, blocks 16 to 31
     - 70
     - X 4 to 37
   * - calibration copy 1, blocks 0 to 15
     - 46
     - X 87 to 120
   * - calibration copy 1, blocks 16 to 31
     - 70
     - X 87 to 120
   * - event FIFO, depth 0, columns 0 to 6, both halves side by side
     - 22
     - X 49 to 80
   * - event FIFO, depth 1, columns 0 to 6, both halves side by side
     - 46
     - X 49 to 80

Calibration copy 0 serves engine clusters 0, 2 and 4 and copy 1 clusters 1
and 3, so the engines of the even clusters gather in the left half and
those of the odd clusters in the right half. The event FIFO sits between
the formatter, which writes it, and the host port, which reads it. Each
range takes consecutive sites of one row from its first column, or every
second site for the FIFO halves. The hook stops the run on a line it
cannot read, a range past the end of its row, two blocks on one site, a
block RAM that is not in the design or a shell cell on a floorplan site.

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

The weight copies have eight blocks each and are left to the placer. In the
stereo image copies 2, 3 and 4 stay in rows 70 and 82, copy 1 takes three
rows and copy 0 all four. In the axial image copies 0 and 1 stay in rows 70
and 82, copy 2 takes three rows and copy 3 all four. The link receivers
have no region of their own, and receiver 0 of the axial image spreads over
X 2 to 80 and Y 9 to 84. Receiver 0 holds the rx0 paths that miss 120 MHz on
two of the other seeds (the README, known issue 1).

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

6 Later Change
==============

The later change adds eight engines (about 1,300 LUTs) and keeps the shell
netlist and the two calibration copies, so the committed shell placement
and the block RAM floorplan apply to it unchanged. On seed 1 of the release
runs the stereo image uses 47,513 of 83,640 comb cells and 154 of 208 block
RAMs, which leaves 36,127 comb cells and 54 block RAMs free (the run record
"Full-Size Place and Route", Section 10). No region is reserved for the new
engines, and the later-change image has not been placed and routed against
the locked shell (the README, known issue 2).
