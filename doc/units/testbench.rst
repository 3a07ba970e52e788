.. ===========================================================================
.. testbench.rst -- top-level testbench and reference model
.. ===========================================================================

=======================
Top-level testbench
=======================

The top-level testbench (module ``zlarin_tb``) places the design once, as
``dut``, in a model of its environment: the MAC side of the two RX lanes,
the TX lane receiver, an AXI4 slave memory and a register ring master. It
was written from the Zlarin-RMT interface specification and from section 6
of the Zlarin-RMT specification, without reference to the RTL. A reference
model predicts what the block must do with every packet, and a scoreboard
compares memory, the responses on the TX lane and the counters against it.
Each run is selected by a plusarg, and the last line of a run is
``BENCH PASS`` or ``BENCH FAIL``.

1. Structure
============

The bench is made of the files below. The untimed work of the bench is kept
in class methods, because Verilator inlines module tasks and package
functions at each call site, and the inlined runs took most of an hour to
compile. Register accesses are queued to one software process for the same
reason.

========================================  ======================================================
File                                      Content
========================================  ======================================================
model/reference/roce_pkg.sv               frame builder, parser and ICRC (class ``roce``)
model/reference/zlarin_ref_pkg.sv         reference model (class ``zlarin_ref``), register map
tb/zlarin_tb_pkg.sv                       lane word queues, memory image, requester, TX checker
tb/rx_stream.sv                           drives both RX lanes from the word queues
tb/axi_memory.sv                          AXI4 write slave with back-pressure, errors and checks
tb/ring_master.sv                         ring frames in, ring frames out, register access
tb/zlarin_tb.sv                           clocks, resets, design, output checks, software
tb/zlarin_tests.svh                       the runs
tests/cases/gen_icrc_cases.py             generator of the known-answer frames
tests/cases/icrc_cases.hex                known-answer frames, read by the errors run
tests/cases/runt_faults.sh                faulty runt bursts that the lanes run must fail
tests/cases/hunt_wait_mutant.sh           a hunt wait that never counts, which the skew run must fail
tests/cases/descriptor_index_mutant.sh    a short occupancy index, which the ooo run must fail
========================================  ======================================================

1.1 Clocks and resets
---------------------

core_clk runs at the period given by ``+period_ns``. Both forwarded RX
clocks run at 1.28 ns with phases drawn from the run's seed, so they differ
from each other, from core_clk and from run to run. Because their period is
not a multiple of core_clk's, every relative phase of lane and core edges
occurs within a few hundred cycles of any run. The lanes and resets runs,
which restart the beat assembler most often, draw lane 1's phase within
0.12 ns of lane 0's, so that the MAC can launch every pair within the
0.3 ns of section 2.2 of the interface specification. The other runs keep
any phase difference. The skew run sets the phase of lane 1 while both
lanes are idle, by stretching one half cycle of rx_fclk1, and holds the
words of one lane back by whole cycles at the MAC (section 1.2). The lane 1
word of every pair then arrives at a set time after its lane 0 word, from
-1.28 to +2.56 ns. ring_clk runs at 5.0 ns. Every reset is held low for
100 ns at the start, released at different times, and followed by 80
core_clk cycles before the first access.

1.2 Environment
---------------

The environment models are described below.

=================  =====================================================================
Model              Behaviour
=================  =====================================================================
RX lanes           Stream word n goes to lane n mod 2, across packet boundaries. Data
                   changes on the falling edge of its forwarded clock, so it is centred
                   on the capturing edge. At line rate both lanes carry a word in every
                   cycle. The two words of a pair leave on the closest pair of lane
                   edges, so a lane idles for one cycle where the stream starts again
                   after idle. Control bits carry sop, eop, last_bytes, frame_err and
                   the pair tag (n / 2) mod 2. Bytes beyond the end of an eop word, and
                   whole idle words, carry random data. A word can be dropped on its
                   lane. Either lane can hold every word back by whole cycles on its
                   way to the pins. The time at which every word reaches the pins is
                   kept.
Requester          Builds RoCE v2 RDMA WRITE frames with correct IPv4 checksum, lengths,
                   pad and ICRC, with random ToS, TTL, UDP source port and BTH reserved
                   byte. Keeps every frame by connection and PSN for retransmission.
AXI slave          Accepts AW and W with programmable ready percentages and stall
                   windows, returns B in order after a programmable latency, fixed or
                   drawn for each burst from a range, can hold B,
                   and returns SLVERR or DECERR for a burst that writes a listed byte.
                   It keeps every written byte, and separately the bytes whose burst has
                   returned its response. It is reset with the core.
TX receiver        Samples tx_data, tx_ctrl and tx_valid on the falling edge of tx_fclk.
Ring master        Sends 8-byte frames with at least 8 idle cycles between them and
                   collects every frame on ring_out. A register access is a frame with
                   hop count 0 and waits up to 400 ring cycles for its reply.
=================  =====================================================================

1.3 Connections
---------------

Connection c has QP number ``{0x1B2C + 37c, c}`` (17 and 7 bits), rkey
``0x7E005A5A ^ 0x00010203 c``, SIZE 8 (a region of 1 MB) and BASE
``0x10_0000_0000 + c MB``. Connection 15 of the errors run has SIZE 10
(4 MB) instead. Software sets a connection up as section 5.3 of
the interface specification describes. If the valid bit was set, it is
cleared, 256 core cycles pass, and table 0 is read, whose waiting count must
be zero. The bench retires a connection only when the model holds no
waiting packet for it, which is after it has drained or failed. Tables 4,
1, 0, 2 and 3 are then written with an empty window, no waiting packets, a
closed message and no last response, and the valid bit is set. After a
core reset table 0 still holds its old contents, so it is not read there.
Every table command is followed by a read of TABLE_CMD until busy clears,
at most four reads. TIMEOUT is written to 0 at the start of every run but
the workload and the ring run.

Connection 23 is never configured. Its packets serve as probes where a
reset or a restart of the assembler may cost a packet (section 3.2).

2. Reference model
==================

The model takes the packets in stream order, as the block must (interface
specification, section 7), and handles each one whole. It parses the frame
bytes itself, so a frame damaged by the bench is judged as the block sees
it. A frame of more than 131 beats (32 bytes each, counted from its own
first word) has no eop by its 131st beat, so it is a frame error
(interface specification, section 2.3). The drop reasons are tested in the order of section 3.6. A packet that
passes them is classified against the connection's ePSN and bitmap as in
section 3.2, and stored or dropped by the rules of OOO_LIMIT and the
descriptor entry ``psn[7:0] XOR {conn, conn[6]}``. An in-order packet is
committed, then every waiting packet that follows it. Commit applies the
message rules, the rkey, the region bounds and the AXI error bytes of
section 3.4 in PSN order. A packet with no payload is not checked against
the rkey or the region, because it writes nothing. A failure releases the connection's waiting
packets, which count in FAILED_DROPS and free their chunks and descriptor
entries. A connection retired with packets waiting keeps their chunks and
entries until a core reset.

For every packet the model records the expected counter events, the NAKs
of each connection in order, the replay requests, and the bytes that memory
must hold. A completed packet is kept until an ACK covers it. The bytes of
a packet that fails on an AXI error, and of later packets of that
connection, are allowed but not required, because their bursts may already
be issued. A core reset clears the model's registers, counters, valid and
failed bits and waiting packets, and keeps the tables.

The model's CRC-32 is checked against the IEEE 802.3 check value
(``123456789`` gives 0xCBF43926) at the start of every run. The errors run
also checks its ICRC against thirteen frames written by
``tests/cases/gen_icrc_cases.py``, which builds them independently and
takes the CRC from zlib, and then sends those frames to the block.

2.1 Drain steps
---------------

The model runs ahead of the block and has no notion of time, so it cannot
tell which drain step a packet meets. For each connection it keeps the list
of ePSN values that the connection has passed since its state was last
known, and a set of readings. A reading holds the earliest step that the
next packet can meet, whether a NAK 0x60 was requested at that step, the
NAKs that it still expects, and the out-of-order stores that it adds. A new
packet is classified at every step from a reading's own onward. At a step
that is not the last, the packets of that step and of the later ones still
wait, so a packet at their PSN is a duplicate, and they count against
OOO_LIMIT. A packet that the completed drain takes in order may instead be
stored at an earlier step, with a NAK for that step's ePSN. Both have the
same effect on the connection's state, so the model follows the completed
drain and keeps each choice as a reading of its own.

