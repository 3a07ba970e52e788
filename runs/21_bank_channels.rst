.. ===========================================================================
.. 21_bank_channels.rst -- bank registers at their pins, VT-swap ECO
.. ===========================================================================

=====================================================
Run 21: bank registers at their pins, VT-swap ECO
=====================================================

Run 21 is ``make groute`` at 8 threads on the content of 74e85f5, in an
export of 1d38e33 into which the changed flow files were copied before
each stage ran. Stage stamps hash file content, so a clean export of a
later commit with the same stage inputs continues from its databases. Beside
it ran the ECO trials of section 4 on run 19's routed database (4 threads)
and the CI rehearsal of 9d05016 (4 threads, nice 10).

1. Causes
=========

Run 20 had shown that nothing held a bank's registers to its channel. At
4 threads the global placer put bank 0's skid registers at a median x of
377 um, against channel edges at 50 and 77 um, and the clone gates of
bank 1 followed them, with one NAND2x1 driving 17 gate enables at 1,052 ps
of slew. The tree's repair began at -633.7 ps.

Run 19's sign-off run measured 6.93% static drop on VDD at the window
bitmap register file, against 3%. The sign-off command gives that macro
6.64 mW in the workload (its Liberty power plus the specification's
0.8 mW), and the grid joined it to M9 through 11 single-cut stacks a net,
because only every fourth stripe pair kept its stack.

Two scan chain heads were driven from their scan_in pins over 330 um with
no buffer (1.12 ns of slew). The func constraints hold the scan inputs
constant, and the resizer skips constant nets.

2. Fixes
========

=========================  =====================================================
Change                     Where
=========================  =====================================================
bank registers placed      2_floorplan.tcl places each bank's 1,034 registers
at their macro pins        in its channel: write data and both skid entries of
                           a bit on the row of its wd_in pin, read data on the
                           row of its rd_out pin, address and controls at the
                           channel's middle. FIRM for global placement only.
stacks on every stripe     3_pdn.tcl keeps every pair on the register files
pair of the small macros   and 128x64 RAMs (44 and 56 stacks a net, from 11
                           and 14), every fourth on the bank and descriptor
                           macros
scan inputs buffered       buffer_test_nets lifts the case analysis on scan_in
scan reorder from the      scan_reorder.tcl follows the repair buffers from the
buffered net               port to the first scan input (74e85f5)
=========================  =====================================================

The floorplan stops when a bank register is missing or left over. On a
copy of run 21's netlist with one skid register renamed it stops as it
should:

.. code-block:: text

   [ERROR FLW-0116] Bank 0 has no register skid_tail 5.

A drop analysis of the floorplan with the sign-off run's macro powers and
no cell power (a trial outside the flow, not a sign-off figure) gave a
worst drop at the window bitmap four times lower with the new stacks. The
descriptor macros became the worst point, at about the same drop.

3. Run 21 up to the tree
========================

The stages' own figures are listed below. Slack is at SS with estimated
parasitics.

======================================  ==========================================
Stage                                   Result
======================================  ==========================================
synthesis                               125,659 cells, 17,288.7 um2, SLVT 10.0%
floorplan                               1,034 registers placed in each bank channel
placement, core_clk                     +1.3 ps after repair (-151.7 ps when the
                                        repair began)
placement, TX pins (ideal tx_fclk)      -128.8 ps, TNS -2.9 ns
placement, utilization                  54.7%
tree, first attempt                     stopped, FLW-0216 on scan_in[5]
tree, core_clk latency before repair    172.8 (TX leaf) to 360.6 ps, mean of
                                        registers 335.1 ps
tree repair, start                      -179.2 ps, 2,193 endpoints
tree repair, end                        -95.4 ps, TNS -10.0 ns, hold +14.4 ps
                                        (core_clk), 807 hold buffers,
                                        142,639 instances
global route                            366 overflowed edges after 15
                                        iterations, largest 6 (horizontal)
global route repair, placement RC       -100.5 ps at the start, 401
                                        endpoints, -92.5 ps after pass 1
======================================  ==========================================

The first tree attempt stopped in the scan reorder, which looked for the
chain head on the scan_in port net itself. With the scan inputs buffered,
that net drives a buffer:

