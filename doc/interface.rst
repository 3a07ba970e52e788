.. ===========================================================================
.. interface.rst -- Zlarin-RMT behaviour at ports and registers
.. ===========================================================================

==================================
Zlarin-RMT interface specification
==================================

Zlarin-RMT is the receive side of one 200GbE remote memory access port. It
accepts RoCE v2 RDMA WRITE packets from two forwarded-clock RX lanes, places
their payload in memory through a 256-bit AXI4 write master, and returns ACK
and NAK responses on a 64-bit forwarded-clock TX lane. Configuration, the
connection tables and the counters are reached over the 8-bit register ring.
This document gives everything that is visible at the ports and registers.
The internal structure is in the Zlarin-RMT specification.

1. Ports
========

The ports are listed below by interface. Every input is sampled and every
output launched on the rising edge of the clock named in the table.

================  ===================================  =====  ===========  =========================================
Interface         Port                                 Dir    Clock        Function
================  ===================================  =====  ===========  =========================================
Core              core_clk                             in     --           1.0625 GHz core clock
Core              core_rst_n                           in     async        core reset, active low
RX lane 0         rx_fclk0                             in     --           781.25 MHz forwarded clock
RX lane 0         rx0_data[127:0]                      in     rx_fclk0     stream word
RX lane 0         rx0_ctrl[7:0]                        in     rx_fclk0     word control bits (section 2.2)
RX lane 0         rx0_valid                            in     rx_fclk0     word present
RX lane 0         rx0_rst_n                            in     async        lane reset, active low
RX lane 1         rx_fclk1, rx1_data, rx1_ctrl,        in     rx_fclk1     as lane 0
                  rx1_valid, rx1_rst_n
TX lane           tx_fclk                              out    core_clk     forwarded clock, core_clk / 2
TX lane           tx_data[63:0]                        out    tx_fclk      response word (section 4)
TX lane           tx_ctrl[7:0]                         out    tx_fclk      response flags
TX lane           tx_valid                             out    tx_fclk      word present
AXI AW            axi_awaddr[63:0], axi_awlen[7:0],    out    core_clk     write address, INCR, awsize 5
                  axi_awsize[2:0], axi_awburst[1:0],
                  axi_awvalid
AXI AW            axi_awready                          in     core_clk
AXI W             axi_wdata[255:0], axi_wstrb[31:0],   out    core_clk     write data
                  axi_wlast, axi_wvalid
AXI W             axi_wready                           in     core_clk
AXI B             axi_bresp[1:0], axi_bvalid           in     core_clk     write response
AXI B             axi_bready                           out    core_clk
Ring in           ring_clk                             in     --           200 MHz ring clock
Ring in           ring_rst_n                           in     async        ring reset, active low
Ring in           ring_in_data[7:0], ring_in_frame     in     ring_clk     ring bytes
Ring out          ring_out_data[7:0], ring_out_frame   out    ring_clk     ring bytes
Test              test_mode                            in     static       reset synchronizer bypass
Test              scan_en                              in     static       scan shift enable
Test              scan_in[7:0]                         in     per chain    chain inputs
Test              scan_out[7:0]                        out    per chain    chain outputs
================  ===================================  =====  ===========  =========================================

In functional operation test_mode and scan_en are held low. Chains 0 to 4
are clocked by core_clk, chain 5 by rx_fclk0, chain 6 by rx_fclk1 and chain
7 by ring_clk.

2. RX lanes
===========

2.1 Stream
----------

The packet stream is cut into 128-bit words, and word n of the stream is
carried on lane n mod 2, across packet boundaries. Only words with valid
asserted count as stream words. Byte i of a word (byte 0 first on the wire)
is on bits [8i+7:8i]. A packet may start on either lane. At line rate both
lanes carry a valid word in every rx_fclk cycle.

The block never back-pressures a lane. A lane whose FIFO is full loses the
word, counts it (lane overflow counters) and the beat assembler
resynchronizes at the next start of packet.

2.2 Control bits
----------------

The control bits of each word are given below.

