========================================
Track Segment Finder Board Specification
========================================

1 Design
========

The board finds track segments in the four superlayers of one drift-chamber
sector and reports supercell occupancy to the track linker and, in the axial
image, fine positions to the momentum discriminator. One source tree builds two
images for the LFE5U-85F, speed grade 8, in the CABGA554 package. The image is
chosen by the top-level parameter ``IMAGE`` (``stereo`` or ``axial``), and the
later change adds two pivot groups per stereo superlayer through
``EXTRA_GROUPS = 2``. From release 2.0 on, the stereo image is the
later-change build, and the 136-engine build (``EXTRA_GROUPS = 0``) is kept
for lint and the short top-level tests.

The segment pipeline runs in the core domain at 90 MHz. One detector tick lasts
15 core cycles (6 MHz). Every stage of the pipeline updates once per tick and
has a fixed length in ticks, so the latency from a sampled tick to its linker
frame is the same after any reset, relock or retrain.

The sizes of the three builds are given below.

+-------------------------------+---------+--------+---------------------+
| Quantity                      | Stereo  | Axial  | Stereo, later change|
+===============================+=========+========+=====================+
| Pivot groups per superlayer G | 34      | 30     | 36                  |
+-------------------------------+---------+--------+---------------------+
| Wires per layer W = G + 2     | 36      | 32     | 38                  |
+-------------------------------+---------+--------+---------------------+
| Wires per superlayer 4W       | 144     | 128    | 152                 |
+-------------------------------+---------+--------+---------------------+
| Wires per board               | 576     | 512    | 608                 |
+-------------------------------+---------+--------+---------------------+
| Segment engines 4G            | 136     | 120    | 144                 |
+-------------------------------+---------+--------+---------------------+
| Weight table copies           | 5       | 4      | 5                   |
+-------------------------------+---------+--------+---------------------+
| Calibration table copies      | 2       | 2      | 2                   |
+-------------------------------+---------+--------+---------------------+
| Supercells                    | 32      | 32     | 32                  |
+-------------------------------+---------+--------+---------------------+

The shell is the release-1.0 netlist in all three builds. Every signal
between shell and core keeps its release-1.0 width, and the 19 mask words,
39-word DAQ rows and 928-bit records of the later change fit in those widths
(Track Segment Finder Board Interface, Section 11). The image type is the
exception. The shell takes it as one bit, so the ``ID`` register reads 0 in
both stereo builds, and the build must be read from a core register.

Ticks are counted in two frames. The *sampled tick* S is the tick number that a
front end stamps into a lane frame, which is the tick in which it sampled the
hits. The *local tick* L is the board's own tick count, decoded from the
accept stream on the reference (Section 3). Both count the same master clock,
and every pipeline offset below is a number of local ticks after the sampled
tick it belongs to.

2 Input Links
=============

2.1 Lane frame
--------------

Each of the four links carries one superlayer on three LVDS lanes at
480 Mb/s with a forwarded 240 MHz clock. A lane sends one 80-bit frame per
tick, back to back, most significant bit first.

+--------+-------+-------------------------------------------------------+
| Bits   | Field | Content                                               |
+========+=======+=======================================================+
| 79:16  | hits  | hit bit i is wire 64k + i of the superlayer on lane k |
+--------+-------+-------------------------------------------------------+
| 15:8   | tick  | low 8 bits of the sampled tick number                 |
+--------+-------+-------------------------------------------------------+
| 7:0    | crc   | CRC-8 over bits 79:8                                  |
+--------+-------+-------------------------------------------------------+

The CRC uses the polynomial x^8 + x^2 + x + 1 (0x07), initial value 0xFF,
no reflection and no final inversion, and is computed over bits 79 down to 8 in
transmission order. The non-zero initial value makes an all-zero line fail the
check at every bit offset. Wire index w of a superlayer is ``layer * W +
cell`` with layer 0 innermost, so lane 0 carries wires 0 to 63, lane 1 wires 64
to 127 and lane 2 the rest. Link l carries superlayer l. Unused hit bits are
sent as zero and ignored. In the axial image lane 2 of every link carries no
wired bit, so its entries never mask a wire or flag a tick.

2.2 Receiver
------------

The receiver of link l runs on the 120 MHz clock divided from its own
forwarded clock and takes four bits per cycle from each lane, so one frame
spans 20 receive cycles. Training, framing and lock follow these rules:

- Each lane trains its input delay against the forwarded clock by sweeping the
  delay line and settling in the middle of the widest error-free region found
  by CRC checks.
- The frame boundary is found by CRC hunting. One candidate bit offset is
  tested per frame, and the offset moves by one bit after every failed frame.
- A lane is locked after 4 consecutive frames with good CRC and consecutive
  tick numbers. A frame with good CRC whose tick number does not follow
  keeps the offset and restarts the count of four as its first frame. A
  locked lane loses lock after 4 consecutive bad frames, and then hunts
  again.
- A link is locked while at least one of its lanes is locked.

The receiver writes one entry per lane into the link's alignment buffer for
every link tick, whether or not the lane delivered a good frame. An entry holds
the 64 hit bits, the 8-bit tick number and a valid bit, which is set only for a
frame with good CRC from a locked lane. Writing every lane in every tick keeps a
dead lane from leaving old entries behind, which would otherwise match the tag
again after the 8-bit tick number wraps.

2.3 Alignment buffer
--------------------

The buffer of each link holds 64 slots addressed by the low six bits of the
tick number. The core reads slot S of every link during local tick
S + 4 (``BUFFER_READ_DELAY``), so the read never depends on link phase. A lane
entry is used only when its tag equals the low 8 bits of S and its valid bit is
set. Otherwise the 64 wires of that lane are masked for that tick and the tick
is flagged.

The newest completed write tick crosses from the receive domain to the core in
Gray code, so the core never reads a slot that is still being written.

2.4 Link loss and recovery
--------------------------

The core declares a link lost when the crossed write count has not advanced at
all during two consecutive local ticks. A stopped forwarded clock also stops the
receiver's own lock logic, so the loss must be seen from the core side. A count
that advances by two in one tick and by none in the next, as happens when a
drifting link is sampled just at its update, is not a loss.

While a link is lost its 144 (stereo) or 128 (axial) wires are masked and every
tick is flagged. On declaring the loss the core requests a retrain, which forces
every lane of that receiver out of lock. The link is taken back at the first
tick boundary after the receiver reports a new lock through a request and
acknowledge handshake and the count advances again. A jump of the count alone
never clears the loss, and no host action is needed for recovery.

2.5 Arrival limit
-----------------

A lane frame of sampled tick S is used in every tick when it starts at the
board pins no later than 250 ns (1.5 ticks) after the rising edge of the mark
of tick S, wherever the local tick lies within its range of Section 3.4. The
front ends must meet this limit. A frame that starts after the read limit
derived below misses its slot, so the 64 wires of its lane are masked and the
tick is flagged (Section 2.3). The link is not declared lost, because its
write count still advances.

The read limit follows from the receive path and from the read of slot S in
local tick S + 4. The core reads the first word of the slot on the edge that
ends core cycle 0, and the first synchronizer stage takes the write count on
that same edge. The slot is used only when that count shows it complete. The
path is listed below for the earliest core tick: the local tick 58.3 ns
before mark + 8 tx cycles (Section 3.4) and the core tick at the low end of
its offset, 19.4 ns after the local tick (document "Clocks and Resets",
Section 2.2). Times count from the mark of tick S, and A is the start of the
lane frame.

+--------------------------------------------------+------------+--------------+
| Step                                             | Cycles     | Time         |
+==================================================+============+==============+
| Last bit of the frame at the pins                | 80 bits    | A + 166.7 ns |
+--------------------------------------------------+------------+--------------+
| Gearbox, bit alignment and CRC, frame complete   | 5 receive  | A + 208.3 ns |
+--------------------------------------------------+------------+--------------+
| Snapshot of the link tick (``START_PHASE`` + 1)  | 11 receive | A + 300.0 ns |
+--------------------------------------------------+------------+--------------+
| Slot written, write count updated                | 16 receive | A + 433.3 ns |
| (``COUNT_UPDATE`` + 1)                           |            |              |
+--------------------------------------------------+------------+--------------+
| Write count at the first synchronizer stage      | 2.0 ns     | A + 435.3 ns |
| (``count_first``), bound of the crossing check   |            |              |
+--------------------------------------------------+------------+--------------+
| Start of local tick S + 4                        | 4 ticks    | 675.0 ns     |
+--------------------------------------------------+------------+--------------+
| Start of core tick S + 4                         | 19.4 ns    | 694.4 ns     |
+--------------------------------------------------+------------+--------------+
| First word of slot S read, write count taken by  | 1 core     | 705.6 ns     |
| the first stage                                  |            |              |
+--------------------------------------------------+------------+--------------+
| Count through the second stage and the binary    | 2 core     | 727.8 ns     |
| count register                                   |            |              |
+--------------------------------------------------+------------+--------------+
| Slot complete and not overwritten (``in_window``)| 1 core     | 738.9 ns     |
+--------------------------------------------------+------------+--------------+
| Lanes of slot S decided (``lane_ok``)            | 1 core     | 750.0 ns     |
+--------------------------------------------------+------------+--------------+
| Last word of slot S registered                   | 9 core     | 850.0 ns     |
+--------------------------------------------------+------------+--------------+
| Counters updated, end of core tick S + 4         | 1 core     | 861.1 ns     |
+--------------------------------------------------+------------+--------------+

