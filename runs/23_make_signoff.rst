.. ===========================================================================
.. 23_make_signoff.rst -- make signoff of the output queue change
.. ===========================================================================

===============================================
Run 23: make signoff of the output queue change
===============================================

Run 23 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean
export of 5c283a3, on a machine with an empty build folder and a 32 GB
swap file. Its global route stage was stopped and started again three
times, with the stage scripts of aff76bd, d118c78 and 2993501, and the ECO
stage script of e0d906b was copied in before that stage. Commit 2993501
holds exactly these files, and every stage hashes its inputs' content, so
the run goes on as ``make signoff`` of that commit. Beside it ran the CI
rehearsal of 5c283a3 (4 threads, nice 10), trials of the ECO stage and of
the project's own checks on the tree database, and two global route trials
(3 threads each).

1. Synthesis and placement
==========================

The output queue change (5c283a3) makes the queue's zero fields constant
in the RTL, so synthesis now drives 30 TX pins from tie cells and keeps 43
TX data registers. The figures are listed below against run 21.

==================================  ===================  ===================
Figure                              Run 21 (74e85f5)     Run 23 (5c283a3)
==================================  ===================  ===================
synthesized cells                   125,659              125,521
synthesized area                    17,288.7 um2         17,285.0 um2
SLVT share after synthesis          10.0%                9.6%
placement, core_clk WNS at SS       +1.3 ps              +1.7 ps
placement, TX pins (ideal tx_fclk)  -128.8 ps            -84.4 ps
placement, TNS                      -2.9 ns              -3.1 ns
utilization after placement         54.7%                55.0%
==================================  ===================  ===================

Synthesis and floorplan took 4 minutes, the power grid 3 and placement 36.

2. Clock tree and its repair
============================

The tree stage took 5 minutes and its repair 25. Arrivals on the M5 wire
estimate are listed below.

==============================  ======================================
Group                           Arrival at SS (ps)
==============================  ======================================
trunk level 3 outputs           233.4 to 255.1
tap tree registers              305.0 to 353.0, mean 337.9
gated branches                  up to 367.2
macro clock pins                301.2 to 321.0
TX leaf (44 registers)          285.3 to 288.1
==============================  ======================================

The repair began at -164.2 ps over 2,322 endpoints and ended at -143.5 ps
over 68 endpoints, TNS -6.2 ns. Shift hold repair inserted 1,756 buffers
and func hold repair 841, and core_clk hold ended at +14.9 ps at SS. The
database holds 144,112 instances.

The project's own checks were run on this database with the platform's
wire estimate, which is slower on clock wires than the tree's M5 estimate.
These are estimates, not sign-off figures.

=====================================  ==========================  ========
Check at SS unless noted               Result                      Limit
=====================================  ==========================  ========
core_clk insertion                     461.3 ps (mean 428.8 ps)    350 ps
core_clk skew, late and early          80.8 and 65.2 ps            80 ps
RX capture spread, lane 0              217.8 ps late, 195.2 early  150 ps
RX capture spread, lane 1              156.9 ps late, 139.2 early  150 ps
RX capture spread at FF                103.9 and 89.3 ps           150 ps
rx_fclk insertion                      228.4 and 223.9 ps          350 ps
TX pin window                          -18.5 to +6.2 ps            120 ps
tx_fclk insertion                      559.7 ps                    420 ps
=====================================  ==========================  ========

3. Two causes found on the tree database
========================================

The worst path after the repair ends at bank 3's address register. Its
last buffer drives one wire of 367 um, from x = 143 um to the bank 3
channel at x = 510 um:

.. code-block:: text

       1   65.2   31.6   34.1  928.8 ^ place17671/Y (BUFx16f_ASAP7_75t_SL)
                 886.8  293.9 1222.7 ^ u_reorder.u_bank3.macro_address[6]$_DFF_P_/D
                             -143.5   slack (VIOLATED)

``report_check_types -max_slew`` listed no violation on that database
until ``set_max_transition 320`` was set on the design: the timer applies
the cells' 320 ps limit at output pins only, so no repair saw the 887 ps
at the register's input. The same report then also listed the bank 2 and
3 gate copies' scan enables at up to 1.35 ns. Commit aff76bd sets the
limit in the global route stage for its repairs.

The RX capture spread comes from hold buffers. The tree stage's shift hold
pass put an HB4xp67 on 266 of the 274 RX inputs, because the shift
constraints let the inputs change at the clock edge. Placed outside the
lane fence, the buffer on rx0_data[62] added 191.7 ps, while rx0_data[72]
had none:

.. code-block:: text

       1    9.7  230.8  191.7 1049.3 ^ hold33210/Y (HB4xp67_ASAP7_75t_R)
       1    0.7   20.4   78.6 1127.9 ^ input30760/Y (BUFx2_ASAP7_75t_R)

Func hold at these flops has over 200 ps to spare, so commit d118c78
removes every hold buffer between an RX pin and its capture flop in the
global route stage, and stops (FLW-0157) if one remains. Run 23's stage
removed 266. The cause itself is fixed in the shift constraints (inputs
change 1.0 to 2.0 ns after the clock, 7d68316), and the slew limit moves
into the constraints for every stage (9585036). Both were taken back out
in 2b6088b, because they change the inputs of every stage and would have
rebuilt run 23 from placement. They return once run 23 has been signed
off.

