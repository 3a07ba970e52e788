# ===========================================================================
# 5_cts.tcl -- core_clk trunk, tap trees and timed taps
# ===========================================================================

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_db $results_dir/4_place.odb
read_corners
read_sdc $sdc_func

# Clock wires are estimated on M5 (19 ohm/um), as in the repair stage. The
# extracted trunk and tap tree roots, on M4 to M7, come to about 20 ohm/um
# with their vias. The leaves are routed mostly on M2 and M3, but they are
# short, and the tap trees keep their estimated delay within a few ps.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_res
set_layer_rc -layer M9 -resistance $m9_res
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block       [ord::get_db_block]
set known_insts [known_instances]
set core_net    [[$block findBTerm core_clk] getNet]
set dbu         [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- clocks
# tx_fclk is data up to its pin and gets no tree of its own. The lane and
# ring trees are built from their pins in the same call as the core_clk tap
# trees, because a second call in one session stops in characterization
# (CTS-0065).
remove_port_clocks
repair_clock_inverters
# The builder follows no clock gate when it is given nets, so the lanes'
# gated nets are named too.
set pin_nets {}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  if {$port eq "core_clk"} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  lappend pin_nets [$net getName]
  foreach iterm [$net getITerms] {
    set gated [[$iterm getInst] findITerm GCLK]
    if {[$iterm isInputSignal] && $gated ne "NULL"} {
      lappend pin_nets [[$gated getNet] getName]
    }
  }
}

