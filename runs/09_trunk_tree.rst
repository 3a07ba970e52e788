.. ===========================================================================
.. 09_trunk_tree.rst -- designed core_clk trunk against the tree builder
.. ===========================================================================

=====================================
Run 09: designed core_clk trunk
=====================================

Run 05 showed two causes of the core_clk tree's spread: the tree builder
balanced the register tree against the gated branches, which put about
200 ps of delay buffers ahead of every register, and some leaves stretched
along the narrow bank channels. The clock tree stage was rewritten to build
the trunk of section 9 of the specification, and both trees were built on
the same database, the placed block of the CI rehearsal of 2d9ddb9, at 4
threads. The trees were judged with the project's checks, one corner a
session, with parasitics estimated from placement. The repair stage was
not run on the new tree.

The trunk is a binary tree of BUFx24 SLVT buffers at mid height (y =
58.5 um), four levels from the core's centre, with 16 tap nets one for
each 35.2 um column. The tree builder builds the tap trees and the gated
branches from those nets only, so gated branches are no longer balanced
against the registers. Macro pins, gate groups and the TX leaf get their
own buffers, fed from the trunk or tap-tree net whose arrival suits them.
The stage's tap report gives the spread by group:

.. code-block:: text

   group                                   sinks    min     mean     max
   registers                               18175   389.9   456.4   495.8
   macros                                     17   414.3   440.1   463.9
   tx_leaf                                    44   472.2   473.6   475.2
   u_reorder.u_bank3.u_head_gate.u_icg       256   420.0   461.5   509.8
   u_commit.u_aligner.u_a_gate.u_icg         349   405.6   436.2   502.3

The figures of both trees are given below.

===============================  ==========  ===================  ===================
Check (estimated parasitics)     Limit       Tree builder alone   Designed trunk
===============================  ==========  ===================  ===================
core_clk insertion (mean), SS    350 ps      572.1 (435.2) ps     509.8 (455.3) ps
core_clk skew late, early, SS    80 ps       213.2, 177.9 ps      128.8, 106.7 ps
tx_fclk insertion, SS and FF     420 ps      703.6 ps, not run    691.0, 477.7 ps
TX pin window (late), SS         +-120 ps    -77.5 to -11.6 ps    -77.5 to -11.6 ps
RX spread lane 0, lane 1, SS     150 ps      53.8, 46.3 ps        53.3, 48.0 ps
rx_fclk0, rx_fclk1 insertion SS  350 ps      201.3, 204.4 ps      218.1, 220.0 ps
stage run time, 4 threads        --          5 min                10 min
===============================  ==========  ===================  ===================

The skew fell by 84 ps, and the insertion by 62 ps, but both limits are
still missed. The latest sinks are the two widest gated branches, and the
earliest a gate tap of the counters that no later feed could reach. The
far registers lie about 420 um of wire from the pin, which costs about
285 ps on the checks' wire estimate (the platform's 51 ohm/um) before any
buffer or derate. The rx_fclk trees are now built in the same call as the
tap trees, because a second call in one session stops (CTS-0065), and
their insertion rose by 17 ps.

Not checked in this run: setup of the clock gate enables, which the moved
gates lengthen, and the hold buffers that the repair would add. Open for
the tree: splitting the two wide gated branches, and a delay buffer for a
gate tap that no feed reaches late enough.
