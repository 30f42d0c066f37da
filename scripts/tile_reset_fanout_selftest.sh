#!/bin/sh
# Tile reset fan-out self-test

# Connect core_rst_n to the D pin of one more flop in a copy of the netlist, take it off the second synchronizer flop
# in another, and cut the test-mode bypass in a third by tying its select low. Expect the check to pass on the real
# netlist and to fail on each copy for its own fault.
set -u
cd "$(dirname "$0")/.."
lane_netlist=${LANE_NETLIST:-build/mti_lane/6_final.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
if [ ! -f "$lane_netlist" ]; then
  echo "tile_reset_fanout selftest: FAIL, missing $lane_netlist"
  exit 1
fi

# Make the bad copies
python3 - "$lane_netlist" "$work/extra_flop.v" "$work/one_flop.v" "$work/no_bypass.v" <<'PYTHON' || exit 1
import re
import sys

netlist, extra_copy, one_copy, bypass_copy = sys.argv[1:]
text = open(netlist).read()

# Move the D pin of the first data flop to core_rst_n
flop = re.search(r"\n\s*(SDFH|DFFH)\w+ (\\\S+|\S+)\s+\(", text)
if not flop:
    sys.exit(f"tile_reset_fanout selftest: no data flop in {netlist}")
pin = re.compile(r"\.D\(([^()]*)\)").search(text, flop.end())
if not pin or pin.start() > text.index(";", flop.end()):
    sys.exit(f"tile_reset_fanout selftest: {flop.group(2)} has no D pin")
open(extra_copy, "w").write(text[:pin.start(1)] + "core_rst_n" + text[pin.end(1):])
print(f"tile_reset_fanout selftest: D of {flop.group(2)} ({pin.group(1)}) moved to core_rst_n")

# Tie the reset pin of the second synchronizer flop high
sync = re.search(r"\n\s*DFFASR\w+ \\u_reset_sync\.rst_n\S*\s+\(", text)
if not sync:
    sys.exit(f"tile_reset_fanout selftest: no u_reset_sync.rst_n flop in {netlist}")
pin = re.compile(r"\.RESETN\(([^()]*)\)").search(text, sync.end())
if not pin or pin.start() > text.index(";", sync.end()):
    sys.exit("tile_reset_fanout selftest: u_reset_sync.rst_n has no RESETN pin")
open(one_copy, "w").write(text[:pin.start(1)] + "1'b1" + text[pin.end(1):])
print(f"tile_reset_fanout selftest: RESETN of u_reset_sync.rst_n ({pin.group(1)}) tied high")

# Tie every cell input on test_mode low
cut, count = re.subn(r"(\.\w+\()\s*test_mode\s*\)", r"\g<1>1'b0)", text)
if not count:
    sys.exit(f"tile_reset_fanout selftest: no cell pin on test_mode in {netlist}")
open(bypass_copy, "w").write(cut)
print(f"tile_reset_fanout selftest: {count} cell pins on test_mode tied low")
PYTHON

echo "tile_reset_fanout selftest: real netlist $lane_netlist"
if ! python3 scripts/tile_reset_fanout.py "$lane_netlist" > "$work"/good.log 2>&1; then
  grep -E 'FAIL' "$work"/good.log
  echo "tile_reset_fanout selftest: FAIL, the real netlist does not pass"
  exit 1
fi
grep -E 'tile_reset_fanout: PASS' "$work"/good.log

# Expect each copy to fail on its own fault
for copy in extra_flop one_flop no_bypass; do
  echo "tile_reset_fanout selftest: bad copy $copy"
  if python3 scripts/tile_reset_fanout.py "$work/$copy.v" > "$work/$copy.log" 2>&1; then
    echo "tile_reset_fanout selftest: FAIL, the check passed $copy"
    exit 1
  fi
  grep -E 'FAIL' "$work/$copy.log"
  case $copy in
    extra_flop) finding='outside the reset synchronizer' ;;
    one_flop) finding='u_reset_sync.rst_n: core_rst_n reaches 0 of its pins' ;;
    no_bypass) finding='which core_rst_n does not reach in test mode' ;;
  esac
  if ! grep -q "$finding" "$work/$copy.log"; then
    echo "tile_reset_fanout selftest: FAIL, the check failed $copy for another reason"
    exit 1
  fi
done
echo "tile_reset_fanout selftest: PASS, all three faults were caught"