The write count must reach the first synchronizer stage by 705.6 ns, so A
may reach 705.6 - 435.3 = 270.3 ns. One core cycle (11.1 ns) is kept for the
phase between the reference edges and the PLL UL outputs and for jitter,
which gives 259.1 ns, and the limit is set at 250 ns. A lane clock or data
skew within the link counts against the latest lane of the link. In general
the read limit is 309.2 ns + o + d, where o is the offset of the local tick
from mark + 8 tx cycles and d, at least 19.4 ns, is the start of the core
tick after the local tick, because the core tick moves with the local tick.
With the local tick at mark + 8 tx cycles it is at least 328.6 ns.

A count taken on the read of the first word changed after the last word of
the slot was written, so no word of a used slot is read before it is
written. The lanes are decided in core cycle 4, and the formatter takes them
with the hits at the end of core cycle 14, so the decision adds no stage to
the pipeline.

The 2.0 ns from the write count register to the first synchronizer stage
covers its clock-to-output delay and routing. The first stage of each link is
an instance of its own (``count_first``), so that the floorplan can place it
beside the link's receiver, and its routed arrival is checked against 2.0 ns
in every place-and-route run (document "Clocks and Resets", Section 5). In
the release run of commit b5566c6, with one link region per side, the
worst routed arrival of the 32 first stages was 1.441 to 1.893 ns on the
three routed seeds of the 144-engine image and 1.381 to 1.432 ns on the four
axial seeds (run record "Releases", Section 4.4).

3 Reference and Accept Stream
=============================

3.1 Coding
----------

The 24 MHz reference carries one symbol per reference cycle in the width of its
high phase, so its rising edges stay regular for PLL UL. The decoder samples
the pin at 240 Msample/s (ten samples per reference cycle) on the tx clock and
classifies each high phase by its width in samples, counted as described
below.

+----------------+--------+-------------------------------+
| Width          | Symbol | Meaning                       |
+================+========+===============================+
| 1 to 3         | 0      | data zero                     |
+----------------+--------+-------------------------------+
| 4 to 5         | 1      | data one                      |
+----------------+--------+-------------------------------+
| 6 to 7         | T      | first cycle of a tick         |
+----------------+--------+-------------------------------+
| 8 to 9         | W      | first cycle of a word's tick  |
+----------------+--------+-------------------------------+

The transmitter sends widths of 2, 4, 6 and 8 samples (about 8.3, 16.7, 25 and
33.3 ns). A tick is four reference cycles: a T or W symbol, the accept bit,
and two bits of the broadcast word. W marks ticks whose number is a multiple of
32. Any other symbol sequence, or a missing rising edge, is a decode error.

The width is the number of high samples. An edge that lies on a sample
boundary can be seen on either of the two samples, and a high phase whose
rising edge is seen on the later one can read a sample short. Because the
rising edges are regular, the decoder keeps the earliest sample that they are
seen on, modulo one reference period, as the edge grid. A high phase whose
rising edge is seen one sample after the grid is counted from the sample
before it. A nominal width W then reads W or W + 1 at any sampling phase,
which is the range that the bins of the table are set on.

The grid is kept through missing edges and every other decode error, and an
edge that sits on a boundary never moves it, whatever share of its edges is
seen on either sample and for however long. The grid moves only on an edge
that cannot lie on its boundary. A rising edge seen one sample before the grid
becomes the grid, and one seen two samples after it is taken as the later
sample of the next boundary, which is what a drift or a step of the reference
phase gives. A rising edge at any other place sets a new grid only when the
line was lost before it or the rising edge before it was also off the grid,
so a single glitch leaves the grid in place.

A width that no symbol can have on the present grid shows that the grid is
one sample off. Such a high phase is read one sample shorter or longer, and
the grid moves by that sample for the next rising edge. The table gives these
widths, as counted on the grid.

+----------------------------+--------------------------+-----------+-----------+
| Width on the grid          | Where                    | Read as   | Grid      |
+============================+==========================+===========+===========+
| 1, rising edge on the grid | any cycle                | 0         | 1 earlier |
+----------------------------+--------------------------+-----------+-----------+
| 5, rising edge on the grid | first cycle of a tick    | T         | 1 earlier |
+----------------------------+--------------------------+-----------+-----------+
| 7, rising edge on the grid | first cycle of the tick  | W         | 1 earlier |
|                            | after a word's last      |           |           |
+----------------------------+--------------------------+-----------+-----------+
| 6, rising edge late        | accept or word bit       | 1         | 1 later   |
+----------------------------+--------------------------+-----------+-----------+
| 8, rising edge late        | first cycle of a tick    | T         | 1 later   |
|                            | inside a word            |           |           |
+----------------------------+--------------------------+-----------+-----------+
| 10, rising edge late       | any cycle                | W         | 1 later   |
+----------------------------+--------------------------+-----------+-----------+

The grid taken from the first rising edge after a tx reset or a lost line can
be one sample late, and the first of these widths or a rising edge seen on the
other sample corrects it. A width of 3 is a zero on a grid one sample early
and a one on a grid one sample late, and the samples of that high phase alone
do not tell the two apart. A broadcast word bit of 3 samples is read on the
present grid, and the word CRC rejects a wrong reading.

An accept bit of 3 samples is settled by the edges around it. Every rising
edge, and the falling edge of every high phase whose symbol its width fixes,
is seen on the grid or one sample after it. An edge seen on the grid rules
out a grid one sample later, and an edge seen one sample after the grid rules
out a grid one sample earlier, for 192 reference cycles from the edge. A
drift of 17 ps per reference cycle, the rate of the phase sweep of the board
testbench, needs more than that to carry an edge with the pulse-width error
of the I/O timing document, Section 3, from one boundary to the next. A move
of the grid settles the bit as well. The support ages start afresh after a tx reset, a
missing rising edge and a new grid.

The accept bit is taken at the next rising edge. A bit that no edge of the
last 192 reference cycles settles is held, with the accepts behind it, in a
queue of eight, until an edge settles it. Accepts leave the queue in order, one
per tick, up to 20 ticks after the tick that sent them, and the DAQ selects
their rows by that tick (Section 12.2).

A bit still held 64 reference cycles after the first held bit is read on the
present grid if an edge of the kind that would settle it was seen within the
1,000 reference cycles before it (the quiet age). Edges that sit on a
boundary with one edge in a hundred on one side leave gaps of about 70
reference cycles between such edges on average, so a gap longer than the
support age is common there, and one longer than the quiet age is not. A
steady drift that carries the edges from one boundary to the next within the
quiet age also brings edges over the next boundary within the 64 cycles, and
they settle the bit. A drift that stops with the edges just over the next
boundary, seen there less than about once in a hundred, can leave the bit
unsettled, and its reading on the present grid can then be wrong. Any other
bit still held after 64 cycles, or an accept that finds the queue full, is a
decode error: the queue is dropped and the accepts are dropped up to the next
good word (Section 3.2), while the word in progress and the tick confirmation
are kept. The figures of the settling are these.

+-------------------------------+------------------------+
| Parameter                     | Value                  |
+===============================+========================+
| Support age                   | 192 reference cycles   |
+-------------------------------+------------------------+
| Hold limit                    | 64 reference cycles    |
+-------------------------------+------------------------+
| Quiet age                     | 1,000 reference cycles |
+-------------------------------+------------------------+
| Accept queue                  | 8 accepts              |
+-------------------------------+------------------------+
| Drift over the support age at | 0.78 sample            |
| 17 ps per reference cycle     |                        |
+-------------------------------+------------------------+
| Drift that the support age    | 0.88 sample (one       |
| tolerates                     | sample less 0.5 ns)    |
+-------------------------------+------------------------+

3.2 Broadcast word
------------------

One 64-bit word is sent over each 32 ticks, two bits per tick, most
significant bit first.

+--------+--------------+--------------------------------------------------+
| Bits   | Field        | Content                                          |
+========+==============+==================================================+
| 63:48  | tick         | tick number of the word's first tick             |
+--------+--------------+--------------------------------------------------+
| 47:24  | event        | number of accepts sent before the word's first   |
|        |              | tick                                             |
+--------+--------------+--------------------------------------------------+
| 23:16  | command      | broadcast command code, 0 for none               |
+--------+--------------+--------------------------------------------------+
| 15:8   | argument     | command argument                                 |
+--------+--------------+--------------------------------------------------+
| 7:0    | crc          | CRC-8 (as the lane frame) over bits 63:8         |
+--------+--------------+--------------------------------------------------+

A word with good CRC sets the tick number of the decoder, which the local
tick takes over (Section 3.3), and confirms it. A decode error ends the word
in progress, so only a word that starts after the error confirms the tick.
The event number of an accept is the word's event field plus the accepts
already seen since the word's first tick, so a lost or extra accept bit shows
as a gap or a repeat in the DAQ event numbers after the next word. Until the
first good word the local tick count free-runs from zero and every tick is
flagged.

Accepts decoded after a tx reset or a decode error, and before the next good
word, are dropped and leave gaps in the DAQ event numbers. Accept bits can be
lost while the line is in error, so their count is only known again from the
word. When a held accept bit of a word's own ticks is dropped (Section 3.1),
that word confirms the tick but does not restore the count, and the next good
word restores it.

3.3 Local tick
--------------

The decoder keeps a tick of its own, the decoder tick, which follows the
marks. A decoder tick starts 6 tx cycles after the decoder takes the rising
edge of its T or W symbol, which is 8 tx cycles after the edge at the pin. A mark that arrives within one tx cycle of that position leaves the
decoder tick alone, so that a reference edge sitting on a sample boundary
cannot move it. A mark further off realigns the decoder tick, sets its number
from the mark instead of counting it, and clears the confirmation of
Section 3.2.

