=====================================
Track Segment Finder Board Interface
=====================================

1 Design
========

The board is controlled and read out over gigabit Ethernet. The shell carries
an RGMII MAC, IPv4, UDP and an ARP responder in the host domain (125 MHz), a
control engine that executes register and table requests, and a readout
packetizer that sends DAQ events. Two UDP ports are used. The control port
carries requests and replies with session and sequence numbers, and every new
request is executed exactly once. The readout port carries events without
retransmission, and every event carries its event number.

Every register and table of the board is reached through one 24-bit word
address space. The shell registers sit in the host domain. Spaces 0 to 5 are
forwarded over the core configuration bus into the core domain, where one
responder answers every access.

The rules of the control port were model-checked in Murphi before the RTL was
written (Section 9). Where two requests can meet on one address or resource,
Section 8 gives the outcome.

1.1 Board ports
---------------

Both images have the ports of ``tsf_top`` listed below. The last column names
the section that defines the frame or signal format, in the specification
(Track Segment Finder Board Specification) or in this document. The balls and
banks are given in the pinout document (Track Segment Finder Board: Pinout,
Section 4).

==============  ==========  =====  =====  =========  ==========================
Port            Group       Dir    Width  Clock      Format
==============  ==========  =====  =====  =========  ==========================
link_clk        input       in     4      rx l       forwarded 240 MHz clock of
                links                                link l, specification 2.1
                                                     Lane frame
link_lane       input       in     12     rx l       lane 3l + k of link l,
                links                                specification 2.1 Lane
                                                     frame
ref_in          reference   in     1      ref        24 MHz reference, PLL UL
                                                     input, sampled on tx,
                                                     specification 3.1 Coding
linker_clk      linker      out    1      tx         forwarded 240 MHz clock,
                link                                 specification 9.1 Linker
                                                     link
linker_lane     linker      out    1      tx         specification 9.1 Linker
                link                                 link
momentum_clk    momentum    out    1      tx         forwarded 240 MHz clock,
                link                                 specification 9.2
                                                     Momentum link
momentum_lane   momentum    out    4      tx         specification 9.2
                link                                 Momentum link
osc_125         clock       in     1      host       125 MHz, host clock and
                                                     PLL UR input,
                                                     specification 11.1 Clock
                                                     domains
rgmii_txc       Ethernet    out    1      host       Section 2, RGMII with the
                                                     clock delay in the PHY
rgmii_tx_ctl    Ethernet    out    1      host       Section 2
rgmii_txd       Ethernet    out    4      host       Section 2
rgmii_rxc       Ethernet    in     1      eth_rx     Section 2
rgmii_rx_ctl    Ethernet    in     1      eth_rx     Section 2
rgmii_rxd       Ethernet    in     4      eth_rx     Section 2
mdc             PHY         out    1      host       ``MDIO`` register,
                management                           Section 6.2
mdio            PHY         inout  1      host       ``MDIO`` register,
                management                           Section 6.2
phy_reset_n     PHY         out    1      host       low while the host domain
                management                           is in reset
qspi_sck        flash       out    1      host       Section 2.1
qspi_cs_n       flash       out    1      host       Section 2.1
qspi_dq         flash       inout  4      host       Section 2.1, bit 0 out,
                                                     bit 1 in, bits 3:2 held
                                                     high
board_reset_n   reset       in     1      async      low resets the board,
                                                     Clocks and Resets 4.1
                                                     Generation
sram_clk        SRAM        out    2      sram       one per part, inverted,
                                                     specification 13 Record
                                                     and Playback
sram_addr       SRAM        out    19     sram       specification 13
sram_dq         SRAM        inout  72     sram       specification 13
sram_we_n       SRAM        out    1      sram       specification 13
sram_adv_ld_n   SRAM        out    1      sram       specification 13
sram_ce_n       SRAM        out    1      sram       specification 13
sram_oe_n       SRAM        out    1      sram       specification 13
sram_cke_n      SRAM        out    1      sram       low at all times
sram_bw_n       SRAM        out    8      sram       specification 13
==============  ==========  =====  =====  =========  ==========================

The level of each pin during a reset is given in the document "Clocks and
Resets", Section 6. After a board or host-domain reset the board reads its
addresses from the flash and answers no frame until the read is complete
(Section 2.1). The ``mdio`` pin is released and ``mdc`` is low until the
first write of ``MDIO``. After a tx reset every linker and momentum frame
carries the tick flag until the local tick number is confirmed by a good
broadcast word (specification, Section 9.3).

2 Network Layer
===============

2.1 Addresses
-------------

The board reads its MAC and IPv4 address from the user QSPI flash after every
board reset and every host-domain reset, with the READ command (0x03) at
15.625 MHz (host clock divided by 8). Until the read is complete every
received frame is dropped and counted in ``RX_DROPPED``. The record at flash
address 0x000000 is given below. A record with a wrong magic or CRC is
replaced by the fallback addresses, and ``SHELL_STATUS.flash_ok`` is cleared.

The flash record has the following layout.

======  =====  ======================================================
Offset  Bytes  Content
======  =====  ======================================================
0       4      magic 0x54 0x53 0x46 0x31 ("TSF1")
4       6      MAC address, first octet first
10      4      IPv4 address, first octet first
14      2      zero
16      4      CRC-32 (IEEE 802.3) of bytes 0 to 15, most significant
               byte first
======  =====  ======================================================

The fallback addresses are MAC 02:00:00:00:00:01 and IPv4 192.168.1.200.

2.2 Frames accepted
-------------------

The MAC accepts frames to the board's MAC address and the broadcast address
with a good FCS, 64 to 1,518 bytes long, without VLAN tag. The board answers
ARP requests for its IPv4 address and sends no ARP requests of its own. Every
reply goes to the source MAC, IPv4 address and UDP port of its request.
IPv4 packets with options, fragments, a wrong header checksum or a protocol
other than UDP are dropped and counted in ``RX_DROPPED``. ICMP is not
answered.

The UDP ports are given below.

============  ======  ===============================================
Port          Number  Use
============  ======  ===============================================
Control       6340    requests from the host, replies to the host
Readout       6341    source port of event datagrams
============  ======  ===============================================

The board checks the UDP checksum of every datagram to its IPv4 address when
the checksum is not zero. A datagram with a wrong checksum or UDP length is
dropped and counted in ``RX_DROPPED``, and a datagram to another port is
dropped without count. Readout datagrams are sent with checksum zero.

3 Control Port
==============

3.1 Sessions and sequence numbers
---------------------------------

A host opens a session with OPEN, issues its requests in the session and ends
it with CLOSE. The board assigns the 32-bit session number from a counter that
starts at 1 after reset and increments with every executed OPEN. A session is
owned by the source IPv4 address and UDP port of its OPEN. The board holds one
session at a time.

