# ===========================================================================
# views.tcl : partition abstract and timing view, one corner
# ===========================================================================

set level  $::env(TAA_LEVEL)
set corner $::env(TAA_CORNER)
set build  build/$level
set views  $build/views
if {[info exists ::env(TAA_VIEW_DIR)]} {
    set views $::env(TAA_VIEW_DIR)
}
file mkdir $views
set_thread_count 4

# One corner in the session, so that each view keeps its own delays. The
# database after the clock tree stands in until the partition is routed, so
# that the top can go ahead early.
set stage final
if {[info exists ::env(TAA_VIEW_STAGE)]} {
    set stage $::env(TAA_VIEW_STAGE)
}
set corners [list $corner]
if {$level eq "taa_top"} {
    set block_levels {taa_slice taa_reproj}
}
source flow/scripts/libraries.tcl

# The placed stage has no clock tree, so its clock pin would carry the
# whole clock net's load. Early views come from the tree stage.
if {$stage eq "final"} {
    read_db $build/final.odb
} else {
    read_db $build/4_cts.odb
}
set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

read_sdc flow/sdc/views.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    read_spef $build/final.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every layer up to M6 is blocked over the whole outline, since the
# partition's own routing fills them. The top crosses it on M7 only.
if {$corner eq "slow" && $level ne "taa_top"} {
    set die [$block getDieArea]
    foreach layer [[$db getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 6} {
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
    }
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
