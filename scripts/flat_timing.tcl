# ===========================================================================
# flat_timing.tcl : timing across the hierarchy with both levels' parasitics
# ===========================================================================

# sta -exit scripts/flat_timing.tcl with TAA_CORNER (slow or fast) and
# TAA_MODE set. Reads every level's final netlist and extracted parasitics,
# links the top, and reports the worst setup and hold paths through the
# partitions' own registers. Exits 1 on a negative slack or a missing file.

set corner $::env(TAA_CORNER)
set mode   $::env(TAA_MODE)
set out    build/flat_timing
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/asap7
set process  [dict get {slow SS typical TT fast FF} $corner]

foreach file {build/taa_top/final.v build/taa_slice/final.v build/taa_reproj/final.v
              build/taa_top/final.spef build/taa_slice/final.spef build/taa_reproj/final.spef} {
    if {![file exists $file]} {
        puts "ERROR flat_timing: $file is missing"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

suppress_msg 1212
foreach flavour {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $process]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_verilog build/taa_slice/final.v
read_verilog build/taa_reproj/final.v
read_verilog build/taa_top/final.v
link_design taa_top

# Each partition copy gets its own parasitics under its instance path
read_spef build/taa_top/final.spef
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $instance build/taa_slice/final.spef
}
read_spef -path u_reproj build/taa_reproj/final.spef

# The top's constraints serve the whole engine. The partitions' collar
# select lies inside them, so bist is timed as func here.
set ::clock_tree_built 1
set ::env(TAA_MODE) $mode
read_sdc flow/sdc/taa_top.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report $out/${mode}_$corner.rpt
set channel [open $report w]
puts $channel "flat timing, mode $mode, corner $corner"
close $channel

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $report

# Paths that cross a partition boundary, which neither level times alone
foreach instance {u_slice0 u_slice3 u_reproj} {
    report_checks -path_delay max -through [get_pins $instance/*] -digits 1 >> $report
    report_checks -path_delay min -through [get_pins $instance/*] -digits 1 >> $report
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "%s flat_timing %s %s: setup %.1f ps, hold %.1f ps (%s)" \
    $verdict $mode $corner $setup $hold $report]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
