# ===========================================================================
# floorplan.tcl : outline, macros, rows and tap cells
# ===========================================================================

set level $::env(TAA_LEVEL)
set build build/$level
source flow/$level/settings.tcl
set_thread_count $threads

read_db $build/orfs/results/1_synth.odb
set block [ord::get_db_block]

# Outline and rows. The margin keeps the edge rails inside the die.
set die  [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]]
set core [list $die_margin $die_margin [expr {$core_width + $die_margin}] [expr {$core_height + $die_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Macros by name
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set slot {}
    foreach {pattern column y} $macro_slots {
        if {[regexp -- $pattern /$name]} {
            set slot [list $column $y]
            break
        }
    }
    if {$slot eq {}} {
        error "no slot in the floorplan of $level for macro $name"
    }
    lassign [lindex $macro_columns [lindex $slot 0]] x orientation
    set location [list [expr {$die_margin + $x}] [expr {$die_margin + [lindex $slot 1]}]]
    place_macro -macro_name $name -location $location -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != [llength $macro_slots] / 3} {
    error "$placed macros placed in $level, the floorplan has [expr {[llength $macro_slots] / 3}] slots"
}

# The keep-out is also a hard placement blockage, so that global placement,
# which does not read rows, puts no cell there either
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max([ord::dbu_to_microns [$box xMin]] - $macro_halo, $die_margin)}] \
        [expr {max([ord::dbu_to_microns [$box yMin]] - $macro_halo, $die_margin)}] \
        [expr {min([ord::dbu_to_microns [$box xMax]] + $macro_halo, $core_width + $die_margin)}] \
        [expr {min([ord::dbu_to_microns [$box yMax]] + $macro_halo, $core_height + $die_margin)}]]
}

# Tap cells, with rows cut back from the macros as their keep-out
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Routing layers, kept in the database for every later stage
set_routing_layers -signal M2-M6 -clock M2-M6

write_db $build/2_1_floorplan.odb
