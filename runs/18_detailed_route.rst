.. ===========================================================================
.. 18_detailed_route.rst -- first detailed route and a faster core_clk tree
.. ===========================================================================

=====================================================
Run 18: first detailed route and a faster core_clk tree
=====================================================

Run 18 is ``make signoff`` at 8 threads on a clean export of 3642ebc,
alone on the machine except where stated. Its CI inputs equal those of
4081db9, so it took over the placement of that commit's CI rehearsal by
the stage stamps and began at the clock tree. It is the first run of the
block to reach detailed routing. A shakeout copy and a tree study ran
beside it on the same placement.

1. Tree and its repair
======================

The tree stage took 14 minutes and its repair 90 minutes. The figures
below are at SS with estimated parasitics. The TX pin figures of the
flow's two-corner session are left out, because the flow mixes the
corners there (run 17, section 3).

=====================================  ================  ================
Figure                                 Run 17 (cdc32a1)  Run 18 (3642ebc)
=====================================  ================  ================
register latency, min to max           257.0 to 547.1    262.6 to 553.1
TX leaf mean arrival                   515.0 ps          452.6 ps
setup endpoints before timing repair   2,841             2,713
setup WNS before timing repair         -974.4 ps         -276.9 ps
core_clk setup WNS after repair        -187.5 ps         -95.4 ps
setup TNS after repair                 -12.1 ns          -9.5 ns
hold WNS at SS after repair            -30.5 ps          -22.4 ps
hold buffers (two repairs)             2,201 and 1,481   2,310 and 1,523
instances                              142,797           143,226
=====================================  ================  ================

With the repair_design step that d3b9222 adds ahead of timing repair and
the tie cells of 4081db9, setup repair started from -276.9 ps, against
-974.4 ps in run 17, which had neither. The worst paths that
remain end at clock gate enables, and the gates of the completion queue
come first:

.. code-block:: text

   -95.4 u_commit.u_aligner.active_conn[1]$_DFFE_PP_ -> u_commit.u_responses.g_entry[1].u_gate.u_icg
   -94.2 u_commit.u_aligner.active_conn[1]$_DFFE_PP_ -> u_commit.u_responses.g_entry[3].u_gate.u_icg
   -86.7 u_reorder.u_links.head_first[2]$_DFFE_PP_ -> u_reorder.u_bank2.u_tail_gate.u_icg_branch5

   Clock core_clk
     544.1 source latency u_commit.u_responses.queue_write[2]$_SDFFE_PN0P_/CLK ^
    -292.4 target latency u_commit.u_responses.g_entry[15].u_gate.u_icg/CLK ^

Each gate is clocked about 250 ps ahead of the registers that launch its
enable, because its own branch tree lies below it. The tree of section 4
puts one buffer under each gate in place of that tree, to take most of the
difference out.

2. Global route
===============

Global routing converged in 15 iterations and 19 minutes with two
overflowing edges (M4 1, M6 1), 1,758,941 um of wire and 1,518,309 vias.

=======  ======  ======  ======  ======  ======  ======
Layer    M2      M3      M4      M5      M6      M7
=======  ======  ======  ======  ======  ======  ======
usage    44.1%   36.7%   43.7%   15.3%   37.1%   2.3%
overflow 0       0       1       0       1       0
=======  ======  ======  ======  ======  ======  ======

With overflow left, the repair used placement parasitics (FLW-0156).
Setup repair went from -132.4 ps over 358 endpoints to -70.5 ps over 42,
again at the completion queue's gate enables, and hold repair inserted
369 buffers. The reports after the repair use placement parasitics too
(FLW-0160). No antenna diode could be inserted, because the kit has no
cell of class ANTENNACELL (GRT-0246). The stage took 111 minutes, of which
about 30 were the router's pin access and 55 the repair.

==========================================  ==============
Figure after global route and its repair    Run 18
==========================================  ==============
core_clk setup WNS at SS                    -70.8 ps
instances                                   143,822
overflowing edges                           2
==========================================  ==============

3. Detailed route memory
========================

The shakeout copy of this run (timing repairs removed, one detailed route
pass, 4 threads) reached detailed routing first, and its router grew to
37.1 GB by half of its first pass, beside run 18's global route stage. It
was stopped by hand when 0.2 GB of the machine's 47 GB were left. Run 18's
own router at 8 threads showed the same growth, so the memory does not
follow the thread count:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:16, memory = 14399.43 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:06:10, memory = 30687.83 (MB).
       Completing 30% with 12241 violations.
       elapsed time = 00:08:10, memory = 33769.91 (MB).
       Completing 60% with 24219 violations.
       elapsed time = 00:20:26, memory = 38295.20 (MB).

Before routing the router held 3.6 GB. Most of the growth comes in the
first fifth of the pass, which covers the west end of the die with bank
pairs 0 and 1. The cause is not found. A probe of the same database with
glibc's malloc arenas limited to two was stopped in pin access, before it
could show anything, to leave the memory to run 18.

