#!/usr/bin/env bash
# ===========================================================================
# run_top.sh : unit tests of the top level's own logic
# ===========================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_top"
mkdir -p "$build"

common="$root/rtl/common"
models="$root/tb/models"

failed=0

run_bench () {
  local bench=$1
  shift
  local dir="$build/$bench"
  rm -rf "$dir"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
        --top-module "$bench" -Mdir "$dir" -o "$bench" \
        "$common/taa_sync.sv" "$common/taa_reset_sync.sv" "$common/taa_clock_gate.sv" \
        "$models/ICGx1_ASAP7_75t_R.sv" "$@" \
        "$root/tests/unit/$bench.sv" > "$dir.build.log" 2>&1; then
    echo "$bench: build failed, see $dir.build.log"
    failed=1
    return
  fi
  "$dir/$bench" | tee "$dir.log"
  if ! grep -q "^PASS $bench" "$dir.log"; then
    failed=1
  fi
}

run_bench taa_top_apb_tb \
  "$root/rtl/top/taa_top_reset.sv" "$root/rtl/top/taa_top_apb.sv" "$root/rtl/top/taa_top_apb_pins.sv" "$root/rtl/top/taa_top_config.sv" \
  "$root/rtl/top/taa_top_status.sv" "$root/rtl/top/taa_top_bist.sv"

run_bench taa_top_fill_tb "$root/rtl/top/taa_top_fill.sv"

run_bench taa_top_commit_tb \
  "$root/rtl/top/taa_top_reset.sv" "$root/rtl/top/taa_top_apb.sv" "$root/rtl/top/taa_top_apb_pins.sv" "$root/rtl/top/taa_top_config.sv" \
  "$root/rtl/top/taa_top_frame.sv" "$root/tb/taa_tb_apb_master.sv"

if [ "$failed" -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
  exit 1
fi
