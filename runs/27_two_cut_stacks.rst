.. ===========================================================================
.. 27_two_cut_stacks.rst -- flow trial of two-cut stacks and shift RX inputs
.. ===========================================================================

===============================================
Run 27: two-cut macro stacks, flow trial
===============================================

Run 27 is ``make groute THREADS=8`` in a clean export of cc08b77's RTL
with the flow and constraint changes of e8a4b17 and 27474c2, started at
16:58 while the receive-path changes of the RTL were being made. Against
run 26 it changes the following:

* every macro via stack has two cuts a via (``macro_stack_columns 2``),
* the context and ack RAMs keep their stacks on every second stripe pair,
  so the global route derate stays over the register file column only,
* the layout stages bar the xp sizes except the HB delay cells,
* the shift constraints first cut hold from the RX inputs, which failed
  the early sign-off run, and then take the RX inputs as asynchronous
  with the 940 ps crossing bound (section 2); the global route stage no
  longer removes RX hold buffers.

It was stopped in the global route stage's repair, once its overflow was
known, to give its cores to the layout of the changed RTL (run 29).

1. Power grid and drop
======================

The power grid stage removed 28 VSS stacks of two cuts over each of
bank 0's and bank 1's lower macros (PDN-0195, 212 warnings at x 49.4 and
110.9 um), so those two macros have 56 VSS stacks, like banks 2 and 3,
where one-cut stacks gave them 84. The context and ack RAMs went from 56
and 84 to 28 and 42 stacks, as intended, and the register files kept 44
a net.

The static drop of the placed database was probed at SS with a toggle
rate of 0.1, the specification's macro power and 6.64 mW in each register
file, as in run 26's probes:

==========================================  ==========  ==========
Probe                                       VDD         VSS
==========================================  ==========  ==========
run 26, flow's grid (one cut, every pair)   4.27%       3.75%
run 27, flow's grid (two cuts)              3.04%       2.51%
==========================================  ==========  ==========

The worst nodes are the PSN state register file's VDD pin and the window
bitmap's VSS pin at x 248.26 um, so the context RAMs' thinner stacks did
not move the worst node. VDD stays 0.04 points over the 3% limit at this
register file power. The flow's own estimate stage gave NaN power and an
infinite drop on this database until a1d7528 removed the port clocks
first, as the repairs do.

2. Constraints
==============

``signoff run --early`` on the power grid database failed with the first
form of the shift exception:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 207 s
           fail port_hold: 274 ports are timed against a clock for setup, with hold cut
           (give an asynchronous one a set_max_delay): rx0_ctrl[0], rx0_ctrl[1], ...

With the RX inputs out of the shift port budgets and under a
``set_max_delay`` of 940 ps with no hold check, the same early run passes
(lock not applicable outside the checkout, placement, exceptions,
constrained and sdc pass). The tree's repair then inserted 1,627 shift
and 830 func hold buffers, none of them on an RX input, against 747 and
1,832 in run 26.

Because read_sdc adds to the exceptions in force, the shift bound stayed
on the RX inputs for the rest of the tree stage, whose report showed
-42.3 ps at rx0_data[66]: the func input delay of 830 ps against the 940
ps shift bound. 0893147 removes the RX exceptions before func is read
again; a session on the placed database then times that path at
+365.8 ps setup at SS and +451.6 ps hold at FF.

3. Timing
=========

================================  ==========  ==========
Stage, SS                         Run 26      Run 27
================================  ==========  ==========
placement, core_clk               +0.1 ps     -30.4 ps
tree repair, core_clk             -35.3 ps    -56.1 ps
tree repair, instances            145,609     144,741
================================  ==========  ==========

The netlist and floorplan are run 26's, so the loss at placement comes
from barring the xp sizes in layout (the worst path ends at the reader's
fetch_data). 7f048ce lets the layout stages use them again.

4. Global route
===============

The derate now stands over the register file column alone, and the
overflow moved there:

.. code-block:: text

   M4             1553711        861667           55.46%             4 /  0 / 581
   M6             1582447        672651           42.51%             6 /  0 / 1580
   Total          8822400       3323557           37.67%            13 /  6 / 2242

==========================  ========  =========  =========
x (um)                      Run 26    Run 27     gcells
==========================  ========  =========  =========
240 to 260 (register files)  1,411     2,019      1,245
380 to 440 (context column)    561       221        193
==========================  ========  =========  =========

The overflow over the register files is spread evenly over their height
(y 0 to 68 um, about 270 to 300 in each 10 um band) and is horizontal,
so the east-west demand across that column exceeds its derated M6
capacity in every row, and the rows above 68 um take little of it. The
context column lost 60% of its overflow with half its stacks and no
derate. No detailed route was run, so whether the router clears the
register file column at this derate is not known.

5. Not run
==========

The stage's repair on placement parasitics, the detailed route and every
later stage did not run. The figures above are of the RTL before
7d1de6c.
