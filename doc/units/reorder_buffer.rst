.. ===========================================================================
.. reorder_buffer.rst -- reorder buffer unit description
.. ===========================================================================

==============
Reorder buffer
==============

The reorder buffer (``u_reorder``, module ``reorder_buffer``) stores every
admitted packet in chunks of the four reorder banks until the sequence unit
decides its fate, keeps waiting packets in the descriptor table, and hands
released packets to the commit unit in command order. A chunk is 4 beats
(128 bytes); beat i of a chunk is row ``chunk`` of bank i mod 4, and each
bank is two fakeram_256x128 side by side, bits 127:0 in ``lo`` and 255:128
in ``hi``. The unit runs on core_clk.

1. Ports
========

The ports are listed below. All are in the core_clk domain.

==================  =============  =====  ==================================================
Port                Width          Dir    Function
==================  =============  =====  ==================================================
clk, rst_n          1              in     core clock and synchronized core reset
scan_en             1              in     opens the clock gates in shift
admit               1              in     a packet's first beat was admitted (u_front)
admit_ok            1              out    33 chunks are free beyond those that admitted
                                          packets have still to take
stage_valid         1              in     staging beat (u_parser)
stage_data          256            in     beat data
stage_sop           1              in     first beat of a packet
stage_eop           1              in     last beat of a packet
cmd_valid           1              in     command (u_sequence)
cmd_op              reorder_cmd_t  in     FREE_CURRENT, RELEASE_CURRENT, WAIT_CURRENT,
                                          RELEASE_WAITING
cmd_meta            packet_meta_t  in     metadata; connection and PSN only for
                                          RELEASE_WAITING
wait_chunks         9              out    chunks held by waiting packets
fetch_allow_meta    1              in     the commit unit can take one more packet
fetch_allow_beat    1              in     the commit unit can take one more beat
fetch_issue         1              out    a fetch or beat read is issued this cycle
fetch_issue_meta    1              out    the issue is a packet fetch
fetch_valid         1              out    fetched data, four cycles after its issue
fetch_meta          1              out    fetch_packet is valid, else fetch_data is a beat
fetch_data          256            out    payload-bearing beat of the packet
fetch_packet        packet_meta_t  out    metadata of the next released packet
==================  =============  =====  ==================================================

stage_bytes is not used: the commit unit takes the payload length from the
metadata.

2. Storage
==========

The storage of the unit is listed below.

========================  =======================================  ==============================
Store                     Organization                             Contents
========================  =======================================  ==============================
Banks 0 to 3              2 x fakeram_256x128 each                 beats, row = chunk
                          (``u_bank0.u_lo`` ... ``u_bank3.u_hi``)
Descriptor table          fakeram_256x64 (``u_desc_lo``)           first chunk, last chunk,
                                                                   chunk count and RETH flag of
                                                                   each waiting packet, at
                                                                   psn[7:0] XOR {conn, conn[6]}
Packet records            fakeram_256x64 (``u_desc_hi``)           connection, PSN, payload
                                                                   length, kind, rkey error, SIZE
                                                                   and chunk count of each queued
                                                                   or waiting packet, at its
                                                                   first chunk
Chunk links               256 x 8 registers                        next chunk of every chunk
Queue ends                256 x 9 registers                        last chunk and RETH flag of
                                                                   the next queued packet, beside
                                                                   each link of the release queue
Link write register       27 bits, and 16 x 17 bits of data,       the link write of the previous
                          one copy per group of 16 entries         cycle
Link lookup               8-bit address with two 16-bit one-hot    the reader's lookup of the
                          halves, 8-bit answer                     previous cycle
Queue walk                8-bit address with two 16-bit one-hot    both ends and the RETH flag of
                          halves, 17-bit answer                    the packet after the queue's
                                                                   head
Fetched packets           4 x 38 bits                              ends, beats and chunk count of
                                                                   each packet fetched and not
                                                                   yet read
Skid buffers              2 x 256 bits per bank                    writes that lost their bank
Record write register     1 + 8 + 57 bits                          the record write of the
                                                                   previous cycle's command
Ended packets             8 x 22 bits                              first, last and count of
                                                                   packets awaiting a command
========================  =======================================  ==============================

Each skid register has its own clock gate (``u_bankN.u_head_gate``,
``u_bankN.u_tail_gate``), which replaces a hold multiplexer on every bit.
Each link entry and each group copy of the link write data loads through
an enable instead. Gates there put 272 gated branches of eight flip-flops
on the core_clk tree in the trial netlist, so they were replaced. The two
skid registers of a bank are its two skid entries, and the arbiter holds
which of them is older (section 6.1).

