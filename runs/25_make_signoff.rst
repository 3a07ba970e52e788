.. ===========================================================================
.. 25_make_signoff.rst -- make signoff of the connection state floorplan
.. ===========================================================================

======================================================
Run 25: make signoff of the connection state floorplan
======================================================

Run 25 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean
export of 25a6960, started on an empty build folder with a 32 GB swap
file. It ran alone on the machine's 15 cores. Twelve threads were chosen
so that the stages up to the sign-off run could fit in one working day,
and every stage stamp holds that thread count, so the run repeats only at
12 threads.

1. Placement and clock tree
===========================

Synthesis, floorplan and power grid took 6 minutes and placement 40. The
placed figures equal the CI rehearsal of 3e27de6 at 4 threads, whose
floorplan is the same.

==================================  ===================
Figure after placement              Run 25 (25a6960)
==================================  ===================
synthesized cells                   125,521
TX pins (ideal tx_fclk) at SS       -133.8 ps
TNS at SS                           -2.9 ns
cell area                           20,799.8 um2
utilization                         55.4%
==================================  ===================

The tree stage took 6 minutes and its repair 39. Arrivals on the M5 wire
estimate are listed below.

==============================  ======================================
Group                           Arrival at SS (ps)
==============================  ======================================
trunk level 3 outputs           232.6 to 255.3
tap tree registers (18,185)     315.0 to 353.2, mean 338.0
gated branches (259 gates)      up to 376.1
macro clock pins (17)           303.6 to 321.5
TX leaf (44 registers)          290.0 to 293.0
==============================  ======================================

The setup repair began at -220.9 ps over 2,295 endpoints (bank 2's tail
gate enable) and ended at -34.3 ps over 109 endpoints by its own count,
-35.3 ps in the stage's timing report. Func hold repair
inserted 1,831 buffers and shift hold repair 747. The database holds
145,608 instances.

2. Global route
===============

The stage took 89 minutes, of which the router's 15 iterations took 24.
It left 49 overflowed edges in 44 gcells:

.. code-block:: text

   M2              854015        449908           52.68%             1 /  0 /  4
   M4             1553690        845551           54.42%             1 /  0 / 14
   M6             1586515        752964           47.46%             1 /  0 / 30
   Total          8832396       3376795           38.23%             3 /  1 / 49

Of the 44 gcells, 33 lie at x 390 to 430 um, where routes from the
datapath into bank 2's channel cross the context column (finding F1 of
the floorplan review), and 11 at x 240 to 260 um. The stage removed the
274 hold buffers between the RX pins and their capture flops, and its
setup repair went from -54.6 to -43.3 ps (bank 3's head gate enable) on
placement parasitics, -43.5 ps in the stage's report. Hold repair
inserted 102 buffers, and core_clk hold ended at +10.0 ps at SS. The
TX pin figures of the stage's summary (-107.5 ps setup, -183.9 ps hold at
FF) come from a session with both corners loaded, which misjudges them.

3. Detailed route
=================

The detailed route began at 23:28 and peaked at 47.8 GB, with up to
16 GB in swap. Its first passes are listed below against runs 19 and 23.

=====  ============  ============  ============  ==============
Pass   Run 19        Run 23        Run 25        Run 25 time
=====  ============  ============  ============  ==============
0      56,796        72,156        66,966        32 min
1      10,713        17,720        14,845        36 min
2      7,821         14,498        12,664        32 min
3      405           2,233         1,148         16 min
4      3             1,634         288           2.5 min
5      --            1,541         226           1 min
6      --            1,499         207           1 min
7      0             stopped       201           2 min
8      --            --            197           1.5 min
9      --            --            193
10     --            --            175
11     --            --            168
12     --            --            164
13     --            --            156
14     --            --            154
15     --            --            147           about 4 min
=====  ============  ============  ============  ==============

Run 23 stalled at about 1,500 violations over the PSN state register file.
Run 25 goes below 200 but then loses only a few violations a pass, and
its later passes take about 4 minutes each. It was still in pass 16 of
at most 64 when this record was written, and it ends with the landing,
so no 6_route.odb of it exists. The
router's report after pass 8 (6_droute_drc.rpt-8.rpt) puts 178 of the
197 on M6 at spacing to the supply, and locates them:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net33380 net:VSS
           bbox = (249.4290, 31.4190) - (249.4830, 31.4880) on Layer M6

=================================  =============  ======================
Place                              Violations     Against the supply
=================================  =============  ======================
x 240 to 253 um, y 0 to 70 um      149            143 (at x 245 and 249)
x 390 to 414 um                    48             35 (at x 395 and 399)
=================================  =============  ======================

Both places are the columns of small macros whose stacks stand on every
stripe pair (the register files at x 244.1 to 252.4 um and the context
column at x 395.4 to 412.1 um). The violations sit against the stacks'
M6 pads, where east-west wires cross these columns, so the pads are the
obstacles that the router does not resolve. A probe on the run's
3_pdn.odb read the pads and the M6 tracks:

=====================================  ==================================
Item                                   Value (database units, 1,000/um)
=====================================  ==================================
M6 tracks                              y = 16 + 64 k, wires 32 wide
stack pad on M6                        54 x 54
a VSS pad of the PSN state file        y 35,205 to 35,259, at x 249,429
tracks that the pad takes              35,216 (under the pad) and 35,280
                                       (5 from the pad, against 32)
pads per net over a register file      44 a net, one every 768 in y
=====================================  ==================================

Each pad therefore takes two M6 tracks. Over the register files the VDD
and VSS pads stand in two columns 384 apart in y, so a wire that crosses
the column finds a pad every six tracks, and a third of the column's M6
tracks are lost. The global router counts a pad as one track, so it
overstates the column's capacity. Over the banks the stacks stand on
every fourth pair, and the same loss is a twelfth. Run 23's
trials had shown that the stacks barely change the global router's M6
resource, which is why they were kept for the IR drop; the detailed router
sees them. This is finding F1 of the floorplan review, and it covers the
register file column too.

4. Not reached
==============

The ECO, final, GDS and view stages, the project's own checks and the
whole sign-off run did not run on this database. Routed figures for the
clock insertions, the RX spread, the TX window, the IR drop and sign-off
timing are therefore not measured by this run. The kept build folder
holds every database up to 6_groute.odb, so ``make signoff THREADS=12``
in the same export starts again at the detailed route.