The output links and the core run on the local tick, which lasts exactly 20
tx cycles, or 15 core cycles after it crosses into the core domain through a
synchronized tick strobe. Both clocks come from the same PLL, so the crossing
latency is fixed by the placement. The local tick takes the phase of the
decoder tick at the first realign after a tx reset and at a realign that
leaves the two more than 5 tx cycles (one reference period) apart. It keeps
its own count otherwise, so a realign of the decoder tick neither cuts an
output frame nor gives the core a short tick. Each local tick carries the
number of the decoder tick whose start lies nearest to its own start.

At the first lock the local tick starts 8 tx cycles after its mark at the
pin, as the decoder tick does. Later realigns can leave it up to 5 tx cycles from the
decoder tick, which itself stays within one tx cycle of its mark, so the
local tick is not fixed against the mark. It moves again only when realigns
have taken the decoder tick more than 5 tx cycles away from it, which needs a
drift of the reference phase by about one reference period. Such a move
changes the length of the local tick in which it falls, which cuts the output
frames of that tick and makes the core restart its tick with the flag set.
While the reference is missing, both ticks keep counting 20 tx cycles per
tick from the last good mark.

The tick number of a good broadcast word reaches the local tick only if the
decoder has taken it by the fourth-last tx cycle of a local tick, when the
number of the next local tick is fixed. When the decoder trails the local
tick by 3 tx cycles or more, the word can arrive later, and the next local
tick then keeps the counted number and is flagged. The reloaded number is
used from the tick after.

3.4 Local tick offset
---------------------

The local tick keeps its phase while its start lies within 5 tx cycles (one
reference period, 41.7 ns) of the decoder tick. The decoder tick starts within
one tx cycle of mark + 8, measured in whole tx cycles at the pin, so the local
tick starts less than 7 tx cycles (58.3 ns) before or after mark + 8 of its
mark.

A drift of the reference against the PLL UL outputs of up to 5 tx cycles from
the position at which the local tick was set never moves the local tick, and
the latency stays 32 ticks. A slow drift of 6 tx cycles (50 ns) or more always
moves it, and between the two the move depends on where the mark edge falls
within its tx cycle. A move takes the decoder phase once, cuts the output
frames of the tick in which it falls and flags that tick, as described in
Section 3.3. The latency is 32 ticks before and after the move. The read
limit of the lane frames moves with the local tick (Section 2.5).

The two linker frames of a local tick start at the pins 1.5 and 11.5 tx
cycles (12.5 and 95.8 ns) after the local tick start. With the offsets above they leave
between 20.9 and 220.8 ns after the mark of their tick, and the receiving
board must accept frames anywhere in that range.

4 Wire Geometry and Pivot Groups
================================

Each superlayer has four layers of W hexagonal cells. Even layers (0 and 2)
have their cells at positions x = i, odd layers (1 and 3) at x = i + 1/2, in
units of the cell width, and the layer pitch is sqrt(3)/2. Cells 0 and W - 1 of
every layer are boundary wires that the neighbouring boards also receive.

Pivot group g (0 to G - 1) has its pivot cell p = g + 1 in layer 2, the third
layer. Its eight cells follow the pivot-group figure of the reference
document, as given in the table below.

+------+-------+------------+-----------+
| Cell | Layer | Wire index | Position  |
+======+=======+============+===========+
| 0    | 0     | p + 1      | p + 1     |
+------+-------+------------+-----------+
| 3    | 0     | p          | p         |
+------+-------+------------+-----------+
| 7    | 0     | p - 1      | p - 1     |
+------+-------+------------+-----------+
| 1    | 1     | p          | p + 1/2   |
+------+-------+------------+-----------+
| 5    | 1     | p - 1      | p - 1/2   |
+------+-------+------------+-----------+
| 4    | 2     | p          | p         |
+------+-------+------------+-----------+
| 2    | 3     | p - 1      | p - 1/2   |
+------+-------+------------+-----------+
| 6    | 3     | p          | p + 1/2   |
+------+-------+------------+-----------+

The 16-bit pattern of a group holds the counter of cell c in bits 2c + 1 and
2c. Engine e = s * G + g serves group g of superlayer s. Group g belongs to
supercell floor(8g / G) of its superlayer, and its cell index within the
supercell counts from zero at the lowest group of that supercell. Supercell
j of superlayer s is occupancy bit 8s + j.

Board wire w = s * 4W + layer * W + cell of superlayer s is bit w of the
wire masks and of the record hits. The wire table (``tools/wire_table.py``)
lists every wire with its superlayer, layer, cell, link, lane and bit, and
generates the wire map of the formatter and the geometry of the model.
Generated files carry a banner that names the generator.

5 Hit Formatter
===============

5.1 Masks
---------

A hit enters its counter only when all of these hold for the tick: its wire
mask bit is clear, its lane entry was valid with a matching tag, and its link
is not lost. The wire masks are 576 (512) bits in the core domain, written
through the register map.

5.2 Two-bit counter
-------------------

Every wire has a self-triggered two-bit counter c, updated once per tick with
the masked hit h:

.. code-block:: text

   c_next = (c == 0 or c == 3) ? h : c + 1

A hit starts the count at 1, and the counter then shows 2 and 3 in the two
following ticks whatever the wire does. A hit in the tick that shows 3 starts
a new count at once, so a wire hit in every tick counts 1, 2, 3, 1, 2, 3. The
hits of sampled tick S are read in local tick S + 4, the counters update at
its end, and the patterns P(S) of all groups are stable throughout local tick
S + 6 (``PATTERN_DELAY``).

6 Segment Engine
================

6.1 Weight
----------

The weight table maps each 16-bit pattern to a 2-bit weight: 0 no segment,
1 low-quality segment without calibration, 2 three-layer segment, 3 four-layer
segment. The weight W(S) of pattern P(S) reaches the engine in local tick
S + 8 (``WEIGHT_DELAY``), together with P(S).

A layer of a pattern is hit when any of its cells has a non-zero counter. The
trigger bit of a pattern is set when at least three of its four layers are
hit. The trigger is computed in logic from the pattern, not read from a table.

6.2 Best-pattern window
-----------------------

Each engine steps once per tick on the triple (P(S), T(S), W(S)) with the
state below, shown for sampled tick S.

.. code-block:: text

   if not active:
       if T(S):
           active = 1; age = 0; start = S
           best_weight = W(S); best_pattern = P(S); best_offset = 0
   else:
       age = age + 1
       if W(S) > best_weight:
           best_weight = W(S); best_pattern = P(S); best_offset = age
   if active and age == 2:
       active = 0
       if best_weight > 0:
           emit segment(best_tick = start + best_offset,
                        weight = best_weight, pattern = best_pattern)

The window therefore spans the trigger tick and the two that follow. Ties keep
the earlier pattern. A new window can start in the tick after a window closes,
so an engine emits at most one segment per three ticks. A window that closes
with weight 0 emits nothing.

6.3 Calibration
---------------

A segment whose window closed at sampled tick S requests the calibration word
of its best pattern. The word is applied to the engine's alignment register in
local tick S + 12 (``CALIBRATION_APPLY``), whatever slot the request waited for.

The 9-bit calibration word is split as follows.

+------+----------+---------------------------------------------------+
| Bits | Field    | Meaning                                           |
+======+==========+===================================================+
| 8:5  | position | track position at the pivot layer relative to the |
|      |          | pivot wire, two's complement, in 1/16 cell        |
+------+----------+---------------------------------------------------+
| 4:2  | t0       | event time before the best tick, in half ticks    |
+------+----------+---------------------------------------------------+
| 1:0  | delta_t  | half-width of the coincidence window, half ticks  |
+------+----------+---------------------------------------------------+

Weights of 1 have no calibration by definition. Their calibration words
should be written as position 0, t0 0 and delta_t 3 by the table generator,
and the engine uses whatever word the table holds.

6.4 Coincidence alignment
-------------------------

Segments are placed on an aligned time axis in half ticks. A segment with best
tick b and calibration (position, t0, delta_t) has the event half tick
e = 2b - t0 and covers the aligned half ticks e - delta_t to e + delta_t.

Each engine has one alignment register (valid, weight, position, first, last).
In local tick L the aligned half ticks 2(L - 20) and 2(L - 20) + 1 are read
out first (``ALIGNED_READ_DELAY``). For each of them the engine presents its
weight and position when the register is valid and the half tick lies in
first to last, and weight 0 otherwise. A calibration applied in the same tick
then loads the register when it is not valid, when its last half tick has
already been read (last < 2(L - 20) + 2), or when the new weight is greater
than the held weight. Otherwise the new segment is dropped. A register whose
last half tick has been read is empty, and an implementation with narrow
counters must not let it match again after they wrap.

The bounds hold by construction. A segment applied in local tick S + 12 has
b >= S - 2, so its first half tick is at least 2S - 14, which is read in local
tick S + 13 at the earliest. Its last half tick is at most 2S + 3, read by local
tick S + 21.

7 Pattern Tables
================

7.1 Organization
----------------

Every table is split in two. The weight table is 65,536 words of 2 bits in
8 EBR and is read every tick. The calibration table is 65,536 words of 9 bits
in 32 EBR and is read only for best patterns. Every copy is true dual port, so
a copy serves two reads per core cycle and 30 per tick. At configuration every
copy holds the tables of Section 15.4, which the bitstream carries as EBR
initial values.

The copies and slots are listed below.

+-------------+--------+----------------+--------------------+----------------+
| Table       | Copies | Slots          | Demand             | EBR            |
+=============+========+================+====================+================+
| Weight      | 5 / 4  | 150 / 120 per  | 136 / 120 per tick | 40 / 32        |
|             |        | tick           |                    |                |
+-------------+--------+----------------+--------------------+----------------+
| Calibration | 2      | 180 per three  | at most one per    | 64             |
|             |        | ticks          | engine per 3 ticks |                |
+-------------+--------+----------------+--------------------+----------------+

