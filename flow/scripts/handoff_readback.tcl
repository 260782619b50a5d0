# ===========================================================================
# handoff_readback.tcl : a level's hand-off files read back in OpenSTA
# ===========================================================================

proc stop {message} {
    puts "ERROR handoff_readback: $message"
    exit 1
}

set level  $::env(TAA_LEVEL)
set mode   $::env(TAA_MODE)
set folder $::env(TAA_VIEW_DIR)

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

# The top links against the partitions' hand-off views, as the SoC will
if {$level eq "taa_top"} {
    foreach block {taa_slice taa_reproj} {
        if {[catch {read_liberty [file dirname $folder]/$block/${block}_slow.lib} message]} {
            stop "$block view not read: $message"
        }
    }
}

if {[catch {read_verilog $folder/$level.v} message]} {
    stop "netlist not read: $message"
}
if {[catch {link_design $level} message] || ![sta::network_is_linked]} {
    stop "netlist not linked: $message"
}

# ---------------------------------------------------------------------------
# Constraints, parasitics and timing views
# ---------------------------------------------------------------------------

if {[catch {read_sdc $folder/${level}_$mode.sdc} message]} {
    stop "$mode constraints not read: $message"
}
if {[llength [all_clocks]] == 0} {
    stop "$mode constraints define no clock"
}

# Parasitics and views are read once, with the func constraints
if {$mode eq "func"} {
    if {[catch {read_spef $folder/$level.spef} message]} {
        stop "parasitics not read: $message"
    }
    foreach corner {slow typical fast} {
        if {[catch {read_liberty $folder/${level}_$corner.lib} message]} {
            stop "$corner view not read: $message"
        }
    }
}
puts "PASS handoff_readback $level $mode: [llength [all_clocks]] clocks"
