# ===========================================================================
# 4_estimate.tcl -- congestion and static drop of the placed design
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $results_dir/4_place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_func

# The clock generated on the tx_fclk output port gives every power group
# NaN, so the port clocks are removed, as in the repairs.
source flow/common.tcl
remove_port_clocks
estimate_parasitics -placement

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_res
set_layer_rc -layer M9 -resistance $m9_res
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $gr_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ---------------------------------------------------------------- congestion
set groute_log ""
if {[catch {tee -quiet -file $reports_dir/4_estimate_groute.log -variable groute_log \
  [list global_route -allow_congestion -congestion_report_file $reports_dir/4_estimate_congestion.rpt]} message]} {
  utl::warn FLW 142 "global_route did not finish, congestion not measured: $message"
}
set overflow -1
foreach line [split $groute_log \n] {
  if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}

# ---------------------------------------------------------------- static drop
# Cell power uses a toggle rate of 0.1 on inputs and registers. The macros
# take the specification's figures. Without a duty cycle the power of every
# group came out as NaN, and so did the drop (run 26).
set_power_activity -input -activity 0.1 -duty 0.5
set_power_activity -global -activity 0.1 -duty 0.5
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power([[$inst getMaster] getName])
}
set ir_drop {}
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  if {[catch {analyze_power_grid -net $net_name -voltage_file $reports_dir/4_estimate_ir_$net_name.csv} message]} {
    utl::warn FLW 143 "analyze_power_grid $net_name did not finish, drop not measured: $message"
    continue
  }
  set worst 0.0
  set in [open $reports_dir/4_estimate_ir_$net_name.csv]
  while {[gets $in line] >= 0} {
    set volts [string trim [lindex [split $line ,] end]]
    if {![string is double -strict $volts]} {
      continue
    }
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $in
  lappend ir_drop $net_name $worst
}

# ---------------------------------------------------------------- summary
# Both figures are estimates for the run records, so a step that cannot
# finish is written down as not measured.
set summary [open $reports_dir/4_estimate_summary.rpt w]
puts $summary [format "%-28s %s" "global route overflow" \
  [expr {$overflow < 0 ? "not measured" : $overflow}]]
foreach net_name {VDD VSS} {
  if {[dict exists $ir_drop $net_name]} {
    set worst [dict get $ir_drop $net_name]
    puts $summary [format "%-28s %.2f mV (%.2f %%)" "static drop $net_name" [expr {1000 * $worst}] \
      [expr {100 * $worst / $supply_volts}]]
  } else {
    puts $summary [format "%-28s %s" "static drop $net_name" "not measured"]
  }
}
close $summary
puts [exec cat $reports_dir/4_estimate_summary.rpt]