7.2 Slot plans
--------------

Slots are assigned statically. Engine e reads weight copy floor(e / 30) in core
cycle floor((e mod 30) / 2) of local tick S + 6 on port A for even e and port
B for odd e. The read data of the last slots returns after the tick boundary,
so every weight is registered and presented together in local tick S + 8.

Calibration slots repeat every three ticks. Engine e owns copy
floor((e mod 60) / 30), cycle floor((e mod 30) / 2), port e mod 2 and the tick
with local tick number mod 3 equal to floor(e / 60). A request waits at most
45 cycles for its slot, so the word is ready within three ticks of the close
and is applied at the fixed local tick S + 12. The later change uses 144 of 150
weight slots and 144 of 180 calibration slots.

7.3 Table access
----------------

Tables load and read back over the host port. While the table-access bit is
set, lookups stop and every tick is flagged. The weight W(S) is 0 when
table access is set in local tick S + 6 or S + 7. A segment whose window
closed at sampled tick S is dropped when table access is set in any of local
ticks S + 8 to S + 11, the ticks in which its calibration word is read. Each
copy is written with the same data. A write to a table outside table-access
mode is ignored and counted.

Each copy is checked by a readback that computes its CRC-32 from its own EBR,
so a word that differs in one copy changes that copy's CRC only. The readback
is started by the host in table access. It waits until table access has been
sampled in two successive ticks, by which time the last slot request has left
the funnels, and then presents one address per core cycle, from 0 to 65,535,
to port B of every copy at once. The address enters the port B funnel as one
more OR input, which leaves the depth of the lookup path unchanged. Each copy
folds the word that returns into its own CRC register. The readback ends
8 cycles after the last address, when the last word has reached every CRC
register, so it takes 65,536 core cycles plus the wait. The readback stops
when table access ends before it is complete, in the cycle in which the access
sample falls, before the first slot request of the next tick reaches a funnel.

The readback of one copy is summarized below.

+--------------------------+---------------------------+---------------------------+
| Item                     | Weight copy               | Calibration copy          |
+==========================+===========================+===========================+
| Word read per cycle      | 2 bits, port B            | 9 bits, port B            |
+--------------------------+---------------------------+---------------------------+
| Word taken from          | first return stage, 4     | merged raw word before    |
|                          | edges after the address   | the decode, 5 edges after |
|                          | register                  | the address register      |
+--------------------------+---------------------------+---------------------------+
| CRC register             | 32 bits, complemented     | 32 bits, complemented     |
+--------------------------+---------------------------+---------------------------+

The CRC is the CRC-32 of IEEE 802.3: polynomial 0x04C11DB7, applied in its
reflected form 0xEDB88320 to a register that shifts right, initial value
0xFFFFFFFF and final complement. The message is the table as a bit stream,
every word in address order 0 to 65,535 and each word least significant bit
first, 2 bits per weight word and 9 bits per calibration word. It is not cut
into bytes, so the weight words 1, 0, 3, 0 give the CRC of the byte 0x31,
0x83DCEFB7. The model computes the same value from a table file
(``tsf::table_file_crc``). The registers and the host sequence are given in
the interface document, Section 7.3.

8 Supercell Reducer
===================

8.1 Occupancy rule
------------------

Each supercell steps once per aligned half tick h on v(h), the largest weight
that any of its engines presents for h. It keeps a record shift register
D[0..11], an active bit, an age and a held weight M.

.. code-block:: text

   D[11:1] = D[10:0]; D[0] = 0
   if active:
       age = age + 1
       if age == 12: active = 0
   if not active:
       if v > 0: active = 1; age = 0; M = v; D[0] = 1
   else:
       if v > M: D[1..age] = 0; age = 0; M = v; D[0] = 1
       elif v == M: D[0] = 1
   occupancy(h - 11) = D[11]

A window thus lasts six ticks from its first non-zero weight, restarts on a
higher weight and forgets what it recorded, and releases every record of its
highest weight with its timing kept. The occupancy of aligned half tick h is
known after the step of h + 11.

8.2 Fine position
-----------------

In the axial image each supercell also forms an 8-bit momentum word for every
aligned tick N from the half ticks 2N and 2N + 1. Each engine contributes the
larger of its two weights, with the position of that half (the even half on a
tie). The engine with the highest weight wins, and the smallest cell index wins
a tie. The word is weight (bits 7:6), cell index (5:4) and position (3:0), and
is zero when no engine presents a weight.

9 Output Links
==============

9.1 Linker link
---------------

The linker link is one LVDS lane at 480 Mb/s with a forwarded 240 MHz clock.
It sends two 40-bit frames per tick, most significant bit first. The frames
sent in local tick N + 32 (``LINKER_LATENCY``) carry the occupancy of aligned
half ticks 2N (first frame) and 2N + 1 (second frame).

+-------+-----------+-----------------------------------------------+
| Bits  | Field     | Content                                       |
+=======+===========+===============================================+
| 39:8  | occupancy | bit 8 + j is supercell j                      |
+-------+-----------+-----------------------------------------------+
| 7     | half      | 0 first frame of the tick, 1 second           |
+-------+-----------+-----------------------------------------------+
| 6     | flag      | the tick flag of sampled tick N               |
+-------+-----------+-----------------------------------------------+
| 5:0   | crc       | CRC-6 over bits 39:6                          |
+-------+-----------+-----------------------------------------------+

The CRC-6 uses the polynomial x^6 + x + 1 (0x03), initial value 0x3F, no
reflection and no final inversion.

9.2 Momentum link
-----------------

The momentum link has four lanes at 480 Mb/s with a forwarded clock. Lane k
sends one 80-bit frame per tick in the lane-frame format of Section 2.1: bits
79:16 hold the momentum words of supercells 8k + 7 down to 8k, bits 15:8 hold
the tick flag in bit 15 and the low 7 bits of N (the sending tick minus 24),
and bits 7:0 the CRC-8. The
frame for aligned tick N is sent in local tick N + 24 (``MOMENTUM_LATENCY``).
The stereo image sends idle frames, in which the word field is zero, the tick
field is formed as above, and the CRC is the bitwise inverse of the correct
one.

9.3 Tick flag
-------------

The tick flag of sampled tick S is set when, in local tick S + 4 where slot S
is read, any lane entry that carries wired bits was masked or any link was
lost (Section 2), the local tick number was not confirmed by a good
broadcast word since the last decode error or realign of the decoder tick,
PLL UL ran from a substitute without a completed reload (Section 11.2), or
table access was set in local tick S + 6 or S + 7.

When a good word changes the local tick number, a frame whose entry the
output links took from the core before the change leaves empty with the flag
set, because its tag no longer matches, unless the new number lies within -7
to +4 of the old one (modulo 256). Within that range the tag still matches,
so a change of +d sends the frame d ticks early and a change of -d sends it a
second time d ticks later while as many later entries are replaced unread,
and the frame keeps the tick flag of its sampled tick, which is clear when
the number was confirmed in local tick S + 4.

After a tx reset every linker and momentum frame is sent with the flag set
until the local tick number is confirmed by a good broadcast word, because
the frames read in that time still carry samples taken before the reset.

9.4 Frames at a move of the local tick
--------------------------------------

The frames sent in a local tick are read from the tick-indexed buffer in tx
phase 17 of the tick before, with the next tick number that the decoder
latches up to phase 16, and are loaded into the serializers at the end of
phase 19. A move of the local tick (Sections 3.3 and 11.2) changes the length
of the tick in which it falls. The table gives its effect on the lanes.

+-----------------------------+-----------------------------------------------+
| Move                        | Lanes                                         |
+=============================+===============================================+
| forward, within the tick    | the frames in flight lose their last bits     |
+-----------------------------+-----------------------------------------------+
| forward over phase 19       | the load is skipped, and zeros follow the     |
|                             | frames in flight until the next load          |
+-----------------------------+-----------------------------------------------+
| backward                    | zeros follow the frames in flight until the   |
|                             | next load                                     |
+-----------------------------+-----------------------------------------------+

Every frame that leaves whole carries the data of its tick or no data with
the flag set. The frames loaded at the end of the tick of a move carry data
only when phase 16 has passed since the move, and are otherwise sent empty
with the flag set, with a momentum tick field that can repeat that of the
tick before. A read made earlier would use the slot of the tick before, or a
next tick number that was not latched, and the tag of that slot still
matches.

The frame boundary moves with the local tick, because Section 3.4 places the
frames against the local tick start, so the receiving board must find the
boundary again from the CRC. A window that spans the cut is not a frame of
the board. On random data it passes the CRC-6 of the linker link with a
probability of 1/64 and the CRC-8 of a momentum lane with 1/256, and the
board does not prevent this.

10 Latency
==========

The latency from sampled tick N to the linker frames that carry aligned tick N
is exactly 32 ticks. The table shows the budget in local ticks after the
sampled tick.

+-------------------------------------------+----------+---------+
| Step                                      | Ticks    | Ends at |
+===========================================+==========+=========+
| Front end to board, alignment buffer      | 4        | S + 4   |
+-------------------------------------------+----------+---------+
| Formatter, masks, counters                | 2        | S + 6   |
+-------------------------------------------+----------+---------+
| Weight lookup                             | 2        | S + 8   |
+-------------------------------------------+----------+---------+
| Best-pattern window (two more ticks)      | 2        | S + 10  |
+-------------------------------------------+----------+---------+
| Calibration lookup, bounded wait          | 4        | S + 14  |
+-------------------------------------------+----------+---------+
| Coincidence alignment                     | 6        | N + 20  |
+-------------------------------------------+----------+---------+
| Six-tick occupancy rule                   | 6        | N + 26  |
+-------------------------------------------+----------+---------+
| Output framing and padding                | 6        | N + 32  |
+-------------------------------------------+----------+---------+

