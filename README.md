# Zlarin-RMT

Zlarin-RMT is the receive side of one 200GbE remote memory access port of a
training accelerator, built in ASAP7 at 1.0625 GHz as one flat hardened
block, `zlarin_rmt`. It takes RoCE v2 RDMA WRITE packets from two
forwarded-clock RX lanes, checks them, stores every packet in a 32 KB
reorder buffer until its ICRC has passed, writes the payload to memory in
PSN order over a 256-bit AXI4 write master, and answers each of its 128
connections with ACK and NAK responses on a forwarded-clock TX lane.
Configuration, the connection tables and 22 counters sit on the chip's 8-bit
register ring.

![Layout of run 31 after its ECO (50ecf5c; cells and macros, no wires)](runs/layout_run31_final.png)

**Status: not signed off.** The RTL, the testbench, the protocol models
and the flow from synthesis to GDS with its hand-off views are written,
and the project's own checks run in `make signoff`. The RTL was frozen
at e3a1171, with coverage in CI from then on, and has changed since only
for faults that tests and runs found. The current RTL (4eb3918) holds
the receive-path changes of 7d1de6c, 890222c, dcd63df and 0127ddd, the
beat assembler of ef110f5, 2fb17fc, bd61440, 49b8c39, d0745bf, 5452541
and 4eb3918 and the ack unit of 4446345. A word lost right before a
pause of both lanes inside a packet is counted, and the framing faults
of the sender that follow it resume at the next sop. A restart after an idle gap whose
first word on one lane was lost, after a lane reset, a core reset or a
stop, is received from the next sop, and so is one that lost its sop and
the next word of that lane. Framing faults resume at the next sop at every lane skew, also
in chains of any length, and framing never moves a proven lane order.
Words lost on a full FIFO before an idle gap move no position after it,
and a restart after the gap is received. Packets of four words are
written and acknowledged at 200 Gb/s at line rate, a packet keeps no
staging reservation once its last word is in, a zero-length RDMA WRITE
is not checked against the region, nor against the rkey when its DMA
length is 0, and an ACK behind a due NAK 0x60 of its connection leaves
after that NAK.

The current RTL and flow are not yet laid out to the end. Run 34, `make
signoff THREADS=8` on a clean export of 4eb3918, the final receive path,
placed the design (core_clk -89.0 ps at SS), built and repaired its tree
(core_clk -56.3 ps at the repair's end), left 45 overflow in 39 gcells
after its first global route, and ended its global route stage with
core_clk at -179.5 ps on the global route's parasitics
(runs/34_stall_pairing.rst). It was in its detailed route at this
landing, so it has no routed figures, and the sign-off command has not
run on it. Run 33 (5452541) was stopped in its global
route stage, and run 32 (bd61440) was lost with its machine in the
detailed route (runs/33_restart_pairing.rst, runs/32_route_parasitics.rst).
The latest layout is run 31, `make signoff THREADS=8` on a
clean export of 50ecf5c, with the beat assembler of ef110f5 (before
2fb17fc and bd61440) and without 2b11639's fence join, on a floorplan
with the register files back to back on the south edge and the core_clk
trunk in a band above the macros (runs/31_floorplan_trunk.rst). It placed
the design with core_clk at -33.6 ps, left 12 overflow in the global
route and none in the detailed route, and its ECO stage took setup at SS
from -412.8 ps to -143.5 ps on extracted parasitics, with hold at -6.5 ps
at FF. Its clock and port checks ran afterwards on its final database:
core_clk insertion, core_clk skew and tx_fclk insertion are better than
in runs 19 and 30 and still miss, and lane 1's RX capture spread misses
at SS because the port buffers of 71 RX inputs were placed outside the
lane fence, which 2b11639 mends. The sign-off command has not run on a
layout since run 19's routed database (3642ebc, RTL before the
receive-path changes), whose verdict was FAIL on the figures below.

