# ===========================================================================
# eco.tcl : hold, clock slew and marker repair after routing
# ===========================================================================

set level $::env(TAA_LEVEL)
set build build/$level
source flow/$level/settings.tcl

# The session's -threads bounds the timer's count, so that repair can run
# narrower beside other jobs. Routing keeps the settings' count, since its
# result depends on it.
set threads [expr {min($threads, [thread_count])}]
set_thread_count $threads
file mkdir $build/reports

set hold_margin      10
set clock_slew_limit 60
set clock_slew_goal  55
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set repaired    $build/5_3_eco_repaired.odb
set state       $build/reports/5_3_eco_state.tcl
set drc_file    $build/reports/5_3_eco_drc.rpt
set access_file $build/reports/5_3_eco_no_access.txt

# The first round repairs the routed database, a later one the result of
# the round before it, with the markers that its routing left
set input       $build/5_2_route
set marker_file $build/reports/5_2_route_drc.rpt
if {[info exists ::env(TAA_ECO_INPUT)]} {
    set input       $::env(TAA_ECO_INPUT)
    set marker_file $::env(TAA_ECO_MARKERS)
}

# ===========================================================================
# Steps
# ===========================================================================

# Repair, detailed routing and the report run in sessions of their own. The
# router holds about 9 GB on the slice and the timer with three corners
# another 3.5 GB, which together pass the 12 GB the stage may take. Started
# without TAA_ECO_STEP, this session runs the three in turn.
proc kept_pins {} {
    if {![file exists $::access_file]} {
        return {}
    }
    set stream [open $::access_file]
    set pins [lsort -unique [split [string trim [read $stream]] \n]]
    close $stream
    return $pins
}

# A round's repair times the new clock and hold nets without parasitics,
# so its routed result can miss where those nets are long. Reprojection's
# twin for macro u_ram_b3_r stood 98 um from its leaf driver, and the macro
# was clocked 30 ps later once routed than repair had seen, so one data pin
# missed hold by 0.3 ps (reproj-signoff-3). Placement estimates for the
# new nets over-corrected, since the estimator then also took over the
# nets of every resized cell, and setup missed by 14.5 ps (reproj-eco-1).
# Whatever the routed result still misses (setup or hold below 0, or a
# clock pin over the limit) is therefore repaired in another round on that
# result, with every net extracted, at most three rounds.
set eco_rounds 3
if {![info exists ::env(TAA_ECO_STEP)]} {
    file delete -force $access_file
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        file delete -force $repaired $state
        if {$round > 1} {
            set previous $build/5_3_eco_round[expr {$round - 1}]
            file rename -force $build/5_3_eco.odb $previous.odb
            file rename -force $build/5_3_eco.spef $previous.spef
            file rename -force $build/reports/5_3_eco.rpt ${previous}.rpt
            file copy -force $drc_file ${previous}_drc.rpt
            set ::env(TAA_ECO_INPUT)   $previous
            set ::env(TAA_ECO_MARKERS) ${previous}_drc.rpt
        }
        foreach step {repair route report} {
            set attempts [expr {$step eq "route" ? 4 : 1}]
            for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
                set kept [llength [kept_pins]]
                if {![catch {exec env TAA_ECO_STEP=$step openroad -threads [thread_count] -exit -no_init \
                        flow/scripts/eco.tcl >@ stdout 2>@ stderr} message]} {
                    break
                }
                if {[llength [kept_pins]] == $kept || $attempt == $attempts} {
                    error "eco: step $step failed: $message"
                }
                puts "eco: route step again with the nets of the pins in $access_file unrouted"
            }

            # With nothing to repair the first step writes the stage's results
            if {![file exists $repaired]} {
                break
            }
        }
        if {![file exists $repaired]} {
            break
        }
        file delete -force $repaired
        source $state
        if {[llength $open_items] == 0} {
            break
        }
        puts "eco: round $round leaves [join $open_items {, }]"
    }
    exit
}
set step $::env(TAA_ECO_STEP)

if {$step ne "route"} {
    set corners {slow typical fast}
    source flow/scripts/libraries.tcl
}

