# =============================================================================
# scan_reorder.tcl           scan chains reordered by clock leaf
# =============================================================================
# The stitch after global placement orders each chain by location alone, so
# most shift paths join two clock leaves, and a later leaf misses hold at the
# fast corner (14,297 of 27,700 scan inputs in run 14). With the tree built,
# each chain keeps its flip-flops but visits them leaf by leaf, so that
# only the step from one leaf to the next sees clock skew.
set block         [ord::get_db_block]
set dbu           [$block getDbUnitsPerMicron]
set leaf_strip_um 20.0
set flop_strip_um 5.0

# -----------------------------------------------------------------------------
# Present chains
# -----------------------------------------------------------------------------
# A scan input is traced back through repair buffers to the scan_in port or
# to the flip-flop ahead of it.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

set next_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [scan_source [$inst findITerm SI]]
    if {$source eq ""} {
        utl::error FLW 215 "[$inst getName]/SI has no scan source."
    }
    dict set next_of $source $inst
}

# The scan_in port can reach its chain through a string of repair buffers
# (placement buffers the scan inputs). The chain starts on the net that
# feeds the first scan input.
proc head_net {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers [$iterm getInst]
            }
        }
        if {[llength $buffers] != 1} {
            return $net
        }
        set net [[[lindex $buffers 0] findITerm Y] getNet]
    }
}

set old_chains [dict create]
set head_nets  [dict create]
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set net [head_net $chain]
    dict set head_nets $chain $net
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            set flops [list [$iterm getInst]]
        }
    }
    if {![llength $flops]} {
        utl::error FLW 216 "scan_in\[$chain\] drives no scan input."
    }
    while {[dict exists $next_of [lindex $flops end]]} {
        lappend flops [dict get $next_of [lindex $flops end]]
    }
    dict set old_chains $chain $flops
}

# -----------------------------------------------------------------------------
# New order
# -----------------------------------------------------------------------------
# A synchronizer's first stage stays right before its second stage, so that
# it never ends a chain, and the pair goes with the second stage's leaf.
proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc xy {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc snake {entries strip} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y
        set column [expr {int(floor($x / $strip))}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $entry]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

set chains [dict create]
dict for {chain flops} $old_chains {
    set groups [dict create]
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        set unit [list $inst]
        set following [lindex $flops [expr {$index + 1}]]
        if {[string match *sync_stage1* [$inst getName]] && $following ne ""
            && [string map {stage1 stage2} [$inst getName]] eq [$following getName]} {
            lappend unit $following
            incr index
        }
        dict lappend groups [leaf_of [lindex $unit end]] [list {*}[xy [lindex $unit end]] $unit]
    }

    set leaves {}
    dict for {leaf units} $groups {
        set x 0.0
        set y 0.0
        foreach unit $units {
            set x [expr {$x + [lindex $unit 0]}]
            set y [expr {$y + [lindex $unit 1]}]
        }
        set count [llength $units]
        lappend leaves [list [expr {$x / $count}] [expr {$y / $count}] [snake $units $flop_strip_um]]
    }

    set order {}
    foreach leaf [snake $leaves $leaf_strip_um] {
        foreach unit [lindex $leaf 2] {
            lappend order [lindex $unit 2]
        }
    }
    # A lone first stage must not drive scan_out.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *sync_stage1* [[lindex $order $index end] getName]]} {
            break
        }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    dict set chains $chain [concat {*}$order]
    if {[llength [dict get $chains $chain]] != [llength $flops]} {
        utl::error FLW 217 "Chain $chain lost flip-flops in the new order."
    }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# Each scan input moves to the QN net of the flip-flop before it. A repair
# buffer left with no load is removed.
proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set moved 0
dict for {chain flops} $chains {
    set net [dict get $head_nets $chain]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        set old_net [$scan_input getNet]
        if {$old_net ne $net} {
            $scan_input disconnect
            $scan_input connect $net
            remove_unloaded $old_net
            incr moved
        }
        set net [[$inst findITerm QN] getNet]
    }

    set buffer [$block findInst "scan_out_buffer_$chain"]
    set buffer_input [$buffer findITerm A]
    set old_net [$buffer_input getNet]
    if {$old_net ne $net} {
        $buffer setDoNotTouch 0
        $buffer_input disconnect
        $buffer_input connect $net
        $buffer setDoNotTouch 1
        remove_unloaded $old_net
        $buffer setLocation {*}[[lindex $flops end] getLocation]
    }
}

set steps 0
set leaf_steps 0
dict for {chain flops} $chains {
    for {set index 1} {$index < [llength $flops]} {incr index} {
        incr steps
        if {[leaf_of [lindex $flops $index]] ne [leaf_of [lindex $flops [expr {$index - 1}]]]} {
            incr leaf_steps
        }
    }
}
puts "Scan order: $moved scan inputs moved, $leaf_steps of $steps shift steps change leaf"

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# The stitch's chain report is written again in the new order, in the same
# format, for the scan shift check.
set report [open $reports_dir/scan_chains.txt w]
puts $report "# Scan chains of zlarin_rmt, reordered by flow/scan_reorder.tcl."
puts $report "# Shift order from scan_in to scan_out. Each SDFH drives QN = !SI with"
puts $report "# scan_en high, so a bit is inverted once per flip-flop it passes."
puts $report "#"
puts $report "# chain  clock     length  scan_in      scan_out"
dict for {chain flops} $chains {
    puts $report [format "# %5d  %-8s %7d  %-11s  %s" $chain [lindex $scan_chain_clocks $chain] \
        [llength $flops] "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
puts $report "#"
puts $report "# chain position instance"
dict for {chain flops} $chains {
    set position 0
    foreach inst $flops {
        puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
}
close $report
