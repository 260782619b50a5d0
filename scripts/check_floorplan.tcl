# ===========================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ===========================================================================

# openroad -exit scripts/check_floorplan.tcl with TAA_LEVEL set to
# taa_slice, taa_reproj or taa_top, and TAA_ODB to override the database
# (build/LEVEL/3_place.odb). Exits 1 on any FAIL or ERROR.

set level $::env(TAA_LEVEL)
if {[info exists ::env(TAA_ODB)]} {
    set odb $::env(TAA_ODB)
} else {
    set odb build/$level/3_place.odb
}
source flow/$level/settings.tcl

read_db $odb
set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set die   [$block getDieArea]

set failures 0

# A FAIL whose key (item_level) stands in signoff/pending is an open item:
# printed as OPEN and not counted. A check that cannot measure stays ERROR.
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $channel
}

proc item {verdict name text} {
    global failures pending level
    if {$verdict eq "FAIL" && "${name}_$level" in $pending} {
        set verdict OPEN
    }
    if {$verdict ni {PASS N/A OPEN}} {
        incr failures
    }
    puts [format "%-5s %-16s %s" $verdict $name $text]
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Boxes are {x1 y1 x2 y2} in database units
proc box {object} {
    set bbox [$object getBBox]
    return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc covers {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx1 && $ay1 <= $by1 && $ax2 >= $bx2 && $ay2 >= $by2}]
}

# ===========================================================================
# Level rules
# ===========================================================================

# Pin sides as {pattern side}, first match wins, and the signal layer limit
set rules {
    taa_slice  {pins {{col_* south} {* north}}              top_layer M6 partition 1}
    taa_reproj {pins {{dm* south} {cmd* south} {* north}}   top_layer M6 partition 1}
    taa_top    {pins {{lane* south} {* west}}               top_layer M7 partition 0}
}
if {![dict exists $rules $level]} {
    error "check_floorplan: unknown level $level"
}
set rule [dict get $rules $level]

if {[info exists block_halo]} {
    set halo $block_halo
} elseif {[info exists macro_halo]} {
    set halo $macro_halo
} else {
    error "check_floorplan: flow/$level/settings.tcl sets no macro halo"
}
set halo_dbu [ord::microns_to_dbu $halo]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

