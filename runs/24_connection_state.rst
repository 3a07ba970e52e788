.. ===========================================================================
.. 24_connection_state.rst -- floorplan trials for the connection state column
.. ===========================================================================

========================================================
Run 24: floorplan trials for the connection state column
========================================================

Run 23's global route overflowed on 1,165 edges over the PSN state register
file, and its detailed route stalled near 1,500 violations on M6 in the
same place (runs/23_make_signoff.rst). Run 24 is a set of placement trials
that look for the cause and its fix. Every trial starts from run 23's
synthesized netlist (5c283a3, 125,521 cells) with the constraints and
repair settings of afe2f1c, runs the floorplan, power grid and placement
stages at 3 threads beside run 23's detailed route, and is then routed
globally by a probe with the route stage's layer adjustments and 15
iterations, without the clock tree. The same probe on run 23's own
placement is the baseline.

1. Cause
========

The probe's guides on run 23's global route database were counted where
they cross x = 230 um, the PSN state register file. Of the 2,668 signal
nets that cross there, 1,486 join the sequence channel (x 170 to 217 um)
to the datapath. The registers in each region show why: the ack unit's
per-connection state, a fifth of the cell area (4,002 um2 with the logic
that only its registers feed), was split by the placer, with 3,092 of its
registers in the sequence channel and 1,260 east of the connection state
column. The column itself was three macros wide (descriptor, register file
and context RAMs side by side), so the routes between the halves could
cross it at low height only on M6.

==============  ===============================================
Height (um)     Guides crossing x = 230 um (M2, M4, M6)
==============  ===============================================
0 to 36         about 100 a 6 um band, nearly all on M6
36 to 42        about 400 (the only rows between the macros)
42 to 84        80 to 110 a band, on M6
84 to 114       about 400 a band (the north band of rows)
==============  ===============================================

2. Trials
=========

Two kinds of change were tried. The first keeps the macros and fences the
ack unit in one piece in the datapath above the lanes, beside the ack
retry RAM and the TX pins. The second keeps the logic free and changes
the macro columns.

=============================  ============================================  ==========  ============
Trial                          Placement                                     core_clk    Overflow
=============================  ============================================  ==========  ============
run 23's placement (baseline)  as run 23                                     +1.7 ps     1,180
ack fence, x 262 to 361 um,    the placer raised the fence's density to      -446.5 ps   not routed
sized at 62%                   0.68; the legalizer found no site for one     all clocks
                               register (DPL-0017), and its retry packed
                               the fence's cells against the fence edges
                               (33% more wire)
ack fence, x 262 to 387 um,    legal at the first attempt (2% more wire);    -312.7 ps   5,145, at
sized at 56%                   the decoders in front of the fence take       all clocks  x 260 to 300
                               inputs from outside it and were pushed to
                               its edge, so the NAK enable paths leave the
                               fence and return
same, with the logic that      stopped before global placement, when the     not run     not run
feeds only the fence added     cores were needed for the next trial
context and ack retry RAMs     legal at the first attempt (3% more wire)     +0.1 ps     48
beside bank 2, register
files in one narrow column
(3e27de6)
=============================  ============================================  ==========  ============

The ack fence moved the congestion from the register file to the fence's
west edge and made it worse, so it was given up. The macro change removes
the cause: with the descriptor pair stacked against bank 1 and the two
register files stacked in one 8.36 um column, rows stand free above
67.9 um at the column, and the context and ack retry RAMs no longer form
a third column. The router's final report for it:

.. code-block:: text

   M2              855591        416587           48.69%             1 /  0 /  5
   M4             1553690        798962           51.42%             1 /  0 /  9
   M6             1586515        813500           51.28%             1 /  0 / 32
   Total          8833972       3241939           36.70%             3 /  2 / 48

Of the 48 edges, 35 lie at x 400 to 420 um beside the moved RAMs and 12
at x 240 to 260 um (runs/congestion_run24.png). The same probe gave 1,180
on run 23's placement (M6 800, M4 267, M2 110). After placement the
macro change leaves TNS at -2.9 ns (run 23: -3.1 ns), utilization at
55.4%, and the TX pins at -133.8 ps against an ideal tx_fclk (run 23:
-84.4 ps). The floorplan check passes on its placed database, and
``signoff run --early`` on it passes (4 checks). The layout picture is
runs/layout_run24_placed.png.

3. Constraints
==============

The CI rehearsal of afe2f1c (4 threads, HOME unset) failed one step:
``signoff run --early`` found the shift inputs' minimum delay of 1.0 ns,
which 7d68316 had set, against its rule that it be at most 0:

.. code-block:: text

   FAIL  sdc          24 of 25 items passed, 141 s
           fail input_delay/shift: axi_awready, axi_bresp[0], axi_bresp[1] and 293 more: [1, 2] ns as written at SS (min at most 0, max at least 2)

Commit 8ab8976 sets the minimum back to 0. The same early run on the
rehearsal's placed database then passed. The RX hold buffers that the
tree stage's shift repair inserts are still removed in the global route
stage (d118c78).

4. Clock tree of the macro change
=================================

The placed database of 3e27de6's trial was taken on through the tree
stage and its repair at 8 threads, with the constraints of 8ab8976
(the stage scripts run by hand, as ``make`` would have placed it again).
The tree's M5 estimate puts the registers at 315.0 to 353.2 ps (mean
338.0 ps) and the TX leaf at 290.0 to 293.0 ps. The repair's figures,
from its summary and path reports at SS with placement parasitics, are
listed below against run 23.

==================================  ===================  ===================
Figure after the tree's repair      Run 23 (2993501)     Run 24 (3e27de6)
==================================  ===================  ===================
core_clk setup WNS                  -143.5 ps            -35.3 ps
TNS, TX pins included               -6.2 ns              -5.1 ns
core_clk hold WNS                   +14.9 ps             +14.9 ps
shift and func hold buffers         1,756 and 841        1,830 and 749
instances                           144,112              145,609
==================================  ===================  ===================

The worst core_clk path runs from the sequence unit's command register
(u_sequence.cmd_op[1]) to bank 2's tail clock gate enable. The TX pins
read -97.6 ps setup and -174.2 ps hold at FF in this
two-corner session, which misjudges them; the one-corner check was not
run. The global route stage of e35ac1d's flow then routed this database
at 8 threads. After 15 iterations 37 edges overflowed, against run 23's
1,165 at the same point:

.. code-block:: text

   M2              854016        448006           52.46%             1 /  0 /  1
   M3             1691295        767036           45.35%             0 /  2 /  2
   M4             1553690        843122           54.27%             1 /  0 / 11
   M6             1586515        757060           47.72%             1 /  0 / 23
   Total          8832397       3368742           38.14%             3 /  2 / 37

Of them, 25 lie at x 400 to 420 um, where routes into bank 2's channel
cross the context column (design review finding F1). The stage's repair
had not ended when this record was written, and was stopped with the
session.

5. Not run
==========

No trial went through detailed routing or sign-off when this record was
written. The fence trial with the feeding logic was not
measured. The trials ran at 3 threads, and ``make`` runs at 8, so the
placement of 3e27de6 in a ``make signoff`` run will differ in detail.
