# ===========================================================================
# pins.tcl : signal pins by side and order
# ===========================================================================

set level $::env(TAA_LEVEL)
set build build/$level
source flow/$level/settings.tcl
set_thread_count $threads

read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]

# Ports by bus name, each bus in bit order
set buses [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}

# North and south pins stand on M5 tracks (x pitch 0.048 from 0.012)
set pitch  0.048
set offset 0.012
set placed 0
foreach group $pin_groups {
    lassign $group side from to names
    set pins {}
    foreach bus $names {
        if {![dict exists $buses $bus]} {
            error "$level has no port $bus"
        }
        foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
            lappend pins [lindex $bit 1]
        }
        dict unset buses $bus
    }
    set step [expr {($to - $from) / [llength $pins]}]
    if {$step < 2 * $pitch} {
        error "[llength $pins] pins do not fit between $from and $to on the $side side"
    }
    set y [expr {$side eq "north" ? $core_height + 2 * $die_margin : 0.0}]
    set index 0
    foreach pin $pins {
        set track [expr {round(($die_margin + $from + ($index + 0.5) * $step - $offset) / $pitch)}]
        set x [expr {$offset + $track * $pitch}]
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
            -force_to_die_boundary
        incr index
        incr placed
    }
}
if {[dict size $buses]} {
    error "ports of $level in no pin group: [dict keys $buses]"
}
puts "pins placed: $placed"

write_db $build/2_2_pins.odb