proc is_fill {master} {
    return [expr {[$master getType] eq "CORE_SPACER"
                  || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

# The compositor quarter runs from reprojection's east edge and a row
# channel above the slice row to the die's northeast corner.
set notch {}
if {$level eq "taa_top"} {
    set reproj [$block findInst $reproj_instance]
    set slice  [$block findInst [lindex $slice_instances 0]]
    if {$reproj ne "NULL" && [$reproj isPlaced] && $slice ne "NULL" && [$slice isPlaced]} {
        lassign [box $reproj] - - reproj_x2
        lassign [box $slice] - slice_y1 - slice_y2
        set grid [ord::microns_to_dbu $block_grid]
        set quarter_y [expr {$slice_y1 + int(floor(($slice_y2 - $slice_y1 + [ord::microns_to_dbu $row_channel]) / double($grid) + 1e-6)) * $grid}]
        set notch [list $reproj_x2 $quarter_y [$die xMax] [$die yMax]]
    }
}

# ===========================================================================
# Utilization
# ===========================================================================

if {[dict get $rule partition]} {
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {![is_fill $master]} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set core [$block getCoreArea]
    set macro_area 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set width  [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$width > 0 && $height > 0} {
            set macro_area [expr {$macro_area + double($width) * $height}]
        }
    }
    set free [expr {double([$core dx]) * [$core dy] - $macro_area}]
    if {$free <= 0 || $cell_area == 0} {
        item ERROR utilization "no placeable area or no cells"
    } else {
        # The target holds for the finished layout. Before the clock tree,
        # hold buffers and repair, a placed level may sit up to 10 points
        # lower, which the partition budgets document allows for.
        set percent  [expr {100.0 * $cell_area / $free}]
        set finished [expr {[llength [lsearch -all -inline -glob [lmap inst $cells {[$inst getMaster] getName}] FILLER*]] > 0}]
        if {$finished} {
            set verdict [expr {abs($percent - 52.0) <= 3.0 ? "PASS" : "FAIL"}]
            item $verdict utilization [format "%.1f%% of core less macros, finished (target 52 +-3)" $percent]
        } else {
            set verdict [expr {$percent >= 42.0 && $percent <= 55.0 ? "PASS" : "FAIL"}]
            item $verdict utilization [format "%.1f%% of core less macros, placed (42 to 55 before the tree, 52 +-3 finished)" $percent]
        }
    }
} else {
    item N/A utilization "no target at the top level"
}

# ===========================================================================
# Keep-outs
# ===========================================================================

set inside {}
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    set cell_box [box $inst]
    foreach macro $macros {
        lassign [box $macro] x1 y1 x2 y2
        set keepout [list [expr {$x1 - $halo_dbu}] [expr {$y1 - $halo_dbu}] \
            [expr {$x2 + $halo_dbu}] [expr {$y2 + $halo_dbu}]]
        if {[overlaps $cell_box $keepout]} {
            lappend inside "[$inst getName] ([$macro getName])"
            break
        }
    }
}
if {[llength $inside]} {
    item FAIL macro_keepout "[llength $inside] cells within $halo um of a macro: [lrange $inside 0 4]"
} else {
    item PASS macro_keepout "no cell within $halo um of any of [llength $macros] macros"
}

if {$level eq "taa_top"} {
    if {$notch eq {}} {
        item ERROR compositor "reprojection $reproj_instance is missing or unplaced"
    } else {
        set intruders {}
        foreach inst $cells {
            if {[$inst isPlaced] && [overlaps [box $inst] $notch]} {
                lappend intruders [$inst getName]
            }
        }
        foreach macro $macros {
            if {[overlaps [box $macro] $notch]} {
                lappend intruders [$macro getName]
            }
        }

        # Hard placement blockage and an obstruction on every routing layer
        set placement_blocked 0
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft] && [covers [box $blockage] $notch]} {
                set placement_blocked 1
            }
        }
        set open_layers {}
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set covered 0
            foreach obstruction [$block getObstructions] {
                if {[[$obstruction getBBox] getTechLayer] eq $layer
                    && [covers [box $obstruction] $notch]} {
                    set covered 1
                }
            }
            if {!$covered} {
                lappend open_layers [$layer getName]
            }
        }
        set where [format "(%.3f %.3f) to (%.3f %.3f)" {*}[lmap value $notch {um $value}]]
        if {[llength $intruders]} {
            item FAIL compositor "[llength $intruders] instances in the quarter $where: [lrange $intruders 0 4]"
        } elseif {!$placement_blocked || [llength $open_layers]} {
            item FAIL compositor "quarter $where lacks a hard placement blockage ($placement_blocked) or obstructions on: $open_layers"
        } else {
            item PASS compositor "quarter $where empty, blocked for placement and on every routing layer"
        }
    }
}

# ===========================================================================
# Pin sides
# ===========================================================================

