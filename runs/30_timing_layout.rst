.. ===========================================================================
.. 30_timing_layout.rst -- make signoff of the receive path with its timing changes
.. ===========================================================================

=================================================================
Run 30: make signoff of the receive path with its timing changes
=================================================================

Run 30 is ``make signoff THREADS=8`` in a clean export of 39b8fbd. That
commit holds all the receive-path changes and the timing changes of the
reorder buffer and the ack unit that run 29's global route called for,
with the flow of run 29. The beat assembler's pair shift (0127ddd) came
after the run had started placement and is not in this layout.

1. Synthesis and placement
==========================

Synthesis gave 143,650 cells, 21,950.0 um2 with scan and 31,058
flip-flops (SLVT 9.4%), against 141,408 cells, 21,790.7 um2 and 30,990
flip-flops in run 29. The floorplan stage
sized the core at 584.55 x 116.91 um.

==========================  ==============  ==============
After placement, SS         Run 29          Run 30
==========================  ==============  ==============
core_clk WNS                -14.7 ps        +1.2 ps
TX pins WNS                 -91.5 ps        -84.4 ps
TNS                         -3.1 ns         -2.9 ns
utilization                 54.9%           55.1%
==========================  ==============  ==============

The CI rehearsal of 7ebd342, which adds the pair shift, placed the design
at 4 threads with core_clk at -10.9 ps (u_parser.stage_valid to
u_reorder.u_links.admit_ok) and the TX pins at -85.6 ps.

2. Clock tree and its repair
============================

The tree's repair started from -74.3 ps at 1,473 endpoints, with
u_ack.word_done_last and u_ack.waiting_any worst, and ended at -54.9 ps
on its own view, after 1,064 resized cells and 64 buffers. It then put in
1,594 shift and 915 func hold buffers. The stage report gives:

=================  ==============  ==============
After the repair   Run 29          Run 30
=================  ==============  ==============
setup WNS, SS      -150.4 ps       -113.9 ps
setup TNS          -40.1 ns        -7.3 ns
hold WNS, FF       n/a             -142.0 ps
instances          159,139         162,710
=================  ==============  ==============

The FF hold figure is the TX pins in the flow's two-corner session, which
mixes the corners of tx_fclk (README, weaknesses). The tree has 366.3 ps
of insertion and 188.2 ps of skew on core_clk at SS on the stage's
estimate, against 350 ps and 80 ps.

3. Global route
===============

The global route ended with 223 overflow after the first route (M6 192,
M4 25), and 205 in 94 gcells after the repair's incremental route. Of
those, 177 lie over the register file column at x 250 to 260 um, where
the stage derates M6 by a further 25%, and 27 over the east end at x 410
to 450 um (runs/congestion_run30.png). Run 29 had 159, 144 of it over the
same column.

The repair, on placement parasitics because of the overflow, took
core_clk from -75.7 ps to -71.3 ps (138 endpoints, worst
u_ack.waiting_any). The stage report gives -124.8 ps at SS with the TX
pins and -30.0 ps of hold at SS. Run 29 stood at -164.0 ps here behind
the skid gate enables, which are now off the list of failing paths.

4. Detailed route
=================

The detailed route began at about 01:40 at 8 threads, beside the CI
rehearsal of 7ebd342. The machine's 47 GB were full from the first pass
on, with up to 16 GB in swap, and the first pass took about 45 minutes.
It ended with 70,615 violations (run 18: 56,796 after its first pass, 0
after eight). The run was still in its second pass (39,646 at 70%) when
this record was written.

5. Not checked
==============

The pair shift of 0127ddd is not in this layout. No static IR estimate
was made on the placed database, and the routed checks, the project's own
checks and the sign-off run had not started at the landing, so none of
the routed figures in the README comes from this run.
