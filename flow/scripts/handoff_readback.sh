#!/usr/bin/env bash
# ===========================================================================
# handoff_readback.sh : read back a level's hand-off files
# ===========================================================================

set -euo pipefail

level=$1
folder=$2
mkdir -p "$folder/logs"

# Any warning fails the read-back, because OpenSTA only warns where a
# constraint names an object that the netlist lacks. Fill, decap and tap
# cells have no timing view and are the one exception.
status=0
for mode in func bist shift; do
    log=$folder/logs/readback_$mode.log
    TAA_LEVEL=$level TAA_MODE=$mode TAA_VIEW_DIR=$folder \
        sta -no_splash -exit flow/scripts/handoff_readback.tcl > "$log" 2>&1 || true
    warnings=$(grep -E '^(Warning|Error)' "$log" \
        | grep -vE 'module (FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+ not found\. Creating black box' || true)
    if [ -n "$warnings" ] || ! grep -q '^PASS handoff_readback' "$log"; then
        echo "$warnings" | head -5
        grep '^ERROR' "$log" || true
        echo "FAIL handoff_readback $level $mode (see $log)"
        status=1
    else
        grep '^PASS handoff_readback' "$log"
    fi
done
exit $status
