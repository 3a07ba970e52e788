# ===========================================================================
# 2_floorplan.tcl -- die, macros, rows, taps, pins and fences
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

# ---------------------------------------------------------------- netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $results_dir/1_synth.v
link_design $design

# Flops become scan flops before sizing, so the core is sized with them.
source $scan_swap

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area { master } {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ---------------------------------------------------------------- core size
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set core_area   [expr {($cell_area + $macro_area) / $target_util}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]

puts "Core sizing"
puts [format "  cell area (with scan)  %10.1f um2" $cell_area]
puts [format "  macro area             %10.1f um2" $macro_area]
puts [format "  target utilization     %10.2f"     $target_util]
puts [format "  core area              %10.1f um2" [expr {$core_width * $core_height}]]
puts [format "  core width x height    %10.3f x %.3f um (%d rows)" \
  $core_width $core_height [expr {round($core_height / $row_height)}]]

set core_lx  $core_margin
set core_ly  $core_margin
set core_ux  [format %.3f [expr {$core_margin + $core_width}]]
set core_uy  [format %.3f [expr {$core_margin + $core_height}]]
set core_box [list $core_lx $core_ly $core_ux $core_uy]
set die_box  [list 0 0 [format %.3f [expr {$core_ux + $core_margin}]] [format %.3f [expr {$core_uy + $core_margin}]]]

# ---------------------------------------------------------------- die and rows
initialize_floorplan -die_area $die_box -core_area $core_box -site $site
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- tie cells
# Synthesis maps every constant bit to one tie cell of each kind. The low
# tie's net had 139 pins across the die, and the output buffers of the
# constant ports behind it showed up to 516 ps of slew against a 320 ps
# limit (run 17), so each load gets a tie cell of its own.
# The new cells are left unplaced for the placer: placed beside loads that
# have no place yet, they sat off the rows and failed the supply check.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}} {
    $inst setPlacementStatus NONE
  }
}

# ---------------------------------------------------------------- macro lookup
proc token { word } {
  return "(^|\[^A-Za-z0-9\])${word}(\[^A-Za-z0-9\]|$)"
}

proc macro { master args } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set matches 1
    foreach pattern $args {
      if {![regexp -- $pattern [$inst getName]]} {
        set matches 0
      }
    }
    if {$matches} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 110 "Expected one $master matching $args, found [llength $found]."
  }
  return [lindex $found 0]
}

proc grid_up { x } {
  global stripe_grid
  return [expr {ceil($x / $stripe_grid - 1e-6) * $stripe_grid}]
}

proc grid_down { x } {
  global stripe_grid
  return [expr {floor($x / $stripe_grid + 1e-6) * $stripe_grid}]
}

