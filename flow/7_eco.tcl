# ===========================================================================
# 7_eco.tcl -- threshold voltage ECO on the routed database
# ===========================================================================

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_db $results_dir/6_route.odb
read_corners
set ::clock_tree_built 1
read_sdc $sdc_func

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_res
set_layer_rc -layer M9 -resistance $m9_res
set_routing_layers -signal $signal_layers -clock $clock_layers
# The global route stage's adjustments, for the router state that the
# repair opens below.
set route_adjustment {M2 0.50 M3 0.30 M4 0.15 M5 0.20 M6 0.10 M7 0.10}
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
# OpenRCX keeps its result in the database. The timer reads it from SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/7_eco_input.spef
read_spef $results_dir/7_eco_input.spef
report_checks -path_delay max -group_path_count $report_paths -digits 1 -format end \
  > $reports_dir/7_eco_before.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 -format end \
  >> $reports_dir/7_eco_before.rpt
set setup_before [sta::worst_slack -corner ss -max]
set hold_before  [expr {min([sta::worst_slack -corner ss -min], [sta::worst_slack -corner ff -min])}]
puts [format "ECO start: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ---------------------------------------------------------------- cell state
# A cell's width, place and orientation, and the net on each of its pins
proc cell_state { inst } {
  set state [list [[$inst getMaster] getWidth] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}

set inst_state [dict create]
set master_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_state [$inst getName] [cell_state $inst]
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- repair
# The ECO swaps threshold voltage only. The kit's R, L and SL cells differ
# in their implant layers alone, so every routed wire and pin access stays
# as it is and no detailed route follows. The router's incremental mode on
# the whole routed design did not work here: after a fresh global route its
# first pass reached 2 million violations at 30% (run 19), and with the
# saved guides it took 44 GB before routing a net (run 21).
# Nets at a swapped cell are estimated from placement during the repair.
# The incremental global route is only opened, because a master swap calls
# the router's callback, which fails without it (signal 11 in addDirtyNet).
est::set_parasitics_src "placement"
global_route -start_incremental
remove_port_clocks
set eco_setup_passes 10
set repair_error ""
if {[catch {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence "vt_swap" \
    -match_cell_footprint -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -max_passes $eco_setup_passes
} message]} {
  set repair_error $message
  utl::warn FLW 218 "ECO repair stopped: $message"
}
read_sdc $sdc_func

# ---------------------------------------------------------------- unchanged wiring
set swapped 0
set slvt    0
set cells   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_state $name] || [dict get $inst_state $name] ne [cell_state $inst]} {
    utl::error FLW 219 "The ECO changed the place or the connections of $name."
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $master_before $name]} {
    incr swapped
  }
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
if {[dict size $inst_state] != [llength [$block getInsts]]} {
  utl::error FLW 220 "The ECO changed the number of instances."
}
puts [format "ECO: %d cells swapped, SLVT %.1f%% of %d cells" $swapped [expr {100.0 * $slvt / $cells}] $cells]

write_db $results_dir/7_eco.odb

# ---------------------------------------------------------------- reports
# The wires are unchanged, so the extracted parasitics still hold.
read_spef $results_dir/7_eco_input.spef
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports_dir/7_eco_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -digits 1 > $reports_dir/7_eco_hold_paths.rpt

set summary [open $reports_dir/7_eco_summary.rpt w]
puts $summary [format "%-28s %.1f ps" "setup WNS before" $setup_before]
puts $summary [format "%-28s %.1f ps" "hold WNS before"  $hold_before]
foreach corner {ss ff} {
  puts $summary [format "%-28s %.1f ps" "setup WNS $corner" [sta::worst_slack -corner $corner -max]]
  puts $summary [format "%-28s %.1f ps" "hold WNS $corner"  [sta::worst_slack -corner $corner -min]]
}
puts $summary [format "%-28s %s" "repair" [expr {$repair_error eq "" ? "completed" : "stopped: $repair_error"}]]
puts $summary [format "%-28s %d" "cells swapped" $swapped]
puts $summary [format "%-28s %.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $reports_dir/7_eco_summary.rpt]