Rows up to the calibration count from the sampled tick of the pattern, and the
later rows from the aligned tick N of the segment, which lies up to 3.5 ticks
before its best tick. The momentum frame of aligned tick N leaves in local tick
N + 24.

11 Clocks, Reference Loss and Resets
====================================

11.1 Clock domains
------------------

Every clock domain of the board is listed below.

+---------+------------------+--------------------------------+-----------------+
| Domain  | Frequency        | Source                         | Cycles per tick |
+=========+==================+================================+=================+
| ref     | 24 MHz           | reference pair, PLL UL input   | 4               |
+---------+------------------+--------------------------------+-----------------+
| host    | 125 MHz          | board oscillator               | 20.83           |
+---------+------------------+--------------------------------+-----------------+
| eth_rx  | 125 MHz          | PHY receive clock              | 20.83           |
+---------+------------------+--------------------------------+-----------------+
| core    | 90 MHz           | PLL UL                         | 15              |
+---------+------------------+--------------------------------+-----------------+
| tx      | 120 MHz, 240 MHz | PLL UL                         | 20              |
|         | edge             |                                |                 |
+---------+------------------+--------------------------------+-----------------+
| rx0-rx3 | 120 MHz, 240 MHz | forwarded link clocks through  | 20              |
|         | edge             | ECLKSYNCB and CLKDIVF          |                 |
+---------+------------------+--------------------------------+-----------------+
| sram    | 128 MHz          | PLL LL                         | 21.33           |
+---------+------------------+--------------------------------+-----------------+

11.2 Reference loss
-------------------

