#!/usr/bin/env bash
# ===========================================================================
# run_slice_a.sh : build and run the slice fill, issue and taps test
# ===========================================================================
#
# The first run resolves four frames. The next two corrupt one history bank
# and the colour macro and run the March test alone.

set -euo pipefail

cd "$(dirname "$0")/../.."

build=build/unit_slice_a

verilator --binary --timing -j 2 --timescale 1ps/1ps \
  --top-module taa_slice_tb -Mdir "$build" -o taa_slice_tb \
  rtl/common/*.sv \
  rtl/slice/*.sv \
  tb/models/*.sv \
  tests/unit/taa_slice_tb.sv

run() {
  echo "=== taa_slice_tb $*"
  "$build/taa_slice_tb" "$@" | tee "$build/last.log"
  grep -q "^UNIT PASS" "$build/last.log"
}

run
run +corrupt=u_bank5 +expect_fail=020 +bist_only
run +corrupt=u_colour_ram +expect_fail=100 +bist_only
