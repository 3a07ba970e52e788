.. ===========================================================================
.. 13_gate_cloning.rst -- wide clock gates cloned before the tree
.. ===========================================================================

=============================================
Run 13: wide clock gates cloned before the tree
=============================================

Run 11's worst setup endpoint after repair was the enable of the bank 3
head gate, at -159.3 ps. Its path on the tree database shows why:

.. code-block:: text

   376.5 ^ u_reorder.u_reader.running$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
  1155.3 ^ u_reorder.u_bank3.u_head_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
  -162.1  963.2   library setup time
          -487.8   slack (VIOLATED)

The gate drives 256 registers through a tree of three levels, so its tap
was fed from the second trunk level, 214 ps after the clock edge, while
the launching register is clocked at 376 ps. The enable loses those 162 ps
on top of the gate's own setup time. The wide aligner and bank gates have
the same shape, and they were also the latest branches of the tree.

The tree stage of da6a290 clones every core_clk gate with more than 40
registers, one copy for each group of about 40 registers, split by
location. The copies share the enable and the test enable. Run 13 applies
it to run 11's placed database, which gives the same figures as run 12's,
with the tree stage at 3 threads and the repair stage at 2 threads. The stage reported:

.. code-block:: text

   Wide gated branches: 19 gates, 118 copies
   core_clk sinks: 18175 registers, 44 TX registers, 175 clock gates, 17 macro pins
   Clock gates: 175 on 24 gate taps
   Tap trees: mean register arrival 456.4 ps with the taps fed

The figures below compare the two runs. The arrivals come from the
stage's own report (5_cts_taps.rpt, SS, estimated parasitics), and the
setup figures from the repair stage's log.

========================================  ==================  ==================
Figure (SS, estimated)                    Run 11              Run 13
========================================  ==================  ==================
latest gated branch (max arrival)         577.2 ps            526.8 ps
earliest register                         391.7 ps            389.9 ps
register arrival, mean and max            459.1, 498.7 ps     458.2, 498.7 ps
spread of all core_clk sinks              185.5 ps            136.9 ps
setup WNS before repair                   -487.8 ps           -719.8 ps
setup WNS after the first pass            -296.4 ps           -142.2 ps
endpoints left after the first pass       485                 273
setup WNS after two passes                -159.3 ps           -106.4 ps
endpoints left, TNS after two passes      334, -43.6 ns       118, -33.6 ns
shift hold before hold repair             -43.7 ps, -17.0 ns  -41.2 ps, -18.4 ns
========================================  ==================  ==================

Before repair the slack is worse, because each gate's enable now drives
up to eight gates across its bank on one unbuffered net; the first repair
pass buffers those nets. After two passes the worst endpoint is the enable
of a 32-register gate of the response unit
(u_commit.u_responses.g_entry[15].u_gate.u_icg), which is not cloned.

Shift hold before its repair is about the same, 7,640 endpoints against
7,610. The repair was stopped during the shift hold repair to free the
cores for a CI rehearsal, so the functional hold repair, the instance
count and the project's checks on this tree (checks/core_clock.tcl) are
not measured. The core_clk limits of 350 ps insertion and 80 ps skew are
still missed.
