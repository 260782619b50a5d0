# ===========================================================================
# cts.tcl : clock tree and setup repair
# ===========================================================================

set level $::env(TAA_LEVEL)
set build build/$level
source flow/$level/settings.tcl
set_thread_count $threads

set corners {slow fast}
source flow/scripts/libraries.tcl

# The partitions' collar select is held by the SDC in func mode. The top
# has none of its own.
proc free_collar_select {} {
    set pins [get_pins -quiet {u_mbist/running*/QN}]
    if {[llength $pins] > 0} {
        unset_case_analysis $pins
    }
}

read_db $build/3_place.odb
read_sdc flow/sdc/$level.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# The platform's clock wire is 51 ohm/um. The tree is routed on M5 and M6,
# whose 19 ohm/um the estimate should use.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Macro clock pins stay off the tree builder, which would give them a
# macro tree of their own, clocked well ahead of the flops. Each is hung
# on the nearest leaf buffer of the register tree afterwards.
set macro_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match fakeram* [$master getName]]} {
        set iterm [$inst findITerm clk]
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    } elseif {[$master isBlock]} {
        set iterm [$inst findITerm clk]
        lappend block_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -delay_buffer_derate $cts_delay_derate -repair_clock_nets

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A leaf qualifies when no clock gate stands between it and the clock port
proc ungated {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [ungated $inst]} {
        set net [[$inst findITerm Y] getNet]
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                set drives_flops 1
                break
            }
        }
        if {$drives_flops} {
            lappend leaves [list {*}[centre [$inst getBBox]] $net]
        }
    }
}
foreach entry $macro_clocks {
    lassign $entry iterm root
    lassign [centre [$iterm getBBox]] x y
    set best ""
    set nearest 1e18
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "no leaf buffer found for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "macro clock %s on %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
        [expr {$nearest / 1000.0}]]
}

# A partition's own tree gives its flops about the insertion delay of the
# top's, so its clock pin joins the top's tree at the root buffer's input.
# Balanced as a macro, it drew chains of delay buffers ahead of every top
# flop instead.
proc port_root {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set inst $driver
    }
}

set root_buffer ""
foreach inst [$block getInsts] {
    if {[string match clkbuf_0_* [$inst getName]] && [port_root $inst] eq "clk"} {
        set root_buffer $inst
    }
}
foreach entry $block_clocks {
    lassign $entry iterm root
    if {$root_buffer eq ""} {
        error "no root buffer of clk found"
    }
    $iterm connect [[$root_buffer findITerm A] getNet]
}
if {[llength $block_clocks] > 0} {
    repair_clock_nets
}

# ---------------------------------------------------------------------------
# Repair with the tree
# ---------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival once it is built, so the
# SDC is read again.
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]

# Setup is repaired with the collar select free, so that BIST paths at
# speed count with the functional ones. Hold waits for the scan chains,
# which are stitched by clock leaf in the next step.
free_collar_select
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
detailed_placement -max_displacement $max_displacement
check_placement -verbose

write_db $build/4_1_cts.odb

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
