#!/usr/bin/env bash
# ===========================================================================
# run_slice_c.sh : build and run the slice port rules test
# ===========================================================================
#
# The same runs stand as an extra bench of the slice's sign-off mutant check.

set -euo pipefail

cd "$(dirname "$0")/../.."

build=build/unit_slice_c

verilator --binary --timing --timescale 1ns/1ps -j 2 \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --top-module taa_slice_ports_tb -Mdir "$build" -o taa_slice_ports_tb \
  rtl/common/*.sv \
  rtl/slice/*.sv \
  tb/models/*.sv \
  tests/unit/taa_slice_ports_tb.sv > "$build.log" 2>&1 || { tail -30 "$build.log"; exit 1; }

run() {
  echo "=== taa_slice_ports_tb $*"
  "$build/taa_slice_ports_tb" +verilator+rand+reset+2 "$@" +period_ns=0.888 | tee "$build/last.log"
  grep -q "^BENCH PASS" "$build/last.log"
}

run +test=pack
run +test=fill_wait
run +test=first_row
