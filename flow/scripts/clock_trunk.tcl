# ===========================================================================
# clock_trunk.tcl : clock groups by region on a balanced trunk
# ===========================================================================

# Spine nodes, group roots and the delay pads of the trunk
set spine_master      BUFx16f_ASAP7_75t_L
set group_root_master BUFx12_ASAP7_75t_L
set group_pad_master  BUFx4_ASAP7_75t_L
set group_pad_step    25.0
set group_pad_rounds  8
set group_pad_most    4

# Gates of at most this many registers get leaf buffers of their own
set gate_leaf_limit   20
set gate_leaf_master  BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Boxes in um as {x1 y1 x2 y2}
proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# The region of a point. The registers of one region are joined without a
# partition between them, so their tree is routed as it is estimated.
proc clock_region {x y} {
    set slices $::trunk_slices
    lassign [lindex $slices 0] - row_y1 - row_y2
    lassign $::trunk_reproj reproj_x1 reproj_y1 reproj_x2 reproj_y2
    if {$y < $row_y1} {
        set index 0
        foreach slice [lrange $slices 0 end-1] next [lrange $slices 1 end] {
            if {$x < ([lindex $slice 2] + [lindex $next 0]) / 2} {
                break
            }
            incr index
        }
        return south$index
    }
    if {$y < $row_y2} {
        if {$x < [lindex $slices 0 0]} {
            return south0
        }
        set index 0
        foreach slice [lrange $slices 0 end-1] next [lrange $slices 1 end] {
            if {$x >= [lindex $slice 2] && $x < [lindex $next 0]} {
                return channel$index
            }
            incr index
        }
        return south3
    }
    if {$y < $::trunk_quarter_y && $x >= $reproj_x2} {
        return row_east
    }
    if {$y >= $reproj_y2} {
        return north
    }
    if {$x < $reproj_x1 && $y >= $reproj_y1} {
        return west
    }
    return core
}

proc trunk_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# ---------------------------------------------------------------------------
# Spine, groups and trunk
# ---------------------------------------------------------------------------

# The spine runs along the centre line of the row channel. Its root stands
# at the middle mouth of the slice channels, the middle of the slice row,
# and drives one node at every mouth, its own included, so that the nodes
# to either side sit at equal wire from it and every load is two stages
# below the root. Returns the node nets.
proc build_clock_spine {port_net} {
    lassign [lindex $::trunk_slices 0] - - - row_y2
    set y [expr {($row_y2 + $::trunk_quarter_y) / 2}]
    set mouths {}
    foreach slice [lrange $::trunk_slices 0 end-1] next [lrange $::trunk_slices 1 end] {
        lappend mouths [expr {([lindex $slice 2] + [lindex $next 0]) / 2}]
    }
    set root_x [lindex $mouths [expr {[llength $mouths] / 2}]]
    set root [trunk_buffer clock_spine_root $::spine_master $root_x $y $port_net]
    set ::clock_spine_nodes {}
    set index 0
    foreach x $mouths {
        set net [trunk_buffer clock_spine_$index $::spine_master $x $y $root]
        lappend ::clock_spine_nodes [list $x $y $net]
        puts [format "clock spine node %d at (%.1f %.1f), %.1f um from the root" $index $x $y \
            [expr {abs($x - $root_x)}]]
        incr index
    }
    return [lmap node $::clock_spine_nodes {lindex $node 2}]
}

# Every load of the clock port's net goes to the root of its region's group,
# placed at the centre of its loads, and each group root hangs on the spine
# node nearest it. Returns the group nets, for the tree builder.
proc build_clock_groups {port} {
    set block [ord::get_db_block]
    set ::trunk_slices [lmap name $::slice_instances {box_um [$block findInst $name]}]
    set ::trunk_reproj [box_um [$block findInst $::reproj_instance]]
    set die [$block getDieArea]
    set ::trunk_quarter_y ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set ::trunk_quarter_y [ord::dbu_to_microns [$box yMin]]
        }
    }
    if {$::trunk_quarter_y eq ""} {
        error "no compositor blockage at the die's northeast corner"
    }

    set port_net [[$block findBTerm $port] getNet]
    set groups [dict create]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [tap_centre $iterm] x y
        dict lappend groups [clock_region $x $y] $iterm
    }

    build_clock_spine $port_net
    set ::clock_group_roots {}
    set nets {}
    dict for {name iterms} $groups {
        lassign [centre_of $iterms] x y
        set node ""
        set nearest 1e18
        foreach entry $::clock_spine_nodes {
            lassign $entry node_x node_y net
            set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set node $net
            }
        }
        set net [trunk_buffer clock_group_$name $::group_root_master $x $y $node]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lappend ::clock_group_roots [list $name [[ord::get_db_block] findInst clock_group_$name]]
        lappend nets $net
        puts [format "clock group %-9s %5d loads, root at (%.1f %.1f), %.1f um from %s" $name \
            [llength $iterms] $x $y $nearest [[[net_driver $node] getInst] getName]]
    }
    own_gate_leaves
    return $nets
}

