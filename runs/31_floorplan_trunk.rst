.. ===========================================================================
.. 31_floorplan_trunk.rst -- register files side by side, trunk above the macros
.. ===========================================================================

=====================================================
Run 31: register files side by side, trunk in the band
=====================================================

Run 31 is ``make signoff THREADS=8`` in a clean export of 50ecf5c. It holds
the beat assembler of ef110f5, the ack unit of 4446345, the register files
back to back on the south edge (7a0a9d4) and the core_clk trunk in the band
above the macros (50ecf5c). The beat assembler change of 2fb17fc is not in
it. The figures below were read from the run's stage reports while its GDS
and view stages ran; the run was ended by the session's stop, so the
project's own layout checks and the sign-off command gave no result.

1. Results
==========

The stage figures of runs 30 and 31 are listed below.

=====================================  ==================  ==================
Figure                                 Run 30 (39b8fbd)    Run 31 (50ecf5c)
=====================================  ==================  ==================
core_clk WNS after placement, SS       +1.2 ps             -33.6 ps
setup WNS after the tree's repair, SS  -113.9 ps           -88.4 ps
global route overflow                  223, then 205       17, then 12
setup WNS after global route, SS       -124.8 ps           -104.0 ps
detailed route violations              0                   0
ECO start, extracted, setup SS         -661.7 ps           -412.8 ps
after the ECO, setup SS                -423.6 ps           -143.5 ps
after the ECO, hold FF                 -51.4 ps            -6.5 ps
SLVT share after the ECO               10.2%               9.0%
=====================================  ==================  ==================

The global route still left overflow, so its repair ran on placement
parasitics. Setup at SS after the ECO is better than run 19's -201.0 ps
before its ECO, and still misses.

2. Not checked
==============

The clock and port checks (core_clock, tx_window, rx_skew), the scan shift
and four-state simulations and the sign-off command did not run on this
database. Clock insertion and skew on routed parasitics are therefore not
known for this run.