# ===========================================================================
# Procedures
# ===========================================================================

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# Extraction re-encodes the wires of the session's database, which the
# detailed router then reads as broken (35,105 markers against 43 in a
# 30 x 20 um window of the slice). Each database is therefore extracted in
# a session of its own. A later round reads the SPEF that the round before
# it extracted from the same database for its report.
proc load_parasitics {odb spef {extract 1}} {
    if {$extract} {
        set commands [join [list \
            "read_db $odb" \
            "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules" \
            "write_spef $spef"] \n]
        exec openroad -threads [thread_count] -exit -no_init << $commands >@ stdout 2>@ stderr
    }
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc flow/sdc/$::level.sdc
    set_propagated_clock [all_clocks]
}

# Scan enable, test mode and the collar select are freed, so that shift and
# BIST paths are held with the functional ones.
proc free_test_modes {} {
    set collar_select [get_pins -quiet {u_mbist/running*/QN}]
    if {[llength $collar_select] > 0} {
        unset_case_analysis $collar_select
    }
    set test_ports [get_ports -quiet {test_scan_en test_mode}]
    if {[llength $test_ports] > 0} {
        unset_case_analysis $test_ports
    }
}

# Path ends are turned into pins at once, since the next timing update
# frees them.
proc hold_end_points {margin corner} {
    set ends [sta::find_timing_paths -path_delay min -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1 -scenes [list $corner]]
    return [lmap end $ends {$end pin}]
}

# End points below the margin at any corner, test modes free. The caller
# reads the constraints again.
proc hold_misses {} {
    free_test_modes
    set ends {}
    foreach corner $::corners {
        lappend ends {*}[hold_end_points $::hold_margin $corner]
    }
    return [lsort -unique $ends]
}

proc clock_pin_slew {pin} {
    set scene [sta::find_scene typical]
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
        }
    }
    return $slew
}

proc clock_pins_over {limit} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        set slew [clock_pin_slew $pin]
        if {$slew > $limit} {
            lappend over [list $pin $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $over]
}

proc timing_figures {} {
    set figures [dict create]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        dict set figures "setup $corner" [sta::format_time [sta::worst_slack_scene $scene max] 1]
        dict set figures "hold $corner"  [sta::format_time [sta::worst_slack_scene $scene min] 1]
        dict set figures "below $corner" [llength [hold_end_points $::hold_margin $corner]]
    }
    dict set figures "clock pins" [lmap item [clock_pins_over $::clock_slew_limit] {
        format "%-60s %6.1f ps" [get_full_name [lindex $item 0]] [lindex $item 1]
    }]
    return $figures
}

proc comparison {before after} {
    set rows {}
    foreach corner $::corners {
        lappend rows "setup $corner" "Setup slack, $corner (ps)"
    }
    foreach corner $::corners {
        lappend rows "hold $corner" "Hold slack, $corner (ps)"
    }
    foreach corner $::corners {
        lappend rows "below $corner" "Hold end points below $::hold_margin ps, $corner"
    }
    set lines [list [format "%-42s %10s %10s" "" before after]]
    foreach {key label} $rows {
        lappend lines [format "%-42s %10s %10s" $label [dict get $before $key] [dict get $after $key]]
    }
    lappend lines [format "%-42s %10d %10d" "Clock pins above $::clock_slew_limit ps, typical" \
        [llength [dict get $before "clock pins"]] [llength [dict get $after "clock pins"]]]
    lappend lines [format "%-42s %10d %10d" "Router violations" \
        [dict get $before markers] [dict get $after markers]]
    foreach {name figures} [list before $before after $after] {
        lappend lines "" "Clock pins above $::clock_slew_limit ps $name:"
        foreach line [dict get $figures "clock pins"] {
            lappend lines "    $line"
        }
    }
    return $lines
}

proc write_report {file lines} {
    set stream [open $file w]
    puts $stream [join $lines \n]
    close $stream
    puts [join $lines \n]
}

# Variables handed on to the later steps
proc save_state {names} {
    set stream [open $::state a]
    foreach name $names {
        puts $stream [list set $name [set ::$name]]
    }
    close $stream
}

# ---------------------------------------------------------------------------
# Clock nets
# ---------------------------------------------------------------------------

proc net_pins {net direction} {
    return [get_pins -quiet -of_objects $net -filter "direction==$direction"]
}

# ---------------------------------------------------------------------------
# Wires and markers
# ---------------------------------------------------------------------------

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the block"
    }
    return $net
}

set destroyed 0
proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ::destroyed
    }
}

# Markers by type, layer and box, each with the nets it names
proc read_markers {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set markers [dict create]
    foreach {match type sources box} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
        dict set markers "$type, $box" [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    }
    return $markers
}

proc marker_nets {markers} {
    return [lsort -unique [concat {*}[dict values $markers]]]
}

proc marker_count {file} {
    set stream [open $file]
    set count [regexp -all {violation type:} [read $stream]]
    close $stream
    return $count
}

proc unrouted_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

# The router's own schedule passes over the whole block on 7-gcell workers
# in its first three iterations and keeps the state of a quarter of them at
# a time, about 19 GB on the slice. The passes below follow its first
# iteration, which routes only the nets without wires, and then its repair
# iterations, on 28-gcell workers that need about 9 GB. Repair passes go on
# while markers fall, at most route_iterations of them, with the router's
# own costs (shape 8, marker 32). These are the router's stepping commands,
# outside its documented interface, so an OpenROAD update must be checked
# against this stage.
set route_clip 28

# A pin without an access point (DRT-1231) stops the router, in its set-up
# or in any pass. It was seen on the reprojection on a scan-enable pin whose
# cell, neighbours and net the repair had not touched: the router's pin
# access, run again with the routed wires in place, found no access point
# for a net it then ripped up. The pin's net loses its wire, the pin is
# kept in a file, and the route step starts again from the repaired
# database with every kept pin's net unrouted.
proc pin_net {pin} {
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$::block findITerm [string map {[ \\[ ] \\]} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc route_command {command} {
    if {[catch {tee -variable route_log $command} message]} {
        set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin}]
        if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
            error $message
        }
        set stream [open $::access_file a]
        puts $stream [join $pins \n]
        close $stream
        error "eco: [llength $pins] pins without access point, kept in $::access_file: $pins"
    }
}

proc route_once {} {
    route_command [list detailed_route -single_step_dr -output_drc $::drc_file -verbose 1]
    route_command [list drt::detailed_route_step_drt $::route_clip 0 3 8 0 8 0.95 3 1]
    set counts [list [detailed_route_num_drvs]]
    set offsets {0 -7 -14 -21}
    for {set pass 0} {$pass < $::route_iterations && [lindex $counts end] > 0} {incr pass} {
        if {$pass >= 2 && [lindex $counts end] >= [lindex $counts end-2]} {
            break
        }
        route_command [list drt::detailed_route_step_drt $::route_clip [lindex $offsets [expr {$pass % 4}]] 8 8 32 16 0.95 0 0]
        lappend counts [detailed_route_num_drvs]
    }
    drt::step_end
    return $counts
}

# ===========================================================================
# Repair
# ===========================================================================