The readings are narrowed by what the block shows. A NAK seen on the TX lane
keeps the readings that expect it next. An ACK for PSN p, or a NAK 0x60 for
p + 1, shows that the block has passed p, so every packet sent later meets a
step beyond it. When the block has been quiet for 300 cycles every drain is
over, every NAK has left, and the readings that still expect one are
dropped. OOO_STORED is then checked against the lowest and highest count of
the readings left, and every other counter exactly.

A choice that would change the connection's state, such as a packet stored
at one step and dropped for OOO_LIMIT or beyond the window at another, is
not followed. The model reports it as a fault of the run, and the runs wait
for the drain to end before they send such a packet. For OOO_LIMIT.CHUNKS a
packet counts surely while it waits and may still count after its release
until the block is known to be past it, which covers the three cycles of
section 3.2.

2.2 NAK 0x60
------------

A requested NAK 0x60 is required, and is matched in order with the
connection's other NAKs. It becomes optional when the connection fails,
because it is dropped if the failure comes first, and when a newer NAK 0x60
of the connection is requested while some packet before its PSN is not yet
acknowledged, because it may then still be waiting for its completions and
be replaced.

3. Checks in every run
======================

The checks below are made in every run, in addition to the run's own.

=========================  ===========================================================================
Check                      Rule
=========================  ===========================================================================
AXI channels               awsize 5, INCR, at most 16 beats, no 4 KB crossing, AW and W held stable
                           until ready, no W beat before its AW is offered, no gap between the W beats
                           of a burst, wlast on the last beat, contiguous strobes that reach lane 31 on
                           every beat but the last and start at lane 0 on every beat but the first, no
                           strobe below the start address, at most 16 bursts awaiting B
Reset outputs              axi_awvalid, axi_wvalid, axi_bready and tx_valid low from the fourth core
                           cycle of a core reset; axi_bready high and no unknown valid from the sixth
                           cycle after it
TX timing                  tx_fclk period twice core_clk's; TX pins change only with the rising edge
TX words                   no unknown bits, reserved bits zero, syndrome 0x1F or 0x60 to 0x63, NAK flag
                           set exactly for NAKs, failed flag set exactly on NAKs 0x61 to 0x63
ACK                        every completed packet up to the ACK's PSN has its data in memory, written
                           with OKAY responses; an ACK for a PSN that has not completed fails
NAK                        NAKs of a connection match one of the model's readings, in order; a NAK
                           0x60 for PSN q comes only after every completed packet of the connection
                           before q is in memory with OKAY responses
Replay                     equals the connection's last ACK or NAK; a connection that never responded
                           sends none; never more replays than requests
Memory                     every byte ever written is allowed by the model and holds its data; every
                           byte of a completed packet is written with OKAY
Retire                     table 0 shows no waiting packets when software retires a connection
End of run                 every expected NAK sent, every completed packet acknowledged, all 22
                           counters read over the ring and compared with the model
Reference model            no packet whose outcome depends on drain timing, and no more than 96
                           readings of one connection
=========================  ===========================================================================

Counters ACKS_SENT, NAKS_SENT and REPLAYS_SENT are compared with the words
seen on the TX lane, AXI_BURSTS and AXI_ERRORS with the handshakes seen by
the slave, OOO_STORED with the range that the readings give, and the others
with the model.

3.1 Probes
----------

Section 2.2 of the interface specification lets the first packet after a
flush or a slip be paired wrongly unless the MAC launched the two words of
its pair within 0.3 ns of each other. Each such packet is therefore a probe
on connection 23, and real packets follow it. A first packet that opens a
pair on lane 1 has its lane 0 partner far behind it, so the bench then sends
a one-word runt first and the probe opens a pair on lane 0. Each probe is
judged at the end of the run from the launch times of its first pair, as
the table below gives.

======================================  ===========================================================
Probe                                   Outcome accepted
======================================  ===========================================================
after a flush or slip, pair within      seen, and a connection drop (exact)
0.3 ns
after a flush or slip, pair not within  seen, and dropped for a frame error, header error,
0.3 ns, or a runt                       unsupported opcode, ICRC error or the connection, with
                                        LANE_RESYNCS one higher or not
in the first lane cycle after a reset   seen or not; if seen, as above
(before the flush ends)
sent while a lane reset is swept over   seen or not; if seen, a frame error or a connection drop
it, or behind a framing fault
behind a restart in mid-stream at a     seen or not; if seen, dropped for a frame error, header
skew outside -0.34 to +1.28 ns          error, unsupported opcode, ICRC error or the connection
======================================  ===========================================================

The choices widen the drop counters, RX_PACKETS and LANE_RESYNCS, and the
bench then requires the drops beyond the model's to equal the packets seen
beyond the model's. Each run prints how many probes opened a pair within
0.3 ns.

4. Runs
=======

The runs are listed below with what each drives and asserts, and the
review findings (Zlarin-RMT design review) that each covers.

==================  ====================================================================  ============
Run                 Drives and asserts                                                    Findings
==================  ====================================================================  ============
test=workload       Four connections at line rate on both lanes, with WRITE ONLY of 0 to  O4, R4
                    4096 bytes and FIRST, MIDDLE and LAST messages, TIMEOUT at reset
                    value, for a warm-up of 1,600 words, a window of at least 9,400
                    words and a tail. Prints ``FIGURE gbps`` (section 5). Every drop
                    counter must stay zero. This run gives the activity for power.
test=ooo            Connection 5: a gap filler followed by a packet whose header meets    O3, O5, L1
                    the drain, with 1 and 3 waiting packets and 0 to 6 idle cycles
                    between, eight times, each waiting for its ACK. The new packet may
                    be taken in order or stored at a drain step with its NAK.
                    Connections 1 and 66 with ePSNs found so that each one's waiting
                    packet holds the other's gap filler's descriptor entry; both
                    fillers must be accepted. A waiting packet that takes the entry of
                    another connection's out-of-order packet, which is dropped.
                    Connection 20's waiting packet holds an entry. Nine connections
                    then send a packet to that entry and to each of the eight entries
                    one bit away from it, with that index bit set in the PSN. The
                    first is dropped and the others are stored.
                    Connection 9: five 4 KB packets fill OOO_LIMIT.CHUNKS, a sixth and
                    another connection's are dropped, tables 0 and 1 are read back, and
                    the gap filler is still accepted. OOO_LIMIT.PACKETS of 3. The
                    dropped packets are resent once the drain has released the share.
                    Random AXI back-pressure.
test=lossy          Nine clean connections and one lossy one, 4 KB packets at line rate.  O1
                    The lossy connection loses one packet in three rounds and resends it
                    a round later; the ACK of its last waiting packet must come within
                    2.5 us of the resend, and no packet may be dropped.
test=duplicates     Replay of the last ACK for an old PSN and for a PSN 2^22 behind; two
                    duplicates give one or two replays; a copy right behind an in-order
                    packet and right behind a waiting packet, each a duplicate; a copy
                    of a waiting packet replays the NAK; one NAK 0x60 per gap, including
                    packets beyond the window that meet a drain; beyond the window at 64
                    and 65 from a settled ePSN; no response from a connection that never
                    answered; TIMEOUT 4 replays a stalled connection once per scan and
                    no other, TIMEOUT 0 stops it. Random AXI back-pressure. The main
                    connection is 103 and the stalled one 63, whose first event after
                    set-up is a gap, so its first NAK 0x60 carries the PSN that table 0
                    loaded.
test=errors         ICRC errors in payload and ICRC, masked fields changed without a new  L5, R2
                    ICRC, frame errors, frames of one word and of one beat (header
                    errors), three unsupported opcodes, seven header checks, payload
                    over 4096, a frame with no eop by its 131st beat (frame error),
                    opened once on each lane, short frames, the drop order of section
                    3.6, invalid connection and QP mismatch, bounds (end, below base,
                    exact end), rkey, WRITE MIDDLE with no message and WRITE ONLY in
                    one, each with NAK, failed bit, replay and recovery; an
                    out-of-bounds FIRST with its MIDDLE behind it; a gap filler with a
                    wrong rkey and two packets waiting behind the next gap, which the
                    failure discards into FAILED_DROPS before software retires the
                    connection; a RETH address bit flipped with a bad ICRC and no write
                    at either address; the known-answer frames. Random AXI
                    back-pressure. Connection 15 with SIZE 10: WRITE ONLY with no
                    payload and DMA length 0 at address 0, at BASE - 1 and one byte past
                    the region's end with the right rkey, inside the region with a wrong
                    rkey, and at address 0 with rkey 0, each behind a 2 KB packet. Each
                    must be acknowledged within 2 us, with no NAK and the failed bit
                    clear after them. Five more on an idle port issue no burst, and a
                    packet after them completes. A WRITE ONLY with no payload, DMA
                    length 4096, a wrong rkey and address 0 is no zero-length write,
                    so it must get NAK 0x62, the failed bit and the replay, and the
                    connection is recovered as after the access errors above.