Each host keeps one 32-bit sequence number for all its requests. It increments
the number by one for every new request, including OPEN, and never restarts it
at a new session. A host has at most one request outstanding. It repeats the
request with the same sequence number when no reply arrives within its
time-out, and moves to the next number only after a reply, whatever its status.

The board keeps the session table and a reply cache of one entry. The session
table holds the owner address, the session number, the sequence number of the
last executed request and the session counter. The reply cache holds the key
(source address, operation, session, sequence number) and the full reply of
the last executed request.

3.2 Replay rule
---------------

The board decides the fate of each request in the order below, and the first
match applies.

====  =========================================  ==============================
Step  Condition                                  Action
====  =========================================  ==============================
1     key equals the reply cache key (OPEN:      duplicate, the stored reply is
      source address, operation and sequence;    sent again, nothing executes
      other requests: also the session)
2     OPEN, board free or owned by the same      execute, new session
      source address
3     OPEN, board owned by another address       reply BUSY, not executed
4     session is the owner's and sequence is     execute
      new, 1 to 2^31 - 1 past the last
      executed one (modulo 2^32)
5     session is the owner's, any other          dropped without reply,
      sequence                                   counted in ``STALE_REQUESTS``
6     any other request                          reply NOT_OWNER, not executed
====  =========================================  ==============================

An executed request writes the session table and the reply cache. Replies of
steps 3 and 6 are computed without state and are never cached. QUERY needs no
session. It is answered at once with the ID register and the ownership state,
and is neither executed nor cached.

A request answered BAD_REQUEST, BUSY or NOT_OWNER is not executed and leaves
the last executed sequence number as it was. The host still moves to its next
number, so its next request in the session arrives 2 or more past the last
executed number, and step 4 executes it. A late copy of the request that was
not executed changes nothing either. BAD_REQUEST follows from the datagram
alone, a request answered NOT_OWNER names a session that is not given out
again within the datagram lifetime, and a late copy of a refused OPEN is the
delayed OPEN of Section 3.3. A host can skip up to 2^31 - 2 numbers in a row.

A host that receives NOT_OWNER for a request it had sent before does not know
whether that request was executed (the board can have executed it and then
lost the session by reset or lease expiry). It opens a new session and reads
back what the request would have changed.

3.3 Session end
---------------

A session ends in one of four ways, listed below.

=================  ===========================================================
Event              Effect
=================  ===========================================================
CLOSE              executed and cached like any request, board free
OPEN of the owner  the owner's address opens again, the old session ends
lease expiry       10 s without an executed request of the owner, board free,
                   reply cache kept
reset              board or host-domain reset, see Section 3.4
=================  ===========================================================

The lease timer ends a session only while the request pipeline is empty
(Section 9.2).

A delayed copy of an old OPEN can execute again when the board is free and
the cache holds another key. It opens a session that no host uses. That
session is ended by the next OPEN of the same address or by lease expiry.
OPEN changes no register, so the copy has no other effect.

3.4 Reset and quiet time
------------------------

Board reset and host-domain reset clear the session table, the cache valid
bit and the session counter, and reload the addresses from flash. After either
reset the control port drops every datagram for the quiet time of 2^27 host
cycles (1.07 s), and counts them in ``RX_DROPPED``. A request sent before the
reset therefore never executes after it. Board reset also returns every core
register to its reset value (Section 6.4), and a host-domain reset clears no
core register. Table contents in EBR are cleared by no reset.

A request in the pipeline when the reset starts may or may not have been
executed, and its reply may be lost. The host finds the reset from the NOT_OWNER
reply to its retry, or from QUERY (``reset_seen``).

3.5 Assumptions
---------------

The replay rule is correct when no datagram lives in the network longer than
1 s, which holds on the switched local network that the board is used on. The
board takes at most one request per minimum frame (84 byte times, 672 ns), so
fewer than 1.49 M requests and fewer than 1.49 M session numbers can be issued
within the lifetime of one datagram. The 32-bit numbers exceed this by a
factor of more than 2,000. A copy of an executed request therefore lies fewer
than 1.49 M numbers behind the last executed one, which puts it in the stale
half of step 4, and skipped numbers count among the requests of this bound.
The quiet time is longer than the lifetime.

4 Control Messages
==================

4.1 Request
-----------

All fields are big-endian. A request is one UDP datagram to port 6340 with
the layout below.

======  =====  ==========  ===================================================
Offset  Bytes  Field       Content
======  =====  ==========  ===================================================
0       2      magic       0x5453
2       1      version     1
3       1      operation   see the operation table
4       4      session     session number, 0 for OPEN and QUERY
8       4      sequence    host sequence number, ignored for QUERY
12      4      address     word address, bits 31:24 zero
16      2      count       words to read or write, 1 to 256, 0 otherwise
18      2      reserved    zero, not checked by the board
20      4n     data        write data, n = count, absent otherwise
======  =====  ==========  ===================================================

The operations are listed below.

====  ==========  ============================================================
Code  Operation   Action
====  ==========  ============================================================
0x00  QUERY       return ID, session state, nothing else
0x01  OPEN        open a session
0x02  CLOSE       close the session
0x03  READ        read count words from address, address incrementing
0x04  WRITE       write count words to address, address incrementing
0x05  READ_PORT   read count words from one address
0x06  WRITE_PORT  write count words to one address
====  ==========  ============================================================

A request with a wrong magic, version, operation, length or count, or with
any of address bits 31:24 set, is answered with BAD_REQUEST and is not
executed or cached.

4.2 Reply
---------

A reply has the same header. The board copies magic, version, operation,
session, sequence, address and count from the request and fills the status.
The operation byte is returned with bits 7:3 zero. The reply to OPEN carries
the new session number in the session field.

======  =====  ==========  ===================================================
Offset  Bytes  Field       Content
======  =====  ==========  ===================================================
0       18     header      as in the request
18      1      status      see the status table
19      1      state       bit 0 owned, bit 1 reset_seen, bit 2 flash_ok
20      4n     data        read data for READ and READ_PORT with status OK,
                           ID and session number for QUERY (n = 2)
======  =====  ==========  ===================================================

The status codes are listed below.

====  =================  ==================================================
Code  Status             Meaning
====  =================  ==================================================
0x00  OK                 executed
0x01  BUSY               OPEN refused, another address owns the board
0x02  NOT_OWNER          no session of this address and number is open
0x03  BAD_REQUEST        malformed, not executed
0x04  BAD_ADDRESS        executed, an address is not mapped, writes up to
                         that word took place
0x05  IGNORED            executed, a table write outside table-access mode
0x06  RESOURCE_BUSY      executed, a word was refused because its resource
                         was in use or in reset
====  =================  ==================================================

A request goes on after a word answered IGNORED or RESOURCE_BUSY, and its
status is that of the first such word. A word answered BAD_ADDRESS ends the
request, and BAD_ADDRESS is then returned whatever came before it.

