.. ===========================================================================
.. plan.rst -- Zlarin-RMT specification
.. ===========================================================================

=============================
Zlarin-RMT specification
=============================

Zlarin-RMT is the receive side of one 200GbE remote memory access port,
built in ASAP7 at 1.0625 GHz as one flat hardened level, ``zlarin_rmt``. It
takes RoCE v2 RDMA WRITE packets from two forwarded-clock RX lanes, checks
them, stores every packet in a reorder buffer until its ICRC has passed,
places the payload in memory over a 256-bit AXI4 write master in PSN order,
and answers with ACK and NAK responses on a forwarded-clock TX lane. The
behaviour at the ports and registers is given in the Zlarin-RMT interface
specification. This document gives the structure that produces it.

1. Features and performance
===========================

The main figures of the block are listed below.

=========================================  ==================================
Item                                       Value
=========================================  ==================================
Line rate                                  200 Gb/s on two 100 Gb/s RX lanes
Core clock                                 1.0625 GHz (0.9412 ns)
Core capacity                              one 256-bit beat and one state
                                           lookup per cycle, 272 Gb/s
Connections                                128
Out-of-order window                        64 PSNs after the expected one
Reorder buffer                             32 KB, 256 chunks of 128 bytes
Largest packet                             4096 bytes of payload, 131 beats
Memory port                                AXI4 write, 256 bits, one ID
Response port                              64-bit TX lane at core_clk / 2
Configuration                              8-bit register ring at 200 MHz
Macros                                     15 SRAMs and register files
=========================================  ==================================

The lanes deliver a beat every 1.28 ns, and the core takes one every
0.9412 ns, so at line rate beats arrive in 25 of every 34 core cycles. The
spare core capacity (72 Gb/s) is what lets the reorder buffer drain a
backlog while new packets arrive.

2. Clocks
=========

The clocks are listed below. In the shift mode every scan clock runs at
5.0 ns and tx_fclk at 10.0 ns.

==========  ==================================  ==========  ========================
Clock       Source                              Period      Relation
==========  ==================================  ==========  ========================
core_clk    port core_clk (chip PLL)            0.9412 ns   main clock
rx_fclk0    port rx_fclk0 (MAC)                 1.28 ns     asynchronous to all
rx_fclk1    port rx_fclk1 (MAC)                 1.28 ns     asynchronous to all
tx_fclk     output port tx_fclk, core_clk / 2   1.8824 ns   synchronous, timed
ring_clk    port ring_clk                       5.0 ns      asynchronous to all
==========  ==================================  ==========  ========================

The TX lane forwards its clock as data. The divider is a core_clk register
that toggles every cycle and drives the tx_fclk pin, and the TX data
registers are core_clk registers that load on the cycles in which the
divider rises. The 30 TX pins whose bits are always zero (tx_data[55:32]
and [63], tx_ctrl[7:3]) are driven from tie cells, so 43 data registers
remain. They share one clock leaf next to the TX pins, and all 44 pins
that change are driven by the registers through the same buffer type, so
data and clock differ at the pins only by leaf skew and load. No register is clocked
by a divided clock, so the TX registers reset with the core and need no
test clock multiplexer.

