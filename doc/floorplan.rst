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

The figures below come from the stereo image of commit d07e903 placed on
seed 1 by ``make shell-placement`` (the run the committed placement was
taken from), read by ``scripts/floorplan_report.py`` and
``scripts/congestion.py``. Each region is the range that holds 90% of a
unit's cells.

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
column at a time. Placed freely, each of these units spread its blocks over
a whole row, and their read data crossed 60 to 110 tiles to the merge
logic, which made the block RAM rows the hottest wires of the device
(runs/full-size.md, Section 9). The committed sites are listed below.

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

The core units of the same placement are listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - X
     - Y
     - Block RAM (row: count)
   * - segment engines (136)
     - 28,101
     - 14 to 121
     - 39 to 87
     - none
   * - calibration copy 0
     - 2,608
     - 6 to 54
     - 37 to 86
     - 46: 16, 70: 16
   * - calibration copy 1
     - 2,447
     - 59 to 119
     - 41 to 86
     - 46: 16, 70: 16
   * - weight copy 0
     - 238
     - 32 to 58
     - 40 to 85
     - 22: 2, 46: 4, 70: 2
   * - weight copy 1
     - 238
     - 54 to 90
     - 78 to 87
     - 82: 8
   * - weight copy 2
     - 240
     - 41 to 58
     - 76 to 91
     - 82: 8
   * - weight copy 3
     - 239
     - 54 to 103
     - 33 to 86
     - 22: 2, 46: 1, 70: 5
   * - weight copy 4
     - 263
     - 28 to 58
     - 68 to 87
     - 70: 7, 82: 1
   * - formatter
     - 6,344
     - 52 to 90
     - 38 to 75
     - none
   * - reducers
     - 2,506
     - 8 to 123
     - 35 to 85
     - none
   * - link receivers 0 to 3
     - 2,798 to 2,801 each
     - left side 2 to 63, right side 63 to 123
     - 18 to 91
     - 1 each
   * - DAQ
     - 13,916
     - 55 to 99
     - 4 to 74
     - 22: 23, 46: 15
   * - SRAM record and playback
     - 4,999
     - 63 to 90
     - 47 to 92
     - 70: 2, 82: 2

The weight copies have eight blocks each and are left to the placer, which
keeps copies 1, 2 and 4 in one or two rows. Copies 0 and 3 are split over
three rows.

5 Congestion
============

``scripts/congestion.py`` spreads each net's half-perimeter over its
bounding box (the RUDY estimate). On this placement the median tile
carries 51.6 wire spans, the 99th percentile 122.6 and the hottest tile
183.3, against 53.5, 137.0 and 195.8 without the block RAM floorplan. The
hottest 8 by 8 window (X 68 to 75, Y 40 to 47) averages 128.3, of which
the formatter contributes 39.1 and the event FIFO 32.4. The formatter's
crossbar from the four link buffers to the 136 engine patterns is the
widest structure left in the middle of the algorithm region.

6 Later Change
==============

The later change adds eight engines (about 1,300 LUTs) and keeps the shell
netlist and the two calibration copies, so the committed shell placement
and the block RAM floorplan apply to it unchanged. The stereo image uses
47,513 of 83,640 comb cells and 154 of 208 block RAMs on the committed seed
of the release runs (runs/full-size.md, Section 10). No
region is reserved for the new engines, and the later-change image has not
been placed and routed against the locked shell.