A monitor in the host domain counts rising edges of the reference and of the
four forwarded link clocks in windows of 2.048 us. The reference is missing
when a window holds fewer than 45 of its nominal 49 edges. PLL UL then runs
from a substitute, which is the 120 MHz clock of a live link divided by five,
and only when every link clock is missing as well from the 24 MHz that PLL UR
derives from the oscillator. A link clock is live while each window holds at
least 235 of its nominal 245 edges at 120 MHz. The substitute is the lowest
live link of the preferred link mask of ``REFERENCE_CONTROL``, or the lowest
live link when no preferred link is live. It is kept only while it is live,
and when it stops the choice is made again, or the oscillator is taken when
no link is left. A new mask leaves PLL UL on a live substitute and is used at
the next choice, because every change of the select relocks PLL UL and flags
the ticks until the reload is done. The monitor returns to the reference
after it has been live for a programmed number of windows (reset value 512,
about 1 ms). The mode field of ``REFERENCE_CONTROL`` can instead hold PLL UL
on the reference, on a link or on the oscillator (document "Track Segment
Finder Board Interface", Section 6.2). The select and the monitor settings are cleared by board reset
only, never by a host-domain reset.

The reference edges are counted on the tx clock, which runs only after PLL UL
has locked. After board reset the reference therefore counts as live, and
stays selected, until it is judged. It is judged from the window after the
first one in which PLL UL stayed locked throughout. When PLL UL does not
lock, the reference is judged after 8,192 windows (16.8 ms). This wait
assumes a PLL lock-in time of at most 15 ms, a figure that has not been
checked against the device datasheet.

The front ends run from the same master as the reference, so a link
substitute keeps the tick rate exact. During a switch PLL UL may relock with a
frequency excursion, which is assumed to stay within 2% for at most 100 us.
Timing closure therefore keeps a 2% margin on every clock of PLL UL (core
91.8 MHz, tx 122.4 MHz and 244.8 MHz edge). Such a relock can slip the local
tick by up to 2 us, or 12 ticks, against the links. The monitor holds every
switch for 64 windows (131 us), and the tick is flagged until the hold has
ended with PLL UL locked.

On a link substitute the local tick is then reloaded from the arrival of the
link frames. Each receiver reports the newest tick that it has completely
written to its alignment buffer, and this write count moves once per tick at
a fixed time after the frames of that tick have arrived. The tx domain
synchronizes the four counts, and an *arrival* of link l is a step of its
count by one that follows another step by one. At an arrival of tick S the
local tick has the number N and the phase p, and the pair of the tick
difference D = (N - S) modulo 256 and p is the arrival offset of the link.

Offsets are measured and used by the rules below.

- While PLL UL runs from the reference, the switch hold has ended and the
  local tick number is confirmed by a good broadcast word, every arrival of
  link l stores its offset (D(l), p(l)) and marks it valid.
- After a switch to a link, once the hold has ended with PLL UL locked, each
  arrival of a link with a valid offset is compared with that offset. The
  first link to arrive is used, and links that arrive in the same tx cycle
  are taken in index order. The error in tx cycles is
  e = 20 (D - D(l)) + (p - p(l)), with D - D(l) taken as a signed byte.
- When e lies within 2 tx cycles either way, the reload is done.
- Otherwise the local tick and the decoder tick are moved together so that
  the arrival falls exactly on its offset. The low byte of the new number is
  S + D(l), and the high byte is that of the nearest number to the
  current one, so a slip of up to 127 ticks either way is corrected. The next
  arrival is compared again, and only an arrival within 2 tx cycles ends the
  reload.
- A move changes the length of the local tick in which it falls, as a follow
  of Section 3.3 does, so the frames of that tick are cut (Section 9.4) and
  the core restarts its tick with the flag set. The two local ticks after any
  move or follow are flagged. A move also clears the confirmation of
  Section 3.2.
- A tx reset clears every offset and the reload. A core reset, a reset of a
  receive domain and a retrain of a link leave them, and an offset stays
  valid until the link is measured again.

The ticks of the tx domain are flagged as listed below. The flag travels to
the core with the tick record, so the core flags the sampled tick read in
that local tick (Section 9.3).

+--------------------------+-------------------------------------------------+
| PLL UL input             | Tick flagged                                    |
+==========================+=================================================+
| reference                | until the number is confirmed by a good         |
|                          | broadcast word after the last decode error or   |
|                          | realign, during a switch hold or loss of lock,  |
|                          | and after any substitute until the next good    |
|                          | word                                            |
+--------------------------+-------------------------------------------------+
| reference, mode 1        | as above, and while the reference is missing    |
+--------------------------+-------------------------------------------------+
| link                     | until the reload is done, from every switch,    |
|                          | new hold or loss of lock, and for two ticks     |
|                          | after a move or follow                          |
+--------------------------+-------------------------------------------------+
| oscillator               | always                                          |
+--------------------------+-------------------------------------------------+

A reload survives a core reset. The offsets, the reload and the local tick
live in the tx domain and the write counts in the receive domains, none of
which a core reset touches. The core takes the local tick number and its flag
from the tick record at the first tick boundary after the reset
(Section 11.3), so the reloaded number is kept. A tx reset on a substitute
loses the offsets, and the ticks stay flagged until the reference returns.

The reload puts the local tick within 2 tx cycles of the place it had against
the links before the loss, plus one tx cycle of synchronizer uncertainty. It
assumes that the frames of each link still arrive at the time, relative to
the master, at which their offset was measured. A drift of the link delay
during the outage is not seen, and the arrival of a link that retrains during
the outage is not measured again. The oscillator substitute drifts
against the master, so no reload is made on it. When the reference returns,
its first marks can move the local tick by a follow of Section 3.3, which is
flagged.

11.3 Resets
-----------

Every clock domain has its own reset, asserted by board reset and released
after its PLL or link is locked. A domain reset clears only the logic of that
domain. A port between two domains never accepts a transfer while the logic on
either side is in reset, and the side that is not in reset sees the port idle.
The document "Clocks and Resets" gives, for each domain, what its reset clears
and what its neighbours see.

A core reset clears the pipeline but keeps the configuration of the core
(wire masks, table contents and mode registers), which only a board reset
returns to its reset values. A core reset keeps the latency because the local tick is restored from the tx
domain at the first tick boundary after the reset ends, and every pipeline
stage restarts empty. The linker and momentum frames of the ticks whose
pipeline was cleared carry zero occupancy with the flag set.

11.3.1 Registers without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some data registers of the core domain have no reset, because no output
depends on their value after a core reset. Control state, valid bits, the
tick flag path and the counters that the host reads keep their reset. The
arguments rely on a core reset lasting at least four core cycles, which its
synchronizer provides (document "Clocks and Resets", Section 4.1). The
registers and the reason for each are listed in the table.

+-----------------+-----------------+----------------------------------------------+
| Unit            | Registers       | Reason                                       |
+=================+=================+==============================================+
| Hit formatter   | ``pattern``     | Loaded at every tick update and in every     |
|                 |                 | cycle of a core reset, so the patterns take  |
|                 |                 | the cleared counters by the end of the third |
|                 |                 | cycle of the reset.                          |
+-----------------+-----------------+----------------------------------------------+
| Hit formatter   | ``record_hits`` | Loaded at every tick update and in every     |
|                 |                 | cycle of a core reset. During the reset its  |
|                 |                 | input is zero, because the alignment buffer  |
|                 |                 | reader clears its lane-valid bits and the    |
|                 |                 | SRAM run returns to idle, which ends         |
|                 |                 | playback. The register is therefore clear by |
|                 |                 | the end of the second cycle of the reset.    |
+-----------------+-----------------+----------------------------------------------+
| Alignment       | ``read_tick``   | Loaded at every tick boundary. The tag       |
| buffer reader   |                 | compare counts only while the read is        |
|                 |                 | enabled and the link is healthy, and after a |
|                 |                 | core reset both are first set at a tick      |
|                 |                 | boundary, together with the new read tick.   |
+-----------------+-----------------+----------------------------------------------+

12 DAQ
======

12.1 Cyclic buffer
------------------

The cyclic buffer stores one row per sampled tick. A row holds the two-bit
counter of every wire (1,152 / 1,024 bits), the best-pattern flag of every
engine (136 / 120 bits, set for the best tick of an emitted segment), the
12 lane-valid and 4 link-lost bits and the 16-bit tick number. The row is
37 / 33 words of 36 bits. The row of sampled tick S is written in local tick
S + 6, except for its flag words, which are written in local tick S + 11 when
the best flags of S are complete. The buffer is 10 / 9 EBR in parallel, each
holding four words of each of 128 rows, so a row is written in four cycles and
read at up to ten words per cycle.

A row holds one block per superlayer s, followed by the extra words. Block s
starts at word s * B and holds a flag word and B - 1 counter words, where B is
9 in both stereo builds and 8 in the axial image. Each counter takes two
adjacent bits with its bit 0 in the lower one, and i = layer * W + cell is
the wire index within the superlayer of Section 2.1. The 32 status bits hold
the lane-valid bit of lane 3l + k in bit 3l + k, the link-lost bit of link l
in bit 12 + l and the 16-bit number of the sampled tick in bits 31:16. They
fill the spare bits of the flag words in order, and the rest go to the extra
words. The table gives the word and bits of every field, and bits that it
does not list read zero.

+--------------+-----------+--------------+-----------------------------------+
| Build        | Word      | Bits         | Content                           |
+==============+===========+==============+===================================+
| Every build  | s * B     | G - 1:0      | best flag of engine s * G + g in  |
|              |           |              | bit g                             |
+--------------+-----------+--------------+-----------------------------------+
| Every build  | s * B + 1 | 2m + 1:2m    | counter of wire i = 18j + m of    |
|              | + j       |              | superlayer s, j = 0 to B - 2,     |
|              |           |              | m = 0 to 17                       |
+--------------+-----------+--------------+-----------------------------------+
| Stereo       | 9s        | 35:34        | status bits 2s + 1:2s             |
+--------------+-----------+--------------+-----------------------------------+
| Stereo       | 36        | 23:0         | status bits 31:8                  |
+--------------+-----------+--------------+-----------------------------------+
| Axial        | 8s        | 35:30        | status bits 6s + 5:6s             |
+--------------+-----------+--------------+-----------------------------------+
| Axial        | 32        | 4s + 3:4s    | counters of wires i = 126 and 127 |
|              |           |              | of superlayer s                   |
+--------------+-----------+--------------+-----------------------------------+
| Axial        | 32        | 23:16        | status bits 31:24                 |
+--------------+-----------+--------------+-----------------------------------+
| Later change | 36        | 16s + 15:16s | counters of wires i = 144 to 151  |
|              |           |              | of superlayer s = 0 and 1         |
+--------------+-----------+--------------+-----------------------------------+
| Later change | 36        | 35:32        | counters of wires i = 144 and 145 |
|              |           |              | of superlayer 2                   |
+--------------+-----------+--------------+-----------------------------------+
| Later change | 37        | 11:0         | counters of wires i = 146 to 151  |
|              |           |              | of superlayer 2                   |
+--------------+-----------+--------------+-----------------------------------+
| Later change | 37        | 27:12        | counters of wires i = 144 to 151  |
|              |           |              | of superlayer 3                   |
+--------------+-----------+--------------+-----------------------------------+
| Later change | 37        | 35:28        | status bits 7:0                   |
+--------------+-----------+--------------+-----------------------------------+
| Later change | 38        | 23:0         | status bits 31:8                  |
+--------------+-----------+--------------+-----------------------------------+

A row has no header of its own. In a raw event, word k of row i is event
word 2 + R * i + k, where R is the row length in words (Section 12.2).

12.2 Events
-----------

A level-1 accept decoded in local tick A selects the 32 rows of sampled ticks
A - D - 31 to A - D, where D is the accept latency register (0 to 63 ticks).
Row i of the event (i = 0 to 31) is sampled tick A - D - 31 + i.

A raw event is copied into the event FIFO at seven words per cycle, so a raw
event of 1,186 words with its header takes 170 cycles (11.3 ticks). The
later-change event of 1,250 words takes 179 cycles and the axial event of
1,058 words 152 cycles.

A sparse event (best, one-word and two-word modes) is read one superlayer block
per cycle. A block is the flag word and the counter words of one superlayer
(9 / 8 words), and the blocks of a row are read in superlayer order. Where a
superlayer has counters in the extra words (axial image and later change),
one window of extra words is read before the blocks of each row. The blocks
wait in a queue of 16 for the scanner, which takes one block per cycle and
spends one more cycle on every body word. A block window is issued only while
the queue has room for it, counted from the issue until the scanner takes
the block. The copy times below were measured in the unit testbench from the
accept to the commit of the event. A sparse time is the larger of two runs,
one with 4% of the counters non-zero and one with every counter non-zero.

+----------------+----------------+----------------+----------------+
| Build          | Raw            | One-word,      | Two-word,      |
|                |                | largest body   | largest body   |
+================+================+================+================+
| Stereo         | 184 cycles     | 281 cycles     | 417 cycles     |
+----------------+----------------+----------------+----------------+
| Axial          | 165 cycles     | 283 cycles     | 402 cycles     |
+----------------+----------------+----------------+----------------+
| Later change   | 193 cycles     | 307 cycles     | 450 cycles     |
+----------------+----------------+----------------+----------------+

The row of sampled tick S is overwritten in local tick S + 134, so row i of an
event is overwritten in local tick A - D + 103 + i, and its last window must be
issued by the end of local tick A - D + 102 + i. A copy decided in local tick
A - D + s issues its first window by the first cycle of the next tick.

A raw copy that starts by local tick A - D + 91 therefore reads every row
before it is lost. A sparse copy reads its blocks ahead of the scanner. Block j
(j = 0 to 127) waits only for the scanner to have taken block j - 16, so with
the first window issued in cycle t0 it is issued by cycle

    t0 + max(k(j), j + c - 9 + W(j - 17))

where k(j) is the number of windows issued before it in the copy, W(m) is the
number of body words in blocks 0 to m - 1, c is 0 in the stereo image and 1
where extra words are read, and the second term is dropped for j < 17. Every
counter non-zero gives the largest bodies, placed as early as they can be
(every engine in row 0 in one-word mode and in rows 0 and 1 in two-word mode),
and so the latest row reads. The row closest to its overwrite, the cycle of
its last window and the latest safe start are listed below.

+--------------+----------+-------+-----+-----------------+--------------+
| Build        | Mode     | Body  | Row | Last window     | Latest start |
+==============+==========+=======+=====+=================+==============+
| Stereo       | one-word | 136   | 5   | t0 + 150        | A - D + 96   |
+--------------+----------+-------+-----+-----------------+--------------+
| Stereo       | two-word | 272   | 6   | t0 + 290        | A - D + 88   |
+--------------+----------+-------+-----+-----------------+--------------+
| Axial        | one-word | 120   | 5   | t0 + 135        | A - D + 97   |
+--------------+----------+-------+-----+-----------------+--------------+
| Axial        | two-word | 240   | 6   | t0 + 259        | A - D + 90   |
+--------------+----------+-------+-----+-----------------+--------------+
| Later change | one-word | 144   | 5   | t0 + 159        | A - D + 96   |
+--------------+----------+-------+-----+-----------------+--------------+
| Later change | two-word | 288   | 6   | t0 + 307        | A - D + 87   |
+--------------+----------+-------+-----+-----------------+--------------+

The start deadline is local tick A - D + 91 for raw and one-word events and
A - D + 87 for two-word and best events, in every build. A best event is read
like a two-word event with one word per best flag. It is complete when it
holds at most two words per engine, or at most 273 words in any order. A
denser best event can lose a row during the copy.

Accepts wait in a queue of eight. A copy whose start would come later than its
deadline, or that finds the queue or the FIFO full, is replaced by a
header-only event with the overrun flag, and the drop is counted. A copy that
loses a row all the same is ended the same way, with the deadline and
row-lost flags, and is counted as a deadline miss. A body is never cut short.
Every event keeps its event number, so the host sees every accept once.

The mode register selects the event body.

+---------+-------------------------------------------------------------+
| Mode    | Body                                                        |
+=========+=============================================================+
| raw     | the 32 rows, 37 / 33 words each                             |
+---------+-------------------------------------------------------------+
| best    | one word per best flag: tick offset (bits 28:24), engine    |
|         | (23:16) and the engine's pattern at that tick (15:0)        |
+---------+-------------------------------------------------------------+
| one     | per engine, its first tick with a non-zero pattern, in the  |
|         | best-mode word format                                       |
+---------+-------------------------------------------------------------+
| two     | per engine, its first two ticks with non-zero patterns      |
+---------+-------------------------------------------------------------+

An event starts with two header words: the event number (bits 23:0) with the
mode (27:24) and the flags (35:28), then the accept tick number (15:0) with the
body length in words (31:16).

12.3 Event FIFO and readout
---------------------------

The event FIFO is 28 EBR (14,336 words) and is read out by the shell over
UDP. The later change adds 32 wires and 8 engines, so its row is 1,392 bits
or 39 words. The rows of a raw stereo event are 5,328 bytes. With its two
header words and four datagrams, each with 66 bytes of Ethernet, IPv4 and UDP
framing and the 8-byte readout header, the event takes 5,633 bytes on the
wire, or 45.1 us of a 1 Gb/s link. At 10 kHz the link load is 0.45. With
Poisson accepts the FIFO behaves as an M/D/1 queue and holds 12.1 raw events.
The same figures for the three row sizes and the probability that an event
finds the FIFO full are given below.

+-----------------------+-----------+-------------+------------+-----------+------------+
| Build                 | Row words | Event words | Wire bytes | Link load | Event loss |
+=======================+===========+=============+============+===========+============+
| Stereo                | 37        | 1,186       | 5,633      | 0.45      | 4.6e-8     |
+-----------------------+-----------+-------------+------------+-----------+------------+
| Axial                 | 33        | 1,058       | 5,057      | 0.40      | 6.6e-10    |
+-----------------------+-----------+-------------+------------+-----------+------------+
| Stereo, later change  | 39        | 1,250       | 5,921      | 0.47      | 2.6e-7     |
+-----------------------+-----------+-------------+------------+-----------+------------+

The figures are the finite-FIFO loss of an M/D/1 queue with two 36-bit words
packed in 9 bytes and at most 324 words per datagram. A full FIFO never stalls the pipeline.

The FIFO is seven block RAM columns wide, and position p lies in column p mod 7
of row p div 7. The host side reads a word only after the event count that
covers it has crossed from the core, and each read enables only the column
that holds the word. The copy can be writing the next event into the other
columns of the same row, and a read that enabled the whole row would then be a
port collision.

The copy deadline of Section 12.2 drops an event when the copies ahead of it
hold it past its deadline. The copy engine is an M/D/1 queue with the copy
time as its service and a wait limit of 91 - D or 87 - D ticks. The share of
events dropped at 10 kHz is listed below for raw events and for sparse events
that all have one body size.

+---------------------------+------------+-------+-----------+-----------+
| Events                    | Copy       | Load  | D = 40    | D = 63    |
+===========================+============+=======+===========+===========+
| Raw                       | 170 cycles | 0.019 | 1.4e-12   | 1.9e-7    |
+---------------------------+------------+-------+-----------+-----------+
| Two-word, 50 words        | 195 cycles | 0.022 | 4.1e-10   | 8.1e-6    |
+---------------------------+------------+-------+-----------+-----------+
| One-word, largest body    | 281 cycles | 0.031 | 2.2e-7    | 1.4e-4    |
+---------------------------+------------+-------+-----------+-----------+
| Two-word, largest body    | 417 cycles | 0.046 | 1.4e-4    | 7.4e-3    |
+---------------------------+------------+-------+-----------+-----------+

At the largest accept latency the deadline drops more raw events than the
FIFO does. The largest sparse bodies of the stereo image need a non-zero
pattern in every engine, and a body of W words takes about 145 + W cycles.

13 Record and Playback
======================

Two 512K by 36 synchronous SRAMs side by side form 524,288 words of 72 bits at
128 MHz. Record stores per tick the formatter input (576 / 512 hit bits, eight
words) and the output frames (64 linker bits and 256 momentum bits, five
words), 13 words in all. Playback replaces the links at the formatter input
with recorded hits. The figures are derived below.

+--------------------------------+-----------------------------------+
| Quantity                       | Value                             |
+================================+===================================+
| Words per tick, record         | 13 (78 M words/s)                 |
+--------------------------------+-----------------------------------+
| SRAM rate at 70% efficiency    | 128 MHz x 0.7 = 89.6 M words/s    |
+--------------------------------+-----------------------------------+
| Ticks of input and output      | 524,288 / 13 = 40,329             |
+--------------------------------+-----------------------------------+
| Ticks of input alone           | 524,288 / 8 = 65,536              |
+--------------------------------+-----------------------------------+

Two FIFOs of 72 bits in two EBR each cross between core and sram, because one
36-bit port moves only 540 bits per tick against 936 bits of record.

After the later change the stereo input is 608 hits. Records are packed across
word boundaries, 928 bits per tick for input and output, which holds
524,288 x 72 / 928 = 40,677 ticks at 77 M words/s. Input alone holds at most
524,288 x 72 / 608 = 62,087 ticks, so the 65,000-tick figure of the
requirements cannot be met with two 512K by 36 parts in that image. The
external figure is kept and the shortfall is carried as a known issue.

A run writes its records one after the other from the start address, in the
layout below. Bit 0 of a record is bit 0 of its first word, and the table
gives record bits. Playback reads the same layout, so a file written by the
host through the SRAM data port plays exactly like a recorded one.

+-------------------+---------------------------------+-----------------------------------+
| Field             | Up to 576 hits                  | 608 hits (later change)           |
+===================+=================================+===================================+
| Hits              | 575:0, zero above the last wire | 607:0                             |
+-------------------+---------------------------------+-----------------------------------+
| Linker frame pair | 639:576, ``record_linker[0]``   | 671:608                           |
|                   | in the low half                 |                                   |
+-------------------+---------------------------------+-----------------------------------+
| Momentum words    | 895:640, supercell 0 lowest     | 927:672                           |
+-------------------+---------------------------------+-----------------------------------+
| Padding           | 935:896, zero                   | none                              |
+-------------------+---------------------------------+-----------------------------------+
| Record length     | 13 words, 8 for input only      | 928 bits, 608 for input only      |
+-------------------+---------------------------------+-----------------------------------+
| Next record       | on the next word                | at the next bit, zeros pad the    |
|                   |                                 | last word of a run                |
+-------------------+---------------------------------+-----------------------------------+

The record of sampled tick S holds its hits after the masks of Section 5.1,
the occupancy of the linker frame pair sent in local tick S + 10 and the
momentum words sent in local tick S + 8.

Input-only runs leave out the linker, momentum and padding fields. Loop
playback plays the first record again after the last one of the file, in the
next tick. The SRAM side counts the reads of each record as the core side
unpacks them (8 or 13 words, in the later change 8 or 9 and 12 or 13, set by
the bytes left in the word before), so the read after the last word of the
file goes to the start address in the next SRAM cycle and the reads go on
without a pause. In the later change the padding of the last word is dropped
and the first record starts again at bit 0 of its word.

14 Device Figures
=================

The requirements place the SRAM's roughly 105 pins on the bottom edge. In the
CABGA554 package the bottom edge holds bank 8, the configuration bank
(13 I/Os), and bank 4 (14 I/Os), 27 in all, so the pins cannot all sit there.
The external figure of 106 SRAM pins is kept, and the bus is spread over
banks 6, 3, 4 and 2 as given in the pinout document (Track Segment Finder
Board: Pinout, Section 2).

15 Track Model and Efficiency
=============================

15.1 Model
----------

The C++ model (``model/``) reproduces Sections 2.3 to 10 bit for bit at the
tick level, for both images and for ``EXTRA_GROUPS = 2``. It is stepped once
per local tick L and holds no global state, so a testbench can link the static
library ``libtsf_model.a`` and run one model per device under test. The link
receivers, the reference decoder, the DAQ and the host port are not modelled.
Their effect reaches the model through its inputs.

The inputs and outputs of one step are listed below.

+-----------------------+-----------+------------------------------------------------+
| Item                  | Direction | Content                                        |
+=======================+===========+================================================+
| lane entries          | in        | 12 entries of sampled tick S = L - 4, each 64  |
|                       |           | hit bits and a valid bit (tag, CRC and lock)   |
+-----------------------+-----------+------------------------------------------------+
| link lost             | in        | 4 bits, for S                                  |
+-----------------------+-----------+------------------------------------------------+
| tick unconfirmed,     | in        | flag inputs of Section 9.3, for S              |
| substitute clock      |           |                                                |
+-----------------------+-----------+------------------------------------------------+
| table access          | in        | the table-access bit during L                  |
+-----------------------+-----------+------------------------------------------------+
| wire masks, tables    | setting   | take effect from the next step                 |
+-----------------------+-----------+------------------------------------------------+
| linker frames         | out       | two 40-bit frames of aligned tick L - 32       |
+-----------------------+-----------+------------------------------------------------+
| momentum frames       | out       | four 80-bit frames of aligned tick L - 24      |
+-----------------------+-----------+------------------------------------------------+
| probes                | out       | P(L - 6), W(L - 8), segments emitted in L,     |
|                       |           | calibrations applied in L, weights presented   |
|                       |           | for aligned tick L - 20, occupancy and         |
|                       |           | momentum words made in L, flag of L - 7        |
+-----------------------+-----------+------------------------------------------------+

A helper forms a lane entry from a raw 80-bit frame, which is valid when the
CRC is good, the tick field equals the low 8 bits of S and the lane is locked.
The pipeline starts empty at construction and at ``reset()``. Sampled ticks
before the first step are treated as empty and flagged, so the frames of
aligned ticks before L0 - 4 (L0 being the first stepped local tick) carry zero
occupancy with the flag set, as Section 11.3 requires after a core reset. The
model marks them as not defined.

The model takes the weight W(S) as 0 when table access is set in local tick
S + 6 or S + 7, the same ticks that set the flag, and drops a segment whose
calibration read overlapped table access (Section 7.3). The
momentum frames of the stereo image keep the flag and tick field and carry a
zero word field. The 7-bit tick field is the low bits of L - 24, taken from the
local tick number of the step that sends the frame.

The model geometry is computed from Section 4. The self-check compares it
field by field with the committed wire tables and pivot-group lists of all
three builds.

15.2 Case and output files
--------------------------

The program ``tsf_model CASE -o OUTPUT [--probes FILE]`` reads a case file
and writes one output line per tick line. Both files are text, with ``#``
comment lines. A case file starts with the line ``tsf-case 1`` and the header
lines below, which must come before the first tick line.

+----------------------------------+------------------------------------------+
| Line                             | Meaning                                  |
+==================================+==========================================+
| ``image stereo`` or ``axial``    | image, stereo when absent                |
+----------------------------------+------------------------------------------+
| ``extra_groups N``               | 0 or 2, 0 when absent                    |
+----------------------------------+------------------------------------------+
| ``weight_table PATH``            | table files, relative to the working     |
| ``calibration_table PATH``       | directory, overridden by ``--weight``    |
|                                  | and ``--calibration``                    |
+----------------------------------+------------------------------------------+
| ``mask SUPERLAYER WIRE``         | sets one wire mask bit                   |
+----------------------------------+------------------------------------------+
| ``tick L LOST ACCESS UNCONF SUB``| one local tick, followed on the same     |
| ``F0 ... F11``                   | line by the 12 frames of sampled tick    |
|                                  | L - 4                                    |
+----------------------------------+------------------------------------------+

In a tick line, L is decimal, LOST is one hex digit with bit l for link l,
ACCESS, UNCONF and SUB are 0 or 1, and frame Fi belongs to lane i = 3l + k. A
frame is 20 hex digits, bit 79 first, or ``-`` for a lane that is not locked.
Frames are checked for CRC and tag as in Section 2.3.

The output file starts with ``tsf-out 1`` and holds one line per tick.

.. code-block:: text

   out L LD LINKER0 LINKER1 MD MOMENTUM0 MOMENTUM1 MOMENTUM2 MOMENTUM3

LD and MD are 1 when the linker and momentum frames belong to a stepped
sampled tick. The linker frames are 10 hex digits and the momentum frames
20 hex digits, most significant bit first.

15.3 Track simulation
---------------------

A track crosses one superlayer as a straight line, given by its position x at
the pivot layer and its angle to the layer normal. The cell of a wire is the
regular hexagon around it with the wire pitch as its width, which is the
Voronoi cell of the wire positions of Section 4, with a circumradius
R = 1/sqrt(3). Every cell that the line crosses is hit. Its drift distance d
is the closest approach of the line to the wire inside the cell, and the hit
arrives at

.. code-block:: text

   t = t_e + 1.25 + 2.0 * d / R   ticks

where t_e is the event time. The wire is set in the one sampled tick
floor(t), so a hit lands one to four ticks after the event tick. The spread of
2 ticks keeps all hits of a track within three consecutive ticks, which the
two-bit counters need to overlap.

The track generator (``tools/track_generator``) writes a case file and a truth
file. Its settings are listed below.

+-------------------------+----------+---------------------------------------------+
| Option                  | Default  | Meaning                                     |
+=========================+==========+=============================================+
| ``--seed``              | 1        | random seed (xoshiro256**)                  |
+-------------------------+----------+---------------------------------------------+
| ``--events``            | 100      | events, one track per superlayer each       |
+-------------------------+----------+---------------------------------------------+
| ``--tracks-per-event``  | 4        | superlayers 0 to N - 1 carry a track        |
+-------------------------+----------+---------------------------------------------+
| ``--spacing``           | 16       | ticks between events                        |
+-------------------------+----------+---------------------------------------------+
| ``--angle``             | 30       | angle uniform within this many degrees      |
+-------------------------+----------+---------------------------------------------+
| ``--background``        | 0        | probability of a hit per wire and tick      |
+-------------------------+----------+---------------------------------------------+
| ``--drop``              | 0        | probability that a track hit is lost        |
+-------------------------+----------+---------------------------------------------+
| ``--dead``              | 0        | share of wires that never fire              |
+-------------------------+----------+---------------------------------------------+
| ``--mask-dead``         | 0        | 1 writes a mask line for each dead wire     |
+-------------------------+----------+---------------------------------------------+
| ``--drift-min``,        | 1.25,    | drift time at d = 0 and d = R, ticks        |
| ``--drift-max``         | 3.25     |                                             |
+-------------------------+----------+---------------------------------------------+

Event i happens at t_e = 8 + 16i + u ticks with u uniform in [0, 1). The
position is uniform over [0.5, G + 0.5), so every pivot cell is equally
likely. The first tick line is local tick 4 with sampled tick 0, and 48 empty
ticks follow the last event. Each truth line gives the event, superlayer,
home group, home supercell, event half tick floor(2 t_e), t_e, position and
slope. The home group is the group whose pivot cell holds the crossing of the
pivot layer, and the home supercell is its supercell.

15.4 Tables
-----------

The table generator (``tools/table_generator``) simulates single tracks near
one pivot and runs the counters, the trigger and the best-pattern window of
the five nearest groups as the engines do. Each segment found is recorded
under its best pattern with the track position relative to that group's pivot
and the offset 2b - floor(2 t_e). The first pass weighs patterns by their
layer count, and each later pass uses the table of the pass before.

A pattern gets its weight and word as follows:

- fewer than three layers, or never found as a best pattern: weight 0, word 0;
- found, but for the home group in less than ``home_share`` of its
  occurrences: weight 0, word 0;
- found fewer than ``minimum_entries`` times, or no window t0 +- delta_t with
  delta_t up to 3 holds ``coverage`` of its offsets: weight 1, word with
  position 0, t0 0 and delta_t 3;
- otherwise weight 3 for four layers and 2 for three. t0 and delta_t are the
  narrowest window that holds ``coverage`` of the offsets, and the position is
  the mean home position in 1/16 cell, rounded and limited to -8 to 7.

The committed settings (``tools/table_generator/settings.cfg``) are listed
below.

+---------------------+------------+-----------------------------------------+
| Setting             | Value      | Meaning                                 |
+=====================+============+=========================================+
| seed                | 20261221   | random seed                             |
+---------------------+------------+-----------------------------------------+
| tracks              | 3,000,000  | simulated tracks per pass               |
+---------------------+------------+-----------------------------------------+
| iterations          | 3          | passes                                  |
+---------------------+------------+-----------------------------------------+
| angle               | 30         | degrees, as the track generator         |
+---------------------+------------+-----------------------------------------+
| drift_minimum,      | 1.25, 3.25 | ticks, as the track generator           |
| drift_maximum       |            |                                         |
+---------------------+------------+-----------------------------------------+
| drop                | 0.05       | hits lost in the training sample        |
+---------------------+------------+-----------------------------------------+
| home_share          | 0.25       | least share of home-group occurrences   |
+---------------------+------------+-----------------------------------------+
| minimum_entries     | 4          | occurrences needed for a calibration    |
+---------------------+------------+-----------------------------------------+
| coverage            | 0.99       | share of offsets inside t0 +- delta_t   |
+---------------------+------------+-----------------------------------------+

The tracks are split into three parts with seeds of their own and summed in a
fixed order, so the tables depend only on the settings. The generator writes
``weight.mem`` (65,536 lines of one hex digit) and ``calibration.mem``
(65,536 lines of three hex digits), addressed by pattern. They carry no banner,
so the line count stays exactly 65,536.

15.5 Efficiency
---------------

A track gives the right occupancy when the linker frame of its event half
tick floor(2 t_e) has the occupancy bit of its home supercell set. No
tolerance in time is given, because the linker combines superlayers in
coincidence at that half tick. Occupancy in other supercells is not counted
against the track. It is reported per event as ghost supercells.

The study runs ``tsf_efficiency``, which generates the tracks, feeds their
frames through the lane-entry helper and the model, and checks every track
against its truth. It uses 200,000 tracks per build and condition, and
1,000,000 per condition for the later-change build, four per event and
16 ticks apart, so one event never disturbs the next. The requirements
ask for at least 98% right occupancy with clean tracks and 95% with 5% of the
hits dropped. The binomial standard error sqrt(p (1 - p) / n) is given with
each figure. The run record holds the figures.

15.6 Commands
-------------

The make targets of ``model/Makefile`` are listed below. Programs are built in
``build/model``.

+-----------------------------+-------------------------------------------------+
| Command                     | Result                                          |
+=============================+=================================================+
| ``make -C model``           | library and programs                            |
+-----------------------------+-------------------------------------------------+
| ``make -C model tables``    | ``build/tables/weight.mem`` and                 |
|                             | ``calibration.mem``, regenerated every time     |
+-----------------------------+-------------------------------------------------+
| ``make -C model test``      | self-check, ends with ``N passed, N failed``    |
|                             | and exits non-zero on a failure                 |
+-----------------------------+-------------------------------------------------+
| ``make -C model efficiency``| efficiency study of all three builds            |
+-----------------------------+-------------------------------------------------+
| ``make -C model             | later-change study, 1,000,000 tracks per row,   |
| efficiency-later``          | clean, 5% dropped, background and dead wires    |
+-----------------------------+-------------------------------------------------+

The self-check and the study use a private copy of the tables in
``build/model/tables``, made by the same generator and settings.

16 Host Control Protocol
========================

The host reaches the board over UDP on gigabit RGMII. Control requests carry a
session number and a sequence number, the board executes each new request
exactly once and answers a duplicate with the stored reply, and event readout
uses a second port without retransmission. Message formats, the register map
and the outcome of colliding requests are given in the interface document
(Track Segment Finder Board Interface).

The replay rule and the request pipeline were model-checked in Murphi before
their RTL was written (Track Segment Finder Board Interface, Section 9). The
runs fixed these rules:

- Session and sequence numbers are 32 bits wide, for a datagram lifetime of
  at most 1 s.
- A host's sequence number runs on across sessions and does not restart at
  OPEN.
- An OPEN from the address that owns the session replaces that session.
- Board reset and host-domain reset clear the session table, the session
  counter and the reply-cache valid bit, and the port then drops every
  datagram for 2^27 host cycles (about 1.07 s).
- The reply cache is keyed by source address, session and sequence number.
- The pipeline decides the replay class from compares registered in the cycle
  before issue, with an execute stall, an end stall, a match bypass and a
  write bypass, and reads the owned bit live at issue.

Each counterexample that a design switch produced is a required case of the
host testbench, listed in the same section of the interface document.