=====  ==========  =============================================================
Bit    Name        Meaning
=====  ==========  =============================================================
0      sop         first word of a packet
1      eop         last word of a packet (a one-word packet has sop and eop)
5:2    last_bytes  valid bytes in an eop word minus one; zero in other words
6      frame_err   the MAC saw an error in this packet; meaningful with eop
7      pair_tag    (n / 2) mod 2 for stream word n, so both words of a pair
                   carry the same tag and the tag toggles every pair
=====  ==========  =============================================================

The beat assembler joins words 2k and 2k+1 of the stream into a 256-bit
beat when they belong to the same packet, with the earlier word in bits
[127:0]. A packet that starts on lane 1 is assembled from its own first
word, so every beat holds words of one packet only. When the pair tags of
the two words that form a pair differ, or the tag does not toggle, a word
was lost. The packet in progress is then ended with an error, the slip is
counted, and words are discarded up to the next sop. A sop inside a packet,
a word without sop after an eop, and a lane overflow are handled and
counted in the same way, because an overflow can lose two words of one lane,
which the tag cannot show.

The tag gives each word's stream position modulo 4 only, so the skew
between the lanes that the assembler tolerates is limited. Skew here is the
arrival of a pair's lane 1 word at its pins minus that of its lane 0 word.
A running stream is received for skews from -1.28 ns to +2.56 ns, with one
lost word. A restart after a gap of two idle words is received at any
skew. A restart in the middle of a stream is received at its first sop for
skews from -0.34 ns to +1.28 ns, and otherwise at a later sop. A mis-paired
packet fails its ICRC, and the assembler resynchronizes.

2.3 Packet format
-----------------

Packets are Ethernet II frames without preamble and FCS, carrying IPv4,
UDP and the InfiniBand transport headers of RoCE v2. Multi-byte fields are
big-endian. The byte offsets that the block reads are listed below.

===========  ========================  =====================================
Bytes        Field                     Check
===========  ========================  =====================================
12-13        EtherType                 0x0800
14           IPv4 version and IHL      0x45
16-17        IPv4 total length         frame length minus 14
23           IPv4 protocol             17
36-37        UDP destination port      4791
38-39        UDP length                IPv4 total length minus 20
42           BTH opcode                0x06, 0x07, 0x08 or 0x0A (another
                                       is an unsupported opcode)
43           BTH flags                 pad count in bits 5:4, TVer 0 in 3:0
47-49        BTH destination QP        connection = bits 6:0 of byte 49
51-53        BTH PSN
54-61        RETH virtual address      FIRST and ONLY only
62-65        RETH rkey                 FIRST and ONLY only
66-69        RETH DMA length           FIRST and ONLY only; not compared
                                       with the payload; zero marks an
                                       empty ONLY as a zero-length write
                                       (section 3.4)
last 4       ICRC                      section 2.4
===========  ========================  =====================================

The payload follows the RETH for WRITE FIRST (0x06) and WRITE ONLY (0x0A),
and the BTH for WRITE MIDDLE (0x07) and WRITE LAST (0x08). Its length is
the IPv4 total length minus 20, 8, 12, the RETH (16 when present), the pad
count and the 4 ICRC bytes. The payload may be 0 to 4096 bytes, so a packet
is 58 to 4170 bytes (2 to 131 beats). A packet that has no eop by its
131st beat is ended there with an error and counted as a frame error, and
its remaining words are discarded up to the next sop. A frame that fails
another check of the table above, is shorter than its headers, or carries
a payload over 4096 bytes is a header error. The lengths of a frame with
an unsupported opcode are checked as if it had no RETH. Both are dropped
and counted, with no response.

2.4 ICRC
--------

The ICRC is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). It covers eight bytes of
0xFF followed by frame bytes 14 up to the ICRC, with these bytes replaced by
0xFF: 15 (IPv4 type of service), 22 (TTL), 24-25 (IPv4 header checksum),
40-41 (UDP checksum) and 46 (BTH reserved byte). The four ICRC bytes carry
the CRC value least significant byte first. A packet whose ICRC or frame
error bit fails is dropped at its end, counted, and not answered.

3. Packet handling
==================