4. Global route
===============

Global routing left overflow after 15 iterations, far more than run 21's
366 edges. The router's final report:

.. code-block:: text

   M2              854128        447433           52.38%             4 /  0 / 157
   M3             1691349        753015           44.52%             0 /  2 /  2
   M4             1553490        857924           55.23%             3 /  0 / 225
   M6             1586697        697502           43.96%             3 /  0 / 781

The overflow lies at x 220 to 260 um, most of it over the PSN state
register file (x 226 to 235 um, y 2 to 36 um) and beside the ack retry
RAM, where east-west routes at low height can cross only on M6
(runs/congestion_run23.png). Two trials routed run 23's tree database
globally with the small macros' via stacks thinned out again:

======================================  ===============  =================
Via stacks on the register files and    Overflow after   M6 resource
128x64 RAMs                             15 iterations
======================================  ===============  =================
every stripe pair (run 23 itself)       1,165            1,586,697
every second pair                       1,093            1,587,005
every fourth pair (as in run 18)        1,228            1,587,163
======================================  ===============  =================

The stacks barely change the router's M6 resource or the overflow, so
they are not the cause, and they stay for the IR drop. Runs 21 and 23
share the floorplan, grid and router settings and differ in the output
queue change and in placement, which puts the cause in the placement
around the connection state column. The next floorplan needs a route for the
traffic at low height across that column.

With overflow left, the repair used placement parasitics. In the stage
of d118c78 it began at -77.9 ps (the commit unit's skid gate enables, from
axi_wready) and ended at -113.5 ps, again at bank 3's address register:
the repair inserted a buffer (wire35695) beside the driver, which still
drove the whole wire (263.0 ps, 793.5 ps of slew), so the limit of
aff76bd alone did not repair this net. On that database with placement
parasitics, ``repair_design -max_wire_length 175`` found 130 long wires,
inserted 132 buffers and took the path from -90.4 to +32.4 ps (-25.9 ps
worst). Commit 2993501 adds the bound to the stage, and the stage ran
again from its start. The global route repeated exactly (1,165 edges,
1,634,024 vias). This time repair_design inserted 128 buffers in 127
nets, and setup repair went from -77.9 to -84.7 ps and removed 25
buffers. The worst path then ends at bank 3's address bit 4, whose last
buffer again drives the whole wire:

.. code-block:: text

       1   58.4   30.6   42.7 1002.3 ^ place17665/Y (BUFx16f_ASAP7_75t_SL)
                 713.8  236.5 1238.8 ^ u_reorder.u_bank3.macro_address[4]$_DFF_P_/D
                             -85.3   slack (VIOLATED)

The setup repair's buffer removal runs after the wire repair, so it can
undo it; a wire repair after the setup repair, or setup repair without
buffer removal, is the next step. Hold repair inserted 250 buffers in
both attempts.

======================================  ==============  ==============
Figure after the global route stage     d118c78         2993501
======================================  ==============  ==============
core_clk setup WNS at SS                -114.1 ps       -85.3 ps
core_clk hold WNS at SS                 +10.1 ps        +10.1 ps
overflow (router, all layers)           1,165           1,165
instances                               144,135         144,256
stage time                              60 minutes      63 minutes
======================================  ==============  ==============

The TX pin figures of this session (-134.1 ps setup, -119.7 ps hold at
FF) come from a session with both corners loaded, which misjudges them;
the one-corner check judges them.

5. Detailed route
=================

A detailed route began at 11:21 on the database of d118c78 and was
stopped in its guide processing, when the stage was run again with
2993501. The detailed route of 2993501's database began at 13:26 and
was stopped in its pin access when the machine was shut down.

The build folder was kept, and ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` of the same files (checked equal to 2bc8c11 by
``diff``) took the run up again at the detailed route the next day, at
14:28. Its passes are listed below.

======  ==========  =======  ==========================================
Pass    Violations  Time     Memory
======  ==========  =======  ==========================================
0       72,156      35 min   47.0 GB peak, 16 GB in the swap file
1       17,720      42 min
2       14,498      31 min
3       2,233       28 min
4       1,634       6 min
5       1,541       5 min
6       1,499       5 min
======  ==========  =======  ==========================================

From pass 4 on the count fell by 2 to 6% a pass. The router's table of
pass 6 puts nearly all that is left on M6, where the global route had
overflowed:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing        3      0     10      0     31      0     12      0    644      0
   Short               31      4     15      0     28      0      9      4    330      0
   eolKeepOut          21      0     14      0     29      0     60      0    127      0

At five minutes a pass, the 57 passes left to the stage's limit of 64
would have ended after the session, and the violations left on M6 would
have failed the sign-off DRC. The run was stopped by hand in pass 7, at
17:14, so that the cores and the memory went to the floorplan trials of
run 24 (runs/24_connection_state.rst). No routed database was written.

6. Not run
==========

The detailed route did not finish, and the ECO, final, view and sign-off
stages and the project's own checks on the routed database were not
reached, so runs/signoff.csv still has no row. The floorplan change that
followed (3e27de6, runs/24_connection_state.rst) routes the placed design
globally with 48 overflowed edges instead of 1,180. It changes every
stage from the floorplan on, so the next ``make signoff`` starts from
synthesis.
