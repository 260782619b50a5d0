#!/usr/bin/env bash
# =============================================================================
# ci_flow.sh : resolve slice flow through legalization, with checks
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${CI_THREADS:-8}
level=taa_slice
build=build/$level
work=build/ci_flow
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Synthesis, floorplan, pins, power grid and scan swap
# -----------------------------------------------------------------------------

make --no-print-directory synth-$level floorplan-$level

# -----------------------------------------------------------------------------
# Global placement, legalization and checks
# -----------------------------------------------------------------------------

cat > "$work/place.tcl" <<'EOF'
set level  $::env(TAA_LEVEL)
set build  build/$level
source flow/$level/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

suppress_message STA 1212
foreach flavour {L R SL} {
    foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib
                   SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $build/2_4_scan.odb
set block [ord::get_db_block]
set failed 0

# Constraints of the mode in TAA_MODE. Two kinds of endpoint are left out:
# an open scan input, which stitching after placement connects, and in
# shift the D pin of a scan flop, which scan enable deselects. The latter
# shows where OpenSTA leaves the launching registers untimed behind a clock
# gate whose test enable is held at 1.
proc expected_endpoint {block name} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    if {$iterm eq "NULL"} {
        return 0
    }
    set pin  [[$iterm getMTerm] getName]
    set scan [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]
    if {$pin eq "SI" && [$iterm getNet] eq "NULL"} {
        return 1
    }
    return [expr {$scan && $pin eq "D" && $::env(TAA_MODE) eq "shift"}]
}

read_sdc flow/sdc/$level.sdc
set report $::env(CI_WORK)/check_setup_$::env(TAA_MODE).txt
check_setup -verbose > $report
set section {}
set problems 0
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {[regexp {^Warning: (.*)} $line -> section]} {
        if {![string match *unconstrained* $section]} {
            puts "FAIL  $::env(TAA_MODE): $section"
            incr problems
        }
    } elseif {[string match *unconstrained* $section] && [string trim $line] ne ""
              && ![expected_endpoint $block [string trim $line]]} {
        incr problems
        if {$problems <= 5} {
            puts "FAIL  $::env(TAA_MODE): unconstrained endpoint [string trim $line]"
        }
    }
}
close $channel
if {$problems} {
    puts "FAIL  constraints of $::env(TAA_MODE): $problems problems, see $report"
    set failed 1
} else {
    puts "CHECK constraints of $::env(TAA_MODE)"
}
if {$::env(CI_STEP) eq "constraints"} {
    exit $failed
}

# Supply pins of every instance on VDD or VSS, and each grid in one piece
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    puts "FAIL  supply pins: [llength $open] unconnected, first [lrange $open 0 4]"
    set failed 1
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL  grid $net: $message"
        set failed 1
    }
}

# Macros placed, fixed, upright, on the manufacturing grid, inside the
# core and clear of each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL  macro $name is [$inst getPlacementStatus]"
        set failed 1
    }
    if {[string match *90 [$inst getOrient]] || [string match *270 [$inst getOrient]]} {
        puts "FAIL  macro $name turned to [$inst getOrient]"
        set failed 1
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "FAIL  macro $name off the manufacturing grid"
        set failed 1
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL  macro $name outside the core"
        set failed 1
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            puts "FAIL  macros $name and $other overlap"
            set failed 1
        }
    }
    lappend macros $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "CHECK [expr {[llength $macros] / 2}] macros"

# Global placement in func mode
source $platform/setRC.tcl
global_placement -density $place_density
write_db $::env(CI_WORK)/3_1_global_place.odb

# Legalized copy for the floorplan checks. Global placement spreads cells
# over the halo blockages, and only legalization moves them out.
detailed_placement -max_displacement $max_displacement
check_placement -verbose
write_db $::env(CI_WORK)/3_3_legal.odb

if {$failed} {
    puts "CI flow checks failed"
    exit 1
}
puts "CI flow checks passed"
EOF

# Constraints of the test modes alone, then func with the layout checks,
# global placement and legalization. OpenSTA only warns of a name that
# matches nothing.
status=0
for mode in shift bist func; do
    step=constraints
    [ "$mode" = func ] && step=place
    log="$work/$step-$mode.log"
    if ! TAA_LEVEL=$level TAA_MODE=$mode CI_STEP=$step CI_WORK=$work \
            openroad -no_splash -threads "$threads" -exit "$work/place.tcl" > "$log" 2>&1; then
        grep -E '^FAIL|ERROR|^Error' "$log" || tail -20 "$log"
        status=1
    fi
    if grep -E '\[WARNING STA-[0-9]+\].*not found' "$log"; then
        echo "FAIL  a constraint of $mode matches nothing"
        status=1
    fi
    grep -E '^CHECK' "$log" || true
done
if [ $status -ne 0 ]; then
    echo "ci_flow: failed, logs in $work"
    exit 1
fi

echo "ci_flow: $level through legalization passed"
