#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

levels="dir_bank inv_engine banting_dir"
checks=lock,design,bench,mutants
threads=${THREADS:-2}
failed=()

# SOURCES
for level in $levels; do
  signoff run "signoff/$level.toml" --only "$checks" --out "build/signoff/$level.ci" -j "$threads" \
    || failed+=("$level $checks")
done

# FLOW
# Both partitions go through placement and their views, the top through
# synthesis.
make THREADS="$threads" ci-flow || failed+=("flow")

# CONSTRAINTS
# Each level's SDC is held to its limits on the placed database where the
# flow made one, else on the synthesized netlist.
for level in $levels; do
  database=""
  for candidate in "build/$level/4_place.odb" "build/$level/4_1_global.odb" "build/$level/1_synth.v"; do
    if [ -f "$candidate" ]; then
      database=$candidate
      break
    fi
  done
  if [ -z "$database" ]; then
    echo "ci: $level has neither a placed database nor a netlist"
    failed+=("$level early")
    continue
  fi
  # The top reads the blocks' placed views, since CI routes no block.
  views=()
  if [ "$level" = banting_dir ]; then
    views=(-D views=views)
  fi
  signoff run "signoff/$level.toml" --early "$database" "${views[@]}" -j "$threads" || failed+=("$level early")
done

# FLOORPLAN AND SCAN
for level in dir_bank inv_engine; do
  scripts/check_floorplan $level build/$level/4_place.odb || failed+=("check_floorplan $level")
done

# The floorplan check must still fail on a bank with a pin on the north edge
# and a flow that routes up to M7.
log=build/ci/check_floorplan_bad.log
mkdir -p build/ci
if scripts/check_floorplan dir_bank tests/cases/floorplan_bank_pin_north.def \
    tests/cases/floorplan_bank_settings_m7.tcl > "$log" 2>&1; then
  echo "ci: check_floorplan passed a bad floorplan, see $log"
  failed+=("check_floorplan bad case")
elif ! grep -q "FAIL pins: 1 ports on the wrong side: {req_credit on north" "$log" ||
     ! grep -q "FAIL layers: .* routes to M7, the target is M6" "$log"; then
  echo "ci: check_floorplan failed the bad floorplan for another reason, see $log"
  failed+=("check_floorplan bad case")
fi

if [ ${#failed[@]} -gt 0 ]; then
  printf 'ci: failed: %s\n' "${failed[@]}"
  exit 1
fi
echo "ci: passed"
