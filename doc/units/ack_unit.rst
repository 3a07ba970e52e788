.. ===========================================================================
.. ack_unit.rst -- ack unit description
.. ===========================================================================

========
Ack unit
========

The ack unit (``u_ack``, module ``ack_unit``) turns completions and the
sequence unit's requests into response words for the TX lane. It coalesces
ACKs, holds each NAK 0x60 until the packets before it have completed, sends
failure NAKs and replays, and keeps the last response of every connection
in table 4. It implements sections 3.5, 4 and 5.3 (table 4) of the
Zlarin-RMT interface specification and section 6.5 of the Zlarin-RMT
specification. It runs on core_clk.

1. Ports
========

The ports are listed below.

==================  =====  =====  ====================================================
Port                Width  Dir    Function
==================  =====  =====  ====================================================
clk, rst_n          1      in     core clock and synchronized core reset
done_valid          1      in     completion from the commit unit, in queue order
done_conn           7      in
done_psn            24     in
done_status         2      in     done_status_t
replay_valid        1      in     replay request from the sequence unit
replay_conn         7      in
nak_valid           1      in     NAK 0x60 request from the sequence unit
nak_conn            7      in
nak_psn             24     in     ePSN of the request (bits 9:0 are kept)
epsn_load_valid     1      in     table 0 written: the connection starts afresh
epsn_load_conn      7      in
epsn_load_psn       24     in
word_valid          1      out    response word to the TX lane
word_data           64     out    word of section 4 of the interface specification
word_ctrl           8      out    bit 0 NAK, bit 1 replay, bit 2 connection failed
word_ready          1      in     the TX lane takes the word in this cycle
tbl_req             1      in     table 4 request, held until tbl_ack
tbl_write           1      in
tbl_conn            7      in
tbl_wdata           64     in
tbl_ack             1      out
tbl_rdata           64     out
ev_acks_sent        1      out    ACK word taken by the lane
ev_naks_sent        1      out    NAK word taken by the lane, replays excluded
ev_replays_sent     1      out    replay word taken by the lane
==================  =====  =====  ====================================================

2. Operation
============

2.1 Per-connection state
------------------------

Each connection has the state below. The PSN registers load through an
enable per connection. They had a clock gate per connection in the trial
netlist, which put 256 gated branches of 10 to 24 flip-flops on the
core_clk tree, so the gates were replaced by enables.

================  =====  =========================================================
Register          Bits   Meaning
================  =====  =========================================================
done_last         24     latest completed PSN; done_last + 1 is the next to complete
ack_pending       1      an ACK for done_last is owed
nak_pending       1      a NAK 0x60 waits
nak_ready         1      its packets have all completed
nak_low           10     bits 9:0 of its PSN
replay_pending    1      a replay is owed
fatal_pending     1      a failure NAK is owed
fatal_status      2      done_status of the failure
================  =====  =========================================================

Completions and table 0 loads pass one register stage (update) before they
change this state, so the 128-way decode and the fan-out of the new PSN to
every connection take a cycle of their own. Everything below therefore
happens in the cycle after done_valid. An OK completion sets done_last and
ack_pending, so pending ACKs coalesce to the latest PSN. A failed completion holds done_last at the failed PSN - 1,
sets fatal_pending and cancels the connection's ACK and NAK, as the protocol
model does: the failure NAK for PSN p tells the requester that every packet
before p is done. A NAK request replaces a waiting NAK of the same
connection. It is dropped while a failure of the connection is on
done_valid, in the update stage or owed as a failure NAK, because a request
decided before the failure can arrive after it. A replay request
sets replay_pending, so replays coalesce. A table 0 write, passed on by the
sequence unit, sets done_last to the new ePSN - 1 and clears every pending
bit of the connection; it waits for a cycle without a completion.

The nak_low register of a connection loads on every NAK request of the
connection, dropped ones too, so that no failure check reaches the 1,280
enables. A dropped request finds no
NAK pending for the connection, or one that the failure cancels and whose
word, if selected, is withdrawn, so the loaded value is never sent.

2.2 NAK 0x60 readiness
----------------------

A NAK for PSN q may leave only when every earlier packet of its connection
has completed, that is when done_last + 1 has reached q. Background checks
find this: in every cycle that no word or table access needs the
per-connection read port, one waiting NAK is checked, in turn. The check
computes ``done_last + 1 - q`` on 10 bits and marks the NAK ready when it is
not negative. At the request, q is at most 256 packets (one per chunk)
ahead of done_last + 1, and a ready NAK leaves long before the completions
move 512 past it, so 10 bits tell the two apart. The NAK's full PSN is
rebuilt as ``done_last + 1 - distance`` when it is sent.

Because checks run only in spare cycles, a NAK can be due but not yet
marked ready when an ACK of its connection is selected. The ACK's cycle 2
therefore also reads the connection's NAK pending bit, and cycle 3 computes
the same distance. When a NAK is pending and the distance is not negative,
the ACK is cancelled before it reaches ack_retry, the NAK is marked ready
and the ACK is left pending. The NAK class then sends the NAK first, and
the ACK follows with the latest done_last. Sent the other way round, an ACK
for q or later would be replaced as the last response by the NAK for q. A
NAK request of the connection in the ACK's cycle 2 leaves the ACK to be
sent, because the newer NAK's PSN is beyond it.

2.3 Word order and pipeline
---------------------------