The table below gives each target against the latest figure measured,
with the run and commit that measured it. Figures of runs before 7d1de6c
are of the RTL before the receive-path changes.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload (`FIGURE gbps`) | at least 200 Gb/s | 200.00 Gb/s; the backpressure run's line-rate phases of four- and five-word packets over 64 connections and on one also give 200.00 Gb/s with no drop counter moving | CI rehearsal of 2f334e2 |
| Bench runs passing | all 12 | 12 of 12 (18 of 18 items), 35.3 s of simulation together; the skew run holds twelve rounds of a word lost before a pause of both lanes, followed by framing faults, which fail on 5452541 | same run |
| Coverage, all runs | 90% of lines and of branches | 99.18% lines, 98.68% branches, no exclusions | same run |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30 (86.7%), 17 of 20 (85%); the survivors and the reasons why no specified input shows them are in the testbench description, section 8, which also gives a descriptor index mutant that the ooo run now catches | same run |
| CI rehearsal | all steps pass | 4 passed, 0 failed, in 62 minutes: the flow to placement (core_clk -89.0 ps, as run 34), the early sign-off run, the floorplan check and the function checks | clean export of 2f334e2, HOME unset, 8 threads at nice 10, beside run 34 |
| Synthesized cells | about 48,000 planned (ceiling 96,000) | 143,849 cells, 21,962.1 um2 with scan, 31,072 flip-flops (missed, 3.0 times) | run 34, 4eb3918 |
| Setup at SS after placement | WNS no worse than -47 ps | run 34 (4eb3918, 8 threads): core_clk -89.0 ps (missed), u_sequence.op_loop[3] to u_sequence.result1[55], TX pins -80.0 ps against an ideal tx_fclk, TNS -2.9 ns, 54.8% utilization; run 33 (5452541, 12 threads): core_clk -100.1 ps; run 32 and the CI rehearsals of 2b11639 and a13d799 (RTL before 49b8c39, 8 and 4 threads): core_clk -5.5 ps | runs 34, 33 and 32 |
| Setup after the tree and its repair, and after the global route stage | no violation | run 34 (4eb3918): -115.5 ps at SS after the tree's repair with the TX pins, TNS -18.2 ns, core_clk -56.3 ps at the repair's end with 705 endpoints below zero, and core_clk -179.5 ps at the end of the global route stage's repair on the global route's parasitics, 1,035 endpoints (missed); run 33 (5452541): -101.8 ps and core_clk -9.6 ps after the tree's repair; run 32 (f15fa53): -120.6 ps after the tree's repair and core_clk -41.4 ps at the end of the global route stage's repair on the global route's parasitics, 73 endpoints (missed); run 31 (50ecf5c): -104.0 ps on placement parasitics, which extraction put at -412.8 ps | runs 34, 33, 32 and 31 |
| Hold after the tree and its repair | no violation | 4eb3918: +11.4 ps at SS after the tree's repair, 2,692 hold buffers, run 34; 5452541: -16.3 ps at SS after the tree's repair (missed), run 33; 2b11639: +27.9 ps at SS after the tree's repair, run 32; 50ecf5c: -32.2 ps after the tree's repair and -52.4 ps after the global route stage (missed), run 31; the TX pins read -93.2 ps (run 32) and -178.3 ps (run 31) at FF in the flow's two-corner session, which mixes the corners of tx_fclk | runs 34, 33, 32 and 31 |
| RX capture spread per lane | 150 ps | routed: 96.6 and 152.2 ps at SS (lane 1 missed), 48.8 and 78.8 ps at FF (late arrivals; early 86.6, 137.7, 43.4 and 71.2 ps); lane 1's port buffers stood outside its fence, mended in 2b11639, not yet laid out | checks/rx_skew.tcl on run 31's final database (50ecf5c), extracted |
| rx_fclk insertion | 350 ps | routed: 228.0 and 232.5 ps at SS, 146.5 and 154.0 ps at FF | same run |
| TX pin window | within 120 ps of tx_fclk | routed: -80.3 to -61.1 ps at SS, -42.6 to -32.0 ps at FF | checks/tx_window.tcl on run 31's final database, extracted |
| tx_fclk insertion | 420 ps | routed: 541.2 ps at SS (missed), 347.1 ps at FF; run 30 gave 728.7 ps and run 19 668.5 ps at SS | same run |
| core_clk insertion and skew | 350 ps and 80 ps | routed: 392.1 ps insertion (mean 337.8 ps), 112.4 ps late and 82.7 ps early skew at SS (missed); run 30 gave 597.6 ps and 202.8 ps, run 19 568.1 ps and 197.0 ps | checks/core_clock.tcl on run 31's final database (50ecf5c) |
| Setup and hold at SS and FF, both modes, routed | no violation | 50ecf5c, func only, the flow's ECO stage on extracted parasitics: setup -412.8 ps at SS before the ECO and -143.5 ps after it (worst u_parser.block_crc and u_sequence.result1), hold +20.3 ps at SS and -6.5 ps at FF after it (missed), run 31; 39b8fbd: -661.7 and -423.6 ps, run 30; the last sign-off run (run 19, 3642ebc, before its ECO): setup -201.0 ps at func SS (2,151 endpoints, TNS -106.7 ns), hold -53.1 ps at FF and -21.4 ps at SS; shift -20.5 ps setup and -43.2 ps hold at SS (missed) | run 31; runs/19_routed_database.rst |
| Global route overflow | none | 4eb3918: 45 in 39 gcells after the first route (missed), 37 on M6, 35 of the gcells in the column at x 253.7 um between the two register files, run 34; 5452541: 36 in 34 gcells, run 33; 50ecf5c: 12 in 12 gcells (missed), 8 of them in the gcell column between the two register files on the south edge, run 31; 39b8fbd: 205, run 30 | runs 34, 33, 31 and 30 |
| Detailed route | no violation | 50ecf5c: 0 (69,494 after the first pass), run 31; 39b8fbd: 0, run 30 | runs 31 and 30 |
| Static IR drop per rail | 3% | routed: 6.93% VDD and 6.88% VSS at the window bitmap macro (missed), run 19's sign-off run with one-cut stacks on every fourth pair; placed, with the current grid (two cuts a via) at SS and the register files at 6.64 mW: 1.71% VDD and 2.20% VSS on run 29's database, 3.04% and 2.51% on run 27's (RTL before the changes, narrower core), with a1d7528's estimate settings; not measured on a routed run | run 19; runs 29 and 27 |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply M8 and M9 | checks/floorplan_check.tcl, CI rehearsal of a13d799 |
| Floorplan and scan targets | utilization, keep-outs, pin sides, macro orientation, chains | all pass; core 584.55 x 116.91 um, 54.8% utilization, 8 chains of 5549, 5548 (four), 1583, 1583 and 159 flops | CI rehearsal of a13d799 |
| Constraints and taps (`signoff --early`) | pass | pass; lock is not compared outside the checkout | CI rehearsal of a13d799 |
| Scan shift, four-state reset | pass | both pass on run 31's final netlist (50ecf5c, 8 chains); each bad input fails (run 19) | checks/scan_shift.sh, checks/four_state.sh on run 31's final netlist |
| Routing, antennas, LVS, gate-level simulation, equivalence, power | pass | pass | run 19 and its sign-off run |
| Slew and capacitance, clock-pin slew | within the limits | 1,163 pins over the slew limit at SS, worst 1.12 ns at scan chain heads; 1 to 3 pins over capacitance; clock-pin slew 86.4 ps at TT against 60 ps, one pin (missed) | same run |
| Final netlist against the RTL | equal | tx_data[32] to [41] and 40 output queue registers differed (missed); 5c283a3 changed that queue, not yet checked on a netlist | same run |