test=backpressure   Twelve 4 KB packets against a stalled port: exactly 7 are admitted    O2, R3
                    (256 chunks, 33 each), the rest are refused whole, in arrival order,
                    and counted, with no lane word lost; B held so that up to 16 bursts
                    wait. Forty 16-byte packets behind a 100-cycle stall that hits a 4
                    KB packet's first burst. Twenty-four 16-byte packets behind a
                    100-cycle stall of AW alone, with W ready, so that addresses are
                    decided while the AW register is held. Messages of a FIRST, two
                    MIDDLE and a LAST, with no payload but in the LAST, on three
                    connections in turn behind a 100-cycle stall, so that the commit
                    checks take them back to back. A WRITE ONLY with a wrong rkey behind
                    a 100-cycle stall, with four packets of its connection, each right
                    behind the one before, and another connection's packet after each:
                    NAK 0x62, no byte of the packets behind written, each a failed drop,
                    and the connection set up again. A 1,000-cycle stall with 4 KB
                    arrivals at line rate, after which W must carry at least 0.9 beats a
                    cycle for 1,500 cycles. With the port stalled and H = 190, 205 and
                    223 chunks held by 4 KB and shorter packets queued for memory,
                    twenty back-to-back packets of 58 bytes for a connection that is not
                    valid. Packet k must be admitted while 256 - H - k is at least 33
                    (section 6), so STAGING_DROPS may rise by at most H - 204. Packets
                    with no payload at line rate, AXI always ready and write responses
                    after 10 to 40 cycles: WRITE ONLY round robin over 64 connections,
                    WRITE ONLY on one connection, and WRITE MIDDLE (58 bytes) of one
                    open message, each with a warm-up of 1,200 words; then WRITE
                    MIDDLE of 1 to 6 bytes (four words) over 64 connections and on one,
                    with warm-ups of 24,000 and 6,000 words, so that a release queue
                    that grows slowly shows. Each window is 2,400 words, whose rate
                    (section 5) must be 200 Gb/s. Every packet must be acknowledged,
                    and no drop counter may move.
test=lanes          One word lost on lane 0, one on lane 1, and a whole pair: the packet  L2, R5
                    ends with a frame error and one resync, and after a probe the next
                    two packets are received. Two pairs lost, which the tags cannot see:
                    a header error. Two neighbouring words of different pairs lost
                    before a packet's last word on lane 1, then 12 idle cycles: one
                    resync, read from LANE_RESYNCS before and after, and the next packet
                    is received. Framing faults with correct tags: a sop inside an open
                    packet (frame error), a sop beside a lone sop word, and a word with
                    no sop after an eop, each one resync, followed by a cut probe, a
                    restart probe and a received packet. 120 runts of one and two words
                    at line rate, which overflow both lane FIFOs: the runts seen must
                    equal the new header errors, both overflow counters and LANE_RESYNCS
                    must rise, and two packets after a probe are received. Ten lane
                    resets in mid-packet on alternate lanes at minimum length, each on a
                    packet started on an empty stream while the MAC goes on sending,
                    then a probe and the resent packet, which must complete. Three
                    more floods of 120 runts with the same checks, each followed by a
                    probe and a packet of each connection, which must be received.
                    Then 24 floods at each of 2.5, -0.47 and 1.7 ns (``+lanes_gaps``
                    alone, ``+gap_ns=X`` at one skew, ``+gap_floods=N``): 20 to 160
                    runts of one to two or one to three words, shorter than the
                    headers, for a connection that is not valid, then 40 to 80 idle
                    cycles and three packets of connection 20, which must be
                    acknowledged within 2 us. In every other flood the leading lane
                    pauses for two cycles one to four words before the flood ends,
                    so that the other lane is the fuller one at the end. Around each
                    skew the runts seen must equal the new header and frame errors,
                    words must be lost, and LANE_RESYNCS must rise by at least one
                    and at most one per word lost. Then, at -1.28 and +2.56 ns
                    (``+lanes_one`` alone), 36 cases of four to six one-word runts
                    and a 2 KB packet for a connection that is not valid, in which
                    the leading lane pauses for three cycles at the packet's word 18
                    to 23. The other lane can then lose words of that packet with no
                    gap behind it, and the two packets of connection 21 that follow
                    must be acknowledged within 2 us. The frames seen must equal the
                    new header errors, frame errors and connection drops, every case
                    that lost words must count a resync, and at least one case must
                    lose words on one lane alone. Last, two neighbouring words are
                    lost in a running stream, once from each lane, at +1.1, +1.28,
                    +2.4, +2.56, -1.1 and -1.28 ns (``+lanes_neighbours`` alone). Where
                    the lane of the second tag fault is the late one, its word
                    reaches the head some core cycles after the first fault. Each
                    loss must count one resync, read from LANE_RESYNCS before and
                    after, and the next packet and the retransmission must be
                    received.
test=axi_errors     Connection 9, in 15 steps: a gap, then its filler, then a packet      R2
                    after a second gap, pushed 5 to 11 cycles after the first AW of the
                    packet before the first gap, with write responses after 20 to 22
                    cycles. The second NAK 0x60 request meets the send of the first one
                    in some steps. SLVERR inside the third of four packets: the two
                    before keep their ACKs, NAK 0x63, failed bit, replay to the fourth,
                    recovery. DECERR on the first burst with three 4 KB packets queued
                    behind it. An error on a packet's last burst. No AW of a failed
                    connection may be offered more than two cycles after the error
                    response. An error on the last burst of a 1 KB packet, answered
                    after one cycle, with a 64-byte packet of the connection right
                    behind it: NAK 0x63 and the same two-cycle rule.
test=ring           Reset values and read-write of every register, W1C of CONN_FAILED,
                    writes to a counter ignored, all five tables of connections 0, 77
                    and 127, passing frames with hop counts and replies from upstream
                    (2-cycle delay), a passing frame arriving while the node replies at
                    twelve offsets, ring reset in mid-request and with a reply due,
                    requests during a core reset (error reply, no effect, tables kept),
                    counters after a little traffic. A packet for connection 77, which
                    is not valid but whose context 0 holds the packet's QP number, is a
                    connection drop.
test=resets         Each lane reset alone in mid-packet at minimum length with a probe    L2
                    packet starting in the first lane cycle after it, then a second
                    probe and the resent packet; the lane reset's start swept in 0.45 ns
                    steps over a probe's crossing on an empty stream; ring reset alone
                    in mid-access and a request in its first cycle after; the ring
                    reset's start swept over a register write in 1-cycle steps. A reset
                    of the other lane swept in 1-cycle steps over the 16 core cycles
                    after a first lane reset ends, which meets the end of its flush
                    handshake, with a probe and a received packet after each step.
test=core_reset     Core reset with the AXI slave in the sixth beat of a burst, a probe   L4, R1
                    packet in the first lane cycle after it, then software re-enables
                    the connections from the last ACK; packets queued behind a stalled
                    port at a core reset, with the last response and context read back
                    and nothing acknowledged unwritten; all four resets together at
                    minimum length; the core reset's start swept over a register write
                    in 1-cycle steps, with a request in the first ring cycle after a
                    reset and a probe after each. Each of these core resets is
                    followed by a probe before the connections are enabled again.
                    Last (``+core_first_lost`` alone), eight core resets on an idle
                    stream at -1.23, -1.06, -0.35, +0.10, +0.33, +0.60, +1.79 and
                    +2.48 ns, with the first packet after set-up opening on lane 0
                    and lane 1 in turn and losing its word 1 (section 4.1).
