# ===========================================================================
# top_clock_pins.tcl : clock pins of the partitions and registers
# ===========================================================================

set level taa_top
set build build/$level
source flow/$level/settings.tcl
set_thread_count $threads

set corners {slow fast}
source flow/scripts/libraries.tcl

read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

source flow/scripts/clock_taps.tcl
source flow/scripts/clock_leaves.tcl
source flow/scripts/clock_trunk.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# The trunk, kept out of the taps' choice, is a clock net again
set trunk [trunk_nets]
foreach net $trunk {
    $net setSigType CLOCK
}

# The taps leave each partition's clock pin on the tree net that meets its
# arrival, wherever that net lies, and the partitions' pins face the row
# channel or, for reprojection, the north strip. Wires of 120 to 190 um
# from a tap in a channel or the top strip then gave those pins 200 to
# 240 ps of slew (top-grt-7). Each pin now gets a driver beside it on a
# branch of its own from the spine or the trunk ahead of it, and pads ahead
# of the driver bring it to the pin's target. The groups' trees were too late for
# reprojection's pin by up to 279 ps (top-cts-11).
set pin_driver_master BUFx12_ASAP7_75t_L
set pin_pad_rounds    24

# ---------------------------------------------------------------------------
# Targets and tap nets
# ---------------------------------------------------------------------------

estimate_parasitics -placement

set candidates {}
set free {}
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    lassign [net_root $net] root gated
    if {$root ne "clk" || $gated} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![is_gate [$iterm getInst]]} {
            lappend free [tap_arrival $iterm]
        }
    }
}
set target [median $free]

# The spine's nodes, its root and the trunk from the clock port's buffers
# to the root. A branch from them moves no group against another.
foreach inst [$block getInsts] {
    if {[string match clock_spine_* [$inst getName]] && [$inst getName] ne "clock_spine_root"} {
        set output [$inst findITerm Y]
        lappend candidates [list [$output getNet] {*}[tap_centre $inst] [tap_arrival $output]]
    }
}
set net [[[$block findInst clock_spine_root] findITerm Y] getNet]
while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    lappend candidates [list $net {*}[tap_centre [$driver getInst]] [tap_arrival $driver]]
    set net [[[$driver getInst] findITerm A] getNet]
}
puts [format "clock clk: %d free registers, median arrival %.1f ps" [llength $free] $target]

# ---------------------------------------------------------------------------
# Drivers
# ---------------------------------------------------------------------------

set drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lassign [tap_centre $pin] x y
    set name "clock_pin_[$inst getName]"
    set driver [odb::dbInst_create $block [$db findMaster $pin_driver_master] $name]
    $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $driver setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $pin disconnect
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $output
    $pin connect $output
    lappend drivers [list $inst $driver $net]
}
estimate_parasitics -placement

# Each driver's input moves to the nearest spine or trunk net that is not
# late for it, counting the driver's own delay and 0.6 ps for each micron
# of wire. Taking the net that the wire model showed early by the least
# hung slices 2 and 3 on the trunk by the west pins, 458 and 657 um away,
# whose repaired wires came 58 and 116 ps faster than the model, so pads
# had to make up to 319 ps, more than twelve rounds could give (slice 3
# 107 ps early at top-cts-14, slice 2 using all twelve at top-cts-15).
set left {}
foreach entry $drivers {
    lassign $entry inst driver old_net
    set pin    [$inst findITerm clk]
    set input  [$driver findITerm A]
    set delay  [expr {[tap_arrival $pin] - [tap_arrival $input]}]
    set want   [expr {$target - [block_insertion [[$inst getMaster] getName]] - $delay}]
    lassign [tap_centre $driver] x y
    set best ""
    set nearest 1e18
    foreach candidate $candidates {
        lassign $candidate net net_x net_y arrival
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        set early [expr {$want - $arrival - $tap_delay_per_um * $distance}]
        if {$early >= 0 && $distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "no spine or trunk net early enough for the clock pin of [$inst getName]"
    }
    $input disconnect
    $input connect $best
    lappend left $old_net
    puts [format "partition %s: driver on %s, %.1f um away" [$inst getName] [$best getName] $nearest]
}
foreach net $left {
    drop_unloaded $net
}

# Long wires to the drivers get their buffers, and a pin still early by
# more than half a pad's delay gets pads ahead of its driver. The pad's
# delay is taken from the last one added to the same pin.
estimate_parasitics -placement
repair_clock_nets
set pad_master_cell [$db findMaster $pad_master]
set pads 0
set pad_delays [dict create]
set last_arrivals [dict create]
for {set round 0} {$round < $pin_pad_rounds} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach entry $drivers {
        lassign $entry inst driver
        set pin  [$inst findITerm clk]
        set want [expr {$target - [block_insertion [[$inst getMaster] getName]]}]
        set name [$inst getName]
        if {[dict exists $last_arrivals $name]} {
            dict set pad_delays $name [expr {[tap_arrival $pin] - [dict get $last_arrivals $name]}]
        }
        set step [expr {[dict exists $pad_delays $name] ? [dict get $pad_delays $name] : $pad_step}]
        if {$want - [tap_arrival $pin] < 0.5 * $step} {
            dict unset last_arrivals $name
            continue
        }
        dict set last_arrivals $name [tap_arrival $pin]
        set input [$driver findITerm A]
        set name "clock_pin_pad_$pads"
        set pad [odb::dbInst_create $block $pad_master_cell $name]
        set box [$driver getBBox]
        $pad setLocation [$box xMin] [$box yMin]
        $pad setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$pad findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $output
        [$pad findITerm Y] connect $output
        incr pads
        incr added
    }
    if {$added == 0} {
        break
    }
}
puts "clock pin pads: $pads"

