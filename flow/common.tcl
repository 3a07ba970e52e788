# ===========================================================================
# common.tcl -- procedures shared by the layout stages
# ===========================================================================

# ---------------------------------------------------------------- libraries
# Slow and fast corners, cell Liberty first so the session works in ps and
# fF. Setup is repaired at ss and hold at both.
proc read_corners { } {
  global slow_libs fast_libs
  define_corners ss ff
  foreach lib $slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner ff $lib
  }
}

# ---------------------------------------------------------------- fences
# Instances are known by name, because the database hands a new instance
# the handle of one deleted before it (global placement's timing repair).
proc known_instances { } {
  set known [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set known [$inst getName] 1
  }
  return $known
}

# Cells that the flow adds (port and repair buffers) join a fence when every
# cell they connect to is already in it. Only cells added since the last
# call are looked at, and wide nets (clocks, scan enable) are passed over.
proc join_fences { } {
  global known_insts
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $known_insts $name]} {
      continue
    }
    dict set known_insts $name 1
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend groups [[$other getInst] getGroup]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "NULL"} {
      $groups addInst $inst
      incr joined
    }
  }
  return $joined
}

# A clock buffer joins a fence when every register that it clocks, through
# any depth of the tree, is in that fence. The lane trees stay inside their
# fences so.
proc join_clock_fences { } {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || ![clock_buffer $inst]} {
      continue
    }
    set groups [lsort -unique [sink_groups $inst]]
    if {[llength $groups] == 1 && $groups ne "NULL"} {
      $groups addInst $inst
      incr joined
    }
  }
  return $joined
}

proc clock_buffer { inst } {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {![regexp {^(BUF|INV|CKINV|HB)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

proc sink_groups { inst } {
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other eq $inst || ![$load isInputSignal]} {
        continue
      }
      if {[clock_buffer $other]} {
        lappend groups {*}[sink_groups $other]
      } else {
        lappend groups [$other getGroup]
      }
    }
  }
  return $groups
}

# ---------------------------------------------------------------- forwarded clocks
# A clock defined on an output port (tx_fclk) is data up to that port. The
# resizer cannot trace a path to it and stops, so such clocks are taken out
# while it runs.
proc clock_ports { } {
  set ports {}
  foreach clock [all_clocks] {
    foreach name [get_full_name [get_property $clock sources]] {
      set port [get_ports -quiet $name]
      if {$port ne "" && [get_property $port direction] eq "output"} {
        lappend ports $name [get_name $clock]
      }
    }
  }
  return $ports
}

proc remove_port_clocks { } {
  foreach {port clock} [clock_ports] {
    delete_generated_clock [get_clocks $clock]
  }
}

# ---------------------------------------------------------------- test nets
# scan_en and test_mode are constant under the case analysis of every mode,
# so the resizer never times them and left scan_en as one net of 27,785
# pins (run 05). The scan inputs are constant in func too, and two of them
# reached the first flop of their chain over 330 um with 1.12 ns of slew
# (run 19). The case analysis is lifted while repair_design buffers these
# nets, and the constraints are read again.
proc buffer_test_nets { } {
  global sdc_func max_wire_um
  unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
  estimate_parasitics -placement
  repair_design -max_wire_length $max_wire_um
  read_sdc $sdc_func
}
