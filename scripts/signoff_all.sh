#!/usr/bin/env bash
# sign-off of the routed block, then the project's own checks on the same database
set -uo pipefail
results=build/flow/results/ihp-sg13g2/scanout_lockstep/base
final=$results/6_final.odb
mkdir -p build/signoff_all
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" >build/signoff_all/$name.log 2>&1; then
    echo "signoff-all: $name passed"
    passed=$((passed + 1))
  else
    echo "signoff-all: $name FAILED (build/signoff_all/$name.log)"
    failed=$((failed + 1))
  fi
  tail -2 build/signoff_all/$name.log
}

if [ ! -f "$final" ]; then
  echo "signoff-all: missing $final"
  echo "signoff-all: 0 passed, 1 failed"
  exit 2
fi

# an OPEN verdict exits 0 with its misses in signoff/pending, a FAIL exits 1
# SIGNOFF_ARGS passes options such as --record
step signoff signoff run signoff/scanout_lockstep.toml -j ${SIGNOFF_CORES:-6} ${SIGNOFF_ARGS:-} --out build/signoff/full
# the clock report reads sign-off's extraction of each corner
step clock env CLOCK_ODB=$final CLOCK_SPEF_DIR=build/signoff/full/parasitics openroad -no_init -exit scripts/clock_report.tcl
step scan-shift python3 scripts/scan_shift/run.py --odb $final
step reset-x python3 scripts/reset_x/run.py
step formal make formal
step check-floorplan env CHECK_ODB=$results/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

echo "signoff-all: $passed passed, $failed failed"
[ "$failed" = 0 ]