test=skew           Lane skew in thirteen steps from -1.28 to +2.56 ns, from the middle   L2
                    of the range to its ends, each set on an idle stream and measured at
                    the pins. In each step, one word lost in a running stream (one
                    resync, and the next packet is received), then a lane reset in
                    mid-packet at minimum length while the MAC goes on sending, with 0,
                    1, 2 or 5 idle cycles behind the cut packet. Inside -0.34 to +1.28
                    ns the next packet must be received with no resync. Outside it four
                    probes follow, and the two packets behind them must be acknowledged
                    within 2 us. The cut packet is resent once the stream is idle and
                    must be acknowledged within 2 us. Last, a lane reset on an idle
                    stream, after which the first packet, opening on lane 0 or lane 1 in
                    turn, must be received. The steps alternate between the lanes. Then
                    30 lane resets at +1.1 and +1.28 ns, 58 to 70 cycles into a 4 KB
                    packet. The first packet after the restart, for a connection that is
                    not valid, loses a lane 0 word 2, 4 or 6 words before its eop, and
                    may have opened before a packet boundary proved the lane order. One
                    resync, and the packet behind it must be acknowledged within 2 us.
                    Then (``+skew_first_lost`` alone, ``+first_lost_ns=X`` at one
                    skew) restarts whose first packet loses its word 1 or its words
                    0 and 2, at the eight skews of the core_reset run (section 4.1).
                    At each skew, four that lose word 1 follow a lane reset on an
                    idle stream and 90 core cycles, with each lane reset and the
                    packet on each lane. Two that lose words 0 and 2 follow a reset
                    of each lane in the same way, with the packet on lane 0 after
                    one and on lane 1 after the other. Two that lose word 1 follow
                    a stop of 8 to 16 idle cycles in traffic of a valid connection.
                    Then framing faults at the same skews and at +0.189 and +0.6 ns. A
                    packet
                    of 28 words for a connection that is not valid opens on lane 1 and
                    is followed by one or three words with no sop, or is cut with no
                    eop. A packet of 10 words for the same connection opens on lane 0
                    right behind it and must be seen, and packets of 2,500, 29 and 4,042
                    bytes of a valid connection follow, the last acknowledged within 2
                    us. Four restarts per skew after a lane reset on an idle stream:
                    packet A 90 cycles after the reset, 0 to 3 words with no sop, 1 to 4
                    idle cycles and packet B, which opens on lane 0 and lane 1 in turn.
                    A and B must be acknowledged within 2 us. RX_PACKETS, FRAME_ERRORS,
                    CONN_DROPS and LANE_RESYNCS are read around each skew and must rise
                    as the model's, with one resync per fault. Then (``+skew_chains``
                    alone): chains of three and of four framing faults in a
                    proven order at -1.0, +2.0, +2.5 and +0.6 ns, with no packet
                    boundary between the faults that proves the order again. Each fault
                    is a frame of 6 to 19 words for a connection that is not valid,
                    either cut one word before its end with no eop or sent whole and
                    followed by one word with no sop. The sops behind the faults
                    alternate between the lanes. Six packets of 4 to 4,000 bytes of a
                    valid connection follow, and all must be acknowledged within 2 us
                    of the last word sent. The four counters are read around each skew
                    as above, so FRAME_ERRORS must rise once per cut frame and
                    LANE_RESYNCS once per fault. Then 25 rounds of framing faults in
                    a proven order (``+skew_rounds`` alone, ``+rounds_ns=X`` at one
                    skew), five at each of 1.76, -1.28, 0.5, 2.56 and -0.6 ns. In a
                    round, two to six packets of 60 to 600 bytes (one in four of 0 to
                    40 bytes) for a connection that is not valid are each followed at
                    once by two to four words with no sop, and three packets of a
                    valid connection follow at line rate, the first at its expected
                    PSN. The word counts are four after each of four packets that all
                    open on one lane, four after each of two to six packets, the
                    mixes 2, 4, 3, 4, 4, 3 and 2, 2, 3, and a random mix. RX_PACKETS,
                    HEADER_ERRORS, FRAME_ERRORS, CONN_DROPS and LANE_RESYNCS are read
                    around each round, so CONN_DROPS and LANE_RESYNCS must rise once
                    per fault, and the three packets must be acknowledged within 2 us
                    of the last word sent. Then 21
                    stops at +2.56 ns and 21 at -1.28 ns: a lane reset in mid-packet,
                    after which the MAC sends the rest of a cut probe of 60 to 100 words
                    (every other one followed by a short probe) and stops, and after the
                    flush bound one packet, which must be acknowledged within 2 us. Then
                    36 such stops at each end with probes of 70 to 140 words, in which
                    the leading lane pauses for three cycles 30 cycles after the reset.
                    Then 11 short stops at each end of the range: a cut probe of 190 to
                    230 words runs past the flush bound, and a packet one idle cycle
                    behind it must be acknowledged within 2 us. Last (``+skew_slips``
                    alone, ``+slips_ns=X`` at one skew), twelve rounds at skews from
                    -1.28 to +2.56 ns, in which a packet loses a word in a running
                    stream and framing faults of the sender follow before the next sop
                    (section 4.2). Six packets of a connection that is not valid must
                    each be a connection drop, three of a valid connection must be
                    acknowledged within 2 us with no NAK, and the lost word must count
                    a resync.
==================  ====================================================================  ============

The duplicates run ends with 24 rounds on the order of a NAK 0x60 and the
ACKs of its connection. Write responses then return 300 cycles after each
burst, and AW and W are always ready. In each round 6 to 14 of connections
70 to 83 receive an in-order packet of 64 to 512 bytes and then a packet
beyond a gap, so that each holds a NAK 0x60 waiting for a write response.
Connection 90 then receives q - 1, q + 1 and q, each with a payload that is
empty or of 1 to 31 bytes, with equal odds. Its ACK for q + 1 and its NAK
0x60 for q must both arrive. The other gaps are then filled, and once the
block is quiet a copy of q + 1 must be answered by a replay of the ACK for
q + 1. In every
run, a NAK 0x60 for PSN q that leaves after an ACK of its connection for q
or later is a mismatch (interface specification, sections 3.5 and 7). The
run prints the number of such NAKs and of wrong replays.

The resets run is given ``+verilator+rand+reset+2``, so that the design
starts from random register contents. On the current bench and RTL each
run took 1.1 to 10.9 s of wall time with Verilator (20 to 268 us of
simulated time, 967 us in all). The skew run is the longest at 10.9 s (268
us), and the backpressure run follows at 10.1 s (242 us), because setting
up its 64 round-robin connections takes about 190 us of ring traffic, part
of which runs beside its first phases. The core_reset run took 3.6 s (82
us) and the lanes run 4.3 s (95 us). A case of the skew run whose packet
is lost waits 2 us for its ACK, so the run lengthens where the block loses
packets. ``signoff run signoff/zlarin_rmt.toml --only bench -j 2`` gave
43.5 s for the twelve runs together (rtl_simulation_s), against a limit of
40 s, on a machine that was also running a layout job. The restarts of
words 0 and 2 add 17 us to the skew run. The rounds of a lost word add
32 us, which took 0.3 to 1.5 s of wall time in three pairs of runs with
and without them (section 4.2), and with them the same command gave
25.5 s for the twelve runs on a less loaded machine. The watchdog ends a
run at 500 us of simulated time.

``+skew_ns=X +skew_step=N`` repeats step N of the skew run alone at a
skew of X ns, with that step's lane and idle gap. ``+skew_stop`` runs the
stops alone, and ``+stop_ns=X +tail_first=N +tail_last=M`` limits them to
one skew and to cut packets of N to M words. ``+skew_framing`` runs the
framing faults, the restarts behind them and the chains of faults alone,
and ``+framing_ns=X`` at one skew. ``+stop_idle=N`` puts N idle cycles
behind the short stops instead of one, and ``+stop_pause=N`` pauses the
leading lane of each stop for three cycles, N lane 0 cycles after its
reset (section 8). The skew run prints how many framing faults, restarts,
chains of faults, rounds of faults, short stops and rounds of a lost word
lost a packet, and the lanes run how many floods with a gap did.
``+skew_lost`` runs the lost words after a restart alone. The skew and core_reset runs print how
many restarts lost a packet behind a first packet whose word 1 was lost,
and the skew run also how many did so behind one whose words 0 and 2 were
lost.

4.1 First words lost at a restart
---------------------------------

These cases restart the stream after a gap with packet X, a WRITE ONLY of
60 to 600 bytes for connection 23, which is not valid. X opens on lane 0
or lane 1 and loses words at the MAC, so their lane carries no valid word
in those lane cycles. Every other lane cycle from X's first on carries a
word on both lanes, and each word carries the pair tag of its stream
position. Right behind X's eop, with no idle word, follow six packets for
connection 23 (Y1 to Y6, 10 to 400 bytes) and three for a valid connection
at its expected PSN (Z1 to Z3), after which the stream falls idle. The two
loss patterns are listed below.

=============  =============================================  ================================================
Pattern        Words of X lost                                Outcome of X required
=============  =============================================  ================================================
word 1         word 1, the first word of the other lane       ended with an error and one resync, counted in
                                                              RX_PACKETS and FRAME_ERRORS together or in
                                                              neither (section 6)
words 0 and 2  the sop and the next word of the same lane     never seen, and one resync
=============  =============================================  ================================================

Where words 0 and 2 are lost, neither first word after the gap is a sop,
so the assembler pairs the lanes in the tag order and checks the boundary
between X and Y1 (RX front, section 4.3). That boundary moves the order and
counts the resync. The gaps are listed below.

