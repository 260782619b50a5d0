# ===========================================================================
# top_synth_blackbox.tcl : drop parameters from partition instances
# ===========================================================================

# The black-boxed partitions keep their local parameters on each instance,
# which the netlist readers of the later stages refuse. The parameters set
# nothing at this level, so they are removed.
foreach cell_type $::env(SYNTH_BLACKBOXES) {
    set text [tee -q -s result.string dump t:$cell_type]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$cell_type
    }
}