3.1 Connections
---------------

The block serves 128 connections. The connection index is bits 6:0 of the
destination QP. A packet is served only if its connection is valid (the
CONN_VALID register), not failed (CONN_FAILED), and the full destination QP
equals the QP number in the connection's context. A packet for an invalid
connection or with another QP number is dropped and counted, with no
response. A packet for a failed connection is dropped, counted, and answered
by a replay of the connection's last response, which is the NAK that failed
it.

Core reset clears every valid and failed bit. The connection tables are
memories that no reset clears, so software rewrites a connection's PSN
state, window bitmap and contexts before it sets the valid bit again.

3.2 Sequence numbers
--------------------

Each connection has an expected PSN (ePSN) and a 64-bit window bitmap in
which bit i marks a packet with PSN ePSN + 1 + i that waits in the reorder
buffer. All PSN arithmetic is modulo 2^24. For a packet with PSN p, let
d = (p - ePSN) mod 2^24. The packet is classified as follows.

===================================  ==========================================
Condition                            Class
===================================  ==========================================
d = 0                                in order
1 <= d <= 64 and bitmap bit d-1 = 0  out of order
1 <= d <= 64 and bitmap bit d-1 = 1  duplicate
d >= 2^23                            duplicate
65 <= d < 2^23                       beyond the window
===================================  ==========================================

Packets are classified twice. At the header, duplicates and packets beyond
the window are marked for drop, and a packet so marked stays dropped. Its
drop is counted and answered at its end, once its ICRC has passed (section
3.6). A duplicate requests a replay of the connection's last response. A
packet beyond the window requests a NAK with syndrome 0x60 (PSN sequence
error) for ePSN, unless one was sent since ePSN last moved. At its end, a
packet that passed every check is classified again against the current
state, and is then handled as below.

* In order: the packet is queued for memory, ePSN advances by one and the
  bitmap shifts right by one. While the bit shifted out is set, the waiting
  packet at the new ePSN is queued too, and ePSN advances again.
* Out of order: the packet waits, and its bitmap bit is set, if the
  connection holds fewer waiting packets than OOO_LIMIT.PACKETS, the
  waiting packets of all connections hold no more than
  OOO_LIMIT.CHUNKS chunks with this one, and no packet of any connection
  waits in its descriptor entry, psn[7:0] XOR {conn[6:0], conn[6]}.
  Otherwise it is dropped and counted. In both cases a NAK with syndrome
  0x60 for ePSN is sent, unless one was sent since ePSN last moved.
* Duplicate: dropped and counted, with a replay request.

A packet at the expected PSN never needs a descriptor entry or a share of
the out-of-order chunks, so a gap can always be filled.

The waiting packets that a gap filler releases are drained one per core
cycle. A packet of the same connection that ends during the drain is
classified against the state of some drain step at or after its own end
event: it may be found out of order, and stored, where the completed drain
would have found it in order, and the NAK that it requests then carries the
ePSN of that step. Memory is still written in PSN order. A packet whose PSN
is that of a waiting packet not yet drained is a duplicate. The chunk count
of waiting packets that the limit is checked against may include a released
packet for up to three cycles after its release, so a packet that arrives
exactly at the limit can be dropped.

3.3 Staging
-----------

Every packet is stored in the reorder buffer before any of it reaches AXI.
The buffer holds 256 chunks of 128 bytes (4 beats), and a packet of n beats
takes (n + 3) / 4 of them. At each start of packet the beat assembler
admits the packet only if 33 chunks (one packet of the largest size) are
free beyond those that earlier packets hold or have still to take. Nothing
is reserved for a packet once its last word has been taken, so an ended
packet counts only with the chunks that it takes. Two beats of the packet
before, not yet counted, may be taken to start one chunk more than they
do, so a packet is always admitted with 34 chunks free beyond the earlier
packets and can be refused with exactly 33. A chunk counts as free from
the second cycle after it is freed. A packet that is not admitted is
dropped whole and counted, and no lane word is lost. Because out-of-order
packets may hold at most OOO_LIMIT.CHUNKS chunks, the rest stays available
to packets that are in order or staging.