* A lane reset at minimum length on an idle stream, followed by 90 core
  cycles (skew run, both patterns).
* A stop of 8 to 16 idle cycles after packets of the valid connection
  that prove the lane order (skew run, word 1).
* A core reset on an idle stream, followed by the set-up of the valid
  connection, so that X is the first packet after it (core_reset run,
  word 1).

Every case requires the results below. The counters are read over the
ring around each group of cases at one skew (the four lane resets of word
1, the two of words 0 and 2, the two stops, or one core reset) and
compared with the model.

================================  ==========================================================
Item                              Required
================================  ==========================================================
X                                 as its pattern gives above
Y1 to Y6                          each a connection drop
Z1 to Z3                          written with OKAY and acknowledged within 2 us of the
                                  last word sent
HEADER_ERRORS, ICRC_ERRORS        unchanged
LANE0_OVERFLOWS, LANE1_OVERFLOWS  unchanged
================================  ==========================================================

The results on seeds 1 to 4 (``+skew_first_lost`` and ``+core_first_lost``
alone) are listed below. The beat assembler of commit b87f7a5 paired the
first words of the two lanes after a gap by their tags alone. The current
one is that of commit 5452541. The counts of cases are per seed.

==============  ===============================  ==========  ==========================================
Beat assembler  Cases                            Z lost in   Other mismatches
==============  ===============================  ==========  ==========================================
b87f7a5         32 lane resets, word 1           32 of 32    no connection drop of any Y, HEADER_ERRORS
                                                             and LANE_RESYNCS far above the model
b87f7a5         16 lane resets, words 0 and 2    16 of 16    as for word 1
b87f7a5         16 stops in traffic, word 1      0 of 16     not known, because the log keeps only the
                                                             first 40 mismatches
b87f7a5         8 core resets, word 1            8 of 8      as for the lane resets
5452541         32 lane resets, word 1           0 of 32     none
5452541         16 lane resets, words 0 and 2    0 of 16     on seed 1 at -1.23 ns, one Y missing from
                                                             CONN_DROPS, one resync and one frame error
                                                             above the model, LANE1_OVERFLOWS 1; none
                                                             on seeds 2 to 4
5452541         16 stops in traffic, word 1      0 of 16     none
5452541         8 core resets, word 1            0 of 8      none
==============  ===============================  ==========  ==========================================

The miss at -1.23 ns is listed in section 8. A copy of the current
assembler that prints its doubt check shows that every case of words 0 and
2 on seeds 1 to 4 pairs its anchors in doubt and moves the order at the
boundary behind X. Of the 64 cases, 30 move it at an eop followed by a
word without sop and 34 at a sop after a word without eop. The stops keep
a lane order that the packets before them proved, and on the assembler of
commit b87f7a5 every Z behind them is acknowledged, so they do not show
its fault. They stay in the run as a check of a lost word after a stop.

4.2 Lost word ahead of framing faults
-------------------------------------

These rounds check section 2.2 of the interface specification for a word
lost in a running stream. The packet in progress must end with an error,
the slip must count one resync, and every word up to the next sop must be
discarded, however the sender frames those words. Section 2.1 lets both
lanes pause inside a packet, because only words with valid asserted are
stream words.

A round starts after packets of connection 41, which is valid, and an idle
gap of 20 to 120 core cycles on both lanes. The stream of a round is
listed below in order. Every word carries the pair tag of its stream
position, and idle words lie only where the list places them.

==========  ===================================================================
Item        Words
==========  ===================================================================
W           8 words for connection 40 (not valid), opening on lane 0, with the
            frame error bit on its eop
P           17 words for connection 40, with the frame error bit on its eop.
            Word 8 (lane 0) is lost at the MAC, so lane 0 carries no valid
            word in that cycle. Behind word 9 both lanes are idle for 30 to
            60 cycles, and words 10 to 16 follow
fault       one to four words with no sop behind the eop of P, or, in the cut
            rounds, P without its eop (15 or 16 words) and a four-word WRITE
            MIDDLE for connection 40 with the frame error bit right behind it
Y1 to Y6    WRITE ONLY of 10 to 400 bytes for connection 23 (not valid)
Z1 to Z3    WRITE ONLY for connection 41 at its expected PSN
==========  ===================================================================

The rounds run at the skews and with the faults below, one round each. The
control round sends Y1 right behind the eop of P.

=====  =========  ===========================
Round  Skew (ns)  Fault
=====  =========  ===========================
1      -1.28      three words with no sop
2      +2.56      one word with no sop
3      -1.00      cut P, 16 words
4      +2.10      four words with no sop
5      -0.60      two words with no sop
6      +1.60      none (control)
7      -0.20      three words with no sop
8      +1.20      cut P, 15 words
9      +0.30      one word with no sop
10     +0.80      four words with no sop
11     -1.25      two words with no sop
12     +2.40      cut P, 15 words
=====  =========  ===========================

The results required of every round are listed below. The counters are
read over the ring before and after each round and compared with the
model, and the skew is measured at the pins on a pair of Z1.

===================================  ==================================================
Item                                 Required
===================================  ==================================================
W, P and the four-word packet        each seen and dropped as a frame error
Y1 to Y6                             each a connection drop, so CONN_DROPS rises by 6
Z1 to Z3                             written with OKAY and acknowledged within 2 us of
                                     the last word sent, no NAK on connection 41
LANE_RESYNCS                         one for the lost word, and one more or none in the
                                     rounds with a fault (section 6)
HEADER_ERRORS, ICRC_ERRORS,          unchanged
LANE0_OVERFLOWS, LANE1_OVERFLOWS
===================================  ==================================================

On the beat assembler of commit 5452541 every round fails on seed 1, the
seed of the sign-off bench. Nine rounds lose Y packets, and the
three rounds that lose none count no resync for the lost word.
``signoff run signoff/zlarin_rmt.toml --only bench -j 2`` passes the other
eleven runs and fails the skew run, whose first mismatches are shown
below.

.. code-block:: text

   MISMATCH: 269390.80 ns lost word round 1 at skew -1.280 ns, 3 words with no sop behind the eop of P: RX_PACKETS rose by 10, expected 13
   MISMATCH: 269910.80 ns lost word round 1 at skew -1.280 ns, 3 words with no sop behind the eop of P: CONN_DROPS rose by 3, expected 6, so 3 of Y1 to Y6 were not seen

The rounds of seed 1 are listed below, in the skew run and alone
(``+skew_slips``), where the rounds draw other lengths and gaps. The other
mismatches are those of the skew run.

=====  =========  ===========  ===========  ==============================================
Round  Skew (ns)  Y not seen   Y not seen   Other mismatches
                  (skew run)   (alone)
=====  =========  ===========  ===========  ==============================================
1      -1.28      3            4            none
2      +2.56      2            3            LANE0_OVERFLOWS 1
3      -1.00      3            6            LANE_RESYNCS 3, a frame error above the model;
                                            alone, Z1 to Z3 not acknowledged and a NAK
                                            0x60 for Z1
4      +2.10      4            3            LANE_RESYNCS 3, HEADER_ERRORS 2
5      -0.60      3            3            none
6      +1.60      0            0            LANE_RESYNCS 0 against 1
7      -0.20      4            3            none
8      +1.20      0            0            LANE_RESYNCS 0 against 1
9      +0.30      4            5            none
10     +0.80      3            4            LANE_RESYNCS 3, HEADER_ERRORS 1, a frame error
                                            above the model
11     -1.25      4            4            none
12     +2.40      0            0            LANE_RESYNCS 0 against 1
=====  =========  ===========  ===========  ==============================================

Alone on seeds 2 to 4 the same nine rounds lose 2 to 6 Y packets and the
same three count no resync. On seeds 3 and 4 round 10 also loses Z1 to
Z3, with a NAK 0x60 for Z1.

A round that loses Y packets counts one to three resyncs, and some see
header errors, because Y frames are paired a whole pair off. In the
control round and the rounds of a P cut after 15 words, no packet is lost,
but the lost word is not counted. The RX front description (sections 4.3
and 4.5) of that commit accounts for both, although no trace of the
assembler was taken in these rounds. Lane 0 is empty for eight cycles
behind the lost word while lane 1 holds word 9, which the assembler takes
as a stop of the stream, so it drained without a count. The words after
the pause carry the gap mark and neither is a sop, so the lanes were
paired in doubt. The eop of P followed by a word with no sop on lane 1, or
a sop on lane 0 after a word without eop (the P cut after 16 words), then
moved the order by a whole pair and counted a resync, although the order
was right.

