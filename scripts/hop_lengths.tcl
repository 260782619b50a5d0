# ===========================================================================
# hop_lengths.tcl : placed lengths of the top's route hops
# ===========================================================================

# One line per stage (u_hop_<route>_<n>) of a stage's database (TAA_STAGE,
# default 3_place): its registers, the longest and median hop into them
# and out of them, as Manhattan distance between the two registers or
# between a register and a partition pin or port. Repeaters on the way are
# passed through, so a hop is measured from register to register. The
# stitched stages count the chain's scan-out port as an end, so the figures
# are read on the placed database.
set stage [expr {[info exists ::env(TAA_STAGE)] ? $::env(TAA_STAGE) : "3_place"}]
read_db build/taa_top/$stage.odb
set block [ord::get_db_block]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The register, partition pin or port that drives a net, through repeaters
proc launch_point {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [centre [lindex [$bterm getBPins] 0]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [centre [expr {[[$inst getMaster] isBlock] ? $driver : $inst}]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Every register, partition pin or port that a net reaches, through repeaters
proc capture_points {net {depth 0}} {
    set points {}
    if {$net eq "NULL" || $depth > 64} {
        return $points
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend points [centre [lindex [$bterm getBPins] 0]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend points [centre $iterm]
        } elseif {[is_repeater $inst]} {
            lappend points {*}[capture_points [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
            lappend points [centre $inst]
        }
    }
    return $points
}

proc median {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

set stages [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_hop_([a-z0-9]+)_([0-9]+)\.} $name -> route index] && [$inst findITerm CLK] ne "NULL"} {
        dict lappend stages [format "%s_%d" $route $index] $inst
    }
}

puts [format "%-12s %5s  %9s %9s  %9s %9s  %s" stage flops "in max" "in med" "out max" "out med" "box"]
foreach key [lsort -dictionary [dict keys $stages]] {
    set into {}
    set out  {}
    set box  ""
    foreach inst [dict get $stages $key] {
        set here [centre $inst]
        set from [launch_point [[$inst findITerm D] getNet]]
        if {$from ne ""} {
            lappend into [distance $from $here]
        }
        foreach output {QN Q} {
            set iterm [$inst findITerm $output]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                foreach point [capture_points [$iterm getNet]] {
                    lappend out [distance $here $point]
                }
            }
        }
        set property [odb::dbStringProperty_find $inst taa_box]
        if {$property ne "NULL" && $box eq ""} {
            set box [lindex [$property getValue] 0]
        }
    }
    puts [format "%-12s %5d  %9.1f %9.1f  %9.1f %9.1f  %s" $key [llength [dict get $stages $key]] \
        [expr {[llength $into] ? [tcl::mathfunc::max {*}$into] : 0.0}] [median $into] \
        [expr {[llength $out] ? [tcl::mathfunc::max {*}$out] : 0.0}] [median $out] \
        [expr {$box eq "" ? "unboxed" : $box}]]
}
