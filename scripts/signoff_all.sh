#!/usr/bin/env bash
# =============================================================================
# signoff_all.sh : rebuild every level and run the sign-off command
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

status=0

# flow of every level
make --no-print-directory place-taa_slice place-taa_reproj place-taa_top || status=1

# sign-off of each level, partitions first
for level in taa_slice taa_reproj taa_top; do
    signoff run signoff/$level.toml --out build/signoff/$level || status=1
done

# the project's own checks
for level in taa_slice taa_reproj taa_top; do
    TAA_LEVEL=$level TAA_ODB=build/$level/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl || status=1
done

exit $status
