.. ===========================================================================
.. rx_front.rst -- RX front unit description
.. ===========================================================================

========
RX front
========

The RX front (``u_front``, module ``rx_front``) receives the two
forwarded-clock RX lanes and delivers packet-aligned 256-bit beats to the
parser. It holds the two lanes (``u_lane0``, ``u_lane1``, module
``rx_lane``), each with its capture register and dual-clock FIFO
(``u_fifo``, module ``lane_fifo``), the core side of the flush handshake
(``u_flush``, module ``lane_flush``) and the beat assembler
(``u_assembler``, module ``beat_assembler``). The stream format is given in
section 2 of the Zlarin-RMT interface specification, and the beat interface
in section 6.1 of the Zlarin-RMT specification.

1. Ports
========

The ports of the unit are listed below. Lane 1 has the same ports as lane 0
with 1 in place of 0.

==================  =====  =====  ========  =====================================================
Port                Width  Dir    Clock     Function
==================  =====  =====  ========  =====================================================
core_clk            1      in     --        core clock
core_rst_n          1      in     core_clk  core reset, already synchronized
test_mode           1      in     static    lane reset synchronizer bypass
scan_en             1      in     static    opens the FIFO entry clock gates
rx_fclk0            1      in     --        lane 0 forwarded clock
rx0_rst_n           1      in     async     lane 0 reset pin, synchronized inside the lane
rx0_data            128    in     rx_fclk0  stream word
rx0_ctrl            8      in     rx_fclk0  word control bits
rx0_valid           1      in     rx_fclk0  word present
beat_valid          1      out    core_clk  a beat is present
beat_data           256    out    core_clk  earlier word in bits 127:0
beat_sop            1      out    core_clk  first beat of a packet
beat_eop            1      out    core_clk  last beat of a packet
beat_bytes          6      out    core_clk  valid bytes, 32 on every beat but the last
beat_error          1      out    core_clk  with eop: frame error bit, or the packet was abandoned
admit               1      out    core_clk  with an admitted sop beat
admit_ok            1      in     core_clk  33 chunks are free beyond earlier packets
ev_rx_packets       1      out    core_clk  a sop beat was formed
ev_staging_drops    1      out    core_clk  a sop beat was formed and not admitted
ev_lane0_overflows  1      out    core_clk  lane 0 lost a word on a full FIFO
ev_lane1_overflows  1      out    core_clk  lane 1 lost a word on a full FIFO
ev_lane_resyncs     1      out    core_clk  the assembler lost its stream position
==================  =====  =====  ========  =====================================================

2. Lanes
========

2.1 Capture register
--------------------

Each lane captures data, ctrl and valid in a 137-flop register
(``capture_data``, ``capture_ctrl``, ``capture_valid``) on the rising edge
of its forwarded clock. These flops have no reset and no enable, so the pins
reach D through buffers only. A captured word with valid set is written to
the FIFO one rx_fclk cycle later, unless the FIFO is full, the lane is in
reset or a flush holds the write side.

Each word is written with two marks, which the beat assembler uses to keep
or find the stream order. The gap mark (``word_gap``) is set when the lane
cycle before the word carried no valid word. The lost count
(``lost_count``) is the number of words that the lane dropped on a full
FIFO since the previous word was written. It saturates at 15, which stands
for 15 or more.

2.2 FIFO
--------

The FIFO is the Gray-pointer dual-clock FIFO of "Parameterized Dual-Clock
Asynchronous FIFO" (Silicon Engineering Projects, Project 01, section 2),
with the changes listed below.

* Full and empty are registers computed from the next pointer and the
  synchronized opposite pointer. The full flag is never fed back into the
  pointer that it is computed from in the same cycle.
* All resets are synchronous. The write side is cleared by the flush
  request only (section 3), and the read side by the core reset or the
  flush hold.
