#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

levels="dir_bank inv_engine banting_dir"
checks=lock,design,bench,mutants,coverage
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
python3 tests/cases/floorplan_bank_pin_north.py > build/ci/floorplan_bank_pin_north.def ||
  failed+=("check_floorplan bad case written")
if scripts/check_floorplan dir_bank build/ci/floorplan_bank_pin_north.def \
    tests/cases/floorplan_bank_settings_m7.tcl > "$log" 2>&1; then
  echo "ci: check_floorplan passed a bad floorplan, see $log"
  failed+=("check_floorplan bad case")
elif ! grep -q "FAIL pins: 1 ports on the wrong side: {req_credit on north" "$log" ||
     ! grep -q "FAIL layers: .* routes to M7, the target is M6" "$log"; then
  echo "ci: check_floorplan failed the bad floorplan for another reason, see $log"
  failed+=("check_floorplan bad case")
fi

# OWN CHECKS
# The four-state reset simulation on the RTL, the cell, spare cell and scan
# shift checks on the placed bank, each also on its bad input, which must
# fail, and the clock skew script on its bad input.
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  local log=build/ci/${name}_bad.log
  if "$@" > "$log" 2>&1; then
    echo "ci: $name passed its bad input, see $log"
    failed+=("$name bad case")
  elif ! grep -q "$pattern" "$log"; then
    echo "ci: $name failed its bad input for another reason, see $log"
    failed+=("$name bad case")
  fi
}

scripts/four_state > build/ci/four_state.log 2>&1 || failed+=("four_state")
bad_rtl=build/ci/four_state_bad
rm -rf "$bad_rtl"
mkdir -p "$bad_rtl"
cp -r rtl "$bad_rtl/"
patch -s -d "$bad_rtl" -p1 < tests/cases/four_state_queue_valid_no_reset.patch
expect_failure four_state "FOUR-STATE FAIL" scripts/four_state "$bad_rtl/rtl"

scripts/check_cells dir_bank build/dir_bank/4_place.odb > build/ci/check_cells.log 2>&1 || failed+=("check_cells")
expect_failure check_cells "FAIL slvt" scripts/check_cells dir_bank tests/cases/cells_bank_slvt_heavy.def

scripts/check_spares dir_bank build/dir_bank/4_place.odb > build/ci/check_spares.log 2>&1 || failed+=("check_spares")
expect_failure check_spares "FAIL distance" scripts/check_spares dir_bank tests/cases/spares_bank_far.def

scripts/scan_shift dir_bank build/dir_bank/4_place.odb --work build/ci/scan > build/ci/scan_shift.log 2>&1 \
  || failed+=("scan_shift")
expect_failure scan_shift "chain 1 .* broken" scripts/scan_shift dir_bank build/dir_bank/4_place.odb \
  --work build/ci/scan_bad --break tests/cases/scan_break_bank_chain1.sed

# The skew script on a hand-made top whose partition is clocked 110 ps late.
case=tests/cases/clock_skew_late_partition
expect_failure clock_skew "CLOCK SKEW FAIL" scripts/clock_skew --partitions dir_bank \
  --netlist banting_dir=$case/banting_dir.v --netlist dir_bank=$case/dir_bank.v \
  --sdc $case/func.sdc --no-spef --out build/ci/clock_skew_bad

if [ ${#failed[@]} -gt 0 ]; then
  printf 'ci: failed: %s\n' "${failed[@]}"
  exit 1
fi
echo "ci: passed"
