.. ===========================================================================
.. 15_scan_reorder.rst -- scan chains reordered by clock leaf
.. ===========================================================================

=============================================
Run 15: scan chains reordered by clock leaf
=============================================

Run 12's tree repair took 3 h 11 min and inserted 16,347 hold buffers, and
its global route overflowed on the lane fence edges. Run 15 finds the
cause in the scan paths, reorders the chains once the tree is built, and
takes ``make signoff`` on from run 14's placement.

1. Diagnosis
============

A probe read run 14's tree database (5_cts_tree.odb of dc8b44b) with both
corners and the functional constraints, and listed every endpoint under
30 ps of hold slack. Each scan input was classed by whether the flip-flop
that drives it is clocked from the same leaf net:

===============================================  ==========  ==========
Scan inputs of run 14's tree (FF, estimated)     Same leaf   Other leaf
===============================================  ==========  ==========
shift steps                                      5,557       22,143
hold slack under 15 ps (the repair margin)       21          14,297
hold slack under 0 ps                            0           2,228
===============================================  ==========  ==========

Every same-leaf step has 10 to 30 ps of slack, because clock-to-output
alone covers the scan input's hold. The stitch orders a chain by location
only, so four steps in five join two leaves, and a later leaf misses hold
by its skew. Run 12's two hold repairs started from 7,610 and 8,791
endpoints, of the same order, so most of them were most likely these
steps. Hold buffers join no lane fence, so the lane chains' buffers were
legalized at the fence edges, which is where run 12's overflow lay. That
link is inferred from the map, not traced cell by cell.

2. Fix
======

The tree stage of b08750e sources flow/scan_reorder.tcl after the taps are
fed. Each chain is traced from its scan_in port, keeps its flip-flops, and
is stitched again leaf by leaf. Leaves are ordered along the chain's band
in strips of 20 um and flip-flops within a leaf in strips of 5 um. A
synchronizer's first stage stays right before its second stage, and the
chain report is written again for the scan shift check. On run 14's tree:

.. code-block:: text

   Scan order: 25392 scan inputs moved, 2604 of 27706 shift steps change leaf

Scan inputs under 15 ps of fast-corner hold fell from 14,297 to 1,478, and
those under 0 ps from 2,228 to 256. The scan shift check
(checks/scan_shift.sh) passed on a netlist of the reordered probe
database, with all eight chains at their reported lengths.

3. Tree and repair
==================

Run 15 is ``make signoff`` at 8 threads on a clean export of the reorder
commits, with run 14's synthesis, floorplan, power grid and placement
taken over, since their inputs are equal. The tree stage cloned 19 gates
into 118 copies, built the tree over 18,182 registers with a mean
register arrival of 457.4 ps (estimated, taps fed), and reordered the
chains:

.. code-block:: text

   Scan order: 25383 scan inputs moved, 2604 of 27706 shift steps change leaf

The repair after the tree then ran as follows, against run 12.

=======================================  ===============  ===============
Tree repair (SS, estimated parasitics)   Run 12           Run 15
=======================================  ===============  ===============
run time                                 3 h 11 min       28 min
hold buffers                             16,347           3,525
setup WNS                                -180.0 ps        -136.1 ps
setup TNS                                -40.0 ns         -43.7 ns
hold WNS, SS                             -55.4 ps         -20.2 ps
instances                                155,664          143,255
=======================================  ===============  ===============

The shift repair started from 1,838 hold endpoints and inserted 1,862
buffers, and the functional repair from 1,617 endpoints and inserted
1,663. The fast-corner hold figure of the summary (-180.9 ps) is on the
TX data pins, where the flow, with both corners loaded, gives tx_fclk the
slow corner's latency up to its divider. The sign-off command reads one
corner at a time and does not see it.

4. Global route
===============

Global routing converged in 15 iterations with 17 overflowing edges
(run 12: 3,546), none on the lane fence edges.

=======  ======  ======  ======  ======  ======  ======
Layer    M2      M3      M4      M5      M6      M7
=======  ======  ======  ======  ======  ======  ======
usage    45.7%   40.1%   47.7%   21.5%   39.4%   4.3%
overflow 1       0       7       0       9       0
=======  ======  ======  ======  ======  ======  ======

Repair on global-route parasitics took setup from -146.3 ps over 2,188
endpoints to -130.1 ps over 1,764 endpoints (TNS -12.3 ns), and hold from
-20.2 ps over 617 endpoints with 437 buffers. The router reported
GRT-0246: the kit has no antenna diode cell, so repair_antennas inserts
nothing and antennas are left to the sign-off check.

The worst setup paths after the tree have two causes. About 984
endpoints run from the connection context's fetch decision in the commit
unit to the skid and clock gate enables of reorder banks 2 and 3 (-75 ps),
about ten logic levels and then some 350 ps of buffered wire to the east
banks. A further 88 endpoints run from the axi_bvalid port to the commit
unit's response tracking (-124 ps), where two hold buffers of about
106 ps each sit on a path whose input is not registered at the port. Both
are RTL causes. They were left in place, so that a whole sign-off run
exists first, and are listed as open.

5. Failures
===========

The first attempt at the global route stage stopped with signal 11 in
``grt::GlobalRouter::addDirtyNet`` during the detailed placement after
repair, because the incremental global route was opened after the repair
had already moved cells. Commit ba33c48 opens it before the repair. The
second attempt wrote its database and then stopped in the reports with
EST-0005, since no global routes were left to estimate from, and make
deleted the database as the target of a failed command. Commit d4b4344
catches that error, prints FLW 160 and falls back to placement
parasitics for the reports. The third attempt had started when the
machine was replaced, and every result of run 15 was lost with it.
Detailed routing, the ECO, the final stage, the GDS, the views, the
project's own checks and the sign-off command did not run.
