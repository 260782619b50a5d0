# ===========================================================================
# top_place.tcl : placement of the top's own logic around the partitions
# ===========================================================================

set build build/taa_top
source flow/taa_top/settings.tcl
set_thread_count $threads

# Slow and fast corners, each with the partitions' views of that corner
suppress_message STA 1212
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach flavour {L R SL} {
        foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                       OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                       SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $process]
        }
    }
    foreach level $block_levels {
        read_liberty -corner $corner build/$level/views/${level}_$corner.lib
    }
}

read_db $build/2_3_pdn.odb
read_sdc flow/sdc/taa_top.sdc
source $platform/setRC.tcl

# Same exclusions as synthesis
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# Port buffers
buffer_ports

# Global placement
global_placement -timing_driven -density $place_density

# Electrical and timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# Legalisation
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format end
report_checks -path_delay max -corner slow -fields {fanout capacitance slew}
report_checks -path_delay min -corner fast

set block [ord::get_db_block]
set count 0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr count
}
puts [format "top cells %d, cell area %.1f um2" $count $area]

write_db $build/3_place.odb
write_def $build/3_place.def
