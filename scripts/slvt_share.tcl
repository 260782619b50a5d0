# ===========================================================================
# slvt_share.tcl : SLVT share of a finished level
# ===========================================================================

proc stop {message} {
    puts "ERROR slvt_share: $message"
    exit 1
}

if {![info exists ::env(TAA_LEVEL)]} {
    stop "TAA_LEVEL is not set"
}
set level $::env(TAA_LEVEL)
set odb   build/$level/final.odb
if {[info exists ::env(TAA_ODB)]} {
    set odb $::env(TAA_ODB)
}
set limit 28.0
if {[info exists ::env(SLVT_LIMIT)]} {
    set limit $::env(SLVT_LIMIT)
}

if {![file readable $odb]} {
    stop "cannot read $odb"
}
if {[catch {read_db $odb} message]} {
    stop "$odb not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$odb holds no block"
}

# ---------------------------------------------------------------------------
# Count by flavour
# ---------------------------------------------------------------------------

# Fill, decap and tap cells are placed after the threshold choice and in
# every flavour, so only logic cells count. Macros and partitions are
# blocks and stand apart.
set counts [dict create L 0 R 0 SL 0]
set areas  [dict create L 0.0 R 0.0 SL 0.0]
set other  {}
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] ne "CORE"} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        lappend other [$master getName]
        continue
    }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / 1e6}]
}
if {[llength $other] > 0} {
    stop "[llength $other] logic cells of no threshold flavour, first [lindex $other 0]"
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    stop "no logic cells in $odb"
}
set total_area [tcl::mathop::+ {*}[dict values $areas]]
set count_share [expr {100.0 * [dict get $counts SL] / $total}]
set area_share  [expr {100.0 * [dict get $areas SL] / $total_area}]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts "SLVT share of $level ($odb)"
puts [format "%-8s %9s %12s" flavour cells "area (um2)"]
foreach flavour {L R SL} name {LVT RVT SLVT} {
    puts [format "%-8s %9d %12.1f" $name [dict get $counts $flavour] [dict get $areas $flavour]]
}
puts [format "%-8s %9d %12.1f" total $total $total_area]
puts "fill, decap and tap cells left out: $physical"
puts [format "SLVT area share %.1f%% (reported)" $area_share]

set verdict [expr {$count_share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share %s: %.1f%% of logic cells SLVT, limit %.1f%%" $verdict $level $count_share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
