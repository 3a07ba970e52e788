.. ===========================================================================
.. 17_response_register.rst -- B channel register and bank data selects
.. ===========================================================================

=====================================================
Run 17: B channel register and bank data selects
=====================================================

Run 16 repeated run 15 on a new machine, and its tree repair named the
same two path groups as run 15. Commit cdc32a1 changes the RTL for both,
and run 17 takes it through placement, the tree and its repair. Two flow
faults that run 17 showed are fixed in the commits that follow it.

1. Run 16
=========

Run 16 is ``make signoff`` at 8 threads on a clean export of d4b4344, the
inputs of run 15, from synthesis on. Its tree stage gave the same scan
order line as run 15:

.. code-block:: text

   Scan order: 25383 scan inputs moved, 2604 of 27706 shift steps change leaf

Its tree repair ended at -136.2 ps setup and -19.4 ps hold at SS (run 15:
-136.1 and -20.2 ps), so the repair is not exactly repeatable, most likely
because it ran beside two other runs. Global route left 12 overflowing
edges (M2 3, M4 3, M6 6). Setup repair at global route started from
-146.3 ps over 2,190 endpoints and had printed no further line after
45 minutes, when run 16 was stopped by hand to give its cores to run 17.
The worst paths after its tree repair, from 5_cts_paths.rpt:

.. code-block:: text

   -127.7 axi_bvalid -> u_commit.u_responses.last_flags[15]$_DFF_P_
   -116.3 axi_bvalid -> u_commit.u_responses.result_errors[12]$_DFF_P_
   -116.0 axi_bvalid -> u_commit.u_responses.result_count[2]$_SDFF_PN0_
   -136.2 u_tx.tx_word_data[16]$_SDFFE_PN0P_ -> tx_data[16]

2. RTL change
=============

Commit cdc32a1 registers axi_bvalid and axi_bresp at the port, so that a
response is counted in the cycle after its handshake. It also takes the
reorder banks' data selects from the registered skid count, so that the
bank grant reaches only the macro enables and the skid clock gates and
none of the 512 data bits of each bank. The bench (12 runs) and coverage
passed, and the CI rehearsal of the commit passed with 27 of 30 and 18 of
20 mutants. The new survivor is listed in the testbench description.

3. Placement and tree
=====================

Run 17 is ``make signoff`` at 8 threads on cdc32a1, taking over the CI
rehearsal's placement, which has the same inputs. The figures below are
at SS with estimated parasitics.

=====================================  ===============  ===============
Figure                                 Run 16 (d4b4344)  Run 17 (cdc32a1)
=====================================  ===============  ===============
placed core_clk WNS                    -46.8 ps         -4.2 ps
placed TX pins WNS (ideal tx_fclk)     -93.9 ps         -103.0 ps
placed TNS                             -27.7 ns         -3.1 ns
TX leaf mean arrival after the tree    454.3 ps         515.0 ps
setup endpoints before tree repair     --               2,841
setup WNS after tree repair            -136.2 ps        -189.1 ps
setup TNS after tree repair            -43.7 ns         -12.1 ns
hold WNS after tree repair             -19.4 ps         -30.5 ps
hold buffers (shift, func)             --               2,201, 1,481
instances                              143,255          142,797
=====================================  ===============  ===============

The worst setup path of run 17 after the tree is on the TX pins (tx_valid),
where the flow's timing is known to be off. A probe that read the repaired
tree database with the SS libraries alone, as the sign-off command times
one corner at a time, gave the TX pins +50.6 ps of setup slack (tx_valid)
and a worst slack of -187.5 ps with a TNS of -6.4 ns. The worst core_clk
paths end at the enables of the bank 2 tail gate and its six copies
(-187.5 to -159.0 ps), and the tree repair's setup passes left 59 failing
endpoints.

4. Bank 2 tail gate enables
===========================

The worst core_clk path reaches the gate through one buffer and 313 ps of
wire:

.. code-block:: text

     7   67.8   23.3   33.2  848.1 v place12086/Y (BUFx16f_ASAP7_75t_SL)
               944.8  313.1 1161.2 v u_reorder.u_bank2.u_tail_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                     -166.0  973.7   library setup time
                            -187.5   slack (VIOLATED)

A probe of the databases found the buffer at x = 126 um and the gate at
x = 180 um after placement, and the gate with its copies at 409 to 445 um
after the tree stage, which moves a cloned gate and its copies to their
branches. Nothing repaired the enable net after that move, because the
tree repair runs only timing repair. Commit d3b9222 runs repair_design
ahead of it. On run 17's tree database, repair_design buffered 18 nets
with 48 buffers, and the worst setup slack before timing repair went from
-974.4 ps to -318.4 ps (TNS -88.0 to -72.8 ns). Run 17 itself was not
repeated with the change.

5. Constant outputs
===================

After repair_design, 105 pins still broke the 320 ps slew limit at SS,
all of them output buffers of constant ports with 374 to 516 ps of slew,
such as the buffers of tx_data[55] and axi_awlen[4]. Their inputs share
the one low tie cell that synthesis maps every constant bit to, whose net
has 139 pins across the die. Commit 2bc5590 gives each constant load its own
tie cell at the floorplan (146 low and 131 high in a trial of the
floorplan stage, with the same fence contents as before). Its CI rehearsal
stopped in the power grid stage with PSM-0069, because the tie cells of
the macros' constant pins had been placed beside macros that had no place
yet, off the rows. Commit 4081db9 leaves the new tie cells unplaced for
the placer, and the floorplan and power grid stages then pass.

6. Global route
===============

Global routing of run 17's repaired tree converged in 15 iterations with
one overflowing edge, on M6 (run 16: 12, run 15: 17), and 1,774,879 um of
wire.

=======  ======  ======  ======  ======  ======  ======
Layer    M2      M3      M4      M5      M6      M7
=======  ======  ======  ======  ======  ======  ======
usage    44.6%   37.3%   44.3%   15.5%   37.1%   2.2%
overflow 0       0       0       0       1       0
=======  ======  ======  ======  ======  ======  ======

Because one edge overflowed, the repair that follows used placement
parasitics (FLW-0156). Its repair_design buffered 17 nets with 32 buffers,
and setup repair started from -128.3 ps over 1,027 endpoints, the worst at
the enable of a completion queue entry's clock gate
(u_commit.u_responses.g_entry[15].u_gate). Run 17 was stopped by hand in
that repair, so that the CI rehearsal of the floorplan change
could finish before the end of the session.

7. Not run
==========

Runs 16 and 17 were stopped by hand. Detailed routing, the ECO, the
final stage, the GDS, the views, the project's own checks and the sign-off
command did not run on either. A shakeout copy of run 16's tree database,
with the repairs removed from the stage scripts, was started to exercise
the later stages and was stopped in global route, before detailed
routing, so those stages have still never run on this design.
