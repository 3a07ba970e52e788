.. ===========================================================================
.. runs.rst -- table of implementation runs
.. ===========================================================================

=====================
Zlarin-RMT run table
=====================

Each run that decided something is listed below with the stage it
reached. Slack is at the SS corner with the 5% derates and uncertainty of
the SDC. A dash marks a figure that the stage does not produce.

===  ==========  ============  =========  ===========  =======  ========  =====  =================  ===================================
Run  Commit      Stage         WNS (ps)   TNS (ns)     Hold     Overflow  DRC    Cells (area um2)   Record
===  ==========  ============  =========  ===========  =======  ========  =====  =================  ===================================
01   tree        synthesis     -420       -503.2       -14 ps   --        --     136,770            01_first_synthesis.rst
02   tree        synthesis     -538       --           -14 ps   --        --     112,289 (15,916)   01_first_synthesis.rst,
                                                                                                    02_lane_fifo_depth.rst
03   efa0026     placement     -204       --           +24 ps   --        --     114,232            03_first_placement.rst
04   f4dbd6b+    placement     -1.1       -3.0 (a)     +31 ps   --        --     114,088 (18,574)   04_placement_repair.rst
04   f4dbd6b+    clock tree    --         --           --       --        --     --                 05_first_clock_tree.rst
05   e3a1171     placement     -23.5      -3.5 (a)     +31 ps   --        --     129,292 (20,106)   05_first_clock_tree.rst
05   e3a1171     clock tree    -374.6     -326.4       -47.6    --        --     154,534 inst.      05_first_clock_tree.rst
06   2d9ddb9     global route  --         --           --       1,768     --     --                 06_global_route_trial.rst
07   2d9ddb9+    global route  --         --           --       0         --     --                 07_route_adjustment.rst
08   1e8aa82     clock tree    -383.8     -314.8       -47.0    --        --     155,565 inst.      08_first_route.rst
08   1e8aa82     global route  --         --           --       7,224     --     --                 08_first_route.rst
09   2d9ddb9+    clock tree    --         --           --       --        --     --                 09_trunk_tree.rst
10   2d9ddb9+    placement     -48.4      -8.9         --       715       --     (54.6% util.)      10_lane_fence_logic.rst
11   f052f48     clock tree    -159.3     -43.6        -43.7    --        --     --                 11_trunk_tree_repair.rst
12   3cb8c43     clock tree    -180.0     -40.0        -55.4    --        --     155,664 inst.      12_make_signoff.rst
12   3cb8c43     global route  --         --           --       3,546     --     --                 12_make_signoff.rst
13   da6a290     clock tree    -106.4     -33.6        -41.2    --        --     --                 13_gate_cloning.rst
14   dc8b44b     placement     -46.8      -27.7 (b)    --       --        --     (54.6% util.)      runs.rst (below)
15   d4b4344     clock tree    -136.1     -43.7        -20.2    --        --     143,255 inst.      15_scan_reorder.rst
15   d4b4344     global route  -130.1     -12.3        --       17        --     --                 15_scan_reorder.rst
16   d4b4344     clock tree    -136.2     -43.7        -19.4    --        --     143,255 inst.      17_response_register.rst
16   d4b4344     global route  --         --           --       12        --     --                 17_response_register.rst
17   cdc32a1     placement     -4.2       -3.1 (b)     --       --        --     (54.5% util.)      17_response_register.rst
17   cdc32a1     clock tree    -189.1     -12.1        -30.5    --        --     142,797 inst.      17_response_register.rst
17   cdc32a1     global route  --         --           --       1         --     --                 17_response_register.rst
18   3642ebc     clock tree    -95.4      -9.5         -22.4    --        --     143,226 inst.      18_detailed_route.rst
18   3642ebc     global route  -70.8      --           --       2         --     143,822 inst.      18_detailed_route.rst
18   3642ebc     detailed rt.  --         --           --       --        56796  --                 18_detailed_route.rst
19   3642ebc     detailed rt.  -201.0     -106.7       -53.1    --        0      143,822 inst.      19_routed_database.rst
19   3642ebc     sign-off      -201.0     -106.7       -53.1    --        (c)    335,351 with fill  19_routed_database.rst
20   3a770f3     clock tree    -633.7     --           --       --        --     --                 19_routed_database.rst
21   74e85f5     placement     +1.3       -2.9 (b)     --       --        --     (54.7% util.)      21_bank_channels.rst
21   74e85f5     clock tree    -95.4      -10.0        +14.4    --        --     142,639 inst.      21_bank_channels.rst
21   74e85f5     global route  (d)        --           --       366       --     --                 21_bank_channels.rst
22   a16f01e     ECO           -144.1     --           -54.1    --        --     143,822 inst.      21_bank_channels.rst
23   5c283a3     placement     +1.7       -3.1 (b)     --       --        --     (55.0% util.)      23_make_signoff.rst
23   5c283a3     clock tree    -143.5     -6.2         +14.9    --        --     144,112 inst.      23_make_signoff.rst
23   d118c78     global route  -114.1     --           +10.1    1,165     --     144,135 inst.      23_make_signoff.rst
23   2993501     global route  -85.3      --           +10.1    1,165     --     144,256 inst.      23_make_signoff.rst
23   2993501     detailed (e)  --         --           --       --        1,499  --                 23_make_signoff.rst
24   5c283a3+    placement     -312.7     -64.4        --       5,145     --     (54.8% util.)      24_connection_state.rst
24   3e27de6     placement     +0.1       -2.9 (b)     --       48        --     (55.4% util.)      24_connection_state.rst
24   3e27de6     clock tree    -35.3      -5.1 (b)     +14.9    --        --     145,609 inst.      24_connection_state.rst
24   e35ac1d     global route  --         --           --       37        --     --                 24_connection_state.rst
25   25a6960     placement     +0.1       -2.9 (b)     --       --        --     (55.4% util.)      25_make_signoff.rst
25   25a6960     clock tree    -35.3      -5.1 (b)     +14.9    --        --     145,608 inst.      25_make_signoff.rst
25   25a6960     global route  -43.5      --           +10.0    49        --     145,599 inst.      25_make_signoff.rst
25   25a6960     detailed (f)  --         --           --       --        147    --                 25_make_signoff.rst
26   8ac2814     placement     +0.1       -2.9 (b)     --       --        --     (55.4% util.)      26_stack_column_derate.rst
26   8ac2814     clock tree    -35.3      -5.1 (b)     +14.9    --        --     145,609 inst.      26_stack_column_derate.rst
26   8ac2814     global route  -43.5      --           +10.0    1,959     --     145,599 inst.      26_stack_column_derate.rst
26   8ac2814     detailed (g)  --         --           --       --        250    --                 26_stack_column_derate.rst
27   27474c2     placement     -30.4      -3.0 (b)     --       --        --     (55.2% util.)      27_two_cut_stacks.rst
27   27474c2     clock tree    -56.1      -6.1 (b)     +14.9    --        --     144,741 inst.      27_two_cut_stacks.rst
27   27474c2     global route  --         --           --       2,242     --     --                 27_two_cut_stacks.rst
29   7f048ce     placement     -14.7      -3.1 (b)     --       --        --     (54.9% util.)      29_receive_path_layout.rst
29   7f048ce     clock tree    -150.4     -40.1        +14.9    --        --     159,139 inst.      29_receive_path_layout.rst
29   7f048ce     global route  -164.0     --           +10.1    159       --     159,674 inst.      29_receive_path_layout.rst
30   39b8fbd     placement     +1.2       -2.9 (b)     --       --        --     (55.1% util.)      30_timing_layout.rst
30   39b8fbd     clock tree    -113.9     -7.3 (b)     -10.2    --        --     162,710 inst.      30_timing_layout.rst
30   39b8fbd     global route  -71.3      --           -30.0    205       --     163,163 inst.      30_timing_layout.rst
30   39b8fbd     detailed rt.  --         --           --       --        0      --                 30_timing_layout.rst
30   39b8fbd     ECO (i)       -423.6     --           -51.4    --        --     154,878 cells      30_timing_layout.rst
31   50ecf5c     placement     -33.6      -3.3 (b)     --       --        --     (54.9% util.)      31_floorplan_trunk.rst
31   50ecf5c     clock tree    -88.4      -3.7 (b)     -32.2    --        --     161,731 inst.      31_floorplan_trunk.rst
31   50ecf5c     global route  -104.0     --           -52.4    12        --     162,087 inst.      31_floorplan_trunk.rst
31   50ecf5c     detailed rt.  --         --           --       --        0      --                 31_floorplan_trunk.rst
31   50ecf5c     ECO (j)       -143.5     --           -6.5     --        --     154,180 cells      31_floorplan_trunk.rst
32   2b11639     placement     -5.5       -2.9 (b)     --       --        --     (54.8% util.)      32_route_parasitics.rst
32   2b11639     clock tree    -120.6     -4.9 (b)     +27.9    --        --     161,319 inst.      32_route_parasitics.rst
32   f15fa53     global route  -41.4 (k)  --           +10.1    24        --     163,255 inst.      32_route_parasitics.rst
33   5452541     placement     -100.1     -3.0 (b)     --       --        --     (54.8% util.)      33_restart_pairing.rst
33   5452541     clock tree    -101.8     -4.3 (b)     -16.3    --        --     160,836 inst.      33_restart_pairing.rst
33   5452541     global route  (l)        --           --       34        --     --                 33_restart_pairing.rst
34   4eb3918     placement     -89.0      -2.9 (b)     --       --        --     (54.8% util.)      34_stall_pairing.rst
34   4eb3918     clock tree    -115.5     -18.2        +11.4    --        --     161,404 inst.      34_stall_pairing.rst
34   4eb3918     global route  -179.5     --           -9.1     45 (m)    --     163,278 inst.      34_stall_pairing.rst
34   4eb3918     detailed (n)  --         --           --       --        11694  --                 34_stall_pairing.rst
===  ==========  ============  =========  ===========  =======  ========  =====  =================  ===================================

