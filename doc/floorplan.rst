=====================================
Track Segment Finder Board: Floorplan
=====================================

1 Design
========

The LFE5U-85F has a grid of 126 by 95 tiles with its block RAM in four rows
of 52 (tile rows Y 22, 46, 70 and 82). The shell, which holds the I/O ring,
the PLLs, the host port, the resets, the accept decoder, the tick crossing
and the output links, has one placement for both images. It is kept in
``flow/shell_placement.txt`` (15,419 cells) and applied by
``flow/shell_lock.py`` before placement, so every shell cell sits on the
same site in both images. The core is placed by nextpnr's static placer in
the sites the shell leaves free. No region constrains it
(``CORE_REGION`` in ``flow/settings.mk`` is empty).

The committed placement is written by ``make shell-placement`` from the
stereo image placed on the committed seed. A shell placement holds only
where both images pack every shell cell into the same cluster.
``scripts/shell_pairs.py`` rewrites the shell netlists so that no shell
flip-flop shares a slot with a LUT whose choice depends on the image, and
``make shell-clusters`` compares the packed clusters of both images before
any placement.

The figures below come from the stereo image of commit 90e22d5 placed on
seed 1 without the lock (the run the committed placement was taken from),
read by ``scripts/floorplan_report.py`` and ``scripts/congestion.py``. Each
region is the range that holds 90% of a unit's cells.

2 Shell Region
==============

The shell regions are listed below. They are the same in both images.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - X
     - Y
     - EBR
   * - host port (MAC, control engine, readout)
     - 9,196
     - 32 to 86
     - 3 to 26
     - 4 in row 22
   * - resets, accept decoder, tick crossing and reload, output links
     - 5,273
     - 3 to 82
     - 11 to 54
     - none
   * - PLLs and reference multiplexer
     - 40
     - 2 to 38
     - 4 to 16
     - none
   * - I/O ring (fabric cells; the I/O registers sit in the IOLOGIC of
       their pins)
     - 174
     - 0 to 126
     - 2 to 89
     - none

The host port fills the top band beside the Ethernet and flash banks. The
tick and output-link logic lies between the top band and the left-side
output link bank, and the input-link gearboxes follow their banks on both
sides.

3 Algorithm Region and Table Copies
===================================

The core units of the same placement are listed below. The segment engines
and the table copies form the algorithm region.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - X
     - Y
     - EBR rows (row: blocks)
   * - segment engines (136)
     - 28,094
     - 9 to 118
     - 31 to 89
     - none
   * - weight copy 0
     - 238
     - 34 to 85
     - 38 to 79
     - 46: 7, 70: 1
   * - weight copy 1
     - 238
     - 33 to 84
     - 53 to 80
     - 70: 8
   * - weight copy 2
     - 240
     - 79 to 122
     - 57 to 80
     - 70: 8
   * - weight copy 3
     - 238
     - 31 to 85
     - 78 to 86
     - 82: 8
   * - weight copy 4
     - 262
     - 78 to 102
     - 75 to 86
     - 82: 8
   * - calibration copy 0
     - 2,573
     - 26 to 113
     - 24 to 83
     - 22: 15, 46: 14, 70: 3
   * - calibration copy 1
     - 2,485
     - 12 to 80
     - 23 to 90
     - 22: 14, 46: 16, 70: 2
   * - formatter
     - 6,344
     - 42 to 93
     - 47 to 80
     - none
   * - reducers
     - 2,506
     - 5 to 122
     - 26 to 84
     - none
   * - link receivers 0 to 3
     - 2,786 to 2,794 each
     - left side 2 to 79, right side 81 to 124
     - 9 to 89
     - 1 each
   * - DAQ
     - 13,902
     - 52 to 117
     - 17 to 83
     - 22: 18, 46: 14, 70: 6
   * - SRAM record and playback
     - 5,042
     - 54 to 87
     - 54 to 92
     - 82: 4

Each weight copy takes eight blocks, mostly in one row, and each
calibration copy 32 blocks spread over rows 22, 46 and 70, so its requests
funnel from engines across the whole algorithm region.

4 Congestion
============

``scripts/congestion.py`` spreads each net's half-perimeter over its
bounding box (the RUDY estimate). On this placement the median tile carries
52.6 wire spans, the 99th percentile 136.1 and the hottest tile 198.2. The
hottest 8 by 8 window (X 68 to 75, Y 64 to 71) averages 121.6, of which the
formatter contributes 43.3 and the DAQ's bank 3 8.4. The formatter's
crossbar from the four link buffers to the 136 engine patterns and the
DAQ's row writer are the two wide structures that the router must cross
the algorithm region with.

5 Later Change
==============

The later change adds eight engines (about 1,300 LUTs) and keeps the shell
netlist, so the committed shell placement applies to it unchanged. The
stereo image uses 44,426 of 83,640 LUT4 and 154 of 208 block RAMs. No
region is reserved for the new engines, and the later-change image has not
been placed and routed against the locked shell.