proc center { box } {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# ---------------------------------------------------------------- wide gated branches
# A gate with hundreds of registers needs a deep tree below it, so its clock
# must arrive that much ahead of the registers' clock, and its enable loses
# the difference (run 11: the bank 3 head gate, 256 registers). Such a gate
# is cloned, one copy for each group of about gate_branch_sinks registers,
# split by location. The copies share the gate's enable and test enable.
proc split_sinks { sinks count } {
  if {$count < 2 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks {list $iterm {*}[center [[$iterm getInst] getBBox]]}]
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_sinks [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# One buffer drives each branch, so a group whose registers span more than
# gate_branch_um (half perimeter) is halved again. Over 80 um, a branch
# spread its own arrivals by more than 20 ps.
proc span { sinks } {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [center [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_wide { groups } {
  global gate_branch_um
  set result {}
  foreach group $groups {
    if {[llength $group] > 1 && [span $group] > $gate_branch_um} {
      lappend result {*}[split_wide [split_sinks $group 2]]
    } else {
      lappend result $group
    }
  }
  return $result
}

set wide_gates 0
set gate_copies 0
foreach iterm [$core_net getITerms] {
  set gate   [$iterm getInst]
  set output [$gate findITerm GCLK]
  if {![$iterm isInputSignal] || $output eq "NULL"} {
    continue
  }
  set loads [lmap load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set load
  }]
  set count [expr {int(ceil([llength $loads] / double($gate_branch_sinks)))}]
  set groups [split_wide [split_sinks $loads $count]]
  if {[llength $groups] < 2} {
    continue
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_branch$index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [[$output getNet] getName]_branch$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $copy
    }
    incr gate_copies
  }
  incr wide_gates
}
puts "Wide gated branches: $wide_gates gates, $gate_copies copies"

# ---------------------------------------------------------------- core_clk sinks
set macro_pins    {}
set gate_pins     {}
set tx_pins       {}
set register_pins {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gate_pins $iterm
  } elseif {[string match "u_tx.*" [$inst getName]]} {
    lappend tx_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $macro_pins $gate_pins $tx_pins $register_pins] {
  $iterm disconnect
}
puts [format "core_clk sinks: %d registers, %d TX registers, %d clock gates, %d macro pins" \
  [llength $register_pins] [llength $tx_pins] [llength $gate_pins] [llength $macro_pins]]

# ---------------------------------------------------------------- clock gates
# The placer passes over wide clock nets, so a gate stands by its enable
# logic, up to 300 um from its registers. Each gate is moved to the median of
# its registers, which keeps its branch short and lets the enable take the
# distance as data.
set gated_sinks [dict create]
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set net  [[$gate findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lassign [center [[$load getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
      dict lappend gated_sinks [$gate getName] [$load getName]
    }
  }
  $gate setLocation [expr {round([median $xs] * $dbu)}] [expr {round([median $ys] * $dbu)}]
  $gate setPlacementStatus PLACED
}

# ---------------------------------------------------------------- trunk
# A binary trunk, so that every tap sits the same wire length and buffer
# depth from the pin. Each node has one buffer for each arm, and arms longer
# than trunk_repeat_um get a repeater halfway. The last level drives the tap
# nets, two for each column of the core at mid height, one for the rows
# below and one for those above. Tap buffers that fall on a macro are moved
# to the free column beside it.
#
# The trunk itself runs trunk_band_um below the north edge, above the
# macros, and drops to the taps on vertical layers. At mid height the macros
# block M4 and M6 is full over them, so the router takes a trunk arm placed
# there up to this band and back, at about 2.8 times its length.
set core         [$block getCoreArea]
set core_left    [expr {[$core xMin] / double($dbu)}]
set core_width   [expr {[$core dx] / double($dbu)}]
set tap_y        [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set trunk_y      [expr {[$core yMax] / double($dbu) - $trunk_band_um}]
set column_count [expr {1 << $trunk_levels}]
set column_width [expr {$core_width / $column_count}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list \
      [expr {[$box xMin] / double($dbu) - $macro_halo - 1.0}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo + 1.0}] [expr {[$box yMax] / double($dbu)}]]
  }
}

proc clear_of_macros { x y } {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  return $x
}

proc place_clock_buffer { master name net_name x y input } {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu) - $height / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  return $net
}

set taps {}
proc build_trunk { input x half level } {
  global trunk_levels trunk_buffer trunk_repeat_um trunk_y tap_y taps
  set arm [expr {$half / 2.0}]
  foreach side {-1 1} name {west east} {
    set buffer core_trunk_${level}_[expr {int($x)}]_$name
    if {$level == $trunk_levels - 1} {
      foreach row {south north} {
        lappend taps [place_clock_buffer $trunk_buffer ${buffer}_$row ${buffer}_${row}_clk \
          [clear_of_macros $x $tap_y] $tap_y $input]
      }
      continue
    }
    set net [place_clock_buffer $trunk_buffer $buffer ${buffer}_clk [clear_of_macros $x $trunk_y] $trunk_y $input]
    if {$arm > $trunk_repeat_um} {
      set middle [expr {$x + $side * $arm / 2}]
      set net [place_clock_buffer $trunk_buffer ${buffer}_repeater ${buffer}_repeater_clk \
        [clear_of_macros $middle $trunk_y] $trunk_y $net]
    }
    build_trunk $net [expr {$x + $side * $arm}] $arm [expr {$level + 1}]
  }
}
build_trunk $core_net [expr {$core_left + $core_width / 2}] [expr {$core_width / 2}] 0
puts "Trunk: $trunk_levels levels at y [format %.1f $trunk_y], [llength $taps] taps at y [format %.1f $tap_y], two to each [format %.1f $column_width] um column"

# ---------------------------------------------------------------- gated branches
# Each gate drives its registers through one buffer beside it, where the
# tree builder put a root and a level of its own, and the gate takes its
# SLVT cell. A branch then has the depth of a tap tree below its tap. The
# gate keeps its x1 drive, the only one that the shift simulation models.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  $gate swapMaster $gate_master
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set load
  }]
  lassign [center [$gate getBBox]] x y
  set leaf [place_clock_buffer $gate_leaf_buffer [$gate getName]_leaf [$net getName]_leaf $x $y $net]
  foreach load $loads {
    $load disconnect
    $load connect $leaf
  }
}

proc tap_of { x y } {
  global core_left column_width column_count tap_y taps
  set column [expr {max(0, min($column_count - 1, int(($x - $core_left) / $column_width)))}]
  return [lindex $taps [expr {2 * $column + ($y >= $tap_y)}]]
}

# ---------------------------------------------------------------- tap trees
# Each register goes to the tap of its column. The tree builder then builds
# the tap trees, and the lane and ring trees.
foreach iterm $register_pins {
  $iterm connect [tap_of {*}[center [[$iterm getInst] getBBox]]]
}
set tap_names [lmap net $taps {$net getName}]
clock_tree_synthesis \
  -clk_nets                      [join [concat $pin_nets $tap_names]] \
  -root_buf                      $cts_root_buffer \
  -buf_list                      $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size          $cts_cluster_size \
  -sink_clustering_max_diameter  $cts_cluster_um \
  -macro_clustering_size         $cts_cluster_size \
  -macro_clustering_max_diameter $cts_cluster_um \
  -distance_between_buffers      $cts_buffer_um \
  -dont_use_dummy_load \
  -repair_clock_nets

