# ===========================================================================
# hold.tcl : hold repair with the scan chains in place
# ===========================================================================

set level $::env(TAA_LEVEL)
set build build/$level
source flow/$level/settings.tcl
set_thread_count $threads

set corners {slow fast}
source flow/scripts/libraries.tcl

read_db $build/4_2_stitch.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Scan enable, test mode and the collar select are freed, so that shift
# and BIST paths are held with the functional ones. The new scan wires
# get their electrical repair first. A level that gives a longest wire
# (repair_wire_length) has every longer wire buffered here, so that no
# hold buffer comes to drive one.
set wire_limit [expr {[info exists repair_wire_length] ? [list -max_wire_length $repair_wire_length] : {}}]
set collar_select [get_pins -quiet {u_mbist/running*/QN}]
if {[llength $collar_select] > 0} {
    unset_case_analysis $collar_select
}
unset_case_analysis [get_ports {test_scan_en test_mode}]
estimate_parasitics -placement
repair_design {*}$wire_limit

# ---------------------------------------------------------------------------
# Port hold chains
# ---------------------------------------------------------------------------

# The boundary budget allows the register outside a port to be clocked
# 44.4 ps off the mean, and the port registers here lie up to 100 ps after
# the mean at the fast corner. Repair then stacked three or four HB cells on
# each port path, about 490 ps at the slow corner, and the port registers
# missed setup by 71 ps (reproj-grt-7). Each input port whose paths miss
# hold gets one chain of small buffers at the port instead, which costs
# about twice its fast delay at the slow corner, against three times for
# the HB cells. A level that sets port_hold_chain to 0 keeps repair alone.
if {![info exists port_hold_chain] || $port_hold_chain} {
    set chain_cell   BUFx2_ASAP7_75t_R
    set chain_step   14.0
    set chain_margin 10.0
    set chain_most   14
    set chained      0
    set chain_cells  0
    foreach port [all_inputs -no_clocks] {
        set paths [sta::find_timing_paths -from $port -path_delay min -corner fast \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$slack >= $chain_margin} {
            continue
        }
        set stages [expr {min($chain_most, int(ceil(($chain_margin - $slack) / $chain_step)))}]
        set net   [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
        if {[llength $loads] == 0} {
            continue
        }
        lassign [sta::pin_location [lindex $loads 0]] x y
        set location [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
        for {set stage 0} {$stage < $stages} {incr stage} {
            insert_buffer -load_pins $loads -buffer_cell $chain_cell -location $location \
                -buffer_name port_hold -net_name port_hold_net
        }
        incr chained
        incr chain_cells $stages
    }
    puts "hold: $chain_cells chain buffers on $chained input ports"
    estimate_parasitics -placement
}

# The HB delay cells give about twice the delay of the smallest buffer for
# their area (HB4xp67 37 ps, BUFx2 17 ps at the fast corner), so hold repair
# takes them. Every other repair keeps them out, since they drive weakly.
# Repair stops at its buffer limit with an error (RSZ-0060). The stage then
# goes on with what is left, which the figures below report. Any other
# error still ends the stage.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 30} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "hold repair stopped at its buffer limit: $message"
}
set_dont_use $delay_cells
detailed_placement -max_displacement $max_displacement

# At the top, hold buffers on long wires and cells that legalisation moved
# away from their loads left slews of up to 970 ps. A level that sets
# hold_slew_repair runs electrical repair again on the legal placement and
# legalizes once more.
if {[info exists hold_slew_repair] && $hold_slew_repair} {
    estimate_parasitics -placement
    repair_design {*}$wire_limit
    detailed_placement -max_displacement $max_displacement
}
check_placement -verbose

write_db $build/4_cts.odb

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

estimate_parasitics -placement
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout
