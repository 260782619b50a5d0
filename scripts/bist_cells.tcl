# ===========================================================================
# bist_cells.tcl : BIST cells on the functional paths of every macro
# ===========================================================================

# sta -no_splash -exit scripts/bist_cells.tcl with TAA_LEVEL set to
# taa_slice or taa_reproj, and TAA_NETLIST to override the netlist
# (build/LEVEL/orfs/results/1_2_yosys.v). Exits 1 on FAIL or ERROR.

proc stop {text} {
    puts "ERROR $text"
    puts "FAIL"
    exit 1
}

if {![info exists ::env(TAA_LEVEL)]} {
    stop "TAA_LEVEL is not set"
}
set level $::env(TAA_LEVEL)
if {![dict exists {taa_slice 9 taa_reproj 8} $level]} {
    stop "no macros expected in level $level"
}
set expected [dict get {taa_slice 9 taa_reproj 8} $level]
if {[info exists ::env(TAA_NETLIST)]} {
    set netlist $::env(TAA_NETLIST)
} else {
    set netlist build/$level/orfs/results/1_2_yosys.v
}

# ---------------------------------------------------------------------------
# Libraries and netlist
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach flavour {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour SS]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

if {![file readable $netlist]} {
    stop "cannot read $netlist"
}
if {[catch {read_verilog $netlist} message]} {
    stop "netlist not parsed: $message"
}
if {[catch {link_design $level} message] || ![sta::network_is_linked]} {
    stop "netlist not linked: $message"
}

# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------

# Names are compared with dots, so that hierarchical (u_a/u_b/_1_) and
# flattened (u_a.u_b._1_) netlists give the same result.
proc dotted {object} {
    return [string map {/ . \\ {}} [get_full_name $object]]
}

set macros [sta::sort_by_full_name [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
if {[llength $macros] != $expected} {
    stop "[llength $macros] macros in $netlist, $expected expected"
}

# BIST logic is everything inside a collar or the March controller. The
# macro itself sits inside its collar but is the functional start and end.
set owners {}
foreach macro $macros {
    lappend owners [join [lrange [split [dotted $macro] .] 0 end-1] .]
}
set controllers [get_cells -hierarchical -filter "ref_name =~ taa_mbist*"]
if {[llength $controllers] > 0} {
    foreach controller $controllers {
        lappend owners [dotted $controller]
    }
} elseif {[llength [get_cells -hierarchical -quiet "u_mbist?*"]] > 0} {
    lappend owners u_mbist
} else {
    stop "no March controller found in $netlist"
}

array set is_macro {}
foreach macro $macros {
    set is_macro($macro) 1
}

array set owned_cache {}
proc owned {instance} {
    global owned_cache owners is_macro
    if {[info exists owned_cache($instance)]} {
        return $owned_cache($instance)
    }
    set result 0
    if {![info exists is_macro($instance)]} {
        set name [dotted $instance]
        foreach owner $owners {
            if {[string first "$owner." $name] == 0} {
                set result 1
                break
            }
        }
    }
    set owned_cache($instance) $result
    return $result
}

# A cell with a clock pin (flop, latch, clock gate, macro) starts and ends
# paths. Results are kept by library cell.
array set clocked_cache {}
proc clocked {instance} {
    global clocked_cache
    set cell [get_property $instance ref_name]
    if {![info exists clocked_cache($cell)]} {
        set library_cell [$instance liberty_cell]
        if {$library_cell eq "NULL" || $library_cell eq ""} {
            stop "no Liberty view of $cell ([dotted $instance]) on a macro path"
        }
        set clocked_cache($cell) 0
        foreach port [get_lib_pins -of_objects $library_cell] {
            if {[get_property $port is_clock]} {
                set clocked_cache($cell) 1
                break
            }
        }
    }
    return $clocked_cache($cell)
}

proc pins_of {instance direction} {
    set result {}
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[sta::pin_direction $pin] eq $direction} {
            lappend result $pin
        }
    }
    $iterator finish
    return $result
}

# Leaf driver of a load pin, or a top-level input port
proc driver_of {load} {
    set net [$load net]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    set iterator [$net connected_pin_iterator]
    set result ""
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_top_level_port]} {
            if {[sta::pin_direction $pin] eq "input"} {
                set result $pin
                break
            }
        } elseif {[$pin is_leaf] && [$pin is_driver]} {
            set result $pin
            break
        }
    }
    $iterator finish
    return $result
}