# The nets that can feed a gate, a macro or the TX leaf: every net of the
# trunk and of the tap trees that drives buffers only
set feeds {}
set frontier [list $core_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set only_buffers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_buffer $inst]} {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        set only_buffers 0
      }
    }
    if {$only_buffers && $net ne $core_net} {
      lappend feeds $net
    }
  }
  set frontier $next
}

# ---------------------------------------------------------------- macro, gate and TX taps
# Every macro clock pin gets a buffer of its own. Clock gates within
# gate_group_um of each other share one buffer, so that a group adds a
# single load to the net that feeds it. The divider and the TX registers
# share tx_leaf_buffer. All hang on their column's tap for a first timing.
set taps_timed {}
set index 0
foreach iterm $macro_pins {
  lassign [center [$iterm getBBox]] x y
  set net [place_clock_buffer $macro_tap_buffer macro_tap_$index macro_tap_${index}_clk $x $y [tap_of $x $y]]
  $iterm connect $net
  lappend taps_timed [list macro_tap_$index [list [$iterm getName]] $macro_early ""]
  incr index
}

set groups {}
foreach iterm [lsort -command {apply {{a b} {
    expr {[lindex [center [[$a getInst] getBBox]] 0] < [lindex [center [[$b getInst] getBBox]] 0] ? -1 : 1}}}} $gate_pins] {
  lassign [center [[$iterm getInst] getBBox]] x y
  set found -1
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] group_x group_y members
    if {abs($group_x - $x) + abs($group_y - $y) < $gate_group_um} {
      set found $i
      break
    }
  }
  if {$found < 0} {
    lappend groups [list $x $y [list $iterm]]
  } else {
    lset groups $found 2 end+1 $iterm
  }
}
set index 0
foreach group $groups {
  lassign $group x y members
  set xs {}
  set ys {}
  set sinks {}
  foreach iterm $members {
    lassign [center [[$iterm getInst] getBBox]] member_x member_y
    lappend xs $member_x
    lappend ys $member_y
    lappend sinks {*}[dict get $gated_sinks [[$iterm getInst] getName]]
  }
  set x [median $xs]
  set y [median $ys]
  set net [place_clock_buffer $gate_tap_buffer gate_tap_$index gate_tap_${index}_clk $x $y [tap_of $x $y]]
  foreach iterm $members {
    $iterm connect $net
  }
  lappend taps_timed [list gate_tap_$index $sinks 0 ""]
  incr index
}
puts "Clock gates: [llength $gate_pins] on [llength $groups] gate taps"

set xs {}
set ys {}
foreach iterm $tx_pins {
  lassign [center [[$iterm getInst] getBBox]] x y
  lappend xs $x
  lappend ys $y
}
set tx_x [median $xs]
set tx_y [median $ys]
set tx_net [place_clock_buffer $tx_leaf_buffer tx_leaf_buffer tx_leaf_clk $tx_x $tx_y [tap_of $tx_x $tx_y]]
foreach iterm $tx_pins {
  $iterm connect $tx_net
}
lappend taps_timed [list tx_leaf_buffer [lmap iterm $tx_pins {$iterm getName}] $tx_leaf_early $tx_leaf_latest]

# ---------------------------------------------------------------- timed taps
# Each tap buffer is fed from the trunk or tap tree net that brings its
# sinks nearest to the mean register arrival, less the tap's early offset.
set ::clock_tree_built 1
read_sdc $sdc_func
remove_port_clocks
estimate_parasitics -placement

