# ===========================================================================
# grt.tcl : global routing, repair and antenna diodes
# ===========================================================================

set level $::env(TAA_LEVEL)
set build build/$level
source flow/$level/settings.tcl
set_thread_count $threads
file mkdir $build/reports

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

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
free_collar_select
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

source flow/scripts/grt_layers.tcl

# A level may bound the router's rounds against overflow and go on with
# what is left, which detailed routing and the sign-off run then count.
if {![info exists grt_iterations]} {
    set grt_iterations 50
}
set grt_args [expr {[info exists grt_allow_congestion] && $grt_allow_congestion ? "-allow_congestion" : ""}]
# The router relieves congestion by dropping one clock net's non-default
# rule a round, which at the top's 376 such nets never ends. There the
# rules are taken off before routing.
if {[info exists grt_clock_ndr] && !$grt_clock_ndr} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}
pin_access
global_route -congestion_iterations $grt_iterations {*}$grt_args -verbose \
    -congestion_report_file $build/reports/5_1_congestion.rpt

# ---------------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
free_collar_select
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {![info exists grt_repair] || $grt_repair} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 10
    unset_case_analysis [get_ports {test_scan_en test_mode}]
    repair_timing -hold -hold_margin 10 -max_buffer_percent 20
    read_sdc flow/sdc/$level.sdc
    set_propagated_clock [all_clocks]
    free_collar_select
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental {*}$grt_args \
        -congestion_report_file $build/reports/5_1_congestion_repair.rpt
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The cell libraries have no antenna diode (CLASS CORE ANTENNACELL). The
# repair then inserts nothing, and after routing with congestion left it
# stops the stage (EST-0005), so it runs only where a diode exists. The
# antenna check after detailed routing and the sign-off run count what is
# left.
set diodes 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            incr diodes
        }
    }
}
if {$diodes > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
} else {
    puts "grt: no antenna diode in the libraries, antenna repair not run"
}
check_placement -verbose

write_db $build/5_1_grt.odb

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout
