.. ===========================================================================
.. commit_unit.rst -- commit unit description
.. ===========================================================================

===========
Commit unit
===========

The commit unit (``u_commit``, module ``commit_unit``) takes released
packets from the reorder buffer in queue order, checks each against
context 1 of its connection, writes its payload to memory through the
256-bit AXI4 write master, and reports each packet's completion in queue
order. It owns context 1 (``u_context.u_ctx1``, a fakeram7_128x64 behind
sram_128x64) and serves table 3 for the register block. The unit runs on
core_clk.

1. Ports
========

The ports are listed below. All are in the core_clk domain. The AXI ports
are those of the block.

==================  =============  =====  ==================================================
Port                Width          Dir    Function
==================  =============  =====  ==================================================
clk, rst_n          1              in     core clock and synchronized core reset
scan_en             1              in     opens the clock gates in shift
fetch_issue         1              in     the reorder buffer issues a read this cycle
fetch_issue_meta    1              in     the read is a packet fetch
fetch_valid         1              in     fetched data
fetch_meta          1              in     fetch_packet is valid, else fetch_data is a beat
fetch_data          256            in     payload-bearing beat
fetch_packet        packet_meta_t  in     packet metadata
fetch_allow_meta    1              out    one more packet fetch may be issued this cycle
fetch_allow_beat    1              out    one more beat read may be issued this cycle
conn_failed         128            in     CONN_FAILED bits (u_registers)
tbl_req             1              in     table 3 access, held until tbl_ack
tbl_write           1              in     write, else read
tbl_conn            7              in     connection
tbl_wdata           64             in     write data
tbl_ack             1              out    one-cycle acknowledge
tbl_rdata           64             out    read data, valid with tbl_ack
axi_aw*, axi_w*,    --             --     AXI4 write channels; awsize 5, awburst INCR
axi_b*
done_valid          1              out    a packet completed, in queue order
done_conn           7              out    its connection
done_psn            24             out    its PSN
done_status         2              out    done_status_t: OK, INVALID, ACCESS, AXI
ev_packets_done     1              out    a completion with OK
ev_access_errors    1              out    a completion with INVALID or ACCESS
ev_axi_errors       1              out    a write response other than OKAY
ev_axi_bursts       1              out    a burst address accepted
ev_failed_drops     1              out    a packet discarded for a failed connection
==================  =============  =====  ==================================================

2. Pipeline
===========

A packet passes the stages below. Metadata and payload beats travel apart:
the metadata through the checks, the beats into a queue of seven beats,
and the two meet at the aligner.

==================  ======================================================  ===========
Stage               Work                                                    Cycles
==================  ======================================================  ===========
metadata queue      three packets, credit to the reorder buffer             1 or more
read                two packets; context 1 read issued, word returns        3
check               distance from BASE, page, end offset and status         2
job register        job offered, context updated                            1
job queue           two packets                                             1 or more
setup               beat counts, lane shift, next page                      1
active              one payload beat popped and one output beat made a      1 per beat
                    cycle
stage A             16- and 8-byte shift                                    1
stage W             4-, 2- and 1-byte shift, output and skid registers      1
==================  ======================================================  ===========

The beat queue entries, the previous beat, stage A, the W output and skid
registers and the completion queue entries load through clock gates of
their own instead of hold multiplexers.

The read of the second packet in the read stage is issued while the first
waits for its word. A packet leaves the first check cycle only while the
job register is free or being freed, and the next packet enters the first
cycle as the one before moves to the job register, so the checks take a
packet every other cycle. With the reorder buffer's fetch every other
cycle, the metadata queue of three covers the credit loop (the registered
credit, four cycles in flight and the take). The setup and the address
stage take a packet without payload every cycle and a packet with payload
in its beats plus one. The unit therefore takes a packet every other
cycle, against one every 2.7 cycles for the shortest packets at line rate.
The credits (fetch_allow_meta, fetch_allow_beat) are registered; each says
that a read issued in that cycle fits the queue, counting the reads still
in flight.

3. Checks and address
=====================

3.1 Context 1
-------------

The word of context 1 is BASE bits 47:12 in bits 35:0, the next offset in
the region in bits 62:36 and the message-open bit in bit 63. The region is
4 KB << SIZE bytes at BASE, with SIZE from the packet metadata.

