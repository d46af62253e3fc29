#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

jobs=${JOBS:-8}
levels="dir_bank inv_engine banting_dir"
failed=()
open=()
summary=()

# BUILD
# Every level to GDS, the partitions with their routed views first. The two
# partitions are independent, so they are built side by side.
if ! make -j 2 final-banting_dir; then
  echo "signoff: the build stopped, nothing was judged"
  exit 1
fi

# HAND-OFF VIEWS
# Sign-off compares the committed pin, budget and chain tables with these.
if ! make handoff; then
  echo "signoff: the hand-off views were not written, nothing was judged"
  exit 1
fi

# SIGN-OFF
# The partitions side by side, then the top, since the top's levels check
# reads the partitions' runs. RELEASE=1 judges the release bars as well.
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi
mkdir -p build/signoff
judge() {
  local level=$1
  local level_jobs=$2
  signoff run "signoff/$level.toml" -j "$level_jobs" "${release[@]}" > "build/signoff/$level.log" 2>&1
}
verdict() {
  local level=$1
  local last
  last=$(tail -n 1 "build/signoff/$level.log")
  summary+=("$level: $last")
  case "$last" in
    "SIGNOFF PASS"*) ;;
    *) failed+=("$level sign-off") ;;
  esac
}
judge dir_bank $((jobs - 1)) &
judge inv_engine $((jobs - 1)) &
wait
verdict dir_bank
verdict inv_engine
judge banting_dir "$jobs"
verdict banting_dir

# OWN CHECKS
# What the command does not judge: scan shift through every chain, the
# four-state reset simulation, utilization and SLVT share, spare cells, flat
# timing, and clock skew across the partitions' edges with each level's
# insertion delay.
# A failing check with a row of its own in signoff/pending stays open and
# is reported as such, as the command does with its own pending rows.
own() {
  local name=$1
  shift
  local log=build/signoff/own_$name.log
  if "$@" > "$log" 2>&1; then
    summary+=("$name: pass")
  elif grep -q "^$name " signoff/pending; then
    summary+=("$name: FAIL, open in signoff/pending, see $log")
    open+=("$name")
  else
    summary+=("$name: FAIL, see $log")
    failed+=("$name")
  fi
}
for level in $levels; do
  own "scan_shift_$level" scripts/scan_shift "$level"
  own "floorplan_$level" scripts/check_floorplan "$level" "build/$level/4_place.odb"
  own "cells_floorplan_$level" scripts/check_cells "$level" "build/$level/2_floorplan.odb"
  own "cells_final_$level" scripts/check_cells "$level" "build/$level/6_final.odb"
  own "spares_$level" scripts/check_spares "$level" "build/$level/6_final.odb"
done
own four_state scripts/four_state
own flat_timing scripts/flat_timing
own clock_skew scripts/clock_skew

printf 'signoff: %s\n' "${summary[@]}"
if [ ${#failed[@]} -gt 0 ]; then
  printf 'signoff: failed: %s\n' "${failed[@]}"
  exit 1
fi
if [ ${#open[@]} -gt 0 ]; then
  printf 'signoff: open in signoff/pending: %s\n' "${open[@]}"
  exit 1
fi
echo "signoff: every level signed off and every own check passed"
