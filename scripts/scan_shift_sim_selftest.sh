#!/bin/sh
# Scan shift simulation self-test

# Swap the scan inputs of two neighbouring flops of tile chain 1 in a copy of the netlist, and drop the last flop of
# chain 2 from a copy of the listing. Expect the check to pass on the real files and to fail on each bad copy at
# exactly that chain, with the length that the fault gives.
set -u
cd "$(dirname "$0")/.."
lane_netlist=${LANE_NETLIST:-build/mti_lane/6_final.v}
lane_chains=${LANE_CHAINS:-build/mti_lane/scan_chains.tsv}
build=build/scan_shift_selftest
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for file in "$lane_netlist" "$lane_chains"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift selftest: FAIL, missing $file"
    exit 1
  fi
done

# Write the netlist of a database
case "$lane_netlist" in
  *.odb)
    printf 'read_db %s\nwrite_verilog %s\n' "$lane_netlist" "$work/real.v" > "$work/write.tcl"
    if ! openroad -no_init -threads 1 -exit "$work/write.tcl" > "$work/write.log" 2>&1; then
      echo "scan_shift selftest: FAIL, could not write the netlist of $lane_netlist"
      exit 1
    fi
    lane_netlist=$work/real.v
    ;;
esac

# Make the bad copies
length=$(awk -F'\t' '$1 == 1' "$lane_chains" | wc -l)
last_length=$(awk -F'\t' '$1 == 2' "$lane_chains" | wc -l)
python3 - "$lane_netlist" "$lane_chains" "$work/mti_lane.v" <<'PYTHON' || exit 1
import re
import sys

netlist, listing, copy = sys.argv[1:]
flops = [line.rstrip("\n").split("\t")[5].replace("\\", "") for line in open(listing) if line.startswith("1\t")]
text = open(netlist).read()


# Find the net on one flop's SI pin
def scan_input(name):
    start = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not start:
        sys.exit(f"scan_shift selftest: {name} is not in {netlist}")
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end())
    if not pin or pin.start() > text.index(";", start.end()):
        sys.exit(f"scan_shift selftest: {name} has no SI pin in {netlist}")
    return pin.start(1), pin.end(1)


first = scan_input(flops[200])
second = scan_input(flops[201])
nets = [text[slice(*first)], text[slice(*second)]]
(low, low_net), (high, high_net) = sorted([(first, nets[1]), (second, nets[0])])
text = text[:low[0]] + low_net + text[low[1]:high[0]] + high_net + text[high[1]:]
open(copy, "w").write(text)
print(f"scan_shift selftest: SI of {flops[200]} ({nets[0]}) and {flops[201]} ({nets[1]}) swapped")
PYTHON
awk -F'\t' '$1 == 2 {last = NR} {lines[NR] = $0} END {for (i = 1; i <= NR; i++) if (i != last) print lines[i]}' \
  "$lane_chains" > "$work/scan_chains.tsv"
if cmp -s "$lane_chains" "$work/scan_chains.tsv"; then
  echo "scan_shift selftest: could not make the bad listing"
  exit 1
fi

echo "scan_shift selftest: real netlist and listing"
if ! python3 scripts/scan_shift_sim.py --level mti_lane --lane-netlist "$lane_netlist" --lane-chains "$lane_chains" \
    --work $build/real > "$work"/good.log 2>&1; then
  grep -E 'FAIL' "$work"/good.log
  echo "scan_shift selftest: FAIL, the real files do not pass"
  exit 1
fi
grep -E 'scan_shift: PASS' "$work"/good.log

# Expect one short chain
echo "scan_shift selftest: netlist with two SI pins of chain 1 swapped"
if python3 scripts/scan_shift_sim.py --level mti_lane --lane-netlist "$work/mti_lane.v" --lane-chains "$lane_chains" \
    --work $build/swapped > "$work"/swapped.log 2>&1; then
  echo "scan_shift selftest: FAIL, the check passed a netlist with swapped scan inputs"
  exit 1
fi
grep -E 'FAIL' "$work"/swapped.log
expected="FAIL scan_in\[1\] -> scan_out\[1\]: the pattern emerges after $((length - 1)) cycles"
if ! grep -q "$expected" "$work"/swapped.log ||
    grep -Eq 'FAIL scan_in\[[023]\]' "$work"/swapped.log; then
  echo "scan_shift selftest: FAIL, the check failed for another reason"
  exit 1
fi

# Expect a chain longer than its listing
echo "scan_shift selftest: listing without the last flop of chain 2"
if python3 scripts/scan_shift_sim.py --level mti_lane --lane-netlist "$lane_netlist" \
    --lane-chains "$work/scan_chains.tsv" --work $build/real > "$work"/listing.log 2>&1; then
  echo "scan_shift selftest: FAIL, the check passed a listing one flop short"
  exit 1
fi
grep -E 'FAIL' "$work"/listing.log
expected="FAIL scan_in\[2\] -> scan_out\[2\]: the pattern emerges after $last_length cycles"
if ! grep -q "$expected" "$work"/listing.log ||
    grep -Eq 'FAIL scan_in\[[013]\]' "$work"/listing.log; then
  echo "scan_shift selftest: FAIL, the check failed for another reason"
  exit 1
fi
echo "scan_shift selftest: PASS, both bad copies were caught"
