#!/bin/sh
# Floorplan check self-test

# Copy the flow settings, raise the lane tile's signal layers above M6 in the copy, and expect the check to fail on
# exactly that item while it passes with the real settings.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r flow/mti_lane flow/mti_top "$work"/
sed -i 's/^set signal_layers M2-M5$/set signal_layers M2-M7/' "$work"/mti_lane/setup.tcl
if cmp -s flow/mti_lane/setup.tcl "$work"/mti_lane/setup.tcl; then
  echo "check_floorplan selftest: could not make the bad setting"
  exit 1
fi

echo "check_floorplan selftest: real settings"
openroad -no_init -exit scripts/check_floorplan.tcl > "$work"/good.log 2>&1
grep -E 'routing layers' "$work"/good.log
if ! grep -q 'mti_lane: ok    routing layers' "$work"/good.log; then
  echo "check_floorplan selftest: FAIL, the real settings do not pass the routing layer item"
  exit 1
fi

echo "check_floorplan selftest: tile signal layers set to M2-M7 in $work/mti_lane/setup.tcl"
if SETTINGS_DIR="$work" openroad -no_init -exit scripts/check_floorplan.tcl > "$work"/bad.log 2>&1; then
  echo "check_floorplan selftest: FAIL, the check passed a bad setting"
  exit 1
fi
grep -E 'routing layers|check_floorplan: FAIL' "$work"/bad.log
if ! grep -q 'mti_lane: FAIL  routing layers' "$work"/bad.log; then
  echo "check_floorplan selftest: FAIL, the check failed for another reason"
  exit 1
fi
echo "check_floorplan selftest: PASS, the bad setting was caught"
