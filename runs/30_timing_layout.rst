.. ===========================================================================
.. 30_timing_layout.rst -- make signoff of the receive path with its timing changes
.. ===========================================================================

=================================================================
Run 30: make signoff of the receive path with its timing changes
=================================================================

Run 30 is ``make signoff THREADS=8`` in a clean export of 39b8fbd. That
commit holds all the receive-path changes and the timing changes of the
reorder buffer and the ack unit that run 29's global route called for,
with the flow of run 29. The beat assembler's pair shift (0127ddd) came
after the run had started placement and is not in this layout.

1. Synthesis and placement
==========================

Synthesis gave 143,650 cells, 21,950.0 um2 with scan and 31,058
flip-flops (SLVT 9.4%), against 141,408 cells, 21,790.7 um2 and 30,990
flip-flops in run 29. The floorplan stage
sized the core at 584.55 x 116.91 um.

==========================  ==============  ==============
After placement, SS         Run 29          Run 30
==========================  ==============  ==============
core_clk WNS                -14.7 ps        +1.2 ps
TX pins WNS                 -91.5 ps        -84.4 ps
TNS                         -3.1 ns         -2.9 ns
utilization                 54.9%           55.1%
==========================  ==============  ==============

The CI rehearsal of 7ebd342, which adds the pair shift, placed the design
at 4 threads with core_clk at -10.9 ps (u_parser.stage_valid to
u_reorder.u_links.admit_ok) and the TX pins at -85.6 ps.

2. Clock tree and its repair
============================

The tree's repair started from -74.3 ps at 1,473 endpoints, with
u_ack.word_done_last and u_ack.waiting_any worst, and ended at -54.9 ps
on its own view, after 1,064 resized cells and 64 buffers. It then put in
1,594 shift and 915 func hold buffers. The stage report gives:

=================  ==============  ==============
After the repair   Run 29          Run 30
=================  ==============  ==============
setup WNS, SS      -150.4 ps       -113.9 ps
setup TNS          -40.1 ns        -7.3 ns
hold WNS, FF       n/a             -142.0 ps
instances          159,139         162,710
=================  ==============  ==============

The FF hold figure is the TX pins in the flow's two-corner session, which
mixes the corners of tx_fclk (README, weaknesses). The tree has 366.3 ps
of insertion and 188.2 ps of skew on core_clk at SS on the stage's
estimate, against 350 ps and 80 ps.

3. Global route
===============

The global route ended with 223 overflow after the first route (M6 192,
M4 25), and 205 in 94 gcells after the repair's incremental route. Of
those, 177 lie over the register file column at x 250 to 260 um, where
the stage derates M6 by a further 25%, and 27 over the east end at x 410
to 450 um (runs/congestion_run30.png). Run 29 had 159, 144 of it over the
same column.

The repair, on placement parasitics because of the overflow, took
core_clk from -75.7 ps to -71.3 ps (138 endpoints, worst
u_ack.waiting_any). The stage report gives -124.8 ps at SS with the TX
pins and -30.0 ps of hold at SS. Run 29 stood at -164.0 ps here behind
the skid gate enables, which are now off the list of failing paths.

4. Detailed route
=================

The detailed route began at about 01:40 at 8 threads, beside two CI
rehearsals. The machine's 47 GB were full through the first three
passes, with up to 16 GB in swap, and the peak was 47.1 GB. It ended with
no violation after six passes, in 2 h 25 min:

=====  ==========  ===========
Pass   Violations  Time (min)
=====  ==========  ===========
0      70,615      38.9
1      13,245      50.9
2      10,209      36.9
3      295         17.5
4      10          1.6
5      0           0.2
=====  ==========  ===========

The antenna check of the stage reported nothing. The global route's 205
overflow over the register file column therefore routed clean, but not
at the length that the global route stage had timed.

5. Routed timing and the ECO
============================