* The depth is the parameter ``LANE_DEPTH`` of rx_front (default 10). A
  pointer counts 2 x depth positions. For a depth that is not a power of
  two, the positions are the middle 2 x depth codes of the reflected Gray
  sequence, whose two ends differ in one bit, so the code stays cyclic. The
  code of the first position is subtracted by XOR, so position 0 encodes as
  zero, which is the synchronizers' reset value.
* Each entry of 141 bits (data, ctrl, gap mark and lost count) is written
  on its own gated clock (``g_entry[i].u_gate``, a clock_gate with
  scan_en), so the storage flops need no enable.
* The read side holds the oldest word in a core_clk head register
  (``head_word``) and shows whether more words wait behind it
  (``head_more``). The head is loaded through a mux on the read pointer.

Each pointer crosses in two-flop synchronizers (``g_write_code_sync``,
``g_read_code_sync``), one sync_bit per code bit. A word that arrives while
the FIFO is full is dropped, is added to the lost count of the next word
written, and flips an overflow toggle, which crosses in a sync_bit and
gives one ev_laneN_overflows pulse per lost word.

2.3 Depth
---------

The depth must cover the pointer round trip and every wait of a head word,
because the lanes are never back-pressured. With T = 1.28 ns (rx_fclk) and
Tc = 0.9412 ns (core_clk), a word written at a lane edge holds its entry
for the times listed below.

===============================================  ===========
Step                                             Time
===============================================  ===========
write code to second core synchronizer stage     2 Tc
empty register                                   Tc
head register load, read code register           Tc
read code to second lane synchronizer stage      2 T
full register, then the next write that uses it  2 T
lane skew: the head waits for the other lane     T
a lost word on the other lane (section 4.5)      T
===============================================  ===========

The round trip alone is 4 Tc + 4 T = 8.88 ns. A head word waits for the
word before it on the other lane for as long as that word arrives late,
which is at most T for the skews of section 4.4. A word lost on the other
lane adds one more word period before the pair tag shows the loss. The sum
is 11.44 ns, or 8.94 words, so a depth of 9 is the least and the default of
10 leaves 1.36 ns of margin. In the unit test without a lost word, depth 8
is enough for lane 1 words that arrive from 2.2 ns early to 2.7 ns late
against their lane 0 partners.

3. Flush
========

A reset of either lane or of the core flushes the write sides and read
sides of both FIFOs and the beat assembler. The core side is a four-state
machine in u_flush with one flop per output, since flush_request crosses
into both lane clocks. Its states are listed below.

========  =============  =========  ==========  ===========================================
State     flush_request  read_hold  flush_busy  Leaves when
========  =============  =========  ==========  ===========================================
idle      0              0          0           a lane is not armed: to request
request   1              1          1           both lanes armed and acknowledging for
                                                three cycles running: release
release   0              0          1           both acks low: idle; a lane not armed: wait
wait      0              1          1           both acks low: request
========  =============  =========  ==========  ===========================================

The core reset puts the machine in request. Each lane synchronizes
flush_request into its clock (``u_request_sync``). While the request is
seen, the lane clears its write pointers, full flag and overflow toggle,
and sets its ack and armed flags. The lane reset clears ack and armed and
blocks writes, but leaves the write pointers alone, so the core never sees
a pointer jump while it reads. The pointers are cleared only by the next
flush request, which the core sends because the lane is no longer armed.
Writes resume when the lane is armed and the request is no longer seen.
ack and armed cross into core_clk in sync_bit instances (``u_ack_sync``,
``u_armed_sync``). read_hold holds both read sides empty.

The clear of write_code is a jump of several bits at once, which the Gray
code does not protect. The ack rises on the lane edge that first clears
write_code, and both cross in two-flop synchronizers. read_hold is kept
for two more core cycles after both acks are seen high (``settle``), so
it falls on the third core edge after that, and the read side first
compares the synchronized code one edge later. A code bit may reach its
first stage one core edge after the ack through path skew (the 0.94 ns
crossing bound) and one more edge through a metastable first stage. The
two cycles cover both, with one cycle to spare. The release does not rely
on the pointer synchronizers being cleared, because the core-side
synchronizers of write_code are reset only by the core reset.

