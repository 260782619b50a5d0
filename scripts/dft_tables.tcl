# ===========================================================================
# dft_tables.tcl : scan chains, clock gates and BIST flags
# ===========================================================================

proc stop {message} {
    puts "ERROR dft_tables: $message"
    exit 1
}

set level  $::env(TAA_LEVEL)
set build  build/$level
set odb    $build/final.odb
set chains $build/scan_chains.tsv
set output doc/dft
if {[info exists ::env(TAA_CHAINS)]} {
    set chains $::env(TAA_CHAINS)
}
if {[info exists ::env(DFT_OUTPUT)]} {
    set output $::env(DFT_OUTPUT)
}
set note ""
if {[info exists ::env(DFT_NOTE)]} {
    set note $::env(DFT_NOTE)
}
foreach file [list $odb $chains] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
read_db $odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Netlist walks
# ---------------------------------------------------------------------------

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [master_of $inst]
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
        return [$object getName]
    }
    set inst [$object getInst]
    foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [clock_root [$input getNet]]
        }
    }
    return ""
}

# Walk back from a net through repeaters and lockup latches, to the port or
# the pin that starts the scan step. Returns {object repeaters inverters latches}.
proc scan_source {net} {
    set repeaters 0
    set inverters 0
    set latches   {}
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $repeaters $inverters $latches]
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return [list [$object getName] $repeaters $inverters $latches]
        }
        set inst [$object getInst]
        if {[is_repeater $inst]} {
            incr repeaters
            if {[string match INV* [master_of $inst]]} {
                incr inverters
            }
            set net [[$inst findITerm A] getNet]
        } elseif {[string match DLL* [master_of $inst]]} {
            lappend latches $inst
            set net [[$inst findITerm D] getNet]
        } else {
            return [list [$inst getName] $repeaters $inverters $latches]
        }
    }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Each chain of the stitch table is traced back from its scan-out port to
# its scan-in port, flop by flop, on the final database.
set channel [open $chains]
set entries {}
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
        stop "line [expr {[llength $entries] + 1}] of $chains is not a chain entry"
    }
    lappend entries $fields
}
close $channel

set rows {}
set lockup_rows {}
set total_flops 0
foreach entry $entries {
    lassign $entry index scan_in scan_out count names
    set flops {}
    foreach name [split $names " "] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            stop "$name of chain $index is not in $odb"
        }
        lappend flops $inst
    }
    if {[llength $flops] != $count} {
        stop "chain $index lists [llength $flops] flops and counts $count"
    }

    set port [$block findBTerm $scan_out]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        stop "$scan_out is not connected"
    }
    lassign [scan_source [$port getNet]] source repeaters inverters latches
    set expected [lindex $flops end]
    if {$source ne [$expected getName]} {
        stop "$scan_out is driven from $source, not from [$expected getName]"
    }
    set all_repeaters $repeaters
    set all_inverters $inverters
    set all_latches   $latches
    set domains [dict create]
    for {set position [expr {[llength $flops] - 1}]} {$position >= 0} {incr position -1} {
        set flop [lindex $flops $position]
        dict incr domains [clock_root [[$flop findITerm CLK] getNet]]
        set si [$flop findITerm SI]
        if {$si eq "NULL" || [$si getNet] eq "NULL"} {
            stop "[$flop getName] has no scan input"
        }
        lassign [scan_source [$si getNet]] source repeaters inverters latches
        set expected [expr {$position == 0 ? $scan_in : [[lindex $flops [expr {$position - 1}]] getName]}]
        if {$source ne $expected} {
            stop "[$flop getName] takes its scan input from $source, not from $expected"
        }
        incr all_repeaters $repeaters
        incr all_inverters $inverters
        foreach latch $latches {
            set before [lindex $flops [expr {$position - 1}]]
            lappend lockup_rows [list $index [$latch getName] [$before getName] \
                [clock_root [[$before findITerm CLK] getNet]] [$flop getName] \
                [clock_root [[$flop findITerm CLK] getNet]]]
        }
        lappend all_latches {*}$latches
    }

    # Every flop's scan output is its QN, so the shifted data inverts once
    # for each flop and for each inverter on the path
    set inversions [expr {([llength $flops] + $all_inverters) % 2}]
    set domain_text [join [lmap {root number} $domains {string cat $root " " $number}] ", "]
    lappend rows [list $index $scan_in $scan_out [llength $flops] $domain_text [llength $all_latches] \
        $all_repeaters [expr {$inversions ? "inverted" : "true"}] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr total_flops [llength $flops]
}

# ---------------------------------------------------------------------------
# Flops outside the chains, clock gates and synchronizers
# ---------------------------------------------------------------------------

