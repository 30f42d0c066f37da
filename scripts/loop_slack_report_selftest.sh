#!/bin/sh
# Loop-slack report self-test

# Expect the report to pass on the recorded flat timing, and to fail on a copy with one instance left out at FF.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "loop_slack_report selftest: recorded flat timing"
if ! python3 scripts/loop_slack_report.py --output "$work/good.rst"; then
  echo "loop_slack_report selftest: FAIL, the recorded flat timing does not pass"
  exit 1
fi

echo "loop_slack_report selftest: u_lane_7 left out at FF"
cp runs/flat_timing/loop_slack_ss_func.csv runs/flat_timing/loop_slack_ff_func.csv "$work"/
sed -i '/^u_lane_7,/d' "$work"/loop_slack_ff_func.csv
if python3 scripts/loop_slack_report.py --flat-dir "$work" --output "$work/bad.rst" > "$work/bad.log" 2>&1; then
  cat "$work/bad.log"
  echo "loop_slack_report selftest: FAIL, the report passed a missing instance"
  exit 1
fi
cat "$work/bad.log"
if ! grep -q "missing \['u_lane_7'\]" "$work/bad.log"; then
  echo "loop_slack_report selftest: FAIL, the report failed for another reason"
  exit 1
fi
echo "loop_slack_report selftest: PASS, the missing instance was caught"