flush_busy covers the whole handshake, until both lanes write again. It
keeps the toggle clear from being counted as a lost word, and it holds the
assembler in its drain mode. The two lanes resume writing at different
times, so their first words after a flush are not neighbours in the stream,
and the assembler drops them until both lanes are cut at one core cycle
(section 4.3).

The lane reset enters through reset_sync (``u_reset_sync``) with the
test_mode bypass. The design needs the forwarded clock of a lane to run
while that lane or the core is in reset, and needs only one rx_fclk edge of
lane reset and one cycle of synchronized core reset, because armed stays
low until a flush has passed. The minimum lengths of 16 cycles in section 6
of the interface specification are therefore met.

The flush completes, meaning the assembler keeps every later word, when
the lanes are cut or paired at anchors after flush_busy falls. In the unit
test this is at most 43 core cycles after the last reset ends (seeds 1 to
20 of the five reset runs), against 64 allowed. The longest cases are an
anchor whose partner was lost in the flush (section 4.3).

4. Beat assembler
=================

4.1 Normal operation
--------------------

The assembler reads the lane heads in stream order. A is the head at the
expected stream position (lane expect_lane, pair tag expect_tag), and B is
the head of the other lane, which holds the next position. In one cycle it
can take A and B and form one beat, so it consumes up to two words a cycle
against 1.47 words a cycle arriving at line rate.

Beats are aligned to the packet, not to the stream pairs. A word that
cannot complete a beat in the current cycle is kept in the held word
register (``held_data``). A beat is formed from the held word and A, or
from A and B, or from A alone when A is an eop word. B is taken only when
it needs no second beat in the same cycle; otherwise it is handled as A in
the next cycle. The beat data mux depends only on held_valid and
expect_lane, and beat_data is loaded every cycle.

Each word is checked against its expected pair tag. B on lane 1 follows A
in the same pair and carries the same tag; B on lane 0 opens the next pair
and carries the other tag. The assembler waits for A, however late it is,
so a running stream takes any lane skew that the FIFO depth covers.

4.2 Admission and packet states
-------------------------------

The packet state is idle, pending (the held word is a sop whose first beat
is not formed yet), open (admitted, beats leave) or drop (not admitted,
words are discarded up to the next sop). A packet is admitted when its sop
beat is formed, if admit_ok is high. admit and beat_sop leave in the same
cycle. u_reorder counts an admission in admit_ok from the cycle after its
pulse, so no sop beat is formed while admit is high: it waits one cycle.
Only a packet of one beat can be followed by a sop beat in the next cycle.
ev_rx_packets pulses for every sop beat formed, and ev_staging_drops for
those not admitted. A packet that reaches 131 beats without an eop is ended
there with beat_error, so it never holds more than its 33 reserved chunks,
and the rest of it is dropped.

4.3 Finding the stream
----------------------

The assembler has the four modes listed below.

=====  ============================================================================
Mode   Behaviour
=====  ============================================================================
drain  Every head word but an anchor is popped. When both heads hold anchors,
       the drain ends there. Otherwise, once each lane has shown no word
       behind its head, so that neither holds more than one, the heads are
       popped for one more cycle (the cut). Every word after the cut is kept
       on both lanes.
pair   Waits for a word at both heads and takes them as neighbours in the
       stream. Equal tags put the lane 0 word first (2k, 2k+1), unequal tags
       the lane 1 word (2k+1, 2k+2), except as described below. A word
       that waits alone at its head for eight cycles is popped.
hunt   In stream order, words are discarded up to a sop that can be trusted.
run    Every word must carry its expected pair tag and follow the framing.
=====  ============================================================================

