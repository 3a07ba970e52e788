# ===========================================================================
# 5_cts_repair.tcl -- setup and hold repair on the built clock tree
# ===========================================================================

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_db $results_dir/5_cts_tree.odb
read_corners
set ::clock_tree_built 1
read_sdc $sdc_func

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_res
set_layer_rc -layer M9 -resistance $m9_res
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block       [ord::get_db_block]
set known_insts [known_instances]
estimate_parasitics -placement

# ---------------------------------------------------------------- slew and wire length
# The tree stage moves a cloned gate and its copies to their branches,
# and their shared enable net is not buffered again. In run 17 the bank 2
# tail gate moved from x = 180 um to 431 um, and one buffer at 126 um drove
# all seven copies, with 945 ps of slew and 313 ps of wire at their
# enables.
remove_port_clocks
repair_design -max_wire_length $max_wire_um

# ---------------------------------------------------------------- timing repair
# Func setup is repaired first, in bounded passes, because clock gate
# enables that the tree's skew breaks cannot be repaired by sizing. Shift
# hold follows and func hold comes last. OpenSTA checks hold at SI in func
# and at D in shift too, because the scan flops' Liberty gives both pins
# hold arcs without a condition.
repair_timing -setup -setup_margin $cts_setup_margin -max_passes $cts_setup_passes \
  -max_utilization $cts_max_util -skip_buffer_removal
read_sdc constraints/zlarin_rmt_shift.sdc
remove_port_clocks
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $cts_max_util

# read_sdc adds to the exceptions in force, and the shift bound on the RX
# inputs would otherwise replace their func budget and hold check.
unset_path_exceptions -from [get_ports {rx0_data* rx0_ctrl* rx0_valid rx1_data* rx1_ctrl* rx1_valid}]
read_sdc $sdc_func
remove_port_clocks
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $cts_max_util
read_sdc $sdc_func

# ---------------------------------------------------------------- legalization
# Hold buffers stay out of the fences: a lane fence is sized at 60% fill
# from its own cells, and thousands of scan hold buffers left cells in it
# with no legal site in run 05. Outside the fence they only add delay.
puts "Fences: [join_clock_fences] clock buffers joined"
if {[catch {detailed_placement} message]} {
  utl::warn FLW 151 "detailed_placement: $message; retried with a wider search"
  if {[catch {detailed_placement -max_displacement $cts_max_displacement} message]} {
    write_db $results_dir/5_cts_failed.odb
    utl::error FLW 152 "detailed_placement after repair: $message (see 5_cts_failed.odb)"
  }
}
if {[catch {check_placement -verbose -report_file_name $reports_dir/5_cts_legality.rpt} message]
    || ([string is integer -strict $message] && $message > 0)} {
  utl::error FLW 150 "check_placement after the clock tree: $message"
}
global_connect

write_db $results_dir/5_cts.odb

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports_dir/5_cts_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -digits 1 > $reports_dir/5_cts_hold_paths.rpt
report_clock_skew -setup -digits 1 >> $reports_dir/5_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports_dir/5_cts_skew.rpt

set summary [open $reports_dir/5_cts_summary.rpt w]
foreach corner {ss ff} {
  puts $summary [format "%-28s %.1f ps" "setup WNS $corner" [sta::worst_slack -corner $corner -max]]
  puts $summary [format "%-28s %.1f ps" "hold WNS $corner"  [sta::worst_slack -corner $corner -min]]
}
puts $summary [format "%-28s %.1f ns" "setup TNS" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "%-28s %d"      "instances" [llength [$block getInsts]]]
close $summary
puts [exec cat $reports_dir/5_cts_summary.rpt]