# Leaf loads of a driver pin, with top-level output ports
proc loads_of {driver} {
    set net [$driver net]
    if {$net eq "NULL" || $net eq ""} {
        return {}
    }
    set iterator [$net connected_pin_iterator]
    set result {}
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_top_level_port]} {
            if {[sta::pin_direction $pin] eq "output"} {
                lappend result $pin
            }
        } elseif {[$pin is_leaf] && [$pin is_load]} {
            lappend result $pin
        }
    }
    $iterator finish
    return $result
}

# ---------------------------------------------------------------------------
# Fan-in state of a driver pin
# ---------------------------------------------------------------------------

# {functional bist stages fewest}: reached from a functional start, reached
# from a BIST flop or port, and the most and the fewest BIST stages on a
# functional path to it. A
# stage is a cell where a pure BIST input (the collar select or test data)
# joins a functional path, which is how the collar multiplexer maps.
array set state {}
array set stage_cell {}
proc source_state {driver} {
    global state stage_cell
    if {[info exists state($driver)]} {
        return $state($driver)
    }
    if {[$driver is_top_level_port]} {
        if {[string match bist* [get_full_name $driver]]} {
            set state($driver) {0 1 0 0}
        } else {
            set state($driver) {1 0 0 0}
        }
        return $state($driver)
    }
    set instance [$driver instance]
    if {[clocked $instance]} {
        if {[owned $instance]} {
            set state($driver) {0 1 0 0}
        } else {
            set state($driver) {1 0 0 0}
        }
        return $state($driver)
    }

    set functional 0
    set bist       0
    set pure       0
    set stages     0
    set fewest     ""
    foreach input [pins_of $instance input] {
        set source [driver_of $input]
        if {$source eq ""} {
            continue
        }
        lassign [source_state $source] input_functional input_bist input_stages input_fewest
        set functional [expr {$functional || $input_functional}]
        set bist       [expr {$bist || $input_bist}]
        if {$input_bist && !$input_functional} {
            set pure 1
        }
        if {$input_functional && $input_stages > $stages} {
            set stages $input_stages
        }
        if {$input_functional && ($fewest eq "" || $input_fewest < $fewest)} {
            set fewest $input_fewest
        }
    }
    if {$functional && $pure} {
        set stage_cell($instance) 1
        incr stages
        incr fewest
    }
    if {$fewest eq ""} {
        set fewest 0
    }
    set state($driver) [list $functional $bist $stages $fewest]
    return $state($driver)
}

proc bist_cell {instance} {
    global stage_cell
    return [expr {[owned $instance] || [info exists stage_cell($instance)]}]
}

# ---------------------------------------------------------------------------
# Fan-out state of a driver pin
# ---------------------------------------------------------------------------

# {functional depth}: reaches a functional capture flop or output port, and
# the most cells on such a path. Collar and controller flops are the March
# compare capture, counted apart and not followed.
array set reach {}
array set bist_capture {}
proc sink_state {driver} {
    global reach bist_capture
    if {[info exists reach($driver)]} {
        return $reach($driver)
    }
    set functional 0
    set depth      0
    foreach load [loads_of $driver] {
        if {[$load is_top_level_port]} {
            set functional 1
            continue
        }
        set instance [$load instance]
        if {[clocked $instance]} {
            if {[owned $instance]} {
                set bist_capture($instance) 1
            } else {
                set functional 1
            }
            continue
        }
        foreach output [pins_of $instance output] {
            lassign [sink_state $output] output_functional output_depth
            if {$output_functional} {
                set functional 1
                if {$output_depth + 1 > $depth} {
                    set depth [expr {$output_depth + 1}]
                }
            }
        }
    }
    set reach($driver) [list $functional $depth]
    return $reach($driver)
}