if {$step eq "repair"} {
    read_db $input.odb
    set block [ord::get_db_block]

    load_parasitics $input.odb $input.spef [expr {![info exists ::env(TAA_ECO_INPUT)]}]
    read_constraints

    set before [timing_figures]

    # -----------------------------------------------------------------------
    # Work list
    # -----------------------------------------------------------------------

    set hold_ends [hold_misses]
    read_constraints

    set clock_pins  [clock_pins_over $clock_slew_limit]
    set markers     [read_markers $marker_file]
    set marker_nets [marker_nets $markers]
    dict set before markers [marker_count $marker_file]

    # With nothing to repair the routed database passes on as it is
    if {[llength $hold_ends] + [llength $clock_pins] + [llength $marker_nets] == 0} {
        file copy -force $input.odb $build/5_3_eco.odb
        write_report $build/reports/5_3_eco.rpt [list {*}[comparison $before $before] "" \
            "Nothing to repair, so the routed database is written unchanged."]
        exit
    }

    set masters   [dict create]
    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set masters   [$inst getName] [[$inst getMaster] getName]
        dict set locations [$inst getName] [$inst getLocation]
    }
    set unrouted_before [llength [unrouted_nets]]

    # -----------------------------------------------------------------------
    # Incremental global route
    # -----------------------------------------------------------------------

    # When the incremental route leaves overflow and congestion is not
    # allowed, the router takes up every routed net through the overflowing
    # gcells and destroys its wires, for up to 30 rounds. On a routed block
    # every wire counts against the capacity on top of the layer adjustments,
    # so congestion is allowed and only nets on changed cells lose their
    # wires.
    source flow/scripts/grt_layers.tcl
    global_route -start_incremental -allow_congestion

    set_dont_use [get_lib_cells $dont_use]

    # -----------------------------------------------------------------------
    # Clock-pin slew
    # -----------------------------------------------------------------------

    # On each net with a pin above the limit, the pins above the goal get a
    # driver of their own, of the driver's cell, at their centre. Upsizing
    # the driver does not hold: its net is routed again, and on the slice
    # the new route left the pin slower than before (71.0 against 66.2 ps),
    # since the slew there is mostly the wire's. Where the driver is a
    # buffer, the new one is its twin on the same input, so that the pins
    # keep their depth in the tree. A buffer behind it added 25 ps and put a
    # port register of reprojection 67 ps after the mean. Nets are kept as objects,
    # since a flat name with brackets is not found again by name.
    set clock_nets [dict create]
    foreach item $clock_pins {
        set net [get_nets -of_objects [lindex $item 0]]
        dict set clock_nets [get_full_name $net] $net
    }

    # Twins of an earlier round keep their names
    set clock_changes {}
    set clock_twins   0
    foreach inst [$block getInsts] {
        if {[regexp {^eco_clock_twin_([0-9]+)$} [$inst getName] -> number]} {
            set clock_twins [expr {max($clock_twins, $number)}]
        }
    }
    dict for {name net} $clock_nets {
        set cell  [get_property [[lindex [net_pins $net output] 0] instance] ref_name]
        set split {}
        set worst 0.0
        set x     0.0
        set y     0.0
        foreach pin [net_pins $net input] {
            set slew [clock_pin_slew $pin]
            if {$slew > $clock_slew_goal} {
                lappend split $pin
                set worst [expr {max($worst, $slew)}]
                lassign [sta::pin_location $pin] pin_x pin_y
                set x [expr {$x + $pin_x * 1e6}]
                set y [expr {$y + $pin_y * 1e6}]
            }
        }
        set x [expr {$x / [llength $split]}]
        set y [expr {$y / [llength $split]}]
        set driver [sta::sta_to_db_inst [[lindex [net_pins $net output] 0] instance]]
        set driver_input [$driver findITerm A]
        if {$driver_input ne "NULL" && [string match BUF* $cell]} {
            set twin_name "eco_clock_twin_[incr clock_twins]"
            set twin [odb::dbInst_create $block [$driver getMaster] $twin_name]
            $twin setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $twin setPlacementStatus PLACED
            set output [odb::dbNet_create $block "${twin_name}_net"]
            $output setSigType CLOCK
            [$twin findITerm A] connect [$driver_input getNet]
            [$twin findITerm Y] connect $output
            foreach pin $split {
                set iterm [sta::sta_to_db_pin $pin]
                $iterm disconnect
                $iterm connect $output
            }
        } else {
            insert_buffer -load_pins $split -buffer_cell $cell -location [list $x $y] \
                -buffer_name eco_clock -net_name eco_clock_net
        }
        lappend clock_changes [format "%-34s %-20s %d pins up to %.1f ps split off at (%.1f, %.1f) um" \
            $name $cell [llength $split] $worst $x $y]
    }

    # The ports' delays refer to the register clock pin nearest the mean
    # arrival, which a changed tree can move by a few ps. The constraints are
    # read again so that hold is repaired against the new reference.
    if {[llength $clock_changes] > 0} {
        read_constraints
    }

    # -----------------------------------------------------------------------
    # Hold
    # -----------------------------------------------------------------------

    set hold_left   {}
    set delay_cells {}
    if {[llength [hold_misses]] > 0} {
        if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20} message]} {
            if {![string match *RSZ-0060* $message]} {
                error $message
            }
            puts "eco: hold repair stopped at its buffer limit: $message"
        }

        # End points that repair left (RSZ-0064) get a delay cell of their
        # own. The HB delay cells are dont_use, so the smallest RVT buffer
        # stands in, and only where setup keeps 50 ps, about twice its delay
        # at the slow corner.
        set delay_cell BUFx2_ASAP7_75t_R
        set hold_left  [hold_misses]
        foreach pin $hold_left {
            if {![$pin is_top_level_port] && [get_property $pin slack_max] >= 50} {
                lappend delay_cells [insert_buffer -load_pins $pin -buffer_cell $delay_cell \
                    -buffer_name eco_delay -net_name eco_delay_net]
            }
        }
        read_constraints
    }

    # -----------------------------------------------------------------------
    # Slew and setup
    # -----------------------------------------------------------------------

    # Placement buffers on long wires reached 346 ps of slew against 320,
    # and the hold buffers above took 25 ps of setup from the slice's port
    # paths (slice-eco-2). Slew is repaired first, then setup by sizing and
    # threshold swaps only, so that no cell is added on a routed path, and
    # hold once more if sizing took it below the margin. The scan enable's
    # nets are constant in the functional constraints, so the test modes are
    # freed for the electrical repair (reprojection's ECO had left 42 scan
    # enable pins at 346 ps).
    #
    # The electrical repair builds every net's tree from its guides, and a
    # guide that misses one of its net's loads stops it (RSZ-0074 in
    # reprojection's second round, a net of band 3's dilation whose guide
    # reached one of its two loads). The round then goes on without it, and
    # the report says so.
    source $platform/setRC.tcl
    free_test_modes
    set electrical_stop ""
    if {[catch {repair_design -slew_margin 5} message]} {
        set electrical_stop $message
        puts "eco: electrical repair stopped: $message"
    }
    read_constraints
    if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
        repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning \
            -skip_buffer_removal -skip_pin_swap
        if {[llength [hold_misses]] > 0} {
            catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5}
        }
    }
    read_constraints

    # -----------------------------------------------------------------------
    # Legalisation
    # -----------------------------------------------------------------------

    # Only new and resized cells may move. Every other placed cell is locked
    # for the legaliser and the incremental route, and a cell that moved all
    # the same stops the stage, since its wires no longer reach its pins.
    set changed {}
    set locked  {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $max_displacement
    check_placement -verbose

    set moved {}
    foreach inst $locked {
        if {[$inst getLocation] ne [dict get $locations [$inst getName]]} {
            lappend moved [$inst getName]
        }
    }
    if {[llength $moved] > 0} {
        error "eco: legalisation moved [llength $moved] locked cells: [lrange $moved 0 9]"
    }

    global_route -end_incremental -allow_congestion -verbose \
        -congestion_report_file $build/reports/5_3_congestion.rpt

    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # -----------------------------------------------------------------------
    # Wires to route again
    # -----------------------------------------------------------------------

    # The incremental route removes the wires of most changed nets itself.
    # Any left on a changed cell's nets, and those of the markers' nets, go
    # here.
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name $marker_nets {
        dict set touched $name 1
    }
    foreach name [dict keys $touched] {
        destroy_wire [find_net $name]
    }

    # The incremental global route may also take up routed nets that pass
    # through its overflow. Those are routed again like the touched ones and
    # listed in the report.
    set unrouted  [unrouted_nets]
    set untouched {}
    foreach name $unrouted {
        if {![dict exists $touched $name]} {
            lappend untouched $name
        }
    }
    puts "eco: [llength $unrouted] nets without wires go to detailed routing, [dict size $touched] touched"

    write_db $repaired

    # -----------------------------------------------------------------------
    # Changes
    # -----------------------------------------------------------------------

    set added   [dict create]
    set resized {}
    foreach inst $changed {
        set name [$inst getName]
        if {[dict exists $masters $name]} {
            lappend resized [format "    %-40s %-20s -> %s" $name [dict get $masters $name] [[$inst getMaster] getName]]
        } else {
            dict incr added [[$inst getMaster] getName]
        }
    }

    set repair_lines [list "Cells inserted: [expr {[llength [$block getInsts]] - [dict size $masters]}]"]
    dict for {master count} $added {
        lappend repair_lines [format "    %-40s %6d" $master $count]
    }
    lappend repair_lines "" "Cells resized: [llength $resized]" {*}$resized
    lappend repair_lines "" "Clock nets with pins above $clock_slew_limit ps (goal $clock_slew_goal ps at typical):"
    foreach line $clock_changes {
        lappend repair_lines "    $line"
    }
    if {$electrical_stop ne ""} {
        lappend repair_lines "" "Electrical repair stopped: $electrical_stop"
    }
    lappend repair_lines "" "Hold end points left by repair below $hold_margin ps: [llength $hold_left], delay cells added: [llength $delay_cells]"
    lappend repair_lines "" "Nets in the markers of $marker_file: [llength $marker_nets]"
    lappend repair_lines "Nets touched: [dict size $touched], wires destroyed: $destroyed, nets without wires before detailed routing: [llength $unrouted]"
    lappend repair_lines "Untouched nets without wires (unrouted before the stage: $unrouted_before): [llength $untouched] [lrange $untouched 0 9]"

    save_state {before repair_lines}
}