# Place a macro's box with its lower-left corner at x, y from the core origin.
proc put { inst x y orient } {
  global core_lx core_ly
  set location [list [format %.3f [expr {$core_lx + $x}]] [format %.3f [expr {$core_ly + $y}]]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc size_of { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

lassign [size_of fakeram_256x128]    bank_w bank_h
lassign [size_of fakeram_256x64]     desc_w desc_h
lassign [size_of fakeram7_128x64]    small_w small_h
lassign [size_of fakeregfile_128x64] regfile_w regfile_h

# ---------------------------------------------------------------- regions
lassign [lmap fraction $region_edges {expr {$fraction * $core_width}}] \
  ring_x1 west_x1 state_x1 datapath_x1
set datapath_x0 $state_x1

# ---------------------------------------------------------------- reorder west
# Each bank's two halves face each other across the bank channel: lo is
# mirrored so its pins face east, hi keeps its pins on the west edge.
set slot          [expr {($west_x1 - $ring_x1) / 2.0}]
set channel_width [expr {$slot - 2 * $bank_w}]
set bank_slot_x(0) $ring_x1
set bank_slot_x(1) [expr {$ring_x1 + $slot}]

# ---------------------------------------------------------------- reorder east
# The east banks take the same slots as the west ones. An end strip as wide
# as the ring region holds ring_out and scan_out, and the spare width is
# left beside the datapath, where its logic can spread.
set east_strip     $ring_x1
set bank_slot_x(3) [expr {$core_width - $east_strip - $slot}]
set bank_slot_x(2) [expr {$bank_slot_x(3) - $slot}]
set spare_width    [expr {$bank_slot_x(2) - $datapath_x1}]
if {$spare_width < 0} {
  utl::error FLW 111 "The east bank pairs do not fit beside the datapath ($spare_width um)."
}

set channels {}
foreach bank {0 1 2 3} {
  set lo [macro fakeram_256x128 "bank${bank}(\[^0-9\]|$)" [token lo]]
  set hi [macro fakeram_256x128 "bank${bank}(\[^0-9\]|$)" [token hi]]
  set lo_x [grid_up $bank_slot_x($bank)]
  set hi_x [grid_down [expr {$bank_slot_x($bank) + $slot - $bank_w}]]
  put $lo $lo_x 0 MY
  put $hi $hi_x 0 R0
  set bank_x($bank) [list $lo_x $hi_x]
  lappend channels [list [expr {$lo_x + $bank_w}] $hi_x]
}

# ---------------------------------------------------------------- connection state
# Two columns face the sequence channel, and the RAMs of the commit and ack
# units stand at the far side of the datapath, back to bank 2:
#   A (pins east): desc_hi below desc_lo, back to bank 1
#   B: psn_state (pins west) and window_bitmap (pins east) back to back on
#     the south edge, between the sequence channel and the datapath
#   C (pins west): ack_retry, ctx1 and ctx0 upward
# B is one register file tall and leaves the rows above it for the
# east-west routes between the sequence channel and the datapath. The
# register files carry a supply stack on every stripe pair, so only a
# fraction of M6 crosses them. Stacked two high, window_bitmap's pin edge
# overflowed on 177 edges in the global route (run 30). With B and C side
# by side, 1,165 edges overflowed over the PSN state register file (run 23).
# A gap between the two register files would hold a strip of rows that no
# M9 strap crosses, which the grid cannot supply (PDN-0179), so they stand
# back to back. The two descriptor RAMs fill the bank height, so desc_lo
# ends one stripe step (0.24 um) above the bank tops.
set column_a [grid_up [expr {[lindex $bank_x(1) 1] + $bank_w}]]
set column_b [grid_down [expr {$state_x1 - 2 * $regfile_w}]]
set window_x [grid_up [expr {$column_b + $regfile_w}]]
set column_c [grid_down [expr {[lindex $bank_x(2) 0] - $small_w}]]
set ctx1_y   [grid_up $small_h]
set ctx0_y   [grid_up [expr {$ctx1_y + $small_h}]]

put [macro fakeram_256x64 [token desc_hi]]           $column_a 0 MY
put [macro fakeram_256x64 [token desc_lo]]           $column_a [grid_up $desc_h] MY
put [macro fakeregfile_128x64 [token psn_state]]     $column_b 0 R0
put [macro fakeregfile_128x64 [token window_bitmap]] $window_x 0 MY
put [macro fakeram7_128x64 [token ack_retry]]        $column_c 0 R0
put [macro fakeram7_128x64 [token ctx1]]             $column_c $ctx1_y R0
put [macro fakeram7_128x64 [token ctx0]]             $column_c $ctx0_y R0

set sequence_channel [expr {$column_b - $column_a - $desc_w}]
set band_y0 [expr {$regfile_h + $macro_halo_y}]
set band_y1 $core_height
# A band of rows runs the full length of the north edge above every macro.
# It carries the long east-west wires and joins the rails of all regions
# into one grid.
set macro_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [microns [[$inst getBBox] yMax]] - $core_ly)}]
  }
}
set north_band [expr {$core_height - $macro_top - $macro_halo_y}]
if {$north_band < 4 * $row_height} {
  utl::error FLW 113 "The core leaves no band of rows above the macros ($north_band um)."
}

puts "Regions (um from the core's west edge)"
puts [format "  ring and registers     %8.2f to %8.2f" 0 $ring_x1]
puts [format "  reorder west           %8.2f to %8.2f (bank channels %.2f um)" $ring_x1 $west_x1 $channel_width]
puts [format "  connection state       %8.2f to %8.2f (sequence channel %.2f um, rows %.2f to %.2f)" \
  $column_a [expr {$window_x + $regfile_w}] $sequence_channel $band_y0 $band_y1]
puts [format "  north band             %8.2f um of rows above every macro" $north_band]
puts [format "  datapath               %8.2f to %8.2f" $datapath_x0 $datapath_x1]
puts [format "  datapath spread        %8.2f to %8.2f (ctx0, ctx1, ack retry to %.2f)" \
  $datapath_x1 $column_c [expr {$column_c + $small_w}]]
