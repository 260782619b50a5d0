# ===========================================================================
# top_pdn.tcl : top power grid from M1 rails to M9 straps
# ===========================================================================

set build build/taa_top
source flow/taa_top/settings.tcl
set_thread_count $threads

read_db $build/2_2_pins.odb

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Rails on M1 and M2 under the top's own cells, straps on M5 to M9. M8 and
# M9 carry only supply, and the M9 straps are the pins that take the SoC's
# bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign [set strap_[string tolower $layer]] width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
        -spacing [expr {$pitch / 2 - $width}]
}

# The cut pitches keep V6 and V8 cuts at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# Each partition's supply pins are M6 straps. The M7 straps over it join
# them to M8 by via stacks.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells {taa_slice taa_reproj} -orient {R0} \
    -halo [list $block_halo $block_halo $block_halo $block_halo]
lassign $strap_m7 width pitch offset
add_pdn_stripe -grid partitions -layer M7 -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

write_db $build/2_3_pdn.odb