The pair tag gives each word's stream position modulo 4, so the tags alone
pair the lanes right only when the two head words are at most one position
apart. The first words of the two lanes after a gap in the stream are
neighbours at any skew, because stream positions run on across idle cycles.
A word that carries the gap mark (section 2.1) is an anchor while it is at
its head, unless a tag fault showed that the word before it on its lane was
lost, which leaves that lane alone idle. After a flush the gap marks are
ignored until the lanes have been cut (``flushed``), because the lanes
write again at different times and the first word of each can follow a
different idle cycle. In drain and pair an anchor is
kept while the other lane pops its words up to its own anchor, since those
words were written before the gap, and two anchors are paired as
described below. At any skew of section 4.4 the partner of an anchor reaches its head
within four cycles. An anchor left alone for five cycles (its partner was
lost in a flush, or only one lane was idle) is popped, and the lanes are
cut again once both have shown no word behind the head, because words
queued behind the anchor while it waited. The assembler also takes both
heads empty together in pair in two cycles running as a gap, and then pairs
by the tags alone.

Without a gap, the first word on each lane after the cut is the first
written after one common instant, so the heads can be a whole pair further
apart than the tags show, depending on the skew. The assembler therefore
pairs a running stream under an assumed skew band (``band``) and drops one
head word first where the band calls for it. The rules of each band are
listed below.

======  ======================  ====================  ==============================
Band    Skew                    Equal tags            Unequal tags
======  ======================  ====================  ==============================
middle  -0.34 to 1.28 ns        lane 0 word first     lane 0 word dropped if it
                                                      arrived in an earlier cycle,
                                                      otherwise lane 1 word first
late    above 1.28 ns           lane 1 word dropped   lane 1 word first
early   below -0.34 ns          lane 0 word first     lane 0 word dropped
======  ======================  ====================  ==============================

After a drop the assembler waits for the next word of that lane and applies
the same rule again, which then pairs. A lane 1 word that arrives more than
T late leaves the lane 1 head a pair behind the lane 0 head, which the late
band corrects. A lane 1 word that arrives more than T - Tc early can reach
its head in the same core cycle as a lane 0 word that follows it, so the
arrival order does not show that the lane 0 head is stale, and the early
band drops it whatever the order.

The tags put two anchors next to each other. If the first word of one lane
after the gap was lost, the anchors are three positions apart the other way
round, which the tags cannot show. The sop and eop bits of the anchors
choose the pairing, as listed below. First and second are meant in the
order that the tags give.

=========================================  ===================================
Anchors                                    Pairing
=========================================  ===================================
any, after a stall in a proven order       tag order (``kept``)
second is a sop, first has no eop          second lane first (``behind``), the
                                           position after it was lost: the
                                           tag fault ends the packet with one
                                           resync
neither is a sop                           tag order, in doubt up to the first
                                           packet boundary
any other                                  tag order
=========================================  ===================================

A stall in a proven order (section 4.5) shows that a word was lost before
the stop, which spends the one lost word of a running stream. The anchors
of its restart are therefore neighbours, and they are paired in tag order
whatever their sop and eop bits show. A framing fault of the sender at an
anchor or at the first packet boundary after such a restart is then
handled as in a proven order, so it costs only the packet that it hits.

A sop at the second anchor after a first anchor without eop is a framing
fault in the tag order and a lost word in the other. Taken as the lost
word, it costs only the packet that lost it. With no sop at either anchor,
either the gap lies inside a packet, or the sop was lost together with the
next word of its lane, and the anchors are then three positions apart with
the other lane first. The hunt checks the first packet boundary that it
meets in doubt (``doubt``). An eop followed by a word without sop on the
second lane (``doubt_lane``), or a sop on the first lane after a word
without eop, shows the other pairing. That boundary is a framing fault,
counted as one resync. The second lane then drops two words
(``realign``), the hunt takes the sop that follows, and the order waits
for a proof. The doubt check is made at every pairing at anchors without a
sop except the restart after a stall in a proven order, so after a flush,
in an order that is not yet proven, and where both anchors carry lost
counts. There, a framing fault of the sender at the first boundary moves
a right order in the same way, and the unproven order is then given up at
its second fault as any other. At those pairings a lost first word of the
second lane is within the one lost word that the stream may have, so the
two cases cannot be told apart at the boundary.