3.4 Memory writes
-----------------

Queued packets are written to memory in queue order, so memory is written
in PSN order for each connection. Each connection's context gives a region
of 4 KB << SIZE bytes (SIZE 0 to 14, and 15 is reserved) at BASE, a 4 KB-aligned address below
2^48. A WRITE FIRST or WRITE ONLY writes its payload at the RETH virtual
address. A MIDDLE or LAST writes at the address that follows the previous
packet of the message. The checks below are made at this point, in PSN
order. They are made in the order of the table, and the first that holds
decides.

=============================================  =========  ==================
Condition                                      Syndrome   Name
=============================================  =========  ==================
FIRST or ONLY while a message is open, or      0x61       invalid request
MIDDLE or LAST with no message open
FIRST, or ONLY other than a zero-length        0x62       remote access error
write, with an rkey other than the context's
payload not wholly inside the region, or a     0x62       remote access error
FIRST address below BASE or above
BASE + (4 KB << SIZE)
an AXI write response other than OKAY          0x63       remote operational error
=============================================  =========  ==================

On any of them the connection is marked failed, no byte of that packet is
written (an AXI error can follow bytes already written), the NAK is sent
with the packet's PSN, and every later packet of the connection is
discarded without a write until software clears the failed bit. The
connection's waiting packets are released in PSN order at the same time and
discarded without a write, so their chunks and descriptor entries are freed.

A zero-length write is a WRITE ONLY whose RETH DMA length is 0 and which
carries no payload. It passes the rkey check whatever rkey it carries,
because a zero-length RDMA WRITE need not carry a valid rkey (InfiniBand
compliance statement C9-88). A WRITE ONLY without payload but with a
nonzero DMA length is checked against the context's rkey like any other
ONLY. A packet without payload writes nothing, so every WRITE ONLY, MIDDLE
or LAST without payload passes the region check whatever its address. A
WRITE ONLY without payload leaves the next offset of table 3 unchanged. A
WRITE FIRST is checked at every length, because the rest of its message is
written from its address under its rkey, so a FIRST without payload needs
the context's rkey and an address from BASE up to and including the
region's end.

Payload is written in bursts of INCR type, 32-byte beats (awsize 5), at most
16 beats, never crossing a 4 KB boundary. Partial first and last beats carry
byte strobes. Each burst's AW is issued before or with its first W beat, and
its W beats leave on consecutive cycles while axi_wready is high. At most 16
bursts wait for their write response at any time. A packet with no payload
issues no write. axi_bready is held high outside reset. A single AXI ID is
used, so responses return in issue order.

3.5 Responses
-------------

A packet is complete when the write responses of all its bursts, and of
every burst issued before them, have returned OKAY. When packet p of a
connection completes, an ACK for p becomes pending for that connection.
Pending ACKs of one connection coalesce into one ACK for the latest
completed PSN. Responses leave on the TX lane one word per tx_fclk cycle, in
the order: NAKs and replays first, then pending ACKs in ascending connection
order from the last one served. Every sent ACK or NAK is stored as the
connection's last response.

A NAK with syndrome 0x60 for PSN q tells the requester that every packet
before q is done, so it is sent only after every packet of the connection
before q has completed, and it is dropped if the connection fails first. A
newer NAK 0x60 of a connection replaces one that is still waiting for its
completions. Once every packet before q has completed, the NAK is sent
ahead of the connection's pending ACK, which follows it, so a NAK 0x60 for
q never leaves after an ACK of its connection for q or a later PSN.

A failure NAK (0x61 to 0x63) for packet p also tells the requester that
every packet before p is done. It is held until every earlier packet of the
connection has completed, and the connection's pending ACK is then dropped,
because the NAK covers it.

A replay resends the stored last response, with the replay flag set. Replay
requests of one connection coalesce while one is pending. A connection that
has never sent a response has nothing to replay.

A timeout scan visits one connection every TIMEOUT core cycles, in
ascending order. A connection with waiting packets whose ePSN has not moved
since the previous visit gets a replay of its last response. TIMEOUT = 0
stops the scan.

