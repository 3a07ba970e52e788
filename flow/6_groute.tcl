# ===========================================================================
# 6_groute.tcl -- global route, repair on its parasitics, antennas
# ===========================================================================

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_db $results_dir/5_cts.odb
read_corners
set ::clock_tree_built 1
read_sdc $sdc_func

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_res
set_layer_rc -layer M9 -resistance $m9_res
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router gets more of M4, M6 and M7 than the placer was told of. The
# placer's estimate keeps the higher derating so that it spreads the
# east-west buses, and the router needs the tracks over the macros, where
# only M6 runs east-west. Run 07's trial fell from 1,768 to 136 overflowed
# gcells in 10 iterations with these values.
set route_adjustment {M2 0.50 M3 0.30 M4 0.15 M5 0.20 M6 0.10 M7 0.10}
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set block       [ord::get_db_block]
set known_insts [known_instances]

# ---------------------------------------------------------------- stack columns
# Over a macro with a via stack on every stripe pair, the stack pads take
# four M6 tracks in twelve and the router's model counts two. In run 25,
# 178 of the 197 detailed route violations left after pass 8 were M6
# spacing to these pads, so M6 over those macros is derated further.
set stack_column_adjustment 0.25
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [dict get $stack_every [$master getName]] != 1} {
    continue
  }
  set box [$inst getBBox]
  set region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set_global_routing_region_adjustment $region -layer M6 -adjustment $stack_column_adjustment
}

# ---------------------------------------------------------------- test nets
# Databases placed before the test nets were buffered at placement get
# their buffers here; on others this repair finds nothing to do.
buffer_test_nets

# ---------------------------------------------------------------- legalization
puts "Fences: [join_clock_fences] clock buffers joined"
if {[catch {detailed_placement} message]} {
  utl::warn FLW 154 "detailed_placement: $message; retried with a wider search"
  detailed_placement -max_displacement $cts_max_displacement
}

# ---------------------------------------------------------------- global route
# The tree's root nets carry a double-spacing rule. With overflow left after
# its iterations, the router drops the rule from one congested clock net and
# starts all iterations again, once for each such net (GRT-0273), which took
# run 08 past the stage's time. Clock nets route at default rules instead.
set rule_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rule_nets
  }
}
puts "Non-default rules taken off $rule_nets clock nets"
pin_access
# Iterations are bounded because the late ones slow down by an order of
# magnitude: run 07 reached 17 overflowed gcells in 15 iterations (13 min)
# and spent over 12 min on its 17th. Overflow left is reported, not fatal,
# and the detailed router takes it.
file delete -force $reports_dir/6_groute_congestion.rpt
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $reports_dir/6_groute_congestion.rpt

# ---------------------------------------------------------------- repair
# The router writes its congestion report only when overflow is left. With
# much overflow every repeater that the repair inserts reroutes its nets
# through the router's maze passes over it, which held run 08 (7,224
# overflowed gcells) for 80 minutes in its first step, so the repair then
# uses placement parasitics. A few overflowed gcells do not, and placement
# parasitics miss the long nets: run 31 (12 gcells) repaired to -104.0 ps
# on them and met -412.8 ps extracted, where the global route's parasitics
# give -327.9 ps.
set overflow_gcells 0
if {[file exists $reports_dir/6_groute_congestion.rpt]} {
  set in [open $reports_dir/6_groute_congestion.rpt]
  while {[gets $in line] >= 0} {
    if {[regexp {overflow:([0-9]+)} $line]} {
      incr overflow_gcells
    }
  }
  close $in
}
set repair_overflow_limit 100
if {$overflow_gcells > $repair_overflow_limit} {
  utl::warn FLW 156 "Global route left overflow in $overflow_gcells gcells; repair uses placement parasitics."
  estimate_parasitics -placement
} else {
  puts "Overflowed gcells after the global route: $overflow_gcells; repair uses its parasitics"
  estimate_parasitics -global_routing
}
# Incremental routing starts ahead of the repair, so that the router knows
# every net that the repair creates. Started after it, the legalizer's moves
# of new buffers crashed the router (run 15, signal 11 in addDirtyNet). The
# command sets the congestion mode again, and the repair's reroutes over the
# overflow left stop with GRT-0232 unless congestion is allowed (run 32).
global_route -start_incremental -allow_congestion
remove_port_clocks
repair_design -max_wire_length $max_wire_um
# Bounded like the tree stage's repair: the clock gate enables that the
# tree's skew breaks are not repaired by sizing, and unbounded passes on
# them ran for hours. Buffer removal is left out, because it took out the
# wire repair's buffer on bank 3's address bit 4 (run 23, -85.3 ps).
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_passes $cts_setup_passes \
  -max_utilization $cts_max_util -skip_buffer_removal
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $cts_max_util
read_sdc $sdc_func

puts "Fences: [join_clock_fences] clock buffers joined"
if {[catch {detailed_placement} message]} {
  utl::warn FLW 153 "detailed_placement: $message; retried with a wider search"
  detailed_placement -max_displacement $cts_max_displacement
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/6_groute_congestion_repair.rpt

# ---------------------------------------------------------------- antennas
repair_antennas -iterations 3
global_connect
check_placement -verbose -report_file_name $reports_dir/6_groute_legality.rpt

write_db $results_dir/6_groute.odb

# ---------------------------------------------------------------- reports
# After the incremental pass with overflow left, the estimator finds no
# global routes (EST-0005 in run 15), and the reports then use placement
# parasitics.
if {[catch {estimate_parasitics -global_routing} message]} {
  utl::warn FLW 160 "estimate_parasitics -global_routing: $message; reports use placement parasitics"
  estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports_dir/6_groute_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 \
  > $reports_dir/6_groute_hold_paths.rpt

set summary [open $reports_dir/6_groute_summary.rpt w]
foreach corner {ss ff} {
  puts $summary [format "%-28s %.1f ps" "setup WNS $corner" [sta::worst_slack -corner $corner -max]]
  puts $summary [format "%-28s %.1f ps" "hold WNS $corner"  [sta::worst_slack -corner $corner -min]]
}
puts $summary [format "%-28s %d" "instances" [llength [$block getInsts]]]
foreach report {6_groute_congestion.rpt 6_groute_congestion_repair.rpt} {
  if {![file exists $reports_dir/$report]} {
    puts $summary [format "%-28s %s" "overflow, $report" "no report written"]
    continue
  }
  set overflow 0
  set gcells   0
  set in [open $reports_dir/$report]
  while {[gets $in line] >= 0} {
    if {[regexp {overflow:([0-9]+)} $line -> count]} {
      incr overflow $count
      incr gcells
    }
  }
  close $in
  puts $summary [format "%-28s %d in %d gcells" "overflow, $report" $overflow $gcells]
}
close $summary
puts [exec cat $reports_dir/6_groute_summary.rpt]
