# ===========================================================================
# settings.tcl : floorplan settings of the resolve slice
# ===========================================================================

set threads 4

# Detailed routing runs until no violation is left, at most ten iterations.
# Its first two took 29 and 37 minutes and left 1,533 of 14,287.
set route_threads 7
set route_iterations 9

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Four macro columns three macros tall, with a logic channel between the
# pin edges of each pair. The outline and channels are derived in the
# partition budgets document.
set macro_width    16.720
set channel_width  {59.008 59.008}
set core_height    126.360
set core_width     [expr {4 * $macro_width + [lindex $channel_width 0] + [lindex $channel_width 1]}]

set die_margin     1.08
set macro_halo     2.0
set place_density  0.60

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Columns west to east as {x orientation}, from the core's corner. MY turns
# the west pin edge east.
set channel_a      [expr {$macro_width}]
set channel_b      [expr {3 * $macro_width + [lindex $channel_width 0]}]
set macro_columns  [list \
    [list 0.0                                   MY] \
    [list [expr {$channel_a + [lindex $channel_width 0]}] R0] \
    [list [expr {$channel_b - $macro_width}]    MY] \
    [list [expr {$channel_b + [lindex $channel_width 1]}] R0]]

# Left-eye banks and the colour macro face channel A, right-eye banks
# channel B. Each entry is {name pattern, column, y}. Macros stand 0.024 um
# above a multiple of 0.048 um, so that their M4 pins lie on the M4 tracks,
# and a stacked macro stands 0.048 um above the one below, so that its
# lowest M4 pin keeps the 0.072 um M4 spacing to the lower macro's M4
# obstruction (flush, they were 0.048 um apart and left five markers).
set macro_slots {
    {/u_bank0/}       0  84.120
    {/u_bank1/}       0  42.072
    {/u_bank2/}       0   0.024
    {/u_bank3/}       1  84.120
    {/u_colour_ram/}  1   0.024
    {/u_bank4/}       2  84.120
    {/u_bank5/}       2  42.072
    {/u_bank6/}       3  84.120
    {/u_bank7/}       3  42.072
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Each group is {side, x from, x to, port names in order}. Pins keep 2 um
# clear of the macro edges.
set span_a [list [expr {$channel_a + 2.0}] [expr {$channel_a + [lindex $channel_width 0] - 2.0}]]
set span_b [list [expr {$channel_b + 2.0}] [expr {$channel_b + [lindex $channel_width 1] - 2.0}]]

set pin_groups [list \
    [list south {*}$span_a {col_valid col_data col_sof col_credit}] \
    [list north {*}$span_a {cmd_valid cmd_data cmd_credit cfg_alpha cfg_height cfg_rows
                            frame_start rst clk result_valid result_data result_credit stall_fill}] \
    [list north {*}$span_b {fill_valid fill_data fill_credit bist_start bist_done bist_fail
                            test_mode test_scan_en test_scan_in test_scan_out}]]

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set m5_strap_pitch 5.4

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
