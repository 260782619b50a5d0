#!/usr/bin/env bash
# ===========================================================================
# scan_shift.sh : shift simulation through every scan chain
# ===========================================================================

set -euo pipefail

level=${1:?usage: scan_shift.sh LEVEL}
root=${SCAN_ROOT:-build}
work=${SCAN_WORK:-build/$level/scan_shift}
simulator=${SCAN_SIM:-verilator}
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

netlist=$root/$level/final.v
chains=$root/$level/scan_chains.tsv
for file in "$netlist" "$chains"; do
    if [[ ! -f $file ]]; then
        echo "scan_shift: $file is missing" >&2
        exit 2
    fi
done

# A top netlist holds the partitions as instances of their own modules.
netlists=("$netlist")
for partition in taa_slice taa_reproj; do
    if [[ $partition != "$level" ]] && grep -qE "^\s*$partition\s" "$netlist"; then
        if [[ ! -f $root/$partition/final.v ]]; then
            echo "scan_shift: $root/$partition/final.v is missing" >&2
            exit 2
        fi
        netlists+=("$root/$partition/final.v")
    fi
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
start=$SECONDS

# ---------------------------------------------------------------------------
# Cell models and testbench
# ---------------------------------------------------------------------------

python3 "$here/scan_shift/liberty_models.py" --output "$work/cells.v" "${netlists[@]}"

# Functional logic cannot move a shift, so by default only the cells behind
# the scan outputs are simulated, with the D pins of scan flops and the
# enables of clock gates left undriven.
design=("${netlists[@]}")
if [[ ${SCAN_FULL:-0} != 1 ]]; then
    python3 "$here/scan_shift/scan_cone.py" --top "$level" --cells "$work/cells.v" \
        --output "$work/scan_cone.v" "${netlists[@]}"
    design=("$work/scan_cone.v")
fi

models=()
for macro in fakeram_256x64 fakeram_256x128; do
    if grep -qE "^\s*$macro\s" "${design[@]}"; then
        models+=("$repo/tb/models/$macro.sv")
    fi
done
python3 "$here/scan_shift/scan_bench.py" bench --top "$level" --netlist "$netlist" \
    --chains "$chains" --bench "$work/scan_shift_tb.v" \
    --pattern "$work/pattern.txt" --observed "$work/observed.txt"
rm -f "$work/observed.txt"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

sources=("$work/scan_shift_tb.v" "$work/cells.v" "${models[@]}" "${design[@]}")
case $simulator in
    verilator)
        # Gate netlists trip many style warnings (unused pins, implicit
        # nets), none of which change the shift, so they are not reported.
        verilator --binary --timing -j 3 -O1 --x-initial unique \
            --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
            -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-PINMISSING \
            --Mdir "$work/obj" -o scan_shift_sim \
            "${sources[@]}" > "$work/compile.log" 2>&1 \
            || { tail -30 "$work/compile.log"; echo "scan_shift: compile failed" >&2; exit 3; }
        (cd "$work" && ./obj/scan_shift_sim) > "$work/sim.log" 2>&1 \
            || { tail -30 "$work/sim.log"; echo "scan_shift: simulation failed" >&2; exit 3; }
        ;;
    icarus)
        iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
            "${sources[@]}" > "$work/compile.log" 2>&1 \
            || { tail -30 "$work/compile.log"; echo "scan_shift: compile failed" >&2; exit 3; }
        (cd "$work" && vvp -n scan_shift.vvp) > "$work/sim.log" 2>&1 \
            || { tail -30 "$work/sim.log"; echo "scan_shift: simulation failed" >&2; exit 3; }
        ;;
    *)
        echo "scan_shift: unknown simulator $simulator" >&2
        exit 2
        ;;
esac

if [[ ! -s $work/observed.txt ]]; then
    echo "scan_shift: the simulation recorded no scan outputs" >&2
    exit 3
fi

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

status=0
python3 "$here/scan_shift/scan_bench.py" compare --chains "$chains" \
    --pattern "$work/pattern.txt" --observed "$work/observed.txt" | tee "$work/report.txt" || status=$?
echo "scan_shift: $level with $simulator in $((SECONDS - start)) s" | tee -a "$work/report.txt"
exit $status