An order paired at a gap or at anchors is proven at once. A one-lane pause
right after the restart (the MAC holds a lane that runs ahead) gives a
word with the gap mark on that lane alone, which in an unproven order
would start another pairing. An order chosen
under a band is unproven (``unproven``) until a sop is taken directly
after the eop of a packet of at least five words that was taken in order
from its sop (``packet_words``, ``long_eop``). Every restart begins in the
middle band, which is the only band used at the first attempt, so a
restart inside that band is found at its first sop. A framing fault in
run keeps the order (section 4.5). When the hunt gives up an unproven
order, or an unproven order breaks the framing a second time before a
proof, the lanes were a whole pair off. The assembler then drains and pairs again in the next band, in the order
middle, late, early, middle. At any skew of section 4.4 one band pairs
right at every attempt, so the stream is found at the third attempt at the
latest. A flush or a saturated lost count returns the assembler to the
middle band. In an unproven order, an anchor met while hunting or at a
packet boundary starts a drain, which pairs the lanes at the anchors as
in the table above.

A proven order is never drained or moved on framing faults, because faults
of the sender look the same as an order that is a whole pair off. Every
fault in a proven order resumes at the next sop, however many faults
follow each other and whatever framing they show.

In an order a pair off, a sop directly after an eop is seen only where a
real packet boundary lies three or four positions back in the order taken,
which is inside the packet that the eop closed. Such a sop therefore never
follows a packet of five words or more taken in order, unless the sender
itself sent an eop, exactly four words without a sop and a sop, or a
four-word packet behind a packet without an eop, while the order was
unproven.

Where the lane without the restart's sop lost its first two words, the
anchors are five positions apart, which the tags and the sop bits read as
neighbours. That order is proven a whole pair off. When the stream stops,
the lane that runs ahead empties first while the word expected at A is
still queued behind the stop, so the stall drain of section 4.5 pairs the
restart at its anchors again. Such an order costs the packets up to the
first stop of the stream that lasts more than about eight core cycles.
The interface specification promises one lost word, and this case is not
tested.

A sop found while hunting starts a packet only if the order is proven, if
it is the first word taken since the lanes were paired, if the word before
it in stream order was an eop, or if the hunt began inside a running order
(a lost word, words lost on a full FIFO or a framing fault), which leaves
the order intact. Any other sop sends the assembler back to drain, because
the lanes may be off by a whole pair. Until a packet has started in an
unproven order, the hunt also pairs the lanes again when both heads are
empty, and drains when one lane's head has waited four cycles for the
other, which a correct order never needs.

When the stream stops soon after a cut, one lane can keep the last words
written before the stop while their neighbours on the other lane were
drained. The first word after the gap on the other lane is an anchor, so
these words are popped beside it, and the restart is paired at its anchors
after a gap of any length. A word left alone at its head with nothing
behind it is popped after eight cycles in pair (``pair_wait``), one word at
a time, so that a later gap can be seen with both heads empty.

4.4 Skew tolerance
------------------

The skew is the time by which the lane 1 word of a pair arrives after its
lane 0 word (negative when it arrives first). The tolerance of each
situation is listed below.

=============================================  ================================
Situation                                      Skew tolerated
=============================================  ================================
running stream, one word lost                  -1.28 to 2.56 ns (depth 10)
framing faults, any number in a row, or words  any at which the order was
lost on a full FIFO, received at the next sop  found
restart after an idle cycle on both lanes,     any
also behind a stop that leaves words alone
at a head
restart after an idle gap whose first word     any
on one lane was lost, received at the next
sop
restart in the middle of a stream, received    -0.34 to 1.28 ns (T - Tc early,
at its first sop                               T late)
restart in the middle of a stream, received    -1.28 to 2.56 ns
by the third attempt
=============================================  ================================

