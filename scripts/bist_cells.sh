#!/usr/bin/env bash
# =============================================================================
# bist_cells.sh : BIST cells on macro paths of one level
# =============================================================================
#
# Usage: scripts/bist_cells.sh LEVEL [NETLIST]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 taa_slice|taa_reproj [netlist]" >&2
  exit 2
fi
export TAA_LEVEL=$1
if [ $# -eq 2 ]; then
  export TAA_NETLIST=$2
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# A run that stops before its verdict line fails as well.
log=$(mktemp)
trap 'rm -f "$log"' EXIT
sta -no_splash -exit scripts/bist_cells.tcl 2>&1 | tee "$log"
[ "$(grep -E '^(PASS|FAIL)' "$log" | tail -1 | cut -d' ' -f1)" = PASS ]