The links carry three lists: the chain of chunks of each packet, the free
list, and the release queue, in which the last chunk of each queued packet
links to the first chunk of the next, and its queue end holds the last
chunk of the next and whether the next has a RETH (FIRST, ONLY). The
commit unit takes every field but the RETH address from the packet record,
and the RETH address from beat 1 (packet bytes 32 to 63). Beat 0 holds
only the Ethernet and IP header and is never written.

3. Staging
==========

3.1 Admission
-------------

admit_ok is a register. It is high when the free chunks number at least
33 more than the chunks that admitted packets have still to take, which
are counted in the beats between the beat assembler and the writer's
allocation. A beat takes a chunk when its index in the packet is a
multiple of 4. The counted beats are the writer's input, the staging beat,
and the two beats that the unit does not see yet (the assembler's output
and the beat it forms). These two count as one chunk when admit marks the
first of them as a first beat, and otherwise as one chunk when either would
take one if it continued the staging packet. Nothing else is reserved, so
the 33 chunks stand for the packet that admit_ok admits, and a packet
whose last beat has left the assembler counts only with the chunks that it
takes. The two unseen beats can count one chunk that is not taken, when
they hold a gap or the packet has ended, so admit_ok can be low with
exactly 33 chunks free beyond the earlier packets, never with 34. A freed
chunk counts in the admit_ok of the next cycle but one. After a reset the
free list is empty and the 256 chunks join it one a cycle, so admit_ok
rises 35 cycles after the reset ends and the buffer is whole after 258
cycles.

3.2 Writes
----------

Staging beats are registered on entry. A beat whose index within its packet
is a multiple of 4 takes the head of the free list as its chunk. Beat 0 is
not written; every other beat becomes a write request to bank (index mod 4)
at row ``chunk``. The request of each bank is worked out from the staging
beat and registered with it, because it enables the skid gates of banks
up to 300 um away. A packet's chunks are consecutive on the free list, so the
allocation writes no link. Beats from index 132 on are not stored, because
a frame that long fails its length check and would overrun its
reservation. At the packet's last beat its first chunk, last chunk and
chunk count join the ended-packet list.

4. Commands
===========

A command on the current packet takes the oldest entry of the ended-packet
list. A command in the cycle after the packet's eop beat entered the unit
takes the packet from the writer directly. The actions are given below;
each link operation takes place three cycles after its command, the read
latency of the descriptor table, so releases of current and waiting
packets join the queue in command order.

=================  ===================================================  ==================
Command            Action in the command cycle                          Link operation
=================  ===================================================  ==================
FREE_CURRENT       none                                                 chunks join the
                                                                        free list
RELEASE_CURRENT    record write registered                              packet joins the
                                                                        release queue
WAIT_CURRENT       record write registered; descriptor entry written;   none
                   wait_chunks rises by the chunk count next cycle
RELEASE_WAITING    descriptor entry read                                packet joins the
                                                                        release queue;
                                                                        wait_chunks falls
=================  ===================================================  ==================

A registered record write is written to the packet records in the next
cycle, at the first chunk of the packet. The record is therefore in place
two cycles before the link operation that lets the packet be fetched.
wait_chunks falls one cycle after the link operation, four cycles after the
RELEASE_WAITING, so it reads high for those cycles.

The unit relies on two properties of its neighbours. A command on the
current packet comes no earlier than the cycle after the packet's eop beat
entered the unit, and at most 8 packets have ended without a command. With
the parser's end event one cycle after the eop beat, the sequence unit's
four-entry end queue and its loop, at most 7 can. A packet of one beat
takes no chunk and must get FREE_CURRENT, which its failed header check
ensures.

5. Chunk links
==============

The links have one write port and two read ports. The write port serves,
in order, the link operation of a command three cycles earlier, the
reader's freed chunks, and the chunks still joining the free list after a
reset. Each command uses it at most once, so the reader's segment waits
only while commands arrive every cycle. An append to the release queue
writes the link and the queue end of the queue's tail in one write. The
reader's port gives the next chunk of a chunk that the reader names, for
the crossings of its runs. The walk's port gives the link and the queue
end of the head's last chunk, that is both ends and the RETH flag of the
packet queued after the head.

A link write is registered when it is granted and reaches its entry at the
end of the next cycle. The decode of the entry and the data to the 256
entries therefore start from registers, and the segment compare that
decides the grant reaches only the write register and the group copies of
its data. The write data (next chunk and queue end) is held in 16 copies,
one for each group of 16 entries, so each data bit drives 16 entries. A
copy loads in every cycle whose write address falls in its group, whether
or not the write is granted, because its entries take it at the next edge
only. This keeps the grant off the copies' gate enables. A read of the
entry held in the write register takes the registered data instead of the
entry.

