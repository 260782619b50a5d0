#!/usr/bin/env bash
# =============================================================================
# latency.sh : command to blend latency of slices 0 and 3
# =============================================================================
#
# Usage: scripts/latency.sh    (LATENCY_LIMIT and LATENCY_BUILD override
#                               11 and build/latency)

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${LATENCY_BUILD:-build/latency}
limit=${LATENCY_LIMIT:-11}
slices=(0 3)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

mkdir -p "$build"
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/taa_top.json"))["files"]))')
mapfile -t models < <(find tb/models -name '*.sv' | sort)

verilator --binary --timing --timescale 1ns/1ps -j 3 \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --top-module taa_latency_tb --Mdir "$build/obj" -o taa_latency_tb \
  "${design[@]}" "${models[@]}" \
  tb/taa_tb_apb_master.sv tb/taa_tb_axi_memory.sv tb/taa_tb_lane_driver.sv tb/taa_top_tb.sv \
  tb/latency/taa_latency_track.sv tb/latency/taa_latency_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "build failed, see $build/build.log"; exit 1; }

# -----------------------------------------------------------------------------
# Run and verdict
# -----------------------------------------------------------------------------

log="$build/run.log"
"$build/obj/taa_latency_tb" +verilator+seed+1 +test=workload +period_ns=0.888 > "$log" 2>&1 || true
grep -e '^LATENCY' -e '^FIGURE latency' -e '^BENCH' "$log" || true

failed=0
if ! grep -q '^BENCH PASS' "$log"; then
  echo "FAIL system bench run did not pass, see $log"
  failed=1
fi
for slice in "${slices[@]}"; do
  cycles=$(awk -v name="slice$slice" '$1 == "FIGURE" && $2 == "latency_cycles" && $4 == name { print $3 }' "$log" | tail -1)
  if [ -z "$cycles" ]; then
    echo "FAIL slice $slice: no command measured without conflicts"
    failed=1
  elif [ "$cycles" -gt "$limit" ]; then
    echo "FAIL slice $slice: $cycles cycles, limit $limit"
    failed=1
  else
    echo "PASS slice $slice: $cycles cycles, limit $limit"
  fi
done
[ "$failed" -eq 0 ]
