# ===========================================================================
# settings.tcl : floorplan settings of the top level
# ===========================================================================

# A run that shares the machine may take fewer threads
set threads 4
if {[info exists ::env(TAA_THREADS)]} {
    set threads $::env(TAA_THREADS)
}

# Global routing's rounds are bounded, since any overflow left is counted
# by sign-off. Ten rounds left one scan return net straight across slice 2,
# where no layer runs east to west (328 of 361 overflow, top-grt-17), so
# the router gets thirty to take it round the slice. Repair on the routed
# wires is left out, since its first pass had not ended after 50 minutes.
# Detailed routing runs until no violation is left, at most eight
# iterations. Its first left 23,563 after an hour at 12 threads
# (top-grt-21), and the later ones work only where violations remain.
# Only the clock trunk's nets carry a non-default rule into routing
# (top_clock_pins.tcl takes the builder's off).
set grt_iterations       30
set grt_allow_congestion 1
set grt_repair           0
set grt_clock_ndr        1
set route_threads 12
set route_iterations 8

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The bounding box follows from the partitions' abstracts. It is four
# slices and three channels wide, or twice reprojection and the west strip
# if that is wider, and twice the south strip, a slice and the channel
# above it tall. The northeast quarter is the display compositor's.
set edge_margin    6.0
set slice_channel  12.0
set row_channel    12.0

# The south strip carries the lanes' depth and motion words west, and the
# groups of slices 2 and 3 that leave their slice southward. At 6 um it
# held 264 tracks against 284 nets.
set south_strip    12.0

# The 626 west pins at or above reprojection's south edge turn south in
# the strip west of it, about 580 nets on 1,173 tracks.
set west_strip     25.0

# Reprojection stands this far below the north edge, which leaves the top
# strip between it and the row channel 49.728 um tall.
set north_strip    12.0

# Rows start two rows in from the die edge, so that the edge rails and
# their vias lie inside the die.
set core_margin    0.54

# Partition origins stand on a common multiple of the M5 and M7 track
# pitches, so that the partitions' pins and straps meet the top's tracks.
set block_grid     0.192
set block_halo     2.0

# The top's own logic needs under a third of the strip between
# reprojection and the slice row. At 0.55 it packed into one corner at
# 60%, and at 0.30 its clock tree spread to 1.0 to 1.7 ns.
set place_density     0.40
set place_routability 1

# The scan enable's 11,541 loads stay out of the placer's rebuffering
set place_scan_enable_untouched 1

# The top's input ports are timed against the SoC's budgets, so hold repair
# alone serves them
set port_hold_chain 0

# Signals up to M7, which alone crosses the partitions. M8 and M9 carry
# the power grid.
set signal_layers  M2-M7
set clock_layers   M4-M7

# The global router blocks M7 over every partition when M7 is the highest
# layer of its range (a net from the south edge to the row channel then
# went round the slice). With M8 in its range at no capacity, M7 crosses
# the partitions and M8 carries no guide.
set grt_signal_layers M2-M8
set grt_clock_layers  M4-M8

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# Slices west to east along the south edge, all in one orientation
set slice_instances   {u_slice0 u_slice1 u_slice2 u_slice3}
set reproj_instance   u_reproj
set block_orientation R0

# Every net between slices 2 and 3 and the northwest quarter runs west in
# the row channel under the compositor, so no row stands there from the
# quarter's corner to where slice 2's command pins end and the buses turn
# west (x in um). A cell's own wiring would take M2 tracks of that traffic.
set row_channel_free_east 460.0

# Slices 2 and 3's test pins leave over their slice to the south strip and
# run west along it. Each such net gets a buffer in the strip below its
# slice and one at the foot of the channel between slices 0 and 1 (x in
# um), since the row channel at the compositor corner has no tracks for
# them. Repair leaves these nets alone, so the strip between the two gets
# evenly spaced buffers no farther apart than south_test_spacing (um). At
# 560 um without them a net had 2,613 ps of slew against 320 ps.
set south_test_slices  {2 3}
set south_test_west    208.0
set south_test_spacing 100.0