estimate_parasitics -placement
foreach entry $drivers {
    lassign $entry inst driver
    set pin  [$inst findITerm clk]
    set want [expr {$target - [block_insertion [[$inst getMaster] getName]]}]
    puts [format "partition %s: clock pin at %.1f ps, %.1f ps from its target, slew %.1f ps" \
        [$inst getName] [tap_arrival $pin] [expr {[tap_arrival $pin] - $want}] \
        [get_property [tap_pin $pin] slew_max]]
}

# ---------------------------------------------------------------------------
# Late gates
# ---------------------------------------------------------------------------

# The taps look for a gate's tap within 100 um, and the gates of the write
# registers by the west pins found none early enough there, so their
# registers stood up to 128 ps late (top-cts-12). A gate whose registers'
# median is still late by more than the trim tolerance moves to the free
# tree net within 300 um that meets it, with 0.6 ps for each micron of wire.
set gate_reach 300.0
estimate_parasitics -placement
set tap_candidates {}
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || $net in $trunk} {
        continue
    }
    lassign [net_root $net] root gated
    if {$root eq "clk" && !$gated} {
        lappend tap_candidates [list $net {*}[tap_centre $inst] [tap_arrival [$inst findITerm Y]]]
    }
}
set late_gates 0
set moved 0
set tap_loads [dict create]
set left_behind {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [net_root [$clock_pin getNet]] root gated
    if {$root ne "clk" || $gated} {
        continue
    }
    set below [lmap sink [gated_sinks [[$inst findITerm GCLK] getNet]] {tap_arrival $sink}]
    if {[llength $below] == 0} {
        continue
    }
    set late [expr {[median $below] - $target}]
    if {$late <= $trim_tolerance} {
        continue
    }
    incr late_gates
    set want [expr {[tap_arrival $clock_pin] - $late}]
    lassign [tap_centre $inst] x y
    set best ""
    set best_cost $late
    foreach candidate $tap_candidates {
        lassign $candidate net net_x net_y arrival
        if {$net eq [$clock_pin getNet]} {
            continue
        }
        if {[dict exists $tap_loads $net] && [dict get $tap_loads $net] >= $tap_max_loads} {
            continue
        }
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance > $gate_reach} {
            continue
        }
        set cost [expr {abs($arrival + $tap_delay_per_um * $distance - $want)}]
        if {$cost < $best_cost - $trim_tolerance} {
            set best_cost $cost
            set best $net
        }
    }
    if {$best ne ""} {
        lappend left_behind [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $best
        dict incr tap_loads $best
        incr moved
    }
}

# Nets left without a load go only once every gate has moved, since a later
# gate may take one of them
foreach net $left_behind {
    drop_unloaded $net
}
estimate_parasitics -placement
repair_clock_nets
puts "late clock gates tapped earlier: $moved of $late_gates"

# ---------------------------------------------------------------------------
# Leaf drivers
# ---------------------------------------------------------------------------

# Clock pins must see at most 60 ps at the typical corner. Leaves that meet
# it in the placement estimate by less than a tenth missed it on the global
# routes (70 to 73 ps on pclk's leaves and the configuration's waiting word,
# top-grt-7), so the driver of every register clock pin above 55 ps at the
# slow corner takes the next size, a few rounds.
set slew_mark 55.0
set sizes {
    BUFx4_ASAP7_75t BUFx6f_ASAP7_75t BUFx8_ASAP7_75t BUFx12_ASAP7_75t BUFx16f_ASAP7_75t
    ICGx1_ASAP7_75t ICGx2_ASAP7_75t ICGx3_ASAP7_75t ICGx4_ASAP7_75t
}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set drivers_up {}
    foreach pin [get_pins -quiet [all_registers -clock_pins]] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $slew_mark} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "" && [$driver getInst] ni $drivers_up} {
            lappend drivers_up [$driver getInst]
        }
    }
    set resized 0
    foreach inst $drivers_up {
        if {![regexp {^(.*_ASAP7_75t)(_[LRS]+)$} [[$inst getMaster] getName] -> base suffix]} {
            continue
        }
        set index [lsearch -exact $sizes $base]
        if {$index < 0 || $index == 4 || $index == [llength $sizes] - 1} {
            continue
        }
        set bigger [$db findMaster "[lindex $sizes [expr {$index + 1}]]$suffix"]
        if {$bigger ne "NULL"} {
            $inst swapMaster $bigger
            incr resized
        }
    }
    puts "clock leaf drivers sized up, round $round: $resized"
    if {$resized == 0} {
        break
    }
}

detailed_placement -max_displacement $max_displacement
check_placement -verbose

write_db $build/4_1_cts.odb
