# ===========================================================================
# drt.tcl : detailed routing
# ===========================================================================

set level $::env(TAA_LEVEL)
set build build/$level
source flow/$level/settings.tcl
set_thread_count $route_threads
file mkdir $build/reports

read_db $build/5_1_grt.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args [list -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

# Diodes for what detailed routing left over, each round routed again
# The cell libraries may have no diode (CLASS CORE ANTENNACELL), and the
# repair then inserts nothing: the rounds run only where one exists.
set diodes 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            incr diodes
        }
    }
}
for {set round 0} {$diodes > 0 && $round < 2 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/5_2_antennas.rpt

write_db $build/5_2_route.odb
