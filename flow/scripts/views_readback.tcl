# ===========================================================================
# views_readback.tcl : partition views read back, one corner
# ===========================================================================

set level  $::env(TAA_LEVEL)
set corner $::env(TAA_CORNER)
set views  build/$level/views
if {[info exists ::env(TAA_VIEW_DIR)]} {
    set views $::env(TAA_VIEW_DIR)
}

# Read alone, so that every warning in the log is the view's own
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$level.lef
read_liberty $views/${level}_$corner.lib

set cell [get_lib_cells ${level}_$corner/$level]
if {[llength $cell] == 0} {
    error "no cell $level in the $corner view"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "no macro $level in the abstract"
}

# Signal pins of the abstract and the view must be the same set
set supplies {}
set abstract_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend abstract_pins [$mterm getName]
    }
}
set view_pins {}
foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus] && [get_name $port] ni $supplies} {
        lappend view_pins [get_name $port]
    }
}
set missing [llength [lmap name $abstract_pins {expr {$name in $view_pins ? [continue] : $name}}]]
set extra   [llength [lmap name $view_pins {expr {$name in $abstract_pins ? [continue] : $name}}]]
puts [format "%s %s: %d signal pins in the abstract, %d in the view, %d missing from the view, %d extra" \
    $level $corner [llength $abstract_pins] [llength $view_pins] $missing $extra]
if {$missing > 0 || $extra > 0} {
    error "abstract and $corner view of $level differ"
}

# The clock tree's insertion delay that the top balances against
set paths {}
foreach kind {min max} {
    set file [open $views/${level}_$corner.lib]
    set text [read $file]
    close $file
    set pattern "${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\\u007b\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
        error "no ${kind}_clock_tree_path in the $corner view of $level"
    }
    lappend paths $value
}
puts [format "%s %s: clock tree path %.1f to %.1f ps" $level $corner {*}$paths]
