.. ===========================================================================
.. 31_floorplan_trunk.rst -- register files side by side, trunk above the macros
.. ===========================================================================

======================================================
Run 31: register files side by side, trunk in the band
======================================================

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

2. Clock, port and simulation checks
====================================

The session's stop ended the run before ``make signoff`` reached its own
checks. They were run afterwards on the run's final database and netlist,
with the same scripts that ``make own_checks`` runs (checks/rx_skew.tcl,
checks/tx_window.tcl and checks/core_clock.tcl at SS, by hand, and
checks/scan_shift.sh and checks/four_state.sh). The FF checks and
cell_mix had run inside the make before the stop. The figures are listed
below against run 30 and run 19.

=====================================  ===========  ===========  ===========
Figure (routed, extracted)             Run 19       Run 30       Run 31
=====================================  ===========  ===========  ===========
core_clk insertion, SS                 568.1 ps     597.6 ps     392.1 ps
core_clk skew, SS, late                197.0 ps     202.8 ps     112.4 ps
core_clk skew, SS, early               --           170.6 ps     82.7 ps
tx_fclk insertion, SS                  668.5 ps     728.7 ps     541.2 ps
tx_fclk insertion, FF                  --           527.0 ps     347.1 ps
TX pin window, SS                      --           -61.7 to     -80.3 to
                                                    -20.3 ps     -61.1 ps
RX capture spread, SS late, lane 0/1   --           105.0,       96.6,
                                                    115.1 ps     152.2 ps
RX capture spread, FF late, lane 0/1   --           56.4,        48.8,
                                                    73.7 ps      78.8 ps
rx_fclk insertion, SS, lane 0/1        --           212.0,       228.0,
                                                    229.4 ps     232.5 ps
=====================================  ===========  ===========  ===========

The trunk in the band cut core_clk insertion by 205 ps and skew by 90 ps
against run 30, and tx_fclk insertion by 188 ps, but all three still
miss (350, 80 and 420 ps); the pin window passes at both corners. The
scan shift through all 8 chains and the four-state reset check pass.

Lane 1's capture spread at SS (late) misses at 152.2 ps, where run 30
passed. The widest offset is rx1_data[40] at 1020.0 ps data arrival
against 867.6 ps at rx1_ctrl[4]:

::

       1   18.8   84.7   46.8  876.8 ^ rx1_data[40] (in)
       1   22.9  187.8  112.7  989.5 ^ input29271/Y (BUFx2_ASAP7_75t_R)
                 203.9   30.5 1020.0 ^ u_front.u_lane1.capture_data[40]$_DFF_P_/D

The port buffer stood at x 376.8 um, outside the lane fence (333.0 to
375.0 um), 31.5 um from its pin at 345.2 um. The place log shows why:
``Fences: 30 port buffers joined`` (185 in run 30), and detailed placement
failed on 85 instances, 71 of them input buffers, which the wider search
then put in a cluster east of lane 1's fence. The fence join knew
instances by database handle, and timing-driven global placement deletes
the buffers of its virtual repair, so the port buffers that buffer_ports
created took handles that were already known and were skipped. On the
run's 4_place_global.odb, with 300 buffers deleted before buffer_ports,
none of the 296 new input buffers was new by handle and all were new by
name. 2b11639 keys the join by instance name.

3. Not checked
==============

The sign-off command did not run on this database.
