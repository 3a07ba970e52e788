.. ===========================================================================
.. checks_simulation.rst -- scan shift and four-state simulations
.. ===========================================================================

=====================================
Scan shift and four-state simulations
=====================================

Two gate-level simulations in Icarus Verilog complete the sign-off of
``zlarin_rmt`` on its final netlist. The scan shift simulation
(checks/scan_shift.sh) shifts a pattern through all eight scan chains in
one run and compares every bit that leaves scan_out. The four-state
simulation (checks/four_state.sh) resets the block from an unknown state
and requires every control output to be 0 or 1. Each script takes the
netlist and an output folder, writes a report there, and returns nonzero
on any failure. A missing tool or file, a compile error and a run that
does not reach its end are failures too.

1. Netlist and models
=====================

The netlist is simulated as OpenROAD writes it. The kit ships behavioural
models for its RVT cells only, so each script renames the L and SL cells of
a copy of the netlist to the R cell of the same name, which has the same
function. Every cell of the RVT Liberty has a model. Filler, tap and decap
cells resolve to the kit's empty modules, and the SRAM macros use the
project's own models. The models used by each check are listed below.

=================================  ===============================  ==================
Cells                              Scan shift                       Four-state
=================================  ===============================  ==================
INVBUF, SIMPLE, AO and OA cells    kit                              kit
SDFH scan flip-flops, ICGx1        checks/scan_shift_cells.v        kit
DFFHQN flip-flops (synthesis)      none, the check fails            kit
SRAM macros                        models/                          models/
=================================  ===============================  ==================

The kit's SDFH and ICG models are UDPs whose outputs change in the same
time step as their clock. In a zero-delay run of a netlist with a clock
tree, a flip-flop on a deeper clock branch can then capture the new value
of the flip-flop before it, and the chain would appear one stage short.
The scan shift models in checks/scan_shift_cells.v follow the Liberty
functions of SDFH and ICGx1, and delay QN by 10 ps after the clock, which
stands for clock-to-Q. They also leave out the kit's timing-check gates.
The placed netlist, which has no clock tree yet, passes with the kit's
models too, but in 19 minutes against 6. The four-state simulation keeps
the kit's sequential models, because their treatment of unknown clocks and
data is what that check relies on.

Verilator was tried on the scan netlist with the kit's models. Its front
end took 6 minutes and 3.4 GB before the C++ compile started, and it has
no unknown state, so both checks use Icarus.

2. Scan shift simulation
========================

2.1 Set-up
----------

The block is held in shift with scan_en and test_mode at 1, every reset
port high and every other input at 0. Each scan clock runs at 5.0 ns, and
the four clocks have different phases, so the domains shift at unrelated
times. Chain i is driven from the clock that the flow's setting
``scan_chain_clocks`` names for it (chains 0 to 4 on core_clk, 5 on
rx_fclk0, 6 on rx_fclk1 and 7 on ring_clk). The chain lengths come from the
chain report that the clock tree stage writes after it reorders the chains
(reports/scan_chains.txt beside the netlist, or a third argument).

Before the simulation the script checks the following, and fails on any
difference:

* the flow's ``scan_chain_clocks`` matches the clocks that the testbench drives,
* the chain report lists eight chains on those clocks,
* the netlist holds exactly as many SDFH cells as the chain lengths add up to,
* the netlist holds no other flip-flop or clock gate type.

2.2 Pattern and comparison
--------------------------

Each chain of length L is fed 64 zeros and then L random bits, in runs of
1 to 16 equal bits. The runs keep the toggle rate near 12%, which nearly
halved the run time against a pattern with 50% toggles, because the
functional logic behind every flip-flop switches with it. scan_in changes
on the falling edge of the chain's clock, and scan_out is sampled at the
falling edge just before. Bit k shifted in must appear at scan_out exactly L cycles
later, inverted if the chain has odd polarity. The polarity is taken from
the first zero to come out. It equals L mod 2 when no inverter stands
between stages, because each SDFH drives QN. Every chain has its own seed,
so two chains that are crossed show different data. The environment
variable SEED changes all the patterns.

