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

![Layout of run 30 after global routing (39b8fbd; cells and macros, no wires)](runs/layout_run30_groute.png)

**Status: not signed off.** The RTL, the testbench, the protocol models
and the flow from synthesis to GDS with its hand-off views are written,
and the project's own checks run in `make signoff`. The RTL was frozen
at e3a1171, with coverage in CI from then on, and has changed since only
for faults that tests and runs found. The current RTL holds the
receive-path changes of 7d1de6c, 890222c, dcd63df and 0127ddd: framing
faults resume at the next sop at every lane skew, also in chains of any
length in a proven order (design review finding R1), packets of four
words are written and acknowledged at 200 Gb/s at line rate, a packet
keeps no staging reservation once its last word is in, a zero-length RDMA
WRITE is not checked against the region, nor against the rkey when its
DMA length is 0, and the lane flush holds the read side two cycles
longer. 39b8fbd added the timing changes of the reorder buffer and the
ack unit that run 29 called for.

Run 30 is `make signoff THREADS=8` on a clean export of 39b8fbd, the RTL
before the beat assembler's pair shift of 0127ddd, which is not laid
out. Synthesis gave 143,650 cells (21,950.0 um2 with scan) on a core
of 584.55 x 116.91 um. It placed the design with core_clk at +1.2 ps and the TX pins at
-84.4 ps, ended the tree's repair at -113.9 ps with TNS -7.3 ns, and ended the global route stage
with core_clk at -71.3 ps on placement parasitics (worst
u_ack.waiting_any) and 205 overflow, 177 of it over the register file
column. Its detailed route ended with no violation after six passes.
With extracted parasitics the ECO stage found core_clk at -661.7 ps at SS,
behind weak drivers on long routed nets of the sequence and ack units
around the register file column and 146 ps of skew between two trunk
taps, and its threshold voltage swaps took it to -423.6 ps, with hold at
-3.9 ps at SS and -51.4 ps at FF (runs/30_timing_layout.rst). GDS, the
Liberty views and the project's own checks followed, but the sign-off
command itself had not started at the landing, so run 30 has no sign-off
verdict.
The only whole sign-off run was made on run 19's routed database
(3642ebc, RTL before the receive-path changes) before its ECO,
with the verdict FAIL on the figures given below. Runs 23, 25 and 26
reached detailed routing and were stopped by landings, short of M6
tracks over the register file column and the context column beside bank
2 (runs/26_stack_column_derate.rst).

