#!/usr/bin/env bash
# ===========================================================================
# run_reproj.sh : build and run the reprojection partition unit test
# ===========================================================================
#
# The first run checks every command of six frames and the March test. The
# second corrupts one row store and runs the March test alone.

set -euo pipefail

cd "$(dirname "$0")/../.."

build=build/unit_reproj

verilator --binary --timing -j 2 --timescale 1ps/1ps \
  --top-module taa_reproj_tb -Mdir "$build" -o taa_reproj_tb \
  rtl/common/*.sv \
  rtl/reproj/*.sv \
  tb/models/*.sv \
  tests/unit/taa_reproj_tb.sv

run() {
  echo "=== taa_reproj_tb $*"
  "$build/taa_reproj_tb" "$@" | tee "$build/last.log"
  grep -q "^UNIT PASS" "$build/last.log"
}

run
run +corrupt=u_ram_b2_r +expect_fail=20 +bist_only