Runs 01 and 02 were made on the working tree while the units were being
committed (between a585466 and e64309c), so they name no single commit.
Run 04 was made on f4dbd6b with the AW register slice and the placement
repair that the next commit holds. (a) Run 04's TNS is the TX pins against
an ideal tx_fclk; its core_clk WNS is given. Run 05's clock tree row is
after the bounded repair, SS setup and SS hold, with estimated
parasitics, and counts instances with taps and macros. Run 05's layout
after the tree is in layout_cts.png. Run 07 is run 06's database routed
with the router's own layer adjustments of commit 3518da0 and 20
iterations. Runs 09 and 10 start from the same placed database or
netlist: run 09 is the trunk tree of the next commit, judged before repair
with estimated parasitics (core_clk 509.8 ps insertion, 128.8 ps skew),
and run 10 is the lane fence change, placed and routed globally with the
placer's adjustments and five iterations.
Runs 11 and 13 give the shift-mode hold before hold repair, which had not
finished when the run was recorded. Run 13 is the gate cloning of da6a290
on run 11's placed database, judged after two setup repair passes.
Run 14 is ``make signoff`` at 8 threads on a clean export of dc8b44b. Its
placement equals the CI rehearsal's (core_clk -46.8 ps; (b) TNS with the
TX pins, which give -93.9 ps against an ideal tx_fclk). Its tree stage
cloned 19 gates into 118 copies and then stopped in the final
legalization on one slew repair buffer (DPL-0036 on load_slew23803),
which had no retry there. The next commit adds the wider search that the
later stages use, and ``make cts`` on run 14's placement then legalized
with it (FLW-0159) and wrote the tree database.
Run 15 is ``make signoff`` on the scan reorder commits with run 14's
placement. Its clock tree row is after the tree repair, and its global
route row after the repair on global-route parasitics, whose hold was
repaired with 437 buffers but not reported again. It stopped when the
machine was replaced, before detailed routing.
Run 16 repeats run 15 on a new machine and was stopped by hand in its
global route repair; its global route row is before that repair. Run 17
is ``make signoff`` at 8 threads on cdc32a1, which registers the B channel
and takes the bank data selects from the skid count. Its placement is the
CI rehearsal's (core_clk -4.2 ps; TX pins -103.0 ps against an ideal
tx_fclk), and its clock tree WNS is on the TX pins, with -187.5 ps the
worst core_clk path. Its global route row is before the repair at global
route, which had not ended when the run was stopped.
Run 18 is ``make signoff`` at 8 threads on 3642ebc with the CI rehearsal
of 4081db9's placement (the same inputs). Its clock tree and global route
WNS are the worst core_clk paths at SS; the TX pins are left out, because
the flow's two-corner session misjudges them. Its global route row is after
the repair at global route, on placement parasitics. Its detailed route
row is the violation count after the router's first pass, where it was
stopped by hand; no routed database was written.
Run 19 resumes run 18 at detailed routing. Its routed row is the
sign-off command's figures on the extracted, routed database before the
ECO: core_clk setup at SS, TNS at SS, and hold at FF (-21.4 ps at SS).
Its ECO stage was stopped by hand in its detailed route, so its sign-off
row is the whole sign-off run on the database before the ECO, with the
final stage pointed at 6_route.odb; (c) gives the DRC result in the
record. Run 20 is ``make groute`` at 4 threads on the CI rehearsal of
3a770f3 (new tree, completion queue change); its tree row is the WNS when
the repair began, on the estimate, and it was stopped by hand in that
repair to free memory.
Run 21 is ``make groute`` at 8 threads on the flow of 74e85f5 (bank
registers placed at their macro pins, every stripe pair stacked on the
small macros). Its placement equals the CI rehearsal of 9d05016 at 4
threads (core_clk +1.3 ps; (b) TNS with the TX pins, -128.8 ps against an
ideal tx_fclk). Its tree row is after the tree's repair, with the hold
figure of core_clk (the TX pins give -66.7 ps at SS in the two-corner
session), and its global route row is the overflow after 15 iterations
and (d) no slack, because the machine was shut down during the repair
on placement parasitics (-100.5 ps when it began, -92.5 ps after its
first pass), so run 21 has no global route database.
Run 23 is ``make signoff`` at 8 threads of 5c283a3, continued with the
global route scripts of d118c78 and 2993501 and the ECO script of
e0d906b. Its global route rows give the core_clk figures after the repair
on placement parasitics. Its detailed route row (e) is the violation
count after pass 6, when the run was stopped by hand in pass 7; no
routed database was written.
Run 24 is a set of placement trials at 3 threads on run 23's netlist with
afe2f1c's constraints and repairs. Its overflow is a global route of the
placed database without the tree (1,180 on run 23's placement). The first
row is the ack fence trial (all clocks), the second the macro change that
3e27de6 commits.
Run 25 is ``make signoff`` of 25a6960 from a clean export at 12 threads.
Its global route row is on placement parasitics, because the router left
overflow. Its detailed route row (f) is the violation count after pass 15;
the route was still running when the record was written and ends with
the landing.
Run 26 is ``make signoff`` of 8ac2814 from a clean export at 12 threads
on a new machine. It differs from run 25 only in the global route stage's
M6 derate over the small macro columns, so its rows before that stage are
run 25's. Its detailed route row (g) is the violation count after pass 10;
the route was in pass 11 when the landing stopped it.
Run 27 is ``make groute`` at 8 threads on cc08b77's RTL with the flow
and constraints of 27474c2 (two-cut macro stacks, the context RAMs'
stacks on every second pair, the xp sizes barred in layout, the RX
inputs asynchronous in shift). Its clock tree hold is core_clk at FF.
Its global route row is before the stage's repair, in which it was
stopped.
Run 29 is ``make groute`` at 8 threads on 7f048ce, the first commit with
the receive-path changes; its placement equals the CI rehearsal's at 4
threads. Its tree and global route rows are core_clk at SS, on
placement parasitics, and its hold is core_clk at FF; its tree TNS is
core_clk and the TX pins.
Run 30 is ``make signoff`` at 8 threads on 39b8fbd, with the timing
changes of the reorder buffer and the ack unit. Its placement row is
core_clk at SS with TNS over the TX pins, its tree row the stage report
with the TX pins, and its global route row core_clk at SS on placement
parasitics. Its hold column is at SS for both, because the FF figures of
the flow's two-corner session are the TX pins (-142.0 and -152.8 ps). (i)
Its ECO row is core_clk at SS and hold at FF on extracted parasitics,
after the threshold voltage swaps (-661.7 ps before them). The run had
not finished its final stages at the landing.
Run 31 is ``make signoff`` at 8 threads on 50ecf5c, with the register
files back to back on the south edge and the core_clk trunk in the band
above the macros. Its rows are read as run 30's: the placement row is
core_clk at SS (the TX pins -83.1 ps), the tree and global route rows
include the TX pins with hold at SS, and the global route row is on
placement parasitics. (j) Its ECO row is setup at SS and hold at FF on
extracted parasitics after the threshold voltage swaps (-412.8 ps before
them). The stop ended the run after its GDS and views; its clock, port
and simulation checks were run afterwards on its final database.
Run 32 is ``make signoff`` at 8 threads on the current RTL with the fence
join by name (2b11639), read as run 31. Its global route stage was
restarted from the saved tree for 5bcb150 and f15fa53. (k) Its global
route row is the repair's end on the global route's parasitics (core_clk
at SS, hold at SS), with overflow before the repair; the stage's report,
on placement parasitics, gives -136.7 ps with the TX pins. Its detailed
route was running at the landing.
Run 33 is ``make signoff`` at 12 threads on 5452541, the current RTL
with the anchor pairing by sop bits, read as run 31. Its placement row is
core_clk (the global placer diverged and went back an iteration), its
clock tree row is with the TX pins and hold at SS (core_clk -9.6 ps at the
end of the repair). (l) Its global route row gives the overflowed gcells of
the first route; the stage's repair was running at the landing.
Run 34 is ``make signoff`` at 8 threads on 4eb3918, the final receive
path. Its placement row is core_clk, its clock tree row is with the TX
pins and hold at SS (core_clk -56.3 ps at the end of the repair). (m) Its
global route row gives core_clk at the end of the stage's repair on the
global route's parasitics (1,035 endpoints), hold at SS from the stage
report, and the overflow of the first route (39 gcells). (n) Its detailed
route row is the violation count after the router's third pass; the
fourth pass was running at the landing.
Run 22 is the ECO stage of a16f01e on a copy of run 19's routed
database (3642ebc), at 4 threads: setup at SS and hold at FF without the
TX pins, with the extracted parasitics.
Run 12 is the first ``make signoff`` from a clean export. Its clock tree
row is after setup and hold repair, and its hold is the functional SS
figure (-212.6 ps at FF).

CI rehearsals
=============

Before landing, .ci/run is run on a clean export of the commit with HOME
unset (``env -u HOME``). A fully empty environment (``env -i``) fails,
because the flow needs the machine's FLOW_HOME. The rehearsals that decided
something are listed below.

==========  =======  ===========  ============================================================
Commit      Threads  Result       Note
==========  =======  ===========  ============================================================
37ac3f6     4        4 passed     about 60 minutes
da6a290     4        1 passed,    placement stopped with DPL-0036 on 19 input buffers at a
                     3 failed     lane fence after the beat assembler change; the function
                                  checks passed (12 of 12 runs, 99.18% lines, 98.77%
                                  branches, 27 of 30 mutants)
1cdc26f     8        4 passed     placement legalized with the wider search; the skew run's
                                  stop fault, coverage and mutants stood in pending (OPEN)
dc8b44b     8        4 passed     57 minutes; 12 of 12 runs, 99.18% lines, 98.77% branches,
                                  27 of 30 and 19 of 20 mutants; core_clk -46.8 ps and TX
                                  pins -93.9 ps after placement, 54.6% utilization
cdc32a1     8        4 passed     77 minutes beside a flow run, with HOME unset and the
                                  machine's tool variables kept; 12 of 12 runs, 99.18% lines,
                                  98.78% branches, 27 of 30 and 18 of 20 mutants; core_clk
                                  -4.2 ps and TX pins -103.0 ps after placement, 54.5%
                                  utilization
2bc5590     8        1 passed,    the power grid stage stopped with PSM-0069: the tie cells
                     3 failed     of the macros' constant pins were placed off the rows; the
                                  function checks passed (27 of 30 and 18 of 20 mutants)
4081db9     8        4 passed     77 minutes beside a flow run until its last 30 minutes;
                                  tie cells at the floorplan; core_clk +6.7 ps and TX pins
                                  -136.1 ps after placement, TNS -3.0 ns, 54.5% utilization
157791f     8        4 passed     74 minutes beside the tree repair of the new tree (6
                                  threads); core_clk tree change; placement as for 4081db9
                                  (TX pins -136.1 ps, TNS -3.0 ns, 54.5% utilization), 27 of
                                  30 and 18 of 20 mutants
3a770f3     4        4 passed     67 minutes at nice 10 beside run 19's detailed route (8
                                  threads); completion queue gate enables from registers;
                                  TX pins -148.8 ps, TNS -3.0 ns, 54.7% utilization after
                                  placement, worst core_clk path -11.7 ps; 18 of 18 bench
                                  items, 27 of 30 and 18 of 20 mutants
