# ===========================================================================
# 4_place.tcl -- timing-driven placement, scan stitch and checks
# ===========================================================================

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_db $results_dir/3_pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc fail { message } {
  global failures
  utl::warn FLW 140 $message
  lappend failures $message
}

# ---------------------------------------------------------------- constraints
# Every STA warning about an object that matches nothing counts as an error.
tee -quiet -variable sdc_log [list read_sdc $sdc_func]
set sdc_out [open $reports_dir/4_place_sdc.log w]
puts $sdc_out $sdc_log
close $sdc_out
foreach line [split $sdc_log \n] {
  if {[regexp {not found|no valid objects} $line]} {
    fail "SDC object matches nothing: $line"
  }
}

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_res
set_layer_rc -layer M9 -resistance $m9_res
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $gr_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set known_insts [known_instances]

# ---------------------------------------------------------------- global placement
# The timing-driven placer stops OpenSTA (an index out of range in its
# required times) while a clock is defined on an output port. That clock is
# removed for global placement only, and the constraints are read again.
remove_port_clocks
global_placement -timing_driven -routability_driven -density $place_density
read_sdc $sdc_func

# The bank channel registers were held in place for global placement only.
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Bank channel registers released: $released"

# Scan chains are stitched by location, once cells have their places.
source $scan_stitch
write_db $results_dir/4_place_global.odb

# ---------------------------------------------------------------- check_setup
# The scan inputs are open and the scan_out bounds match nothing until the
# chains exist, so the constraints are read again and checked only now.
read_sdc $sdc_func
tee -quiet -file $reports_dir/4_place_check_setup.rpt -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  fail "check_setup is not clean, see $reports_dir/4_place_check_setup.rpt"
}

# ---------------------------------------------------------------- port buffers
# Ports are buffered after the stitch, so that scan_in and scan_out reach the
# chains through port buffers like every other port.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "Fences: [join_fences] port buffers joined"

foreach {port clock} [clock_ports] {
  set_dont_touch [get_nets [[[$block findBTerm $port] getNet] getName]]
}
# ---------------------------------------------------------------- repair
buffer_test_nets
puts "Fences: [join_fences] repair buffers joined"

# ---------------------------------------------------------------- timing repair
# The TX pins can only be judged against the tx_fclk of a built tree, so that
# clock is left out of this repair, as in global placement.
remove_port_clocks
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns \
  -max_utilization $place_max_util
read_sdc $sdc_func
puts "Fences: [join_fences] timing repair buffers joined"

# ---------------------------------------------------------------- legalization
# Port buffers that join a lane fence stand by their pins, where the fence
# is densest. If the default search finds no site for some of them, the
# search is widened to the whole fence.
if {[catch {detailed_placement} message]} {
  utl::warn FLW 158 "detailed_placement: $message; retried with a wider search"
  detailed_placement -max_displacement $cts_max_displacement
}
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $reports_dir/4_place_legality.rpt} message]
    || ([string is integer -strict $message] && $message > 0)} {
  fail "check_placement: $message"
}

# ---------------------------------------------------------------- supplies
# global_connect skips dont-touch cells (the scan_out buffers), so the flag
# is lifted for this step alone.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $reports_dir/4_place_grid_$net_name.rpt}]} {
    fail "Power grid $net_name has unconnected shapes or instances."
  }
}

# ---------------------------------------------------------------- macros
set core [$block getCoreArea]
set grid_dbu [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "Macro [$inst getName] is not fixed."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "Macro [$inst getName] lies outside the core."
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "Macro [$inst getName] has an illegal orientation [$inst getOrient]."
  }
  if {[$box xMin] % $grid_dbu != 0 || [$box yMin] % $grid_dbu != 0} {
    fail "Macro [$inst getName] is off the manufacturing grid."
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "Macros [$inst getName] and [$other getName] overlap."
    }
  }
}

write_db $results_dir/4_place.odb

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports_dir/4_place_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 \
  > $reports_dir/4_place_hold_paths.rpt
# OpenSTA returns seconds.
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]

# ---------------------------------------------------------------- utilization
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# ---------------------------------------------------------------- summary
set summary [open $reports_dir/4_place_summary.rpt w]
puts $summary [format "%-28s %s"        "stage"                     "4_place (estimated parasitics, SS)"]
puts $summary [format "%-28s %.1f ps"   "setup WNS"                 $wns]
puts $summary [format "%-28s %.1f ps"   "setup TNS"                 $tns]
puts $summary [format "%-28s %.1f um2"  "cell area"                 $cell_area]
puts $summary [format "%-28s %.1f um2"  "macro area"                $macro_area]
puts $summary [format "%-28s %.1f %%"   "utilization"               [expr {100 * $utilization}]]
puts $summary [format "%-28s %d"        "failed checks"             [llength $failures]]
foreach message $failures {
  puts $summary "  $message"
}
close $summary
puts [exec cat $reports_dir/4_place_summary.rpt]

# ---------------------------------------------------------------- result
if {$failures ne {}} {
  utl::error FLW 141 "Placement checks failed: [llength $failures]."
}
