.. ===========================================================================
.. sequence_unit.rst -- sequence unit description
.. ===========================================================================

=============
Sequence unit
=============

The sequence unit (``u_sequence``, module ``sequence_unit``) keeps the PSN
state and window bitmap of every connection, decides at the header and at
the end of every packet what becomes of it, and gives the reorder buffer
one command per packet and one per released waiting packet. It owns the
occupancy bits of the 256 descriptor entries, runs the timeout scan and
serves tables 0, 1 and 2. It implements sections 3.1, 3.2, 3.5 (timeout
scan), 3.6 and 5.3 of the Zlarin-RMT interface specification and sections
6.3, 6.4 and 6.6 of the Zlarin-RMT specification. It runs on core_clk and
never stalls its inputs.

1. Ports
========

The ports are listed below. Event, command, completion and table signals
have the meanings of sections 6.3 to 6.6 of the Zlarin-RMT specification.

==================  =====  =====  ====================================================
Port                Width  Dir    Function
==================  =====  =====  ====================================================
clk, rst_n          1      in     core clock and synchronized core reset
hdr_*               --     in     header event from the parser
end_*               --     in     end event from the parser
cmd_valid           1      out    reorder command
cmd_op              2      out    reorder_cmd_t
cmd_meta            --     out    packet_meta_t of the command
wait_chunks         9      in     chunks held by waiting packets
done_valid          1      in     completion from the commit unit
done_conn           7      in
done_status         2      in
replay_valid        1      out    replay request to the ack unit
replay_conn         7      out
nak_valid           1      out    NAK 0x60 request to the ack unit
nak_conn            7      out
nak_psn             24     out    ePSN when the NAK was decided
epsn_load_valid     1      out    table 0 was written, to the ack unit
epsn_load_conn      7      out
epsn_load_psn       24     out    the ePSN written
conn_valid          128    in     CONN_VALID bits
conn_failed         128    in     CONN_FAILED bits
timeout_cycles      32     in     TIMEOUT
ooo_max_packets     7      in     OOO_LIMIT.PACKETS
ooo_max_chunks      9      in     OOO_LIMIT.CHUNKS
tbl_req             1      in     table request, held until tbl_ack
tbl_write           1      in
tbl_table           2      in     table number bits 1:0 (tables 0, 1, 2)
tbl_conn            7      in
tbl_wdata           64     in
tbl_ack             1      out
tbl_rdata           64     out
ev_conn_drops       1      out    counter events, one cycle each
ev_failed_drops     1      out
ev_duplicates       1      out
ev_window_drops     1      out
ev_ooo_stored       1      out
ev_ooo_drops        1      out
==================  =====  =====  ====================================================

2. Operation
============

2.1 Lookup slot
---------------

Every operation takes one slot of a four-stage pipeline that advances every
cycle. In the issue stage the operation is chosen and the register file and
context addresses are registered next to the macros. The macros read in the
second stage, their data are registered in the third, and the state loop
works in the fourth. The operations and their priority are given below.

========  ====================================================  =========================
Priority  Operation                                             Reads
========  ====================================================  =========================
1         header or end event, in stream order                  state, bitmap; context 0
                                                                for a header
2         table access                                          state and bitmap, or
                                                                context 0 for table 2
3         drain step of the connection being drained            state, bitmap
4         timeout visit of the next connection                  state, bitmap
========  ====================================================  =========================

Events have the slot whenever one is queued, because the parser cannot be
held. Headers whose hdr_error is set need no lookup and take no slot; their
packet ends with an error and is freed. Table accesses go ahead of drain
steps so that a command completes within the 64 cycles of section 5.3 of
the interface specification while a long drain runs.

2.2 Event order
---------------

Header events and end events wait in fall-through queues of 2 and 4 entries,
so an event arriving at an empty queue can issue in its own cycle. Headers
are numbered by arrival and ends by issue. The queued header goes first
only when the queued end carries its own number, which keeps stream order
whichever cycle the two arrive in: the header of a packet before its end,
and the end of a packet before the next header. An end takes the
connection, PSN and kind of the header issued before it.

Events need at most one slot per beat, and the parser delivers an end two
cycles after the eop beat and a header one cycle after beat 1, so an event
waits at most a cycle behind the other kind and the queues stay nearly
empty. They have no back-pressure, and a queue overflow is not detected;
the unit test asserts that none occurs. The unit relies on the parser
delivering an end no later than the next header.

2.3 Header decision
-------------------

The cycles from the lane FIFO's output to the header decision are given
below. The parser delivers the header event in cycle 3.

=====  ==========================================================
Cycle  Work
=====  ==========================================================
1      lane FIFO read
2      beat assembly
3      field extraction, header event; issue, macro addresses registered
4      register files and context 0 read
5      read data registered
6      state loop; decision registered at the end of the cycle
=====  ==========================================================