A failed attempt costs the packet at whose sop the hunt gave up the order.
A packet that starts on the first word after pairing is taken without the
sop check, and if the pairing was wrong it fails its ICRC. A wrong
unproven order is given up at its second framing fault, so that attempt
costs the packets up to the second fault. In the unit test the stream is
found again after the overflow flood, which leaves no gap, at skews of
-1.28, -1.1, -0.9, -0.6, 1.5, 1.8, 2.1, 2.4 and 2.56 ns (seeds 1 and 2).
The skew run of the top-level testbench passes with restarts in the middle
of a stream at 13 skews from -1.28 to 2.56 ns, with stops at -1.28 and
2.56 ns, and with a packet one idle cycle behind each stop. Its 16 chains
of three and four framing faults in a proven order (``+skew_chains``)
lose no packet behind them on seeds 1 to 3.

4.5 Faults
----------

The faults that the assembler handles are listed below. In each, an open
packet is ended with an eop beat that carries beat_error and 16 bytes (the
held word if there is one), and ev_lane_resyncs pulses where the table
does not say otherwise.

===========================================  =======================================
Fault                                        Action
===========================================  =======================================
flush (flush_busy)                           drain, no count
A has the wrong pair tag                     one word was lost: the position moves
                                             past it without a pop, hunt. A second
                                             tag fault before any word is taken is
                                             the same loss and is not counted again
A carries a lost count                       the position steps over the missing
                                             words of its lane, hunt. A saturated
                                             count drains
A is an anchor with a lost count and B is    the words were lost before the gap:
an anchor too                                drain, keeping the anchors, and pair
                                             at them, which spends the count. The
                                             loss counts once, at the pairing
A is an anchor with a lost count and B is    A waits up to five cycles for B. If
empty, or B is a word without the gap mark   B comes without the gap mark, or not
                                             at all, the gap was a pause of A's
                                             lane alone, and the count is stepped
                                             over as for any lost count
A's lane empty for eight cycles while B's    the stream stopped (stall drain):
lane holds a word, in hunt or run            drain. In a proven order the lost
                                             word is counted, unless a tag
                                             fault of the same loss was counted
                                             with no word taken since, and the
                                             restart's anchors are paired in
                                             tag order
sop inside a packet, or a non-sop word       the order is kept: hunt. A second
after an eop in run                          fault before a proof in an unproven
                                             order means that the lanes are off
                                             by a whole pair, which the tag
                                             cannot show: drain, and pair in the
                                             next band. A proven order is kept
                                             through any number of faults
===========================================  =======================================

Words lost on a full FIFO count once, however many positions they cover.
Where both lanes lost words at the same positions, both lanes step
together, and a word of the other lane that follows a missing word and is
no sop is discarded in the same cycle, as the hunt would discard it.
Stepping therefore moves through the stream faster than words arrive, and
the FIFOs empty during a flood of losses. The skip after a tag fault keeps
both lanes draining, so a single lost word costs only its packet.

A lane's lost count reaches the core only with the next word that the lane
writes. When the stream stops right after words were lost on one lane, the
position expected at A lies on that lane, and the other lane's last words
wait at B. At line rate A's word reaches its head at most the lane skew
and one lost word after B's, about five core cycles with the
synchronizers, so a lane empty for eight cycles beside a waiting word
means a stop (``stall_wait``). The stall drain empties both lanes during
the stop, so that no word from before the gap waits at a head across it or
holds a FIFO entry that the restart needs. The restart is then paired at
its anchors, whose gap marks show that the counted words were lost before
the gap, so the count moves no position after the gap and is counted as
one resync at the pairing, or at the stall where a stall in a proven order
has already counted the loss. Words drained at a stop are not counted
again. A packet that they hold is ended with an error if its first beat
was formed, and is not seen otherwise. A stop of
the same length also gives up an order a pair off (section 4.3). Where
the other lane is empty at the stop too, no stall is seen, and the count
comes with an anchor at the restart, as in the table.

5. Resets
=========

