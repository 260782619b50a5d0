#!/usr/bin/env bash
# ===========================================================================
# run_mbist.sh : build and run the March controller unit test
# ===========================================================================

set -euo pipefail

cd "$(dirname "$0")/../.."

build=build/unit_mbist

verilator --binary --timing -j 2 --timescale 1ps/1ps \
  --top-module taa_mbist_tb -Mdir "$build" -o taa_mbist_tb \
  rtl/common/taa_sram_256x64.sv \
  rtl/common/taa_sram_256x128.sv \
  rtl/common/taa_mbist.sv \
  tb/models/fakeram_256x64.sv \
  tb/models/fakeram_256x128.sv \
  tests/unit/taa_mbist_tb.sv

run() {
  echo "=== taa_mbist_tb $*"
  "$build/taa_mbist_tb" "$@" | tee "$build/last.log"
  grep -q "^UNIT PASS" "$build/last.log"
}

# Plusargs such as +corrupt=u_wide_ram give a single run
if [ $# -gt 0 ]; then
  run "$@"
else
  run
  run +corrupt=u_narrow_ram
  run +corrupt=u_wide_ram
fi