An end event of the previous packet in the same cycle issues first, which
moves the decision to cycle 7, inside the budget. The decision marks the
packet as a duplicate or beyond the window (section 3.2 of the interface
specification), records whether the QP number matches context 0, and keeps
the context's rkey and SIZE. The record is read by the end of the same
packet, which is always the next event of the stream to reach the loop.

2.4 State loop
--------------

The state word and bitmap of an operation's connection are taken from the
youngest of the last four loop results with the same connection, else from
the read data. Four are needed because a result is written to the register
files two cycles after the loop and the read of a later operation is three
cycles ahead of its loop, so the fourth result is written on the very edge
that reads for the operation. Every operation that reads the state leaves
a result, changed or not, so the forwarded value is always current. The
select is registered a cycle ahead, and the loop starts from a five-way
one-hot mux.

In the loop cycle the PSN is compared against ePSN modulo 2^24, the bitmap
bit of the packet is picked, the next state is selected and the result,
command, requests and counter events are registered. The unit forms
``d = psn - ePSN`` only for the test of a PSN behind ePSN. The window test
and the bitmap bit use ``psn + ~ePSN`` (that is d - 1), which is never
summed. Each of its bits is compared with the carry that the bit needs,
so the window test has no carry chain, and its low six bits are decoded in
the same way into a one-hot select of the bitmap bit. The bitmap bit is
picked from each of the five forwarding candidates and then selected, so
that the forwarding select does not stand in front of the deepest test of
the loop.

A packet inside the window is either a copy or out of order, so the end of
a packet whose header checks passed is tested against the window first,
and it is stored when its bitmap bit is clear and the limits allow. The
bit of a stored packet is set without waiting for the test of that bit,
because setting a bit that is already set changes nothing. The occupancy
bit of the packet's descriptor entry is looked up in the cycle before the
loop, and the set or clear of the loop reaches its bit a cycle after the
loop. The lookup takes the update of the loop in progress and the
registered update before the stored bits, so it sees every earlier
operation.

2.5 End of a packet
-------------------

The end is tested in the order of section 3.6 of the interface
specification. Every end gives exactly one command for the current packet,
as listed below.

===============================================  ===================  ====================================
Condition                                        Command              Effect
===============================================  ===================  ====================================
any end error flag, or header not looked up      FREE_CURRENT         none (the parser counts it)
connection not valid, or QP number mismatch      FREE_CURRENT         ev_conn_drops
connection failed                                FREE_CURRENT         ev_failed_drops, replay
duplicate at the header                          FREE_CURRENT         ev_duplicates, replay
beyond the window at the header                  FREE_CURRENT         ev_window_drops, NAK
in order                                         RELEASE_CURRENT      ePSN + 1, bitmap >> 1
duplicate now                                    FREE_CURRENT         ev_duplicates, replay
out of order, within the limits                  WAIT_CURRENT         bit set, waiting + 1,
                                                                      ev_ooo_stored, NAK
out of order, over a limit or entry occupied     FREE_CURRENT         ev_ooo_drops, NAK
beyond the window now                            FREE_CURRENT         ev_window_drops, NAK
===============================================  ===================  ====================================

A NAK request is made only when the NAK-sent bit is clear, and sets it.
Every move of ePSN clears the NAK-sent and stalled bits. The limits are the
connection's waiting count against OOO_LIMIT.PACKETS, and wait_chunks plus
ceil(end_beats / 4) against OOO_LIMIT.CHUNKS. The descriptor entry of a
packet is ``psn[7:0] XOR {conn, conn[6]}``. Beyond the window at the end
can only follow a table write, because ePSN only moves forward.

The metadata of a command carries an rkey error when the packet's rkey
differs from the rkey kept at its header. This is tested for every WRITE
FIRST and for every WRITE ONLY except a zero-length write, which has no
payload and a RETH DMA length of 0 (section 3.4 of the interface
specification). A MIDDLE or LAST never carries an rkey error.

2.6 Drain
---------

When ePSN moves, the bitmap bit shifted out marks a waiting packet at the
new ePSN. It is kept as bit 33 of the state word (head waiting), and while
it is set a packet at ePSN is a duplicate. A drain step releases that
packet (RELEASE_WAITING with its connection and PSN), clears its descriptor
entry, lowers the waiting count and moves ePSN again, taking the next
shifted-out bit as the new head. Drain steps of one connection issue back
to back, each through the loop, and a step that finds no head does nothing.
A connection needs drain steps while its head is waiting, or while it has
failed with packets still waiting. A failed connection's step also moves
ePSN over an empty head, so every waiting packet is released in PSN order
and discarded by the commit unit. A failure reported on done_status starts
the steps.