set wrong {}
set pins  0
set edge_tolerance [ord::microns_to_dbu 1.0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected {}
    foreach entry [dict get $rule pins] {
        if {[string match [lindex $entry 0] $name]} {
            set expected [lindex $entry 1]
            break
        }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend wrong "$name (no pin shape)"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set distances [dict create \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
        west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {[dict get $distances $side] > $edge_tolerance} {
        lappend wrong "$name (off the edges)"
        continue
    }
    incr pins
    if {$side ne $expected} {
        lappend wrong "$name ($side)"
        continue
    }

    # At the top, lane N lies below slice N, and no pin faces the compositor.
    if {$level eq "taa_top"} {
        if {[regexp {^lane(\d)_} $name -> lane]} {
            set slice [$block findInst [lindex $slice_instances $lane]]
            if {$slice eq "NULL" || [$box xMin] < [[$slice getBBox] xMin]
                || [$box xMax] > [[$slice getBBox] xMax]} {
                lappend wrong "$name (not below slice $lane)"
            }
        }
        if {$notch ne {}} {
            if {($side eq "north" && [$box xMax] > [lindex $notch 0])
                || ($side eq "east" && [$box yMax] > [lindex $notch 1])} {
                lappend wrong "$name (faces the compositor)"
            }
        }
    }
}
if {[llength $wrong]} {
    item FAIL pin_sides "[llength $wrong] pins misplaced: [lrange $wrong 0 5]"
} elseif {$pins == 0} {
    item ERROR pin_sides "no signal pin found"
} else {
    item PASS pin_sides "$pins signal pins on their sides"
}

# ===========================================================================
# Macro orientation
# ===========================================================================

set turned {}
set slice_orientations {}
foreach macro $macros {
    set orient [$macro getOrient]
    if {[string match *90 $orient] || [string match *270 $orient]} {
        lappend turned "[$macro getName] $orient"
    }
    if {[[$macro getMaster] getName] eq "taa_slice"} {
        lappend slice_orientations $orient
    }
    if {![$macro isPlaced]} {
        lappend turned "[$macro getName] unplaced"
    }
}
if {![llength $macros]} {
    item ERROR macro_orient "no macro found"
} elseif {[llength $turned]} {
    item FAIL macro_orient "turned or unplaced: $turned"
} elseif {$level eq "taa_top" && ([llength $slice_orientations] != 4
                                   || [llength [lsort -unique $slice_orientations]] != 1)} {
    item FAIL macro_orient "slices not four in one orientation: $slice_orientations"
} else {
    item PASS macro_orient "[llength $macros] macros in [lsort -unique [lmap m $macros {$m getOrient}]]"
}

# ===========================================================================
# Channels
# ===========================================================================

if {$level eq "taa_top"} {
    set slices {}
    foreach name $slice_instances {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst isPlaced]} {
            lappend slices [box $inst]
        }
    }
    if {[llength $slices] != 4 || $notch eq {}} {
        item ERROR channels "slices or reprojection missing"
    } else {
        set slices [lsort -integer -index 0 $slices]
        set widths {}

        # Between neighbouring slices
        for {set i 0} {$i < 3} {incr i} {
            set west [lindex $slices $i]
            set east [lindex $slices [expr {$i + 1}]]
            lappend widths [um [expr {[lindex $east 0] - [lindex $west 2]}]]
        }

        # From the slice row up to the northwest quarter and the compositor
        foreach slice $slices {
            lassign $slice x1 - x2 y2
            lappend widths [um [expr {[lindex $notch 1] - $y2}]]
        }
        set widest [tcl::mathfunc::max {*}$widths]
        set narrowest [tcl::mathfunc::min {*}$widths]
        set text [format "%d channels %.3f to %.3f um (at most 12)" [llength $widths] $narrowest $widest]
        if {$widest > 12.0 + 1e-6 || $narrowest < 0} {
            item FAIL channels $text
        } else {
            item PASS channels $text
        }
    }
} else {
    item N/A channels "no channel target inside a partition"
}

# ===========================================================================
# Regions and the row channel's free part
# ===========================================================================

if {$level eq "taa_top"} {
    # Placement gives each boxed instance its box (name x1 y1 x2 y2 in um).
    # Legalisation may move a cell a little past its box's edge.
    set outside {}
    set held 0
    set boxes [dict create]
    set margin [ord::microns_to_dbu 2.0]
    foreach inst $cells {
        set property [odb::dbStringProperty_find $inst taa_box]
        if {$property eq "NULL"} {
            continue
        }
        incr held
        lassign [$property getValue] name x1 y1 x2 y2
        dict incr boxes $name
        set limit [list [expr {[ord::microns_to_dbu $x1] - $margin}] [expr {[ord::microns_to_dbu $y1] - $margin}] \
            [expr {[ord::microns_to_dbu $x2] + $margin}] [expr {[ord::microns_to_dbu $y2] + $margin}]]
        if {![covers $limit [box $inst]]} {
            lappend outside "[$inst getName] ($name)"
        }
    }
    if {$held == 0} {
        item ERROR regions "no instance carries a box"
    } elseif {[llength $outside]} {
        item FAIL regions "[llength $outside] of $held boxed instances more than 2 um outside their box: [lrange $outside 0 4]"
    } else {
        item PASS regions "$held instances within 2 um of [dict size $boxes] boxes"
    }

    if {$notch eq {} || ![info exists row_channel_free_east]} {
        item ERROR row_channel "no compositor corner or no free part set"
    } else {
        set free [list [lindex $notch 0] $slice_y2 [ord::microns_to_dbu $row_channel_free_east] [lindex $notch 1]]
        set standing {}
        foreach inst $cells {
            if {[$inst isPlaced] && [overlaps [box $inst] $free]} {
                lappend standing [$inst getName]
            }
        }
        set where [format "(%.3f %.3f) to (%.3f %.3f)" {*}[lmap value $free {um $value}]]
        if {[llength $standing]} {
            item FAIL row_channel "[llength $standing] cells in the free part $where: [lrange $standing 0 4]"
        } else {
            item PASS row_channel "no cell in the free part $where"
        }
    }
}

