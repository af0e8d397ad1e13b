#!/usr/bin/env bash
# Rebuilds both levels to GDS, then runs sign-off and the project's own checks on them. Every
# step runs even when one before it fails, and the script fails if any did.
set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

jobs=${SIGNOFF_JOBS:-6}
failed=()

step() {
  local name=$1
  shift
  echo
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: passed"
  else
    echo "=== $name: FAILED"
    failed+=("$name")
  fi
}

# LAYOUT
step tile-layout make tile
step core-layout make core
step handoff make handoff

# SIGN-OFF
# The core's levels check reads the tile's run from its default folder.
step tile-signoff signoff run signoff/gsbf_tile.toml -j "$jobs"
step core-signoff signoff run signoff/gsbf_core.toml -j "$jobs"

# OWN CHECKS
# The scan checks read the final databases here, so that a level whose layout failed fails them
# too, where they would otherwise read its placement.
export SCAN_TILE_DB=build/gsbf_tile/6_final.odb SCAN_CORE_DB=build/gsbf_core/6_final.odb
for target in check-eco-names check-bu3 check-latency check-enables check-xprop check-sram-reset \
    check-floorplan check-scan-tile check-scan-core check-flat-timing check-clocks check-views; do
  step "$target" make "$target"
done
step check-tm2-core make check-tm2 GDS=build/gsbf_core/6_final.gds TOP=gsbf_core
step check-antenna-tile make check-antenna-strict GDS=build/gsbf_tile/6_final.gds TOP=gsbf_tile
step check-antenna-core make check-antenna-strict GDS=build/gsbf_core/6_final.gds TOP=gsbf_core

echo
if ((${#failed[@]})); then
  echo "make signoff: ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
echo "make signoff: every step passed"