# rst_n runs to the synchronizers far from its pin over BUFx12f at most
# reset_route_spacing apart, down the west edge at reset_route_west, then
# east along the south strip to a tap reset_route_tap east of each slice's
# origin, or along the top strip to the core's synchronizer at
# reset_route_core (um). Lane 3's synchronizer stands about 920 um from the
# pin, against a bound of one period.
set reset_route_west    7.0
set reset_route_spacing 100.0
set reset_route_tap     40.0
set reset_route_core    {345.0 177.0}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Modules held to boxes {x1 y1 x2 y2} in um during placement, each by
# instance name patterns, in this order. A pattern that matches nothing
# stops placement. The AXI registers stand beside their channel's pins
# (R, AR, W with B, AW from south to north), the write slots' count and
# fill flags with AW. The APB interrupt leaves from its own register at
# the pins.
set top_regions {
    axi_rpin {0.54 152.448 24.96 160.0}     {^u_fill\\.(axi_rready|r_taken)}
    axi_r   {0.54 152.448 24.96 197.0}      {^u_fill\\.(g_beat_part|beat_data|r_slice)}
    axi_ar  {0.54 195.0 24.96 206.0}        {^u_fill\\.(axi_ar|ar_slice|order_push)}
    axi_w   {0.54 203.0 24.96 252.0}        {^u_result\\.g_write_part ^u_result\\.(axi_w|axi_b|b_taken)
                                             ^axi_reset_q}
    axi_aw  {0.54 246.0 24.96 259.0}        {^u_result\\.(axi_aw|address_|g_address_slot)
                                             ^u_result\\.(slot_count|fill_slot|loaded|queue_read|write_armed)}
    apb     {0.54 259.0 24.96 274.0}        {^u_apb\\.u_pins\\. ^u_apb\\.apb_irq}
    result  {24.96 152.448 140.0 202.176}   {^u_result\\.}
    fill    {140.0 152.448 290.0 202.176}   {^u_fill\\.}
    control {290.0 152.448 400.944 202.176} {^u_frame\\. ^u_config\\. ^u_reset\\. ^u_bist\\.
                                             ^u_status\\. ^u_apb\\.}
}

# Lane N stands under slice N's colour pins, from x0 + 2 to x0 + 100 um
# (x0 the slice's origin), in the south strip
set lane_region {2.0 100.0}

# Route stages stand in boxes of this size (um) centred on their points,
# or in the box {x1 y1 x2 y2} given instead of a point. Each route gives
# the point of its broadcast source register (stage 0), if it has one,
# and its stages' points from the end where the forward bits start. A
# stage without a point stands beside one of its route's ends, unboxed. A
# stage pattern that matches nothing stops placement.
#
# Fill3's one stage must lie within 300 um of the send registers and
# 200 um of slice 3's fill pins, which leaves about 6 um, so both ends are
# narrow boxes in the low half of the row channel. Dm2's stage stands in
# the row channel east of its budget point, within one hop of lane 2's
# entries and of reprojection's pins, and dm3's move east with it to leave
# lane 2's entries 33 um of the strip. Result3's stages are 10 um wide,
# since their hops along the strip come within 15 um of the limit.
set stage_box  20.0
set staged_rtl 1
set route_stages {
    cmd0    {}          {{68 160}}
    cmd1    {}          {{215 160}}
    cmd2    {}          {{370 160}}
    cmd3    {}          {{490 147}}
    fill2   {}          {{400 150}}
    fill3   {}          {{565 142.616 575 147.5}}
    result2 {}          {{350 165}}
    result3 {}          {{628 0 638 12} {398 0 408 12} {170 0 180 12}}
    dm0     {}          {{62 150}}
    dm1     {}          {{230 150}}
    dm2     {}          {{350 142.616 368 150}}
    dm3     {}          {{450 0 466 12} {372 142.616 392 152.448}}
    lane0   {300 155}   {{208 100}}
    lane1   {350 155}   {{265 6}}
    lane2   {400 155}   {{462 6}}
    lane3   {400 155}   {{480 6}}
    slice0  {300 155}   {{160 150}}
    slice1  {350 155}   {{264 150}}
    slice2  {400 155}   {{470 147}}
    slice3  {400 155}   {{520 147}}
    flags3  {400 155}   {{460 6} {600 6} {725 6}}
    reproj  {330 175}   {{250 298}}
    fill    {300 160}   {{}}
    result  {300 160}   {{}}
    west    {300 175}   {{160 190}}
}