3.2 Checks
----------

The checks are made in the order below; the first that fails gives the
status.

=====================================================  ==========
Condition                                              Status
=====================================================  ==========
FIRST or ONLY with the message open, or MIDDLE or      INVALID
LAST with it closed
FIRST or ONLY with an rkey error                       ACCESS
FIRST, or ONLY of length 1 or more, with an address    ACCESS
below BASE, or BASE + 2^27 or above, or any address
bit 63:49 set
FIRST, or packet of length 1 or more, with offset +    ACCESS
length above 4 KB << SIZE
all pass                                               OK
=====================================================  ==========

The address is the RETH address for FIRST and ONLY, and BASE plus the next
offset for MIDDLE and LAST. For FIRST and ONLY the offset is the address
less BASE. A FIRST of length 0 passes when its offset lies within the
region or at its end. A packet of length 0 of any other kind skips the
bounds checks, because it writes nothing and its address is not used, as
the interface specification requires. The sequence unit sets the rkey
error only where the rkey is checked, so a zero-length write (an ONLY
without payload and with DMA length 0) arrives without one, while an ONLY
without payload and with a nonzero DMA length is refused on a wrong rkey.

3.3 Update and forwarding
-------------------------

A packet with status OK writes context 1 as its job is taken: the next
offset becomes offset + length, and the message is open after FIRST and
MIDDLE. An ONLY of length 0 writes nothing, so its unchecked address never
becomes the next offset. The offset is kept modulo 2^27, so with SIZE 15 a
message that ends exactly at the region's end and goes on continues at
offset 0 instead of failing its bounds check. A failed or discarded packet
writes nothing.

The read of a packet can be issued while up to three packets ahead of it
have still to write their updates, so the updates are forwarded in place of
the offset and open bit read. As a packet enters the checks, the newest
update of its connection is taken from, in this order: the packet moving
from the second check cycle to the job register, the packet waiting in the
job register, and the last two updates written. A failed check of the
packet in the job register also fails the packet of the same connection in
its first check cycle. A table write to a connection clears the kept
updates of that connection.

3.4 Table 3
-----------

The context memory has one port. In each cycle it serves, in this order,
the update of the packet leaving the checks, a table access, and the read
of the next packet. A table request stops new packet reads until it is
served, so it is served within two cycles. A write is acknowledged two
cycles after it is issued and a read three cycles after, with its data.
Against packets in flight a table access is unordered, as the interface
specification allows.

4. Realignment
==============

Payload byte i of a packet is packet byte start + i (start 70 for FIRST
and ONLY, 54 for MIDDLE and LAST) and goes to AXI lane (address + i) mod
32. With q = start - (address mod 32) = 32 qb + qr, output beat k holds
bytes qr to 31 of packet beat k + qb followed by bytes 0 to qr - 1 of beat
k + qb + 1. The aligner keeps the previous payload beat and shifts the
pair by qr bytes in two stages. A packet of length n gives
(address mod 32 + n + 31) / 32 output beats. Byte strobes are set from
address mod 32 in the first beat and up to (address + n - 1) mod 32 in
the last.

5. Bursts
=========

Output beats are cut into INCR bursts of at most 16 beats that end at a 4 KB
boundary. The first burst of a packet carries the packet's address, the
others start at their 32-byte aligned address. A burst's address is
queued with its first beat and becomes ready once its second beat is
certain (its input is queued, needs none, or has been made), or at once
for a one-beat burst. A packet that writes nothing (no payload, a failed
check) queues a marker instead, which ends the packet in its place among
the bursts.

The head of the address queue is decided in order. A ready burst is issued
when fewer than 16 bursts wait for their response; a burst whose
connection has failed by then (section 6.2) is cancelled instead, and its
W beats are dropped; a marker is passed. The first W beat of an issued
burst leaves only after its address has been accepted, and the beats that
follow leave on every cycle with axi_wready: the reorder buffer's runs
never stall and the beat queue covers the credit loop, so the stages behind
W are never empty inside a burst. axi_wready reaches only the W output and
skid registers. axi_bready is high outside reset, and each response is
registered at the port and counted in the cycle after its handshake.