The lane clock registers that the lane reset clears are the reset
synchronizer, the request synchronizer, ack, armed and the gap mark. The
write side of the FIFO and the lost count are cleared by the flush
request, and the capture register and the entries have no reset. The core
reset clears the read sides, all core-side synchronizers, the flush
machine (to request), the assembler state and the output valid and event
registers, and starts the assembler in drain. beat_data and held_data have
no reset.

6. Unit test
============

The unit bench (``tests/unit/rx_front_tb.sv``) drives both lanes from one
word stream, with lane 1 launching its word of a pair a set time after the
lane 0 word (+skew_ps, random by default), and checks every beat against
the packets sent. Each run is selected with +test and +seed, and its
checks are listed below.

============  =============================================================
Run           Checks
============  =============================================================
stream        300 packets at line rate with frame errors, all received
gaps          idle slots between pairs, all received
small         minimum packets at line rate, the densest beat load
short         one-beat packets, so that sop beats meet admissions in
              flight; no staging drop with admit_ok high
admit         random admit_ok; each missing packet is a counted staging drop
slip          six lost words; six resyncs, only the packets hit are lost
overflow      a flood of one-word packets overflows the lanes; the stream
              is found again afterwards
long          a packet without an eop is cut at 131 beats with an error
idle_reset    lane, core and all resets in gaps between bursts; no packet
              lost, cut or counted
flush_lag     lane resets alone and together in gaps, with the first stage
              of each write code synchronizer held at its old value for two
              core edges after the flush (+lag_edges); the first four words
              read on each lane after a flush are the words written since,
              and no packet is lost
lane0_reset,  resets in mid-traffic; packets outside 64 core cycles after
lane1_reset,  the reset are all received
core_reset,
all_reset
pair_shift    four bursts of packets of 5 to 25 words, each behind a flush
              in an idle gap, with the first lane 1 word or the first two
              lane 0 words lost, and with a stop of twelve idle slots
              halfway through; every packet of a burst but the first
              received whole and in order
fault_chain   six chains of three to six framing faults in a proven order,
              every other one of packets each followed by exactly four
              words without a sop; every packet with an eop received, and
              one resync per fault
============  =============================================================

Runs that restart in the middle of a stream (the four reset runs in traffic
and overflow) draw the skew from -0.3 to 1.2 ns; the others draw it from
-1.28 to 2.56 ns. The depth parameter of the bench (LANE_DEPTH) was run at
8, 10 and 12. With a lost word, depth 8 overflows for skews below -1.1 ns
or above 2.0 ns, and depths 9 and 10 do not over the whole range.

In pair_shift the pair tags alone would pair the anchors of each burst a
whole pair off. The lane that loses words is chosen from the skew, so that
the two anchors arrive at most 2.56 ns apart. Only the first packet of a
burst loses words, and the bench requires every later packet of the burst
to arrive whole and in order, before the stop and after it. The
fault_chain links are packets without an eop and packets followed by one
to six words without a sop.

Every run was made on seeds 1 to 8 at random skews. stream, gaps, slip,
overflow, idle_reset, flush_lag, pair_shift and fault_chain were also run
at skews of -1.28, -0.9, -0.34, 0, 0.64, 1.28, 1.9 and 2.56 ns on seeds 1
to 4. The results are listed below.

============  ===========  ================================================
Run           Runs passed  Result
============  ===========  ================================================
pair_shift    40 of 40     each of the 160 bursts loses its first packet
                           only
fault_chain   40 of 40     one resync per fault, no packet lost
other runs    304 of 304   all pass
============  ===========  ================================================

With the stall drain disabled in a copy of the assembler, pair_shift fails
on seeds 1 to 4, because every burst is lost up to the next flush. On the
beat assembler of commit b87f7a5, which paired the anchors by their tags
alone, pair_shift fails all 40 runs, because each of the 160 bursts loses
every packet before its stop, 1,220 required packets in all. The chance
proof of section 4.3 is not tested.