Both lookups are registered at both ends. The address is held as two
one-hot halves of 16 bits, so the 256-entry select is two AND-OR levels of
16 and no address bit drives every entry. The answer is registered too. The
answer takes the write register's data when the entry is read, and the data
of a write requested in that cycle when the answer is used. The links
therefore read exactly as if every write had reached its entry at the end
of its own cycle, which is the behavior the rest of the unit is built on.

Freed chunks that follow each other on the links gather in one segment of
the reader, which joins the free list in one link write. The segment waits
while it ends at the last chunk of the newest queued packet, because the
next release is linked from that chunk. After the queue drains, the
remaining chunks of the last released packet (usually one or two, at most
33) stay allocated until the next release.

6. Bank access
==============

6.1 Arbitration
---------------

A central arbiter decides each bank's operation for the next cycle from
registered state: the write request of the cycle, the reader's request,
and the row and count of each skid entry. The macro input registers are
loaded at the end of the cycle, the macro reads or writes at the next edge,
and its output register holds the read word one cycle later. The rules for
each bank are given below, first match applies.

=============================================  ===========================================
Condition                                      Operation
=============================================  ===========================================
read of a row with a write queued for it, or   no read; the bank drains its skid or takes
written in this cycle                          the new write
skid full and a new write                      skid head is written, the new write is
                                               queued, the read waits
read                                           read; a new write is queued
skid not empty                                 skid head is written; a new write is queued
new write                                      written
=============================================  ===========================================

The skid never holds more than two entries, because an entry is queued only
by a read, which a full skid refuses, or together with a drain.

The grant is the end of the longest paths of the unit, so it moves only
the skid count, the pointer to the older entry and the macro enables and
address. Every write to a bank is copied into the entry that it would take
if queued: the free entry after the older one, or, with a full skid, the
older entry, which is drained in the same cycle. The copy is not counted
when the write goes to the macro. Both skid gates are therefore
enabled from registers (the bank's write request and the arbiter's count
and pointer), and none of the 512 data bits of a bank waits for the grant.
The macro write data is the older entry whenever the skid holds an entry,
because such a bank writes only from its skid.

6.2 Reads without stalls
------------------------

A payload run reads beats fb to lb of one packet in order, one a cycle
while the commit unit has room, so each bank is read at most once in any
four cycles. Writes reach one bank at most every other cycle, because every
stored packet has at least two beats. Between two reads of a bank there are
therefore three cycles, one of them without a write to that bank, in which
its skid drains an entry, and a skid that held at most one entry when its
bank was first read never fills. A run starts only when every skid holds
at most one entry and every write of its packet has reached the macros
(the skids were seen empty after the packet was fetched), so no read of a
run is ever refused. The commit unit builds its W bursts on this.

7. Reading for the commit unit
==============================

The head register of the release queue holds both ends of the oldest
packet not yet fetched. The walk names the head's last chunk in every
cycle, and its registered answer gives both ends of the packet queued
after the head two cycles after the head was loaded. When the head is
fetched, the answer becomes the new head, so the queue offers a packet
every other cycle. A head fetched before its answer has come leaves the
queue without a head (head_pending) until the answer arrives. A released
packet that joins an empty queue becomes the head at once.

A fetch reads the packet record of the head. When the head has a RETH, the
fetch also reads beat 1 of its first chunk from bank 1 for the RETH
address, and otherwise it leaves the banks free. Both return four cycles
later as fetch_packet. The RETH flag is held in the head register, so the
bank read is chosen from a register. The reader holds up to four fetched
packets and reads them in order. A run reads the beats of the oldest that
carry payload: from beat 2 (FIRST, ONLY) or beat 1 (MIDDLE, LAST) to beat
(start + length - 1) / 32, with start 70 or 54. A packet without payload
has no run and is finished when its record has returned. The order of reads is: fetch of the head if a
slot is free and the commit unit has room, then the run of the oldest
packet, so the metadata of a packet arrives before its beats and at most
three packets ahead. No fetch is made during a run, and a fetch waits
in the cycle in which a registered record write reaches the packet
records, so the wait comes from a register of the unit.

Each read is issued only in a cycle in which the commit unit's allow
signal for its kind is high, and fetch_issue tells the commit unit of it.
fetch_valid follows four cycles after the issue. Chunks are freed as the
run leaves them: each chunk when the run moves to the next, and the rest of
the packet at its last beat.

