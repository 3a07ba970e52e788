.. ===========================================================================
.. 11_trunk_tree_repair.rst -- trunk tree and repair on the fenced placement
.. ===========================================================================

=================================================
Run 11: trunk tree on run 10's placement, repair
=================================================

Run 11 builds the trunk tree of run 09 (flow/5_cts.tcl of 290f7f8) on run
10's placement, in which the lane fences hold their read multiplexers, and
repairs it with flow/5_cts_repair.tcl, at 4 threads on a clean export of
f052f48. The stage reported:

.. code-block:: text

   core_clk sinks: 18175 registers, 44 TX registers, 57 clock gates, 17 macro pins
   Trunk: 4 levels, 16 taps every 35.2 um at y 58.5
   Clock gates: 57 on 12 gate taps
   Tap trees: 5 padded, mean register arrival 453.0 ps
   Tap trees: mean register arrival 457.2 ps with the taps fed

The project's checks on the tree, at SS with estimated parasitics, gave
the figures below. The tree is worse on this placement than on run 09's:
the latest sinks are the aligner's gated branch (u_commit.u_aligner.
previous_clk, 256 registers), so the wide gated branches, not the trunk,
set the skew.

===============================  ==========  ===================  ===================
Check, SS, estimated             Limit       Run 09 (run 05's     Run 11 (run 10's
                                             placement)           placement)
===============================  ==========  ===================  ===================
core_clk insertion (mean)        350 ps      509.8 (455.3) ps     577.2 (463.2) ps
core_clk skew late, early        80 ps       128.8, 106.7 ps      185.5, 155.2 ps
tx_fclk insertion                420 ps      691.0 ps             697.8 ps
TX pin window (late)             +-120 ps    -77.5 to -11.6 ps    -80.3 to -27.0 ps
===============================  ==========  ===================  ===================

The setup repair of the tree stage compares with run 08, whose tree was
built by the tree builder alone on run 05's floorplan:

============================================  ===================  ===================
Figure (SS, estimated)                        Run 08               Run 11
============================================  ===================  ===================
setup WNS before repair                       -756.7 ps            -487.8 ps
setup WNS after two passes                    -383.8 ps            -159.3 ps
endpoints still violating after the passes    2,310 (pass 1)       334
worst endpoint                                bank 3 head gate     bank 3 head gate
shift hold endpoints before hold repair       5,191 (-139.7 ps)    7,613 (-43.7 ps)
============================================  ===================  ===================

The hold repair was still running when this record was written, so the
hold figures after repair, the instance count and the checks on the
repaired database are not measured. Global and detailed route of this
run were queued behind it and did not run in this pass.