.. code-block:: text

   [ERROR FLW-0216] scan_in[5] drives no scan input.

Commit 74e85f5 follows single buffers to the first scan input, and the
second attempt reordered all chains (25,093 scan inputs moved, 1,928 of
27,709 shift steps change leaf). The repair began at -179.2 ps, against
-633.7 ps in run 20, and its worst endpoint is the enable of a clone of
bank 3's head gate. After the repair the worst path ran from
u_ack.word_done_last[2] to u_ack.retry_wdata[23], and the clone enables of
bank 3's head gate stood at -77 ps.

The global route overflow lies at x 220 to 240 um and y 0 to 50 um, around
the PSN state register file and the columns beside it. Run 18 left 2
edges with the same router settings, so the likely cause is the new stacks
on every stripe pair of the small macros, which take the M6 tracks over
them. Global routes of run 21's tree database with stacks on every second
and every fourth pair of those macros were started beside it, to weigh the
drop against the tracks, and ended unfinished when the machine was shut
down.

4. ECO trials on run 19's routed database
=========================================

Four ECO scripts were tried on a copy of run 19's 6_route.odb (3642ebc),
at 4 threads each.

1. The saved guides were loaded with ``global_route -start_incremental``
   instead of a fresh global route. The resizer then stopped on a net whose
   guides no longer matched it, and with nothing changed the detailed
   router grew to 44 GB before routing a net; it was stopped by hand.

   .. code-block:: text

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_122378_/Y' and net '_082876_' ...

2. The resizer's setup repair with threshold voltage swaps only. A master
   swap inside repair_timing calls the global router's callback, which
   crashed without router state:

   .. code-block:: text

      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
      3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
      4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

3. The same with the incremental route opened first (b1b82c8). The repair
   ran (2,129 cells swapped) and the check of places and connections passed,
   but the final stage then found 5,435 signal nets with no wire, every one
   at a swapped cell. A plain ``swapMaster`` or ``replace_cell`` outside
   repair_timing keeps the wires (tried on single cells), so the loss comes
   from the repair's path through the router. The setup figure that this
   trial printed (-166.3 ps) was the TX pins', which a session with both
   corners misjudges.

   .. code-block:: text

      [WARNING FLW-0180] 5435 of 137561 signal nets have no wire, so no SPEF or SDC is written

4. The committed stage (a16f01e) swaps the masters itself. Each pass takes the
   failing paths at SS without the TX pins (at most 1,000 endpoints) and
   moves every cell on them one threshold step faster, R to L or L to SL,
   except clock gates, cells with less than 15 ps of hold slack, and SLVT
   beyond 20% of the cells. The check after it also stops the stage
   (FLW-0221) if a net that had wires has none.

The results of the committed stage are listed below, from its own
summary, with the extracted parasitics of the routed database. Slack is
without the TX pins.

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
setup WNS at SS                         -201.0 ps       -144.1 ps
hold WNS at SS                          -21.4 ps        -21.2 ps
hold WNS at FF                          -54.2 ps        -54.1 ps
cells swapped                           --              4,704
SLVT share of core cells                --              8.5%
time, memory                            --              20 min, 4.9 GB
======================================  ==============  ==============

The passes went from 1,000 failing endpoints (the most that a pass takes)
to 305 after eight passes. The worst path is the enable of a clone of
bank 2's head gate (from u_sequence.cmd_op[1]), which the last four passes
did not improve.

Copies of the stage with a bad input stop in the check, as they should:

.. code-block:: text

   BAD INPUT: inputs of _120012_ swapped
   [ERROR FLW-0219] The ECO changed the place or the connections of _120012_.

   BAD INPUT: wire of _001000_ destroyed
   [ERROR FLW-0221] The ECO took the wires off _001000_.

The ECO inserts no hold buffers, so hold must be met before the detailed
route; the hold misses of this database (macro wd_in at FF) stay as they
were. The routing, DRC and LVS checks of a swapped database have not run
yet.

5. Not done
===========

Run 21 ended during the repair of its global route stage, when the
machine was shut down, and left no global route database. The check of a
database swapped by the ECO stage (``signoff run --only
routing,drc,lvs,antenna`` after the final stage) and the two stack trials
ended with it, and have no result. No figure of the routed block in this
record is new.
