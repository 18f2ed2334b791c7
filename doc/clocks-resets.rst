=================
Clocks and Resets
=================

1 Design
========

Every clock of the board except the oscillator and the PHY receive clock
comes from a PLL or a forwarded link clock. PLL UL makes the tx clock
(120 MHz), its 240 MHz edge clock and the core clock (90 MHz) from one
720 MHz VCO, so tx and core keep a fixed phase while the PLL is locked. The
local tick is decoded in the tx domain from the accept stream on the reference
and handed to the core through a tick-indexed crossing. The results come back
to the tx domain the same way, so the latency in ticks never depends on the
sub-cycle phase between the two clocks.

The shell's clock inputs and resets are listed below.

+----------+--------------------------+------------------+-----------------------------+
| Domain   | Clock net in the shell   | Source           | Reset                       |
+==========+==========================+==================+=============================+
| board    | ``host_clock``           | ``osc_125``      | ``board_reset``             |
+----------+--------------------------+------------------+-----------------------------+
| core     | ``core_clock``           | PLL UL CLKOS2    | ``core_board_reset``        |
| config   |                          |                  |                             |
+----------+--------------------------+------------------+-----------------------------+
| host     | ``host_clock``           | ``osc_125``      | ``host_reset``              |
+----------+--------------------------+------------------+-----------------------------+
| eth_rx   | ``eth_rx_clock``         | ``rgmii_rxc``    | ``eth_rx_reset``            |
+----------+--------------------------+------------------+-----------------------------+
| tx       | ``tx_clock``             | PLL UL CLKOS     | ``tx_reset``                |
+----------+--------------------------+------------------+-----------------------------+
| core     | ``core_clock``           | PLL UL CLKOS2    | ``core_reset``              |
+----------+--------------------------+------------------+-----------------------------+
| rx0-rx3  | ``rx_clock[l]``          | CLKDIVF of link l| ``rx_reset[l]``             |
+----------+--------------------------+------------------+-----------------------------+
| sram     | ``sram_clock``           | PLL LL CLKOP     | ``sram_reset``              |
+----------+--------------------------+------------------+-----------------------------+

2 Local Tick
============

2.1 Decoder and local tick
--------------------------

The decoder takes two pin samples per tx cycle (``ref_samples``, bit 1 the
earlier) and classifies each high phase by the table of the specification,
Section 3.1. A rising edge less than 9 samples after the previous one, a high
phase of 10 samples or more and 12 samples without a rising edge are decode
errors. The symbols are framed four to a tick, and the 64-bit broadcast word
is assembled from the W tick on. Its CRC runs bit-serially over the first 56
bits as they arrive.

The decoder tick counts phases 0 to 19 in the tx domain. The rising edge of a
T or W mark is expected in decoder phase 14, and phase 0 follows six tx clock
edges after the edge that loads the sample word holding the mark's first high
sample. A mark found one tx cycle early or late leaves the count alone. A
mark further off realigns the count and clears the confirmation. A realign
can skip phase 0 or pass it twice, so the decoder tick number is then set
from the mark: the tick that the mark opens is numbered one above the tick in
which its edge arrived, or equal to it when the edge arrived in phase 0 to 3.
Accepts carry the decoder tick number (``accept_tick``).

The local tick drives ``tick_phase``, ``tick_number`` and
``next_tick_number``, so the output links and the tick crossing run on it, and
the tx phases named in the rest of this document are its phases. It counts
phases 0 to 19 and changes its phase only when it follows the decoder tick.
Two tx cycles after a realign it compares the two phases, and it follows when
the realign was the first since a tx reset or when the decoder phase differs
from its own by more than 5 tx cycles either way. It then takes the decoder
phase and, with it, the decoder tick number. Between follows the local tick
lies up to 5 tx cycles from the decoder tick. The follow is decided one cycle
after the realign and registered as a jump with its target phase, which the
local phase takes in the next cycle. The output links keep their own copy of
the local phase, stepped the same way and jumped by the same registered
signals, because the local phase itself reached their shift registers over a
long route in the placed stereo image. A reload from the link arrivals
(specification, Section 11.2) uses the same jump and also sets the decoder
tick. In the top-level test
``r5_phase`` (Section 7), which sweeps the PLL UL phase by one reference
period, the linker frames moved from 79 ns to about 121 ns after the mark.

``next_tick_number`` is latched on the edges that end local phases 10 to 16
and is valid from phase 17, where the output links and the tick crossing read
it, to the end of phase 10 of the next tick. It holds the number of the
decoder tick whose start lies nearest to the coming local tick start: the
decoder's current tick when the decoder is in phase 0 to 5 during local
phase 16, and otherwise its next tick, with a pending reload. ``tick_number``
takes this value at local phase 0.

A good word is recognized in decoder phase 13 or 14 of the word's last tick
in every phase of the sweep in Section 7. The tick number it carries is
loaded into the decoder tick at its next phase 0 and reaches
``next_tick_number`` if the reload is pending by local phase 16. When the
decoder trails the local tick by 3 tx cycles or more, the reload can come
later, and the next local tick keeps the counted number, which is wrong only
if the count had slipped. The confirmation is latched together with
``next_tick_number`` in local phases 10 to 16, and a tick record leaves
unflagged only if the decoder was confirmed both at that latch and in phase
17, when the crossing loads the record. A tick whose record keeps the counted
number is therefore always flagged, and the reload takes effect from the
tick after. A confirmation rises up to one tick later than before because of
this.

The decoder unit test holds the line low for two reference cycles and then
delays it by one tick and 3, 4 or 5 tx cycles, a slip too short for the
monitor, at eight reference phases each, and checks that every tick record
with a wrong number is flagged. Before the confirmation was latched, trails
of 3 and 4 tx cycles failed at 3 and 5 of the eight phases (number 9281 sent
unflagged for tick 9280), in every case with the good word visible in local
phase 17.

2.2 Crossing into the core
--------------------------

Two signals cross from tx to core. The marker is high during tx phases 1 to 10
and passes two synchronizer flops. The tick record holds the number and flag
of the next tick, the accept of the current tick with its event number, and
the last broadcast command. It is loaded on the edge that ends tx phase 17 and
is held for 20 tx cycles, so it is sampled without synchronizer when the core
tick starts, at least four tx cycles after it changed. A serial bit in the
record keeps a record that was not renewed from being used twice. The record
has no reset and loads only on that edge. During a tx reset the edge is kept
by a copy of the local phase that runs on through the reset, and the records
loaded there are marked invalid.

The core counts 15 cycles per tick. A marker seen in core cycle 13, 14 or 0
leaves the count alone. A marker seen in any other cycle restarts the tick in
the next cycle and flags it. After a core reset the count waits up to 30 core
cycles for the first marker and then free-runs, so the core never sees a
short first tick.

