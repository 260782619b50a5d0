# ===========================================================================
# place.tcl : timing-driven placement and repair of any level
# ===========================================================================

set level $::env(TAA_LEVEL)
set build build/$level
source flow/$level/settings.tcl
set_thread_count $threads

set corners {slow fast}
source flow/scripts/libraries.tcl

read_db $build/2_4_scan.odb
read_sdc flow/sdc/$level.sdc
source $platform/setRC.tcl

proc instance_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Same exclusions as synthesis. DFFHQx4 has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# Tie cells. Synthesis keeps one tie cell in each module, whose net then
# reaches hundreds of pins, so every load gets its own.
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Port buffers. The func mode holds the scan enable and the collar select by
# case analysis, which hides their fanout from port buffering and repair, so
# both are freed until electrical repair is done and the SDC is read again.
unset_case_analysis [get_ports test_scan_en]
set collar_select [get_pins -quiet {u_mbist/running*/QN}]
if {[llength $collar_select] > 0} {
    unset_case_analysis $collar_select
}
buffer_ports

# Global placement. At the top the scan enable's port buffer drives all
# 11,541 scan flops, and the placer's timing-driven rebuffering stops on
# that net (RSZ-2008, wire step options empty). A level that sets
# place_scan_enable_untouched leaves the net alone until electrical repair
# below, which buffers it by location.
set routability [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
set scan_enable_untouched [expr {[info exists place_scan_enable_untouched] && $place_scan_enable_untouched}]
if {$scan_enable_untouched} {
    set port_net [[[ord::get_db_block] findBTerm test_scan_en] getNet]
    set port_buffer [[lindex [$port_net getITerms] 0] getInst]
    set scan_enable_net [get_nets [[[$port_buffer findITerm Y] getNet] getName]]
    set_dont_touch $scan_enable_net
}

# Cells that a level holds to a channel between two slices (channel_cells,
# each a name pattern, the channel's west slice and the span of its height)
# are laid out over its rows in name order and fixed while the rest is
# placed around them. Legalisation then takes them as placed cells.
set channel_held {}
if {[info exists channel_cells]} {
    set block [ord::get_db_block]
    set halo  [ord::microns_to_dbu $block_halo]
    foreach {pattern channel low high} $channel_cells {
        set west [[$block findInst [lindex $slice_instances $channel]] getBBox]
        set east [[$block findInst [lindex $slice_instances [expr {$channel + 1}]]] getBBox]
        set x1 [expr {[$west xMax] + $halo}]
        set x2 [expr {[$east xMin] - $halo}]
        set y1 [expr {int([$west yMin] + $low * ([$west yMax] - [$west yMin]))}]
        set y2 [expr {int([$west yMin] + $high * ([$west yMax] - [$west yMin]))}]
        set members {}
        foreach inst [$block getInsts] {
            if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend members $inst
            }
        }
        if {[llength $members] == 0} {
            error "no cell matches $pattern for channel $channel"
        }
        set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
        set columns 4
        set rows    [expr {([llength $members] + $columns - 1) / $columns}]
        set index 0
        foreach inst $members {
            set x [expr {$x1 + ($index % $columns) * ($x2 - $x1) / $columns}]
            set y [expr {$y1 + ($index / $columns) * ($y2 - $y1) / $rows}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend channel_held $inst
            incr index
        }
        puts [format "channel %d: %d cells held from (%.1f %.1f) to (%.1f %.1f)" $channel \
            [llength $members] {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::dbu_to_microns $value}]]
    }
}

