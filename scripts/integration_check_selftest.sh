#!/bin/sh
# Integration check self-test

# Copy the top's LEF without the pin out_power[7] and expect the check to fail on the pin names, naming that pin,
# while it passes with the real views. Then move the core clock's late reference arrival in the SDC 500 ps later and
# expect a negative setup slack on the range-FFT input. The views are those in build/views/mti_top, or VIEWS_DIR.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
views="${VIEWS_DIR:-build/views/mti_top}"
pin='out_power[7]'
for file in mti_top.lef mti_top_func_ss.sdc; do
  if [ ! -f "$views/$file" ]; then
    echo "integration_check selftest: FAIL, no $views/$file (run make views first)"
    exit 1
  fi
done

# Make the bad LEF
awk -v pin="$pin" '$1 == "PIN" && $2 == pin { skip = 1 } !skip { print } $1 == "END" && $2 == pin { skip = 0 }' \
  "$views/mti_top.lef" > "$work/mti_top.lef"
if cmp -s "$views/mti_top.lef" "$work/mti_top.lef" || grep -qF "PIN $pin" "$work/mti_top.lef"; then
  echo "integration_check selftest: could not remove $pin from the LEF"
  exit 1
fi

awk '$1 == "#" && $2 == "clock" && $3 == "core_clk" { $NF += 500 } { print }' "$views/mti_top_func_ss.sdc" \
  > "$work/late.sdc"
if cmp -s "$views/mti_top_func_ss.sdc" "$work/late.sdc"; then
  echo "integration_check selftest: could not move the core clock's arrival in the SDC"
  exit 1
fi

echo "integration_check selftest: real views"
CORNER=SS INTEGRATION_OUT="$work/good" openroad -no_init -exit scripts/integration_check.tcl > "$work/good.log" 2>&1
status=$?
grep -E 'pin names|integration_check: (PASS|FAIL)' "$work/good.log"
if [ $status -ne 0 ] || ! grep -q '^integration_check: PASS' "$work/good.log"; then
  echo "integration_check selftest: FAIL, the real views do not pass"
  exit 1
fi

echo "integration_check selftest: LEF without $pin"
if CORNER=SS INTEGRATION_LEF="$work/mti_top.lef" INTEGRATION_OUT="$work/bad" \
    openroad -no_init -exit scripts/integration_check.tcl > "$work/bad.log" 2>&1; then
  echo "integration_check selftest: FAIL, the check passed a LEF without $pin"
  exit 1
fi
grep -E 'FAIL|PASS' "$work/bad.log" | cut -c1-240
if ! grep -F 'FAIL  pin names:' "$work/bad.log" | grep -qF "missing in the LEF: $pin" ||
    ! grep -q '^integration_check: FAIL (pin names' "$work/bad.log"; then
  echo "integration_check selftest: FAIL, the check failed for another reason or without naming $pin"
  exit 1
fi

echo "integration_check selftest: core_clk reference 500 ps later"
if CORNER=SS INTEGRATION_SDC="$work/late.sdc" INTEGRATION_OUT="$work/late" \
    openroad -no_init -exit scripts/integration_check.tcl > "$work/late.log" 2>&1; then
  echo "integration_check selftest: FAIL, the check passed with the late reference"
  exit 1
fi
grep -E 'FAIL' "$work/late.log" | cut -c1-240
if ! grep -F 'FAIL  slack, range-FFT input:' "$work/late.log" | grep -q 'NEGATIVE SLACK: u_a setup -'; then
  echo "integration_check selftest: FAIL, no negative setup slack on the range-FFT input"
  exit 1
fi
echo "integration_check selftest: PASS, the missing pin $pin and the negative slack were caught"
