#!/usr/bin/env bash
# =============================================================================
# keepout_negative.sh : floorplan check on a cell moved into a halo
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

export TAA_LEVEL=${TAA_LEVEL:-taa_slice}
legal=${1:-build/ci_flow/3_3_legal.odb}
work=build/ci_flow
mkdir -p "$work"
bad=$work/keepout_negative.odb
rm -f "$bad"

# -----------------------------------------------------------------------------
# One standard cell into a macro's halo
# -----------------------------------------------------------------------------

cat > "$work/keepout_negative.tcl" <<'EOF'
source flow/$::env(TAA_LEVEL)/settings.tcl
if {[info exists block_halo]} {
    set halo $block_halo
} else {
    set halo $macro_halo
}

read_db $::env(LEGAL_ODB)
set halo  [ord::microns_to_dbu $halo]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macro NULL
set cell  NULL
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {$macro eq "NULL"} {
            set macro $inst
        }
    } elseif {$cell eq "NULL" && [$master getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        set cell $inst
    }
}
if {$macro eq "NULL" || $cell eq "NULL"} {
    error "no macro or no placed standard cell in $::env(LEGAL_ODB)"
}

# Half a halo off the macro edge that faces the core's middle
set box [$macro getBBox]
if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
    set x [expr {[$box xMax] + $halo / 2}]
} else {
    set x [expr {[$box xMin] - $halo / 2 - [[$cell getMaster] getWidth]}]
}
set y [$box yMin]
$cell setLocation $x $y
puts [format "moved %s to (%.3f %.3f) beside %s" [$cell getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$macro getName]]
write_db $::env(BAD_ODB)
EOF

if ! LEGAL_ODB=$legal BAD_ODB=$bad openroad -no_splash -threads 1 -exit -no_init "$work/keepout_negative.tcl" \
        > "$work/keepout_negative_move.log" 2>&1 || [ ! -f "$bad" ]; then
    tail -20 "$work/keepout_negative_move.log"
    echo "keepout_negative: no damaged database written"
    exit 1
fi
grep '^moved' "$work/keepout_negative_move.log"
moved=$(sed -n 's/^moved \([^ ]*\) to .*/\1/p' "$work/keepout_negative_move.log")

# -----------------------------------------------------------------------------
# The check must fail on exactly that cell
# -----------------------------------------------------------------------------

TAA_ODB=$bad openroad -exit -no_init scripts/check_floorplan.tcl > "$work/keepout_negative_check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|OPEN|ERROR|N/A|check_floorplan)' "$work/keepout_negative_check.log"
if [ $status -eq 1 ] && [ -n "$moved" ] \
        && grep -E '^FAIL +macro_keepout +1 cells within' "$work/keepout_negative_check.log" | grep -Fq "$moved (" \
        && [ "$(grep -Ec '^(FAIL|ERROR)' "$work/keepout_negative_check.log")" -eq 1 ]; then
    echo "keepout_negative: check failed on the moved cell as it must (status $status)"
    exit 0
fi
echo "keepout_negative: check did not fail on the moved cell alone (status $status)"
exit 1
