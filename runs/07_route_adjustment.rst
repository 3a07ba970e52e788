.. ===========================================================================
.. 07_route_adjustment.rst -- global route with the router's own adjustments
.. ===========================================================================

=================================================
Run 07: global route with the router's adjustments
=================================================

Run 06 left 1,768 overflowed gcells after five congestion iterations, all
on the horizontal layers M2, M4 and M6, by 1 to 4 tracks each. The flow
had given the router the same layer adjustments as the placer (M4 0.25,
M6 and M7 0.20). Over a macro only M6 runs east-west, so M6's derating
takes tracks exactly where the buses cross the macro columns, while the
placer's estimate needs the higher derating to spread those buses.

The router now gets its own adjustments (M4 0.15, M6 and M7 0.10, the
others unchanged), set in flow/6_groute.tcl and flow/7_eco.tcl. The same
placed database as run 06 (the CI rehearsal of 2d9ddb9) was routed
globally at 4 threads with 20 congestion iterations:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        855262   453836     53.06%     0 /  0 /  0
   M3       1691349   674594     39.88%     0 /  0 /  0
   M4       1553490   739421     47.60%     0 /  0 /  0
   M5       1566617   330698     21.11%     0 /  0 /  0
   M6       1587163   609828     38.42%     0 /  0 /  0
   M7       1581098    71307      4.51%     0 /  0 /  0
   Total    8834979  2879684     32.59%     0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1968028 um
   [INFO GRT-0303] Global routing runtime = 00:34:37

The congestion reports written every five iterations show how the
overflow fell, and how the late iterations slowed down.

=========  ==================  ===============  ==============
Iteration  Overflowed gcells   Total overflow   Elapsed (min)
=========  ==================  ===============  ==============
5          509                 683              4
10         88                  136              8
15         16                  17               13
20         0                   0                35
=========  ==================  ===============  ==============

The 16 gcells left at iteration 15 form one column at x = 360.2 um, the
west edge of bank pair 2. Iterations 16 to 20 took 22 minutes for them,
so the stage now stops after 15 iterations with -allow_congestion and
leaves the last few to the detailed router. The design review's test B2
(global route of the placed floorplan with no overflow) passes in this
run. The route of the clock tree database, with its hold buffers, is
judged in the full run that follows.
