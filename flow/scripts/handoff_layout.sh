#!/usr/bin/env bash
# ===========================================================================
# handoff_layout.sh : a level's layout, netlist and parasitics for hand-off
# ===========================================================================

set -euo pipefail

level=$1
output=$2
build=build/$level
rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules

# The stream is written by the flow after the final database, so an older
# one belongs to an earlier database
if [ ! "$build/final.gds" -nt "$build/final.odb" ]; then
    echo "handoff: $build/final.gds is older than $build/final.odb" >&2
    exit 1
fi

# The kit's rules hold one extraction model, which serves every delay
# corner. More models would each need a SPEF of their own.
models=$(grep -c '^DensityModel' "$rules")
if [ "$models" -ne 1 ]; then
    echo "handoff: $rules holds $models extraction models and one SPEF is written" >&2
    exit 1
fi

mkdir -p "$output"
cp "$build/final.gds" "$output/$level.gds"
cp "$build/final.v" "$output/$level.v"
cp "$build/final.spef" "$output/$level.spef"
