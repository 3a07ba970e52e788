.. ===========================================================================
.. 12_make_signoff.rst -- first make signoff run from a clean export
.. ===========================================================================

==============================================
Run 12: make signoff from a clean export
==============================================

Run 12 is ``make signoff SIGNOFF_ARGS=--record`` on two clean exports of
3cb8c43, started at the same time:

* 12a, at 4 threads, took its synthesis to placement from the CI rehearsal
  of 37ac3f6, whose inputs to those stages have the same content, so make
  started at the clock tree;
* 12b, at 8 threads, ran every stage from synthesis.

The ECO stage of both exports was replaced by the one of b317b90 (unchanged
cells locked during legalization) before either reached it. The two
placements differ only slightly (shift hold TNS -16.98 ns against
-17.00 ns before repair), and the figures below are from 12a unless marked.

1. Clock tree and repair
========================

The tree stage took 5 minutes and built run 11's tree exactly (setup WNS
-487.8 ps before repair in both). The repair stage took 3 h 11 min at 4
threads, most of it in the two hold repairs, shift mode first and then
functional mode:

.. code-block:: text

   [INFO RSZ-0046] Found 7610 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -43.713 | -16976.396 | u_reorder.u_bank0.u_hi.u_macro/wd_in[126]
   [INFO RSZ-0032] Inserted 7411 hold buffers.
   [INFO RSZ-0046] Found 8791 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -136.912 | -40394.602 | u_commit.u_aligner.previous[12]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 8936 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 374 instances:
   [WARNING FLW-0151] detailed_placement: DPL-0036; retried with a wider search

The functional hold repair starts at the scan input of a gated register.
In the flow's shift constraints scan_en is held at 1 by case analysis, and
OpenSTA passes no clock edge through a clock gate whose test enable is
held at 1, so the shift pass most likely cannot see the gated registers,
and their scan paths come up only in the functional pass. The endpoints of
the functional pass were not sorted by kind, so this is not yet shown.
The 16,347 hold buffers raised the legalized wire length from 1,217,880 to 1,344,155 um, and 374 of them
found a legal site only with the wider search.

The stage summary (SS and FF, estimated parasitics):

==========================  ============  ============
Figure                      12a           12b
==========================  ============  ============
setup WNS, SS               -180.0 ps     -184.0 ps
setup TNS                   -40.0 ns      -39.8 ns
hold WNS, SS                -55.4 ps      -56.2 ps
hold WNS, FF                -212.6 ps     -213.4 ps
instances                   155,664       155,665
==========================  ============  ============

The setup figure is 20.7 ps worse than after the two setup passes
(-159.3 ps), from the hold buffers and the wider legalization.

The layout after the repair is in layout_run12_cts.png, drawn by
flow/layout_png.py from a DEF of 12b's 5_cts.odb.

2. Global route
===============

The global route stage of 12b (8 threads) routed the repaired tree in
31 min 37 s with 15 congestion iterations and left overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              853766        450912           52.81%             7 /  1 / 841
   M3             1691349        788549           46.62%             1 /  4 / 624
   M4             1553490        835574           53.79%             5 /  1 / 742
   M5             1566617        442420           28.24%             1 /  3 / 257
   M6             1587163        581097           36.61%             6 /  0 / 869
   M7             1581098         82759            5.23%             0 /  2 / 213
   Total          8833483       3181311           36.01%            20 / 11 / 3546
   [INFO GRT-0018] Total wirelength: 2203692 um
   [WARNING FLW-0156] Global route left overflow; repair uses placement parasitics.

The overflow of 3,546 in 1,738 gcells is half of run 08's 7,224. The map
(congestion_run12.png) puts it on the top and side edges of the two lane
fences and in one column above the west edge of lane 0's fence, as in run
08. The cells that the fences push out crowd the nets that cross their
edges. M7 carries only 5% of its capacity and M5 28%, so the crowding is
local rather than a lack of tracks.

The stage's repair was in its setup passes when both runs were stopped,
12a at 01:45 and 12b at 02:11, to free the cores for the CI rehearsals of
the beat assembler fixes. Neither reached detailed route, so the run has
no routed database, GDS or whole sign-off run. Its databases up to
5_cts.odb are kept in the build folders, and make resumes them at the
global route stage.

3. What the next run needs
==========================

* Hold repair: the functional pass appears to repair the scan inputs of
  gated registers that the shift pass cannot see. Timing the gates in the
  flow's shift constraints, and stitching the chains so that a chain stays
  within one gated branch where it can, would cut the 16,347 buffers and
  most of the three hours.
* Congestion at the lane fence edges: the fences are sized at 60% fill from
  their own cells, and their edges carry the overflow.
* The wide gates are now cloned (run 13), which changes the tree and the
  repair from this run's.