With extracted parasitics the ECO stage starts at -661.7 ps at SS on
core_clk, against -71.3 ps after the global route stage on placement
parasitics. The worst endpoints are the sequence unit's result1,
cmd_meta, occupancy and cmd_op registers and the ack unit's
word_done_last, all in the connection state region around the register
file column:

.. code-block:: text

   u_sequence.result1[39]$_DFF_P_/D       1379.9  2041.6  -661.7 (VIOLATED)
   u_sequence.cmd_meta[95]$_DFF_P_/D      1231.3  1880.7  -649.3 (VIOLATED)
   u_sequence.occupancy_write$_SDFF_PN0_/D 1355.8 1924.5  -568.7 (VIOLATED)
   u_ack.word_done_last[23]$_DFF_P_/D     1328.3  1857.2  -528.9 (VIOLATED)

The threshold voltage swaps of the ECO took it to -493.8 ps in the first
pass and -423.6 ps from the third pass on.
Its hold passes ended at -3.9 ps at SS and -51.4 ps at FF with 331
failing endpoints, after 8,897 swaps in all (SLVT 10.2% of 154,878
cells).

A timing session on the routed database with the ECO's input SPEF
(SS) shows the cause in the worst path, from u_sequence.result1[89] to
result1[39]. Two weak drivers carry long routed nets, and the launch and
capture leaves hang from different trunk taps:

=====================================================  ===========  ===========  ==========
Stage                                                  Load (fF)    Slew (ps)    Delay (ps)
=====================================================  ===========  ===========  ==========
result1[89]/QN (SDFHx1), and its net to the next gate  40.3         526.5        224.2 + 126.6
_168946_ (AO21x1), and its net to the next gate        32.6         390.5        188.5 + 91.7
launch clock at result1[89] (east_south tap)           --           --           589.2
capture clock at result1[39] (west_south tap)          --           --           443.4
=====================================================  ===========  ===========  ==========

The paths to cmd_meta[95] and word_done_last[23] look the same (QN of an
SDFHx1 into 41 fF at 403 ps of slew, an AO32x1 into 37 fF at 423 ps).
The global route stage repaired on placement parasitics, because its
route left overflow, so nets that detour round the register file column
were never seen at their routed length, and the ECO changes only
threshold voltages. Its repair needs global route parasitics, which
needs a global route without overflow, or a post-route repair of slew
and load. The 146 ps between the two leaves is skew between the trunk's
taps at x 257.

6. Clock and port checks
========================

The project's own layout checks ran in ``make signoff`` on the final
database with extracted parasitics. Their results are listed below.

=================================  ==================  ==================  =========
Check                              SS                  FF                  Limit
=================================  ==================  ==================  =========
RX capture spread, lanes 0 and 1   105.0, 115.1 ps     56.4, 73.7 ps       150 ps
rx_fclk insertion, lanes 0 and 1   212.0, 229.4 ps     135.5, 156.8 ps     350 ps
TX pin window                      -61.7 to -20.3 ps   -29.2 to -8.7 ps    +-120 ps
tx_fclk insertion                  728.7 ps            527.0 ps            420 ps
core_clk insertion (mean)          597.6 (495.8) ps    not reached         350 ps
core_clk skew, late and early      202.8, 170.6 ps     not reached         80 ps
SLVT share                         10.2%                                   25%
=================================  ==================  ==================  =========

The scan shift simulation through every chain and the four-state
simulation pass on the final netlist. The RX capture spread passes at
both corners for the first time on a routed database (run 19 had 254.4 ps in lane 0 at SS). The core_clk tree
misses its insertion and skew, and the TX leaf follows it.

7. Not checked
==============

The pair shift of 0127ddd and the later floods of 7ebd342 are not in
this layout. No static IR estimate was made on the placed database.
The final stage wrote its database, DEF and netlist
(runs/layout_run30_final.png, with fill), and GDS, the Liberty views and
the project's own checks of section 6 followed. The sign-off command
itself had not started at the landing, so the run gives no sign-off
verdict, and no routed figure here comes from the sign-off command. The
own checks' bad-input runs and the core_clk check at FF had not reported
either.