The core sees the count as ``tick_cycle`` and ``tick_start``. While the count
runs, ``tick_start`` is high in cycle 0 and only there; a restarted tick also
shows cycle 0 with ``tick_start``. From a core reset to the first start the
count holds at cycle 0 with ``tick_start`` low. The SRAM unit relies on this
to register its cycle decodes a cycle ahead (``tsf_tick_ahead``): the next
cycle is 1 after a start, 0 after cycle 14 or a held cycle 0, and one more
otherwise, and ``tick_start`` selects the decodes of cycle 0. The prediction
is wrong only in the first cycle of a core reset, when the unit is itself in
reset. In simulation the unit compares its decodes with those of the cycle
shown in every other cycle, and its unit test runs ``tsf_tick_ahead`` against
this crossing with random phase jumps, resets and clock drift.

A realign starts core tick L on the third core edge after the marker of tx
tick L rises, which is 22.2 to 33.3 ns after the start of tx phase 1, or 30.5
to 41.6 ns after tx tick L begins. The tx and core clocks come from one
720 MHz VCO, so their rising edges coincide every 33.3 ns (four tx cycles,
three core cycles), and the core edges take one of four positions against
the local tick, 2.8 ns apart. A realign therefore gives 33.3, 36.1, 38.9 or
41.7 ns. The 30.5 ns end is reached only when a core edge that coincides with
the tx edge of the marker already takes the new level, which needs the core
clock to arrive later than the marker's clock-to-output delay.

The hysteresis keeps the count through a marker that lands one core cycle
off, so the count can also stay one core cycle late or early against the
realign position. This follows a jump of the local phase. A jump that lands
in phases 1 to 9 raises the marker of the cut tick on the edge that ends the
landing phase, late against the new tick, and the core can realign on that
marker. A jump can also shift the later markers against the count by less
than a core cycle. The offsets of the three count positions are listed
below.

+----------------+-----------------------+-----------------+---------------------------------+
| Count          | Core edge after the   | Start after tx  | Reached by                      |
|                | marker                | tick L begins   |                                 |
+================+=======================+=================+=================================+
| realign        | third                 | 30.5 to 41.6 ns | a core reset, or a marker seen  |
|                |                       |                 | outside core cycles 13, 14, 0   |
+----------------+-----------------------+-----------------+---------------------------------+
| one cycle late | fourth                | 41.7 to 52.8 ns | a jump that moves the local     |
|                |                       |                 | tick earlier (marker seen in    |
|                |                       |                 | core cycle 13)                  |
+----------------+-----------------------+-----------------+---------------------------------+
| one cycle      | second                | 19.4 to 30.5 ns | a jump that moves the local     |
| early          |                       |                 | tick 1 or 2 tx cycles later     |
|                |                       |                 | (marker seen in core cycle 0)   |
+----------------+-----------------------+-----------------+---------------------------------+

Core tick L thus starts 19.4 to 52.8 ns after tx tick L begins. The 19.4 ns
end needs a core edge that takes the marker on a coincident edge, and
without one the early end is 22.2 ns. A follow of the decoder moves the local
tick by 6 tx cycles or more, so the early position is reached only through
the first lock after a tx reset or a reload from the link arrivals, which can
move the local tick by any amount. The offset then holds until the next
realign.

In the top-level testbench a core edge coincides with the start of tx phase
0 after the first lock, where a realign gives 33.3 ns. The first lock moves
the local tick 5 tx cycles earlier and lands in phase 1, and the core tick
then starts 44.4 ns after the local tick until a core reset brings it to
33.3 ns. A tx reset that restarts the local tick 2 tx cycles ahead of the
decoder tick gives 22.2 ns. In the unit testbench the core tick starts
26.4 ns after the marker.

At the early end the core samples the tick record 36.1 ns (4.3 tx cycles)
after the record changed, and at the late end 97.2 ns before it changes
again.

2.3 Crossing back to tx
-----------------------

The core holds ``linker_occupancy`` and ``linker_flag`` of aligned tick N
through local tick N + 27, and ``momentum_word`` and ``momentum_flag`` through
N + 21. Their registers load on the edge that ends core cycle 14 and have no
reset. The load keeps its own count of core cycles, which a core reset leaves
running in step with the tx tick, and loads zero data with the flag set from
a core reset to the next core tick start. The tx
domain samples them on the edge that ends tx phase 12 of the same local
tick. Over the core tick offsets of Section 2.2 (19.4 to 52.8 ns) this is at
least 55.6 ns (6.7 tx cycles) after they change and at least 77.8 ns (9.3 tx
cycles) before they change again. Each
entry is written into a buffer slot addressed by N and tagged with its low
eight bits (eight linker slots, four momentum slots, in LUT RAM).

In tx phase 17 of local tick L the slots of N = L + 1 - 32 and
N = L + 1 - 24 are read with the next tick number. A slot that was never
written since a tx reset, whose tag differs from N, or that was written while
the core was in reset gives a frame with zero data and the flag set and a
correct CRC. A reload of the tick number can therefore never send a frame a
tick early or late. The frames are built from the read slots in tx phase 18
and registered, and the shift registers load them on the edge that ends phase
19. A jump of the local phase clears the registered match, so a load that
follows a jump with no phase 18 in between sends the flagged empty frame.

At the shell's ports nibble k of a tick's 80 bits is presented in tx phase k,
first bit in bit 3. The linker lane carries the frames of half ticks 2N and
2N + 1 in phases 0 to 9 and 10 to 19. Each momentum lane sends its 72-bit
body in phases 0 to 17 and the CRC-8 in phases 18 and 19. The CRC is computed
a nibble at a time as the body leaves and is inverted when ``image_axial`` is
low. The tick field of a stereo idle frame carries the flag and N as in the
axial image. The ODDRX2F gearboxes of the I/O ring add their own fixed
latency after these ports.

2.4 Tick flag
-------------

The shell flags a local tick by the table of the specification, Section 11.2.
On the reference a tick leaves unflagged when its number is confirmed by a
good broadcast word since the last decode error or realign of the decoder
tick, the tick phase has locked, the monitor reports no switch hold, no loss
of lock and no missing reference, and no substitute has been used since the
last good word. On a link substitute it leaves unflagged once the reload from
the link arrivals is done. The records of the two ticks after any jump of the
local phase are flagged as well (Section 8). The core counts the shell flag of
local tick L against the sampled tick S = L - 4 whose buffer slot is read in
that tick, merges it with the hit flag and the table flag of S, and delays the
result to aligned ticks N + 27 and N + 21.

3 Reference Monitor
===================

The monitor runs on the oscillator and counts edges in windows of 256 host
cycles (2.048 us). Each link clock has a free-running Gray counter in its own
receive domain. The reference has one in the tx domain that counts rising
edges in the pin samples, so the count stops with the reference even while
PLL UL still runs. Neither counter is reset by its domain, because a reset
tied to the clock's presence would stop the count that has to release it. The
counts cross through two flops and are differenced at the end of each window.

