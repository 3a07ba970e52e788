.. ===========================================================================
.. 29_receive_path_layout.rst -- first layout of the changed receive path
.. ===========================================================================

================================================
Run 29: first layout of the changed receive path
================================================

Run 29 is ``make groute THREADS=8`` in a clean export of 7f048ce, the
first commit with all the receive-path changes of 7d1de6c and 890222c
and the flow of run 27 with the xp sizes allowed in layout again. It
began at 18:53 and ran beside the function checks and the CI rehearsal.
Run 28, the same flow on the RTL before 890222c at 6 threads, was
stopped in its placement when 890222c changed the RTL again, and is
not recorded further.

1. Synthesis and placement
==========================

The changes add about 3,000 flip-flops, 2,270 of them the reorder
buffer's link_end array, and take synthesis from 125,536 cells (run 27)
to 141,408, with 21,790.7 um2 of cells with scan. The floorplan stage
sized the core at 583.20 x 116.64 um.

==========================  ==============  ==============
After placement, SS         Run 27          Run 29
==========================  ==============  ==============
core_clk WNS                -30.4 ps        -14.7 ps
TX pins WNS                 -135.7 ps       -91.5 ps
TNS                         -3.0 ns         -3.1 ns
utilization                 55.2%           54.9%
==========================  ==============  ==============

The CI rehearsal of 7f048ce placed it at 4 threads with the same
figures.

2. Clock tree and its repair
============================

The tree's repair inserted 1,679 shift and 915 func hold buffers and
ended with 159,139 instances, at -150.4 ps on core_clk at SS and TNS
-40.1 ns, against -35.3 ps and -5.1 ns for the earlier RTL (run 26).
A session on the repaired database (placement parasitics, SS) lists
1,762 failing endpoints:

==============================================  =========  ==========
Endpoints                                       Count      Worst (ps)
==============================================  =========  ==========
u_ack.g_conn[*].nak_low_value                   975        -75.5
u_ack nak_pending, nak_ready, retry_wdata       118        -63.4
u_sequence drain_pending, result1               157        -42.5
u_reorder.u_reader slot_* and run_chunk         112        -102.4
u_reorder.u_links walk_*, head_first, rq_count  48         -63.5
bank 2 and 3 skid gate enables                  28         -180.8
u_commit.u_context read_meta, meta_queue        74         -21.8
==============================================  =========  ==========

The worst paths start at u_sequence.cmd_op, the command register of the
sequence unit. A fetch waits while a command writes the packet records
in the same cycle, so the command decides the fetch, which decides the
bank read and its grant, which decides the skid pushes of every bank.
From cmd_op to the head gate of bank 3 that is 28 cells and four wire
buffers of about 70 ps each across the block. The ack unit's worst paths
start at u_ack.fatal_pending. The record write should come from a register of the reorder buffer, so that
the fetch does not wait on the sequence unit's command in the same cycle.

3. Global route
===============

The global route after the tree left 159 overflow after 15 iterations,
against 2,242 for the earlier RTL in run 27:

.. code-block:: text

   M4             1691451        857744           50.71%             2 /  0 / 26
   M6             1693015        638962           37.74%             3 /  0 / 130
   Total          9532911       3279821           34.41%             6 /  1 / 159

Of the 157 gcell overflow in the stage's report, 144 lie over the
register file column (now at x 253.3 to 261.7 um) and 11 over the
context column (runs/congestion_run29.png). The register files, the
derate over them and the stacks are as in run 27, while the RTL, the
core (583.20 um wide against 562.95) and the xp sizes differ, and which
of these took the overflow down was not measured. The stage's repair on
placement parasitics ended at -164.0 ps on core_clk at SS, behind the
same command path, with 413 more hold buffers and 159,674 instances, and
core_clk hold at +10.1 ps at FF.

4. Not reached
==============

A detailed route was not started: the guides still overflow and setup
is 164 ps short, so the RTL path above is the next work, and every stage
from synthesis will run again after it. No routed figure, no ECO, final
stage, GDS or sign-off run came of this run. The static drop of its
placed database was probed as in run 27 (section 1 of its record): 1.71%
on VDD and 2.20% on VSS at SS with the register files at 6.64 mW and
228 mW in all, worst at the window bitmap's supply pins, against 3.04%
and 2.51% in run 27. The register files moved from x 244.1 to 253.3 um
with the wider core, and which part of the difference that move makes
was not measured. The zero-length rule of dcd63df, which adds 9 flops,
came after this run's commit.
