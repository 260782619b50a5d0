# ===========================================================================
# clock_report.tcl : clock arrivals at port registers and clock-pin slew
# ===========================================================================

# One corner a session (TAA_CORNER), on the database of a stage
# (TAA_STAGE, 4_cts or 5_1_grt), with the parasitics of that stage.
set level  $::env(TAA_LEVEL)
set stage  $::env(TAA_STAGE)
set corner $::env(TAA_CORNER)
set build  build/$level
source flow/$level/settings.tcl
set_thread_count $threads

set corners [list $corner]
source flow/scripts/libraries.tcl

read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Registers on port paths must see the clock within 5% of the period of
# the mean arrival at the clock's registers
set window 44.4
set slew_limit 60.0

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

# ---------------------------------------------------------------------------
# Mean arrival and port registers
# ---------------------------------------------------------------------------

set clock_pins [get_pins -quiet [all_registers -clock clk -clock_pins]]
set times {}
foreach pin $clock_pins {
    set time [arrival $pin]
    if {[string is double -strict $time] && abs($time) < 1e6} {
        lappend times $time
    }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat $sources rst_n presetn]} {
        lappend inputs $port
    }
}

# Port groups by the name of the port
proc port_group {port} {
    if {[regexp {^axi_(ar|aw|r|w|b)[a-z]} $port -> channel]} {
        return "axi_[string toupper $channel]"
    }
    if {[regexp {^(lane[0-9]+)_} $port -> lane]} {
        return $lane
    }
    if {[string match test_* $port]} {
        return test
    }
    return other
}

# The registers that the timed paths from the inputs end at and those to
# the outputs start from, each with its port group
set port_registers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [$path pin]
    if {[get_property $pin is_port] == 0} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] \
            [port_group [get_full_name [get_property $path startpoint]]]
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port] == 0} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] \
            [port_group [get_full_name [$path pin]]]
    }
}
if {[dict size $port_registers] == 0} {
    error "no register on a port path"
}

set outside 0
set counted 0
set group_pins [dict create]
set worst 0.0
set worst_name ""
foreach pin $clock_pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_registers $cell]} {
        continue
    }
    set time [arrival $pin]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        continue
    }
    incr counted
    set offset [expr {$time - $mean}]
    dict lappend group_pins [dict get $port_registers $cell] [list $pin $offset]
    if {abs($offset) > $window} {
        incr outside
    }
    if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $cell
    }
}
puts [format "clock clk, %s, %s: %d registers, mean arrival %.1f ps" $stage $corner \
    [llength $times] $mean]
puts [format "port registers outside %.1f ps: %d of %d, worst %+.1f ps at %s" $window \
    $outside $counted $worst $worst_name]

# ---------------------------------------------------------------------------
# Clock-pin slew
# ---------------------------------------------------------------------------

set over 0
set slowest 0.0
set slowest_pin ""
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        continue
    }
    if {$slew > $slew_limit} {
        incr over
    }
    if {$slew > $slowest} {
        set slowest $slew
        set slowest_pin [get_full_name $pin]
    }
}
puts [format "clock pins over %.0f ps: %d, worst %.1f ps at %s" $slew_limit $over $slowest $slowest_pin]

# ---------------------------------------------------------------------------
# Groups of the trunk
# ---------------------------------------------------------------------------

source flow/scripts/clock_taps.tcl
source flow/scripts/clock_trunk.tcl
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_group_* [$inst getName]]} {
        continue
    }
    set times [lsort -real [group_arrivals [[$inst findITerm Y] getNet]]]
    if {[llength $times] == 0} {
        continue
    }
    puts [format "group %-9s %5d free registers, median %+.1f ps from the mean, %+.1f to %+.1f" \
        [string range [$inst getName] 12 end] [llength $times] [expr {[median $times] - $mean}] \
        [expr {[lindex $times 0] - $mean}] [expr {[lindex $times end] - $mean}]]
}

# ---------------------------------------------------------------------------
# Port-register groups
# ---------------------------------------------------------------------------

# Each port group's tap is the last cell of the trunk (root, feed, H-tree)
# above its registers. Stages count the cells from the tap down to the
# register and wire the Manhattan steps between them, as medians over the
# group.
proc clock_path {iterm} {
    set stages [list $iterm]
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            break
        }
        set stages [linsert $stages 0 $input]
        set net [$input getNet]
    }
    return $stages
}

dict for {group entries} [lsort -stride 2 -index 0 $group_pins] {
    set taps [dict create]
    set depths {}
    set wires {}
    set offsets [lsort -real [lmap entry $entries {lindex $entry 1}]]
    set outside_group [llength [lmap offset $offsets {expr {abs($offset) > $window ? 1 : [continue]}}]]
    foreach entry $entries {
        set iterm [sta::sta_to_db_pin [lindex $entry 0]]
        set stages [clock_path $iterm]
        set tap -1
        set index 0
        foreach stage $stages {
            if {[regexp {^clock_(root|feed_|htree_)} [[$stage getInst] getName]]} {
                set tap $index
            }
            incr index
        }
        if {$tap < 0} {
            dict incr taps none
            continue
        }
        dict incr taps [[[lindex $stages $tap] getInst] getName]
        set below [lrange $stages $tap end]
        lappend depths [expr {[llength $below] - 1}]
        set wire 0.0
        foreach from [lrange $below 0 end-1] to [lrange $below 1 end] {
            lassign [tap_centre $from] x1 y1
            lassign [tap_centre $to] x2 y2
            set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        lappend wires $wire
    }
    set names [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $taps] {set name}]
    puts [format "port group %-7s %4d registers, %4d outside, tap %s, %s stages, %.0f um, median %+.1f ps from the mean, %+.1f to %+.1f" \
        $group [llength $entries] $outside_group [join $names +] \
        [expr {[llength $depths] ? [median $depths] : "-"}] [expr {[llength $wires] ? [median $wires] : 0}] \
        [median $offsets] [lindex $offsets 0] [lindex $offsets end]]
}

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

# A partition's registers meet the top's mean arrival when its pin arrives
# early by the insertion delay of its own view at this corner. Each stage
# from the clock port to the pin is listed with its distance from the one
# before.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set insertion [block_insertion [[$inst getMaster] getName] $corner]
    set arrival [tap_arrival $pin]
    puts [format "partition %-9s clock pin at %.1f ps, view insertion %.1f ps, %+.1f ps from the mean, slew %.1f ps" \
        [$inst getName] $arrival $insertion [expr {$arrival + $insertion - $mean}] \
        [get_property [tap_pin $pin] slew_max]]
    set previous ""
    foreach input [clock_path $pin] {
        set stage [$input getInst]
        lassign [tap_centre $input] x y
        set step [expr {$previous eq "" ? 0.0 : abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        puts [format "    %-28s %-20s (%6.1f %6.1f) %6.1f um, in %.1f ps" [$stage getName] \
            [[$stage getMaster] getName] $x $y $step [tap_arrival $input]]
        set previous [list $x $y]
    }
}
