# ===========================================================================
# top_pin_trim.tcl : partition clock pins trimmed on the global routes
# ===========================================================================

set level taa_top
set build build/$level
source flow/$level/settings.tcl
set_thread_count $threads

set corners {slow}
source flow/scripts/libraries.tcl

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

source flow/scripts/clock_taps.tcl
source flow/scripts/grt_layers.tcl

set block [ord::get_db_block]

# The pin step sets each partition's clock pin against placement estimates,
# which take every clock wire on M5. The router takes the trunk's long wires
# higher, and on the global routes of top-grt-22 the pins stood 30 to 88 ps
# before their targets at the slow corner. A pin early by more than the
# tolerance gets pads of the gates' cell ahead of its driver, as many as
# the error holds, and the routes are mended around them.
set trim_tolerance 10.0
set trim_master    BUFx4_ASAP7_75t_L
set trim_pad_delay 28.0
set trim_max_pads  4

proc register_mean {} {
    set times {}
    foreach pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc pin_errors {mean} {
    set errors {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin  [$inst findITerm clk]
        set want [expr {$mean - [block_insertion [[$inst getMaster] getName]]}]
        lappend errors [list $inst [expr {[tap_arrival $pin] - $want}]]
    }
    return $errors
}

estimate_parasitics -global_routing
set mean [register_mean]
puts [format "clock clk: mean register arrival %.1f ps on the global routes" $mean]

# ---------------------------------------------------------------------------
# Pads
# ---------------------------------------------------------------------------

global_route -start_incremental
set pads 0
foreach entry [pin_errors $mean] {
    lassign $entry inst error
    set count [expr {min($trim_max_pads, int(round(-$error / $trim_pad_delay)))}]
    if {$error >= -$trim_tolerance || $count < 1} {
        puts [format "partition %s: %.1f ps from its target, left as it is" [$inst getName] $error]
        continue
    }
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    set driver [$driver getInst]
    set input  [$driver findITerm A]
    set net    [$input getNet]
    set box    [$driver getBBox]
    $input disconnect
    for {set index 0} {$index < $count} {incr index} {
        set name "clock_pin_pad_${pads}"
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $trim_master] $name]
        $pad setLocation [$box xMin] [$box yMin]
        $pad setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $output
        set net $output
        incr pads
    }
    $input connect $net
    puts [format "partition %s: %.1f ps from its target, %d pads ahead of %s" \
        [$inst getName] $error $count [$driver getName]]
}
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_trim_congestion.rpt

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set mean [register_mean]
foreach entry [pin_errors $mean] {
    lassign $entry inst error
    puts [format "partition %s: clock pin %.1f ps from its target after %d pads in all" \
        [$inst getName] $error $pads]
}

write_db $build/5_1_grt.odb.new
file rename -force $build/5_1_grt.odb.new $build/5_1_grt.odb