The table below gives each target against the latest figure measured,
with the run and commit that measured it. Figures of runs before 7d1de6c
are of the RTL before the receive-path changes.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload (`FIGURE gbps`) | at least 200 Gb/s | 200.00 Gb/s; the backpressure run's line-rate phases of four- and five-word packets over 64 connections and on one also give 200.00 Gb/s with no drop counter moving | CI rehearsal of 7ebd342 |
| Bench runs passing | all 12 | 12 of 12 (18 of 18 items), 25.2 s of simulation together | same run |
| Coverage, all runs | 90% of lines and of branches | 98.29% lines, 98.04% branches, no exclusions | same run |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30 (86.7%), 16 of 20 (80%); the eight survivors and the reasons why no specified input shows them are in doc/units/testbench.rst, section 8, where the control survivor in the beat assembler's short_packet is listed as not analysed | same run |
| CI rehearsal | all steps pass | 4 passed, 0 failed, in 75 minutes beside run 30's final stages: the flow to placement, the early sign-off run, the floorplan check and the function checks (18 of 18 bench items, coverage, 26 of 30 and 16 of 20 mutants); 7ebd342 also passed, in 69 minutes | clean export of 31f2856 (the RTL and tests of 7ebd342), HOME unset, 4 threads at nice 10 |
| Synthesized cells | about 48,000 planned (ceiling 96,000) | 143,650 cells, 21,950.0 um2 with scan, 31,058 flip-flops, SLVT 9.4% (missed, 3.0 times) | run 30, 39b8fbd |
| Setup at SS after placement | WNS no worse than -47 ps | 7ebd342: core_clk -10.9 ps, TX pins -85.6 ps against an ideal tx_fclk (missed), TNS -3.0 ns, 54.9% utilization (CI rehearsal, 4 threads); 39b8fbd: core_clk +1.2 ps, TX pins -84.4 ps, TNS -2.9 ns, 55.1% utilization (run 30, 8 threads) | CI rehearsal of 7ebd342, run 30 |
| Setup after the tree and its repair, and after the global route stage | no violation | 39b8fbd: -113.9 ps at SS after the tree's repair with the TX pins, TNS -7.3 ns, and core_clk -71.3 ps after the global route stage on placement parasitics, worst u_ack.waiting_any (missed), run 30; 7f048ce: -150.4 ps and -164.0 ps, run 29 | runs 30 and 29 |
| Hold after the tree and its repair | no violation | 39b8fbd: -10.2 ps at SS after the tree's repair and -30.0 ps after the global route stage (missed), run 30; the TX pins read -142.0 and -152.8 ps at FF in the flow's two-corner session, which mixes the corners of tx_fclk | run 30 |
| RX capture spread per lane | 150 ps | routed: 105.0 and 115.1 ps at SS, 56.4 and 73.7 ps at FF (late arrivals; early 93.8, 102.8, 49.7 and 65.4 ps) | checks/rx_skew.tcl in make signoff of run 30 (39b8fbd), extracted |
| rx_fclk insertion | 350 ps | routed: 212.0 and 229.4 ps at SS, 135.5 and 156.8 ps at FF | same run |
| TX pin window | within 120 ps of tx_fclk | routed: -61.7 to -20.3 ps at SS, -29.2 to -8.7 ps at FF | checks/tx_window.tcl in make signoff of run 30, extracted |
| tx_fclk insertion | 420 ps | routed: 728.7 ps at SS, 527.0 ps at FF (missed) | same run |
| core_clk insertion and skew | 350 ps and 80 ps | routed: 597.6 ps insertion (mean 495.8 ps), 202.8 ps late and 170.6 ps early skew at SS (missed) | checks/core_clock.tcl in make signoff of run 30 (39b8fbd) |
| Setup and hold at SS and FF, both modes, routed | no violation | 39b8fbd, func only, the flow's ECO stage on extracted parasitics: setup -661.7 ps at SS before the ECO and -423.6 ps after it, hold -3.9 ps at SS and -51.4 ps at FF after it (missed), run 30; the last sign-off run (run 19, 3642ebc, before its ECO): setup -201.0 ps at func SS (2,151 endpoints, TNS -106.7 ns), hold -53.1 ps at FF and -21.4 ps at SS; shift -20.5 ps setup and -43.2 ps hold at SS (missed) | run 30; runs/19_routed_database.rst |
| Global route overflow | none | 39b8fbd: 205 in 94 gcells after the repair's incremental route (missed), 177 of it over the register file column at x 250 to 260 um, where M6 is derated by a further 25%, run 30; 7f048ce: 159, run 29; 25a6960 without the derate: 49, run 25 | runs 30, 29, 25 |
| Detailed route | no violation | 39b8fbd: 0 after 6 passes (70,615 after the first), run 30; 0 after 8 passes on run 19 (3642ebc) | runs 30 and 19 |
| Static IR drop per rail | 3% | routed: 6.93% VDD and 6.88% VSS at the window bitmap macro (missed), run 19's sign-off run with one-cut stacks on every fourth pair; placed, with the current grid (two cuts a via) at SS and the register files at 6.64 mW: 1.71% VDD and 2.20% VSS on run 29's database, 3.04% and 2.51% on run 27's (RTL before the changes, narrower core), with a1d7528's estimate settings; not measured on a routed run | run 19; runs 29 and 27 |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply M8 and M9 | checks/floorplan_check.tcl, CI rehearsal of 1777a6c |
| Floorplan and scan targets | utilization, keep-outs, pin sides, macro orientation, chains | all pass; core 583.20 x 116.64 um, 54.9% utilization, 8 chains of 5533 (five), 1583, 1583 and 159 flops | CI rehearsal of 1777a6c |
| Constraints and taps (`signoff --early`) | pass | placement, constrained, exceptions and sdc pass; lock is not compared outside the checkout | CI rehearsal of 1777a6c |
| Scan shift, four-state reset | pass | both pass on run 30's final netlist (39b8fbd, 8 chains); each bad input fails (run 19) | checks/scan_shift.sh, checks/four_state.sh in make signoff of run 30 |
| Routing, antennas, LVS, gate-level simulation, equivalence, power | pass | pass | run 19 and its sign-off run |
| Slew and capacitance, clock-pin slew | within the limits | 1,163 pins over the slew limit at SS, worst 1.12 ns at scan chain heads; 1 to 3 pins over capacitance; clock-pin slew 86.4 ps at TT against 60 ps, one pin (missed) | same run |
| Final netlist against the RTL | equal | tx_data[32] to [41] and 40 output queue registers differed (missed); 5c283a3 changed that queue, not yet checked on a netlist | same run |

Known weaknesses, besides the misses in the table:

- At lane skews of 2.0 and 2.56 ns, a restart in mid-stream can cost one packet more than the lanes' own loss, because a wrong lane order is rejected only at its second framing fault (scratch runs of the assembler, 2 of 33).
- A lane 0 word lost in the rest of a cut packet just before the first sop after a mid-stream restart loses that sop's packet too (seen at -0.34 ns, the word lost two words before the eop), because the word after the lost one looks like the first after a gap, which the assembler checks before the tag.
- A word lost right after an idle gap leaves two anchors three positions apart, which the pair tags do not show, so the order can be taken as proven a whole pair off. A proven order is never moved by framing, so such an order loses every packet up to the next stop of the stream longer than about eight core cycles, where the stall drain pairs the lanes again at the restart (RX front, section 4.3). The RX front unit bench's pair_shift run makes this case. An order that is not yet proven can also be taken a pair off where the sender itself sends an eop, exactly four words without a sop and a sop before the first packet of five words or more.
- The hunt wait of the beat assembler matters only when one lane pauses alone and the lane skew moves across its range while the stream runs; the interface specification bounds the skew of each pair but does not say whether it may move, and only the mutant script runs that case (doc/units/testbench.rst, section 8).
- Sixteen outstanding bursts cover a write response round trip of about 45 cycles at one burst every 2.7 cycles, so write responses much slower than the bench's 10 to 40 cycles would limit the rate of the shortest packets.
- The unit bench tests/unit/reorder_arbiter_tb.sv, which alone fills the skid buffers, runs outside the sign-off command, so its coverage and mutants do not count there.
- Mutants that survive with no specified input that shows them are listed in doc/units/testbench.rst, section 8.
- The link-write forwarding of the reorder buffer's chunk links was reached by no bench when it was written, and the links reworked in 7d1de6c have not been examined for it.
- A connection retired with waiting packets keeps their chunks until a core reset (interface specification, section 5.3).
- The scan shift check learns each chain's polarity rather than computing it, and the four-state check covers one power-up reset with quiet inputs.
- Timing of the TX pins in a flow session with both corners loaded is wrong, and only the one-corner check and the sign-off command judge it.
- The detailed router's first passes peak at 47 GB, the whole of the machine's memory, and need a swap file (runs 18, 19, 25 and 26).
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