3.6 Drop order
--------------

Every packet that the assembler admits is either completed or dropped, and a
dropped packet increments exactly one counter. The reasons are tested at the
packet's end in the order below, and the first that holds decides. Only
the reasons marked with a response are answered, and only because the ICRC
has passed.

=====  ==========================================  ===============  ===========
Order  Reason                                      Counter          Response
=====  ==========================================  ===============  ===========
1      frame error bit, or ended by the assembler  FRAME_ERRORS     none
2      header error                                HEADER_ERRORS    none
3      unsupported opcode                          OPCODE_DROPS     none
4      ICRC error                                  ICRC_ERRORS      none
5      invalid connection or QP number mismatch    CONN_DROPS       none
6      failed connection                           FAILED_DROPS     replay
7      duplicate at the header                     DUPLICATES       replay
8      beyond the window at the header             WINDOW_DROPS     NAK 0x60
9      duplicate at the end                        DUPLICATES       replay
10     out of order, not stored                    OOO_DROPS        NAK 0x60
=====  ==========================================  ===============  ===========

4. TX lane
==========

The TX lane forwards its clock. tx_fclk is core_clk divided by 2, and every
TX data pin changes within 120 ps of tx_fclk's rising edge at the pins, so
the receiving MAC centres the clock. Each word with tx_valid is one
response, laid out as below.

============  ==============================================================
Bits          Field
============  ==============================================================
23:0          PSN
31:24         AETH syndrome: 0x1F ACK, 0x60, 0x61, 0x62 or 0x63 NAK
55:32         zero (the MSN is not tracked)
62:56         connection index
63            zero
============  ==============================================================

The flags in tx_ctrl are bit 0 NAK, bit 1 replay, bit 2 connection failed
(syndromes 0x61 to 0x63, replays included), with bits 7:3 zero. The MAC
side builds the response packet from the connection index, which selects
the requester's addresses and QP there.

5. Register ring
================

5.1 Frames
----------

The ring carries frames of 8 bytes, one byte per ring_clk cycle with
ring_in_frame high, separated by at least 8 idle cycles. The bytes are
given below.

