#!/usr/bin/env bash
# =============================================================================
# signoff_all.sh : rebuild every level to GDS, sign off, run own checks
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

status=0
log=build/signoff_all
mkdir -p "$log"

# step NAME COMMAND...: runs one step, keeps its log, records a failure
step() {
    local name=$1
    shift
    if "$@" > "$log/$name.log" 2>&1; then
        echo "PASS  $name"
    else
        echo "FAIL  $name ($log/$name.log)"
        status=1
    fi
}

# -----------------------------------------------------------------------------
# Layout of every level, partitions side by side
# -----------------------------------------------------------------------------

make --no-print-directory final-taa_slice views-taa_slice > "$log/flow_taa_slice.log" 2>&1 &
slice=$!
make --no-print-directory final-taa_reproj views-taa_reproj > "$log/flow_taa_reproj.log" 2>&1 &
reproj=$!
wait $slice || { echo "FAIL  flow_taa_slice"; status=1; }
wait $reproj || { echo "FAIL  flow_taa_reproj"; status=1; }
step flow_taa_top make --no-print-directory final-taa_top

# -----------------------------------------------------------------------------
# Sign-off of each level, partitions first
# -----------------------------------------------------------------------------

for level in taa_slice taa_reproj taa_top; do
    step signoff_$level signoff run signoff/$level.toml --out build/signoff/$level
done

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

step own_checks make --no-print-directory own-checks

exit $status
