.. ===========================================================================
.. 26_stack_column_derate.rst -- make signoff with the stack column derate
.. ===========================================================================

==============================================
Run 26: make signoff with a stack column derate
==============================================

Run 26 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean
export of 8ac2814, started at 03:19 on a new machine with an empty build
folder and a 32 GB swap file. Commit 8ac2814 changes one thing against
run 25 (25a6960): the global route stage derates M6 by a further 25% over
the five small macros whose via stacks stand on every stripe pair, because
178 of the 197 detailed route violations that run 25 kept after pass 8
were M6 spacing to those stacks' pads.

1. Placement, tree and global route
===================================

Every stage before the global route has the same inputs and thread count
as in run 25, and its figures are run 25's: core_clk +0.1 ps and TNS
-2.9 ns after placement, and -35.3 ps after the tree's repair, with 747
shift hold buffers. Func hold repair inserted 1,832 buffers, one more
than run 25's record gives, and the tree database holds 145,609
instances against 145,608. The stage times were 7 minutes for synthesis,
floorplan and power grid, 52 for placement, 6 for the tree, 45 for its
repair and 89 for the global route stage.

The derate raised the overflow of the global route from 49 edges to
1,959, nearly all of it over the two stack columns:

.. code-block:: text

   M4             1553690        867748           55.85%             2 /  0 / 385
   M6             1574592        717915           45.59%             5 /  0 / 1516
   Total          8820477       3425426           38.83%             9 /  4 / 1959

The stage's congestion report lists 1,975 overflow in 1,484 gcells, which
fall in three places:

==========================  ========  =========
x (um)                      gcells    overflow
==========================  ========  =========
240 to 260 (register files)    974      1,411
390 to 430 (context column)    507        561
elsewhere                        3          3
==========================  ========  =========

The router therefore found no detour around the columns at their derated
capacity and left the crossing nets over them. The stage's setup repair
ran on placement parasitics, as in run 25, and ended at the same -43.5 ps
on core_clk, with the same 274 RX hold buffers removed.

2. Detailed route
=================

The detailed route began at 06:47 and used up to 47 GB and 16 GB of swap
in its first passes, as in run 25. Its passes are listed below against
run 25.

=====  ============  ============  ==============
Pass   Run 25        Run 26        Run 26 time
=====  ============  ============  ==============
0      66,966        69,188        31 min
1      14,845        15,504        35 min
2      12,664        13,050        28 min
3      1,148         1,455         16 min
4      288           486
5      226           360
6      207           335
7      201           329
8      197           308
9      193           273           about 2 min each
10     175           250
=====  ============  ============  ==============

Run 26 is behind run 25 at every pass. The router's report after pass 8
(6_droute_drc.rpt-8.rpt) was sorted by place, layer and kind:

=================================  ==========  ==========
Place                              Run 25      Run 26
=================================  ==========  ==========
x 240 to 260 um (register files)   149         67
x 390 to 430 um (context column)   48          241
=================================  ==========  ==========

Over the register files the derate did what it was meant to do: 64 of
the 67 are still M6 spacing to the stacks, but fewer than half as many.
Over the context column 104 of the 241 are M6 shorts between signal nets
and most of the rest are end-of-line and cut spacing on M4 to M6, so the
column is short of tracks outright. Every route from the datapath into
bank 2's channel must cross that column, so the derated capacity there
has no detour, and the router's guides simply overflow on it (561 of the
1,975 gcell overflow). The derate stays in the flow over both columns
for now. It helps over the register files, and it should be limited to
them once the context RAMs' stacks are thinned. The context column needs
more M6 tracks. Section 3 points to stacks with two cuts a via on every
macro and to the context RAMs' stacks on every second stripe pair only,
which would halve their loss of M6 tracks and should keep their drop
near today's. That change touches the power grid stage and so every
stage after it, and it has not been run.

3. Supply stack probes
======================

The static drop of the small macros' stacks was probed on run 26's
placed database (4_place.odb), outside the flow, with analyze_power_grid
at SS. Cell power used a toggle rate of 0.1, the macros took the
specification's figures, and each register file took 6.64 mW, the power
that run 19's sign-off run gave it at the workload. The first probe
removed the stacks of every second stripe pair over the five small
macros. The second rebuilt the power grid on the placed database with
two cuts a via (``-max_columns 2``) in the macro stacks.

================================================  ==========  ==========
Probe, VDD                                        Drop (mV)   Drop (%)
================================================  ==========  ==========
flow's grid: stacks on every pair, one cut        26.9        4.27
stacks on every second pair, one cut              53.8        8.54
stacks on every pair, two cuts                    19.1        3.04
================================================  ==========  ==========

The worst node is the register files' supply pin in every probe, and the
drop there doubles when half of their stacks go, so the stacks' cuts
carry most of it. Thinning the register files' stacks is therefore
ruled out. The context RAMs were not the worst node in either probe, and
their drop was not read out separately. The second cut stands beside
the first along x: a grid built with two cuts on run 26's floorplan
database has 88 M6 pads over the PSN state register file, as before,
each 168 by 54 database units (0.168 by 0.054 um), so each pad keeps its
height and takes the same two M6 tracks. VSS was not measured in
the rebuilt grids, because the VSS rails of the first row between x 2.2
and 30.7 um lost their vias when the grid was rebuilt around placed
cells (PSM-0069). The first probe gave 3.75% on VSS with the flow's grid
and 7.49% with half the stacks.

While the flow's estimate of the placed design (``make estimate``) was
run for these figures, its power came out as NaN in every group. The
script set the toggle rates without a duty cycle; with ``-duty 0.5``
report_power gives 94.4 mW on the same database. The script now sets it.

4. Not reached
==============

The run was still in its detailed route (pass 11 of at most 64) when the
landing stopped it, so there is no 6_route.odb. The ECO, final,
GDS and view stages, the project's own checks and the whole sign-off run
did not run, and none of the routed figures (clock insertions, RX spread,
TX window, IR drop, sign-off timing) was measured by this run.