A word is selected in one cycle by class, in the order below, and within a
class in ascending connection order from the last one served. The class is
chosen from five registered flags: one per class and one for NAKs waiting
for a check. Each is the OR of its pending bits, registered from their next
state, so it is exact in every cycle and no 128-input OR lies ahead of the
search. The room left in the output queue is registered in the same way.

=====  ======================  ===============================  =================
Class  Word                    PSN                              Macro access
=====  ======================  ===============================  =================
1      failure NAK 0x61-0x63   done_last + 1                    write
2      ready NAK 0x60          rebuilt from nak_low             write
3      replay                  the stored last response         read
4      ACK 0x1F                done_last                        write
=====  ======================  ===============================  =================

Failure NAKs are taken lowest connection first. A NAK 0x60 joins class 2
when its check or a deferred ACK marks it ready (section 2.2), so an ACK of
its connection is sent ahead of it only for a PSN below q - 1. A replay of
a connection whose last response is not valid sends nothing. The selection
pipeline is given below.

=====  ==============================================================
Cycle  Work
=====  ==============================================================
1      class and connection selected
2      pending bit checked again and cleared; per-connection registers read
3      PSN and syndrome formed; macro inputs registered
4      ack_retry written or read
5      read data registered
6      word pushed to the 4-entry output queue
=====  ==============================================================

A selection is withdrawn in cycle 2 if its pending bit was cleared in
cycle 1 by a failure, a table 0 write or a newer NAK request, or if a
failure (ACK, NAK 0x60) or a table 0 write (any word) of its connection is
in the update stage. An ACK deferred behind its NAK is cancelled in cycle 3
and frees its place in the output queue there. A pending bit
is cleared in cycle 2 unless a new request for the same connection arrives
in that cycle, and a completion in cycle 2 leaves another ACK pending.
Selections are made at most every other cycle, and only while the words
selected and not yet taken by the lane fit the output queue, so the queue
never overflows and the lane, which takes a word every other cycle, is kept
full.

2.4 Last responses
------------------

Every failure NAK, NAK 0x60 and ACK that is sent is written to ack_retry as
the connection's last response in table 4's format, in selection order, so a
replay selected later reads every response selected before it. The words
of the lane and of table 4 are given below.

==============  ============================  ======================================
Bits            Table 4 word                  Lane word
==============  ============================  ======================================
23:0            PSN                           PSN
31:24           syndrome                      syndrome
32              valid                         zero
55:33           zero                          zero
62:56           zero                          connection
63              zero                          zero
==============  ============================  ======================================

The flags are derived from the syndrome: NAK for any syndrome other than
0x1F, connection failed for 0x61 to 0x63, and replay for a replayed word.
A table 4 access takes a selection cycle in which no word is selected and
is acknowledged in cycle 7.

2.5 Failed bit
--------------

The register block sets CONN_FAILED in the cycle after done_valid, and this
unit takes the failure NAK one cycle later, from the update stage. The
failed bit is therefore set before the failure NAK is taken and long before
it leaves the TX lane. A replay requested by a packet dropped for the
failed connection reaches the unit at least three cycles after the bit is
set, and the failure NAK class is selected ahead of replays, so the replay
always reads the failure NAK as the last response.

3. Storage
==========

The unit holds the ack_retry macro (u_ack_retry, fakeram7_128x64), 4,352
flip-flops of PSN state with an enable per connection, 896 further per-connection
flip-flops, the 37 flip-flops of the update stage and the output queue,
the 6 flags that steer the selection, 5,821 flip-flops in all. It mapped to about 19,700 cells in trial synthesis, with clock gates.
The per-connection PSNs and their one 128-way read port are most of it.
The setup slack of the unit's paths in the synthesized block is given below
(SS, ideal clocks, no wire load).

=========================================  ===========
Paths                                      Slack (ps)
=========================================  ===========
selection pointers (round-robin search)    +224
NAK PSN registers                          +485
pending bits and class flags               +218
commit unit to update stage                +267
update stage to done_last                  +284
=========================================  ===========

The per-connection PSNs cannot move to a small table. A NAK 0x60 waits
while one released packet of its connection has not completed, and under
AXI back-pressure every connection can be in that state. An ACK needs the
latest completed PSN of every connection with an ACK pending. The unused
bits of ack_retry are on a single port that the responses already use
every other cycle, so it cannot also take a write per completion.

4. Hazards
==========

The hazards and their handling are given below.

================================================  ==================================================
Hazard                                            Handling
================================================  ==================================================
completion of a connection while its ACK is       the ACK carries the PSN read in cycle 2; a later
being sent                                        completion leaves a new ACK pending
NAK request during its own send or check          a newer request wins; a check whose read came
                                                  before the request is void
NAK request just after a failure                  dropped while the failure is on done_valid, in
                                                  the update stage or owed
word staged while its connection fails or         withdrawn in cycle 2 (section 2.3)
restarts in the update stage
replay and failure NAK of one connection          the failure NAK class goes first
ACK selected while its connection's NAK 0x60 is   the ACK is cancelled in cycle 3 and follows the
due but not yet marked ready                      NAK (section 2.2)
table 0 write and a completion in one cycle       the load waits a cycle, as both use the update
                                                  stage
replay selected after a send of its connection    reads the send's write (macro order)
================================================  ==================================================

5. Resets
=========

rst_n clears every pending bit, the update stage, the selection pipeline,
the output queue, the table handshake and the events, so word_valid and
tbl_ack are low in reset. done_last, nak_low and ack_retry keep their contents; they are
rewritten by table 0 and table 4 writes when software sets a connection up.