9d05016     4        4 passed     67 minutes at nice 10 beside run 21 (8 threads); bank
                                  registers placed at their pins; core_clk +1.3 ps, TX
                                  pins -128.2 ps, TNS -2.9 ns, 54.7% utilization after
                                  placement; 18 of 18 bench items, 27 of 30 and 18 of 20
                                  mutants
5c283a3     4        4 passed     49 minutes at nice 10 beside run 23 (8 threads); output
                                  queue change; core_clk +1.7 ps, TX pins -84.4 ps, TNS
                                  -3.1 ns, 55.0% utilization after placement; 18 of 18
                                  bench items, 27 of 30 and 18 of 20 mutants, coverage
                                  passes
afe2f1c     4        3 passed,    about 60 minutes at nice 10 beside run 24's trials;
                     1 failed     ``signoff run --early`` failed its sdc check on the shift
                                  inputs' 1.0 ns minimum delay (fixed in 8ab8976, after
                                  which the same early run passed); core_clk -22.5 ps and
                                  TX pins -118.5 ps after placement; 18 of 18 bench items,
                                  27 of 30 and 18 of 20 mutants, coverage passes
3e27de6     4        4 passed     about 57 minutes at nice 10 beside the tree stage of run
                                  24 (8 threads); floorplan change; core_clk +0.1 ps, TX
                                  pins -133.8 ps, TNS -2.9 ns, 55.4% utilization after
                                  placement, as in run 24's 3-thread trial; the floorplan
                                  check and the early sign-off run pass; 18 of 18 bench
                                  items, 27 of 30 and 18 of 20 mutants, coverage passes
