# ===========================================================================
# clock_taps.tcl : clock gates and partitions tapped by arrival
# ===========================================================================

# Gate sizes by the loads that a gate drives directly
set gate_sizes {6 ICGx1 12 ICGx2 20 ICGx3 1000000 ICGx4}

# Wire delay allowed for each micron from a tap's driver to the new load,
# and how far a gate may reach for its tap (um)
set tap_delay_per_um 0.6
set tap_gate_reach   100.0

# A gate moves only for at least this gain (ps)
set tap_min_gain 8.0

# A pin still early by more than half a step gets a chain of delay buffers
set pad_master BUFx4_ASAP7_75t_L
set pad_step   30.0
set pad_rounds 5

# New loads that one tap net may take
set tap_max_loads 8

# ---------------------------------------------------------------------------
# Netlist helpers
# ---------------------------------------------------------------------------

proc tap_pin {iterm} {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    return [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
}

proc tap_arrival {iterm} {
    return [get_property [tap_pin $iterm] arrival_max_rise]
}

proc tap_centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# The clock port above a net, and whether a gate stands between
proc net_root {net} {
    set gated 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $gated]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $gated]
}

# Clock pins of the registers below a gate, through buffers only
proc gated_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend sinks {*}[gated_sinks [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Partitions carry their own tree, whose mean insertion delay their views
# give, the slow one unless a corner is named
proc block_insertion {level {corner slow}} {
    set file [open build/$level/views/${level}_$corner.lib]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        set pattern "${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\\u007b\\s*values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp $pattern $text -> value]} {
            error "no ${kind}_clock_tree_path in the $corner view of $level"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# Each clock gate, and each partition's clock pin, moves to the free tree
# net that arrives early by the delay below it, so that the registers
# behind it meet the free registers' median arrival. Gates look for a tap
# near them and move only where that gains. Called with the tree built,
# the SDC read and the clocks propagated.
proc balance_clock_taps {block_clocks} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    # Gates on a free tree net, with the clock they belong to
    set gate_clocks {}
    foreach inst [$block getInsts] {
        if {![is_gate $inst]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        lassign [net_root [$clock_pin getNet]] root gated
        if {$root ne "" && !$gated} {
            lappend gate_clocks [list $clock_pin $root]
        }
    }

    set resized 0
    foreach entry $gate_clocks {
        set inst  [[lindex $entry 0] getInst]
        set net   [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        set name  [[$inst getMaster] getName]
        regexp {_ASAP7_75t_[LRS]+$} $name suffix
        foreach {limit size} $::gate_sizes {
            if {$loads <= $limit} {
                break
            }
        }
        if {"$size$suffix" ne $name} {
            $inst swapMaster [$db findMaster "$size$suffix"]
            incr resized
        }
    }
    puts "clock gates resized: $resized"
    estimate_parasitics -placement

    # Free tree nets, and the free registers' median arrival, by clock
    set tap_nets [dict create]
    set free [dict create]
    foreach inst [$block getInsts] {
        if {![is_buffer $inst]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        lassign [net_root $net] root gated
        if {$root eq "" || $gated} {
            continue
        }
        dict lappend tap_nets $root [list $net {*}[tap_centre $inst] [tap_arrival $output]]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && ![is_gate [$iterm getInst]]} {
                dict lappend free $root [tap_arrival $iterm]
            }
        }
    }
    set targets [dict create]
    dict for {root values} $free {
        dict set targets $root [median $values]
        puts [format "clock %s: %d free registers, median arrival %.1f ps" $root [llength $values] \
            [median $values]]
    }

    # Each move holds the pin, the delay below it, its clock and its reach
    set moves {}
    foreach entry $gate_clocks {
        lassign $entry clock_pin root
        set inst [$clock_pin getInst]
        set below [lmap sink [gated_sinks [[$inst findITerm GCLK] getNet]] {tap_arrival $sink}]
        if {[llength $below] == 0 || ![dict exists $targets $root]} {
            continue
        }
        set depth [expr {[median $below] - [tap_arrival $clock_pin]}]
        lappend moves [list $clock_pin $depth $root $::tap_gate_reach]
    }
    foreach clock_pin $block_clocks {
        set level [[[$clock_pin getInst] getMaster] getName]
        lappend moves [list $clock_pin [block_insertion $level] clk 1e9]
    }

    set tap_loads [dict create]
    set moved 0
    foreach move $moves {
        lassign $move clock_pin depth root reach
        lassign [tap_centre $clock_pin] x y
        set want [expr {[dict get $targets $root] - $depth}]
        set current 1e18
        if {[$clock_pin getNet] ne "NULL"} {
            set current [expr {abs([tap_arrival $clock_pin] - $want)}]
        }
        set best ""
        set best_cost 1e18
        foreach candidate [dict get $tap_nets $root] {
            lassign $candidate net net_x net_y arrival
            if {[dict exists $tap_loads $net] && [dict get $tap_loads $net] >= $::tap_max_loads} {
                continue
            }
            set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
            if {$distance > $reach} {
                continue
            }
            set cost [expr {abs($arrival + $::tap_delay_per_um * $distance - $want)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $net
            }
        }
        if {$best eq "" || $current - $best_cost < $::tap_min_gain} {
            continue
        }
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        $clock_pin connect $best
        dict incr tap_loads $best
        incr moved
    }
    puts "clock pins moved by arrival: $moved of [llength $moves]"

    # Long tap wires get their buffers
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement

    # Pins that found no tap late enough are padded, one buffer a pin in
    # each round, since a pad's delay depends on the wire it drives.
    set pad_master [$db findMaster $::pad_master]
    set pads 0
    for {set round 0} {$round < $::pad_rounds} {incr round} {
        set added 0
        foreach move $moves {
            lassign $move clock_pin depth root
            set want [expr {[dict get $targets $root] - $depth}]
            if {$want - [tap_arrival $clock_pin] < 0.6 * $::pad_step} {
                continue
            }
            set net [$clock_pin getNet]
            set box [$clock_pin getBBox]
            set name "clock_pad_$pads"
            set buffer [odb::dbInst_create $block $pad_master $name]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block "${name}_net"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $clock_pin disconnect
            $clock_pin connect $output
            incr pads
            incr added
        }
        estimate_parasitics -placement
        if {$added == 0} {
            break
        }
    }
    puts "clock pad buffers: $pads"

    set errors {}
    foreach move $moves {
        lassign $move clock_pin depth root
        if {[$clock_pin getNet] eq "NULL"} {
            error "clock pin of [[$clock_pin getInst] getName] found no tap"
        }
        set want [expr {[dict get $targets $root] - $depth}]
        set error [expr {[tap_arrival $clock_pin] - $want}]
        lappend errors $error
        set inst [$clock_pin getInst]
        if {[[$inst getMaster] isBlock]} {
            puts [format "partition %s: clock pin at %.1f ps, %.1f ps from its target" \
                [$inst getName] [tap_arrival $clock_pin] $error]
        }
    }
    if {[llength $errors] > 0} {
        set sorted [lsort -real $errors]
        puts [format "tap errors: %.1f to %.1f ps, median %.1f ps" [lindex $sorted 0] \
            [lindex $sorted end] [median $errors]]
    }
}