Any mismatch, X or Z at scan_out fails the chain, and the report names the
chain and the bit. Bits are counted from the first bit shifted in, so the
first random bit is bit 64.

2.3 Coverage
------------

The simulation shows that every chain shifts from its scan_in to its
scan_out with the length of the chain report, on its own clock, with every
clock gate open under scan_en, and that no stage is stuck, skipped or
shared with another chain. It does not cover the following:

* capture cycles and test patterns, which the ATPG tool simulates,
* shift timing, which the shift mode of the sign-off checks,
* the test_mode bypass of the reset synchronizers, because no functional path is used in shift,
* an inverter added between two stages, since the polarity is learned,
* the order of flip-flops within a chain, beyond its length.

3. Four-state simulation
========================

3.1 Netlist
-----------

The check runs on a gate-level netlist with the kit's cell models, not on
a behavioural netlist written by Yosys from the RTL. The same script then
runs on the synthesized, placed and final netlists. Icarus cannot compile
parts of the RTL as written, and a behavioural netlist would be a third
form of the design that is neither reviewed nor built. Icarus starts every
UDP flip-flop, register and memory word at X, and no random initial value
is used.

Gate-level simulation is pessimistic about unknowns in the cases below. Each
can only cause a false failure.

* A multiplexer built from AND and OR gates gives X for an unknown select,
  even when both data inputs are equal.
* Unknowns that reconverge are not cancelled.
* A clock gate with an unknown enable gives an unknown clock, and a kit
  flip-flop behind it goes unknown unless its next state equals its
  present one.

It is optimistic in the cases below, which could hide an unknown.

* The fakeram_256x128 and fakeram_256x64 models skip a write whose we_in is
  unknown, where the macro could corrupt a row.
* Outputs are sampled in the middle of each cycle, so an unknown pulse
  shorter than half a cycle is not seen.
* The inputs are quiet, so an unknown that only traffic would reach, such
  as a memory word that no reset clears, is not read.

3.2 Stimulus
------------

The clocks run at their functional periods, as listed below.

===========  ==========  ===========
Clock        Period      First rise
===========  ==========  ===========
core_clk     0.9412 ns   0.471 ns
rx_fclk0     1.28 ns     0.95 ns
rx_fclk1     1.28 ns     1.47 ns
ring_clk     5.0 ns      4.2 ns
===========  ==========  ===========

test_mode and scan_en are held at 0 and every other input at 0. All four
resets are asserted at time zero. The interface specification (section 6)
gives each a minimum length of 16 cycles of every clock it must clear, and
the testbench holds each for 18, as listed below.

=================================  ==================================================
Reset                              Released
=================================  ==================================================
core_rst_n, rx0_rst_n, rx1_rst_n   together, at the first falling edge of core_clk
                                   after 18 cycles of core_clk, rx_fclk0 and rx_fclk1
                                   (25 core_clk cycles)
ring_rst_n                         at the falling edge after 18 ring_clk cycles
=================================  ==================================================

The run continues for 512 core_clk cycles after the later release, which
covers the flush of the lane FIFOs (at most 64 core_clk cycles).

3.3 Checked outputs
-------------------

The control outputs are those that qualify a transfer or carry a clock or
a flag. They are checked as listed below, from the end of the minimum reset
length to the end of the run.

===============  ===========================================  ===================
Output           Rule                                         Sampled from
===============  ===========================================  ===================
axi_awvalid      0 or 1, and 0 while core_rst_n is low        core_clk cycle 17
axi_wvalid       0 or 1, and 0 while core_rst_n is low        core_clk cycle 17
axi_bready       0 or 1, and 0 while core_rst_n is low        core_clk cycle 17
tx_valid         0 or 1, and 0 while core_rst_n is low        core_clk cycle 17
tx_ctrl[7:0]     0 or 1                                       core_clk cycle 17
tx_fclk          0 or 1                                       core_clk cycle 17
ring_out_frame   0 or 1                                       ring_clk cycle 17
===============  ===========================================  ===================