A word is refused with RESOURCE_BUSY in the cases listed below.

=======  ==================================  ==================================
Section  Words                               Condition
=======  ==================================  ==================================
6.3      every word of spaces 0x0 to 0x5,    the core domain is in reset
         ``LINK_LOSS_FLAGS`` included
7.3      an access in flight in the core,    a core reset starts before it is
         a ``CRC_START`` readback among      answered
         them
7.5      ``SRAM_ADDRESS``, ``SRAM_DATA``     a record or playback runs, from
                                             its ``SRAM_CONTROL`` write to its
                                             end, or the SRAM domain or the
                                             crossing to it is in reset
7.5      a store or fetch of ``SRAM_DATA``   a SRAM reset cuts it
8        every word of spaces 0x0 to 0x5     the bridge still waits for the
         except ``LINK_LOSS_FLAGS``          core to answer an access that a
                                             host-domain reset cut
=======  ==================================  ==================================

A refused word changes nothing, except that a write cut by a core reset, or
a store cut by a SRAM reset, may or may not have taken place before the cut.

A duplicate is answered with the stored reply, so a repeated READ returns the
data of the first execution, not fresh data. ``reset_seen`` is set by every
board and host-domain reset and cleared by the first executed OPEN.

4.3 Timing
----------

A request of 256 words takes 1,110 byte times on the wire (8.9 us). The
longest request is ``CRC_START`` (Section 7.3), whose reply is sent after
about 0.73 ms, when every table copy has been read back. A host time-out of
10 ms covers every request.

5 Readout Port
==============

The board sends each DAQ event from the event FIFO to the readout destination
(``READOUT_MAC_HIGH``, ``READOUT_MAC_LOW``, ``READOUT_IP``, ``READOUT_PORT``)
while ``SHELL_CONTROL.readout_enable`` is set. An event is split into datagrams
of at most 324 words. Datagrams are never repeated. A lost datagram shows as a
missing fragment, and a lost event as a gap in the event numbers. The DAQ keeps
numbering through overruns (header-only events with the overrun flag).

Each datagram starts with an 8-byte header.

======  =====  ==========  ===================================================
Offset  Bytes  Field       Content
======  =====  ==========  ===================================================
0       2      magic       0x5445
2       1      fragment    index of this datagram in the event, from 0
3       1      fragments   number of datagrams of the event
4       4      event       event number (bits 23:0), bits 31:24 zero
8       ...    words       event words, two 36-bit words in 9 bytes, most
                           significant bit first, an odd last word padded
                           with four zero bits
======  =====  ==========  ===================================================

A raw event is 2 header words and 32 rows (specification, Section 12.2), and
it fills 4 datagrams in every build. Its words take 4.5 bytes each, and every
datagram adds its 8-byte header and 66 bytes of Ethernet, IPv4 and UDP
framing, 296 bytes per event. The stereo event of 39-word rows is
2 + 32 x 39 = 1,250 words in datagrams of 324, 324, 324 and 278 words, or
5,625 payload bytes. It takes 5,921 bytes on the wire, 47.4 us at 1 Gb/s, and
10 kHz of accepts load the link to 0.474. The figures of the three builds are
listed below.

===================  =========  ===========  ==========  =========  =======  ========
Build                Row words  Event words  Wire bytes  Link time  Derived  Measured
                                                         (us)       load     load
===================  =========  ===========  ==========  =========  =======  ========
Stereo, 144 engines  39         1,250        5,921       47.4       0.474    0.514
Axial                33         1,058        5,057       40.5       0.405    0.439
Stereo, 136 engines  37         1,186        5,633       45.1       0.451    0.489
===================  =========  ===========  ==========  =========  =======  ========

The measured loads are those of the full-length test ``rate_readout`` in the
release run of commit 6890205 (run record "Releases", Section 6.5) and, for
the 136-engine image, in release 1.0 (the same record, release 1.0,
Section 3). The test counts 74 bytes per datagram beside the packed words,
the framing used above, so framing adds no difference. The measured loads
are higher because the test drew 217 accepts in 120,000 ticks (10.85 kHz)
against the 200 of 10 kHz. Scaled by 217 / 200 the derived loads give 0.514,
0.439 and 0.489, equal to the measured ones in the third decimal.

6 Shell Registers
=================

6.1 Address map
---------------

Host addresses are word addresses. Bits 23:20 select the space and bits 19:0
the word.

=====  ===================  ============  ====================================
Space  Content              Domain        Reset
=====  ===================  ============  ====================================
0x0    wire masks           core          board reset
0x1    weight table         core          not cleared (EBR), see 7.3
0x2    calibration table    core          not cleared (EBR), see 7.3
0x3    core control         core          registers board reset, counters
                                          core reset
0x4    DAQ                  core          registers board reset, counters
                                          core reset
0x5    SRAM record and      core          registers board reset, status
       playback                           at the start of a run
0x8    shell registers      host          board reset, host reset, except
                                          where stated
=====  ===================  ============  ====================================

An access to any other space, or to an unlisted word, returns BAD_ADDRESS.
So does a core access that the core does not answer within 2^18 core cycles
(2.9 ms), or within 2^24 core cycles (186 ms) for ``CRC_START``.
Reads of unlisted bits return zero. A write to a read-only word of the shell
or the core spaces is answered OK and changes nothing, except where a counter
is cleared by writing zero. The 32-bit counters of the core spaces saturate.

6.2 Shell registers (space 0x8)
-------------------------------

The shell registers are listed below. RO is read-only, RW read-write, W1C
cleared by writing one, WP a write that starts an action, with the read value
given in the table.

======  ====================  ====  ==========================================
Word    Name                  Type  Content
======  ====================  ====  ==========================================
0x000   ID                    RO    31:16 0x5453, 15:8 interface version 1,
                                    1:0 image type input (0 stereo, 1 axial)
0x001   SHELL_STATUS          RO    0 flash_ok, 1 reset_seen, 2 owned,
                                    3 PLL UL locked, 4 PLL LL locked,
                                    5 PLL UR locked
0x002   SHELL_CONTROL         RW    0 readout_enable
0x003   RESET                 WP    one bit per domain, see Section 6.4,
                                    reads zero
0x004   SESSION               RO    current session number, 0 when free
0x008   MAC_HIGH              RO    MAC octets 1 and 2 in bits 15:0
0x009   MAC_LOW               RO    MAC octets 3 to 6
0x00A   IP                    RO    IPv4 address
0x00C   MDIO                  WP    write: 31:30 operation (1 write,
                                    2 read), 29:25 PHY address,
                                    24:20 PHY register, 15:0 write data;
                                    read: 31 busy, 15:0 data of the
                                    last read frame
