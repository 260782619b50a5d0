# ===========================================================================
# libraries.tcl : Liberty views of cells, macros and partitions
# ===========================================================================

# Callers set corners (slow, typical, fast) and may set block_levels, the
# partitions whose own views stand in at the top. One corner is read
# without a corner name, so that a view written in the session keeps it.
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists block_levels]} {
    set block_levels {}
}
suppress_message STA 1212

if {[llength $corners] > 1} {
    define_corners {*}$corners
}

foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    set scope   [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]

    foreach flavour {L R SL} {
        foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                       OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                       SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
            read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $process]
        }
    }

    # fakeram has one typical view, read in every corner and derated by the SDC
    read_liberty {*}$scope $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty {*}$scope $platform/lib/NLDM/fakeram_256x128.lib

    foreach block $block_levels {
        read_liberty {*}$scope build/$block/views/${block}_$corner.lib
    }
}