proc arrival { pin_name } {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc mean_arrival { pin_names } {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [arrival $name]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

set register_names [lmap iterm $register_pins {$iterm getName}]
set tap_sinks [dict create]
foreach iterm $register_pins {
  dict lappend tap_sinks [tap_of {*}[center [[$iterm getInst] getBBox]]] [$iterm getName]
}
set target [mean_arrival $register_names]
puts [format "Tap trees: mean register arrival %.1f ps" $target]

# A tap tree that arrives well ahead of the mean (a sparse column) gets one
# more trunk buffer ahead of its root.
set padded 0
dict for {net names} $tap_sinks {
  if {[mean_arrival $names] < $target - $tap_pad_threshold} {
    insert_buffer -net [$net getName] -buffer_cell $trunk_buffer -buffer_name [$net getName]_pad
    incr padded
  }
}
if {$padded} {
  estimate_parasitics -placement
  set target [mean_arrival $register_names]
  puts [format "Tap trees: %d padded, mean register arrival %.1f ps" $padded $target]
}

# The feed that brings a tap's sinks nearest to the mean register arrival,
# less the tap's early offset, and no later than its latest arrival where
# it has one. Each tap's wire counts as a little more delay on its net. A
# tap within tap_tolerance of its aim is left.
proc feed_taps { } {
  global block feeds taps_timed target tap_tolerance
  global feed_reach feed_wire_rc feed_wire_delay feed_load_delay feed_wire_cost
  set feed_times [dict create]
  foreach net $feeds {
    set driver [$net getFirstOutput]
    lassign [center [[$driver getInst] getBBox]] x y
    dict set feed_times $net [list $x $y [arrival [$driver getName]]]
  }
  set choices {}
  foreach tap $taps_timed {
    lassign $tap name sinks early latest
    set buffer [$block findInst $name]
    set input  [$buffer findITerm A]
    set aim    [expr {$target - $early}]
    if {$latest ne ""} {
      set aim [expr {min($aim, $latest)}]
    }
    set error  [expr {[mean_arrival $sinks] - $aim}]
    if {abs($error) <= $tap_tolerance} {
      continue
    }
    lassign [center [$buffer getBBox]] x y
    set wanted [expr {[arrival $name/A] - $error}]
    set best ""
    set best_cost 1e30
    dict for {net feed} $feed_times {
      lassign $feed feed_x feed_y time
      set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
      set wire [expr {$feed_wire_rc * $distance * $distance + $feed_wire_delay * $distance}]
      set cost [expr {abs($time + $wire - $wanted) + $feed_wire_cost * $distance}]
      if {$distance <= $feed_reach && $cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best eq ""} {
      continue
    }
    $input disconnect
    $input connect $best
    lassign [dict get $feed_times $best] feed_x feed_y time
    lappend choices [format "%-16s off %+6.1f ps, wanted %6.1f ps, fed by %-44s at %6.1f ps, %5.1f um" \
      $name $error $wanted [$best getName] $time [expr {abs($feed_x - $x) + abs($feed_y - $y)}]]
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    dict set feed_times $best [list $feed_x $feed_y [expr {$time + $feed_load_delay * $distance}]]
  }
  puts [join $choices \n]
}

# The first timing has every tap on its column's tap net, where its input
# slew is poor. The taps are fed on it, and fed again on the timing that
# includes them.
feed_taps
estimate_parasitics -placement
set target [mean_arrival $register_names]
puts [format "Tap trees: mean register arrival %.1f ps with the taps fed" $target]
feed_taps

# ---------------------------------------------------------------- scan order
source flow/scan_reorder.tcl

# ---------------------------------------------------------------- legalization
puts "Fences: [join_clock_fences] clock buffers joined"
if {[catch {detailed_placement} message]} {
  utl::warn FLW 159 "detailed_placement: $message; retried with a wider search"
  detailed_placement -max_displacement $cts_max_displacement
}
write_db $results_dir/5_cts_tree.odb

# ---------------------------------------------------------------- reports
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $reports_dir/5_cts_latency.rpt
report_clock_skew -setup -digits 1 > $reports_dir/5_cts_skew.rpt

# Arrival of each tap tree, gated branch, the macros and the TX leaf
proc report_group { channel name pin_names } {
  if {![llength $pin_names]} {
    return
  }
  set times [lmap pin $pin_names {arrival $pin}]
  set times [lsort -real $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  puts $channel [format "%-64s %6d %8.1f %8.1f %8.1f" $name [llength $times] \
    [lindex $times 0] [expr {$sum / [llength $times]}] [lindex $times end]]
}
set trunk_pins [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^core_trunk_(\d+)_\d+_(?:west|east)(_repeater)?(?:_south|_north)?$} [$inst getName] -> level repeater]} {
    dict lappend trunk_pins "trunk level $level[string map {_ { }} $repeater] outputs" [$inst getName]/Y
  }
}
set report [open $reports_dir/5_cts_taps.rpt w]
puts $report [format "%-64s %6s %8s %8s %8s" group sinks min mean max]
foreach name [lsort [dict keys $trunk_pins]] {
  report_group $report $name [dict get $trunk_pins $name]
}
foreach net $taps {
  if {[dict exists $tap_sinks $net]} {
    report_group $report [$net getName] [dict get $tap_sinks $net]
  }
}
report_group $report registers $register_names
dict for {gate names} $gated_sinks {
  report_group $report $gate $names
}
report_group $report macros [lmap iterm $macro_pins {$iterm getName}]
report_group $report tx_leaf [lmap iterm $tx_pins {$iterm getName}]
close $report
puts [exec cat $reports_dir/5_cts_taps.rpt]