0x010   READOUT_MAC_HIGH      RW    destination MAC octets 1 and 2
0x011   READOUT_MAC_LOW       RW    destination MAC octets 3 to 6
0x012   READOUT_IP            RW    destination IPv4 address
0x013   READOUT_PORT          RW    destination UDP port in bits 15:0
0x018   RX_DROPPED            RO    frames dropped, counter
0x019   STALE_REQUESTS        RO    step 5 drops of Section 3.2, counter
0x01A   BAD_REQUESTS          RO    BAD_REQUEST replies, counter
0x01B   DATAGRAMS_SENT        RO    readout datagrams, counter
0x020   REFERENCE_CONTROL     RW    1:0 mode (0 automatic, 1 reference,
                                    2 link substitute, 3 oscillator),
                                    15:8 preferred substitute link mask
                                    (bit 8 + l for link l, 15:12 kept
                                    but unused), 31:16 return windows
                                    (reset 512)
0x021   REFERENCE_STATUS      RO    1:0 selected source (0 reference,
                                    1 link, 2 oscillator), 3:2 substitute
                                    link, 4 reference missing,
                                    11:8 link clocks live
0x022   REFERENCE_EVENTS      W1C   0 reference lost since clear,
                                    1 substitute used, 2 oscillator used,
                                    a bit whose condition still holds
                                    stays set through a write of one
======  ====================  ====  ==========================================

A write of ``MDIO`` with operation 1 or 2 sends one IEEE 802.3 clause 22
management frame (32-bit preamble) on ``mdc`` and ``mdio``, with MDC at the
host clock divided by 64 (1.95 MHz). Busy is set within three host cycles of
the write and stays set for the 64 MDC cycles of the frame (4,096 host
cycles, 32.8 us). A write with operation 0 sends nothing, and operation 3 is
sent with the code 11 and handled as a read. A write while busy is set is
answered OK and ignored, so the host reads busy clear before each write. The
read data shift in during a read frame and are valid once busy is clear. A
host-domain reset stops a frame and clears busy and the read data.

Counters are 32 bits, saturate and are cleared by writing zero.
``REFERENCE_CONTROL``, ``REFERENCE_STATUS`` and ``REFERENCE_EVENTS`` are
cleared by board reset only, never by a host-domain reset, so a host reset
does not move the PLL input select.

The modes of ``REFERENCE_CONTROL`` select the input of PLL UL as listed below.
A link is chosen as the lowest live link of the preferred mask, or the lowest
live link when no preferred link is live, and a mask of zero allows every
link. The link mask and the return windows take effect in the cycle after
the write. Only the mode waits. It is taken at the end of the current monitor
window of 256 host cycles (2.048 us), and a select change that the new mode
calls for is made at most 258 host cycles (2.07 us) after the mode reads back
in ``REFERENCE_CONTROL``. Of two mode writes within one window only the later
one is taken. Every change of the select starts the switch hold of the
specification, Section 11.2, which also gives the tick flags of each input.

====  ===============  ========================================================
Mode  Name             Input of PLL UL
====  ===============  ========================================================
0     automatic        the reference while it is live, else a live link, else
                       the oscillator; back to the reference after the return
                       windows
1     reference        the reference whatever its state; ``REFERENCE_STATUS``
                       still reports it missing, and ticks are flagged while
                       it is missing
2     link substitute  a live link even while the reference is live, kept
                       while it stays live; the oscillator when no link is
                       live
3     oscillator       the oscillator (PLL UR)
====  ===============  ========================================================

After board reset every link reads live (``REFERENCE_STATUS`` bits 11:8 set)
until the end of the first window. The reference reads as present
(``REFERENCE_STATUS`` bit 4 low, ``REFERENCE_EVENTS`` bit 0 not set) until the
monitor has judged it. It is judged from the window after the first window in
which PLL UL stayed locked throughout, or after 8,192 windows (16.8 ms) when
PLL UL does not lock (specification, Section 11.2).

6.3 Core control registers (space 0x3)
--------------------------------------

The core control registers are listed below. ``CORE_CONTROL`` takes effect at
the next tick boundary.

======  =====================  ====  ==========================================
Word    Name                   Type  Content
======  =====================  ====  ==========================================
0x000   CORE_STATUS            RO    0 shell tick flag clear in this tick,
                                     1 table access active,
                                     2 record running, 3 playback running
0x001   CORE_CONTROL           RW    0 table_access
0x002   CORE_BUILD             RO    7:0 pivot groups per superlayer,
                                     15:8 segment engines, 19:16 extra
                                     groups, 24 axial image
0x008   TABLE_IGNORED          RO    table words written outside table
                                     access (a write of n words adds n),
                                     32-bit counter, cleared by writing zero
0x010   LINK_STATUS_0 to _3    RO    2:0 lane entries valid, 8 link lost,
        (0x010 to 0x013)             both for the sampled tick of the
                                     current patterns
0x014   LINK_CRC_ERRORS_0..3   RO    lane frames with CRC error, 16-bit
                                     count from the receiver, wraps
0x018   LINK_LOSSES_0..3       RO    losses of a link in service, declared
                                     by the core, 16-bit count, wraps,
                                     cleared by core reset
0x01C   LINK_LOCK_LOSSES_0..3  RO    lock losses reported by the receiver,
                                     16-bit count, wraps
0x020   CRC_START              WP    reads back every weight and calibration
                                     copy, in table access only (Section 7.3)
0x021   CRC_STATUS             RO    0 valid, 11:8 weight copies,
                                     15:12 calibration copies
0x02C   LINK_LOSS_FLAGS        W1C   3:0 link lost, 27:16 lane without a
                                     valid entry, each set by any sampled
                                     tick that shows it and cleared by
                                     writing one unless the current tick
                                     still shows it, zero after host reset
0x040   WEIGHT_CRC_0 to _4     RO    CRC-32 of weight copy c at word
        (0x040 to 0x044)             0x040 + c, 5 copies stereo and later
                                     change, 4 axial
0x060   CALIBRATION_CRC_0..1   RO    CRC-32 of calibration copy c at word
                                     0x060 + c
======  =====================  ====  ==========================================

The image type bits of the shell's ``ID`` register read 0 in both stereo
builds, so ``CORE_BUILD`` is the word that tells the three builds apart. Its
values are listed below.

===========================  ===========  ======  =======  =============
Build                        CORE_BUILD   Groups  Engines  Extra groups
===========================  ===========  ======  =======  =============
Stereo, later change         0x0002_9024  36      144      2
Stereo, 136 engines          0x0000_8822  34      136      0
Axial                        0x0100_781E  30      120      0
===========================  ===========  ======  =======  =============

A link is in service from the tick at which the core takes it (Section 2.4
of the specification) until the core declares it lost, and only that
declaration counts in ``LINK_LOSSES``. The stalls of the training after a
board or core reset and of a retrain that has not locked yet request a
retrain again without counting, so every link reads zero after start-up.

