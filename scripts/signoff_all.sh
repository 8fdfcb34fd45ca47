#!/usr/bin/env bash
# Release run: sign-off of the routed base revision and the project's own checks on the same
# database; the ECO revisions, eco1 and eco2 built on the base and eco12 on eco1, each signed
# off and checked the same way; and the hand-off views of all four. make signoff calls this
# after make final.
#
# Cores: the base's sign-off (SIGNOFF_CORES) runs beside the eco1 and eco2 builds (ECO_THREADS
# each), and the eco12 build beside eco1's sign-off. Each revision's sign-off starts when its
# build ends, or at once when its stamp shows the build's inputs unchanged.
set -uo pipefail
root=build/flow/results/ihp-sg13g2/scanout_lockstep
log=build/signoff_all
cores=${SIGNOFF_CORES:-6}
# --release by default, which compares each revision's figures with runs/signoff.csv. Sign-off
# will not record in a release ("CI and releases compare figures with the record; write it in
# a run of your own"), so the rows come from an earlier run with --record.
args=${SIGNOFF_ARGS---release}
mkdir -p $log
rm -f $log/*.log $log/*.status

# step NAME COMMAND...: runs the command with its output in NAME.log and its result in NAME.status
step() {
  local name=$1
  shift
  if "$@" >$log/$name.log 2>&1; then
    echo pass >$log/$name.status
    echo "signoff-all: $name passed"
  else
    echo fail >$log/$name.status
    echo "signoff-all: $name FAILED ($log/$name.log)"
  fi
  tail -2 $log/$name.log
}

# the checks of one revision on its final database, and its views; the base adds the proof and
# the floorplan check, which an ECO cannot change. Sign-off runs in the background while the
# other checks run, since only the clock and margin reports read its results.
revision() {
  local rev=$1 results=$root/$1
  if [ ! -f $results/6_final.odb ] || [ ! -f $results/6_final.v ]; then
    echo "signoff-all: $rev: missing $results/6_final.odb or 6_final.v"
    echo fail >$log/$rev-build.status
    return
  fi
  # an OPEN verdict exits 0 with its misses in tb/pending, a FAIL exits 1
  step $rev-signoff signoff run signoff/scanout_lockstep.toml -D rev=$rev -j $cores $args \
    --out build/signoff/$rev &
  local signoff_job=$!
  step $rev-scan-shift python3 scripts/scan_shift/run.py --odb $results/6_final.odb \
    --out build/checks/scan_shift_$rev
  local design=design.json
  [ $rev = base ] || design=eco/$rev/design.json
  step $rev-reset-x-netlist python3 scripts/reset_x/run.py --design $design \
    --netlist $results/6_final.v --out build/checks/reset_x_netlist_$rev
  if [ $rev = base ]; then
    step base-reset-x python3 scripts/reset_x/run.py
    step base-formal make formal
    step base-check-floorplan env CHECK_ODB=$results/3_place.odb openroad -no_init -exit \
      scripts/check_floorplan.tcl
  else
    step $rev-reset-x python3 scripts/reset_x/run.py --design $design --out build/checks/reset_x_$rev
  fi
  # the views read the revision's final results in sessions of their own, one corner at a time
  step $rev-views make --no-print-directory views-$rev
  if [ $rev = base ]; then
    # a chip grid of TopMetal2 straps dropped onto the abstract's supply pins
    step base-top-grid make --no-print-directory top-grid
  fi
  wait $signoff_job
  # the clock report reads the revision's own sign-off extraction of each corner
  step $rev-clock env CLOCK_ODB=$results/6_final.odb CLOCK_SPEF_DIR=build/signoff/$rev/parasitics \
    openroad -no_init -exit scripts/clock_report.tcl
  # every pin within 85% of its slew and capacitance limits, on the same extraction
  step $rev-margin python3 scripts/margin_report/run.py --odb $results/6_final.odb \
    --spef-dir build/signoff/$rev/parasitics --out build/checks/margin_$rev
}

if [ ! -f $root/base/6_final.odb ]; then
  echo "signoff-all: missing $root/base/6_final.odb"
  echo "signoff-all: 0 passed, 1 failed"
  exit 2
fi

# an ECO revision's build, then its checks; eco12's build starts once eco1's has passed
eco() {
  local rev=$1
  step $rev-build make --no-print-directory $rev
  if [ "$(cat $log/$rev-build.status)" = pass ]; then
    if [ $rev = eco1 ]; then
      eco eco12 &
    fi
    revision $rev
  fi
  wait
}

revision base &
eco eco1 &
eco eco2 &
wait

# 10 steps for the base and 8 for each ECO revision; a step that never ran counts as failed
expected=34
passed=$(grep -lx pass $log/*.status | wc -l)
failed=$((expected - passed))
for status in $log/*.status; do
  printf '%-28s %s\n' "$(basename $status .status)" "$(cat $status)"
done | tee $log/summary.txt
echo "signoff-all: $passed passed, $failed failed"
[ "$passed" = "$expected" ]
