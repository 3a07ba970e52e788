.. ===========================================================================
.. design_review.rst -- review findings and their coverage
.. ===========================================================================

========================
Zlarin-RMT design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and worked concrete cases through it. A second
set of cases came from another reading of the plan and the requirements.
Each finding below shows a failing case of the plan as it then stood. The
plan was changed as stated, and each finding has a test or a run that
covers it. Bench runs are named by their plusargs (``test=NAME``).

1. First review
===============

The findings of the first review are listed below.

====  ==========================================  ========  ================================================  ====================================
ID    Failing case                                Severity  Fix                                               Test or run
====  ==========================================  ========  ================================================  ====================================
O1    cut-through bursts of nine line-rate        high      every packet is stored and forwarded, and         bench test=lossy (drain progress,
      connections hold AXI W, so a tenth                    bursts leave whole from one release queue at      no buffer exhaustion asserted)
      connection's drain starves and its                    one beat a cycle
      buffer fills in about 16 us
O2    bank meetings lock the drain at the         high      a read wins the bank and the write waits in a     bench test=backpressure (both
      write rate (0.735 beats a cycle)                      two-beat skid buffer of that bank                 streams at peak); reorder unit test
                                                                                                              (skid never overflows)
O3    a packet classified at its header during    high      final classification at the end of a good         pipeline model; bench test=ooo
      a drain commits after the drain has                   packet against the current, forwarded state       (connection 5, PSN 10, 11, 12)
      ended and strands its connection
O4    lane FIFO depth leaves no stall slack,      medium    the assembler never back-pressures the lanes;     bench test=workload at the worst
      and depth 6 loses words with no stall                 the minimum depth is derived from the pointer     lane phases, no lane overflow
                                                            round trip, skew and a lost word (depth 10,       asserted
                                                            specification section 7)
O5    descriptor hash collisions deadlock two     high      a packet at the expected PSN never takes a        bench test=ooo (two connections
      gap fillers                                           descriptor entry                                  holding each other's entries);
                                                                                                              message model
L1    the gap filler meets a full reorder buffer  high      a share of the chunks is reserved for packets     message model (no deadlock); bench
                                                            at the expected PSN and each connection's         test=ooo (share filled before the
                                                            out-of-order share is limited by a register       gap filler arrives)
L2    a word lost on one lane shifts the stream   high      lanes never back-pressured, any reset flushes     bench test=lanes (forced word loss,
      for good                                              both lanes and the assembler, pair tag detects    lane reset in mid-packet)
                                                            a slip and resynchronizes at the next sop
L3    a divided TX clock stops in core reset, so  high      the TX lane forwards its clock as data from       four-state simulation of the control
      the TX registers never reset                          core_clk registers                                outputs after reset
L4    a core reset alone abandons open AXI        high      core_rst_n is asserted together with the NoC      bench test=core_reset (reset in
      bursts and responses                                  port's AXI reset (interface specification,        mid-burst with the slave reset, then
                                                            section 6)                                        an access in the first cycle)
L5    cut-through writes trust header fields      high      store and forward, as for O1                      bench test=errors (corrupted RETH
      before the ICRC                                                                                         address, bad ICRC, no write at all)
B1    the divided TX clock cannot meet its        high      divider and 73 TX registers on one core_clk       TX skew script at SS and FF on the
      window, its insertion and the core skew               leaf, one buffer type on all 74 pins, leaf        routed database; tx_fclk insertion
      together                                              within 290 ps, tree near 260 ps                   from the core_clk pin
B2    east-west tracks over the macros fall       medium    bank pairs on both sides of the datapath, via     global route of the placed floorplan
      short of the buses                                    stacks on every fourth stripe pair of the bank    with no overflow, congestion map in
                                                            and descriptor macros, macros on the stripe       runs/ (run 06: 1,768 gcells
                                                            grid, buses registered in each bank channel, a    overflow, missed)
                                                            track budget per column (specification
                                                            section 8)
====  ==========================================  ========  ================================================  ====================================

2. Second set of cases
======================

Every case of the second set held for the plan as it then stood. They are
listed below.

====  ==========================================  ========  ================================================  ====================================
ID    Failing case                                Severity  Fix                                               Test or run
====  ==========================================  ========  ================================================  ====================================
R1    a core reset clears the release queue but   high      one valid bit per connection in registers that    bench test=core_reset (packets
      not the PSN state in SRAM, so resent                  core reset clears; packets of an invalid          queued, core reset, connection
      packets are dropped as duplicates and a               connection are dropped until software rewrites    re-enabled, nothing acknowledged
      later ACK covers unwritten data                       its tables and sets the bit                       without its write)
R2    a write refused at commit is skipped, and   high      on a bounds, key or AXI error the connection is   bench test=errors (out-of-bounds
      later packets of the message are written              failed: queued packets are discarded, new ones    FIRST followed by its MIDDLE);
      at a stale address and acknowledged                   dropped, the fatal NAK replayed until software    bench test=axi_errors
                                                            clears the failed bit
R3    reads of short packets stay on one bank     high      when a bank's skid buffer is full the write       bench test=backpressure (twenty
      and overflow the two-beat write skid                  wins and the read waits; a read of an address     3-beat packets behind a 100-cycle
                                                            with a pending write is held                      AXI stall)
R4    the throughput figure reads 200 Gb/s even   medium    the figure counts a packet's words only once      bench test=workload
      when packets are dropped after the pop                its AXI writes have returned OKAY, and the run
                                                            fails if any drop counter moves
