#!/usr/bin/env bash
# ===========================================================================
# gds.sh : stream a level's final DEF with its cells' layouts
# ===========================================================================

set -euo pipefail

level=$1
shift
build=build/$level
platform=$FLOW_HOME/platforms/asap7

# Partition LEFs and layouts at the top come as arguments (LEF, GDS pairs)
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
layouts=()
for flavour in L R SL; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
    layouts+=("$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds")
done
lefs+=("$platform/lef/fakeram_256x64.lef" "$platform/lef/fakeram_256x128.lef")
while [ $# -gt 0 ]; do
    lefs+=("$1")
    layouts+=("$2")
    shift 2
done

# The technology file finds LEFs from the DEF's folder, so it is written
# for the folder that holds final.def.
mkdir -p "$build/gds"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$build/gds/klayout.lyt" \
    --lef-files "${lefs[@]}" \
    --reference-dir "$build"

# fakeram has an abstract only, so its cells stay empty in the layout
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name="$level" \
    -rd in_def="$build/final.def" \
    -rd in_files="${layouts[*]}" \
    -rd seal_file="" \
    -rd out_file="$build/final.gds" \
    -rd tech_file="$build/gds/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
