# ===========================================================================
# 3_pdn.tcl -- power grid: rails, M8/M9 straps, macro via stacks
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $results_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 and M2, straps on M8 and M9 only. The M9 straps are the
# block's supply pins. Each rail meets each M9 strap of its net in one via
# stack, two cuts wide so that it blocks few M3 to M7 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} \
  -cut_pitch $stack_cut_pitch -max_columns $stack_max_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# ---------------------------------------------------------------- macro grid
# The macros' M4 supply stripes meet the M9 straps that cross them. Rows
# already stop at the macro halo, so the macro grids need none. With one,
# a grid would claim the strap crossings of its neighbor, and back-to-back
# macros would lose their stacks.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M9} \
  -cut_pitch $stack_cut_pitch -max_columns $macro_stack_columns

pdngen

# ---------------------------------------------------------------- macro stacks
# pdngen stands a stack on every stripe that an M9 strap crosses. Only every
# Nth stripe pair keeps its stack, counted on one grid from the core
# origin, so the M6 tracks between stacks are free over every macro alike.
set core_ly   [[$block getCoreArea] yMin]
set pair_step [expr {round($stripe_grid * $dbu)}]

proc stripe_rows { inst net_name } {
  set bbox    [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set rows {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$flipped} {
          lappend rows [list [expr {[$bbox yMax] - [$box yMax]}] [expr {[$bbox yMax] - [$box yMin]}]]
        } else {
          lappend rows [list [expr {[$bbox yMin] + [$box yMin]}] [expr {[$bbox yMin] + [$box yMax]}]]
        }
      }
    }
  }
  return $rows
}

proc via_bottom { sbox } {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

set removed 0
puts "Macro supply stacks"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bbox  [$inst getBBox]
  set every [dict get $stack_every [[$inst getMaster] getName]]
  set count(VDD) 0
  set count(VSS) 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rows [stripe_rows $inst $net_name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        # Stack patches are small, straps run the length of the core.
        if {![$sbox isVia] && ([$sbox getDX] > $dbu || [$sbox getDY] > $dbu)} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax]} {
          continue
        }
        foreach row $rows {
          lassign $row y0 y1
          if {$y < $y0 || $y > $y1} {
            continue
          }
          set pair [expr {($y0 - $core_ly + $pair_step / 4) / $pair_step}]
          if {$pair % $every == 0} {
            if {[$sbox isVia] && [via_bottom $sbox] eq "M4"} {
              incr count($net_name)
            }
          } else {
            odb::dbSBox_destroy $sbox
            incr removed
          }
          break
        }
      }
    }
  }
  puts [format "  %-48s %-20s VDD %3d  VSS %3d" [$inst getName] [[$inst getMaster] getName] \
    $count(VDD) $count(VSS)]
  if {$count(VDD) == 0 || $count(VSS) == 0} {
    utl::error FLW 120 "Macro [$inst getName] has a supply with no via stack."
  }
}
puts "  stack shapes removed $removed"

# ---------------------------------------------------------------- checks
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/3_pdn.odb
