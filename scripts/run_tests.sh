#!/usr/bin/env bash
# Project test sequence
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/test

# Run one named step and count it
step() {
  local name="$1"
  shift
  local log="build/test/${name}.log"
  echo "test: ${name} ..."
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "test: ${name} passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "test: ${name} FAILED ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Check one signoff run and its verdict
signoff_step() {
  local log="$1"
  shift
  signoff "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return "$status"
  tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

step model-tests python3 -m pytest -q model
step lane-function signoff_step build/test/lane-function.out run signoff/mti_lane.toml --only lock,design,bench,mutants -j 8 --out build/signoff-ci/lane-function
step top-function signoff_step build/test/top-function.out run signoff/mti_top.toml --only lock,design,bench,mutants -j 12 --out build/signoff-ci/top-function
step lane-coverage signoff_step build/test/lane-coverage.out run signoff/mti_lane.toml --only coverage -j 8 --out build/signoff-ci/lane-coverage
step top-coverage signoff_step build/test/top-coverage.out run signoff/mti_top.toml --only coverage -j 12 --out build/signoff-ci/top-coverage
step lane-flow make ci-flow
step reset-x-rtl python3 scripts/reset_x_sim.py --runs mti_lane-rtl,mti_top-rtl --work build/test/reset_x
step reset-x-selftest scripts/reset_x_sim_selftest.sh
step loop-slack-selftest scripts/loop_slack_report_selftest.sh
step tile-reset-fanout python3 scripts/tile_reset_fanout.py build/synth/mti_lane/1_synth.v
step tile-reset-fanout-selftest env LANE_NETLIST=build/synth/mti_lane/1_synth.v scripts/tile_reset_fanout_selftest.sh
step lane-scan-shift python3 scripts/scan_shift_sim.py --level mti_lane --lane-netlist build/ci/mti_lane/3_1_global.odb --lane-chains build/ci/mti_lane/scan_chains.tsv --work build/test/scan_shift
step lane-early signoff_step build/test/lane-early.out run signoff/mti_lane.toml --early build/ci/mti_lane/3_1_global.odb --out build/signoff-ci/lane-early
step top-synth make top-synth
step top-early signoff_step build/test/top-early.out run signoff/mti_top.toml --early build/synth/mti_top/1_synth.v --out build/signoff-ci/top-early
step floorplan-check-selftest env CHECK_DATABASES=mti_lane:build/ci/mti_lane/3_1_global.odb scripts/check_floorplan_selftest.sh

echo "test: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