The thresholds are those of the specification, Section 11.2, and are listed
below.

+---------------+-----------------------+----------------------+
| Source        | Nominal edges/window  | Live at or above     |
+===============+=======================+======================+
| reference     | 49.15                 | 45                   |
+---------------+-----------------------+----------------------+
| link clock    | 245.76                | 235                  |
+---------------+-----------------------+----------------------+

The select drives ``ref_select`` and ``substitute_link`` of ``tsf_clocks``. In
automatic mode, on the reference, a window below threshold moves PLL UL to a
live link, or to the oscillator PLL when no link is live. The link is the
lowest live one of the preferred mask of ``REFERENCE_CONTROL``, or the lowest
live one when no preferred link is live. On a link, the select stays only
while that link is live and otherwise chooses again. On the oscillator, a link
is taken as soon as one is live. The mode of ``REFERENCE_CONTROL`` is copied
into the monitor at each window end, and modes 1 to 3 hold the select on the
reference, on a link or on the oscillator (document "Track Segment Finder
Board Interface", Section 6.2).
From a link or the oscillator the monitor returns to the reference after the
programmed number of live windows (reset value 512). Every link clock counts
as live for the first window after board reset, and the reference until it has
been judged.

The reference count runs on the tx clock, which stops while PLL UL is held in
reset or has not yet locked, so a window before lock would always find the
reference missing. The monitor therefore judges the reference only after PLL
UL has locked. The synchronized PLL UL lock is watched per window, and the
reference is judged from the window after the first one in which the lock
stayed high throughout. When PLL UL never locks, for example because the
reference is absent at power-up, the reference is judged after 8,192 windows
(16.8 ms, parameter ``LOCK_WAIT_WINDOWS``) and PLL UL then moves to a live
link. The lock wait assumes a PLL lock-in time of at most 15 ms, which has not
been checked against the device datasheet. Once judged, the reference stays
judged until the next board reset, so a loss of lock during a later switch
does not hold it live. Until the reference is judged, ``REFERENCE_STATUS``
reports it present.

The select, the window counters and the return setting are cleared by board
reset only. A host-domain reset leaves PLL UL on the input it runs from. The
monitor keeps its substitute flag for 64 windows after every switch, while
PLL UL reports no lock and while the reference is missing. A second flag,
``link_settled``, is high on a link substitute once the hold has run out with
PLL UL locked, and arms the reload. Both flags leave the monitor from flops,
because they cross into the tx domain.

4 Resets
========

4.1 Generation
--------------

Board reset is the ``board_reset_n`` pin, asserted asynchronously and released
through four flops on the oscillator. It also resets the three PLLs. Every
other domain has a hold term registered on the oscillator and a synchronizer
in its own clock that asserts at once and releases after four of its cycles.
PLL readiness is sticky: tx and core are released once PLL UL has been locked
for 256 host cycles, and a later loss of lock during a reference switch only
flags ticks, so the pipeline keeps running. A receive domain is held while its
link clock is not live. A reset requested for one domain is stretched to 16
host cycles. Requests come from the ``RESET`` register of the host port and,
in simulation, from the hook of Section 6.

The core configuration (wire masks, ``CORE_CONTROL``, ``DAQ_MODE``, the SRAM
registers and the event FIFO) is held by ``core_board_reset``, a copy of
board reset that asserts at once and releases after four core cycles. A
core reset never touches it.

4.2 Effect
----------

A reset of one domain clears only the logic of that domain. Every port
between two domains is built so that the side that stays out of reset sees it
idle, or sees the last complete transfer, and never waits for an edge that the
reset has removed (the toggles, the commit pointer of the receive ring and the
edge counters have no reset for this reason). The table below gives, for each
domain and each of its ports, what a reset of that domain alone clears and
what the other side of the port sees. Release times are those of Section 4.1.

+---------+------------------+-------------------------------+-------------------------------------+
| Domain  | Port             | Cleared                       | Other side sees                     |
+=========+==================+===============================+=====================================+
| board   | every port       | every domain, the three PLLs, | tx, core and sram clocks stop until |
|         |                  | PLL readiness, request        | PLL UL and LL lock again; PLL UL    |
|         |                  | stretchers, monitor select,   | starts on the reference; the links  |
|         |                  | windows, return delay and     | train again (about 2,000 ticks);    |
|         |                  | reference judgement, core     | the control port is quiet for its   |
|         |                  | configuration, event FIFO,    | full time; table contents in EBR    |
|         |                  | reference and shell registers | are kept                            |
+---------+------------------+-------------------------------+-------------------------------------+
| host    | RGMII transmit   | MAC transmit, a frame in      | a reply in flight is lost;          |
|         |                  | flight is cut                 | ``phy_reset_n`` low while held      |
+         +------------------+-------------------------------+-------------------------------------+
|         | receive ring     | control engine, session       | eth_rx keeps writing; frames        |
|         | (eth_rx)         | table, cache valid bit,       | waiting in the ring when the reset  |
|         |                  | session counter               | starts are discarded uncounted;     |
|         |                  |                               | every datagram after the release    |
|         |                  |                               | is dropped for the quiet time and   |
|         |                  |                               | counted in ``RX_DROPPED``           |
+         +------------------+-------------------------------+-------------------------------------+
|         | configuration    | host side of the bridge       | an access in flight completes in    |
|         | bridge (core)    |                               | the core and its answer is dropped; |
|         |                  |                               | the next access is answered         |
|         |                  |                               | RESOURCE_BUSY until that            |
|         |                  |                               | acknowledge has returned            |
+         +------------------+-------------------------------+-------------------------------------+
|         | event readout    | datagram builder,             | the core keeps filling the event    |
|         | (core)           | ``readout_enable``; the read  | FIFO; no word is taken until        |
|         |                  | pointers are kept             | ``readout_enable`` is set again,    |
|         |                  |                               | and reading resumes at an event     |
|         |                  |                               | boundary                            |
+         +------------------+-------------------------------+-------------------------------------+
|         | flash, MDIO      | flash reader, MDIO master     | ``qspi_cs_n`` high while held; the  |
|         |                  |                               | MAC and IP addresses are read again |
|         |                  |                               | from the first cycle after release  |
+         +------------------+-------------------------------+-------------------------------------+
|         | reference        | nothing                       | select, return delay and the        |
|         | monitor, tx      |                               | reference registers are kept, so    |
|         |                  |                               | PLL UL stays on its input           |
+---------+------------------+-------------------------------+-------------------------------------+
| eth_rx  | RGMII receive    | MAC receive, a frame in       | after the release the MAC waits for |
|         |                  | flight is dropped             | an idle line before it hunts a      |
|         |                  |                               | frame                               |
+         +------------------+-------------------------------+-------------------------------------+
|         | receive ring     | write position                | host sees no new and no partial     |
|         | (host)           |                               | frame, because the commit pointer   |
|         |                  |                               | is kept; the session is kept        |
+---------+------------------+-------------------------------+-------------------------------------+
| tx      | reference pin    | decoder, local tick, event    | tick number counts from 0 and is    |
|         |                  | count, confirmation           | unconfirmed until the next good     |
|         |                  |                               | broadcast word                      |
+         +------------------+-------------------------------+-------------------------------------+
|         | tick crossing    | marker, tick record and its   | no fresh record, so the core counts |
|         | (core)           | serial bit                    | its own ticks and flags them; it    |
|         |                  |                               | takes the numbers of the records    |
|         |                  |                               | again from the first fresh one      |
+         +------------------+-------------------------------+-------------------------------------+
|         | result crossing  | output buffers and tags       | core results keep being written; a  |
|         | (core)           |                               | slot not written since the reset    |
|         |                  |                               | leaves zero and flagged             |
+         +------------------+-------------------------------+-------------------------------------+
|         | linker and       | serializers                   | lanes idle low while held           |
|         | momentum pins    |                               |                                     |
+         +------------------+-------------------------------+-------------------------------------+
|         | monitor (host)   | ``substitute_seen``; the      | monitor unaffected                  |
|         |                  | reference edge count runs on  |                                     |
+---------+------------------+-------------------------------+-------------------------------------+
| core    | tick crossing    | core tick count, local tick,  | the count waits up to two ticks for |
|         | (tx)             | accept fields                 | a marker; the local tick is taken   |
|         |                  |                               | from the first fresh record         |
+         +------------------+-------------------------------+-------------------------------------+
|         | result crossing  | engines, reducers, flag delay | results captured while held go out  |
|         | (tx)             | line (set)                    | zero and flagged; the 27 ticks      |
|         |                  |                               | whose pipeline was cleared are      |
|         |                  |                               | flagged                             |
+         +------------------+-------------------------------+-------------------------------------+
|         | link buffers     | core side of the hit path     | receivers keep writing; every lane  |
|         | (rx)             |                               | is masked and every link lost for   |
|         |                  |                               | the first ticks after the release   |
+         +------------------+-------------------------------+-------------------------------------+
|         | configuration    | counters of spaces 0x3 and    | every core access is answered       |
|         | bridge (host)    | 0x4; masks, ``CORE_CONTROL``, | RESOURCE_BUSY and writes nothing;   |
|         |                  | ``DAQ_MODE`` and SRAM         | ``LINK_LOSS_FLAGS`` takes no flags  |
|         |                  | registers are kept            |                                     |
+         +------------------+-------------------------------+-------------------------------------+
|         | event FIFO       | accept queue and copy; the    | the events of accepts still queued  |
|         | (host)           | events in the FIFO are kept   | are lost, later events keep their   |
|         |                  |                               | numbers                             |
+         +------------------+-------------------------------+-------------------------------------+
|         | SRAM FIFOs and   | core side of the SRAM unit    | a running record or playback ends   |
|         | command (sram)   |                               | with ``status_aborted``             |
+---------+------------------+-------------------------------+-------------------------------------+
| rx l    | lanes of link l  | delay sweep, framing, lock,   | the link retrains (about 1,900      |
|         |                  | ``LINK_CRC_ERRORS_l``,        | ticks)                              |
|         |                  | ``LINK_LOCK_LOSSES_l``        |                                     |
+         +------------------+-------------------------------+-------------------------------------+
|         | link buffer      | write count (Gray code        | the count stops, so the core        |
|         | (core)           | restarts at 0)                | declares link l lost after two      |
|         |                  |                               | ticks and masks and flags it until  |
|         |                  |                               | the new lock report; the other      |
|         |                  |                               | links are unaffected                |
+         +------------------+-------------------------------+-------------------------------------+
|         | monitor (host)   | nothing, the edge counter     | link l stays live, so a substitute  |
|         |                  | has no reset                  | on link l is kept                   |
+---------+------------------+-------------------------------+-------------------------------------+
| sram    | SRAM FIFOs and   | SRAM controller, both FIFOs   | the run ends with                   |
|         | command (core)   | and the command handshake     | ``status_aborted``; the registers   |
|         |                  |                               | are kept and a new ``SRAM_CONTROL`` |
|         |                  |                               | write starts a full run             |
+         +------------------+-------------------------------+-------------------------------------+
|         | SRAM pins        | address and control registers | ``sram_ce_n`` and ``sram_oe_n``     |
|         |                  |                               | high; ``sram_dq`` floats once the   |
|         |                  |                               | last write has left                 |
+---------+------------------+-------------------------------+-------------------------------------+

A tx reset also clears the stored link arrival offsets and the tick reload
(specification, Section 11.2), so an outage that starts after it stays
flagged until the reference returns.

A core reset keeps the latency. The local tick is restored from the tick
record at the first tick boundary after the reset, every stage restarts
empty, and the flag delay line starts fully set, so the 27 ticks whose
pipeline was cleared leave flagged. A tx reset keeps the latency from the
first good broadcast word after it, at most 64 ticks later, and every frame
in between is flagged.

4.3 Reset tests
---------------

Each domain is reset alone over ``RESET`` in mid-traffic by a board test of
the top-level testbench, and the board reset by its pin. The reset is watched
at its synchronizer, and each test puts an access on the domain's ports in
the evaluation in which the reset ends, so it is taken in the first cycle
after it. Every linker and momentum frame is compared with the model
throughout, with the latency measured on every non-zero frame. The cases and
their results in both images are listed below. They come from the release
run of commit 6890205, in which all 31 board tests passed in the 144-engine
stereo image and in the axial image (run record "Releases", Section 6.5).
The board tests reset_crossing_core and reset_crossing_tx, added after that
run, reset the core 30 times and tx 30 times at every cycle of the tick and
check that the results and the tick record never change within the windows
of Sections 2.2 and 2.3 and that the linker frames of the cleared ticks
leave empty and flagged.

+--------------+-----------------------------------------------+---------------------------------+
| Test         | Access after the release and checks           | Result                          |
+==============+===============================================+=================================+
| reset_core   | mask write in the first core cycle, accepts   | pass                            |
|              | in the two ticks after the reset rose, a core |                                 |
|              | read queued behind the request (OK or         |                                 |
|              | RESOURCE_BUSY), tracks on the masked wire     |                                 |
+--------------+-----------------------------------------------+---------------------------------+
| reset_tx     | accepts in the two ticks after the reset      | pass                            |
|              | rose; frames free only while flagged, event   |                                 |
|              | numbers and accept ticks right or missing     |                                 |
+--------------+-----------------------------------------------+---------------------------------+
| reset_rx0 to | link frames arrive from the first rx cycle;   | pass (through the retrain with  |
| reset_rx3    | link masked until it retrains, other links    | ``--long`` in stereo only, on   |
|              | valid and unflagged throughout                | an earlier tree)                |
+--------------+-----------------------------------------------+---------------------------------+
| reset_sram   | record cut by the reset, a new record written | pass                            |
|              | through the hook in the first core cycle,     |                                 |
|              | every tick of it against the core's hits      |                                 |
+--------------+-----------------------------------------------+---------------------------------+
| reset_host   | 30 datagrams back to back behind the request, | pass                            |
|              | accepts during the reset; every datagram      |                                 |
|              | after the release dropped and counted,        |                                 |
|              | ``flash_ok`` and a new session after the      |                                 |
|              | quiet time, every event read out              |                                 |
+--------------+-----------------------------------------------+---------------------------------+
| reset_eth_rx | reset inside a long datagram, then a request  | pass                            |
|              | whose preamble starts in the first eth_rx     |                                 |
|              | cycle after a second reset                    |                                 |
+--------------+-----------------------------------------------+---------------------------------+
| reset_board  | datagram sent at the release (dropped in the  | pass                            |
|              | quiet time), masks and monitor settings back  |                                 |
|              | to reset values, frames against the model     |                                 |
|              | after the links have trained                  |                                 |
+--------------+-----------------------------------------------+---------------------------------+

The SRAM record started after the release reaches the SRAM at the next tick
boundary, as every record does, so no SRAM cycle follows the release
directly. The rx tests stop 300 ticks after the reset in CI, while the link
is still training.

5 Clock-Domain Crossings
========================

Every clock-domain crossing of the design is listed below, grouped by
method, with the bound on its routed arrival and the number of capture
register bits that the RTL gives it. The rows of ``flow/cdc_allowed.txt``
hold the same classes. A bound is a whole number of periods of the clocks
constrained in ``flow/clocks.txt``, less a skew allowance of 0.50 ns between
two global clock networks, which is assumed because nextpnr gives every
clock network zero delay. A level, a reset release or a held word is bounded
by one capture cycle and a Gray-coded count or a toggle by one source cycle.
The tick record and the results are bounded by 4 and 6 tx cycles, the whole
cycles within the 4.3 and 6.7 that the schedule of Section 2 leaves between a
change and its sample. The write
count of each link is bounded at 2.0 ns into its first flop instead, the
figure that the arrival limit of the specification (Section 2.5) allows for
this step.

nextpnr takes no multicycle or maximum-delay constraint, so
``scripts/cdc_report.py`` checks every place-and-route run from the routed
netlist, the SDF file and the timing report that nextpnr writes. For each
register input it walks the combinational cone back to the launching
registers, so a crossing that passes a LUT with inputs of the capture domain
(an enable, a multiplexer with the register's own value, a synchronous reset
in the LUT) is found as well as one into a flop. The arrival from each
launching domain is the longest sum of clock-to-output, cell and routed net
delays of the SDF file plus the setup time of the capture pin. The check
fails on a crossing that no row matches, on an arrival above its bound, on an
arrival that cannot be computed, on a row that matches fewer capture
registers than its count, and when the computed arrivals of any endpoint or
the worst path of any clock pair differ from those of the timing report.
nextpnr 0.11.1 reports only the worst path of each clock pair, so the report
alone cannot bound every crossing. A LUT RAM has no timing arc from its write
clock to its read data, so a crossing through LUT RAM contents has no arrival
and fails the check. No such crossing exists in either image: the result
slots of the output links are written and read in the tx domain.

The register counts are those of the RTL. A LUT RAM bit counts once, at its
write data pin. The SDF file must be written by the routing run itself,
because nextpnr 0.11.1 gives the second LUT of a carry pair the carry delays
of the first when it reloads a routed netlist, and the check then fails on
the comparison with the timing report.

The crossings are listed below.

+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| Signal                                 | From    | To      | Method                         | Bound    | Bound ns | Registers  |
+========================================+=========+=========+================================+==========+==========+============+
| Tick and results, held words                                                                                                   |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| tick marker                            | tx      | core    | two flops                      | 1 core   | 10.39    | 1          |
| (``tick_crossing.marker_q``)           |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| tick record (number, flag, accept      | tx      | core    | held 20 tx cycles, sampled at  | 4 tx     | 32.18    | 76         |
| fields, command) into ``local_tick``,  |         |         | the core tick start, at least  |          |          |            |
| ``tick_flag``, the serial bit and the  |         |         | 4 tx cycles after it changes,  |          |          |            |
| accept and command registers           |         |         | through LUTs that also take    |          |          |            |
|                                        |         |         | core inputs                    |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| linker and momentum results with flags | core    | tx      | held a core tick, sampled in   | 6 tx     | 48.52    | 66 stereo, |
| (``output_links``), into the LUT RAM   |         |         | tx phase 12, at least 6.7 tx   |          |          | 322 axial  |
| slots                                  |         |         | cycles after they change       |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| Levels through two flops, bound of one capture cycle                                                                           |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| core reset (``core_held_sync``)        | core    | tx      | two flops                      | 1 tx     | 7.67     | 1          |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| core reset                             | core    | host    | two flops                      | 1 host   | 7.50     | 1          |
| (``host.bridge.core_reset_sync``)      |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| link status for ``LINK_LOSS_FLAGS``    | core    | host    | two flops, levels held a tick  | 1 host   | 7.50     | 16         |
| (``host.link_sync``)                   |         |         | or more                        |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| substitute flag, ``link_settled``      | host    | tx      | two flops                      | 1 tx     | 7.67     | 2          |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| ``retrain_request`` of link l          | core    | rx l    | two flops, held until the lock | 1 rx     | 7.83     | 4          |
|                                        |         |         | report                         |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| ``image_axial`` (``image_sync``)       | core    | tx      | two flops, static              | 1 tx     | 7.67     | 1          |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| ``image_axial`` (``host.image_sync``)  | core    | host    | two flops, static, the second  | 1 host   | 7.50     | 1          |
|                                        |         |         | bit is a constant              |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| Reset releases, asynchronous assert, bound of one capture cycle                                                                |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| ``core_board_reset`` (from             | host    | core    | four flops to release          | 1 core   | 10.39    | 4          |
| ``pll_reset``)                         |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| core reset (``core_hold_q``)           | host    | core    | four flops to release          | 1 core   | 10.39    | 4          |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| tx reset (``tx_hold_q``)               | host    | tx      | four flops to release          | 1 tx     | 7.67     | 4          |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| eth_rx reset (``eth_rx_hold_q``)       | host    | eth_rx  | four flops to release          | 1 eth_rx | 7.50     | 4          |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| sram reset (``sram_hold_q``)           | host    | sram    | four flops to release          | 1 sram   | 7.16     | 4          |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| rx l reset (``rx_hold_q[l]``)          | host    | rx l    | four flops to release          | 1 rx     | 7.83     | 16         |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| SRAM bridge reset                      | core    | sram    | four flops to release, FIFO    | 1 sram   | 7.16     | 4          |
| (``sram.bridge_hold``)                 |         |         | pointers and command state of  |          |          |            |
|                                        |         |         | both sides; the core reset     |          |          |            |
|                                        |         |         | enters from a register of the  |          |          |            |
|                                        |         |         | SRAM unit, one cycle after the |          |          |            |
|                                        |         |         | unit's run logic               |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| SRAM bridge reset                      | sram    | core    | as above                       | 1 core   | 10.39    | 4          |
| (``sram.bridge_hold``)                 |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| Gray-coded counts and toggles through two flops, bound of one source cycle                                                     |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| reference edge count                   | tx      | host    | free-running, no reset         | 1 tx     | 7.67     | 8          |
| (``reference_gray``)                   |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| link edge counts (``link_gray``)       | rx      | host    | free-running, no reset, 10     | 1 rx     | 7.83     | 40         |
|                                        |         |         | bits per link                  |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| write count of link l                  | rx l    | core    | 8 bits, first flop             | 2.0 ns   | 2.00     | 32         |
| (``write_count_gray``,                 |         |         | ``buffer.count_first`` beside  |          |          |            |
| ``link_count_gray``)                   |         |         | the receiver, bound from the   |          |          |            |
|                                        |         |         | arrival limit                  |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| CRC-error and lock-loss counts of link | rx l    | core    | 16 and 16 bits                 | 1 rx     | 7.83     | 128        |
| l (``crc_error_gray``,                 |         |         |                                |          |          |            |
| ``lock_loss_gray``)                    |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| link write counts for the tick reload  | rx      | tx      | 8 bits per link                | 1 rx     | 7.83     | 32         |
| (``link_count_gray``,                  |         |         |                                |          |          |            |
| ``arrivals.count_sync``)               |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| DAQ event count                        | core    | host    | 16 bits                        | 1 core   | 10.39    | 16         |
| (``daq.event_count_gray``)             |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| DAQ FIFO read count                    | host    | core    | 15 bits                        | 1 host   | 7.50     | 15         |
| (``daq.read_count_gray``)              |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| record FIFO write pointer, playback    | core    | sram    | 10, 10 and 1 bits              | 1 core   | 10.39    | 21         |
| FIFO read pointer, SRAM command        |         |         |                                |          |          |            |
| request toggle                         |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| playback FIFO write pointer, record    | sram    | core    | 10, 10 and 1 bits              | 1 sram   | 7.16     | 21         |
| FIFO read pointer, SRAM command        |         |         |                                |          |          |            |
| acknowledge toggle                     |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| Handshakes and held words, bound of one capture cycle                                                                          |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| ``lock_report`` of link l              | rx l    | core    | two flops, four-phase          | 1 core   | 10.39    | 4          |
|                                        |         |         | handshake with                 |          |          |            |
|                                        |         |         | ``retrain_request``            |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| configuration request toggle, address, | host    | core    | toggle through two flops,      | 1 core   | 10.39    | 56         |
| data, write, read and long flags       |         |         | words held until the           |          |          |            |
|                                        |         |         | acknowledge                    |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| configuration acknowledge toggle, read | core    | host    | toggle through two flops,      | 1 host   | 7.50     | 35         |
| data, status                           |         |         | words held until the next      |          |          |            |
|                                        |         |         | request                        |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| receive ring commit pointer, free      | eth_rx  | host    | word of 13 bits with request   | 1 host   | 7.50     | 16         |
| acknowledge, drop toggle               |         |         | toggle through two flops; drop |          |          |            |
|                                        |         |         | toggle with edge detect        |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| receive ring free pointer, commit      | host    | eth_rx  | word of 13 bits with request   | 1 eth_rx | 7.50     | 15         |
| acknowledge                            |         |         | toggle through two flops       |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| SRAM command words (mode, start        | core    | sram    | held from before the request   | 1 sram   | 7.16     | 21         |
| address), loaded through the pointer   |         |         | toggle until the acknowledge   |          |          |            |
| mux                                    |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| SRAM run words (layout, loop flag,     | core    | sram    | held for the whole run         | 1 sram   | 7.16     | 41         |
| loop length, loop start address)       |         |         |                                |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| No clocked launch or no timing path, not seen by the check                                                                     |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| reference pin samples                  | pin     | tx      | fabric flops on both tx edges  | none     |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| PLL UL, UR and LL lock                 | PLLs    | host    | two flops, level               | none     |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| link alignment buffer (DP16KD)         | rx      | core    | slot used only when the write  | none     |          |            |
|                                        |         |         | count taken on the read of its |          |          |            |
|                                        |         |         | first word shows it complete   |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| receive ring bytes                     | eth_rx  | host    | byte read only after the       | none     |          |            |
|                                        |         |         | commit                         |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| event FIFO words (EBR)                 | core    | host    | word read only after the event | none     |          |            |
|                                        |         |         | count has crossed              |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+
| SRAM FIFO storage (DP16KD)             | core,   | sram,   | word read only after its write | none     |          |            |
|                                        | sram    | core    | pointer has crossed            |          |          |            |
+----------------------------------------+---------+---------+--------------------------------+----------+----------+------------+


The SRAM data port moves its words through the two SRAM FIFOs and starts each
access with the command toggle, so it adds no crossing of its own.

6 Pin Levels in Reset and Simulation Hook
=========================================

The pins below have a defined level during a reset, the reset value of the
flop that drives them. The RGMII transmit pins were not checked in reset. ``sram_cke_n`` stays low (clock enabled) at all times, in every reset
too. The SRAM parts are kept idle by ``sram_ce_n`` high, so a write that a
part has already taken still receives its data two cycles later. While PLL LL
is held by board reset ``sram_clk`` stops and every SRAM pin keeps its last
level.

+--------------------------------------------+------------------------------------+
| Pins                                       | Level in reset                     |
+============================================+====================================+
| ``phy_reset_n``                            | 0 in host reset                    |
+--------------------------------------------+------------------------------------+
| ``qspi_cs_n``                              | 1 in host reset                    |
+--------------------------------------------+------------------------------------+
| ``sram_ce_n``, ``sram_oe_n``               | 1 in sram reset                    |
+--------------------------------------------+------------------------------------+
| ``sram_cke_n``                             | 0, also in every reset             |
+--------------------------------------------+------------------------------------+
| ``sram_dq``                                | floating in sram reset once the    |
|                                            | last write has left                |
+--------------------------------------------+------------------------------------+
| ``linker_lane``, ``momentum_lane``         | 0 in tx reset                      |
+--------------------------------------------+------------------------------------+

Under ``SIMULATION`` the shell also contains ``tsf_shell_sim_port``. A
testbench sets its ``*_request`` and ``reset_pulse`` variables through
Verilator public access. Its configuration writes enter the core
configuration bus beside those of the host port and get no answer, its table
access request is ORed into ``CORE_CONTROL.table_access``, and its reset
pulses are ORed into the requests of the ``RESET`` register. It must not be
used while the host port has a core access outstanding. Synthesis ties it
off.

7 Verification
==============

The unit tests in ``tests/unit/shell`` run with ``make -C tests/unit/shell
test``. Their results are listed below. They come from commit d07e903
(4 passed, 0 failed, run record "Top-Level Testbench on tsf_top",
Section 12), whose shell sources release 1.0 and release 2.0 keep.

+----------------+---------------------------------------------------------+--------+
| Test           | Content                                                 | Result |
+================+=========================================================+========+
| decoder        | reference phase stepped over one period in 40 steps of  | pass   |
|                | 0.25 samples, 25,000 ticks each (10^6 ticks): every     |        |
|                | accept, event number, tick number and command exact,    |        |
|                | local tick start fixed 6 tx cycles after the mark; the  |        |
|                | same 40 phases, 2,500 ticks each, with every edge moved |        |
|                | at random by up to 0.5 samples: the same checks;        |        |
|                | edges drifting by +10 and by -10 samples (one reference |        |
|                | period) over 3,000 ticks each: every local tick 20 tx   |        |
|                | cycles with consecutive numbers through the realigns,   |        |
|                | every accept exact; one extra and one lost accept bit   |        |
|                | give one repeat and one gap; a 40-tick outage keeps the |        |
|                | tick count running; a T in place of a word bit ends the |        |
|                | word, the count runs on flagged to the next word; edges |        |
|                | on the sample boundary, seen on either sample, with a   |        |
|                | missing rising edge (16 runs, the next word confirms)   |        |
|                | and with rising edges late for hundreds of cycles       |        |
+----------------+---------------------------------------------------------+--------+
| output_links   | CRC-6 and CRC-8 against an independent model, bit order | pass   |
|                | by hand-built stream, stereo idle frames, core held in  |        |
|                | reset, tick number reload, local phase moved forward by |        |
|                | 7 and back by 4 tx cycles through the jump inputs,      |        |
|                | moved from phase 5 onto phases 16 to 19 (empty flagged  |        |
|                | frames after 17 to 19) and from phases 17 and 18 onto 0 |        |
+----------------+---------------------------------------------------------+--------+
| shell          | power-up with the tx and core clocks stopped until PLL  | pass   |
|                | UL locks, select kept on the reference throughout;      |        |
|                | reference loss, host-domain reset alone on a substitute,|        |
|                | substitute link stopped (to the next link and to the    |        |
|                | oscillator), link restart, return after 20 windows, tx  |        |
|                | and core resets alone, board reset, core tick length    |        |
|                | and number against the tx tick; automatic mode with     |        |
|                | mask 0x8 (link 3 taken) and 0xC with link 3 stopped     |        |
|                | (link 2, then link 0 when link 2 stops); mode 2 with    |        |
|                | the reference live (link 1, flagged through the switch  |        |
|                | hold, clear after the reload, link 0 when link 1        |        |
|                | stops); mode 3 (oscillator, every tick flagged); mode 1 |        |
|                | with the reference stopped (kept, reported missing,     |        |
|                | every tick flagged); every mode write moved the select  |        |
|                | within 2.05 us; power-up without a reference: PLL UL    |        |
|                | never locks, link 1 taken after 8,193 windows           |        |
+----------------+---------------------------------------------------------+--------+
| outage         | reference removed for 1 ms and for 12 ms, host clock at | pass   |
|                | +100 and at -100 ppm, every link live, tx and core off  |        |
|                | their rate after every switch so that the local tick    |        |
|                | slips by -20 (one tick), +48, +1.2, -48, -240 (12       |        |
|                | ticks) and +3.6 tx cycles: link 0 taken within two      |        |
|                | windows; reload done 0.10 to 0.21 us after the switch   |        |
|                | hold, with one move for every slip beyond 2 tx cycles;  |        |
|                | local tick on the link within 1.2 tx cycles of its      |        |
|                | place before the loss; a core reset on the reloaded     |        |
|                | link; return to the reference 513.0 to 513.8 windows    |        |
|                | after the line came back; every tick flagged from the   |        |
|                | loss to the reload and none after it on the link, every |        |
|                | tick flagged again from the return to the next good     |        |
|                | word (clear 1.8 to 4.9 us after the hold); no unflagged |        |
|                | tick off its mark and no unflagged cut tick             |        |
+----------------+---------------------------------------------------------+--------+

The outage test (``make -C tests/unit/shell outage``) models a relock of PLL
UL as 20 us with the lock low after every switch, and runs tx and core at a
given offset from their rate for a given time after the switch. The link
write counts are driven by the bench, one step per master tick at a fixed
delay per link, and the tx and core clocks are otherwise ideal. The 1 s
outage of the review case R3 is run as 12 ms, because no shell counter
distinguishes the two once the 16-bit tick number has wrapped (every
10.9 ms). The shell test holds no core, no links and no model, so the checks
of R3 on masked wires, model compare and a latency of 32 ticks across the
outage are not made, and neither is the oscillator substitute at +-100 ppm
with every link lost. The shell test has no tx reset and no link retrain
during an outage, which the top-level tests below cover, and a drift of the
link delay is not tested anywhere. The local tick of
each test is taken to its nearest mark and may lie up to 9 tx cycles from
7.5 tx cycles after it, so a slip shorter than that is seen only in the move
count and the place after the reload.

The output frames of the output links with their own copy of the local phase
were compared, cycle by cycle, with those of the earlier sources, in which
the output links read the decoder's phase, together with every decoder
output, over 4 x 10^6 tx cycles each of a steady reference, a drift of plus
and minus 3 x 10^-3 samples per cycle, line glitches and outages, and a line
of random pulses (131,917 jumps of the local phase). No output differed. This
comparison is not part of the committed tests, because it needs the earlier
sources.

The top-level testbench runs ``r5_phase`` and ``startup`` among its twelve
tests. All twelve passed in the 144-engine stereo image and the axial image
in the release run of commit 6890205 (run record "Releases", Section 6.5),
and in the 136-engine build on commit 3b4a8f3 (run record "Top-Level
Testbench on tsf_top", Section 13). The
``r5_phase`` test sweeps the phase of PLL UL by one reference period in one
direction over 600 ticks of traffic and compares every output frame with the
model. The ``startup`` test keeps the monitor's reset return delay of 512
windows, so PLL UL must start on the reference for the ticks to leave
unflagged. The long run of ``r5_phase`` over 1,007,868 ticks is one of the
rate runs (``make rates``, part of ``make release``). It passed in both
images in the release run of commit 6890205, with 0 mismatches and latency
32 in 273,720 of 273,720 stereo and 272,663 of 272,663 axial frames, and in
release 1.0 (run record "Releases", Sections 6.5 and 8.3).
The following cases are not tested at the top level: a sweep in the other
direction, a move of the local tick after the first lock, and a reload that
arrives after local phase 16 while the decoder trails by 3 tx cycles or more
(covered by the decoder unit test only).

The top-level board tests ``outage_plus`` and ``outage_minus`` remove the
reference in mid-traffic for 1,200 ticks (0.2 ms) in CI and for 6,000 ticks
(1 ms) with ``--long``, with the oscillator period 100 ppm longer and shorter
than that of the reference and links. PLL UL runs from link 0, link 0's clock
stops for 40 ticks and link 1 takes over, the core is reset during the
outage, and accepts fall before, during and after it. In both images every
unflagged frame matched the model at 32 ticks, no lane of a running link was
masked, the select reached link 0, link 1 and the reference again, and the
events after the return carried their own numbers, with the seven accepts of
the outage as gaps. The 1 ms form takes about 45 s per test, so CI runs the
short one, and it passed in both images.

Four more board tests take the reload to its limits (run record "Reference
Outage Limits"). ``outage_osc_plus`` and ``outage_osc_minus`` stop every link
after the reload on link 0, so PLL UL walks down the links to the oscillator,
and restart them, so the tick is reloaded once a link has retrained.
``outage_retrain`` retrains link 0 during the outage while the other links are
down, with PLL UL 2% slow for 50 ticks after the switch, so the reload must
move the tick by one from link 0's offset alone. ``outage_tx_reset`` resets
the tx domain on the reloaded link. Each checks the shell flag of every core
tick against the table of the specification, Section 11.2, every unflagged
frame against the model and the latency after the return. The short forms run
in CI and the long forms, with 1 ms on the oscillator, with ``--long``. All
passed in both images.

A 1 s outage takes 4.6 hours or more at the top level and is not run there.
It runs on a bench of the shell with the link receivers, alignment buffers and
formatter, with the model in place of the segment pipeline (``make -C
tests/unit/shell links-outage``, about 20 minutes per run, outside CI). It
checks the tick number of every unflagged core tick against the master, the
formatter input of every unflagged tick against the frames sent, and every
output frame against the model, and it passed at +100 and -100 ppm in both
images.

``outage_events`` puts accepts into the first 64 ticks after the line
returns. Those decoded before the next good broadcast word are dropped, so
they show as gaps. ``outage_slip`` holds PLL UL unlocked and 2% slow for 50
ticks after it leaves the reference, so the local tick falls one behind, and
checks every core tick number from 64 ticks after the end of the switch hold
to the return of the reference. The reload from link arrivals waits for the
end of the hold (131 us), so the outage of this test is 1,600 ticks. Both
pass in stereo and axial. ``word_edges`` counts good broadcast words with the
tx samples on the reference edges, where the PLL model puts them, and again
half a sample off the edges. It finds 20 of 20 in 640 ticks at both phases in
stereo and axial, against 1 of 20 on the edges before the correction of the
width count (specification, Section 3.1). Every other outage and reset test
runs with the PLL UL outputs moved by half a sample (2.083 ns).

``make -C tests/unit/shell lint`` runs Verilator with ``-Wall`` on the whole
design for both images, with and without ``SIMULATION``, and ``synth`` runs
``synth_ecp5`` on both images with the shell kept as its own module. Both
images were accepted by yosys, and the shell came out with the same cell
counts in both (1,156 LUT4, 1,587 flip-flops and 86 LUT RAMs in stereo). The
lint reported no warning in the shell, ``tsf_core`` or ``tsf_top``, but
failed on warnings in other units. These lint and synthesis results were
taken before the local tick of Section 2.1 was added and have not been
repeated since.

The first decoder sweep holds the phase during a run, and its edges carry no
jitter. The second moves every edge at random, so that an edge near a sample
boundary is seen on either sample, as the PLL model of the top level also
gives with the samples on the reference edges. A high phase whose rising edge
is seen a sample late can then read a sample short, which the bins of the
specification do not take. Before the width count was corrected, the decoder
failed at 30 of the 40 phases of the second sweep, and ``word_edges`` lost 19
of 20 words. The other top-level tests confirm the tick once and then need no
further word, which hid it. The edge grid of Section 3.1 of the specification
moves only on an edge that cannot lie on its boundary. With the edges moved
by up to 0.3, 0.28, 0.26, 0.2, 0.1, 0.05 and 0.02 samples instead of 0.5,
none of the 40 phases failed (2,500 ticks each, scratch build of the unit
testbench). These shorter
moves are not part of the committed test. Apart from the lock and rate model
of the outage tests, the tests drive ideal clocks, so no PLL phase transient
is simulated.

``make -C tests/unit/shell planted`` plants twenty-one faults in copies of the
shell sources and fails unless each is caught. All twenty-one were caught,
including a tick number counted instead of taken from the mark at a realign
(decoder), a local tick that follows every realign (decoder), a width count
that ignores a rising edge seen late, an accept bit of three samples taken
without settling, an edge grid dropped at a missing edge and a broadcast
word that runs on through a sequence error (decoder), a reference judged before PLL UL
lock (shell), a return after 8 windows (outage), a phase copy of the output
links that ignores the jump, a linker read used after a move past phase 16
(output_links), a mode or a mask that never reaches the monitor (shell), a
reload taken as done without a move, a comparison that ignores whole ticks and
no flag after a jump (outage).

8 Tick Recovery on a Substitute
===============================

A relock of PLL UL onto a substitute can slip the local tick against the
links (row S1 of the document "Design Review of the Board Plan"). The local
tick is then reloaded from the arrivals of the link frames by the rule of the
specification, Section 11.2, in ``tsf_tick_reload`` in the tx domain.

Each receiver's write count (``write_count_gray``, 8 bits, Gray code) leaves
its flop in the receive domain and reaches the shell as ``link_count_gray``
through ``tsf_hit_path``, ``tsf_core`` and ``tsf_top`` without logic. The
shell synchronizes the four counts with two flops each, converts them to
binary in a third, and takes an arrival when a count steps by one for the
second time in a row. The arrival is seen a fixed number of tx cycles after
the receiver updates its count, and the same delay applies when the offset
is measured, so it cancels. A count sampled while it jumps, after a restart of
its receiver, is never taken as an arrival.

The comparison of an arrival with its offset takes three registered steps.
A move is sent to the decoder as a strobe with the phase and number that the
local tick must show two cycles later, five cycles after the arrival was
seen, and the decoder sets its own tick and the local tick together through
the jump of Section 2.1, so the output links follow it. Arrivals are ignored
until the moved tick shows. The reload is armed by ``link_settled`` and
cleared when it falls. The records of the two ticks after any jump of the
local phase, a move or a follow, are flagged, because the core realigns its
tick only at the next marker and the tick that is cut there could otherwise
carry an unflagged record.

In the outage test (Section 7) the reload was done 0.10 to 0.21 us after the
switch hold ended, and the local tick sat within 1.2 tx cycles of its place
before the loss for slips of 1.2 to 240 tx cycles.
