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
# failed its sdc check). The tree stage's shift hold repair therefore
# buffers the RX inputs, and the global route stage takes those buffers
# out again (run 23).
set port_delay 2000
set domain_ports {
    core_clk {axi_* tx_fclk tx_data* tx_ctrl* tx_valid
              scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
              scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
    rx_fclk0 {rx0_data* rx0_ctrl* rx0_valid scan_in[5] scan_out[5]}
    rx_fclk1 {rx1_data* rx1_ctrl* rx1_valid scan_in[6] scan_out[6]}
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