7f048ce     4        4 passed     56 minutes at nice 10 beside run 29 (8 threads);
                                  receive-path changes; core_clk -14.7 ps, TX pins -91.5 ps,
                                  TNS -3.1 ns, 54.9% utilization after placement, as in run 29;
                                  early sign-off run and floorplan check pass; 18 of 18
                                  bench items, coverage, 26 of 30 and 15 of 20 mutants
1777a6c     4        4 passed     65 minutes at nice 10; zero-length DMA rule; core_clk
                                  -54.0 ps, TX pins -88.8 ps, TNS -3.1 ns, 54.9% utilization
                                  after placement; early sign-off run and floorplan check
                                  pass; 18 of 18 bench items (19.4 s of simulation),
                                  coverage 99.00% and 98.33%, 26 of 30 and 17 of 20 mutants
7ebd342     4        4 passed     69 minutes at nice 10 beside run 30's detailed route; pair
                                  shift and the lanes run's later floods; core_clk -10.9 ps,
                                  TX pins -85.6 ps, TNS -3.0 ns, 54.9% utilization after
                                  placement; early sign-off run and floorplan check pass; 18
                                  of 18 bench items (25.2 s of simulation), coverage 98.29%
                                  and 98.04%, 26 of 30 and 16 of 20 mutants