The rule that the four handshake outputs are low in core reset is that of
the interface specification, section 6.

The data outputs are qualified by a valid or a frame bit, so they are
counted in the report but not judged. They are tx_data, axi_awaddr,
axi_awlen, axi_awsize, axi_awburst, axi_wdata, axi_wstrb, ring_out_data and
scan_out. axi_wlast is counted with them, because AXI gives it a meaning
only while axi_wvalid is high.

3.4 Coverage
------------

The simulation shows that one reset from power-up, with every reset at its
minimum length and no traffic, leaves every control output known and the
AXI and TX handshakes idle. It does not cover a reset of one domain alone,
a reset in mid-traffic or an access after a reset, which the top-level
testbench runs. The outputs during the first 16 cycles of reset are not
judged.

4. Bad inputs
=============

Each check must fail on a broken copy of the netlist that a script in
tests/cases/ writes with OpenROAD. The faults are listed below.

=====================================  =====================================================  ==============================
Script                                 Fault                                                  Expected failure
=====================================  =====================================================  ==============================
scan_shift_bad.tcl                     SI nets of the flip-flops halfway along chains 0 and   chains 0 and 1 mismatch, every
                                       1 exchanged, so both chains keep their length          other chain passes
four_state_bad.tcl                     D of u_tx.tx_divider tied to its own QN, which is the  tx_fclk unknown
                                       divider without its reset
four_state_bad.tcl with FAULT=active   the output buffer of tx_valid tied high                tx_valid high in core reset
=====================================  =====================================================  ==============================

5. Results
==========

The runs so far are listed below. The placed netlist was written from the
placed database of run 03 (commit efa0026) without tap, filler and decap
cells, and checked against the chain report of that run. The synthesized
netlist is that of the same run. The final netlist has not been built, so
neither check has run on it yet.

=======================  ===============================  ====================================================  ========
Check                    Netlist                          Result                                                Run time
=======================  ===============================  ====================================================  ========
scan shift               placed                           pass, 8 chains, 27,574 flip-flops, polarity equal to  7.1 min
                                                          the chain length mod 2 on every chain
scan shift               placed, chains 0 and 1 crossed   fail, 2,583 mismatches on each of chains 0 and 1      7.0 min
                                                          from bit 69, the other six pass
four-state               placed                           pass, 690 samples                                     0.9 min
four-state               synthesized                      pass, 690 samples                                     0.5 min
four-state               placed, divider unreset          fail, tx_fclk unknown in 592 samples                  0.9 min
four-state               placed, tx_valid tied high       fail, tx_valid high in 8 samples in core reset        0.9 min
=======================  ===============================  ====================================================  ========

In both four-state passes axi_awaddr, axi_wdata, axi_wstrb, axi_wlast and
four bits of axi_awlen are unknown after reset, behind an axi_awvalid and
an axi_wvalid that are known throughout. In the placed netlist scan_out is
unknown on chains 0 to 4, whose last flip-flop is a data register without
reset.

The scripts were also seen to fail, with a message and a nonzero status, on
a missing netlist, a missing chain report, an unset FLOW_HOME, Icarus 12,
a netlist with an unknown cell and a truncated netlist.

6. Use
======

The scripts are run from the project root. The first two write
OUT_DIR/scan_shift.rpt and OUT_DIR/four_state.rpt, and the last two write a
broken copy of a netlist.

.. code-block:: sh

   checks/scan_shift.sh NETLIST OUT_DIR [CHAIN_REPORT]
   checks/four_state.sh NETLIST OUT_DIR
   NETLIST=... SCAN_CHAINS=... BAD_NETLIST=... openroad -exit tests/cases/scan_shift_bad.tcl
   NETLIST=... BAD_NETLIST=... [FAULT=active] openroad -exit tests/cases/four_state_bad.tcl

Each report begins with the netlist, its MD5 sum and the commit of the
checkout, and ends with ``SCAN SHIFT PASS`` or ``FOUR STATE PASS`` only
when every condition above holds.