set chained [dict create]
foreach entry $entries {
    foreach name [split [lindex $entry 4] " "] {
        dict set chained $name 1
    }
}
set unscanned {}
set scan_flops 0
set gates 0
set gates_on_enable 0
set first_stages 0
set macros 0
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {[[$inst getMaster] isBlock]} {
        incr macros
        continue
    }
    if {[string match SDF* $master]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            lappend unscanned "[$inst getName] ($master, scan flop outside every chain)"
        }
        if {[regexp {\.meta} [$inst getName]]} {
            incr first_stages
        }
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master] && ![string match *.lockup [$inst getName]]} {
        lappend unscanned "[$inst getName] ($master)"
    } elseif {[string match ICG* $master]} {
        incr gates
        lassign [scan_source [[$inst findITerm SE] getNet]] source
        if {$source eq "test_scan_en"} {
            incr gates_on_enable
        }
    }
}
if {$scan_flops != $total_flops} {
    stop "$scan_flops scan flops, $total_flops in the chains"
}

# ---------------------------------------------------------------------------
# BIST flags
# ---------------------------------------------------------------------------

# Each bit of bist_fail is traced back through registers and logic to the
# sticky flag of one collar, the parent of a macro
set collars [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fakeram* [master_of $inst]]} {
        set name [$inst getName]
        dict set collars [string range $name 0 [string last / $name]] $name
    }
}

proc collar_of {name} {
    dict for {prefix macro} $::collars {
        if {[string first $prefix $name] == 0} {
            return $macro
        }
    }
    return ""
}

proc flag_macros {net} {
    set found [dict create]
    set seen  [dict create]
    set queue [list $net]
    for {set index 0} {$index < [llength $queue] && $index < 5000} {incr index} {
        set driver [driver_of [lindex $queue $index]]
        if {$driver eq "" || [lindex $driver 0] eq "port"} {
            continue
        }
        set inst [[lindex $driver 1] getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set macro [collar_of [$inst getName]]
        if {$macro ne "" && [string match SDF* [master_of $inst]]} {
            dict set found $macro 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
                lappend queue [$iterm getNet]
            }
        }
    }
    dict keys $found
}

set flag_rows {}
foreach bterm [$block getBTerms] {
    if {[regexp {^bist_fail\[(\d+)\]$} [$bterm getName] -> bit]} {
        set found [flag_macros [$bterm getNet]]
        if {[llength $found] != 1} {
            stop "bist_fail\[$bit\] reaches [llength $found] collars: $found"
        }
        lappend flag_rows [list $bit [lindex $found 0] [master_of [$block findInst [lindex $found 0]]]]
    }
}
set flag_rows [lsort -integer -index 0 $flag_rows]
if {[dict size $collars] != [llength $flag_rows]} {
    stop "[dict size $collars] macros and [llength $flag_rows] bist_fail bits"
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

file mkdir $output
set header "Generated by scripts/dft_tables.tcl from $odb and $chains; not edited by hand."

set table [open $output/${level}_chains.tsv w]
puts $table "# $header"
if {$note ne ""} {
    puts $table "# $note"
}
puts $table [join {chain scan_in scan_out flops clock_domains lockup_latches scan_path_buffers scan_out_polarity first_flop last_flop} "\t"]
foreach row $rows {
    puts $table [join $row "\t"]
}
close $table

set table [open $output/${level}_dft.tsv w]
puts $table "# $header"
if {$note ne ""} {
    puts $table "# $note"
}
puts $table "item\tvalue"
set lengths [lmap row $rows {lindex $row 3}]
puts $table "chains\t[llength $rows]"
puts $table "scan_flops\t$total_flops"
puts $table "shortest_chain\t[tcl::mathfunc::min {*}$lengths]"
puts $table "longest_chain\t[tcl::mathfunc::max {*}$lengths]"
puts $table "lockup_latches\t[llength $lockup_rows]"
puts $table "scan_path_buffers\t[tcl::mathop::+ {*}[lmap row $rows {lindex $row 6}]]"
puts $table "flops_outside_chains\t[llength $unscanned]"
puts $table "synchronizer_first_stages\t$first_stages"
puts $table "clock_gates\t$gates"
puts $table "clock_gates_on_test_scan_en\t$gates_on_enable"
puts $table "macros\t$macros"
foreach row $lockup_rows {
    puts $table "lockup\t[join $row { }]"
}
foreach name $unscanned {
    puts $table "unscanned\t$name"
}
foreach row $flag_rows {
    lassign $row bit macro master
    puts $table "bist_fail\[$bit\]\t$macro $master"
}
close $table

puts "dft_tables $level: [llength $rows] chains, $total_flops flops, [llength $lockup_rows] lockup latches,\
    [llength $unscanned] flops outside the chains, $gates_on_enable of $gates clock gates on test_scan_en,\
    [llength $flag_rows] BIST flags"
if {$gates_on_enable != $gates} {
    puts "FAIL dft_tables $level: [expr {$gates - $gates_on_enable}] clock gates without test_scan_en"
    exit 1
}
