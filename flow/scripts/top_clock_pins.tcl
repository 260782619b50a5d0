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

# ---------------------------------------------------------------------------
# Target
# ---------------------------------------------------------------------------

# The mean over every register of the core clock, as the clock report takes it
proc register_mean {} {
    estimate_parasitics -placement
    set times {}
    foreach pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set target [register_mean]
puts [format "clock clk: mean register arrival %.1f ps" $target]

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
# Early leaves
# ---------------------------------------------------------------------------

# The tree stage trims the leaves to the free registers' median, but the
# clock report and the port budgets take the mean over every register,
# most of which lie behind gates, and the free registers' groups then stood
# 11 to 88 ps before that mean (top-cts-17, slow). Leaves early against the
# mean by more than the trim tolerance get one more BUFx4 for each part, or
# a pad above their gate if none of the gate's leaves is on time, a round
# at a time. The new cells are numbered on from the tree stage's. Six
# rounds, since the AXI write registers behind their gate's one pad still
# came 140 ps early after three (top-grt-19).
set ::leaf_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_(leaf|gate_pad)_([0-9]+)$} [$inst getName] -> - number]} {
        set ::leaf_buffers [expr {max($::leaf_buffers, $number + 1)}]
    }
}
set mean_trim_rounds 6
for {set round 0} {$round < $mean_trim_rounds} {incr round} {
    set target [register_mean]
    set leaves {}
    set gate_late [dict create]
    foreach net [leaf_nets] {
        if {[lindex [net_root $net] 0] ne "clk"} {
            continue
        }
        set times [leaf_arrivals $net]
        if {[llength $times] == 0} {
            continue
        }
        set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set gate [leaf_gate $net]
        set early [expr {$target - $arrival > $trim_tolerance}]
        if {$gate ne "" && (![dict exists $gate_late $gate] || !$early)} {
            dict set gate_late $gate [expr {!$early}]
        }
        if {$early} {
            lappend leaves [list $net $gate]
        }
    }
    set added 0
    set padded {}
    foreach leaf $leaves {
        lassign $leaf net gate
        if {$gate ne "" && ![dict get $gate_late $gate]} {
            if {$gate ni $padded} {
                gate_pad $gate
                lappend padded $gate
                incr added
            }
            continue
        }
        foreach part [split_parts [leaf_loads $net]] {
            leaf_buffer $net $part
            incr added
        }
    }
    puts [format "clock leaves trimmed to the mean %.1f ps, round %d: %d buffers" $target $round $added]
    if {$added == 0} {
        break
    }
}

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

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

# Each partition's clock pin gets a driver beside it. The driver's input
# takes the point of the clock structure (trunk, drops or the groups' trees)
# that arrives earlier than the top's mean register arrival by the
# partition's own insertion delay, so that no pad stands between them.
# Pads ahead of the drivers scaled with the cells while the trunk's wires
# did not, and the pins spread from -8 to -84 ps at the fast corner
# (top-grt-11). A point farther than pin_reach gets repeaters of the trunk's
# cell on the way, and the driver's size trims what is left.
set pin_driver_master BUFx12_ASAP7_75t_L
set pin_driver_sizes  {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set pin_reach         60.0
set pin_trials        12
set pin_tolerance     5.0
set pin_near_enough   20.0
set pin_extra_repeaters 2

set target [register_mean]
puts [format "clock clk: mean register arrival %.1f ps, after the gates and leaves" $target]

# ---------------------------------------------------------------------------
# Drivers and points
# ---------------------------------------------------------------------------

set partition_boxes {}
set drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend partition_boxes [box_um $inst]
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
    [$driver findITerm Y] connect $output
    $pin connect $output
    lappend drivers [list $inst $driver]
    if {$net ne "NULL"} {
        drop_unloaded $net
    }
}

proc inside_partition {x y} {
    foreach box $::partition_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# Repeater points on an L from a point to a driver, its corner chosen clear
# of the partitions, or nothing if neither corner is
proc branch_points {from_x from_y to_x to_y {extra 0}} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {max(0, int(ceil($length / $::trunk_step)) - 1) + $extra}]
    foreach corner [list [list $from_x $to_y] [list $to_x $from_y]] {
        set legs [list [list $from_x $from_y] $corner [list $to_x $to_y]]
        set points {}
        for {set step 1} {$step <= $count} {incr step} {
            set left [expr {$length * $step / ($count + 1)}]
            foreach from [lrange $legs 0 end-1] to [lrange $legs 1 end] {
                set span [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
                if {$left <= $span + 1e-6} {
                    set fraction [expr {$span > 0 ? $left / $span : 0.0}]
                    lappend points [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
                        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
                    break
                }
                set left [expr {$left - $span}]
            }
        }
        set clear [expr {![inside_partition {*}$corner]}]
        foreach point $points {
            if {[inside_partition {*}$point]} {
                set clear 0
            }
        }
        if {$clear} {
            return [list ok $points]
        }
    }
    return [list blocked {}]
}

# The trunk, its drops and the free trees of the core clock, each as
# {net x y arrival} at its driver
estimate_parasitics -placement
set points {}
foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [string match clock_pin_* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    lassign [net_root $net] root gated
    if {$root ne "clk" || $gated} {
        continue
    }
    set arrival [tap_arrival $output]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend points [list $net {*}[tap_centre $inst] $arrival]
    }
}