# The registers at a route's ends stand in boxes of the same size, or in
# the box given, so that every hop keeps the length that its route was
# counted with. The depth-motion halves of lanes 2 and 3's entries (fields
# 2, 3, 6 and 7 of both) stand together with the lane's link registers,
# clear of the channel between slices 1 and 2, so that only the pin wire
# of each bit runs west along the strip. Their colour halves stay with the
# lane. Lanes 2 and 3's row limit copies and offer arrivals stand at the
# top of that channel, within a hop of the lane and its stage.
set route_ends {
    drained         {^u_result\.drained}                                             {135 177}
    drained_arrived {^u_frame\.drained_arrived}                                      {295 177}
    result_input    {^u_result\.(g_input\[[0-3]\]\.arrived_|g_slice\[[0-3]\]\.credit_sent)} {135 160}
    fill_send0      {^u_fill\.g_send\[0\]\.(send_|credit_arrived)}                   {150 160}
    fill_send1      {^u_fill\.g_send\[1\]\.(send_|credit_arrived)}                   {285 160}
    fill_send2      {^u_fill\.g_send\[2\]\.(send_|credit_arrived)}                   {285 160}
    fill_send3      {^u_fill\.g_send\[3\]\.(send_|credit_arrived)}                   {283 143 290 150}
    lane2_dm        {^u_lane2\.(g_entry_part\[[2367]\]\.entry[01]_value|dm_valid|dm_sof|dm_credit_arrived)} {415 0 448 12}
    lane3_dm        {^u_lane3\.(g_entry_part\[[2367]\]\.entry[01]_value|dm_valid|dm_sof|dm_credit_arrived)} {630 0 650 12}
    lane0_ends      {^u_lane0\.(dm_credit_arrived|start_q|reset_q|discard_q|offer|rows_m1|g_entry_part\[8\]\.entry[01]_value)} {90 6}
    lane1_ends      {^u_lane1\.(dm_credit_arrived|start_q|reset_q)}                  {261 6}
    lane2_ends      {^u_lane2\.(start_q|reset_q|rows_m1)}                            {460 6}
    lane3_ends      {^u_lane3\.(start_q|reset_q|rows_m1)}                            {659 6}
    lanes_east      {^(u_config\.lane_rows_m1\[([0-9]|[12][0-9]|3[01])\]|u_frame\.(offer_arrived\[[23]\]|offer_frame_arrived\[[4-7]\]))} {403 124 410.7 142.616}
    lanes_west      {^u_frame\.(offer_arrived\[[01]\]|offer_frame_arrived\[[0-3]\])}     {315 142.616 335 150}
    reproj_ends     {^u_(config\.reproj_word|bist\.reproj_fail_arrived)}               {330 175}
    arrivals        {^(u_frame\.offer_(frame_)?arrived|u_bist\..*_arrived)}          {375 155}
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Lane N enters on the south edge below slice N. The west edge holds the
# remaining ports within the northwest quarter, listed south to north. AXI
# R comes first, so that its pin registers stand beside the fill engine.
set lane_ports {valid ready data sof frame}

set west_ports {
    axi_rvalid axi_rready axi_rdata axi_rresp axi_rlast
    axi_arvalid axi_arready axi_araddr axi_arlen axi_arsize axi_arburst
    axi_bvalid axi_bready axi_bresp
    axi_wvalid axi_wready axi_wdata axi_wstrb axi_wlast
    axi_awvalid axi_awready axi_awaddr axi_awlen axi_awsize axi_awburst
    clk rst_n pclk presetn
    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
    apb_prdata apb_pready apb_pslverr apb_irq
    test_mode test_scan_en test_scan_in test_scan_out
}

# Pins keep clear of the corners and of the partitions' halos
set pin_clearance  2.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Straps as {width pitch offset}; each rail has one strap per pitch, the
# ground strap half a pitch after the power strap. The M7 straps carry the
# partitions' supply down to their M6 pins, one via stack at each crossing,
# so they stand at the pitch of those pins. M8 and M9 carry no signal and
# are drawn as densely as their spacing allows at this width.
set strap_m5  {0.120 5.40  0.300}
set strap_m6  {0.288 5.40  0.513}
set strap_m7  {0.544 5.40  2.000}
set strap_m8  {1.600 6.00  1.000}
set strap_m9  {1.600 6.00  1.000}

# Bumps of the SoC, each rail on its own square grid
set bump_pitch 40.0
set bump_pad   16.0

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Partition views, written from each partition's own database
set block_levels {taa_slice taa_reproj}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# M7 alone crosses the partitions, so it carries the long links and gets
# the least adjustment.
set layer_adjustments {M2 0.40 M3 0.25 M4 0.20 M5 0.20 M6 0.20 M7 0.10 M8 1.00}

# ---------------------------------------------------------------------------
# Legalisation
# ---------------------------------------------------------------------------

# Repair buffers may sit in crowded spots, so a cell may move this far (um)
set max_displacement {200 40}

# Every repair buffers wires longer than this (um). Without it, hold
# buffers came to drive wires across the slice row (968.7 ps of slew at
# top-route-1).
set repair_wire_length 150

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree builder balances the clock gates' pins against the registers
# with delay buffers at the register tree's root. The gates and the
# partitions' clock pins are then tapped by arrival (clock_taps.tcl).
set cts_delay_derate 1.0

# The core clock's registers are grouped by region (the top strip in parts,
# the west and north strips beside reprojection, the row channel under the
# compositor, each slice channel and each lane's strip), and each group
# gets a tree of its own below a trunk from the clock port, which ends in
# an H-tree over the slices' clock pins (clock_trunk.tcl). A tree over the
# whole die had its branch points on the partitions and went round them
# once routed (top-cts-6).
set clock_groups 1

# The tree's leaves are placed at their registers, split where spread and
# trimmed to the free registers' median (clock_leaves.tcl)
set clock_leaf_placement 1

# ---------------------------------------------------------------------------
# Scan and hold
# ---------------------------------------------------------------------------

# Chains start at the core flop nearest their scan-in ports, and electrical
# repair runs again after hold repair
set scan_heads_at_ports 1
set hold_slew_repair    1
