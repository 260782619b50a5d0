# ===========================================================================
# clock_leaves.tcl : clock leaves placed, split and trimmed by arrival
# ===========================================================================

# Leaf clusters of the top's tree, in um
set leaf_reach     5.0
set leaf_span      24.0
set leaf_split_min 40.0

# Trim buffers and the error left at a leaf (ps)
set trim_master    BUFx4_ASAP7_75t_L
set trim_tolerance 15.0
set trim_rounds    4

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

# Whether an instance is one of the builder's dummy loads, a buffer or an
# inverter that drives nothing
proc is_dummy {inst} {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return 0
    }
    set output [$inst findITerm Y]
    expr {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2}
}

# The loads of a net that drives register clock pins, directly or through
# the long-wire buffers of clock net repair (named wire*), or nothing if it
# drives anything else (a clock gate, a partition or a branch of the tree)
proc leaf_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_dummy $inst]} {
            continue
        }
        if {[is_buffer $inst] && [string match wire* [$inst getName]]} {
            if {[llength [leaf_sinks [[$inst findITerm Y] getNet]]] == 0} {
                return {}
            }
        } elseif {[[$iterm getMTerm] getName] ne "CLK" || [is_gate $inst]} {
            return {}
        }
        lappend loads $iterm
    }
    return $loads
}

# Register clock pins behind a leaf net
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [leaf_loads $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            lappend sinks {*}[leaf_sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Whether a leaf drives register clock pins only
proc leaf_is_plain {net} {
    set loads [leaf_loads $net]
    if {[llength $loads] == 0} {
        return 0
    }
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            return 0
        }
    }
    return 1
}

# Arrivals at a leaf's registers, leaving out pins that no clock reaches
proc leaf_arrivals {net} {
    set times {}
    foreach iterm [leaf_sinks $net] {
        set time [tap_arrival $iterm]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
        }
    }
    return $times
}

# Leaf nets, each from its first driver, so that the long-wire buffers
# inside a leaf belong to it
proc leaf_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [string match wire* [[$driver getInst] getName]]} {
            continue
        }
        if {[llength [leaf_sinks $net]] > 0} {
            lappend nets $net
        }
    }
    return $nets
}

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [tap_centre $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc span_of {iterms} {
    set xs [lmap iterm $iterms {lindex [tap_centre $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [tap_centre $iterm] 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# A buffer at the centre of some pins of a net, which then drive from it
set ::leaf_buffers 0
proc leaf_buffer {net iterms} {
    set block [ord::get_db_block]
    set name "clock_leaf_$::leaf_buffers"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trim_master] $name]
    lassign [centre_of $iterms] x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr ::leaf_buffers
    return $output
}

# ---------------------------------------------------------------------------
# Leaf drivers beside their registers
# ---------------------------------------------------------------------------

# The register tree spans the slice row and the strip above it, so its
# branch points fall on the partitions, and the builder's buffers go round
# them to the channels, up to 45 um from the registers they drive.
proc place_clock_leaves {} {
    set moved 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq ""} {
            continue
        }
        set inst [[net_driver $net] getInst]
        if {![is_buffer $inst] || ![leaf_is_plain $net]} {
            continue
        }
        lassign [centre_of [leaf_sinks $net]] x y
        lassign [tap_centre $inst] now_x now_y
        if {abs($x - $now_x) + abs($y - $now_y) < $::leaf_reach} {
            continue
        }
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        incr moved
    }
    puts "clock leaf drivers moved to their registers: $moved"
}

# ---------------------------------------------------------------------------
# Spread leaves split
# ---------------------------------------------------------------------------

# Clock gates' own trees and the leaves of small trees drive registers
# spread over up to 150 um, whose clock pins then see over 200 ps of slew.
# Such a leaf is cut across its longer side until each part spans at most
# leaf_span, and every part gets a buffer at its centre.
proc split_parts {iterms} {
    if {[llength $iterms] < 2 || [span_of $iterms] <= $::leaf_span} {
        return [list $iterms]
    }
    set xs [lmap iterm $iterms {lindex [tap_centre $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [tap_centre $iterm] 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed [lmap iterm $iterms {list [lindex [tap_centre $iterm] [expr {$wide ? 0 : 1}]] $iterm}]
    set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_parts [lrange $sorted 0 [expr {$half - 1}]]] [split_parts [lrange $sorted $half end]]
}

proc split_clock_leaves {} {
    set split 0
    foreach net [leaf_nets] {
        if {![leaf_is_plain $net]} {
            continue
        }
        set sinks [leaf_sinks $net]
        if {[span_of $sinks] <= $::leaf_split_min} {
            continue
        }
        foreach part [split_parts $sinks] {
            leaf_buffer $net $part
        }
        incr split
    }
    puts "spread clock leaves split: $split, buffers $::leaf_buffers"
}

# A buffer left with no load goes, with any chain of them above it
proc drop_unloaded {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![is_buffer $inst]} {
            return
        }
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$above eq "NULL"} {
            return
        }
        set net $above
    }
}

# ---------------------------------------------------------------------------
# Late leaves tapped earlier
# ---------------------------------------------------------------------------