``LINK_LOSS_FLAGS`` is kept by the host port from the link status of every
sampled tick, so no tick between two reads is missed. Like every word of this
space it answers RESOURCE_BUSY during a core reset, and it takes no flags
while the core is in reset. A CRC word of a copy that the image does not
have (``WEIGHT_CRC_4`` in the axial image) answers BAD_ADDRESS.

6.4 Resets
----------

``RESET`` starts the resets below. A bit starts the reset of its domain, which
is released when its PLL or link is locked. The request that writes ``RESET``
is answered before a host-domain reset starts.

===  ===========  ============================================================
Bit  Domain       Cleared
===  ===========  ============================================================
0    core         pipeline, counters of spaces 0x3 and 0x4, DAQ accept queue
                  and copy, the running record or playback; wire masks,
                  ``CORE_CONTROL``, ``DAQ_MODE``, the SRAM registers and the
                  events already in the event FIFO are kept
1    tx           output links and accept decoder, the tick restarts at the
                  next broadcast word
2-5  rx0 to rx3   receiver of link l, which then retrains
6    sram         SRAM controller, record or playback stops
7    host         MAC, control engine, session table and counter, reply
                  cache valid bit, shell registers except the reference
                  registers
8    eth_rx       MAC receive path, frames in flight are dropped
===  ===========  ============================================================

Board reset (``board_reset_n``) clears every domain, the core registers
(wire masks, ``CORE_CONTROL``, ``DAQ_MODE``, SRAM registers), the event FIFO,
the reference registers and the session counter. Table contents in EBR are not
cleared by any reset. Board reset clears ``CRC_STATUS.valid``, so the CRC
words read zero until a readback completes.

7 Core Spaces
=============

7.1 Wire masks (space 0x0)
--------------------------

Bit b of word w is the mask bit of board wire 32w + b (specification,
Section 4). The space has 19 words for the 608 wires of the stereo image (16
for 512 axial, 18 for 576 in the 136-engine build). A set bit masks its wire.
Each word takes effect at the first tick boundary after its write. A block
write of all words can therefore straddle a tick, and the host that needs all
masks changed in one tick sets table access around the write.

7.2 Tables (spaces 0x1 and 0x2)
-------------------------------

Both tables have one word per pattern, 65,536 words each. A weight word holds
the 2-bit weight in bits 1:0, and a calibration word the 9-bit word in bits
8:0 in the layout of the specification. A write goes to every copy. The words
cannot be read one by one, and a read of spaces 0x1 and 0x2 answers
BAD_ADDRESS. The copies are checked through their CRCs (Section 7.3).

7.3 Table access
----------------

Tables are written only while ``CORE_CONTROL.table_access`` is set. A table
write outside table access is executed with status IGNORED, and each of its
words is counted in ``TABLE_IGNORED``. Table access starts and ends at a tick
boundary. While it is set the lookups stop, every engine sees weight 0 and
every tick is flagged.

A write of ``CRC_START`` in table access reads back every weight and
calibration copy from its own EBR and computes one CRC-32 per copy, so a word
that differs in one copy changes the CRC of that copy only. The readback
starts once table access has been sampled in two successive ticks and reads
one word of every copy per core cycle. It takes 65,536 core cycles plus at
most two ticks, about 0.73 ms. The reply to ``CRC_START`` is sent when every
copy has been read, and the control engine executes no other request until
then. A ``CRC_START`` outside table access is executed with status IGNORED,
counted in ``TABLE_IGNORED`` and starts nothing.

The CRC is the CRC-32 of IEEE 802.3: polynomial 0x04C11DB7 in reflected form,
initial value 0xFFFFFFFF and final complement. The message is the table as a
bit stream, every word in address order 0 to 65,535 and each word least
significant bit first, 2 bits per weight word and 9 bits per calibration
word. For example, the weight words 1, 0, 3, 0 form the bits of the byte
0x31, whose CRC is 0x83DCEFB7. The host compares each copy's CRC with the
CRC of the table file it wrote.

``CRC_STATUS.valid`` is cleared when a readback starts and by board reset,
and is set when a readback completes. The CRC words read zero while it is
clear. A core reset stops a running readback, and the bridge answers the
``CRC_START`` with RESOURCE_BUSY. If table access ends during a readback,
which only the simulation port can cause, the readback stops and the reply
is sent with ``valid`` clear.

7.4 DAQ (space 0x4)
-------------------

The DAQ registers are listed below. ``DAQ_MODE`` applies to the next event
that starts (Section 8). The counters are 32 bits and are cleared by writing
zero or by core reset.

======  ====================  ====  ==========================================
Word    Name                  Type  Content
======  ====================  ====  ==========================================
0x000   DAQ_MODE              RW    1:0 mode (0 raw, 1 best, 2 one-word,
                                    3 two-word), 13:8 accept latency D
0x001   DAQ_EVENTS            RO    events committed, header-only included
0x002   DAQ_OVERRUNS          RO    header-only events
0x003   DAQ_DEADLINE          RO    overruns from the copy deadline, at the
                                    start or by a row lost in the copy
0x004   DAQ_QUEUE_FULL        RO    overruns from a full accept queue
0x005   DAQ_FIFO_FULL         RO    overruns from a full event FIFO
0x006   DAQ_LOST              RO    accepts that left no event at all
======  ====================  ====  ==========================================

7.5 SRAM record and playback (space 0x5)
----------------------------------------

The SRAM registers are listed below. A write of ``SRAM_CONTROL`` stops the
running record or playback at the next tick boundary and starts the new mode
at the boundary after it. A core reset ends the run and keeps the registers,
so a new ``SRAM_CONTROL`` write is needed to start again. Status words are
cleared when a run starts and hold after it ends.

======  ====================  ====  ==========================================
Word    Name                  Type  Content
======  ====================  ====  ==========================================
0x000   SRAM_CONTROL          RW    1:0 mode (0 off, 1 record input,
                                    2 record input and output, 3 playback),
                                    2 playback layout (0 input only,
                                    1 input and output), 3 loop playback
0x001   SRAM_START            RW    18:0 first word address of the run
0x002   SRAM_LENGTH           RW    19:0 ticks to record or play, 0 for up
                                    to the end of the memory
0x008   SRAM_STATUS           RO    1:0 mode running, 4 full, 5 run ended
                                    by a reset of the other domain
0x009   SRAM_WORDS            RO    19:0 words used by the run
0x00A   SRAM_TICKS            RO    19:0 ticks recorded or played
0x00B   SRAM_OVERFLOWS        RO    15:0 record ticks dropped, saturating
0x00C   SRAM_UNDERFLOWS       RO    15:0 playback ticks short of words,
                                    saturating
0x010   SRAM_ADDRESS          RW    18:0 word address of the data port
0x011   SRAM_DATA             RW    data port, one 32-bit part of a
                                    72-bit word per access
0x012   SRAM_PLAY_END         RW    19:0 ticks in the loaded file, used by
                                    loop playback when ``SRAM_LENGTH`` is 0
