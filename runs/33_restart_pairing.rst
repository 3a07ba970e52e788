.. ===========================================================================
.. 33_restart_pairing.rst -- layout of the anchor pairing by sop bits
.. ===========================================================================

=====================================================
Run 33: layout of the beat assembler's anchor pairing
=====================================================

Run 33 is ``make signoff THREADS=12`` in a clean export of 5452541, the
current RTL and flow. It is the first layout of the beat assembler that
pairs the anchors by their sop bits (49b8c39, d0745bf, 5452541), on the
flow of run 32 (fence join by name, repair on the global route's
parasitics). Two earlier starts of the same command, on 49b8c39 and
d0745bf, were stopped in placement when the bench showed the faults that
the next commits mend, and gave no figures. Run 32's databases were lost
with its machine, so nothing was continued from it.

1. Stages
=========

The run began at 05:00 and reached the global route stage's repair at
about 07:30. The figures of the stages that ended are listed below, next
to run 32 (bd61440, 8 threads).

=======================================  ==================  ==================
Figure                                   Run 32              Run 33
=======================================  ==================  ==================
synthesized cells (area)                 144,423             143,364 (19,685.7)
cell area with scan                      22,017.7 um2        21,950.8 um2
core_clk WNS after placement, SS         -5.5 ps             -100.1 ps
utilization after placement              54.8%               54.8%
setup WNS after the tree's repair, SS    -120.6 ps (TX)      -101.8 ps (TX)
core_clk WNS at the end of that repair   --                  -9.6 ps
hold WNS after the tree's repair, SS     +27.9 ps            -16.3 ps
core_clk latency after the tree, SS      176.3 to 357.4 ps   165.8 to 349.9 ps
overflowed gcells after the first route  24                  34
=======================================  ==================  ==================

The placement's worst core_clk path runs from u_parser.stage_valid to
u_reorder.u_links.admit_ok at -100.1 ps. The global placer at 12 threads
reported a divergence and went back to an earlier iteration:

::

  [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0521574, HPWL increase: 38.393%.
  [WARNING GPL-0999] Revert to iter: 1745 overflow: 0.145 HPWL: 1262712665

Run 32 and the CI rehearsals placed without that divergence at 8 and 4
threads. The cause has not been examined. The tree's repair took core_clk
to -9.6 ps, and 2,238 hold buffers were inserted (1,332 at SS and 906 at
FF). The first global route left 36 overflow in 34 gcells, 28 of them on
M6, again in the gcell column at x 253.7 um between the two register files:

::

  M6             1702270        683634           40.16%             1 /  0 / 28
  Total          9581038       3306364           34.51%             2 /  1 / 36
  Overflowed gcells after the global route: 34; repair uses its parasitics

2. Not reached
==============

The global route stage's repair was running at the landing, which ends
the run. The detailed route, the ECO, the final, GDS and view stages, the
project's own checks and the sign-off command have not run on the current
RTL, so no routed figure of it exists. The latest routed figures remain
those of run 31 (50ecf5c).