The beat assembler of commit 4eb3918 counts the lost word at such a stall
in a proven order and pairs the anchors of its restart in tag order (RX
front, sections 4.3 and 4.5). With it, the twelve rounds pass on seed 1
in the skew run and alone (``+skew_slips``) on seeds 1 to 4, and the whole
skew run passes on seed 1.

5. Throughput figure
====================

The workload marks two stream positions on lane 0, each at the start of a
packet. The window is the time between the two marks at the pins. A packet
of the window counts its RX words if its ACK arrives within 2 us of the
window's end, and an ACK is accepted only when every byte of the packet has
been written with OKAY. The figure is

    gbps = 128 x (words counted) / (window in ns)

Both lanes carry a word in every 1.28 ns cycle, so a block that loses
nothing reads 200.00 and every lost or late packet lowers it. The 2 us
allowance covers a full staging buffer (32 KB at 25 bytes per ns) and the
pipeline.

The backpressure run measures its five windows of four- and five-word
packets in the same way, and fails a window that reads below 200.00. It
prints each rate on a line of its own and not as a figure, so that the
workload alone gives the bench's figure.

6. Readings of the specification
================================

The interface specification is silent or open to two readings on the
points below. The bench takes the reading that a user of the block would
expect, as stated.

* Every TX word counts in exactly one of ACKS_SENT, NAKS_SENT and
  REPLAYS_SENT, so a replayed ACK is not an ACK sent.
* The failed flag of tx_ctrl is checked on new responses only. A replay of
  an ACK or of a NAK 0x60 must not carry it; a replay of a NAK 0x61 to
  0x63 may or may not.
* The waiting packets that a failure releases and discards count in
  FAILED_DROPS, as queued packets discarded before their write.
* A packet completes once its own bursts have returned OKAY and every
  earlier burst has returned; another connection's error response does not
  hold it back.
* The two cycles after an error response in which an AW of the connection
  may still be offered are counted from the cycle of the B handshake, and
  the rule holds until software clears the failed bit.
* A reply frame carries the request's address in bytes 2 and 3. The data
  bytes of a write reply are not checked.
* A write to a read-only counter is answered 0x82 and has no effect. The
  undefined bits of OOO_LIMIT and TABLE_ADDR are not checked.
* A request in the first ring cycle after a ring reset is either answered
  and carried out, or ignored whole. After a core reset it is answered
  0x82 and carried out, or answered 0xC2 and has no effect.
* RX_PACKETS counts packets that staging refuses. Admission needs 33 free
  chunks and nothing else is reserved, so seven 4 KB packets fill an idle
  block.
* A chunk count is the packet's 32-byte beats in fours. Tests of
  OOO_LIMIT.CHUNKS stay a packet away from the limit, because the
  specification does not say how many beats a packet that starts on lane 1
  takes.
* The timeout scan replays at the second visit after a connection stops
  moving, so a scan of N visits gives N - 1 replays. The bench accepts
  N - 2 to N + 1.
* During a lane reset the MAC may go on sending. The lanes run keeps the
  interrupted packet going, and the resets run stops it. The words that
  follow the reset up to the next sop are discarded without a count in
  LANE_RESYNCS.
* The two words of a pair in the 0.3 ns rule of section 2.2 are the pair
  that holds the first sop after the restart. A sop on lane 1 after idle
  has its lane 0 word far behind, so it is taken as not launched within
  0.3 ns.
* A restart whose first packet loses its word 1, the first word of the
  other lane, is a lost word in a running stream. The packet ends with an
  error and one resync, and reception resumes at the next sop. Its sop
  word may be dropped with the slip before any beat of it is formed, so
  the packet counts in RX_PACKETS and FRAME_ERRORS together or in neither,
  as a lone sop word does below.
* Words lost together are one loss. Two neighbouring words, of one pair
  or of two, count one resync, even when idle cycles hold back the second
  tag fault.
* A first packet that is paired wrongly is still seen, and is dropped by
  one of the first four reasons of the drop order, or as a connection drop
  where the header survives. The resync that follows adds at most one to
  LANE_RESYNCS.
* The drain-step rule of section 3.2 sets no bound in time. A packet may
  meet any step from the one that the previous packet of its connection
  met, until an ACK, a NAK 0x60 or a quiet block shows that the block is
  past it.
* A NAK 0x60 is taken as still waiting for its completions while some
  packet of the connection before its PSN is unacknowledged.
* A lone sop word that another sop follows may be counted in RX_PACKETS
  and FRAME_ERRORS or in neither, because no beat of it was formed.
* How many words a burst of runts loses on each lane, how many resyncs it
  counts and how many runts are seen depend on the clock phases. The bench
  reads these counters around the burst and requires every runt seen to be
  a header error.
* The skews of section 2.2 are taken with their ends, so a running stream
  is received from -1.28 to +2.56 ns and the first sop after a restart in
  mid-stream from -0.34 to +1.28 ns.
* A restart in mid-stream at another skew is received at a later sop. The
  bench takes this to be one of the five sops after the restart on a stream
  without idle cycles, so the fifth packet is the first that must arrive.
  Without a bound the promise could not fail, and a block that waits for
  the stream to fall idle would pass while it drops every packet at line
  rate.
* A word lost in a running stream counts one resync, also when both lanes
  pause behind it, because the pair tag of the next word of its lane does
  not toggle. A framing fault among the words discarded after the slip
  (words with no sop behind an eop, or a sop behind a packet cut short)
  may count one more resync or none. The specification does not say
  whether the assembler still judges the framing of the words that it
  discards.
* The slips counted after a restart in mid-stream outside -0.34 to +1.28 ns
  are not bounded. The skew run reads LANE_RESYNCS around each such restart
  and requires none inside that range.
* A restart after a gap of two idle words is received at any skew. The
  skew run requires the first packet after a lane reset on an idle stream
  to arrive, whichever lane it opens on, and the packet that follows one
  idle cycle after it, on either lane. The other runs send a probe there
  (section 3.1), which asks less.
* A stream that stops soon after a restart in mid-stream and starts again
  after an idle gap is also a restart after a gap, whatever the assembler
  was doing when the stream stopped. The packet behind the stop must
  arrive once the stop falls after the 64-cycle flush bound of section 6
  of the interface specification. The long stops of the skew run send it
  after that bound, and the short stops one idle cycle after a stop that
  falls beyond it.
* Reception resumes at the first sop after a framing fault (a word with no
  sop after an eop, or a sop inside a packet) when the lane order was
  already proven, at every skew at which a running stream is received.
  The skew run requires that packet to be seen, and the lanes run sends a
  probe there (section 3.1), which asks less. A framing fault counts one
  resync, also when it falls between a restart and the next sop.
* Admission at a start of packet counts the 33 chunks reserved for every
  packet whose last word has not yet arrived and the chunks that earlier
  packets hold. Packet k of a burst therefore sees at least 256 - H - k
  free chunks beyond those, where H chunks are held by queued packets,
  because each earlier packet of the burst holds at most one chunk.

7. Not checked
==============

The bench does not check the items below.

* The skid buffers, the release queue and any other internal state,
  which the unit tests cover.
* Counter wrap at 2^32.
* tx_fclk while the core is in reset, and ring_out while the ring is in
  reset, apart from unknown values.
* The scan ports, which are tied off in functional runs.
* Table writes to a valid connection with packets in flight, whose order
  is undefined.
* The rate of a drain, one waiting packet per core cycle, because the
  model has no time. The lossy run bounds it from outside.
* The margin between the flush ack and the write pointer crossing of a
  lane FIFO, which needs a pointer bit that crosses late. The RX front unit
  bench checks it with ``+test=flush_lag``, which holds the first stage of
  every write pointer synchronizer at its old value for two core edges
  after a flush (``+lag_edges=N`` for N) and requires the words read after
  the flush to be the words written since, from the first one on.
* That a connection retired with packets waiting keeps their chunks and
  descriptor entries. The bench never does this, and the model only keeps
  them counted.

8. Mutants left alive
=====================

``signoff run signoff/zlarin_rmt.toml --only bench,mutants -j 2`` on the
current RTL caught 26 of the 30 mutants drawn over all modules and 17 of
the 20 drawn in control logic, against bars of 26 and 14. The survivors
are listed below with the reason that no input within the specification
shows them at a port. The reasons for the bank arbiter's mutant (reorder
buffer description, section 6.2), for head_alone of beat_assembler.sv (RX
front description, section 4.3) and for the extra bank write of
reorder_writer.sv are arguments and were not proved. The lanes run's
neighbouring losses catch the mutant that counts a lost pair twice when
its second tag fault comes a cycle or more after the first (``skipped``
of beat_assembler.sv).

