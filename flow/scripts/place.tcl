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

global_placement -timing_driven {*}$routability -density $place_density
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
