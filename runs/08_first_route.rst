.. ===========================================================================
.. 08_first_route.rst -- first pass through the route stages
.. ===========================================================================

=====================================
Run 08: first pass through routing
=====================================

Run 08 took the placed database of the CI rehearsal of 2d9ddb9 through
the clock tree and into global route. It was meant to reach detailed
route, GDS and the whole sign-off run, and did not. The tree and its repair
were built by ``make cts THREADS=6`` on a clean export of de2e62e, whose
tree stages equal 2d9ddb9's, with the synthesis to placement results of the
rehearsal and their stamps. The route stages then ran on clean exports of
later commits, as each fault below was found and fixed.

The tree stage gave the same picture as run 05 (core_clk latency 172.8 to
499.8 ps). After the bounded repair the stage summary read:

.. code-block:: text

   setup WNS ss                 -383.8 ps
   hold WNS ss                  -47.0 ps
   setup WNS ff                 9.1 ps
   hold WNS ff                  -199.7 ps
   setup TNS                    -314.8 ns
   instances                    155565

The global route stage failed three times before it ran through.

1. With a double-spacing rule on the tree's root nets, the router dropped
   the rule from one congested clock net and restarted all 15 iterations,
   three rounds in 65 minutes, each on a gated clock root of the lane 1
   FIFO (``GRT-0273 Disabled NDR (to reduce congestion) for net:
   clknet_0_u_front.u_lane1.u_fifo.g_entry[9].entry_clk``). The run was
   stopped, and clock nets now route at default rules (commit e64e39c).
2. The stage's ``tee`` took the braced global_route command without
   substitution, so the congestion report was to be written to a file
   named ``$reports_dir/6_groute_congestion.rpt``, and the stage stopped
   after 15 iterations with ``ODB-0269 Unable to open ... to write
   markers``. The tee was removed (commit 1e8aa82).
3. A trial on run 07's global route showed that this OpenROAD refuses
   ``detailed_route -bottom_routing_layer`` (``DRT-0509 ... is
   deprecated``). The route and ECO stages now take their layers from
   set_routing_layers (commit 5455a0c).

The third attempt ran the route stages of commit 1e8aa82 directly at 12
threads, outside make. Global route left 7,224 overflowed gcells after its
15 iterations (27.7 minutes), against none for the same placement without
the tree in run 07:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        853877   470259     55.07%     6 /  0 / 1159
   M3       1691349   791456     46.79%     1 /  5 / 1491
   M4       1553490   852837     54.90%     5 /  1 / 1145
   M5       1566617   438066     27.96%     1 /  5 / 1387
   M6       1587163   618040     38.94%     5 /  1 / 1017
   M7       1581098    74598      4.72%     0 /  5 / 1025
   Total    8833594  3245256     36.74%    18 / 17 / 7224
   [INFO GRT-0018] Total wirelength: 2237699 um

congestion_run08.png maps the report. The overflow traces the outline of
the two lane fences (x = 275 to 360 um, y = 0 to 30 um), in both
directions: the 1,360 FIFO entry outputs of each lane cross the fence edge
to the read multiplexer outside it, and the tree's repair added about
15,000 hold buffers, which stay outside the fences, around the same
edges. Run 10 moves the read multiplexer into the fence on the next
placement, which removes this overflow at its source.

The stage then spent 80 minutes in repair_design on global-route
parasitics without finishing its first progress step, and was stopped.
A stack sample showed why: every repeater that repair_design inserts asks
for the new nets' parasitics, which reroutes the dirty nets incrementally,
and on this congested grid each such route runs the router's maze
passes over the overflow:

.. code-block:: text

   #1  grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
   #2  grt::FastRouteCore::run()
   #4  grt::GlobalRouter::updateDirtyRoutes(bool)
   #5  est::EstimateParasitics::ensureWireParasitic(...)
   #6  rsz::Resizer::resizeToTargetSlew(...)
   #7  rsz::RepairDesign::makeRepeater(...)

So run 08 reached no detailed route, no GDS and no sign-off run. Its
overflow has its cause in the placement, which run 10 changes, and the
next pass (run 11) starts from that placement with the trunk tree of
run 09.