Pending drains are kept in 128 bits, written from the registered loop
result a cycle after the loop. When no drain runs, the lowest pending
connection is taken, and its drain ends when a result of that connection
needs no more steps. Once the first step has reached the loop, the drain
releases one packet in every cycle whose slot no event or table access
takes. The four steps still in the pipeline when the drain ends find no
head and do nothing.

2.7 Timeout scan
----------------

A counter loads TIMEOUT - 1 and counts down; at zero one visit becomes
pending for the next connection in ascending order. A visit to a valid
connection with waiting packets asks for a replay when the stalled bit is
set, and sets it. TIMEOUT = 0 stops the counter. A visit that has not found
a free slot when the next one falls due is not repeated.

2.8 Table access
----------------

Tables 0 and 1 go through the loop like any operation, so a read returns
the forwarded state and a write is forwarded to later operations. A table 0
read hides the head-waiting bit, and a write clears it. A table 0 write is
passed to the ack unit on epsn_load, which restarts the connection there.
Table 2 reads and writes context 0. tbl_ack follows the loop cycle, and a
request is not issued again until its acknowledge has passed.

3. Storage
==========

The memories and the main registers are given below.

====================  ===========================  ===========================================
Storage               Kind                         Content
====================  ===========================  ===========================================
u_psn_state           fakeregfile_128x64           bits 23:0 ePSN, 30:24 waiting, 31 NAK sent,
                                                   32 stalled, 33 head waiting
u_window_bitmap       fakeregfile_128x64           window bitmap
u_ctx0                fakeram7_128x64              table 2 word
results               4 x 106 flip-flops           loop results for forwarding
occupancy             256 flip-flops               descriptor entries in use
occupancy update      11 flip-flops                set or clear of the last loop cycle, and
                                                   the bit looked up for the next operation
drain_pending         128 flip-flops               connections that need drain steps
event queues          2 x 60 and 4 x 116           queued header and end events
====================  ===========================  ===========================================

Every macro input and output is registered next to the macro. The unit
holds 2,449 flip-flops and maps to about 10,700 cells in trial synthesis
(SS, zero wire load), with 150 ps of setup margin after resizing.

4. Hazards
==========

The hazards and their handling are given below.

================================================  ==================================================
Hazard                                            Handling
================================================  ==================================================
lookup meets a pending write of its connection    forwarded from the four loop results
occupancy looked up while an update is pending    the loop's update and the registered one are
                                                  taken before the stored bit
register file read on the edge of a write         covered by the fourth result, so its
                                                  behaviour never matters
header and end of different packets in one cycle  issue in stream order by their numbers
WAIT_CURRENT not yet in wait_chunks               cannot happen: a header separates two ends that
                                                  can store a packet
released chunks still in wait_chunks              the check errs on the full side until the
                                                  reorder buffer has read the descriptor
packet at ePSN while its copy waits at the head   duplicate (head-waiting bit)
end of a packet during its connection's drain     classified against the state reached so far; a
                                                  packet that ends the run waits and is released by
                                                  the drain
uninitialized rows of connections not valid       never start a drain and never write
================================================  ==================================================

5. Resets
=========

rst_n clears the queues, the pipeline's operation kinds, the write enables
of the macros, the occupancy and drain bits, the timeout scan, the table
handshake and every output valid. The register files and context 0 keep
their contents, as section 3.1 of the interface specification states, and
are rewritten by software before a connection is valid again.

6. Unit tests
=============

``tests/unit/sequence_unit_tb.sv`` drives header and end events with the
parser's timing, stands in for the reorder buffer (descriptor entries and
wait_chunks, with released chunks leaving three cycles after their command)
and checks every output in every cycle against a reference that steps one
loop operation per cycle. The runs are selected by ``+test=`` and are
listed below.

=======  ======================================================================
Run      Content
=======  ======================================================================
random   six connections, mixed PSNs, errors, QP mismatches and copies
drain    drains of 20 packets with in-order packets ending during them
limits   OOO_LIMIT at 3 packets and 12 chunks, with descriptor collisions
timeout  timeout visits every 3 cycles with stalled connections
table    table accesses in mid-traffic and a failed connection flushed
reset    core reset in mid-traffic, then set-up and traffic again
cases    directed cases of the protocol models, and OOO_LIMIT.CHUNKS
=======  ======================================================================

The OOO_LIMIT.CHUNKS cases in ``cases`` use packets of 131 beats (33
chunks) and count the ooo_stored and ooo_drops pulses at the ports, so
they do not rest on the reference alone. With 165 chunks waiting, a
further packet of 33 chunks and one of 26 are dropped and one of 25 (190
in all) is stored. With the limit at 165, a two-beat packet whose end
follows the fifth packet's WAIT_CURRENT by two loop cycles is dropped,
which checks that wait_chunks already counts that command.
