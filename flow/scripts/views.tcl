# ===========================================================================
# top_views.tcl : partition abstract and timing view, one corner
# ===========================================================================

set level  $::env(TAA_LEVEL)
set corner $::env(TAA_CORNER)
set build  build/$level
set views  $build/views
file mkdir $views
set_thread_count 4

set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

# One corner in the session, so that each view keeps its own delays
suppress_message STA 1212
foreach flavour {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $process]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $build/3_place.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

# Only the clock, with no driving cell on the ports, which the model would
# otherwise count into every arc.
create_clock -name clk -period 888 [get_ports clk]
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Before routing only the grid and the macros occupy the partition's
# layers, so every layer up to M6 is blocked over the whole outline, as
# the routed partition will be.
if {$corner eq "slow"} {
    set die [$block getDieArea]
    foreach layer [[$db getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 6} {
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
    }
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