puts [format "  reorder east           %8.2f to %8.2f" $bank_slot_x(2) [expr {$core_width - $east_strip}]]
puts [format "  ring_out and scan_out  %8.2f to %8.2f" [expr {$core_width - $east_strip}] $core_width]

# ---------------------------------------------------------------- rows and taps
# The side halo leaves room at the pin edges and covers the sliver (under
# 0.768 um) that the stripe grid leaves between back-to-back macros.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo_y

# ---------------------------------------------------------------- bank channels
# Each bank's registers are placed in its channel, beside the macro pins
# that they serve: the write data register and both skid entries of a bit
# on the row of its wd_in pin, the read data register on the row of its
# rd_out pin, and the address and controls at the middle of the channel on
# the rows of addr_in. The low half of the word faces the lo macro, the
# high half the hi macro. Left to the global placer at 4 threads, bank 0's
# skid registers went up to 300 um east of their channel (run 20). They are
# FIRM through global placement and free for every later step.
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend channel_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}

proc pin_y { inst pin } {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 114 "Macro [$inst getName] has no pin $pin."
  }
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Occupied spans per row, keyed by the row's lower edge.
proc mark { y x0 x1 } {
  global occupied
  dict lappend occupied $y [list $x0 $x1]
}

proc is_free { y x0 x1 } {
  global occupied
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# Puts a cell on the free site nearest to x on the row nearest to y, within
# the span x_min..x_max (database units), searching in the given direction
# along a row and then on the rows above and below.
proc place_in_channel { inst x y step x_min x_max } {
  global bank_rows
  set width [[$inst getMaster] getWidth]
  set candidates {}
  foreach row $bank_rows {
    lassign $row y0 y1 rx0 rx1 orient site
    if {$rx0 >= $x_max || $rx1 <= $x_min} {
      continue
    }
    lappend candidates [list [expr {abs(($y0 + $y1) / 2 - $y)}] {*}$row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance y0 y1 rx0 rx1 orient site
    set low  [expr {max($rx0, $x_min)}]
    set high [expr {min($rx1, $x_max) - $width}]
    set start [expr {$rx0 + (($x - $rx0) / $site) * $site}]
    if {$step > 0} {
      set start [expr {max($start, $rx0 + (($low - $rx0 + $site - 1) / $site) * $site)}]
    } else {
      set start [expr {min($start - $width, $rx0 + (($high - $rx0) / $site) * $site)}]
    }
    for {set left $start} {$left >= $low && $left <= $high} {incr left [expr {$step * $site}]} {
      if {[is_free $y0 $left [expr {$left + $width}]]} {
        $inst setOrient $orient
        $inst setLocation $left $y0
        $inst setPlacementStatus FIRM
        mark $y0 $left [expr {$left + $width}]
        return
      }
    }
  }
  utl::error FLW 115 "No free site in the channel for [$inst getName]."
}

# Registers keep their RTL names after synthesis, with a suffix for the
# flip-flop kind, so they are looked up by name and bit.
proc bank_registers { bank } {
  set pattern "^u_reorder\\.u_bank${bank}\\."
  append pattern {([a-z_]+)(\\\[([0-9]+)\\\])?(\$|$)}
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName] -> name - bit]} {
      dict set found "$name $bit" $inst
    }
  }
  return $found
}

proc bank_register { name bit } {
  global registers bank
  if {![dict exists $registers "$name $bit"]} {
    utl::error FLW 116 "Bank $bank has no register $name $bit."
  }
  return [dict get $registers "$name $bit"]
}