R5    a packet cut off by a lane reset never      high      the assembler ends every packet that it           bench test=lanes (lane reset in
      ends, so its chunks are never freed                   abandons with an error eop beat, and its chunks   mid-packet, repeated more than eight
                                                            are freed as for any failed packet                times)
====  ==========================================  ========  ================================================  ====================================

3. Review of the floorplan change
=================================

The floorplan change of 3e27de6 moves ctx0, ctx1 and ack retry from the
connection-state region to a column back to back with bank 2, and stacks
the descriptor RAMs and the register files in one column each. It was
reviewed from the requirements, the plan, the flow scripts, the RTL of
the units that own the moved macros and the placement and tree reports
of run 24, without running any tool. The findings are listed below.

====  ==========================================  ========  ================================================  ====================================
ID    Failing case                                Severity  Fix                                               Test or run
====  ==========================================  ========  ================================================  ====================================
F1    routes from the datapath into bank 2's      major     not yet made; proposed: stacks of the context     global route stage and detailed
      channel must now cross the context column             column on the bank grid (every fourth pair)       route of the change, M6 violations
      and bank 2's lo macro on M6 below 84 um;              with more cuts a stack for the drop, and this     counted at x 390 to 430 um; 35 of
      with stacks on every pair, about 535                  crossing in the plan's track table with the       the 48 overflowed edges of run 24's
      tracks remain against about 800 nets                  RTL's count of about 800 nets                     placement lie there
      (256 write data, 512 read data of banks 2
      and 3 sent straight to the reader, 30
      controls)
F2    the north band was computed from the bank   minor     the floorplan stage takes the highest macro top   floorplan stage log (27.81 um)
      height, but the stacked descriptor pair               (this change)
      ends 0.24 um higher, so the log gave
      28.05 um for a band of 27.81 um
====  ==========================================  ========  ================================================  ====================================

Run 25's detailed route measured F1. After nine passes 197 violations
were left, 48 of them at the context column and 149 over the register
file column, nearly all M6 spacing to the supply stack pads. Each pad
takes two M6 tracks, so stacks on every stripe pair take a third of the
tracks that cross either column, which the global router does not see
(runs/25_make_signoff.rst, section 3). The finding therefore covers the
register file column too.

Run 26 told the global router of that loss by derating M6 over both
columns. The register file column then kept 67 violations after pass 8
instead of 149, but the context column kept 241 instead of 48, mostly M6
shorts, because every route into bank 2's channel must cross it and the
derate leaves those routes no detour (runs/26_stack_column_derate.rst,
section 2). F1 therefore stays open.

e8a4b17 stacks the context RAMs on every second stripe pair only, with two
cuts a via in every macro stack, and keeps the derate over the register
file column alone. In run 27, on the earlier RTL, the context column's
global route overflow fell from 561 to 221, and the register file column's
rose to 2,019, spread evenly over its 68 um height, so the east-west
demand across that column exceeds its derated M6 capacity in every row
(runs/27_two_cut_stacks.rst). No detailed route has measured either column
since, and F1 stays open for both.

The review found no fault in the moved macros' setup paths (the longest
input about 290 ps and the longest read about 430 ps of 911 ps), their
hold (ctx0's write data at +15.0 ps), their clock arrival (303.6 to
321.5 ps against a register mean of 338.0 ps), their drop or their pin
access, on the estimates of run 24. It also noted that the tree stage's
legality report lists 67 cells from the failed first legalization,
although the retry placed every cell and the stage's placement check
passed.


4. Review of the receive-path changes
=====================================

The changes of 7d1de6c and 890222c to staging admission, the release
queue walk, the commit unit's pipeline, the zero-length rule and the beat
assembler were reviewed from the requirements and the changed documents,
with the RTL read only to confirm a fault. R1 was confirmed in a
unit-level simulation. The findings are listed below.

====  ==========================================  ========  ================================================  ====================================
ID    Failing case                                Severity  Fix                                               Test or run
====  ==========================================  ========  ================================================  ====================================
R1    in a proven lane order, three frames in a   medium    a proven order is kept through any number of      bench test=skew, with its chains of
      row with no eop (or each followed by a                faults and shifted by a pair only on the          three and four faults; RX front unit
      stray word with no sop) make the assembler            framing that a pair shift leaves (RX front,       bench test=pair_shift, which fails in
      drain at the third fault; the drain pops              section 4.3); the loss of an order proven         11 of 32 runs by one packet beyond
      the next packet's sop word and the lanes              wrongly is bounded there                          the stated bound, and
      pair again from a band, so packets behind                                                               test=fault_chain
      the chain are lost at every skew
R2    an empty WRITE ONLY with DMA length 4096    low       an empty WRITE ONLY skips the rkey check only     bench test=errors, an empty WRITE
      and a wrong rkey is acknowledged, while               when its RETH DMA length is 0                     ONLY with DMA length 4096 and a
      compliance statement C9-88, which the rule                                                              wrong rkey
      cites, excuses only DMA length 0
R3    interface 3.4's table gives 0x62 for a      low       the table row accepts a FIRST address from BASE   document only
      FIRST address outside the region, while               up to BASE + (4 KB << SIZE)
      its paragraph, the commit unit and the RTL
      accept an empty FIRST at the region's end
====  ==========================================  ========  ================================================  ====================================

The review found no fault in the admission rule (the reserve of two
largest packets beside OOO_LIMIT.CHUNKS = 190 still holds, and no in-order
packet or gap filler can be refused forever), in the walk and the record
reads, or in the commit unit's forwarding of back-to-back packets.