=====  ======================================================================
Byte   Content
=====  ======================================================================
0      command: 0x01 read, 0x02 write; responses 0x81 read data, 0x82 write
       done, 0xC1 or 0xC2 error (the block's core was in reset)
1      hop count
2-3    register address, big-endian
4-7    data, big-endian (ignored in a read request)
=====  ======================================================================

A node that receives a request with hop count 0 consumes it and later sends
its response, which echoes the address, and carries the register value in a
read response or the request's data bytes otherwise, with hop count 0, in a
gap between frames. Byte 0 of the response leaves at most 17 ring_clk
cycles after the edge that samples byte 7 of the request, which is at most
10 for the access and up to 7 more while a forwarded frame passes. A
request with a non-zero hop count passes with its hop count decreased by
one. Responses pass unchanged. A frame passes through the node with a
delay of 2 ring_clk cycles, and a frame that arrives while the node sends a response waits in
an 8-byte buffer. At most one request to a node may be outstanding, and a request that
arrives while one is outstanding is taken off the ring without a response.
A frame with any other command byte passes unchanged. Address bits 1:0 are
ignored, unmapped addresses read as zero and ignore writes, and writes to
TABLE_ADDR, TABLE_CMD and the data registers are ignored while TABLE_CMD
is busy. When a failure and a write-1-to-clear meet on one failed bit in one
cycle, the bit stays set. While
core_rst_n or its synchronized reset is active, requests are answered with
an error response and have no effect.

5.2 Registers
-------------

All registers are 32 bits wide, and bits that the table does not define
read as zero. Counters are read only, count events at most once per cycle,
wrap at 2^32 and clear on core reset.

=============  =================  ======  ==========  ==========================================
Address        Name               Access  Reset       Function
=============  =================  ======  ==========  ==========================================
0x000          ID                 RO      0x5A4C0001  identification
0x008          TIMEOUT            RW      0x00001000  core cycles between timeout scan steps
0x00C          OOO_LIMIT          RW      0x00BE0010  bits 6:0 PACKETS, bits 24:16 CHUNKS (at most 223)
0x020          TABLE_ADDR         RW      0           bits 2:0 table, bits 14:8 connection
0x024          TABLE_CMD          RW      0           write 1 read, 2 write; bit 0 reads busy
0x028          TABLE_DATA_LO      RW      0           table word bits 31:0
0x02C          TABLE_DATA_HI      RW      0           table word bits 63:32
0x040-0x04C    CONN_VALID0-3      RW      0           valid bits of connections 0-31 ... 96-127
0x050-0x05C    CONN_FAILED0-3     RW1C    0           failed bits, write 1 to clear
0x100-0x154    counters           RO      0           section 5.4
=============  =================  ======  ==========  ==========================================

5.3 Connection tables
---------------------

A connection whose valid bit is cleared while it holds waiting packets keeps
their chunks and descriptor entries until a core reset, so software retires
a connection only when its waiting count is zero, or after it has failed,
which releases them.

The tables are read and written 64 bits at a time through TABLE_ADDR,
TABLE_CMD and the two data registers. A command completes within 64 core
cycles, and TABLE_CMD reads busy until then. The tables and their words are
listed below.

=====  =============  ==========================================================
Table  Name           Word
=====  =============  ==========================================================
0      PSN state      bits 23:0 ePSN, 30:24 waiting packets, 31 NAK sent
                      (set when a NAK 0x60 is requested), 32 stalled (set
                      at a timeout visit to a valid connection with waiting
                      packets), 63:33 zero. A move of ePSN clears bits 31
                      and 32.
1      window         bit i: PSN ePSN + 1 + i waits
2      context 0      bits 23:0 QP number, 55:24 rkey, 59:56 SIZE, 63:60 zero
3      context 1      bits 35:0 BASE bits 47:12, 62:36 next offset in the
                      region (ignored while no message is open), 63 message
                      open
4      last response  bits 23:0 PSN, 31:24 syndrome, 32 valid, 63:33 zero
=====  =============  ==========================================================

To set up a connection, software clears its valid bit, waits 256 core
cycles, checks in table 0 that its waiting count is zero, writes tables 0 to
4 (table 0 and 1 with zero waiting packets and an empty window), and sets
the valid bit. A table write to a connection whose valid bit is set takes
effect, but its order against packets in flight on that connection is not
defined. A table read returns a value that the connection held at some cycle
between the command and its completion.

5.4 Counters
------------

The counters are listed below by address. FAILED_DROPS has two sources, a
new packet of a failed connection and a queued packet discarded before its
write, and can advance by two in one cycle.

=======  ===================  ===============================================
Address  Name                 Counts
=======  ===================  ===============================================
0x100    RX_PACKETS           start of packet seen by the beat assembler
0x104    STAGING_DROPS        packets not admitted for lack of chunks
0x108    LANE0_OVERFLOWS      lane 0 words lost on a full FIFO
0x10C    LANE1_OVERFLOWS      lane 1 words lost on a full FIFO
0x110    LANE_RESYNCS         pair tag slips, framing faults, lane overflows
                              (a packet cut at its 131st beat counts in
                              FRAME_ERRORS only)
0x114    HEADER_ERRORS        header errors (section 2.3)
0x118    OPCODE_DROPS         unsupported opcodes
0x11C    CONN_DROPS           invalid connection or QP number mismatch
0x120    ICRC_ERRORS          ICRC failures
0x124    FRAME_ERRORS         frame error bit, or a packet ended by the assembler
0x128    DUPLICATES           duplicates dropped, at header or at end
0x12C    WINDOW_DROPS         packets beyond the window
0x130    OOO_STORED           out-of-order packets stored
0x134    OOO_DROPS            out-of-order packets dropped (limits, descriptor)
0x138    PACKETS_DONE         packets completed with OKAY
0x13C    ACCESS_ERRORS        invalid request and remote access errors
0x140    AXI_ERRORS           write responses other than OKAY
0x144    FAILED_DROPS         packets of failed connections (see below)
0x148    ACKS_SENT            ACK words sent
0x14C    NAKS_SENT            NAK words sent, replays excluded
0x150    REPLAYS_SENT         replayed words
0x154    AXI_BURSTS           bursts issued
=======  ===================  ===============================================

6. Resets
=========

Each clock domain has its own reset, which enters it through a two-flop
synchronizer. Every register resets synchronously. The effect of each reset
alone, and its minimum length, are given below. The forwarded RX clock of a
lane must run during that lane's reset and during a core reset.

==============  ===================================================  ===============================
Reset           Effect                                               Minimum length
==============  ===================================================  ===============================
core_rst_n      all core_clk logic, registers, counters, valid and   16 core_clk cycles and
                failed bits; both lane FIFOs and the assembler are   16 cycles of each rx_fclk
                flushed; AXI and TX outputs idle
rx0_rst_n       lane 0; both lane FIFOs and the assembler are        16 rx_fclk0 cycles and
                flushed; a packet in progress ends with an error     16 core_clk cycles
rx1_rst_n       as rx0_rst_n for lane 1                              16 rx_fclk1 cycles and
                                                                     16 core_clk cycles
ring_rst_n      the ring node; a register access in progress may     16 ring_clk cycles
                or may not take effect, and gets no response
==============  ===================================================  ===============================

After a lane or core reset ends, reception restarts at the next start of
packet on the stream, and the words before it are discarded. The first
start of packet may be presented in the first rx_fclk cycle after the
reset ends, and is received if its lane word arrives after the flush
completes, which takes at most 64 core_clk cycles after the last reset
ends. core_rst_n must be asserted together with the reset of the NoC's AXI
port, because bursts and responses in flight are abandoned. While the core
is in reset, axi_awvalid, axi_wvalid, axi_bready and tx_valid are low.

7. Order where requests meet
============================

The outcome or the freedom of order is given below for every case in which
two requests meet on one address or resource.

+------------------------------------------------+------------------------------------------------+
| Case                                           | Outcome                                        |
+================================================+================================================+
| two packets of one connection                  | handled in stream order, the second sees the   |
|                                                | first's effect on the PSN state and bitmap     |
+------------------------------------------------+------------------------------------------------+
| a drain and a new packet of one connection     | the new packet sees every drain step before    |
|                                                | it; memory is written in PSN order             |
+------------------------------------------------+------------------------------------------------+
| the packet that fills a gap and a waiting one  | the filler is queued before the waiting packet |
+------------------------------------------------+------------------------------------------------+
| two connections' packets                       | queued in classification order; memory order   |
|                                                | between connections is free                    |
+------------------------------------------------+------------------------------------------------+
| a ring table write and a packet's lookup of    | order not defined while the connection is      |
| the same entry                                 | valid (section 5.3)                            |
+------------------------------------------------+------------------------------------------------+
| a ring table read and a packet's update        | returns a value from some cycle in between     |
+------------------------------------------------+------------------------------------------------+
| a duplicate during a replay of its connection  | coalesces with the pending replay; one word    |
|                                                | sent                                           |
+------------------------------------------------+------------------------------------------------+
| one connection's ACK and NAK 0x60 for PSN q    | ACKs below q - 1 can leave before the NAK.     |
|                                                | Once every packet before q has completed, the  |
|                                                | NAK is sent first and the pending ACK follows  |
+------------------------------------------------+------------------------------------------------+
| two duplicates of one PSN in flight            | each is dropped; one replay or two, coalesced  |
+------------------------------------------------+------------------------------------------------+
| an AXI error and later packets of the          | later packets are discarded, never written     |
| connection already queued                      |                                                |
+------------------------------------------------+------------------------------------------------+
| a write response error on a burst after the    | the failing packet is NAKed, earlier complete  |
| packet's earlier bursts returned OKAY          | packets keep their ACKs                        |
+------------------------------------------------+------------------------------------------------+
| a write response error and bursts of the       | bursts already issued are written; no AW of    |
| connection not yet completed                   | the connection is offered more than two cycles |
|                                                | after the error; later packets never complete  |
+------------------------------------------------+------------------------------------------------+
