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
# and the wall time
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log/$name.log" 2>&1; then
        printf "PASS  %-22s %6d s\n" "$name" $((SECONDS - start))
    else
        printf "FAIL  %-22s %6d s  (%s)\n" "$name" $((SECONDS - start)) "$log/$name.log"
        status=1
    fi
}

# Every stage is stamped by the content of its inputs, so a run that stops
# resumes from the last finished stage under the build folder
echo "signoff_all: $(git rev-parse --short HEAD), started $(date -u "+%Y-%m-%d %H:%M UTC")"

# -----------------------------------------------------------------------------
# Layout of every level, partitions side by side
# -----------------------------------------------------------------------------

make --no-print-directory final-taa_slice views-taa_slice > "$log/flow_taa_slice.log" 2>&1 &
slice=$!
make --no-print-directory final-taa_reproj views-taa_reproj > "$log/flow_taa_reproj.log" 2>&1 &
reproj=$!
start=$SECONDS
wait $slice || { echo "FAIL  flow_taa_slice"; status=1; }
wait $reproj || { echo "FAIL  flow_taa_reproj"; status=1; }
printf "DONE  %-22s %6d s\n" partitions $((SECONDS - start))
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

echo "signoff_all: finished $(date -u '+%Y-%m-%d %H:%M UTC'), $((SECONDS / 60)) minutes"
exit $status