# ===========================================================================
# Detailed route
# ===========================================================================

if {$step eq "route"} {
    read_db $repaired
    set block [ord::get_db_block]
    set markers [read_markers $marker_file]

    # The router reads a routed net's non-default-rule wires without the
    # taper at their pins and reports those ends as spacing violations: 396
    # of 409 markers on the slice with only the five marker nets routed
    # again, all on the tree's CTS_NDR nets. The rules come off the routed
    # nets while the router runs and go back afterwards. A net that the
    # router takes up meanwhile is routed again with its rule in the next
    # round.
    set rules [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
            dict set rules [$net getName] [list $rule [drt::route_layer_lengths [$net getWire]]]
            $net setNonDefaultRule NULL
        }
    }

    set_thread_count $route_threads
    set_routing_layers -signal $signal_layers -clock $clock_layers
    file delete -force $drc_file

    # Nets of pins that had no access point in an earlier attempt
    set unrouted_for_access {}
    foreach pin [kept_pins] {
        set net [pin_net $pin]
        if {$net eq "NULL"} {
            error "eco: kept pin $pin is on no net"
        }
        destroy_wire $net
        lappend unrouted_for_access [$net getName]
    }

    # Markers left at new places get their nets routed again, in at most two
    # more rounds, and only while a round still removes some. A marker where
    # routing had already left one is not chased, since routing its nets
    # again leaves it in place.
    set route_passes {}
    set route_rounds {}
    set restored     {}
    for {set round 0} {$round < 3} {incr round} {
        lappend route_passes [route_once]
        lappend route_rounds [marker_count $drc_file]

        set fresh [dict filter [read_markers $drc_file] script {place nets} {
            expr {![dict exists $markers $place]}
        }]
        set taken {}
        dict for {name item} $rules {
            set wire [[find_net $name] getWire]
            if {$wire eq "NULL" || [drt::route_layer_lengths $wire] ne [lindex $item 1]} {
                lappend taken $name
            }
        }
        if {$round == 2 || [dict size $fresh] + [llength $taken] == 0} {
            break
        }
        if {[llength $taken] == 0 && $round > 0 && [lindex $route_rounds end] >= [lindex $route_rounds end-1]} {
            break
        }

        foreach name [marker_nets $fresh] {
            destroy_wire [find_net $name]
        }
        foreach name $taken {
            set net [find_net $name]
            destroy_wire $net
            $net setNonDefaultRule [lindex [dict get $rules $name] 0]
            dict unset rules $name
            lappend restored $name
        }
    }
    set_thread_count $threads

    dict for {name item} $rules {
        [find_net $name] setNonDefaultRule [lindex $item 0]
    }

    write_db $build/5_3_eco.odb

    set route_markers [lindex $route_rounds end]
    set route_lines   [list \
        "Router violations after each pass, by round: [join [lmap passes $route_passes {join $passes {, }}] {; }]" \
        "Router violations left: $route_markers (markers in $drc_file)" \
        "Non-default-rule nets taken up by the router and routed again with their rule: [llength $restored]" \
        "Nets unrouted for pins without access point in an earlier attempt: [llength [lsort -unique $unrouted_for_access]]"]
    foreach name $restored {
        lappend route_lines "    $name"
    }
    if {[llength $taken] > 0} {
        lappend route_lines "Non-default-rule nets left at default spacing: [llength $taken]"
        foreach name $taken {
            lappend route_lines "    $name"
        }
    }
    save_state {route_lines route_markers}
}

# ===========================================================================
# Report
# ===========================================================================

if {$step eq "report"} {
    source $state
    read_db $build/5_3_eco.odb

    load_parasitics $build/5_3_eco.odb $build/5_3_eco.spef
    read_constraints

    set after [timing_figures]
    dict set after markers $route_markers

    write_report $build/reports/5_3_eco.rpt \
        [list {*}[comparison $before $after] "" {*}$repair_lines "" {*}$route_lines]

    # Misses left for another round
    set open_items {}
    foreach corner $corners {
        foreach check {setup hold} {
            set slack [dict get $after "$check $corner"]
            if {$slack < 0} {
                lappend open_items "$check $slack ps at $corner"
            }
        }
    }
    set over [llength [dict get $after "clock pins"]]
    if {$over > 0} {
        lappend open_items "$over clock pins over $clock_slew_limit ps"
    }
    if {$route_markers > 0} {
        lappend open_items "$route_markers router violations"
    }
    save_state {open_items}
}