Known weaknesses, besides the misses in the table:

- At lane skews of 2.0 and 2.56 ns, a restart in mid-stream can cost one packet more than the lanes' own loss, because a wrong lane order is rejected only at its second framing fault (scratch runs of the assembler, 2 of 33).
- A lane 0 word lost in the rest of a cut packet just before the first sop after a mid-stream restart loses that sop's packet too (seen at -0.34 ns, the word lost two words before the eop), because the word after the lost one looks like the first after a gap, which the assembler checks before the tag.
- Where the lane without the restart's sop loses its first two words after an idle gap, the anchors are five positions apart, which the pair tags and sop bits read as neighbours, so the order is taken as proven a whole pair off. It then loses every packet up to the next stop of the stream longer than about eight core cycles, where the stall drain pairs the lanes again (RX front, section 4.3). The interface specification promises one lost word, and no bench makes this case. A single lost word at a restart, and the restart's sop lost with the next word of its lane, are received from the next sop on.
- A restart that loses its sop and the next word of that lane is received from the next sop, but at -1.23 ns on seed 1 of the skew run's restart part alone, lane 1's FIFO overflowed once while the assembler's doubt check held both lanes, and one packet behind was ended with an error and an extra resync (doc/units/testbench.rst, section 8). Two lost words at a restart lie outside the one lost word that the interface specification promises, and the case stays in the bench as a listed miss.
- The bench's stops in traffic before a lost first word keep an order that earlier packets proved, so they do not reach the stall drain, and they pass on the assembler before 49b8c39 too. The stall drain in a proven order is reached by the skew run's rounds of a lost word (doc/units/testbench.rst, section 4.2), whose restarts follow a word lost right before the stop. A stall drain from an order not yet proven pairs its restart with the same rules as a restart after a reset, which the lane and core reset cases test.
- The bench's twelve runs took 43.5 s together on a machine running a layout, against the 40 s that the sign-off command advises; it notes this and passes.
- An order that is not yet proven can be taken a pair off where the sender itself sends an eop, exactly four words without a sop and a sop before the first packet of five words or more. Where a restart whose anchors carry no sop follows a flush, an order not yet proven or lost counts on both anchors, a framing fault of the sender at its first packet boundary moves a right order by a pair, which is given up at its second fault, because a lost first word of one lane there looks the same (RX front, section 4.3). After a stall in a proven order, such as a word lost right before a pause of both lanes inside a packet, the anchors are paired as neighbours and such a fault costs only its packet.
- In an order that is not yet proven, the first word after a gap at a packet boundary drains both lanes up to their anchors and pairs them again without a resync count (`regap`); whether a word lost there can go uncounted has not been examined.
- The hunt wait of the beat assembler matters only when one lane pauses alone and the lane skew moves across its range while the stream runs; the interface specification bounds the skew of each pair but does not say whether it may move, and only the mutant script runs that case (doc/units/testbench.rst, section 8).
- Sixteen outstanding bursts cover a write response round trip of about 45 cycles at one burst every 2.7 cycles, so write responses much slower than the bench's 10 to 40 cycles would limit the rate of the shortest packets.
- The unit bench tests/unit/reorder_arbiter_tb.sv, which alone fills the skid buffers, runs outside the sign-off command, so its coverage and mutants do not count there.
- Mutants that survive with no specified input that shows them are listed in doc/units/testbench.rst, section 8.
- The link-write forwarding of the reorder buffer's chunk links was reached by no bench when it was written, and the links reworked in 7d1de6c have not been examined for it.
- A connection retired with waiting packets keeps their chunks until a core reset (interface specification, section 5.3).
- The scan shift check learns each chain's polarity rather than computing it, and the four-state check covers one power-up reset with quiet inputs.
- Timing of the TX pins in a flow session with both corners loaded is wrong, and only the one-corner check and the sign-off command judge it.
- The detailed router's first passes peak at 47 GB, the whole of the machine's memory, and need a swap file (runs 18, 19, 25, 26, 32 and 34; run 34 had a swap file of 32 GB, of which 15.7 GB was in use in its second pass).
- The ECO stage repairs setup by threshold voltage swaps alone and inserts no hold buffers, because no detailed route of the whole routed block worked incrementally (runs 19 and 21).
- East-west routes over the register file column and the context column can use M6 only, and the supply stacks there take about a third of its tracks (doc/design_review.rst, finding F1; runs 25 to 27).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses Yosys (with
read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog and rumur, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the flow stages, each redone only when its inputs' content changes |
| `make signoff` | every stage, the project's own checks and the whole sign-off run (hours, outside CI) |
| `make estimate` | global route congestion and static drop of the placed design (outside CI) |
| `make model` | the two protocol models (outside CI, about seven minutes) |
| `signoff run signoff/zlarin_rmt.toml --only lock,design,bench,coverage,mutants` | the function checks that CI runs |
| `signoff run signoff/zlarin_rmt.toml --early build/zlarin_rmt/4_place.odb` | constraints and taps on the placed database |
| `bash .ci/run` | the landing checks: the above, the flow through placement and the floorplan check |

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | the specification: units, pipeline, memories, sizes, floorplan, clocks, power, test |
| doc/interface.rst | everything visible at the ports and registers |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/units/ | one section for each unit, the protocol models and the testbench |
| doc/checks_layout.rst, doc/checks_simulation.rst | the project's own checks |
| doc/handoff.rst | the hand-off views and how they are made |
| runs/ | the run table and a record of each run that decided something |
