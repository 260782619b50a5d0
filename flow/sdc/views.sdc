# ===========================================================================
# views.sdc : clocks of a level's timing view
# ===========================================================================

# Clocks only, with no driving cell on any port. A timing model counts the
# clock port's driver into every arc, and the integrating level sets its
# own drivers and port budgets.
create_clock -name clk -period 888 [get_ports clk]
if {[llength [get_ports -quiet pclk]] > 0} {
    create_clock -name pclk -period 10000 [get_ports pclk]
}
