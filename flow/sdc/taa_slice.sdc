# ===========================================================================
# taa_slice.sdc : timing constraints of the resolve slice
# ===========================================================================

# Units are ps and fF, as in the ASAP7 Liberty. TAA_MODE comes from the
# sign-off modes or from the flow's environment.
set mode func
if {[info exists ::env(TAA_MODE)]} {
    set mode $::env(TAA_MODE)
}

# ===========================================================================
# Core clock
# ===========================================================================

if {$mode eq "shift"} {
    set period 5000
} else {
    set period 888
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# fakeram ships a typical view only, which the slow and fast corners reuse,
# so its delays carry a 10% derate each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ===========================================================================
# Test modes
# ===========================================================================

# The collar select is the March controller's running flag. Its flop keeps
# only QN, so the pin is low while the collars take the BIST port.
set collar_select [get_pins {u_mbist/running*/QN}]

switch $mode {
    func {
        # Functional mode holds scan off and the collars on the functional port
        set_case_analysis 0 [get_ports {test_mode test_scan_en}]
        set_case_analysis 1 $collar_select
    }
    bist {
        # BIST mode runs at speed with the collars on the March controller
        set_case_analysis 0 [get_ports {test_mode test_scan_en}]
        set_case_analysis 0 $collar_select
    }
    shift {
        # Shift mode holds scan enable and test mode high at the slow clock
        set_case_analysis 1 [get_ports {test_mode test_scan_en}]
    }
    default {
        error "TAA_MODE $mode is none of func, bist and shift"
    }
}

# ===========================================================================
# Ports
# ===========================================================================

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $outputs

# Every port is registered here and at a top flop about 200 um away, which
# takes 40% of the period each way. The minimum delays are 0: data from
# outside changes no earlier than the mean clock arrival, and data sent out
# may change from it. Each level holds its own port registers within the
# skew limit of the mean (44.4 ps), and flat timing checks the two levels
# together (Partition budgets, boundary hold).
source /opt/signoff/sdc.tcl
set external [expr {0.40 * $period}]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $external $inputs
set_input_delay  {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $external $outputs
set_output_delay {*}$outside -min 0.0 $outputs