b645d72     4        stopped      function checks: 18 of 18 bench items and coverage pass,
                                  25 of 30 mutants (bar 26) with the eight-cycle drain of
                                  e1ddcf8, whose lanes run no longer catches jump_odd; backed
                                  out in 31f2856
31f2856     4        4 passed     75 minutes at nice 10 beside run 30's final stages; the
                                  RTL and tests of 7ebd342; 18 of 18 bench items, coverage,
                                  26 of 30 and 16 of 20 mutants
7631316     4        0 passed,    beat assembler of ef110f5; the power grid stage stopped
                     4 failed     with PDN-0179 on the gap between the register files
                                  (mended in 7a0a9d4); 18 of 18 bench items and coverage
                                  pass, 25 of 30 mutants (bar 26), jump_odd surviving
2b11639     4        4 passed     71 minutes at nice 10 beside run 32's placement and tree;
                                  core_clk -5.5 ps, TX pins -82.7 ps, TNS -2.9 ns, 54.8%
                                  utilization after placement; 18 of 18 bench items,
                                  coverage 99.20% and 98.74%, 26 of 30 and 16 of 20 mutants
a13d799     4        4 passed     62 minutes at nice 10 beside run 32's global route stage;
                                  the lanes run's neighbouring losses; placement as for
                                  2b11639; 18 of 18 bench items (29.7 s of simulation),
                                  coverage 99.20% and 98.74%, 26 of 30 and 17 of 20 mutants
