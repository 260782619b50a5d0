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

source flow/scripts/clock_taps.tcl

# Macros and partitions stay off the tree builder, which would give them a
# tree of their own, clocked well ahead of the flops. Clock gates stay on
# it: the builder balances their clock pins against the registers with
# delay buffers ahead of the register tree, and the taps below correct each
# gate by the delay of its own branch.
set macro_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match fakeram* [$master getName]]} {
        set iterm [$inst findITerm clk]
        lappend macro_clocks $iterm
        $iterm disconnect
    } elseif {[$master isBlock]} {
        set iterm [$inst findITerm clk]
        lappend block_clocks $iterm
        $iterm disconnect
    }
}

# A level that sets clock_groups splits the core clock's registers by
# region, each region under a root of its own on a trunk from a hub
# (clock_trunk.tcl). The builder then builds the tree of each region and of
# each gate, and no tree spans a partition.
set grouped [expr {[info exists clock_groups] && $clock_groups}]
set tree_nets {}
if {$grouped} {
    source flow/scripts/clock_leaves.tcl
    source flow/scripts/clock_trunk.tcl
    set tree_nets [lmap net [build_clock_groups clk] {$net getName}]
    foreach inst [$block getInsts] {
        if {[is_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
            lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            if {$name ne "clk"} {
                lappend tree_nets [[[$block findBTerm $name] getNet] getName]
            }
        }
    }
}
# The builder splits the net names at spaces and reads them as they stand,
# escapes and all, so they go as one string rather than a Tcl list.
set tree_args [expr {$grouped ? [list -clk_nets [join $tree_nets " "]] : {}}]

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 60 \
    -delay_buffer_derate $cts_delay_derate -repair_clock_nets {*}$tree_args

# Macros sit on the nearest leaf buffer of the register tree
set leaves {}
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [net_root $net] root gated
    if {$root ne "clk" || $gated} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list {*}[tap_centre $inst] $net]
            break
        }
    }
}

foreach iterm $macro_clocks {
    lassign [tap_centre $iterm] x y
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
    puts [format "macro clock %s, %.1f um from its leaf" [[$iterm getInst] getName] $nearest]
}

# A level that sets clock_leaf_placement places and splits its leaves before
# the taps, which then see their delays (clock_leaves.tcl)
set leaf_placement [expr {[info exists clock_leaf_placement] && $clock_leaf_placement}]
if {$leaf_placement} {
    source flow/scripts/clock_leaves.tcl
    place_clock_leaves
    split_clock_leaves
}

# The trunk's long wires get their buffers, and the groups are padded to
# the latest one
if {$grouped} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_clock_nets
    balance_clock_groups
}

# ---------------------------------------------------------------------------
# Repair with the tree
# ---------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival once it is built, so the
# SDC is read again. The SDC picks its reference register from the
# arrivals it sees when read, so the tree's wires are estimated first, here
# and wherever the SDC is read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$leaf_placement} {
    tap_late_leaves
    trim_clock_leaves 1
}
balance_clock_taps $block_clocks
if {$leaf_placement} {
    trim_clock_leaves
}
estimate_parasitics -placement
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]

# Setup is repaired with the collar select free, so that BIST paths at
# speed count with the functional ones. Hold waits for the scan chains,
# which are stitched by clock leaf in the next step.
free_collar_select
set wire_limit [expr {[info exists repair_wire_length] ? [list -max_wire_length $repair_wire_length] : {}}]
estimate_parasitics -placement
repair_design {*}$wire_limit
repair_timing -setup -setup_margin 20
detailed_placement -max_displacement $max_displacement

# Repair and legalisation move the gated leaves by some tens of ps, and
# clock net repair leaves long-wire buffers away from their registers, so
# the leaves are placed and trimmed once more.
if {$leaf_placement} {
    place_clock_leaves
    trim_clock_leaves
    detailed_placement -max_displacement $max_displacement
}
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