# Boxes of the top's stages, route ends and modules (route_stages,
# route_ends, present_stages, south_test_slices and top_regions in its
# settings). Each box holds the instances that match its patterns and
# stand in no earlier box. Only registers, clock gates and kept cells carry
# their module's name, so the logic between them follows them in placement.
set boxes {}
if {[info exists top_regions]} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            lappend names [string map {\\ {}} [$inst getName]] [$inst getName]
        }
    }
    set taken [dict create]

    # Partitions with their halo, and the compositor quarter, the hard
    # blockage at the die's northeast corner
    set die [$block getDieArea]
    set core [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
        [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] {ord::dbu_to_microns $value}]
    set keepouts {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    foreach name [concat $slice_instances $reproj_instance] {
        set box [[$block findInst $name] getBBox]
        lappend keepouts [list \
            [expr {[ord::dbu_to_microns [$box xMin]] - $block_halo}] \
            [expr {[ord::dbu_to_microns [$box yMin]] - $block_halo}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $block_halo}] \
            [expr {[ord::dbu_to_microns [$box yMax]] + $block_halo}]]
    }

    # A box is cut back to the core and off every keep-out that it
    # overlaps, on the keep-out's side that faces the box's centre
    proc clip_box {box} {
        global core keepouts
        lassign $box x1 y1 x2 y2
        lassign $core cx1 cy1 cx2 cy2
        set x1 [expr {max($x1, $cx1)}]
        set y1 [expr {max($y1, $cy1)}]
        set x2 [expr {min($x2, $cx2)}]
        set y2 [expr {min($y2, $cy2)}]
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        foreach keepout $keepouts {
            lassign $keepout kx1 ky1 kx2 ky2
            if {$x1 >= $kx2 || $x2 <= $kx1 || $y1 >= $ky2 || $y2 <= $ky1} {
                continue
            }
            if {$y >= $ky2} {
                set y1 $ky2
            } elseif {$y <= $ky1} {
                set y2 $ky1
            } elseif {$x <= $kx1} {
                set x2 $kx1
            } else {
                set x1 $kx2
            }
        }
        if {$x2 - $x1 < 1.0 || $y2 - $y1 < 1.0} {
            error "box $box leaves no room outside the partitions and the compositor"
        }
        return [list $x1 $y1 $x2 $y2]
    }

    # A pattern that matches nothing is an error when required, else only
    # reported, and a box without members is left out
    proc hold_in_box {name box patterns required} {
        global names taken boxes
        set box [clip_box $box]
        set members {}
        foreach pattern $patterns {
            set matched 0
            foreach {plain inst_name} $names {
                if {![dict exists $taken $inst_name] && [regexp $pattern $plain]} {
                    dict set taken $inst_name 1
                    lappend members $inst_name
                    incr matched
                }
            }
            puts [format "box %-16s (%7.2f %7.2f) to (%7.2f %7.2f) %5d  %s" $name {*}$box $matched $pattern]
            if {$matched == 0 && $required} {
                error "no instance matches $pattern for box $name"
            }
        }
        if {[llength $members]} {
            lappend boxes $name $box $members
        }
    }

    proc stage_box {point} {
        global stage_box
        lassign $point x y
        set half [expr {$stage_box / 2}]
        return [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }

    # Stages by route, from the broadcast's source register (stage 0) on
    foreach {route source stages} $route_stages {
        set points [linsert $stages 0 $source]
        for {set stage 0} {$stage < [llength $points]} {incr stage} {
            set point   [lindex $points $stage]
            set pattern "^u_hop_${route}_$stage\\."
            if {[llength $point] == 2} {
                hold_in_box hop_${route}_$stage [stage_box $point] [list $pattern] $staged_rtl
            } elseif {$stage > 0} {
                set matched [llength [lsearch -all -regexp [dict keys $names] $pattern]]
                puts [format "unboxed %-24s %5d" $pattern $matched]
                if {$matched == 0 && $staged_rtl} {
                    error "no instance matches $pattern"
                }
            }
        }
    }

    foreach {name pattern point} $route_ends {
        hold_in_box end_$name [stage_box $point] [list $pattern] 1
    }

    if {!$staged_rtl} {
        set index 0
        foreach {pattern point} $present_stages {
            hold_in_box present_$index [stage_box $point] [list $pattern] 1
            incr index
        }
    }

    # Test buffers below the span of their slice's test pins and at the
    # west foot of the south strip
    set strip_top [ord::dbu_to_microns [[[$block findInst [lindex $slice_instances 0]] getBBox] yMin]]
    foreach index $south_test_slices {
        set pins_west 1e12
        set pins_east -1e12
        foreach iterm [[$block findInst [lindex $slice_instances $index]] getITerms] {
            if {[string match test_* [[$iterm getMTerm] getName]]} {
                set pins_west [expr {min($pins_west, [[$iterm getBBox] xMin])}]
                set pins_east [expr {max($pins_east, [[$iterm getBBox] xMax])}]
            }
        }
        hold_in_box test_south$index [list [ord::dbu_to_microns $pins_west] 0 \
            [ord::dbu_to_microns $pins_east] $strip_top] [list "^u_test_south${index}_"] 1
    }
    set half [expr {$stage_box / 2}]
    hold_in_box test_west [list [expr {$south_test_west - $half}] 0 [expr {$south_test_west + $half}] \
        $strip_top] {^u_test_west} 1

    # Modules, then each lane under its slice's colour pins
    foreach {name box patterns} $top_regions {
        hold_in_box $name $box $patterns 1
    }
    set index 0
    foreach name $slice_instances {
        set x [ord::dbu_to_microns [[[$block findInst $name] getBBox] xMin]]
        lassign $lane_region west east
        hold_in_box lane$index [list [expr {$x + $west}] 0 [expr {$x + $east}] $strip_top] \
            [list "^u_lane$index\\."] 1
        incr index
    }

    # The placer's repair would take the test buffers out again, so the
    # nets between them and their slices are left alone
    set_dont_touch [get_nets {test_south*}]
}