puts "Bank channels"
set occupied [dict create]
foreach bank {0 1 2 3} {
  lassign [lindex $channels $bank] channel_x0 channel_x1
  set x0  [expr {round(($core_lx + $channel_x0) * $dbu)}]
  set x1  [expr {round(($core_lx + $channel_x1) * $dbu)}]
  set mid [expr {($x0 + $x1) / 2}]
  set bank_rows {}
  foreach row $channel_rows {
    if {[lindex $row 2] < $x1 && [lindex $row 3] > $x0} {
      lappend bank_rows $row
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]
        && [$box xMax] > $x0 && [$box xMin] < $x1} {
      mark [$box yMin] [$box xMin] [$box xMax]
    }
  }
  set lo [macro fakeram_256x128 "bank${bank}(\[^0-9\]|$)" [token lo]]
  set hi [macro fakeram_256x128 "bank${bank}(\[^0-9\]|$)" [token hi]]
  set registers [bank_registers $bank]
  set placed 0
  foreach {macro side offset x_min x_max step} [list $lo $x0 0 $x0 $mid 1 $hi $x1 128 $mid $x1 -1] {
    for {set bit 0} {$bit < 128} {incr bit} {
      set index [expr {$bit + $offset}]
      set y [pin_y $macro "wd_in\[$bit\]"]
      foreach name {macro_wdata skid_head skid_tail} {
        place_in_channel [bank_register $name $index] $side $y $step $x_min $x_max
        incr placed
      }
      set y [pin_y $macro "rd_out\[$bit\]"]
      place_in_channel [bank_register read_data $index] $side $y $step $x_min $x_max
      incr placed
    }
  }
  set controls {{macro_ce {}} {macro_we {}}}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend controls [list macro_address $bit]
  }
  set y [pin_y $lo "addr_in\[4\]"]
  set step 1
  foreach control $controls {
    place_in_channel [bank_register {*}$control] $mid $y $step $x0 $x1
    set step [expr {-$step}]
    incr placed
  }
  if {$placed != [dict size $registers]} {
    utl::error FLW 117 "Bank $bank has [dict size $registers] registers, $placed placed."
  }
  puts [format "  bank %d  %4d registers  x %8.2f to %8.2f" $bank $placed \
    [microns [expr {$x0 - round($core_lx * $dbu)}]] [microns [expr {$x1 - round($core_lx * $dbu)}]]]
}

# ---------------------------------------------------------------- pins
source flow/pins.tcl

# ---------------------------------------------------------------- fences
# Each lane's capture registers and FIFO, and the TX registers, are fenced at
# their own pins. A fence spans its pin group and is as tall as its cells
# need at the fence density.
# Cells that connect straight to the group's ports join it too, since
# synthesis names a register after the port that it drives.
#
# The lane FIFO's read multiplexer and pointer decode keep no instance
# name after flat synthesis. Left outside the fence, they pull every entry
# output (1,360 nets a lane) across its edge, so every combinational cell
# whose inputs are all driven from inside the fence joins it as well.
proc fed_logic { members } {
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  set added {}
  set frontier $members
  while {$frontier ne {}} {
    set candidates [dict create]
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          if {![dict exists $inside $cell]} {
            dict set candidates $cell 1
          }
        }
      }
    }
    set frontier {}
    foreach cell [dict keys $candidates] {
      set master [$cell getMaster]
      if {[$master isBlock] || [$master isSequential] || [$cell isFixed]} {
        continue
      }
      set inputs 0
      set fed 1
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        incr inputs
        set driven 0
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [dict exists $inside [$driver getInst]]} {
            set driven 1
          }
        }
        if {!$driven} {
          set fed 0
          break
        }
      }
      if {$fed && $inputs > 0} {
        dict set inside $cell 1
        lappend added $cell
        lappend frontier $cell
      }
    }
  }
  return $added
}

proc fence { name pattern pins x0 x1 } {
  global core_ly row_height fence_density dbu
  set block   [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp -- $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  foreach pin $pins {
    set net [[$block findBTerm $pin] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend members [$iterm getInst]
      }
    }
  }
  set members [lsort -unique $members]
  set grown [fed_logic $members]
  set members [concat $members $grown]
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  if {$members eq {}} {
    utl::error FLW 112 "Fence $name matches no instance ($pattern)."
  }
  set height [expr {ceil($area / $fence_density / ($x1 - $x0) / $row_height) * $row_height}]
  set y1     [expr {$core_ly + $height}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "  %-12s %5d cells (%4d by connection) %8.1f um2  x %8.2f to %8.2f  height %6.2f" \
    $name [llength $members] [llength $grown] $area $x0 $x1 $height]
}

puts "Fences"
fence tx_fence    [token u_tx]    $tx_pins    {*}$span(tx_pins)
fence lane0_fence [token u_lane0] $lane0_pins {*}$span(lane0_pins)
fence lane1_fence [token u_lane1] $lane1_pins {*}$span(lane1_pins)

# ---------------------------------------------------------------- result
write_db $results_dir/2_floorplan.odb