The reader names each chunk to look up a cycle before it needs the link,
and it chooses the chunk from registers only. During a run it names the
run's current chunk until the run reaches the last chunk that it reads. A
crossing comes at least four reads after the previous one, so the link is
always ready. The first crossing of a run from beat 2 can come one read
after the start, so a run that leaves its first chunk starts only in a
cycle after that chunk was named. In the last chunk of a run the reader
names the first chunk of the next fetched packet, and between runs the
first chunk of the oldest, so the next run can follow without a gap.

A packet costs the walk two cycles and the reader's bank port one fetch
and one read per payload beat, and the two overlap. The reader therefore
handles a packet without payload every two cycles, or three when a record
write meets its fetch, and a packet of k payload beats about every k + 1
cycles. The shortest packets arrive every 2.7 cycles at line rate (four
words). Bank 1 takes one write of each packet's beat 1 and at most one
read, by the fetch of a FIRST or ONLY or by the run of a MIDDLE or LAST
with payload. The fetch of a MIDDLE or LAST does not read the beat,
because together with the run's read bank 1 would need three accesses
every 2.7 cycles.

8. Hazards
==========

The hazards and their handling are listed below.

=========================================  ==================================================
Hazard                                     Handling
=========================================  ==================================================
read meets a write of the same row         the read waits until the write has left the skid
read and write meet in a bank              the read wins, the write waits in the skid
two writes meet in a bank's skid           cannot happen: one write per bank and cycle
a freed last chunk is still linked to the  the reader's segment waits while it ends at the
next release                               queue's tail
next packet found through a freed chunk    a packet is not finished while the link after it
                                           is still to be read
head fetched before the walk's answer      the queue has no head until the answer arrives
queue link written in the cycle the walk   the answer takes that write's data
names it
record written and read in one cycle       the fetch waits for the registered write
record fetched before its write            cannot happen: the link operation that
                                           queues the packet comes two cycles after
                                           the write
link read in the cycle after its write     the read takes the link write register
lookup answer used in the cycle of a       the answer takes that write's data
write to its entry
WAIT_CURRENT and RELEASE_WAITING of one    the table writes at the next edge; the read a
entry in consecutive cycles                cycle later sees it
command and packet end in one cycle        the command takes the packet from the writer
=========================================  ==================================================

9. Reset
========

The synchronized core reset clears the valid bits and counts: the
ended-packet list, free and queue counts, admission state, bank write
requests, reader slots and run state, skid counts and pointers, the
registered record write, macro enables and the fetch pipeline. Data
registers, the chunk links, the link write register and the macros are not
reset. The link write register follows its request in every cycle, reset
included, so a write requested in a reset cycle lands as it would through
an unregistered port. The links are rebuilt by the free-list fill after
reset (section 3.1), and packets in the buffer at the reset are lost with
their chunks.

10. Unit tests
==============

``tests/unit/reorder_buffer_tb.sv`` drives the unit as the front end,
parser and sequence unit would, and checks the commit side against the
credit protocol. It checks the metadata and every payload beat of every
released packet in command order, a read issued only with credit, no
refused read inside a run, skids of at most two entries, no allocation from
an empty free list, no command without an ended packet, and at the end of
each drained phase that the free list and the parked segment hold each of
the 256 chunks exactly once and wait_chunks is zero. Its phases are full
rate on both sides, a long read stall, a queue of 16-byte WRITE ONLY
packets held behind a stall and then read (their payload is in bank 2), two-beat
packets whose fetches, runs and writes meet in bank 1, random throttling,
and a reset in mid-traffic followed by traffic from the first cycle. All 40
seeds tried pass. No phase reads a link in the cycle after its write to the
same entry, which takes an allocation from a free list of one chunk, so the
forwarding from the link write register is not exercised here. No lookup
meets a write of its entry either, and the bench still passes with the
forwarding of the lookup answer removed. Removing either forwarding of the
walk's answer fails this test and the bench's test=ooo run.

``tests/unit/reorder_arbiter_tb.sv`` drives the arbiter and four banks
with one random write a cycle and reads that hammer single banks or
wander. It checks every grant and the two skid flags against a model of
the rules of section 6.1, and that every granted read returns the last
write to its row issued before it. Rows differ from one another in single
address bits. Inside the reorder buffer the reader's pattern never fills a
skid, so this is where the full-skid rule is exercised (300 to 600
refused reads a run, seeds 1 to 5). The bench runs outside the sign-off
command, so its coverage and mutants do not count there. It has no reset
in mid-traffic.