================================  ==========================================  ===========================================
Place                             Change                                      Why no port shows it
================================  ==========================================  ===========================================
ring_node.sv, request_data load   the load from the core also in the idle     the core's acknowledge is low in the idle
                                  state                                       state, because a ring reset of 16 cycles
                                                                              outlasts the handshake
lane_flush.sv, acks_low           lane 1's acknowledge ignored                lane 1 writes again before lane 0's
                                                                              acknowledge falls, so only words before
                                                                              the flush completes are taken earlier,
                                                                              and the 64-cycle bound still holds
sram_256x64.sv, record macro      write enable stuck high                     the write falls on the record that is read
                                                                              in the same cycle, and each record is
                                                                              read once
reorder_arbiter.sv, grant         a full skid no longer gives the bank to     no run reaches a full skid while the
                                  a new write                                 reader asks for its bank; a run starts
                                                                              only with every skid below full, and
                                                                              between two reads of a bank its skid
                                                                              drains an entry; the arbiter's unit
                                                                              bench, outside sign-off, fails on it
parser.sv, hdr_valid              no header event for one-beat packets        headers are numbered only to order them
                                                                              against older packet ends, and a header
                                                                              always reaches the sequence unit at least
                                                                              a cycle after the previous packet's end
reorder_writer.sv, index_next     bit 6 of the next beat index stuck high,    beat 0 holds only the headers, and no
                                  so beat 0 of each packet is also written    fetch reads it; the runs give the same
                                  to bank 0 of the packet's first chunk       outputs with and without the write
beat_assembler.sv, head_alone     a lane 1 word alone at its head is never    the first word of each lane after a stop
                                  dropped in pairing, and empty heads count   is an anchor, which drops a lone word
                                  toward the lone-word wait                   beside it and pairs the lanes, and in a
                                                                              running stream no pairing waits eight
                                                                              cycles, empty heads included, at any
                                                                              skew of the specification
================================  ==========================================  ===========================================

The word with no sop beside a head that carries a lost count, dropped a
cycle late (jump_odd of beat_assembler.sv), is caught by the lanes run.
On the beat assembler of commit 4446345, a copy with that step's parity
held at 0 fails on seed 1 in the later floods, in the floods with a gap
and in the losses on one lane, and a copy with the parity of the step
over a lost count inverted fails in the later floods and in the floods
with a gap. The losses on one lane send the next packet with no gap
behind the lost words, so they judge the step over a lost count
directly.

The later floods have no allowance beyond the probes, because the
interface specification has none. The misses of the lanes and skew runs
are listed below, from ``signoff run signoff/zlarin_rmt.toml --only
bench -j 2`` on seed 1.

================================  ==========================================  ==========================================
Beat assembler                    Run and case                                Mismatch
================================  ==========================================  ==========================================
commit 4446345                    lanes, end of run                           HEADER_ERRORS one above the range, on
                                                                              seeds 1 to 4, 6, 7 and 9 of 1 to 10
commit 4446345                    lanes, floods with a gap                    packets lost behind a flood on seeds 2
                                                                              and 6 of 1 to 10, none on seed 1
commit 4446345                    skew, rounds of framing faults              packets lost behind 17 of 25 rounds,
                                                                              with four faults of four words each,
                                                                              CONN_DROPS 2 of 4, HEADER_ERRORS 3,
                                                                              LANE_RESYNCS 5
commit ef110f5                    lanes, losses on one lane                   the packets behind the 2 KB packet are
                                                                              lost in 8 of 72 cases, and LANE_RESYNCS
                                                                              rises by 1 for 6 cases that lost words
                                                                              at -1.28 ns and by 3 for 4 at +2.56 ns
commit 5452541                    skew, rounds of a lost word (section 4.2)   every round on seed 1: 2 to 4 of Y1 to Y6
                                                                              not seen in nine rounds, LANE_RESYNCS 0
                                                                              against 1 in the other three
commit 5452541                    skew, lane resets with X's words 0 and 2    at -1.23 ns on seed 1 with
                                  lost (section 4.1)                          ``+skew_first_lost`` alone, one Y missing
                                                                              from CONN_DROPS, LANE_RESYNCS 3 against
                                                                              2, one frame error above the model and
                                                                              LANE1_OVERFLOWS 1; no Z lost; seeds 2 to
                                                                              4, and the whole skew run on seed 1, pass
================================  ==========================================  ==========================================

The miss of commit 5452541 at -1.23 ns is shown below. It falls in the
first of the two cases at that skew, a lane 0 reset with X on lane 0, and
is repeated by ``+skew_first_lost +first_lost_ns=-1.23`` on seed 1.

.. code-block:: text

   MISMATCH: 12070.80 ns lane resets and X with its words 0 and 2 lost at skew -1.230 ns: CONN_DROPS rose by 11, expected 12
   MISMATCH: 12200.80 ns lane resets and X with its words 0 and 2 lost at skew -1.230 ns: LANE_RESYNCS rose by 3, expected 2
   MISMATCH: 12460.80 ns lane resets and X with its words 0 and 2 lost at skew -1.230 ns: LANE1_OVERFLOWS rose by 1, expected 0

A trace of the assembler shows the cause. Lane 1 leads by 1.23 ns, and
X's first lane 0 word is three positions behind lane 1's, so lane 1's
anchor waits four core cycles at its head before the pairing in doubt.
The lanes are then popped in pairs, so lane 1 does not catch up, and at
X's eop the doubt check holds both heads for one more cycle. Lane 1's
FIFO of 10 entries loses a word. The lost count reaches the head about
ten cycles after the realign, inside a Y, which ends with an error and
one more resync. The stream is found again at the next sop, so Z1 to Z3
arrive. The RX front description gives depth 10 for one lost word over
the whole skew range, and this case loses two words of one lane at a
restart.

The excuse of the lane 0 word behind a lost word (excused0 held at 0) is
caught only by the lost words after a restart in the skew run, at +1.1 and
+1.28 ns, where the first packet can open before the lane order is proven.

The hunt wait of beat_assembler.sv that never counts (b_valid stuck at 0
in its condition) survived that check, because no run then paused one
lane alone. A stop of both lanes while the hunt holds a wrong order no longer
needs the wait, because the first word of the waiting lane after the gap
is an anchor, and the lanes are paired again at the anchors (RX front,
section 4.3). With the wait removed, the twelve runs pass, and so do the
skew run on seeds 1 to 10 and its stops alone at eleven skews between
the ends of the range with cut probes of 20 to 180 words (seeds 1 to 6).
The short stops at both ends also pass with 1 to 6, 8 and 12 idle cycles
(seeds 1 to 3). A mutant of the lone-word wait of commit dc8b44b is caught
by the ooo run.

The wait is still needed when the lane that leads pauses for three cycles
during the hunt while the other lane runs on, which moves the skew from
one end of the range to the other. The paused lane's next word is then an
anchor without a partner. Without the wait the hunt holds on until that
anchor arrives, and the drain starts later. The stops at +2.56 and
-1.28 ns with cut probes of 70 to 140 words and the pause 26 to 64 cycles
after the reset (``+stop_pause``, seeds 1 to 10) pass in all 400 runs on
the RTL. With the wait removed, 101 of them fail with a lane overflow, and
24 of those also lose packets behind stops. The skew run therefore ends
its stops with 36 at each end that pause the leading lane at cycle 30,
with cut probes of 70 to 140 words; with the wait removed it fails at
+2.56 ns (no ACK within 2 us of the packets behind the stops, NAKs 0x60).
tests/cases/hunt_wait_mutant.sh repeats eight of the stop runs on seed 1
(section 9).

A descriptor occupancy lookup that leaves PSN bit 7 out of its index
(``read_entry`` of sequence_unit.sv built from ``psn[6:0]``) looks at the
entry 0x80 away whenever the arriving PSN has bit 7 set. The earlier ooo
run passed with it on seed 1, the seed of the sign-off bench, because its
colliding packet drew a PSN with bit 7 clear. The ooo run now also sends
packets to a held entry and to the eight entries one bit away from it,
each with that index bit set in its PSN. On seed 1 the mutant stores the
packet on the held entry, which the block acknowledges although the model
dropped it (``ACK for connection 24 PSN 716df8, which has not
completed``), and the packets of connection 20 on the held entry and of
connection 64 on the entry 0x80 away are never acknowledged.
tests/cases/descriptor_index_mutant.sh runs the ooo run on seeds 1 to 3
on the RTL and on that copy. Run by hand on seeds 1 to 6, every run
passed on the RTL and failed on the copy, seeds 3 and 4 already in the
older collision step.

9. Coverage
===========