# ===========================================================================
# Routing layers
# ===========================================================================

set limit [[$tech findLayer [dict get $rule top_layer]] getRoutingLevel]
set set_level [$block getMaxRoutingLayer]
set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend above [$bterm getName]
            }
        }
    }
}
if {$set_level <= 0} {
    item ERROR routing_layers "the flow set no signal layer range in the database"
} elseif {$set_level != $limit || [llength $above]} {
    item FAIL routing_layers "range ends at level $set_level, limit [dict get $rule top_layer]; above it: [lrange $above 0 4]"
} else {
    item PASS routing_layers "signal routing ends at [dict get $rule top_layer], no pin above it"
}

# ===========================================================================
# Scan chains
# ===========================================================================

proc is_scan_flop {master} {
    return [regexp {^SDF} [$master getName]]
}

# Chain stops reached from a net through buffers, inverters and lockup
# latches: scan inputs of flops, scan inputs of partitions, scan outputs
proc chain_stops {net depth} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match test_scan_out* [$bterm getName]]} {
            lappend stops [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[is_scan_flop $master]} {
            if {$pin eq "SI"} {
                lappend stops [list flop $inst]
            }
        } elseif {[$master isBlock]} {
            if {[string match test_scan_in* $pin]} {
                lappend stops [list block $inst]
            }
        } elseif {$depth < 16 && [regexp {^(BUF|INV|HB|DLL|DHL)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stops {*}[chain_stops [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $stops
}

# Follows a chain from a scan input to a scan output port, counting flops
proc trace_chain {net} {
    set flops 0
    set seen {}
    while {1} {
        set stops [chain_stops $net 0]
        if {[llength $stops] != 1} {
            return [list $flops [expr {[llength $stops] ? "branch" : "open"}]]
        }
        lassign [lindex $stops 0] kind target
        if {$kind eq "port"} {
            return [list $flops $target]
        }
        if {$kind eq "block"} {
            return [list $flops block]
        }
        if {[dict exists $seen [$target getName]]} {
            return [list $flops loop]
        }
        dict set seen [$target getName] 1
        incr flops
        set net "NULL"
        foreach iterm [$target getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return [list $flops open]
        }
    }
}

set scan_flops 0
set stitched   0
foreach inst $cells {
    if {[is_scan_flop [$inst getMaster]]} {
        incr scan_flops
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            incr stitched
        }
    }
}

set lengths {}
set broken  {}
foreach bterm [$block getBTerms] {
    if {![string match test_scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    lassign [trace_chain [$bterm getNet]] flops end
    if {$end eq "block" && $flops == 0} {
        continue
    }
    if {$flops == 0 && $end eq "open"} {
        continue
    }
    if {![string match test_scan_out* $end]} {
        lappend broken "[$bterm getName] ($end after $flops)"
    }
    lappend lengths $flops
}

if {$stitched == 0} {
    item N/A scan_chains "not stitched yet ($scan_flops scan flops)"
} elseif {![llength $lengths]} {
    item ERROR scan_chains "$stitched flops have SI connected but no chain starts at a scan input"
} else {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set counted  [tcl::mathop::+ {*}$lengths]
    set spread   [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 0.0}]
    set text [format "%d chains, %d to %d flops (spread %.1f%%), %d of %d scan flops" \
        [llength $lengths] $shortest $longest $spread $counted $scan_flops]
    if {[llength $broken] || $longest > 700 || $spread > 10.0 || $counted != $scan_flops} {
        if {[llength $broken]} {
            append text "; broken: [lrange $broken 0 4]"
        }
        item FAIL scan_chains $text
    } else {
        item PASS scan_chains $text
    }
}

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures} {
    puts "check_floorplan $level: $failures item(s) failed"
    exit 1
}
puts "check_floorplan $level: all items passed"