# A branch from a point to a driver, and its removal
set ::branch_cells 0
proc build_branch {point extra driver} {
    lassign $point net x y
    lassign [tap_centre $driver] to_x to_y
    set positions {}
    if {abs($to_x - $x) + abs($to_y - $y) > $::pin_reach} {
        lassign [branch_points $x $y $to_x $to_y $extra] state positions
        if {$state ne "ok"} {
            error "branch from [$net getName] to [$driver getName] crosses a partition"
        }
    }
    set cells {}
    foreach position $positions {
        set name "clock_pin_branch_$::branch_cells"
        set net [trunk_buffer $name $::trunk_master {*}$position $net]
        lappend cells [[ord::get_db_block] findInst $name]
        incr ::branch_cells
    }
    [$driver findITerm A] connect $net
    return $cells
}

proc drop_branch {cells driver} {
    [$driver findITerm A] disconnect
    foreach inst [lreverse $cells] {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

# The driver's size that brings its pin nearest the target, from the error
# at its present size
proc size_driver {pin driver want error} {
    if {abs($error) <= $::pin_tolerance} {
        return $error
    }
    set best_master [[$driver getMaster] getName]
    foreach master $::pin_driver_sizes {
        $driver swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set trial [expr {[tap_arrival $pin] - $want}]
        if {abs($trial) < abs($error)} {
            set error $trial
            set best_master $master
        }
    }
    $driver swapMaster [[ord::get_db] findMaster $best_master]
    return $error
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# Each point is offered with the fewest repeaters its branch needs and with
# one or two more, spread evenly along it, since the feed's steps lie about
# 50 ps apart. The offers are ranked by a plain model (the point's arrival,
# 0.6 ps for each micron and 35 ps for each repeater and the driver), and
# the best few are built and timed in turn. Of those within pin_near_enough
# of the target the one with the fewest repeaters and the shortest branch
# is kept, since a short branch follows the registers' own path over the
# corners, and the driver's size trims the rest. Each branch loads the
# structure that the others hang on, so the drivers are sized once more
# when all are built.
foreach entry $drivers {
    lassign $entry inst driver
    set pin   [$inst findITerm clk]
    set level [[$inst getMaster] getName]
    set want  [expr {$target - [block_insertion $level]}]
    lassign [tap_centre $driver] x y
    set ranked {}
    foreach point $points {
        lassign $point net point_x point_y arrival
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        for {set extra 0} {$extra <= $pin_extra_repeaters} {incr extra} {
            set repeaters 0
            if {$distance > $pin_reach} {
                lassign [branch_points $point_x $point_y $x $y $extra] state positions
                if {$state ne "ok"} {
                    continue
                }
                set repeaters [llength $positions]
            } elseif {$extra > 0} {
                break
            }
            set predicted [expr {$arrival + $tap_delay_per_um * $distance + 35.0 * ($repeaters + 1)}]
            lappend ranked [list [expr {abs($want - $predicted)}] $point $extra]
        }
    }
    set timed {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$pin_trials - 1}]] {
        lassign $candidate - point extra
        set cells [build_branch $point $extra $driver]
        estimate_parasitics -placement
        set error [expr {[tap_arrival $pin] - $want}]
        lassign $point - point_x point_y
        lappend timed [list $point $error [llength $cells] [expr {abs($point_x - $x) + abs($point_y - $y)}] $extra]
        drop_branch $cells $driver
    }
    if {[llength $timed] == 0} {
        error "no point of the clock structure found for the clock pin of [$inst getName]"
    }
    set near [lsort -integer -index 2 [lsort -real -index 3 \
        [lmap entry $timed {expr {abs([lindex $entry 1]) <= $pin_near_enough ? $entry : [continue]}}]]]
    if {[llength $near] > 0} {
        lassign [lindex $near 0] best best_error - - best_extra
    } else {
        set closest [lindex [lsort -real -index 0 [lmap entry $timed {list [expr {abs([lindex $entry 1])}] $entry}]] 0 1]
        lassign $closest best best_error - - best_extra
    }
    set cells [build_branch $best $best_extra $driver]
    estimate_parasitics -placement

    set best_error [size_driver $pin $driver $want $best_error]
    puts [format "partition %s: driver %s on %s, %.1f um away, %d repeaters, %.1f ps from its target" \
        [$inst getName] [[$driver getMaster] getName] [[lindex $best 0] getName] \
        [expr {abs([lindex $best 1] - $x) + abs([lindex $best 2] - $y)}] [llength $cells] $best_error]
}

estimate_parasitics -placement
foreach entry $drivers {
    lassign $entry inst driver
    set pin  [$inst findITerm clk]
    set want [expr {$target - [block_insertion [[$inst getMaster] getName]]}]
    size_driver $pin $driver $want [expr {[tap_arrival $pin] - $want}]
}

estimate_parasitics -placement
foreach entry $drivers {
    lassign $entry inst driver
    set pin  [$inst findITerm clk]
    set want [expr {$target - [block_insertion [[$inst getMaster] getName]]}]
    puts [format "partition %s: clock pin at %.1f ps, %.1f ps from its target, slew %.1f ps" \
        [$inst getName] [tap_arrival $pin] [expr {[tap_arrival $pin] - $want}] \
        [get_property [tap_pin $pin] slew_max]]
}

# The builder's rules come off, since the router drops one clock net's rule
# a round against congestion, which at some hundreds of nets never ends.
# The trunk's feed and H-tree keep theirs.
set ruled 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    if {[$rule getName] eq "clock_trunk"} {
        incr ruled
    } else {
        $net setNonDefaultRule NULL
    }
}
puts "clock nets under the trunk's rule: $ruled"

detailed_placement -max_displacement $max_displacement
check_placement -verbose

write_db $build/4_1_cts.odb