global_placement -timing_driven {*}$routability -density $place_density

# The placer's own regions fail on the partitions' area (GPL-0304), so the
# boxes' members are placed free first. Each box's members then take the
# slots of a grid in it, row by row in their placed order, each slot as
# wide as the widest member, and are held there while the rest is placed
# again around them. Incremental placement would skip that, since every
# cell is placed already.
foreach {name box members} $boxes {
    set insts {}
    set widest 0
    foreach member $members {
        set inst [[ord::get_db_block] findInst $member]
        if {$inst eq "NULL"} {
            error "$member of box $name was removed in global placement"
        }
        lappend insts [list {*}[$inst getLocation] $inst]
        set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
    }
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    set inner   [ord::microns_to_dbu 1.0]
    set columns [expr {max(1, min([llength $insts], ($x2 - $x1 - 2 * $inner) / $widest))}]
    set rows    [expr {int(ceil([llength $insts] / double($columns)))}]
    set pitch_x [expr {($x2 - $x1 - 2 * $inner - $widest) / double(max($columns - 1, 1))}]
    set pitch_y [expr {($y2 - $y1 - 2 * $inner) / double($rows)}]
    set sorted  [lsort -integer -index 1 $insts]
    for {set row 0} {$row < $rows} {incr row} {
        set band [lrange $sorted [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]
        set column 0
        foreach entry [lsort -integer -index 0 $band] {
            [lindex $entry 2] setLocation [expr {$x1 + $inner + int($column * $pitch_x)}] \
                [expr {$y1 + $inner + int($row * $pitch_y)}]
            [lindex $entry 2] setPlacementStatus FIRM
            incr column
        }
    }
}
if {[llength $boxes]} {
    global_placement {*}$routability -density $place_density
    foreach {name box members} $boxes {
        foreach member $members {
            [[ord::get_db_block] findInst $member] setPlacementStatus PLACED
        }
    }
}
if {$scan_enable_untouched} {
    unset_dont_touch $scan_enable_net
}
foreach inst $channel_held {
    $inst setPlacementStatus PLACED
}

# Threshold-voltage recovery. SLVT must end at most 28% of the cells, so
# SLVT cells go back to LVT, those with the most slack first, while their
# slack stays above the margin and until 24% are left. It comes ahead of
# repair, which mends the slower slews.
estimate_parasitics -placement
set slvt_target 0.24
set slvt_margin 50.0
set instances [get_cells -hierarchical *]
set fast      {}
foreach cell $instances {
    if {[string match *_SL [get_property $cell ref_name]]} {
        lappend fast [list [instance_slack $cell] $cell]
    }
}
set excess [expr {[llength $fast] - int($slvt_target * [llength $instances])}]
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $fast] {
    if {$swapped >= $excess} {
        break
    }
    set cell [lindex $entry 1]
    if {[instance_slack $cell] < $slvt_margin} {
        continue
    }
    set twin [lindex [get_lib_cells */[regsub {_SL$} [get_property $cell ref_name] _L]] 0]
    replace_cell $cell $twin
    incr swapped
}
puts "SLVT cells returned to LVT: $swapped"

# Electrical and setup repair. A level may give repair a longest wire
# (repair_wire_length), which then ends at a buffer.
set wire_limit [expr {[info exists repair_wire_length] ? [list -max_wire_length $repair_wire_length] : {}}]
estimate_parasitics -placement
repair_design {*}$wire_limit
read_sdc flow/sdc/$level.sdc
repair_timing -setup

# Legalisation
# Each member keeps its box as a property for the floorplan check. The
# boxes do not become regions, since legalisation stops on a member whose
# box lies inside another (DPL-0017).
foreach {name box members} $boxes {
    foreach member $members {
        set inst [[ord::get_db_block] findInst $member]
        if {$inst ne "NULL"} {
            odb::dbStringProperty_create $inst taa_box "$name $box"
        }
    }
}

detailed_placement -max_displacement $max_displacement
check_placement -verbose
write_db $build/3_place.odb
write_def $build/3_place.def

# Figures
estimate_parasitics -placement
report_wns
report_tns
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format end
report_checks -path_delay max -corner slow -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout

set block    [ord::get_db_block]
set cells    0.0
set macros   0.0
set count    0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cells [expr {$cells + $area}]
    incr count
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set core [[$block getCoreArea] area]
set core [expr {$core / 1e6}]
puts [format "cells %d, cell area %.1f um2, utilization %.1f%%" \
    $count $cells [expr {100.0 * $cells / ($core - $macros)}]]
puts [format "flavours LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / $count}]]
