.. ===========================================================================
.. 34_stall_pairing.rst -- layout of the stall pairing in a proven order
.. ===========================================================================

=====================================================
Run 34: layout of the stall pairing in a proven order
=====================================================

Run 34 is ``make signoff THREADS=8`` in a clean export of 4eb3918. Its RTL
is the final receive path: the beat assembler of 5452541, which pairs the
anchors by their sop bits, with the change of 4eb3918, which counts the
word lost at a stall in a proven order and pairs the restart's anchors in
tag order. The flow is that of run 33 (f15fa53 and later). Nothing was
taken from an earlier run. A swap file of 32 GB was added to the
machine's 47 GB before the run, because the detailed router filled the
memory in runs 30 and 32.

1. Stages
=========

The run began at 01:56. The figures of the stages that ended are listed
below, next to run 33 (5452541, 12 threads).

=======================================  ==================  ==================
Figure                                   Run 33              Run 34
=======================================  ==================  ==================
synthesized cells                        143,364             143,849
cell area after placement                --                  23,174.1 um2
core_clk WNS after placement, SS         -100.1 ps           -89.0 ps
TX pins after placement, SS              -84.0 ps            -80.0 ps
TNS after placement                      -3.0 ns             -2.9 ns
utilization after placement              54.8%               54.8%
core_clk WNS at the end of the tree's    -9.6 ps             -56.3 ps
repair, SS
setup WNS after the tree's repair, SS    -101.8 ps (TX)      -115.5 ps
hold WNS after the tree's repair, SS     -16.3 ps            +11.4 ps
hold buffers of the tree's repair        2,238               2,692
core_clk latency after the tree, SS      165.8 to 349.9 ps   169.0 to 354.6 ps
overflow after the first global route    36 in 34 gcells     45 in 39 gcells
core_clk at the start and end of the     --                  -320.3 ps,
global route stage's repair                                  -179.5 ps
setup WNS of the stage report, SS        --                  -131.4 ps (TX)
hold WNS of the stage report, SS         --                  -9.1 ps
=======================================  ==================  ==================

The placement's worst core_clk path runs from u_sequence.op_loop[3] to
u_sequence.result1[55]. The placement repair met +10.0 ps before the
detailed placement, which lost the rest. After the tree's repair 705
endpoints stay below zero, the worst from u_commit.u_aligner to
u_commit.u_responses.queue_count. The FF hold figure of the stage
(-109.2 ps) is the two-corner session's reading of the TX pins, which
mixes the corners of tx_fclk.

The first global route left its overflow in the same place as runs 31 and
33, 35 of the 39 gcells in the column at x 253.7 um between the two
register files, on M6:

::

  M6             1702270        671395           39.44%             1 /  0 / 37
  Total          9580795       3286420           34.30%             2 /  2 / 45
  Overflowed gcells after the global route: 39; repair uses its parasitics

2. Landing checks on the same inputs
====================================

The flow inputs of 8ea4a50 are those of 4eb3918, so run 34's placement is
the one that CI places at 8 threads. The early sign-off run and the
floorplan check passed on it. The function checks of the sign-off command
passed on a clean export of 8ea4a50 with HOME unset: bench 18 of 18 items
(38.3 s of simulation, FIGURE gbps 200), coverage 99.18% of lines and
98.68% of branches, mutants 26 of 30 and 17 of 20, with the survivors
listed in the testbench description, section 8. A whole CI rehearsal of
2f334e2 (a clean export, HOME unset, 8 threads at nice 10, beside the
global route stage) then passed its 4 steps in 62 minutes, with the same
placement (core_clk -89.0 ps) and 35.3 s of bench simulation.

3. Global route stage
=====================

The repair on the global route's parasitics started at -320.3 ps on
core_clk (1,939 endpoints, worst u_ack.word_nak_low[5]) and ended at
-179.5 ps with 1,035 endpoints below zero, where run 32 (bd61440) ended at
-41.4 ps. It buffered 1,266 nets for slew, capacitance and long wires
and resized 2,092 instances, 1,805 of them by threshold voltage:

::

       0* | ... | -320.311 |   -25201.6 |   -94751.9 |   1939 | u_ack.word_nak_low\[5\]$_DFF_P_/D
    final | ... | -179.519 |    -8284.4 |   -32652.2 |   1035 | u_ack.word_nak_low\[5\]$_DFF_P_/D

The incremental route wrote no overflow report. As in run 32, the stage's
closing report fell back to placement parasitics (EST-0005), which give
-131.4 ps at SS with the TX pins, core_clk -119.1 ps from
u_commit.u_aligner.burst_left[3] to u_commit.u_responses.g_entry[15].psn[0],
and -9.1 ps of hold at SS. The stage ended at about 05:00, and the
detailed route started at 05:04.

4. Detailed route
=================

The detailed route began at 05:04 at 8 threads. Its first pass (pass 0) ended
after 35 minutes with 74,770 violations (run 31: 69,494, run 32: 71,583),
with the machine's 47 GB full and 13.9 GB of swap in use at the start of
the second pass:

::

  [INFO DRT-0199]   Number of violations = 74770.
  [INFO DRT-0199]   Number of violations = 14766.
  [INFO DRT-0199]   Number of violations = 11694.

The second pass ended at 06:24 with 14,766 violations and the third at
06:54 with 11,694 (run 30: 13,245 and 10,209), and the fourth pass began.
Run 30's detailed route needed six passes and 2 h 25 min to reach no
violation.

5. Not reached
==============

The detailed route was still running at this landing, which ends the
run. The ECO, final, GDS and view stages, the project's own layout and
simulation checks and the sign-off command have not run on this RTL, so
no routed or extracted figure of it exists, and the routed
figures in the README remain those of run 31 (50ecf5c) and run 19
(3642ebc). The stages are content-stamped, so ``make signoff THREADS=8``
in the same export, with build/ kept, goes on from the saved global route
database (6_groute.odb) at the detailed route.