# Leaves at the far ends of the register tree, and those that went round a
# partition, arrive late, which no buffer can mend. Each free leaf that is
# late against the free registers' median moves its driver's input to the
# free tree net whose arrival, with the wire to it, meets the median, as
# the clock gates do in the taps.
proc tap_late_leaves {} {
    estimate_parasitics -placement
    set free [dict create]
    set leaves {}
    set candidates [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            continue
        }
        lassign [net_root $net] root gated
        if {$root eq "" || $gated} {
            continue
        }
        set driven [tap_arrival $driver]
        if {[string is double -strict $driven] && abs($driven) < 1e6} {
            dict lappend candidates $root [list $net {*}[tap_centre [$driver getInst]] $driven]
        }
        if {[string match wire* [[$driver getInst] getName]] || [llength [leaf_sinks $net]] == 0} {
            continue
        }
        set times [leaf_arrivals $net]
        if {[llength $times] == 0} {
            continue
        }
        dict lappend free $root {*}$times
        lappend leaves [list $net $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    set moved 0
    set loads [dict create]
    set left {}
    foreach leaf $leaves {
        lassign $leaf net root arrival
        set target [median [dict get $free $root]]
        if {$arrival - $target <= $::trim_tolerance} {
            continue
        }
        set inst [[net_driver $net] getInst]
        set input [$inst findITerm A]
        set depth [expr {$arrival - [tap_arrival $input]}]
        lassign [tap_centre $inst] x y
        set best ""
        set best_cost [expr {$arrival - $target}]
        foreach candidate [dict get $candidates $root] {
            lassign $candidate other other_x other_y other_arrival
            if {$other eq $net || $other eq [$input getNet]} {
                continue
            }
            if {[dict exists $loads $other] && [dict get $loads $other] >= $::tap_max_loads} {
                continue
            }
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            set cost [expr {abs($other_arrival + $::tap_delay_per_um * $distance + $depth - $target)}]
            if {$cost < $best_cost - $::trim_tolerance} {
                set best_cost $cost
                set best $other
            }
        }
        if {$best eq ""} {
            continue
        }
        lappend left [$input getNet]
        $input disconnect
        $input connect $best
        dict incr loads $best
        incr moved
    }
    foreach net $left {
        drop_unloaded $net
    }
    estimate_parasitics -placement
    repair_clock_nets
    puts "late clock leaves tapped earlier: $moved of [llength $leaves]"
}

# ---------------------------------------------------------------------------
# Early leaves trimmed
# ---------------------------------------------------------------------------

# The clock gate above a leaf, through buffers, or nothing
proc leaf_gate {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A buffer ahead of a gate's clock pin
proc gate_pad {gate} {
    set block [ord::get_db_block]
    set name "clock_gate_pad_$::leaf_buffers"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trim_master] $name]
    set box [$gate getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    set clock_pin [$gate findITerm CLK]
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $output
    [$buffer findITerm Y] connect $output
    incr ::leaf_buffers
}

# Registers on port paths must see the clock within 5% of the period of
# the mean arrival, at every corner. Each leaf whose registers arrive early
# against the median of the free registers, the taps' target, gets a buffer
# ahead of them, one a round, since the delay of a buffer depends on the
# leaf it drives. A spread leaf gets one buffer for each part, as above,
# since a BUFx4 across 100 um gives 500 ps of slew. The free leaves are
# trimmed ahead of the taps and the gated ones after them, so that the
# gates and the partitions' pins are tapped to the median that the trimmed
# tree keeps.
proc trim_clock_leaves {{free_only 0}} {
    set targets [dict create]
    for {set round 0} {$round < $::trim_rounds} {incr round} {
        estimate_parasitics -placement
        set free [dict create]
        set leaves {}
        foreach net [leaf_nets] {
            lassign [net_root $net] root gated
            if {$root eq ""} {
                continue
            }
            set times [leaf_arrivals $net]
            if {[llength $times] == 0} {
                continue
            }
            if {!$gated} {
                dict lappend free $root {*}$times
            } elseif {$free_only} {
                continue
            }
            lappend leaves [list $net $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [leaf_gate $net]]
        }
        if {$round == 0} {
            dict for {root times} $free {
                dict set targets $root [median $times]
            }
        }

        # A gate whose leaves all arrive early is padded above its clock
        # pin, so that its own branch stays short and its enable keeps its
        # time. Only a gate with leaves early and on time is trimmed below.
        set gate_late [dict create]
        foreach leaf $leaves {
            lassign $leaf net root arrival gate
            if {$gate ne "" && [dict exists $targets $root]} {
                set early [expr {[dict get $targets $root] - $arrival > $::trim_tolerance}]
                if {![dict exists $gate_late $gate] || !$early} {
                    dict set gate_late $gate [expr {!$early}]
                }
            }
        }
        set added 0
        set padded {}
        foreach leaf $leaves {
            lassign $leaf net root arrival gate
            set loads [leaf_loads $net]
            if {[llength $loads] == 0 || ![dict exists $targets $root] ||
                [dict get $targets $root] - $arrival <= $::trim_tolerance} {
                continue
            }
            if {$gate ne "" && ![dict get $gate_late $gate]} {
                if {$gate ni $padded} {
                    gate_pad $gate
                    lappend padded $gate
                    incr added
                }
                continue
            }
            foreach part [split_parts $loads] {
                leaf_buffer $net $part
            }
            incr added
        }
        puts "clock trim round $round: $added buffers"
        if {$added == 0} {
            break
        }
    }
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach net [leaf_nets] {
        set root [lindex [net_root $net] 0]
        if {$root ne ""} {
            dict lappend arrivals $root {*}[leaf_arrivals $net]
        }
    }
    dict for {root times} $arrivals {
        set sorted [lsort -real $times]
        puts [format "clock %s registers: median %.1f ps, %.1f to %.1f ps, target %.1f ps" $root \
            [median $times] [lindex $sorted 0] [lindex $sorted end] [dict get $targets $root]]
    }
}