======  ====================  ====  ==========================================

A file is written into the memory by a record run or through the data port,
and both give the layout of the specification (Section 13), so a loaded file
plays exactly like a recorded one.

Loop playback is selected by bit 3 of ``SRAM_CONTROL`` in playback mode. The
first tick of the file is then played again in the tick after its last tick.
No tick is left out and no tick lacks recorded hits at the wrap. The file is
``SRAM_LENGTH`` ticks long, or ``SRAM_PLAY_END`` ticks when ``SRAM_LENGTH``
is 0. When both are 0 the file ends at the last whole record below word
524,288. The loop runs until ``SRAM_CONTROL`` is written again. Bit 3 has no
effect in the record modes. ``SRAM_PLAY_END`` is only written by the host,
so after a record the host copies ``SRAM_TICKS`` into it. In loop playback
``SRAM_WORDS`` counts the words of the current pass and ``SRAM_TICKS`` counts
every played tick modulo 2^20.

The data port moves 72-bit words between the host and the memory through the
SRAM controller. A word takes the three accesses of ``SRAM_DATA`` listed
below. A part counter, shared by reads and writes, steps 0, 1, 2, 0 on every
access of ``SRAM_DATA`` and is cleared by a write of ``SRAM_ADDRESS``.

====  =========  ===============================================================
Part  Bits       Access
====  =========  ===============================================================
0     31:0       a read fetches the word at ``SRAM_ADDRESS`` and returns its
                 bits 31:0, a write holds the bits
1     63:32      returns or holds the bits, no memory access
2     71:64 in   a write stores the held word at ``SRAM_ADDRESS``, a read
      bits 7:0   returns the bits (31:8 read zero); either increments
                 ``SRAM_ADDRESS``, which wraps from 0x7FFFF to 0
====  =========  ===============================================================

A ``WRITE_PORT`` or ``READ_PORT`` request of 3n words to ``SRAM_DATA`` moves n
words, so a request of 255 words moves 85. The answer to a store (write of
part 2) or a fetch (read of part 0) is held until the SRAM controller has
done the access, which took at most 16 core cycles in the unit testbench.
Every other access is answered like a core register. ``SRAM_ADDRESS`` and the
part counter are cleared by board reset. The held and fetched words are not
cleared.

From the ``SRAM_CONTROL`` write that starts a record or playback until the
run has ended, and while the SRAM domain or the crossing to it is held in
reset, every access of ``SRAM_ADDRESS`` and ``SRAM_DATA`` is answered
RESOURCE_BUSY and changes neither the address, the part counter nor the
memory. A store or fetch that a SRAM reset cuts is answered RESOURCE_BUSY as
well and leaves the address and the part counter unchanged, so it can be
repeated. The memory word of a cut store may or may not have been written.

8 Colliding Requests
====================

The control engine executes one request at a time, in the order the requests
enter the parse stage. Where two requests, or a request and the running logic,
meet on one resource the outcome is given below.

=========================================  ===================================
Case                                       Outcome
=========================================  ===================================
two hosts send OPEN                        the first to reach the parse stage
                                           opens, the other gets BUSY
two hosts use equal sequence numbers       keys differ in source address,
                                           no reply is given to the wrong host
duplicate of a request still in the        waits in the parse stage, then gets
pipeline                                   the stored reply (Section 9.2)
lease expiry and a request of the owner    expiry waits for an empty pipeline,
                                           the request executes first
reset and a request in the pipeline        request may or may not execute,
                                           reply may be lost, retry gets
                                           NOT_OWNER
table write and lookups                    refused outside table access,
                                           inside it lookups see weight 0
table access set or cleared                takes effect at a tick boundary,
                                           the tick is flagged
CRC_START and a core reset                 the readback stops, RESOURCE_BUSY,
                                           ``CRC_STATUS.valid`` stays clear
mask write and running pipeline            each word at the next tick
                                           boundary, order of words free
DAQ_MODE write and an event being copied   the event keeps the mode it
                                           started with, the next event uses
                                           the new one
SRAM_CONTROL record against playback       one mode field, a new mode stops
                                           the running one at the next tick
                                           boundary and starts at the one
                                           after
core access during a core reset            RESOURCE_BUSY, nothing is written
SRAM data port access and a running        RESOURCE_BUSY, the run goes on
record or playback                         and the port does nothing
REFERENCE_CONTROL mode write and the       the mode held at the next window
monitor                                    end is taken, also during a switch
                                           hold, and a select change it
                                           causes starts a new hold
write of one to ``REFERENCE_EVENTS`` or    a bit whose condition still holds
``LINK_LOSS_FLAGS`` while its condition    stays set
holds
MDIO write while a frame is sent           answered OK and ignored, the
                                           frame in progress goes on
core access after a host-domain reset      RESOURCE_BUSY until the core has
that cut one in flight                     answered the cut access
readout destination write while events     takes effect at the next datagram
are sent                                   boundary, an event may be split
                                           between two destinations
=========================================  ===================================

9 Model Checking
================

9.1 Message model
-----------------

The message model has two hosts and the board. The network holds up to two
datagrams in any order and loses and duplicates them. Hosts open, write, close
and retry at any time, the board can be reset, and the lease can expire at
any time. A datagram is removed by the network when the board has taken two
later datagrams, which stands in for the lifetime of Section 3.5. Sequence
numbers are 2 bits wide and session numbers count modulo 3, so both wrap in
the model. As in step 4, the board executes a request of the owner whose
number lies less than half the number space past the last executed one, which
is 1 number of 4 here.

A second run lets each host send one malformed request between two executed
ones. The request is taken by the board and answered BAD_REQUEST in one step,
which ages the other datagrams once, and the host moves to its next number.
This run counts sequence numbers modulo 5 with a window of 2, because a
skipped number wraps a 2-bit count within the lifetime, and it leaves out
lease expiry to stay within five minutes. Lease expiry is covered by the first
run, without malformed requests.

The model checks that a request inside a session executes at most once and
only while it is its host's outstanding request, that a host's requests
execute in order, that every OK reply belongs to an executed request and
carries the data of that execution, that every reply a host waits for has the
operation and session it expects, that the board never drops a host's
outstanding request as stale, and that no state is reached from which nothing
can move. A reply the host does not expect, a request without a session, or a
BUSY or NOT_OWNER reply where the rules cannot produce one is an error. The
nominal model explores 12,326,110 states and the run with malformed requests
15,647,515 states, both without error.

The rules of Sections 3.1 to 3.4 come out of this model. Each design switch
below was flipped alone, the last two in the run with malformed requests, and
each gives the failure shown.

===========================  =================================================
Switch                       Failure found
===========================  =================================================
datagram lifetime of three   a delayed OPEN re-executes, and its reply reaches
later datagrams              the host after the sequence number has wrapped,
                             as the reply to a WRITE