Every crossing between clock domains goes through a two-flop synchronizer
(sync_bit, reset_sync) or is data held stable under such a synchronizer's
control (the lane FIFO words, the ring handshake's address and data).
Crossings are bounded by set_max_delay of at most 0.94 ns.

3. Resets
=========

Each clock domain has its own active-low reset port, which enters the
domain through reset_sync. Every register resets synchronously, because no
ASAP7 scan flop has an asynchronous reset. In test_mode the reset
synchronizers are bypassed so that scan controls the resets from the pins.
The effect of each reset and its minimum length are given in the interface
specification, section 6.

A reset of either lane or of the core flushes both lane FIFOs on both sides,
and the beat assembler, through a handshake. The core side raises a flush
request. Each lane's write side sees it through a synchronizer, clears its
pointers and answers. The core side holds its read pointers cleared until
both lanes have answered and no reset is active, then drops the request.
Reception restarts at the next start of packet. The forwarded clock of a
lane must run through the handshake. A packet that the assembler has begun
to emit is ended with an error beat, so the reorder buffer frees its chunks.

core_rst_n covers the NoC's AXI port too, so it must be asserted together
with that port's reset. It clears the connections' valid bits, because the
PSN state and the other connection tables are SRAMs that no reset clears.
After a core reset software rewrites each connection's tables before it
sets the valid bit again, so a packet is never acknowledged on the strength
of a state whose data was lost in the reset.

4. Data path and pipeline
=========================

A packet's beats go to the reorder banks as they arrive, while its header
is classified. Nothing reaches AXI before the packet's ICRC and frame checks
have passed, because a damaged header could otherwise write to a wrong
address inside the connection's region. A packet that fails is dropped and
its chunks are freed.

The pipeline from a lane FIFO's output to the accept or drop decision at the
header is listed below by core_clk cycle. It takes 7 cycles, the most the
specification allows.

=====  ====================  ==================================================
Cycle  Unit                  Work
=====  ====================  ==================================================
1      rx_lane               FIFO read, word registered in the core domain
2      beat_assembler        beat assembly from the held word and the new word
3      parser                field extraction from beat 1, header event
4      sequence_unit         state lookup issued on both register files
5      sequence_unit         state read data
6      sequence_unit         state loop: forwarding, PSN compare, next state
7      sequence_unit         decision register
=====  ====================  ==================================================

The state loop stays one cycle long, because retry and timeout lookups
interleave with headers. In that cycle the forwarded state, a 24-bit
modular PSN compare against the expected PSN and the next-state select
complete, and the result is registered. Every pending write to the same
connection is forwarded, so a lookup that meets the commit write of an
earlier packet of its connection sees that write.

5. Memories
===========

The 15 macros are listed below with their use and organization. Every macro
sits behind a wrapper module, and its inputs and outputs are registered in
flops beside it. The macros have a typical timing view only, which takes a
10% derate, and each fakeram input has a hold requirement of 50 ps.

======================  ==================  =====  =========================================
Use                     Macro               Count  Organization
======================  ==================  =====  =========================================
Reorder data            fakeram_256x128     8      four banks of two macros, 256 bits x 256
                                                   rows each; beat i of a chunk in bank i
Descriptors             fakeram_256x64      2      desc_lo: waiting packets, 256 entries at
                                                   index psn[7:0] XOR {conn, conn[6]}; desc_hi:
                                                   a record for each queued packet
PSN state               fakeregfile_128x64  1      one word per connection, two-port
Window bitmaps          fakeregfile_128x64  1      64 bits per connection, two-port
Context 0               fakeram7_128x64     1      QP number, rkey, region size
Context 1               fakeram7_128x64     1      region base, next offset, message open
Ack retry               fakeram7_128x64     1      last response of each connection
======================  ==================  =====  =========================================

The words of the connection tables are given in the interface
specification, section 5.3. The descriptor macros are used as two tables
and not as one 128-bit word, because a drain can release one waiting packet
a cycle and each release must write the packet's record for the commit
unit. desc_lo holds, for each waiting packet, its first and last chunk and
its chunk count. desc_hi holds, for each queued packet, its connection,
PSN, payload length, kind, rkey error, region size and chunk count, at the
index of its first chunk. Only the RETH address of a FIRST or ONLY is read
back from beat 1 of the packet itself, so a MIDDLE or LAST is fetched
without a read of bank 1, and beat 0 of a packet (its Ethernet and IP
header) is never written. The context is split in two macros by its user:
context 0 is read by the sequence unit at every header for the QP check,
and context 1 is read and written by the commit unit for every packet, so
neither unit waits for the other's port.

Chunk links and the free list are registers inside the reorder buffer.
Writes (at most 25 beats in 34 cycles at line rate) and release reads (up
to one beat a cycle) rotate through the four banks and meet in one bank
often. A read wins the bank, and the write waits in a two-beat skid buffer
of that bank, which drains in the writer's idle cycles. When a bank's skid
buffer is full the write wins and the read waits, because AXI can wait and
the lanes cannot. A read of an address whose write is still in the skid
buffer is held until the write has drained.

6. Units and their interfaces
=============================

The units are listed below in data-flow order, with the instance name that
the floorplan scripts find them by.

==============  ===============  ============================================================
Instance        Module           Function
==============  ===============  ============================================================
u_front         rx_front         both RX lanes (u_lane0, u_lane1) with capture registers and
                                 dual-clock FIFOs, the flush handshake, and the beat
                                 assembler (u_assembler)
u_parser        parser           field extraction, header checks, ICRC
u_sequence      sequence_unit    PSN state loop, window bitmaps, context 0, drop decisions,
                                 descriptor occupancy, commands to the reorder buffer
u_ack           ack_unit         ACK coalescing, NAKs, replays, last responses, timeout scan
u_tx            tx_lane          divider and TX word registers on one core_clk leaf
u_reorder       reorder_buffer   chunks, links, free list, bank writes with skid buffers,
                                 release queue, descriptor table, bank reads for commit
u_commit        commit_unit      context 1, address and bounds, byte realignment, AXI bursts,
                                 write responses, completions
u_ring          ring_node        ring protocol at ring_clk, handshake to the core
u_registers     register_block   registers, counters, valid and failed bits, table access
==============  ===============  ============================================================

6.1 Beats (u_front to u_parser)
-------------------------------

One beat can pass per core_clk cycle. There is no ready signal, because the
lanes are never back-pressured.

================  =====  =========================================================
Signal            Width  Meaning
================  =====  =========================================================
beat_valid        1      a beat is present
beat_data         256    earlier word in bits 127:0, byte i on bits 8i+7:8i
beat_sop          1      first beat of a packet
beat_eop          1      last beat of a packet
beat_bytes        6      valid bytes in the beat, 1 to 32 (32 on every beat but the last)
beat_error        1      with eop: frame error bit, or the packet was abandoned
admit             1      pulse with an admitted sop beat (to u_reorder)
admit_ok          1      from u_reorder: 33 chunks are free beyond earlier packets
================  =====  =========================================================

A packet that is abandoned after its sop beat has left (lane reset, flush,
pair-tag slip) is ended with an eop beat that carries beat_error, so that
its chunks are freed like those of any failed packet.

6.2 Staging stream (u_parser to u_reorder)
------------------------------------------

The parser passes every beat on, delayed by its own pipeline, as
stage_valid, stage_data, stage_sop, stage_eop and stage_bytes, with the
meanings of section 6.1. The reorder buffer writes every beat of every
admitted packet to the banks.

6.3 Header and end events (u_parser to u_sequence)
--------------------------------------------------

The parser sends exactly one header event and then exactly one end event
for every packet, in stream order. The header event leaves the parser in
the cycle after beat 1 enters it (for a one-beat packet, with its end).

=====================  =====  ===================================================
Signal                 Width  Meaning
=====================  =====  ===================================================
hdr_valid              1      header event
hdr_conn               7      destination QP bits 6:0
hdr_qpn                24     destination QP
hdr_psn                24     PSN
hdr_opcode             8      BTH opcode
hdr_error              1      a header check already failed, or the packet is short
end_valid              1      end event
end_frame_error        1      frame error bit or abandoned packet
end_header_error       1      any header error, lengths included
end_unsupported        1      opcode not served
end_icrc_error         1      ICRC failed
end_va                 64     RETH virtual address (FIRST and ONLY)
end_rkey               32     RETH rkey (FIRST and ONLY)
end_dma_nonzero        1      RETH DMA length not zero (FIRST and ONLY)
end_payload_len        13     payload bytes, 0 to 4096
end_beats              8      beats of the packet, 1 to 131
=====================  =====  ===================================================

6.4 Reorder commands (u_sequence to u_reorder)
----------------------------------------------

The sequence unit gives one command per cycle at most, and the reorder
buffer accepts every command in the cycle it is given. "Current" is the
oldest packet that has ended in the staging stream and has not yet had a
command. The sequence unit owns the occupancy bit of every descriptor
entry, so a WAIT_CURRENT always finds its entry free and a RELEASE_WAITING
always finds its packet.

=====================  ===========  ==============================================
Signal                 Width        Meaning
=====================  ===========  ==============================================
cmd_valid              1            a command
cmd_op                 2            reorder_cmd_t: FREE_CURRENT, RELEASE_CURRENT,
                                    WAIT_CURRENT, RELEASE_WAITING
cmd_meta               packet_meta  connection, PSN, kind, payload length, RETH
                                    address, rkey error, region SIZE
wait_chunks            9            from u_reorder: chunks held by waiting packets
=====================  ===========  ==============================================

The descriptor entry of a packet is
``index = psn[7:0] XOR {conn[6:0], conn[6]}``. RELEASE_WAITING carries only
the connection and PSN in cmd_meta, and the reorder buffer takes the rest
from the descriptor.

6.5 Completions (u_commit to u_ack and u_registers)
---------------------------------------------------

=====================  =====  ===================================================
Signal                 Width  Meaning
=====================  =====  ===================================================
done_valid             1      a packet completed or failed, in queue order
done_conn              7      connection
done_psn               24     PSN
done_status            2      done_status_t: OK, INVALID, ACCESS, AXI
=====================  =====  ===================================================

A status other than OK sets the connection's failed bit in u_registers one
cycle before u_ack takes the NAK, because u_ack registers every completion
once before its per-connection state. Packets of a failed connection
that are still queued are discarded by u_commit without a completion.

6.6 Configuration and table access (u_registers to the units)
-------------------------------------------------------------

u_registers drives conn_valid[127:0], conn_failed[127:0],
timeout_cycles[31:0], ooo_max_packets[6:0] and ooo_max_chunks[8:0] as
plain register outputs. A table access is a request held until its
acknowledge, routed by table number: tables 0, 1 and 2 to u_sequence, 4 to
u_ack and 3 to u_commit. Each unit serves it in a cycle in which its
memory is otherwise idle.

=====================  =====  ===================================================
Signal                 Width  Meaning
=====================  =====  ===================================================
tbl_req                1      request, held until tbl_ack
tbl_write              1      write (else read)
tbl_conn               7      connection
tbl_wdata              64     write data
tbl_ack                1      one-cycle acknowledge
tbl_rdata              64     read data, valid with tbl_ack
=====================  =====  ===================================================

6.7 Events
----------

Each unit drives one-cycle event pulses named ev_<counter>, with the counter
names of the interface specification in lower case (ev_rx_packets,
ev_staging_drops and so on). The indices are in zlarin_pkg. u_registers
counts them.

7. Sizes and margins
====================

The main sizes follow from the line rate and the largest packet. They are
derived below.

=============================  ==========  ==================================================
Size                           Value       Derivation
=============================  ==========  ==================================================
Beats of the largest packet    131         70 header bytes, 4096 payload, 4 ICRC = 4170
                                           bytes in 32-byte beats
Chunks of the largest packet   33          131 beats in chunks of 4
Admission reserve              33 chunks   one packet of the largest size, free at its sop
                                           beyond the chunks of earlier packets and held
                                           only until its last beat
OOO_LIMIT.CHUNKS (reset)       190         256 chunks less two packets of the largest size:
                                           an in-order packet waiting to be read, and the
                                           reserve of the packet arriving behind it
OOO_LIMIT.PACKETS (reset)      16          a quarter of the window
Write bursts awaiting B        16          16 bursts of 16 beats cover a write response
                                           latency of 256 cycles (241 ns) at one beat a cycle
Decision latency               7 cycles    section 4
=============================  ==========  ==================================================

The lane FIFO must hold every word that is in flight between the lane's
write pointer and the core's pop, because the lanes are never
back-pressured. A word holds a writer-side slot from its write until the
writer sees the read pointer move past it: one rx_fclk cycle to register
the write pointer, two to three core_clk cycles through the synchronizer,
one core_clk cycle to pop, one to register the read pointer, two to three
rx_fclk cycles back through the synchronizer, and one rx_fclk cycle for the
registered full flag. At 1.28 ns and 0.9412 ns this is at most 8.88 ns.
The beat assembler pops a word only once its pair partner has arrived, so
an inter-lane skew of one rx_fclk period (1.28 ns) adds to the time a word
waits, and a word lost on the other lane adds one more period. The worst
case is therefore 11.44 ns, or 8.94 words at one word per rx_fclk cycle. A
depth of 9 would leave 0.08 ns of margin, so the depth is 10, which leaves
1.36 ns. The first synthesis gave far more cells than the planned 48,000
(runs/ records it), so the depth was set by this margin and not by size.
A depth that is not a power of two uses a cyclic Gray code of even length.

8. Floorplan
============

The die is five times as long as it is tall, with the long edges against
the neighbours: the MAC/PCS macro to the south and the NoC router row to the
north. The core area is the synthesized cell area plus the macro area,
divided by the starting utilization of 53%. The macros take 14,286 um2
(eight 256x128 at 1,404 um2, two 256x64 at 702 um2, three 128x64 at 361 um2
and two register files at 281 um2).

The RTL is frozen at commit e3a1171. The outline that follows from its
synthesized netlist is given below. The floorplan stage sizes the core
from the cell area after the scan flops have replaced the plain ones, and
the die adds a margin of 2.16 um on each side.

=====================================  =====================
Figure at RTL freeze                   Value
=====================================  =====================
synthesized cell area                  17,262 um2
cell area with scan flops              19,282 um2
macro area                             14,286 um2
core area at 53%, on the row grid      63,383 um2
core, 5:1                              562.95 x 112.59 um
die                                    567.27 x 116.91 um
=====================================  =====================

The frozen netlist is about 2.7 times the planned 48,000 placed cells, so
the core is about 1.2 times as long as the plan's estimate of 460 um, and
the regions below keep their order at their scaled widths. A later RTL
change is made only for a reason from a report, a review finding or a
failing test, and its commit names that reason. The beat assembler was
changed once since the freeze (commit f4c8cc6), for the mid-stream restarts
at wide lane skew that the testbench's skew run failed. The floorplan of
the changed netlist keeps the same core (63,382.5 um2, at 52.9% effective
utilization in the CI rehearsal of da6a290). Commit cdc32a1 registers the
AXI B channel at the port and takes the reorder banks' data selects from
the registered skid count, for the two worst setup path groups after the
clock tree of run 15 (runs/15_scan_reorder.rst). Its core is unchanged,
and its placed core_clk slack is -4.2 ps against -46.8 ps before.

The 256x128 macros are 84 um tall, so they stand in full-height columns
with their pin edge facing a logic channel. North-south routes cross the
macros on M5 and M7, and east-west routes cross them on M6 only. The
regions are arranged so that every 256-bit bus passes at most one other
bank pair, as listed below from west to east.

==================  ===================================================================
Region              Content
==================  ===================================================================
Ring and registers  ring pins on the west edge, ring node, register block, counters
Reorder west        bank pairs 0 and 1; the two macros of a bank face each other across
                    the bank's channel, which holds its registers and skid buffer
Connection state    the two descriptor macros stacked against bank 1, the sequence
                    channel, and the two register files side by side on the south edge,
                    one register file tall, with rows above for the routes to the datapath
Datapath            on the south edge from west to east the TX pins, lane 0 and lane 1
                    pins with the capture registers and FIFOs fenced at their pins;
                    assembler, parser and bank control above, the commit unit under
                    the AXI pins on the north edge
Datapath spread     logic of the datapath beyond the lanes, then ctx0, ctx1 and ack
                    retry stacked back to bank 2, pins facing the spread
Reorder east        bank pairs 2 and 3, then the ring_out and scan_out pins
==================  ===================================================================

Over a macro the M6 tracks are shared with the via stacks that join its M4
supply stripes to M9. An 84 um column has 1,312 M6 tracks. Stacks on every
stripe pair would leave about 600, and about 450 after the router's
adjustment, against about 800 nets at a column between the datapath and the
banks. Stacks therefore stand on every fourth stripe pair of the bank and
descriptor macros, which leaves about 1,130 tracks (about 850 after
adjustment), and macros are placed on the 0.768 um stripe grid so that the
free tracks line up from column to column. The register files keep a
stack on every pair, because they draw up to 6.6 mW each in the workload
and dropped 6.9% of the supply with every fourth pair (run 19). The 128x64
RAMs keep every second pair, because every route into bank 2's channel
crosses their column on M6. Every macro stack has two cuts a via, which
took the register files' drop from 4.27% to 3.04% in a probe on a placed
database (run 26) with pads of the same height on M6. The buses cross the connection-state region mainly in the rows
above the register files (33.8 um up). Stacked two high, the register
files' column overflowed on 177 edges at window_bitmap's pin edge in the
global route of run 30. With the descriptor, register
file, context and ack retry macros in three columns side by side there,
routes at low height could cross only on M6, and the global route of run
23 overflowed on 1,165 edges over the PSN state register file. With the
context and ack retry RAMs moved beside bank 2, the same route of the
placed design overflowed on 48 (run 24). The bus to each bank (256 bits of write data, 256 bits of read data,
address and control, about 540 nets) is registered in each bank channel and
chained through them, so it crosses one macro column at a time. The track
budget of each crossed column is listed below.

=========================================  ==========  ===========  =========
Column crossed                             Nets        M6 tracks    Margin
=========================================  ==========  ===========  =========
connection state (rows above the           about 540   M2, M4, M6   wide
register files)
bank 1 macros, to bank 0                   about 540   about 850    about 1.6
bank 2 macros, to bank 3                   about 540   about 850    about 1.6
=========================================  ==========  ===========  =========

Each bank's registers are placed by the floorplan script in its channel,
beside the macro pins that they serve. The write data register of a bit
and the bit's two skid entries sit on the row of its wd_in pin, the read
data register on the row of its rd_out pin, and the address and control
registers at the middle of the channel on the rows of addr_in. The low
half of the word faces the lo macro and the high half the hi macro. The
1,034 registers of a bank take about a fifth of its channel, and the rest
is left for the data multiplexers, hold buffers and clock buffers. The
registers are fixed for global placement only, because at 4 threads the
placer had moved bank 0's skid registers up to 300 um east of their
channel (run 20).

A lane fence holds the lane's capture registers and FIFO entries, and
every combinational cell whose inputs all come from inside the fence. Flat
synthesis leaves the FIFO's read multiplexer and pointer decode without an
instance name, and outside the fence they pulled all 1,360 entry outputs of
a lane across its edge (run 10).

9. Clock structure
==================

core_clk is distributed by a trunk along the length of the block at mid
height, fed from the pin on the north edge above the datapath. Local trees
hang from its taps, and the macros' clock pins are given taps of their own
with an early arrival that covers the macros' 50 ps hold requirement. The
budget is 350 ps of insertion and 80 ps of skew at the slow corner.

Each rx_fclk drives only its lane's capture and FIFO write registers inside
the lane fence, within 350 ps. For each lane the spread of data arrival
minus clock arrival over its 137 capture flops must stay within 150 ps at
both corners. The capture flops sit at the pins with nothing but buffers
between pin and D, so the spread is set by the tree's skew within the fence
and by the pin-to-flop wires.

The divider and the 43 TX data registers share one core_clk leaf next to
the TX pins. The tx_fclk insertion is that leaf's arrival plus about 130 ps
of clock-to-output and buffer, so against the 420 ps limit the leaf must
arrive within 290 ps. The core_clk tree is planned for a mean insertion
near 260 ps, with the TX leaf no later than the mean.

The clock tree stage (flow/5_cts.tcl) builds this structure as follows.

1. A clock gate with more than 40 registers, or whose registers span more
   than 50 um (half perimeter), is cloned, one copy for each group, split by
   location. A wide branch needs a deep tree below its gate, so the gate's
   clock must arrive that much earlier than the registers' clock, and its
   enable loses the difference. The copies share the enable and the test
   enable.
2. Every core_clk sink is taken off the pin net. The clock gates are moved
   to the median position of their registers, because the placer leaves a
   gate beside its enable logic, up to 300 um from its branch.
3. A binary trunk of BUFx16f SLVT buffers runs 6 um below the north edge,
   above the macro columns, from the core's centre, four levels deep, with
   a repeater halfway along each arm longer than 100 um. Its last level
   drives two tap buffers at mid height for each of the 16 columns of the
   core (36.5 um wide), one for the rows below mid height and one for those
   above, all at the same wire length and buffer depth from the pin. At mid
   height the macros block M4 and M6 is full over them, so the router took
   the trunk's arms up to the north edge and back at about 2.8 times their
   length (run 30: 2,500 um of trunk wire, 69 to 86 ps on one arm).
4. Each clock gate takes the SLVT ICGx1 and drives its registers through
   one BUFx16f placed beside it. Each register outside a gated branch
   joins the tap net of its column and half, and the OpenROAD tree builder
   builds the 32 tap trees and the rx_fclk and ring_clk trees in one call.
5. Every macro clock pin gets a buffer of its own, clock gates within 25 um
   of each other share one, and the divider and the TX registers share
   tx_leaf_buffer. Each of these buffers is then fed from the trunk or tap
   tree net that brings its sinks nearest to the mean register arrival,
   less an early offset of 30 ps for the macros and 10 ps for the TX leaf,
   and the TX leaf no later than 280 ps. A feed's wire is weighed against
   the registers of the tap tree that it loads. A tap tree more than 12 ps
   ahead of the mean gets one more trunk buffer.

The stage times the tree with clock wires estimated on M5 (19 ohm/um), as
the repair stage does, because the tree is routed on M4 to M7. It writes
the arrival at each trunk level, tap tree, gated branch, the macros and the
TX leaf to 5_cts_taps.rpt. On run 18's placement this tree gives register
arrivals of 299.0 to 351.1 ps (mean 336.2 ps), macros at 296.1 to
319.1 ps, gated registers no later than 360.3 ps and the TX leaf at
280.1 ps, all at SS before repair with estimated parasitics. The earlier
tree, with BUFx24 trunk buffers, one tap net a column and a tree below
each gate, gave 400.7 to 553.1 ps on the platform's 51 ohm/um estimate, and
the new tree gives 364 to 456 ps on that estimate (runs/18_detailed_route.rst,
section 4). Insertion is about 10 ps over the limit and the spread from the
TX leaf to the latest register is 81.7 ps, so both limits are still missed
before routing. The far ends of the 563 um core lie about 420 um of wire
from the pin. Section 13 lists the departures with their reasons.

10. Power grid
==============

The grid uses M1 and M2 followpin rails and straps on M8 and M9, joined by
via stacks. The macros' M4 supply pins are joined to M9 by the same stacks,
on every fourth stripe pair of the bank and descriptor macros, every
second pair of the 128x64 RAMs and every pair of the register files, with
two cuts a via (section 8). No signal uses M8 or M9. The static drop must
stay within 3% per rail, with 1.6 mW for each 256x128 macro and 0.8 mW for
each other macro, added to the cells' power from the workload.

11. Test
========

Scan chains are built per clock domain, with no chain crossing domains:
chains 0 to 4 on core_clk, chain 5 on rx_fclk0, chain 6 on rx_fclk1 and
chain 7 on ring_clk. Flip-flops are replaced by scan flops before placement
and stitched by location after global placement. Once the clock tree is
built, each chain keeps its flip-flops but is reordered to visit them one
clock leaf at a time, so that only the step from one leaf to the next sees
clock skew in its hold check. No chain ends on a synchronizer's first
stage. In shift, scan_en holds every clock gate open,
and test_mode bypasses the reset synchronizers. SLVT cells are at most 25%
of all cells, to hold leakage across the 24 ports.

12. Verification
================

The protocol was model-checked before the sequence, reorder and ack units
were written. Two rumur models at the smallest size at which requests
collide cover the messages between a requester, a lossy channel and the
responder, and the sequence pipeline cycle by cycle. What they check, what
they leave out and what they found are in the unit section on the models.
Two faults of the interface specification found there were fixed in it.

The SystemVerilog reference model and the self-checking top-level
testbench were written from the interface specification by engineers who
did not write the RTL. The testbench has eleven runs, including the
sustained line-rate workload that prints the throughput figure and gives
the activity for power. Each unit also has a unit testbench of its own
author.

The checks that the project writes for itself, and that the sign-off tool
does not make, are listed below.

==================================================  ==========================================
Check                                               Script
==================================================  ==========================================
floorplan and scan targets on the placed database   checks/floorplan_check.tcl, run in CI
scan shift through every chain                      checks/scan_shift.sh
four-state simulation of control outputs            checks/four_state.sh
per-lane RX capture spread and rx_fclk insertion    checks/rx_skew.tcl, at SS and FF
TX pin window and tx_fclk insertion                 checks/tx_window.tcl, at SS and FF
core_clk insertion and skew                         checks/core_clock.tcl, at SS
utilization and SLVT share                          checks/cell_mix.tcl
==================================================  ==========================================

``make signoff`` runs all but the first on the final database and netlist.
Their methods and results are given in the documents on the layout checks
and on the simulation checks. No SDC limits clock-path slew, so no script
measures it, and the sign-off command judges clock-pin slew itself.

The block is flat, so no flat timing across a hierarchy is needed.

13. Departures from the floorplan plan
======================================

The placed floorplan departs from section 8 in the points below.

==========================================  ==================================================
Departure                                   Reason
==========================================  ==================================================
every macro stays within the 84 um bank     a full-length band of rows along the north edge
height, leaving a band of rows along the    keeps each supply net in one piece, because the
north edge                                  M8 straps are cut over macros; the stacked
                                            descriptor pair ends 0.24 um above the bank tops,
                                            one stripe step
ctx0, ctx1 and ack retry stand back to      in the connection-state region they formed a
bank 2, at the far side of the datapath,    third macro column, and routes between the
not in the connection-state region          sequence channel and the datapath overflowed over
                                            it (run 23); ctx0's read data is registered
                                            (context_word) before the sequence unit uses it,
                                            so its long wire has a cycle of its own
no soft blockages in the bank channels      the global placer counts every partial blockage
                                            into every fence region, which made the TX fence
                                            fail (GPL-0301); hold-buffer room is not reserved
macro stacks are removed from three of      pdngen stacks every stripe; the script keeps every
every four stripe pairs of the bank and     fourth pair on one grid from the core origin, so
descriptor macros after pdngen              the free M6 tracks line up (about 1,200 of 1,312
                                            free by count, not measured); the register files
                                            keep every pair and the 128x64 RAMs every second
                                            pair for their drop
tx_fclk is removed during global placement  the timing-driven placer stops inside OpenSTA with
                                            a clock on an output port; the constraints are
                                            read again after it
the core_clk tree is near 336 ps of mean    the far ends of the core lie about 420 um of
insertion, not 260 ps, and the TX leaf is   wire from the pin (section 9); the leaf is held
held at 280 ps, 56 ps ahead of the mean     early for the tx_fclk insertion limit
the router gets lower layer adjustments     only M6 runs east-west over a macro, and the
than the placer (M4 0.15, M6 and M7 0.10)   placer needs the higher values to spread the
                                            buses (run 07)
the read data of banks 0 and 1 goes         the frozen RTL sends each bank's 256 bits to the
straight to the reader's multiplexer, not   reader's 4:1 multiplexer, so 512 bits cross the
chained through the bank channels           west columns (run 10)
clock nets route at default rules           with a double-spacing rule the router restarted
                                            its iterations once for each congested clock
                                            net (run 08)
==========================================  ==================================================

Global route of the placed floorplan ended with no overflow after 20
iterations in run 07. With the current netlist and floorplan it ends with
48 overflowed edges after 15 iterations (run 24, placement at 3 threads).
The static drop was measured on run 19's routed database (6.9%), before
the register files and 128x64 RAMs got a stack on every pair.
