#!/usr/bin/env bash
# =============================================================================
# ci_check.sh : checks run on every landing
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
log=build/ci
mkdir -p "$log"
failed=()

# step NAME COMMAND...: runs one check, keeps its log, records a failure
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log/$name.log" 2>&1; then
        printf "PASS  %-28s %5d s\n" "$name" $((SECONDS - start))
    else
        printf "FAIL  %-28s %5d s  (%s)\n" "$name" $((SECONDS - start)) "$log/$name.log"
        tail -15 "$log/$name.log"
        failed+=("$name")
    fi
}


# -----------------------------------------------------------------------------
# Reference model and test cases
# -----------------------------------------------------------------------------

step model_self_test python3 model/taa_model.py --self-test
step cases_current bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# -----------------------------------------------------------------------------
# Sign-off groups on the sources, every level side by side
# -----------------------------------------------------------------------------

for level in taa_slice taa_reproj taa_top; do
    signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out build/signoff/$level-ci > "$log/signoff_$level.log" 2>&1 &
done

# -----------------------------------------------------------------------------
# Unit testbenches
# -----------------------------------------------------------------------------

step unit_tests make --no-print-directory unit

# -----------------------------------------------------------------------------
# Slice flow through legalization, then floorplan and early checks
# -----------------------------------------------------------------------------

step flow_taa_slice env CI_THREADS=4 bash scripts/ci_flow.sh
step floorplan_taa_slice env TAA_LEVEL=taa_slice TAA_ODB=build/ci_flow/3_3_legal.odb \
    openroad -exit -no_init scripts/check_floorplan.tcl
step keepout_negative_taa_slice bash scripts/keepout_negative.sh build/ci_flow/3_3_legal.odb
step early_taa_slice signoff run signoff/taa_slice.toml --early build/ci_flow/3_1_global_place.odb \
    --out build/signoff/taa_slice-early
step synth_taa_reproj make --no-print-directory synth-taa_reproj
step early_taa_reproj signoff run signoff/taa_reproj.toml --early build/taa_reproj/orfs/results/1_2_yosys.v \
    --out build/signoff/taa_reproj-early
step synth_taa_top make --no-print-directory synth-taa_top
step early_taa_top signoff run signoff/taa_top.toml --early build/taa_top/orfs/results/1_2_yosys.v \
    --out build/signoff/taa_top-early

wait
for level in taa_slice taa_reproj taa_top; do
    if tail -1 "$log/signoff_$level.log" | grep -q "^SIGNOFF PARTIAL" && ! grep -q "^FAIL" "$log/signoff_$level.log"; then
        printf "PASS  %-28s\n" "signoff_sources_$level"
    else
        printf "FAIL  %-28s (%s)\n" "signoff_sources_$level" "$log/signoff_$level.log"
        grep -E "^(FAIL|SIGNOFF)" "$log/signoff_$level.log"
        failed+=("signoff_sources_$level")
    fi
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "CI FAIL: ${failed[*]}"
    exit 1
fi
echo "CI PASS"
