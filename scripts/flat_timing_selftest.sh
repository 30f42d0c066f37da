#!/bin/sh
# Flat timing self-test

# Give the flat timing five bad inputs and expect each run to fail on its own item: a missing top SPEF, a tile SPEF
# that lacks every second net, a top netlist without u_lane_11, a top netlist whose tiles have test_mode tied low
# (timed in the shift mode), and tile settings whose loop pattern matches no register. The inputs are the final
# netlists and SPEFs, or the FLAT_* paths set in the environment.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
unset FLAT_NO_SPEF
export CORNER="${CORNER:-SS}" MODE="${MODE:-func}" FLAT_OUT="$work/out" FLAT_RECORD="$work/out"
top_netlist="${FLAT_TOP_NETLIST:-build/mti_top/6_final.v}"
lane_spef="${FLAT_LANE_SPEF:-build/mti_lane/6_final.spef}"
for file in "$top_netlist" "$lane_spef"; do
  if [ ! -f "$file" ]; then
    echo "flat_timing selftest: FAIL, no input $file"
    exit 1
  fi
done

# Run one bad case and expect its own failure
expect_failure() {
  name="$1"
  expected="$2"
  shift 2
  echo "flat_timing selftest: $name"
  start=$(date +%s)
  if env "$@" sta -no_init -exit scripts/flat_timing.tcl > "$work/$name.log" 2>&1; then
    echo "flat_timing selftest: FAIL, the run passed with $name"
    exit 1
  fi
  grep -E 'flat_timing: FAIL' "$work/$name.log" | cut -c1-200
  if ! grep -qE "$expected" "$work/$name.log"; then
    echo "flat_timing selftest: FAIL, the run failed for another reason (log kept in build/flat_timing_selftest)"
    mkdir -p build/flat_timing_selftest
    cp "$work/$name.log" build/flat_timing_selftest/
    exit 1
  fi
  echo "flat_timing selftest: caught in $(($(date +%s) - start)) s"
}

# Make the bad inputs
awk '/^\*D_NET/ { net++ } net % 2 == 0' "$lane_spef" > "$work/half.spef"
sed 's/^\( *mti_lane\) u_lane_11 (/\1 u_lane_spare (/' "$top_netlist" > "$work/top.v"
if cmp -s "$top_netlist" "$work/top.v"; then
  echo "flat_timing selftest: could not rename u_lane_11 in $top_netlist"
  exit 1
fi
sed "s/\.test_mode([^)]*)/.test_mode(1'b0)/" "$top_netlist" > "$work/top_tied.v"
if cmp -s "$top_netlist" "$work/top_tied.v"; then
  echo "flat_timing selftest: could not tie the tiles' test_mode in $top_netlist"
  exit 1
fi
mkdir -p "$work/flow"
cp -r flow/mti_lane "$work/flow/"
sed -i 's/^\(set loop_register_pattern .*\)\\\.(x|y)\\\[/\1\\.(p|q)\\[/' "$work/flow/mti_lane/setup.tcl"
if cmp -s flow/mti_lane/setup.tcl "$work/flow/mti_lane/setup.tcl"; then
  echo "flat_timing selftest: could not change the loop pattern"
  exit 1
fi

expect_failure missing_top_spef 'FAIL  missing top SPEF' FLAT_TOP_SPEF="$work/none.spef"
expect_failure half_tile_spef 'FAIL  parasitic annotation' FLAT_LANE_SPEF="$work/half.spef"
expect_failure missing_tile 'FAIL  tile instances: .*missing: u_lane_11' FLAT_TOP_NETLIST="$work/top.v"
expect_failure tiles_test_mode_tied 'FAIL  tile test mode' FLAT_TOP_NETLIST="$work/top_tied.v" MODE=shift
expect_failure unmatched_loop_pattern 'FAIL  loop registers' SETTINGS_DIR="$work/flow"
echo "flat_timing selftest: PASS, every bad input was caught"
