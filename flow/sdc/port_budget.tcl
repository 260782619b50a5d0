# ===========================================================================
# port_budget.tcl : port delays of a partition against its mean clock arrival
# ===========================================================================

# Sourced by the partitions' SDCs after /opt/signoff/sdc.tcl. The budgets
# count from the mean clock arrival at the registers (Partition budgets,
# port budgets).
#
# With one corner loaded, as in sign-off and in the sessions that write a
# partition's views, every delay counts from the register nearest the mean
# arrival (at_mean_arrival).
#
# With several corners loaded, as in the flow's placement, tree, hold and
# routing sessions, no single register is nearest the mean at each corner:
# the one taken as a compromise lay about 70 ps from the slow corner's
# choice on reprojection, and the flow read +32.6 ps on a port path that
# sign-off read at -37.8 ps. There the delays count from the clock's ideal
# edge, moved by the mean arrival of the corner that binds each check: the
# slow corner's for the maximum delays (setup) and the fast corner's for the
# minimum ones (hold). Each mean is taken late (x1.05) where a later clock
# at the outside register makes the check harder and early (x0.95) where an
# earlier one does, as the SDC's derates take a reference pin's arrival.
# Before the tree both means are 0 and both ways give '-clock CLOCK'.

# clock, the maximum and minimum delay in ps, input ports, output ports
proc port_budget {clock max_delay min_delay inputs outputs} {
    if {![sta::multi_scene]} {
        set outside [at_mean_arrival $clock]
        set_input_delay  {*}$outside -max $max_delay $inputs
        set_input_delay  {*}$outside -min $min_delay $inputs
        set_output_delay {*}$outside -max $max_delay $outputs
        set_output_delay {*}$outside -min $min_delay $outputs
        return
    }
    set slow [mean_clock_arrival $clock slow]
    set fast [mean_clock_arrival $clock fast]
    set_input_delay  -clock $clock -max [expr {$max_delay + 1.05 * $slow}] $inputs
    set_input_delay  -clock $clock -min [expr {$min_delay + 0.95 * $fast}] $inputs
    set_output_delay -clock $clock -max [expr {$max_delay - 0.95 * $slow}] $outputs
    set_output_delay -clock $clock -min [expr {$min_delay - 1.05 * $fast}] $outputs
}
