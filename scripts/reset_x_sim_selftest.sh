#!/bin/sh
# Four-state reset simulation self-test

# Take the synchronous reset off the result queue's res_valid flop in a copy, and expect the tile's RTL run to fail
# on res_valid while it passes with the real file.
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python3 - rtl/mti_result_queue.sv "$work/mti_result_queue.sv" <<'PYTHON'
import sys

original, copy = sys.argv[1:]
text = open(original).read()
reset = """    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (head_load) begin"""
open(copy, "w").write(text.replace(reset, "    if (head_load) begin"))
PYTHON
if cmp -s rtl/mti_result_queue.sv "$work/mti_result_queue.sv"; then
  echo "reset_x selftest: could not make the bad copy"
  exit 1
fi

echo "reset_x selftest: real RTL"
if ! python3 scripts/reset_x_sim.py --runs mti_lane-rtl --work "$work"/real > "$work"/good.log 2>&1; then
  grep -E 'FAIL' "$work"/good.log
  echo "reset_x selftest: FAIL, the real RTL does not pass"
  exit 1
fi
grep -E 'reset_x: PASS' "$work"/good.log

echo "reset_x selftest: res_valid without reset in $work/mti_result_queue.sv"
if python3 scripts/reset_x_sim.py --runs mti_lane-rtl --replace rtl/mti_result_queue.sv="$work/mti_result_queue.sv" \
    --work "$work"/bad > "$work"/bad.log 2>&1; then
  echo "reset_x selftest: FAIL, the check passed a control flop without reset"
  exit 1
fi
grep -E 'FAIL' "$work"/bad.log
if ! grep -q 'FAIL mti_lane res_valid is x' "$work"/bad.log; then
  echo "reset_x selftest: FAIL, the check failed for another reason"
  exit 1
fi
echo "reset_x selftest: PASS, the flop without reset was caught"
