.. ===========================================================================
.. 32_route_parasitics.rst -- fence join by name, repair on route parasitics
.. ===========================================================================

==========================================================
Run 32: port buffers in their fences, repair on the route
==========================================================

Run 32 is ``make signoff THREADS=8`` in a clean export of the current RTL
(bd61440) with the fence join by instance name (2b11639). Its global route
stage was restarted twice, each time from the saved tree database, for
the changes of 5bcb150 and f15fa53 to that stage, and the export was
brought to f15fa53 with them.

1. Port buffers
===============

With instances known by name, the place stage joined 340 port buffers to
their fences (``Fences: 340 port buffers joined``), against 30 in run 31,
and detailed placement needed no wider search for them. The placement
equals the CI rehearsal's at 4 threads. The stage figures are listed
below.

=====================================  ==================  ==================
Figure                                 Run 31 (50ecf5c)    Run 32 (2b11639)
=====================================  ==================  ==================
port buffers joined to fences          30                  340
core_clk WNS after placement, SS       -33.6 ps            -5.5 ps
TX pins after placement, SS            -83.1 ps            -82.7 ps
TNS after placement                    -3.3 ns             -2.9 ns
setup WNS after the tree's repair, SS  -88.4 ps            -120.6 ps
hold WNS after the tree's repair, SS   -32.2 ps            +27.9 ps
core_clk latency after the tree, SS    --                  176.3 to 357.4 ps
=====================================  ==================  ==================

2. Repair on the global route's parasitics
==========================================

Run 31 met -412.8 ps at the ECO's start on extracted parasitics, where its
global route stage had reported -104.0 ps. That stage repaired on
placement parasitics whenever the router left any overflow, because heavy
overflow (run 08) made every rerouted net slow. On run 31's tree database
with 5bcb150 the router left 14 overflowed gcells, and its own parasitics
gave the paths that extraction finds:

::

  u_sequence.result1[73]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1222.1 1549.9 -327.9 (VIOLATED)
  u_parser.block_crc[6]$_DFF_P_/D  (SDFHx1_ASAP7_75t_L) 1179.2 1496.9 -317.7 (VIOLATED)

On them the repair buffered 950 long wires and 538 slew violations (1,494
buffers) and took setup from -240.3 ps to -62.9 ps, with hold repaired to
+10.1 ps. The trial stage took 81 minutes at 4 threads.

In run 32 the router left 24 overflowed gcells, and the repair stopped
with GRT-0232: ``global_route -start_incremental`` resets the congestion
mode, so the reroutes of the repair refused the overflow. f15fa53 starts
incremental routing with congestion allowed.

With f15fa53 the stage completed. The repair on the global route's
parasitics buffered 1,152 long wires and 574 slew violations (1,772
buffers), took core_clk setup from -287.6 ps to -41.4 ps (73 endpoints
left, worst u_sequence.entry_occupied) and hold to +10.1 ps at SS, and
the incremental route ended with no overflow report. The stage's closing
report fell back to placement parasitics (EST-0005 after the incremental
route), which give -136.7 ps at SS with the TX pins and -109.8 ps hold at
FF in the two-corner session. The stage took 113 minutes at 8 threads.

::

       0* | ... | -287.644 |  -17965.3 | -125750.3 | 2123 | u_parser.block_crc[28]
    final | ... |  -41.371 |    -548.4 |    -427.8 |   73 | u_sequence.entry_occupied

3. Not reached
==============

The detailed route started at 20:22 and was still running at the
landing, which ended the run. Its first pass ended with 71,583
violations (run 31: 69,494), with the machine's 47 GB in use and swap
taken besides. The ECO, final, GDS and view stages, the
own checks and the sign-off command have not run on the current RTL. The
saved stages are content-stamped, so ``make signoff THREADS=8`` in the
same export continues at the detailed route.