cache key without source     the OPEN of the second host hits the cached OPEN
address                      of the first and receives its session
no quiet time after reset    an OPEN sent before the reset executes again and
                             opens a session of equal number, whose last
                             executed number is older than the host's, so
                             the host's next WRITE is dropped as stale
sequence restarted at OPEN   a host's next OPEN carries the number of its
                             previous OPEN and receives that OPEN's reply
no re-open by the owner      a delayed OPEN opens an unused session for its
                             own host, which gets BUSY until its sequence
                             number wraps onto the cached OPEN
window of one number         after a BAD_REQUEST the host's next WRITE is 2
(last + 1 only)              past the last executed number and is dropped as
                             stale, as is every retry of it
window reaching the number   a retried copy of the previous WRITE is 4 past
before the last (4 of 5)     the last executed number modulo 5 and executes
                             a second time
===========================  =================================================

Two more switches were run. A cache key without the session number and no
lease expiry found no safety error in the model. The lease is still needed,
because without it a host that stops without CLOSE holds the board for ever,
and the model does not check liveness.

9.2 Pipeline model
------------------

The control engine is a three-stage pipeline in the host domain. The parse
stage classifies the request against the session table and the reply cache,
the execute stage performs the register access (one or more cycles, a block
write takes one per word) and the end stage writes the session table and the
reply cache and sends the reply. The session table and the cache valid bit
are in flops. The model holds the reply cache key in an EBR, read one cycle
ahead with old data on a read-write collision. The RTL holds the key in flops
and only the payload in an EBR, a case that the model's write bypass covers.

The class is decided from compares registered in the cycle before issue. In
every cycle the parse stage compares the waiting request against the session
table and the reply cache, and beside them against the entry of the end stage.
When that entry was executed, its compares replace the table compares in the
next cycle, because its write has then reached the tables. The owned bit and
the cache valid bit are read from their flops at issue.

The pipeline has two stalls, two bypasses and one rule for the owned bit,
listed below.

=====================  =======================================================
Mechanism              Rule
=====================  =======================================================
execute stall          the parse stage issues only into an empty execute
                       stage
end stall              the parse stage does not issue while the end stage
                       holds a request
match bypass           the compares against an executed end-stage entry
                       replace the table compares in the next cycle
write bypass           the parse stage sees the cache write of the previous
                       cycle in place of the EBR output
owned at issue         the owned bit is read from its flop at issue, not from
                       the registered compares
=====================  =======================================================

In addition the cache valid bit sits in a flop that every reset clears, and
the lease timer ends a session only while all three stages are empty. A
request in its last parse cycle before it waits for issue counts as outside
the pipeline, so the lease can end a session at the edge at which the
request's first compares are registered. The owned bit at issue covers this.

The pipeline model runs the stages cycle by cycle with all three tables
(session table, reply cache, register) and the registered compares against
any request from two hosts in any cycle, with board reset, and with lease
expiry at any clock edge at which the pipeline is empty, including the edge at
which a request enters the parse stage. An atomic board of Section 3.2
processes each request when it leaves the parse stage, and every reply of the
pipeline must equal the atomic board's reply, with equal tables whenever the
pipeline is empty. The nominal model explores 108,943 states without error.
Each mechanism removed alone gives the failure below.

=====================  =======================================================
Removed                Failure found
=====================  =======================================================
execute stall          a duplicate OPEN right behind the original is
                       classified before the original's table write and opens
                       a second session
end stall              a duplicate OPEN issued while the original is in the
                       end stage uses compares made before the original's
                       write and opens a second session
match bypass           a duplicate OPEN whose compares are registered while
                       the original is in the end stage misses its write and
                       is refused BUSY
write bypass           a duplicate OPEN one cycle after the original's end
                       stage reads the old EBR word and opens again
owned at issue         the lease ends the session at the edge at which a
                       WRITE of the owner enters parse, and the WRITE is
                       dropped as stale where the atomic board answers
                       NOT_OWNER
valid bit in the EBR   after reset the first request hits the stale cache
                       entry and is answered from it
lease at any time      a re-open in the execute stage completes after the
                       lease expired and leaves the board owned
=====================  =======================================================

9.3 What the models leave out
-----------------------------

The message model was cut down to run within five minutes: two network slots
(three exceed 80 M states), session numbers modulo 3, and no liveness check
(the liveness pass of rumur did not finish in ten minutes). It has one
register, word writes only, and no QUERY or READ. Malformed requests are
checked in a run without lease expiry and with one malformed request between
two executed ones. With lease expiry that run passed 41 M states in ten
minutes without finishing. The
pipeline model has one-bit data and no block transfers, and takes the lease
and reset as single events. Neither model covers the readout port, the MAC,
the core configuration bus or the table, mask and SRAM cases of Section 8,
which are left to the testbench.

10 Testbench Cases
==================

Each counterexample of Section 9 is a test case that the shell testbench must
run. The cases are listed below.

==============================  ==============================================
Case                            Stimulus and check
==============================  ==============================================
ctl_duplicate_back_to_back      OPEN and WRITE each followed by an identical
                                datagram at 0 to 64 cycles, with the original
                                held in execute by a 256-word write, exactly
                                one execution and two equal replies
ctl_duplicate_after_end         as above with the duplicate timed to enter
                                parse one and two cycles after the original
                                left the end stage
ctl_reset_then_retry            OPEN and WRITE, board reset and host reset in
                                turn, the same OPEN in the first cycle after
                                the quiet time, executed as new with a new
                                session number
ctl_lease_during_request        lease time shortened by testbench parameter,
                                expiry timed against an OPEN and a WRITE of
                                the owner in every stage, the session table
                                matches the reply the host got
ctl_lease_at_arrival            OPEN of a second host stepped one cycle at a
                                time across the lease expiry of the owner's
                                session, a BUSY reply shows the board owned
ctl_sequence_wrap               sequence numbers crossing 0xFFFFFFFF to 0,
                                old datagrams with sequence last - 1 and
                                last - 2^31 replayed, dropped and counted
ctl_sequence_skip               a READ of zero words answered BAD_REQUEST and
                                a WRITE of another session answered
                                NOT_OWNER, each followed by a WRITE with the
                                next number, which executes; a request
                                2^31 past the last executed number dropped,
                                one 2^31 - 1 past it executed
ctl_two_hosts_same_sequence     two hosts with equal sequence numbers, the
                                second OPEN gets BUSY, never the stored reply
                                of the first
ctl_replay_across_reset         a datagram captured before reset is replayed
                                during the quiet time, dropped and counted
ctl_replay_old_session          a WRITE of a closed session replayed in a new
                                session of the same host, NOT_OWNER
ctl_orphan_session_reopen       a delayed OPEN replayed after CLOSE opens an
                                unused session, the next OPEN of the same
                                host opens at once, another host gets BUSY
                                until the lease expires
