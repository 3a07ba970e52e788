# =============================================================================
# zlarin_rmt_common.sdc      clocks, environment and crossings for both modes
# =============================================================================
# Sourced by zlarin_rmt_func.sdc and zlarin_rmt_shift.sdc after they set the
# clock periods. Times are in ps and capacitances in fF, as in the ASAP7
# Liberty, which must be the first library read.

set_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name rx_fclk0 -period $rx_fclk_period  [get_ports rx_fclk0]
create_clock -name rx_fclk1 -period $rx_fclk_period  [get_ports rx_fclk1]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

# The TX lane forwards core_clk / 2 from the divider register as data, so the
# clock is defined on the output pin with the divider's clock pin as source.
# Without -master_clock, OpenSTA's search for the master does not return.
create_generated_clock -name tx_fclk -divide_by 2 -master_clock core_clk \
    -source [get_pins *tx_divider*/CLK] [get_ports tx_fclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The timer applies the cells' 320 ps limit at their output pins only. The
# same limit on every pin lets repair see a long wire at its far end.
set_max_transition 320 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% either way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# Every crossing between asynchronous clocks ends in a two-flop synchronizer
# or in FIFO words qualified by one. Each is bounded to one core_clk period,
# counted without clock latency, and has no hold check.
set crossing_bound 940

# Lane 0 write pointer and FIFO words into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_fclk0] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_fclk0] -to [get_clocks core_clk]

# Lane 0 read pointer back to the write side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk0]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk0]

# Lane 1 write pointer and FIFO words into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_fclk1] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_fclk1] -to [get_clocks core_clk]

# Lane 1 read pointer back to the write side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk1]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk1]

# Ring requests and write data into the core registers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core acknowledges and read data back to the ring node
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# Each reset port enters its domains through a two-flop reset synchronizer.
# The input delay only names the domain, and the bound below replaces it.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock rx_fclk0 0 [get_ports rx0_rst_n]
set_input_delay -clock rx_fclk1 0 [get_ports rx1_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

set reset_ports [get_ports {core_rst_n rx0_rst_n rx1_rst_n ring_rst_n}]
# Reset ports are asynchronous to every clock.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