Run 18's first pass ended after 45 minutes with 56,796 violations and a
peak of 46.7 GB, on a machine with 47 GB of memory:

.. code-block:: text

       Completing 100% with 40265 violations.
       elapsed time = 00:44:46, memory = 42294.99 (MB).
   [INFO DRT-0199]   Number of violations = 56796.
   [INFO DRT-0267] cpu time = 05:24:29, elapsed time = 00:45:03, memory = 42449.79 (MB), peak = 46701.12 (MB)

A 32 GB swap file was added to the machine at 43.8 GB, 80% into the pass,
and 8.2 GB of it was in use when the pass ended. This is a setting of the
machine, not of the project, and it must be set again on a new machine
before detailed routing. Run 18 was stopped by hand at the start of the
second pass, so that the CI rehearsal of the tree change could have the
machine. No routed database was written, and the
violation types of the first pass were not printed at this verbosity.

4. Tree study on run 18's placement
===================================

Run 18's tree, traced path by path, spends its insertion as follows
(latest register, SS):

=======================================  ===============  ============
Section                                  51 ohm/um wire   M5 wire
=======================================  ===============  ============
pin to first trunk buffer                60 ps            48 ps
trunk, five BUFx24 stages, to its taps   306 to 350 ps    251 to 264 ps
tap tree (root, level, leaf)             100 to 230 ps    about 115 ps
whole tree, min, mean, max               401, 462, 553    327, 373, 425
=======================================  ===============  ============

The tree stage aimed its taps with the platform's clock wire estimate
(51 ohm/um), while the repair stage times on M5 (19 ohm/um), so the taps
were set under one model and repaired under another. BUFx24 is slower than
BUFx16f at the trunk's 15 to 40 fF loads (28.9 against 25.9 ps at 20 fF).
The gated branches had four stages below their feed and were the latest
sinks (525 ps), and the TX leaf followed the mean register arrival to
452.6 ps.

Six tries of the tree stage at 3 threads changed the stage and its
settings. The one kept (try 4) estimates clock wires on M5 in the tree
stage as well, builds the trunk from BUFx16f, gives each column one tap
net below the trunk and one above, lets each clock gate (now the SLVT
ICGx1) drive its registers through one BUFx16f in place of a tree of its
own, clones a gate whose registers span more than 50 um, aims the TX leaf
no later than 280 ps, and weighs a feed's wire against the registers of
the tap tree that it loads. Its figures, from the stage's own report
(5_cts_taps.rpt, M5 estimate):

==================================  =================  =================
Figure                              Run 18 tree        New tree (try 4)
==================================  =================  =================
registers, min, mean, max           400.7, 460.2,      299.0, 336.2,
                                    553.1 (51 ohm/um)  351.1
same tree on the 51 ohm/um          401 to 553         364 to 456
estimate
gated registers, latest             524.9 ps           360.3 ps
macros, min, mean, max              416.4, 438.9,      296.1, 310.0,
                                    458.3              319.1
TX leaf mean                        452.6 ps           280.1 ps
spread, TX leaf to latest           --                 81.7 ps (64.2 ps
                                                       without the TX
                                                       leaf)
gate copies                         118                191
==================================  =================  =================

The other tries: three trunk levels saved a stage but their 70 by 56 um
tap trees took it back and spread 35 ps wider; smaller gate groups left 11
gate taps on one trunk net, because a tap within tap_tolerance of its aim
is not moved. The RX lane latencies stayed at 189 to 213 ps.

The new tree was then taken through its repair at 3 threads beside run
18's detailed route. Its setup repair started from
-246.3 ps over 2,140 endpoints, against -276.9 ps over 2,713 in run 18,
and had reached -74.7 ps after 2,000 iterations (run 18: -170.2 ps after
2,100). It was stopped there by hand to leave its memory to run 18's
router. A second repair of the same tree database at 6 threads reached the
same -74.7 ps after 2,000 iterations and was still in its first setup
pass when it was stopped by hand, so the repaired figures, hold buffers,
routing and extracted latencies of the new tree are not measured. A floorplan and power grid stage with the new
settings passed (2 threads).

Commit 157791f takes the new tree into the flow. Because flow/settings.tcl
is an input of every stage, a run of that commit places the block again,
and run 18 keeps its own export of 3642ebc, so that its global route
database can be routed without the new tree.

5. Layout
=========

The picture below shows run 18's database after global route and its
repair, with cells and macros and without wires (flow/layout_png.py on
a DEF written from 6_groute.odb).

.. image:: layout_run18_groute.png

6. Not run
==========

Detailed routing past its first pass, the ECO, the final stage, the GDS,
the views, the project's own checks and the sign-off command did not run
in run 18, and the shakeout copy was stopped in its first detailed route
pass, so those stages have still never run on this design. No figure in
this record rests on extracted parasitics.
