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

# The summary leaves out the TX pins, which a session with both corners
# misjudges; the one-corner TX check and the sign-off run judge them.
proc worst_slacks { } {
  global sdc_func
  remove_port_clocks
  set slacks {}
  foreach corner {ss ff} {
    lappend slacks [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]
  }
  read_sdc $sdc_func
  return $slacks
}

set slacks_before [worst_slacks]
puts [format "ECO start: setup %.1f ps, hold %.1f ps at SS" {*}[lrange $slacks_before 0 1]]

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
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed_nets $net
  }
}

# ---------------------------------------------------------------- repair
# The ECO swaps threshold voltage only. The kit's R, L and SL cells differ
# in their implant layers alone, so every routed wire and pin access stays
# as it is and no detailed route follows. The router's incremental mode on
# the whole routed design did not work here: after a fresh global route its
# first pass reached 2 million violations at 30% (run 19), and with the
# saved guides it took 44 GB before routing a net (run 21).
# The resizer's own swaps are not used either: inside repair_timing a master
# swap calls the global router, which crashed without its state (signal 11
# in addDirtyNet), and with the saved guides loaded took the wires off the
# 5,435 nets at the swapped cells (run 21). The masters are swapped here,
# and each pass moves every cell on the failing paths one threshold step
# faster (R to L, L to SL) while SLVT stays within its cap.
set eco_passes  8
set eco_paths   1000
set eco_slvt    0.20
remove_port_clocks

proc faster_master { master } {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *$from $master]} {
      set faster [[ord::get_db] findMaster "[string range $master 0 end-[string length $from]]$to"]
      return [expr {$faster eq "NULL" ? "" : $faster}]
    }
  }
  return ""
}

# A faster cell also shortens the hold paths through it, so cells whose
# outputs have less than the floor of hold slack at either corner keep
# their threshold voltage.
set eco_hold_floor 15.0

# Cells of the clock network keep their masters, so that no clock arrival
# moves.
proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc hold_slack { cell } {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}

for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count $eco_paths \
    -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} {
    break
  }
  # Path objects do not survive the slack queries, so the cells are
  # collected first and judged after.
  set on_paths [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      dict set on_paths [get_cells -of_objects [get_property $point pin]] 1
    }
  }
  set chosen [dict create]
  foreach cell [dict keys $on_paths] {
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [drives_clock $inst] || [hold_slack $cell] < $eco_hold_floor} {
      continue
    }
    set faster [faster_master [$master getName]]
    if {$faster ne ""} {
      dict set chosen $inst $faster
    }
  }
  set moved 0
  dict for {inst faster} $chosen {
    set to_slvt [string match *_SL [$faster getName]]
    if {$to_slvt && $slvt + 1 > $eco_slvt * $cells} {
      continue
    }
    $inst swapMaster $faster
    incr slvt $to_slvt
    incr moved
  }
  puts [format "ECO pass %d: %d failing endpoints, %d cells swapped, setup %.1f ps" \
    $pass [llength $ends] $moved [sta::worst_slack -corner ss -max]]
  if {$moved == 0} {
    break
  }
}

# ---------------------------------------------------------------- hold
# Hold misses get no buffers here, since nothing is routed again. Each
# pass moves the combinational cells on the failing hold paths at either
# corner one threshold step slower (SL to L, L to R) where their outputs
# keep eco_setup_floor of setup slack. Registers keep their masters,
# since each is also the capture end of other hold paths, whose
# requirement its threshold voltage changes. The macros' 50 ps input hold
# at FF was the worst miss in run 19.
set eco_hold_passes 6
set eco_setup_floor 30.0

proc slower_master { master } {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *$from $master]} {
      set slower [[ord::get_db] findMaster "[string range $master 0 end-[string length $from]]$to"]
      return [expr {$slower eq "NULL" ? "" : $slower}]
    }
  }
  return ""
}

proc setup_slack { cell } {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set slowed 0
for {set pass 1} {$pass <= $eco_hold_passes} {incr pass} {
  set on_paths [dict create]
  set failing 0
  foreach corner {ss ff} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count $eco_paths \
      -endpoint_path_count 1 -slack_max 0]
    incr failing [llength $ends]
    foreach end $ends {
      foreach point [get_property $end points] {
        dict set on_paths [get_cells -of_objects [get_property $point pin]] 1
      }
    }
  }
  if {!$failing} {
    break
  }
  set chosen [dict create]
  foreach cell [dict keys $on_paths] {
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [drives_clock $inst]
        || [setup_slack $cell] < $eco_setup_floor} {
      continue
    }
    set slower [slower_master [$master getName]]
    if {$slower ne ""} {
      dict set chosen $inst $slower
    }
  }
  dict for {inst slower} $chosen {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt -1
    }
    $inst swapMaster $slower
  }
  incr slowed [dict size $chosen]
  puts [format "ECO hold pass %d: %d failing endpoints, %d cells slowed, hold %.1f ps at SS, %.1f ps at FF" \
    $pass $failing [dict size $chosen] [sta::worst_slack -corner ss -min] [sta::worst_slack -corner ff -min]]
  if {![dict size $chosen]} {
    break
  }
}
read_sdc $sdc_func

# ---------------------------------------------------------------- unchanged wiring
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_state $name] || [dict get $inst_state $name] ne [cell_state $inst]} {
    utl::error FLW 219 "The ECO changed the place or the connections of $name."
  }
  if {[[$inst getMaster] getName] ne [dict get $master_before $name]} {
    incr swapped
  }
}
if {[dict size $inst_state] != [llength [$block getInsts]]} {
  utl::error FLW 220 "The ECO changed the number of instances."
}
foreach net $routed_nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 221 "The ECO took the wires off [$net getName]."
  }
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

set slacks_after [worst_slacks]
set summary [open $reports_dir/7_eco_summary.rpt w]
puts $summary "Worst slack without the TX pins, extracted parasitics"
foreach {corner check} {ss setup ss hold ff setup ff hold} before $slacks_before after $slacks_after {
  puts $summary [format "%-28s %8.1f ps before %8.1f ps after" "$check WNS $corner" $before $after]
}
puts $summary [format "%-28s %d" "cells swapped" $swapped]
puts $summary [format "%-28s %d" "cells slowed for hold" $slowed]
puts $summary [format "%-28s %.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $reports_dir/7_eco_summary.rpt]
