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

![Layout of run 19 after detailed routing (cells, macros and wires, before fill)](runs/layout_run19_route.png)

**Status: not signed off.** The RTL is frozen at commit e3a1171, with a
core of 562.95 x 112.59 um (die 567.27 x 116.91 um) from 17,262 um2 of
synthesized cells and 14,286 um2 of macros at 53% utilization. It has been
changed since in the beat assembler, at f4c8cc6 and dc8b44b, for the
two faults that the testbench's skew run found, and at cdc32a1 in the
commit and reorder units, for the worst setup paths of run 15, and at
8d9f024 in the completion queue, whose gate enables were the worst paths
of run 18, and at 5c283a3 in the ack unit's output queue, whose constant
bits differed between RTL and netlist in run 19; the core area is
unchanged. The RTL,
the testbench, the protocol models and the flow from synthesis to GDS with
its hand-off views are written, and the project's own checks are in `make
signoff`. The block has been taken through placement, clock trees and
global routing (runs 05 to 13). The first `make signoff` run from a clean
export (run 12, commit 3cb8c43) spent 3 h 11 min in the clock tree's
repair, most of it inserting 16,347 hold buffers, and was in its global
route stage when it was stopped. Run 15 (d4b4344) reorders the scan chains leaf by leaf once the tree is
built, which cut the tree's repair to 28 minutes and 3,525 hold buffers and
its global route to 17 overflowing edges. It stopped in global route when
the machine was replaced (runs/15_scan_reorder.rst). Commit cdc32a1 registers
the AXI B channel and takes the reorder banks' data selects from the skid
count, which took the placed core_clk slack from -46.8 to -4.2 ps and the
TNS after the tree from -43.7 to -12.1 ns (run 17,
runs/17_response_register.rst). Run 18 (3642ebc) is the first to reach
detailed routing, and run 19 resumed it there: the router converged in
eight passes to no violations and no antenna violations, with a memory
peak of 47.1 GB that needs a swap file on this 47 GB machine. The first
whole sign-off run then ran on the routed database before the ECO (the
ECO stage itself failed, runs/19_routed_database.rst, section 4). Its
verdict is FAIL: setup is -201.0 ps at SS and hold -53.1 ps at FF, static
IR drop is 6.9% against 3%, 1,163 pins are over the slew limit, and the
final netlist differs from the RTL in ten constant TX data bits. Routing,
antennas, LVS, gate-level simulation, equivalence and power pass. The
core_clk tree of that database is run 18's and misses its insertion and
skew limits: commit 157791f rebuilds the tree with a faster trunk, two tap
nets a column and one buffer under each clock gate, which took the
register arrivals before repair from 400.7 to 553.1 ps down to 299.0 to
351.1 ps on run 18's placement, still about 10 ps over the limit. Commit
9d05016 places every bank register in its channel beside the macro pin
that it serves, stacks every stripe pair of the register files and
128x64 RAMs for the IR drop, and buffers the scan inputs. Run 21 (`make`
at 8 threads on 74e85f5's flow) placed it with core_clk at +1.3 ps, and
its tree's repair ended at -95.4 ps, but its global route left 366
overflowed edges around the PSN state register file, where the new
stacks take M6 tracks (runs/21_bank_channels.rst). Run 21 ended in that
stage's repair when the machine was shut down. The ECO stage now swaps
threshold voltages only and keeps the routed wires; on run 19's routed
database it took setup at SS from -201.0 to -144.1 ps (run 22), and it
now also slows cells on failing hold paths. Run 23 is `make signoff` of
commit 2993501 from a clean export (runs/23_make_signoff.rst). Its tree
repair ended at -143.5 ps behind one 367 um wire to bank 3's address
register, which no repair saw, because the timer applied the 320 ps slew
limit at output pins only; its global route stage, with that limit and a
175 um wire bound, ended at -85.3 ps on placement parasitics and left
1,165 overflowed edges over the PSN state register file, which trials
show the via stacks do not cause. Its detailed route stalled there near
1,500 violations, most on M6, and was stopped in its seventh pass, so no
routed database and no sign-off run came of it. Run 24 found the cause:
the ack unit's per-connection state was split across a connection state
column three macros wide, which east-west routes could cross at low
height only on M6. Commit 3e27de6 moves the context and ack retry RAMs
beside bank 2 and stacks the two register files in one narrow column,
and the global route of its placed design overflows on 48 edges against
1,180 for run 23's placement (runs/24_connection_state.rst). With the
wire bound of afe2f1c, its tree repair ended at -35.3 ps on core_clk
against run 23's -143.5 ps, and its global route after the tree left 37
overflowed edges against run 23's 1,165. Run 25 is `make signoff` of
25a6960 from a clean export at 12 threads (runs/25_make_signoff.rst). Its
tree repair ended at -35.3 ps on core_clk and its global route stage at
-43.5 ps with 49 overflowed edges. Its detailed route went from 66,966
violations to 197 in nine passes and then lost only a few a pass (147
after pass 15): the
supply stacks on every stripe pair of the register files and the context
RAMs take a third of the M6 tracks that cross those columns, because each
stack pad takes two tracks. No routed database or sign-off run of it was
reached by its landing. Run 26 repeats it from a clean export of
8ac2814 on a new machine, with M6 derated in the global route over those
two columns (runs/26_stack_column_derate.rst). Its detailed route fell
behind run 25's, at 250 violations after pass 10 against 175: the
register file column improved (67 violations after pass 8 against 149),
but the context column, which every route into bank 2's channel must
cross, got worse (241 against 48). Probes on its placed database show
that the register files' static drop doubles when half of their stacks
go, and falls from 4.27% to 3.04% with two cuts a via, so the next
change is two-cut macro stacks with the context RAMs' stacks on every
second pair. Run 26 was stopped in its detailed route by the landing. The block is about 2.7 times its
planned size. The table below gives each target against what has been
measured, with the run that measured it.

Known weaknesses, besides the misses in the table: after a stream stop
that leaves one word alone at a lane head, a restart after a gap of fewer
than about eight idle words can be received only at a later sop, and no
run tests such a gap (doc/units/testbench.rst, section 10.2); the
reorder buffer's link-write forwarding and the reader's forwarding of a
write in the cycle of its lookup are reached by no bench; five mutants
survive for which no specified input shows a difference
(doc/units/testbench.rst, section 8); a
connection retired with waiting packets keeps their chunks until a core
reset (interface specification, section 5.3); the scan shift check learns
each chain's polarity rather than computing it; the four-state check covers
one power-up reset with quiet inputs; timing of the TX pins in a flow
session with both corners loaded is wrong, and only the one-corner check
and the sign-off command judge it; the detailed router's first pass peaks
at 47.1 GB, the whole of the machine's memory, and needs a swap file
(runs 18 and 19); the ECO stage repairs setup by threshold voltage swaps
alone and inserts no hold buffers, because no detailed route of the whole
routed block worked incrementally (runs 19 and 21); the context RAM column
that 3e27de6 put beside bank 2 leaves about 535 M6 tracks for about 800
nets into bank 2's channel (doc/design_review.rst, finding F1), and
run 25's detailed route shows the same loss over the register file
column, and neither is fixed yet (run 26); the flow's static drop
estimate of the placed design gave NaN until a1b5722.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, sustained workload (`FIGURE gbps`) | at least 200 Gb/s | 200.00 Gb/s | `signoff --only bench` in the CI rehearsal of cdc32a1 |
| Bench runs passing | all 12 | 12 of 12 | same run |
| Coverage, all runs | 90% of lines and of branches | 99.18% lines, 98.78% branches, no exclusions | `signoff --only coverage`, same run |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 18 of 20 (90%) | `signoff --only mutants`, same run |
| CI rehearsal | all steps pass | 4 passed, 0 failed, about 57 minutes at 4 threads (nice 10) beside a flow run; 18 of 18 bench items, coverage, 27 of 30 and 18 of 20 mutants; core_clk +0.1 ps after placement | clean export of 3e27de6, HOME unset (runs/runs.rst); e35ac1d changes only the north band figure of the floorplan stage, whose log was checked equal otherwise, and documents |
| Synthesized cells | about 48,000 planned (ceiling 96,000; synthesis may hold 1.5 times that) | 125,521 cells, 17,285.0 um2, SLVT 9.6% (run 23); 125,423 cells, 17,262 um2 at RTL freeze | synthesis of runs 23 and 05 |
| Setup at SS after placement | WNS no worse than -47 ps | core_clk -23.5 ps; TX pins -108.5 ps against an ideal tx_fclk | run 05, runs/05_first_clock_tree.rst (placement by 73a4997's flow) |
| Setup at SS after placement, current floorplan | WNS no worse than -47 ps | 3e27de6: core_clk +0.1 ps; TX pins -133.8 ps against an ideal tx_fclk (missed), TNS -2.9 ns, 55.4% utilization (CI rehearsal, 4 threads, and run 24, 3 threads); 5c283a3: core_clk +1.7 ps; TX pins -84.4 ps against an ideal tx_fclk (missed), TNS -3.1 ns, 55.0% utilization (run 23 and the CI rehearsal); 9d05016: core_clk +1.3 ps; TX pins -128.2 ps against an ideal tx_fclk (missed), TNS -2.9 ns, 54.7% utilization, the same at 4 and 8 threads; 4081db9: +6.7 and -136.1 ps; cdc32a1: -4.2 and -103.0 ps | CI rehearsal of 3e27de6; CI rehearsal of 9d05016 (4 threads) and run 21 (8 threads); CI rehearsals of 4081db9 and cdc32a1 |
| Hold after placement, ideal clocks | no violation | +30.6 ps | run 05 |
| Placed cells | about 48,000 | 129,292 besides 7,883 taps (missed, 2.7 times) | run 05 |
| SLVT share | at most 25% of cells | 5.0% after placement | run 05 |
| Utilization at floorplan | 53% | 53.0% | run 05 |
| Outline at RTL freeze | 5:1, long edges to the neighbours, 53% | core 562.95 x 112.59 um, die 567.27 x 116.91 um | run 05, doc/plan.rst section 8 |
| core_clk insertion and skew | 350 ps and 80 ps | run 23's tree database (157791f's tree) with checks/core_clock.tcl on the platform's estimate: 461.3 ps insertion (mean 428.8 ps) and 80.8 ps skew at SS (missed), on the tree's M5 estimate registers at 305.0 to 353.0 ps; routed, run 18's tree: 568.1 ps insertion (mean 430.0 ps) and 197.0 ps skew at SS (missed, checks/core_clock.tcl on run 19); 157791f's tree: registers 299.0 to 351.1 ps, TX leaf 280.1 ps, spread 81.7 ps, on the M5 wire estimate before repair (missed); run 18's tree: 400.7 to 553.1 ps on the platform's estimate (missed); checks/core_clock.tcl: 509.8 ps and 128.8 ps on run 05's placement, 577.2 ps and 185.5 ps on run 11's (missed) | tree stage on run 18's placement (runs/18_detailed_route.rst, section 4); run 18; runs 09 and 11, estimated parasitics |
| Setup after the tree, bounded repair | no violation | 25a6960: -35.3 ps core_clk at SS after the tree, TNS -5.1 ns with the TX pins, and -43.5 ps after the global route stage on placement parasitics (missed), run 25; 3e27de6 on run 23's netlist: -35.3 ps core_clk at SS, TNS -5.1 ns with the TX pins (missed), run 24 at 8 threads on a 3-thread placement; 5c283a3: -143.5 ps core_clk at SS, TNS -6.2 ns, and -85.3 ps after the global route stage of 2993501 on placement parasitics (missed), run 23; 74e85f5: -95.4 ps core_clk at SS, TNS -10.0 ns (missed), run 21; 3642ebc: -95.4 ps core_clk at SS, TNS -9.5 ns, and -70.8 ps after repair at global route (missed); cdc32a1: -187.5 ps, TNS -12.1 ns; the TX pins give -174.7 ps in the flow's two-corner session and +50.6 ps with SS alone loaded (run 17 probe) | run 18, runs/18_detailed_route.rst; run 17 |
| Hold after the tree and hold repair | no violation | 5c283a3: core_clk +14.9 ps at SS after the tree, +10.1 ps after the global route stage, run 23; 74e85f5: no core_clk miss (worst +14.4 ps), run 21, with -66.7 ps at SS and -204.7 ps at FF on the TX pins, where the flow mixes corners; 3642ebc: -22.4 ps at SS, estimated (missed); cdc32a1: -30.5 ps; the FF figures (-182.9 and -190.5 ps) are on the TX pins, where the flow mixes corners | run 18; run 17 |
| RX capture spread per lane | 150 ps | run 23's tree database on the platform's estimate: 217.8 and 156.9 ps at SS (missed), 103.9 and 89.3 ps at FF, from the 266 RX hold buffers of its shift hold repair, which the shift constraints no longer ask for; routed: lanes 0 and 1 254.4 and 184.6 ps at SS (missed), 115.4 and 87.4 ps at FF | checks/rx_skew.tcl on run 19's routed database, extracted |
| rx_fclk insertion | 350 ps | routed: 212.6 and 218.2 ps at SS, 134.4 and 139.3 ps at FF | same run |
| TX pin window | within 120 ps of tx_fclk | routed: -57.8 to -36.0 ps at SS, -26.5 to -15.8 ps at FF | checks/tx_window.tcl on run 19's routed database, extracted |
| tx_fclk insertion | 420 ps | run 23's tree database on the platform's estimate: 559.7 ps at SS (missed), with the pin window at -18.5 to +6.2 ps; routed: 668.5 ps at SS, 438.9 ps at FF (missed) | same run |
| Setup and hold at SS and FF, both modes, routed | no violation | setup -201.0 ps at func SS (2,151 endpoints, TNS -106.7 ns), hold -53.1 ps at FF, -21.4 ps at SS; shift -20.5 ps setup and -43.2 ps hold at SS (missed); shift hold at the RX capture flops has not been measured since d118c78 removed their hold buffers in the global route stage, and the shift constraints now cut that check | whole sign-off run on run 19's routed database before the ECO (runs/19_routed_database.rst) |
| Global route overflow of the placed floorplan | none | 8ac2814: 1,959 after 15 iterations with M6 derated over the small macro columns (missed), 1,972 of the 1,975 gcell overflow over those columns, and 250 detailed route violations after pass 10, run 26 at 12 threads; 25a6960: 49 after 15 iterations (missed), 33 of them beside the context column, and 197 detailed route violations after nine passes, 178 of them M6 spacing to the supply stacks of the register file and context columns, run 25 at 12 threads; e35ac1d's route stage on run 24's tree database (3e27de6's floorplan): 37 after 15 iterations (missed), 25 of them beside the context column; 3e27de6: 48 after 15 iterations on the placed database without the tree (missed), against 1,180 for run 23's placement in the same probe, run 24 (3 threads); 2993501: 1,165 after 15 iterations, over the PSN state register file (missed), run 23; 1,093 and 1,228 with the small macros' stacks on every second and every fourth pair (trials on run 23's tree database); 74e85f5: 366 after 15 iterations, at x 220 to 240 um and y 0 to 50 um (missed), run 21; 3642ebc: 2 edges (M4, M6) after the tree and its repair (missed; 1 in run 17, 17 in run 15, 3,546 in run 12); the placed floorplan alone: 0 after 20 iterations | run 18; runs 17, 15; run 07, runs/07_route_adjustment.rst |
| Static IR drop per rail | 3% | 6.93% VDD, 6.88% VSS, at the window bitmap macro (missed), run 19's sign-off run; probe on run 26's placed database with the register files at 6.64 mW: 4.27% VDD and 3.75% VSS with today's stacks, 3.04% VDD with two cuts a via (not in the flow yet) (missed) | run 19; run 26, runs/26_stack_column_derate.rst section 3 |
| Routing layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply M8 and M9 | checks/floorplan_check.tcl on run 05 |
| Floorplan and scan targets | utilization, keep-outs, pin sides, macro orientation, chains | all pass; 8 chains of 4899, 4898, 4899, 4898, 4898, 1528, 1528, 159 flops | checks/floorplan_check.tcl on run 05 |
| Constraints and taps (`signoff --early`) | pass | lock, placement, constrained, exceptions, sdc pass | run 05 |
| Scan shift, four-state reset | pass | both pass on run 19's final netlist (8 chains); each bad input fails | checks/scan_shift.sh, checks/four_state.sh, run 19 |
| Routing, antennas, LVS, gate-level simulation, equivalence, power | pass | pass; detailed route ends with 0 violations after 8 passes | run 19 and its sign-off run |
| Slew and capacitance, clock-pin slew | within the limits | 1,163 pins over the slew limit at SS, worst 1.12 ns at scan chain heads; 1 to 3 pins over capacitance; clock-pin slew 86.4 ps at TT against 60 ps, one pin (missed) | same run |
| Final netlist against the RTL | equal | tx_data[32] to [41] and 40 output queue registers differ (missed) | same run |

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