482b277     4        4 passed     72 minutes at nice 10 beside run 32's detailed route, with
                                  up to 18 GB of swap in use; results as for a13d799
95d459e     4        1 passed,    beside run 33's tree and global route stages; the function
                     3 not ended  checks passed (18 of 18 bench items, coverage 99.17% and
                                  98.68%, 26 of 30 and 17 of 20 mutants); the flow to
                                  placement, the early sign-off run and the floorplan check
                                  had not ended when the session ended
cbe3cf2     8        4 passed     75 minutes at nice 10 on an idle machine; the ooo run's
                                  one-bit descriptor entry step; core_clk -100.1 ps and TNS
                                  -3.0 ns at SS, 54.8% utilization after placement, as in run
                                  33; 18 of 18 bench items (39.1 s of simulation), coverage
                                  99.17% and 98.68%, 26 of 30 and 17 of 20 mutants
8ea4a50     8        4 passed,    in parts: the function checks on a clean export of 8ea4a50
                     in parts     with HOME unset (18 of 18 bench items, 38.3 s of
                                  simulation, coverage 99.18% and 98.68%, 26 of 30 and 17 of
                                  20 mutants); the flow to placement is run 34's (4eb3918,
                                  the same flow inputs, 8 threads), and the early sign-off
                                  run and the floorplan check passed on its placed database
2f334e2     8        4 passed     62 minutes at nice 10 beside run 34's global route stage;
                                  the final receive path; core_clk -89.0 ps, TNS -2.9 ns at
                                  SS, 54.8% utilization after placement, as in run 34; 18 of
                                  18 bench items (35.3 s of simulation), coverage 99.18% and
                                  98.68%, 26 of 30 and 17 of 20 mutants
==========  =======  ===========  ============================================================
