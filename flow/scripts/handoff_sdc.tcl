# ===========================================================================
# handoff_sdc.tcl : a level's constraints of one mode, written out
# ===========================================================================

set level  $::env(TAA_LEVEL)
set mode   $::env(TAA_MODE)
set output $::env(TAA_VIEW_DIR)
set build  build/$level
file mkdir $output
set_thread_count 4

set corners {slow}
if {$level eq "taa_top"} {
    set block_levels {taa_slice taa_reproj}
}
source flow/scripts/libraries.tcl

read_db $build/final.odb
read_spef $build/final.spef

# The port delays are referred to the mean clock arrival of the routed tree,
# which the constraints measure once the tree is marked as built. The
# written file holds the reference pin that they chose.
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $output/${level}_$mode.sdc