A packet ends at the address stage when its last burst is issued or
cancelled, or at its marker, and then takes its completion entry. Each
issued burst records its connection and whether it ends its packet. When
the last burst of a packet is cancelled after others were issued, the
newest issued one is marked as the packet's end, or the packet's result is
made at once if that burst has already returned. Write responses return in
issue order; a packet's result is ready at the response of its last issued
burst, and is AXI if any of its responses was other than OKAY.

6. Completions
==============

6.1 Order
---------

Every packet that is not discarded takes an entry of the completion queue
(16 entries) when it ends at the address stage, in queue order. The head
completes when its last issued burst's response has returned, or at once
if it issued none, so a packet completes after every burst issued before
it. done_valid follows a cycle later, with status OK, INVALID, ACCESS or
AXI.

6.2 Failed connections
----------------------

A connection counts as failed in the unit from its first write response
other than OKAY and from its first error completion, ahead of the
CONN_FAILED bit that the register block sets from that completion, and at
the check stage also from its first failed check. The handling of a packet
of a failed connection depends on where it is when the failure becomes
known, as below.

=========================================  ==================================================
Where the packet is                        Outcome
=========================================  ==================================================
check stage                                no context update, no write, no completion
aligner, before it starts                  no write, no completion
bursts queued, not yet issued              cancelled, their beats dropped
bursts issued                              written; no completion unless it is the failing
                                           packet, which completes with AXI
=========================================  ==================================================

The response that fails a connection is registered before it reaches the
address stage, so a burst of the connection can be offered at most two
cycles after the response, never later. Each packet discarded without a
completion pulses ev_failed_drops once. Memory may hold the bytes of
bursts issued before the failure, including part of the failing packet.

7. Hazards
==========

The hazards and their handling are listed below.

=========================================  ==================================================
Hazard                                     Handling
=========================================  ==================================================
packet read before the updates of the      the newest update of its connection is forwarded
packets ahead reached the memory           (section 3.3)
table write and the kept updates           a table write to the connection clears them
failed check of the packet ahead while     the failure is forwarded to its first check cycle
this one is checked
update, table access and packet read in    fixed priority; the read waits
one cycle
first W beat before its address            the beat waits for an accepted address
burst of a failed connection               cancelled at the address stage, its W beats
                                           dropped
gap inside a W burst                       addresses wait for a certain second beat;
                                           the beat queue covers the credit loop
more than 16 bursts outstanding            addresses wait
error completion and later packets of the  the unit's own failed set covers the cycles before
connection                                 CONN_FAILED rises
two discard events in one cycle            the second event follows a cycle later
=========================================  ==================================================

8. Reset
========

The synchronized core reset clears every queue count, valid bit and
credit, the unit's failed sets, awvalid, the W valid bits, bready and the
event and done registers. Bursts in flight and their responses are
abandoned, so the NoC's AXI port must be reset with the core, as the
interface specification requires. Context 1 is a memory and keeps its
contents.

9. Unit tests
=============

``tests/unit/commit_unit_tb.sv`` models the reorder buffer's side of the
fetch protocol (metadata one packet ahead, and in one phase up to six
packets ahead, runs that issue a beat on every credited cycle, data four
cycles after the issue), an AXI slave
with random awready, wready and response delay and injected SLVERR, and
the register block's CONN_FAILED bits. It sets up contexts through table 3
and reads them back, and checks against a reference model of section 3:

* every strobed byte written belongs to a packet that should be written and
  carries its payload byte, and every byte of an OK packet is written
  before its completion;
* INCR bursts of 32-byte beats, at most 16 beats, no 4 KB crossing, wlast
  at the burst's end, no W beat before its address, no gap in a burst, at
  most 16 bursts awaiting a response;
* completions in queue order with the expected status, none for packets of
  a failed connection, no burst of a connection offered more than four
  cycles after its error response, and counts of all five events;
* bounds at the edges of a 4 KB region: a packet ending exactly at the end,
  one byte past it, one byte below BASE, and a message whose LAST crosses
  the end.

Its phases are full-rate traffic (0.90 to 0.92 W beats a cycle with a
quarter of the packets at 64 bytes or less), random back-pressure with a
120-cycle response latency, check failures and response errors with
connections failed and set up again (each run cancels 9 to 15 bursts and
drops 100 to 200 W beats), and a reset in mid-traffic. All 40 seeds tried
pass.
