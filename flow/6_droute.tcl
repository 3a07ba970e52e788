# ===========================================================================
# 6_droute.tcl -- detailed route on M1 to M7
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $results_dir/6_groute.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- detailed route
# Guides come from the global route saved in the database, and the layer
# range from set_routing_layers (the router's own layer options are gone).
detailed_route \
  -output_drc           $reports_dir/6_droute_drc.rpt \
  -droute_end_iter      $droute_end_iter \
  -drc_report_iter_step 8 \
  -or_seed              1 \
  -verbose              1

check_antennas -report_file $reports_dir/6_droute_antennas.rpt
write_db $results_dir/6_route.odb

# ---------------------------------------------------------------- summary
set violations 0
if {[file exists $reports_dir/6_droute_drc.rpt]} {
  set in [open $reports_dir/6_droute_drc.rpt]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $in
}
set summary [open $reports_dir/6_droute_summary.rpt w]
puts $summary [format "%-28s %d" "routing violations" $violations]
puts $summary [format "%-28s %s" "routed" [expr {[design_is_routed] ? "yes" : "no"}]]
close $summary
puts [exec cat $reports_dir/6_droute_summary.rpt]