The sign-off coverage check merges the line and branch coverage of all
runs. The figures below come from ``signoff run signoff/zlarin_rmt.toml
--only coverage -j 2``. The first row is the bench of commit f4dbd6b, and
the reorder buffer and the sequence unit changed between it and the
second. The third row is the skew run before its stops were added, on the
beat assembler of commit f4c8cc6. With the stops, the check stopped with
an error on that beat assembler, because the skew run failed (section
10.2). The last row is the beat assembler of commit dc8b44b.

==========================================  =====================  =====================
Measurement                                 Lines                  Branches
==========================================  =====================  =====================
bench of commit f4dbd6b                     97.87% (2067 of 2112)  97.25% (920 of 946)
eleven runs                                 98.76% (2148 of 2175)  98.24% (947 of 964)
twelve runs, skew run without its stops     99.18%                 98.77%
twelve runs, skew run with its stops        99.18% (2180 of 2198)  98.77% (966 of 978)
==========================================  =====================  =====================

The bar is 90% of each, and it is met without exclusions, so the sign-off
configuration has none. Four kinds of point are judged unreachable by any
input that the specification allows. They stay counted as misses and are
listed below.

=================  ==========================================  ==========================================
Module             Code                                        Reason
=================  ==========================================  ==========================================
parser             beat number held at 255                     the assembler ends every packet by its
                                                               131st beat
reorder_arbiter,   second skid entry                           the reorder buffer's own reads never fill
reorder_bank                                                   a skid (Reorder buffer, section 6.2); the
                                                               arbiter unit test fills it
ring_node          response held behind a forwarded frame      the request handshake ends 7 ring cycles
                                                               after a request, and frames are at least
                                                               8 idle cycles apart
reset_sync         test_mode bypass                            test_mode is held low in functional
                                                               operation
=================  ==========================================  ==========================================

The other points not reached are listed below. Each can be reached in
principle.

================================  =====================================================================
Place                             Why no run reaches it
================================  =====================================================================
beat_assembler.sv, a sop beside   the lone sop word and the next sop must reach the core in one
a pending sop                     cycle, which the phases of the lanes run do not give
commit_aligner.sv, second beat    the beat store must be empty behind the first beat of a burst that
of a queued burst made later      has more to come. In all twelve runs every burst start finds at
                                  least one more beat there, on the first burst of a packet and on
                                  the later ones, so the fetch never falls behind the aligner
commit_responses.sv,              a cancelled last burst when every issued burst has returned, which
direct_result                     needs the burst to wait for its second beat while the error
                                  response returns
sequence_unit.sv, duplicate or    only a table write to a valid connection with packets in flight,
beyond the window at the end      whose order the interface specification leaves undefined (section
                                  5.3), changes the PSN state between a header and its end
================================  =====================================================================

The skew run reaches the pairing and hunt points of beat_assembler.sv
that no other run reaches: the stale lane 0 word dropped in pairing, the
hunt's wait counted and given up after four cycles, a sop that cannot be
trusted, and a sop beside an unsettled hunt.

tests/cases/runt_faults.sh builds the bench and runs the lanes run twice
with a fault in the runt burst: runts spaced two idle cycles apart, which
overflow no lane, and a packet the model does not know behind them. Both
runs must end with ``BENCH FAIL`` and the mismatch of the overflow check.
tests/cases/hunt_wait_mutant.sh builds the bench on the RTL and on a copy
whose hunt never counts its wait. It runs the stops of the skew run alone
at +2.56 and -1.28 ns with cut probes of 70 to 140 words, with the leading
lane paused 30, 34, 38 or 42 cycles after the reset, which gives eight runs
on each. Every run must pass on the RTL, and the copy must fail at least
one with a lane overflow or a packet lost behind a stop. Its only
argument is the output folder (build/hunt_wait_mutant by default).
tests/cases/descriptor_index_mutant.sh builds the bench on the RTL and on
a copy whose descriptor occupancy lookup leaves PSN bit 7 out of its
index. It runs the ooo run on seeds 1, 2 and 3 on each. Every run must
pass on the RTL and fail on the copy. Its only argument is the output
folder (build/descriptor_index_mutant by default).

10. Faults found
================

10.1 Restart in mid-stream near the ends of the skew range
------------------------------------------------------------

On the earlier RTL the skew run failed in its steps at -0.90, +2.10,
-1.28, +2.56 and +2.40 ns. After a lane reset in mid-packet, with the MAC
sending on at line rate, the beat assembler paired the lanes again in the
same wrong order every time and found the stream only once it fell idle.
The beat assembler was changed for this, and now pairs again under the
next skew band after an unproven order fails (RX front, sections 4.3 to
4.5). On the current RTL all thirteen steps pass on seed 1 in the
sign-off bench check.

10.2 Stop after a restart at +2.56 ns
-------------------------------------

The stops of the skew run failed at +2.56 ns on the beat assembler of
commit f4c8cc6. ``signoff run signoff/zlarin_rmt.toml --only bench -j 2``
passed the other eleven runs and ended the skew run with the first
mismatch below (bench seed 1, lane phases 0.555 and 0.176 ns, core_clk
0.9412 ns).

==========================================  ===========  ==========================================
Stop                                        Time (ns)    Mismatch
==========================================  ===========  ==========================================
+2.56 ns, lane 0 reset, cut probe of 64     28382.93     no ACK of connection 34 PSN 16051f within
words and a short probe                                  2 us
same                                        28570.39     NAK 0x60 for PSN 16051f when the next
                                                         stop's packet arrived, so the packet was
                                                         lost, not late
==========================================  ===========  ==========================================

Every later stop of the run then fails for want of that packet, which
gives 51 mismatches in all (the log shows the first 40), so the stops at
-1.28 ns are not judged on seed 1. Run
alone (``+skew_stop +stop_ns=X +tail_first=70 +tail_last=90``), the stops
at -1.28 ns pass on seeds 1 to 3, and those at +2.56 ns fail on seeds 2
and 3 (cut probes of 78 and 82 words).

A trace of the assembler in the failing stop shows the cause. The flush
ends at 26320.89 ns, and the drain's cut falls as the stream stops. The
last lane 1 word arrives two cycles after its lane 0 neighbour, so it is
left alone at its head after the cut. From 26324.66 ns the assembler waits
to pair, and sees no gap because that head is never empty. At 26391.54 ns,
71 core cycles later, the packet's sop reaches the lane 0 head and is
paired with the stale word. The order is a whole pair off, and the packet
is drained with it. The stop with a cut probe of 82 words on seed 1, run
alone, fails in the same way, after a hunt that had paired the lanes again
when both heads were empty for a single cycle. Section 2.2 of the interface specification promises that a
restart after a gap of two idle words is received at any skew, and the gap
here is about 70 core cycles.

The stops do not reach a stop inside a wrongly paired packet that opened
on the first word after pairing. A trace of the stops at both ends on
seeds 1 and 2 shows no unproven open packet left waiting when the stream
stops, so whether the packet after the gap arrives in that case is not
tested.

Lost words and lane resets on an idle stream are received at every skew
of the run, on both lanes.

The beat assembler was changed for this in commit dc8b44b. A word that
waits alone at its head for eight cycles while the lanes are being paired
is now dropped, so that both heads fall empty and the gap is seen (RX
front, section 4.3). With it, all twelve runs pass in the sign-off bench
check, and the skew run and its stops alone at +2.56 and -1.28 ns pass on
seeds 1 to 6. A stop followed by a gap shorter than about eight idle words
is not covered by this change: the lone word can still be paired with the
next sop, which is then received only at a later sop after a retry. The
short stops of the skew run test such a gap (section 4). On the current
RTL, where the first word after a gap is an anchor, they lose no packet
(none of 22 in the skew run on seeds 1 to 10).

10.3 Chains of framing faults
-----------------------------

The skew run's chains of three and four framing faults in a row failed
on the beat assembler of commit 39b8fbd. On seed 1 the first mismatch was
the one below, and packets were lost behind all 16 chains, at all four
skews, on seeds 1 to 3. Chains of one and two faults lost nothing.

.. code-block:: text

   MISMATCH: 108403.01 ns 3 frames with no eop in a row at skew -1.000 ns,
   packet 1 behind them: no ACK of connection 38 PSN 6737b2 within 2000 ns

At the third fault without a sop after an eop the assembler took the lane
order as a whole pair off and drained, and the drain popped the sop word
that follows the fault (design review, finding R1). From commit 0127ddd a
proven order is kept through any number of faults and is shifted by a
pair only on the framing that a pair shift leaves (RX front, section
4.3). The chains pass on seeds 1 to 3 and are part of the default skew
run.