# A cell on a functional output path is BIST when it is owned or when one
# of its inputs is pure BIST.
proc pure_bist_input {instance} {
    foreach input [pins_of $instance input] {
        set source [driver_of $input]
        if {$source eq ""} {
            continue
        }
        lassign [source_state $source] functional bist
        if {$bist && !$functional} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Cone walks
# ---------------------------------------------------------------------------

# BIST cells on functional paths into a set of load pins
proc input_cone {loads} {
    set found {}
    set seen [dict create]
    set queue $loads
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set load [lindex $queue $index]
        set driver [driver_of $load]
        if {$driver eq "" || [$driver is_top_level_port]} {
            continue
        }
        set instance [$driver instance]
        if {[dict exists $seen $instance] || [clocked $instance]} {
            continue
        }
        dict set seen $instance 1
        if {![lindex [source_state $driver] 0]} {
            continue
        }
        if {[bist_cell $instance]} {
            lappend found [dotted $instance]
        }
        foreach input [pins_of $instance input] {
            set source [driver_of $input]
            if {$source ne "" && [lindex [source_state $source] 0]} {
                lappend queue $input
            }
        }
    }
    return [lsort $found]
}

# BIST cells on functional paths out of a set of driver pins
proc output_cone {drivers} {
    set found {}
    set seen [dict create]
    set queue $drivers
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set driver [lindex $queue $index]
        foreach load [loads_of $driver] {
            if {[$load is_top_level_port]} {
                continue
            }
            set instance [$load instance]
            if {[dict exists $seen $instance] || [clocked $instance]} {
                continue
            }
            dict set seen $instance 1
            set outputs {}
            foreach output [pins_of $instance output] {
                if {[lindex [sink_state $output] 0]} {
                    lappend outputs $output
                }
            }
            if {[llength $outputs] == 0} {
                continue
            }
            if {[owned $instance] || [pure_bist_input $instance]} {
                lappend found [dotted $instance]
            }
            lappend queue {*}$outputs
        }
    }
    return [lsort $found]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Names grouped by their module path, eight to a line
proc wrapped {names} {
    if {[llength $names] == 0} {
        return "    none"
    }
    set groups [dict create]
    foreach name $names {
        set cut [string last . $name]
        dict lappend groups [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]
    }
    set lines {}
    dict for {path leaves} $groups {
        lappend lines "    $path ([llength $leaves]):"
        for {set index 0} {$index < [llength $leaves]} {incr index 8} {
            lappend lines "      [join [lrange $leaves $index [expr {$index + 7}]] { }]"
        }
    }
    return [join $lines \n]
}

puts "BIST cells on macro paths of $level ($netlist)"
puts "BIST owners: [join $owners { }]"
puts ""
puts [format "%-28s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s" \
    macro in_pins unfed in_bist stages fewest single out_pins out_bist capture depth]
puts [string repeat - 106]

set failures 0
set details {}
foreach macro $macros {
    set inputs  {}
    set unfed   0
    set stages  0
    set fewest  ""
    set single  0
    foreach pin [pins_of $macro input] {
        if {[get_property [$pin liberty_port] is_clock]} {
            continue
        }
        lappend inputs $pin
        set driver [driver_of $pin]
        if {$driver eq ""} {
            incr unfed
            continue
        }
        lassign [source_state $driver] functional bist pin_stages pin_fewest
        if {!$functional} {
            incr unfed
            continue
        }
        if {$pin_stages > $stages} {
            set stages $pin_stages
        }
        if {$fewest eq "" || $pin_fewest < $fewest} {
            set fewest $pin_fewest
        }
        if {$pin_stages == 1 && $pin_fewest == 1} {
            incr single
        }
    }
    if {$fewest eq ""} {
        set fewest 0
    }
    set input_cells [input_cone $inputs]

    set outputs {}
    set depth   0
    array unset bist_capture
    array set bist_capture {}
    foreach pin [pins_of $macro output] {
        if {[llength [loads_of $pin]] == 0} {
            continue
        }
        lappend outputs $pin
        lassign [sink_state $pin] functional pin_depth
        if {$pin_depth > $depth} {
            set depth $pin_depth
        }
    }
    set output_cells [output_cone $outputs]
    set captures [array size bist_capture]

    set verdict PASS
    if {$single != [llength $inputs] || [llength $output_cells] > 0 || [llength $inputs] == 0
        || [llength $outputs] == 0} {
        set verdict FAIL
        incr failures
    }
    puts [format "%-28s %6d %6d %6d %6d %6d %6d %6d %6d %6d %6d  %s" [dotted $macro] \
        [llength $inputs] $unfed [llength $input_cells] $stages $fewest $single [llength $outputs] \
        [llength $output_cells] $captures $depth $verdict]
    lappend details "[dotted $macro] input paths" $input_cells
    lappend details "[dotted $macro] output paths" $output_cells
}

puts ""
puts "in_bist: BIST cells on functional input paths; stages and fewest: most and"
puts "fewest BIST stages on a functional path into a pin; single: pins whose every"
puts "functional path passes exactly one stage (all pins must); out_bist: BIST"
puts "cells between read data and a functional capture flop (limit 0); capture:"
puts "March compare flops reading the read data, not functional; depth: most"
puts "cells before functional capture; unfed: input pins without a functional"
puts "path, which fail."
puts ""
foreach {title names} $details {
    puts "$title:"
    puts [wrapped $names]
}
puts ""

if {$failures > 0} {
    puts "FAIL $failures of [llength $macros] macros"
    exit 1
}
puts "PASS [llength $macros] macros"
exit 0