# ---------------------------------------------------------------------------
# Small gates
# ---------------------------------------------------------------------------

# The builder puts a root buffer and a level of clusters below every gate,
# about 190 ps below one of 16 registers (top-cts-10), and the gate is then
# tapped that far ahead of its registers, which its enable cannot afford.
# A gate of at most gate_leaf_limit registers instead drives one BUFx4 at
# the centre of each part of its registers (at most leaf_span across).
# Those nets go to the builder as skip nets, set here for the tree that
# cts.tcl builds next, since it follows every net below a listed one
# through gates and buffers.
proc own_gate_leaves {} {
    set ::gate_leaf_nets {}
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_gate $inst]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ne "CLK" || [is_gate [$iterm getInst]]} {
                set sinks {}
                break
            }
            lappend sinks $iterm
        }
        if {[llength $sinks] == 0 || [llength $sinks] > $::gate_leaf_limit} {
            continue
        }
        $net setSigType CLOCK
        lappend ::gate_leaf_nets $net
        foreach part [split_parts $sinks] {
            set name "clock_gate_leaf_[llength $::gate_leaf_nets]"
            set leaf [trunk_buffer $name $::gate_leaf_master {*}[centre_of $part] $net]
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $leaf
            }
            lappend ::gate_leaf_nets $leaf
        }
        incr gates
    }
    puts "clock gates with leaves of their own: $gates, [expr {[llength $::gate_leaf_nets] - $gates}] buffers"

    set skip_nets {}
    foreach net $::gate_leaf_nets {
        set found [sta::find_net [string map {\\ {}} [$net getName]]]
        if {$found eq "NULL" || $found eq ""} {
            error "gate leaf net [$net getName] not found by the timer"
        }
        lappend skip_nets $found
    }
    if {[llength $skip_nets] > 0} {
        set_cts_config -skip_nets $skip_nets
    }
}

# Arrivals at the registers of a group's own tree, leaving out gated ones
proc group_arrivals {net} {
    set times {}
    if {$net eq "NULL"} {
        return $times
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend times {*}[group_arrivals [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_gate $inst]} {
            set time [tap_arrival $iterm]
            if {[string is double -strict $time] && abs($time) < 1e6} {
                lappend times $time
            }
        }
    }
    return $times
}

proc group_medians {} {
    set medians {}
    foreach entry $::clock_group_roots {
        lassign $entry name root
        set times [group_arrivals [[$root findITerm Y] getNet]]
        if {[llength $times] > 0} {
            lappend medians [list $name $root [median $times]]
        }
    }
    return $medians
}

# Each group that reaches its registers early against the latest group
# gets delay pads between its spine node's net and its root, a few a round, since
# a pad's delay depends on the wire that it drives.
proc balance_clock_groups {} {
    reset_cts_config -skip_nets
    set pads 0
    for {set round 0} {$round < $::group_pad_rounds} {incr round} {
        estimate_parasitics -placement
        set medians [group_medians]
        set latest [tcl::mathfunc::max {*}[lmap entry $medians {lindex $entry 2}]]
        set added 0
        foreach entry $medians {
            lassign $entry name root arrival
            set count [expr {min($::group_pad_most, int(($latest - $arrival) / $::group_pad_step + 0.5))}]
            if {$count == 0} {
                continue
            }
            lassign [tap_centre $root] x y
            set input [$root findITerm A]
            for {set index 0} {$index < $count} {incr index} {
                set net [trunk_buffer trunk_pad_$pads $::group_pad_master $x $y [$input getNet]]
                $input disconnect
                $input connect $net
                incr pads
            }
            incr added
        }
        if {$added == 0} {
            break
        }
    }
    estimate_parasitics -placement
    foreach entry [group_medians] {
        lassign $entry name root arrival
        puts [format "clock group %-9s median %.1f ps" $name $arrival]
    }
    puts "clock group pads: $pads"

    # The taps take any clock net whose arrival and distance fit, and hung
    # on the pads a partition pin or gate delays every group below them
    # (the channel between slices 1 and 2 at +151 ps, slow, top-grt-7). The
    # trunk's nets are therefore marked as signal nets until the taps are
    # done, which keeps them out of the taps' choice, and top_clock_pins.tcl
    # marks them as clock nets again.
    foreach net [trunk_nets] {
        $net setSigType SIGNAL
    }
}

# Nets from the clock port's buffers down to the group roots' inputs, and
# every spine node's net
proc trunk_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_spine_* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ni $nets} {
                lappend nets $output
            }
        } elseif {![string match clock_group_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $net ni $nets} {
            lappend nets $net
            set driver [net_driver $net]
            if {$driver eq "" || ![is_buffer [$driver getInst]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    return $nets
}
