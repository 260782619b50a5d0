# ===========================================================================
# settings.tcl : floorplan settings of the reprojection partition
# ===========================================================================

set threads 4

# Detailed routing runs until no violation is left, at most ten iterations
set route_threads 6
set route_iterations 9

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Eight macros side by side, upright, as four facing pairs with one band's
# logic channel between the pin edges of each pair, and a strip of 16 rows
# above the macros that joins the channels. The outline and channels are
# derived in the partition budgets document.
set macro_width    16.720
set channel_width  {61.492 61.492 61.492 61.492}
set core_height    88.560
set core_width     [expr {8 * $macro_width + [tcl::mathop::+ {*}$channel_width]}]

set die_margin     1.08
set macro_halo     2.0
set place_density  0.60

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Columns west to east as {x orientation}, from the core's corner. MY turns
# the west pin edge east. Band b's macros are columns 2b and 2b+1.
set macro_columns {}
set channel_start {}
set x 0.0
foreach width $channel_width {
    lappend macro_columns [list $x MY]
    lappend channel_start [expr {$x + $macro_width}]
    lappend macro_columns [list [expr {$x + $macro_width + $width}] R0]
    set x [expr {$x + 2 * $macro_width + $width}]
}

# Each entry is {name pattern, column, y}. Macros stand 0.024 um above a
# multiple of 0.048 um, so that their M4 pins lie on the M4 tracks.
set macro_slots {
    {/u_ram_b0_l/}  0  0.024
    {/u_ram_b0_r/}  1  0.024
    {/u_ram_b1_l/}  2  0.024
    {/u_ram_b1_r/}  3  0.024
    {/u_ram_b2_l/}  4  0.024
    {/u_ram_b2_r/}  5  0.024
    {/u_ram_b3_l/}  6  0.024
    {/u_ram_b3_r/}  7  0.024
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Each group is {side, x from, x to, port names in order}. Pins keep 2 um
# clear of the macro edges. Band b's lane and link sit under channel b.
set pin_groups {}
foreach band {0 1 2 3} start $channel_start width $channel_width {
    lappend pin_groups [list south [expr {$start + 2.0}] [expr {$start + $width - 2.0}] \
        [list dm${band}_valid dm${band}_data dm${band}_sof dm${band}_credit \
              cmd${band}_valid cmd${band}_data cmd${band}_credit]]
}
lappend pin_groups \
    [list north [expr {[lindex $channel_start 1] + 2.0}] \
                [expr {[lindex $channel_start 1] + [lindex $channel_width 1] - 2.0}] \
        {clk rst cfg_stripes cfg_height cfg_disp_scale cfg_depth_tol cfg_history_en}] \
    [list north [expr {[lindex $channel_start 2] + 2.0}] \
                [expr {[lindex $channel_start 2] + [lindex $channel_width 2] - 2.0}] \
        {bist_start bist_done bist_fail test_mode test_scan_en test_scan_in test_scan_out}]

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# The M5 straps stand closer than the slice's: at 5.4 um the static drop
# on VDD was 0.805% against 0.8 at a clock buffer in band 1 (reproj-route-5),
# most of it along the M1 and M2 rails between the straps.
set m5_strap_pitch 4.32

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Signals and the tree stay below M7, which belongs to the top. M2 loses
# most to pin access and the rails' vias.
set signal_layers     M2-M6
set clock_layers      M4-M6
set layer_adjustments {M2 0.40 M3 0.25 M4 0.20 M5 0.20 M6 0.20}

# ---------------------------------------------------------------------------
# Legalisation
# ---------------------------------------------------------------------------

# Repair buffers may sit in crowded spots, so a cell may move this far (um)
set max_displacement {200 40}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Delay buffers balance the free branches against the clock gates' subtrees
set cts_delay_derate 1.0
