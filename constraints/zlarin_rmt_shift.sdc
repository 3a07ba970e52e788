# =============================================================================
# zlarin_rmt_shift.sdc            scan shift mode constraints
# =============================================================================
set core_clk_period 5000
set rx_fclk_period  5000
set ring_clk_period 5000

source constraints/zlarin_rmt_common.sdc

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift: every flip-flop takes SI and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# The tester drives and strobes every port 2.0 ns from the mean clock arrival
# of the domain that the port belongs to. Inputs are taken to change at the
# edge itself, as the sign-off port budget requires (a minimum of 1.0 ns
# failed its sdc check).
set port_delay 2000
set domain_ports {
    core_clk {axi_* tx_fclk tx_data* tx_ctrl* tx_valid
              scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
              scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
    rx_fclk0 {scan_in[5] scan_out[5]}
    rx_fclk1 {scan_in[6] scan_out[6]}
    ring_clk {ring_in_* ring_out_* scan_in[7] scan_out[7]}
}
dict for {clock names} $domain_ports {
    set reference [at_mean_arrival $clock]
    set inputs  [get_ports -filter "direction == input" $names]
    set outputs [get_ports -filter "direction == output" $names]
    set_input_delay  {*}$reference -max $port_delay $inputs
    set_input_delay  {*}$reference -min 0           $inputs
    set_output_delay {*}$reference -max $port_delay $outputs
    set_output_delay {*}$reference -min 0           $outputs
}

# -----------------------------------------------------------------------------
# RX lanes
# -----------------------------------------------------------------------------
# Each RX data, control and valid input drives only the D pin of its
# capture flop, which takes SI in shift, so these inputs carry no data in
# this mode. OpenSTA would still check hold at D, because the scan flop's
# Liberty gives D a hold arc without a condition, and hold repair would
# buffer every RX input for it. The inputs are therefore taken as
# asynchronous in shift, bounded like a crossing and with no hold check.
set rx_inputs [get_ports {rx0_data* rx0_ctrl* rx0_valid rx1_data* rx1_ctrl* rx1_valid}]
set_max_delay $crossing_bound -ignore_clock_latency -from $rx_inputs
set_false_path -hold -from $rx_inputs