ctl_open_same_sequence          a host that restarts its sequence sends OPEN
                                with the number of its previous OPEN and
                                receives the stored reply, as Section 3.2
                                states
==============================  ==============================================

The quiet time and the lease are testbench parameters of the shell, so these
cases run in microseconds. Each case also runs with the host-domain reset in
place of board reset, and with an access in the first cycle after the reset
ends.

11 Shell Boundary
=================

The shell (``tsf_shell``, ``tsf_io`` and ``tsf_clocks``) is the netlist of
release 1.0 in every build, so every signal between the shell and the core
keeps the width that release gives it. A build can only change what the core
puts on these signals.

11.1 Signals
------------

The signals between the shell modules and ``tsf_core`` in ``tsf_top`` are
listed below, 50 signals of 846 bits in all. The direction is seen from the
core, and l is the link. Signals between the three shell modules and the
board ports of Section 1.1 do not reach the core and are left out.

====================  ==========  ========  ===  =========  ======================
Signal                Shell       Width     Dir  Clock      Use
====================  ==========  ========  ===  =========  ======================
core_clk              tsf_clocks  1         in   clock      core clock, PLL UL
sram_clock            tsf_clocks  1         in   clock      SRAM clock, PLL LL
host_clk              tsf_io      1         in   clock      host clock, osc_125
rx_clk                tsf_io      4         in   clock      link l clock, CLKDIVF
host_reset            tsf_shell   1         in   host       domain reset
host_board_reset      tsf_shell   1         in   host       board reset
core_reset            tsf_shell   1         in   core       domain reset
core_board_reset      tsf_shell   1         in   core       board reset
rx_reset              tsf_shell   4         in   rx l       domain reset of link l
sram_reset            tsf_shell   1         in   sram       domain reset
tick_start            tsf_shell   1         in   core       tick schedule
tick_cycle            tsf_shell   4         in   core       tick schedule
local_tick            tsf_shell   16        in   core       tick schedule
tick_flag             tsf_shell   1         in   core       tick schedule
accept                tsf_shell   1         in   core       accept stream
accept_tick           tsf_shell   16        in   core       accept stream
accept_event          tsf_shell   24        in   core       accept stream
config_write          tsf_shell   1         in   core       configuration bus
config_read           tsf_shell   1         in   core       configuration bus
config_address        tsf_shell   20        in   core       space 19:16, word 15:0
config_data           tsf_shell   32        in   core       configuration bus
config_done           tsf_shell   1         out  core       configuration bus
config_status         tsf_shell   2         out  core       configuration bus
config_read_data      tsf_shell   32        out  core       configuration bus
table_access_force    tsf_shell   1         in   core       simulation port only
linker_occupancy      tsf_shell   2 x 32    out  core       linker frame pair
linker_flag           tsf_shell   1         out  core       linker frame pair
momentum_word         tsf_shell   32 x 8    out  core       momentum frames
momentum_flag         tsf_shell   1         out  core       momentum frames
image_axial           tsf_shell   1         out  static     ``ID`` bit 0
link_lost             tsf_shell   4         out  core       ``LINK_LOSS_FLAGS``
lane_valid            tsf_shell   12        out  core       ``LINK_LOSS_FLAGS``
link_count_gray       tsf_shell   4 x 8     out  rx l       tick reload
daq_word              tsf_shell   36        out  host       event words
daq_valid             tsf_shell   1         out  host       event words
daq_ready             tsf_shell   1         in   host       event words
rx_nibble             tsf_io      12 x 4    in   rx l       lane nibbles
rx_delay_loadn        tsf_io      12        out  rx l       DELAYF control
rx_delay_move         tsf_io      12        out  rx l       DELAYF control
rx_delay_direction    tsf_io      12        out  rx l       DELAYF control
sram_address          tsf_io      19        out  sram       SRAM word address
sram_write_n          tsf_io      1         out  sram       SRAM control
sram_advance_n        tsf_io      1         out  sram       SRAM control
sram_enable_n         tsf_io      1         out  sram       SRAM control
sram_output_enable_n  tsf_io      1         out  sram       SRAM control
sram_clock_enable_n   tsf_io      1         out  sram       SRAM control
sram_byte_write_n     tsf_io      8         out  sram       SRAM byte writes
sram_write_data       tsf_io      72        out  sram       SRAM word
sram_float            tsf_io      8         out  sram       data pin tristate
sram_read_data        tsf_io      72        in   sram       SRAM word
====================  ==========  ========  ===  =========  ======================

Five shell outputs of 30 bits have no load in the core: ``command_valid``,
``command`` (8) and ``argument`` (8) of the broadcast word, ``rx_delay_limit``
(12) and ``backup_clk``.

11.2 Widths that depend on the build
------------------------------------

The quantities that change between builds are listed below with the capacity
of the release-1.0 shell and the need of each build. Stereo 136 is
``EXTRA_GROUPS=0`` and stereo 144 is ``EXTRA_GROUPS=2``.

======================  ===================  ===================  ==========  ==========  ==========
Quantity                Signal               Release-1.0 shell    Stereo 136  Stereo 144  Axial
======================  ===================  ===================  ==========  ==========  ==========
Mask words (space 0x0)  config_address       65,536 per space,    18          19          16
                        15:0,                256 per request,
                        config_read_data     32 bits each
DAQ row                 daq_word             36-bit words         37 words    39 words    33 words
Raw event body          daq_word, length     65,535 words in up   1,184       1,248       1,056
                        field 31:16          to 255 datagrams     words, 4    words, 4    words, 4
                                                                  datagrams   datagrams   datagrams
Two-word body, largest  daq_word, length     65,535 words         272 words   288 words   240 words
                        field 31:16
Record per tick         sram_write_data      72-bit words,        13 words    928 bits,   13 words
                                             21.3 SRAM cycles     (936 bits)  12.9 words
                                             per tick
Playback per tick       sram_read_data       72-bit words         8 or 13     8 or 9,     8 or 13
                                                                  words       12 or 13
                                                                              words
SRAM data port word     sram_address,        524,288 words of     72 bits     72 bits     72 bits
                        config_data          72 bits, three
                                             32-bit accesses
Hit bits per link       rx_nibble            3 lanes of 64        144         152         128
Image type in ``ID``    image_axial          1 bit, ``ID`` 1:0    0           a third     1
                                             reads 0 or 1                     value,
                                                                              reads 0
======================  ===================  ===================  ==========  ==========  ==========

Every width is carried except the image type. The shell takes the image type
as the one bit ``image_axial`` and returns it in ``ID`` bits 1:0 with bit 1
held at zero, so ``ID`` reads 0 in both stereo builds and cannot tell the
later change from the 136-engine build. A register of the core must give the
build instead. Only spaces 0x0 to 0x5 reach the core (Section 6.1), so such a
register must sit in one of them. The interface version in ``ID`` bits 15:8
is also fixed in the shell and stays 1.
