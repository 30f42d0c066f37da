#!/usr/bin/env bash
# Formal checks of the mutant survivors C6, C7, C8 and C10

set -u

# Work from the repository root
cd "$(dirname "$0")/.."
root=$(pwd)
out=build/formal
mkdir -p "$out/src"
summary="$out/summary.txt"
: > "$summary"

# Apply one mutation to a copy of an RTL file
# The module that the header names gets the suffix _mutant. The header and
# the changed text must each occur exactly once, so that a later edit of the
# RTL stops the run here.
make_copy() {
  local source=$1
  local target=$2
  local header=$3
  local old=$4
  local new=$5
  python3 - "$source" "$target" "$header" "$old" "$new" <<'EOF'
import sys
source, target, header, old, new = sys.argv[1:6]
text = open(source).read()
if text.count(old) != 1 or text.count(header) != 1:
    sys.exit("mutation text not found exactly once in " + source)
keyword, name, rest = header.split(" ", 2)
text = text.replace(header, keyword + " " + name + "_mutant " + rest).replace(old, new)
open(target, "w").write(text)
EOF
}

echo "Making the mutated copies in $out/src"
header="module mti_row_stage #("
original="tail_cycle[i] <= tail_next && frame_next == 6'(8 + i);"
make_copy rtl/mti_row_stage.sv "$out/src/mti_row_stage_mutant.sv" "$header" "$original" \
  "tail_cycle[i] <= 1'b1 && frame_next == 6'(8 + i);" || exit 1
make_copy rtl/mti_row_stage.sv "$out/src/mti_row_stage_selftest.sv" "$header" "$original" \
  "tail_cycle[i] <= 1'b1 && frame_next == 6'(0 + i);" || exit 1

# Read position 1 of group 4 as 5, and of group 3 for the self-test
header="module mti_power ("
original="group_position[g] <= 3'(i);"
make_copy rtl/mti_power.sv "$out/src/mti_power_mutant.sv" "$header" "$original" \
  "group_position[g] <= (g == 4 && i == 1) ? 3'd5 : 3'(i);" || exit 1
make_copy rtl/mti_power.sv "$out/src/mti_power_selftest.sv" "$header" "$original" \
  "group_position[g] <= (g == 3 && i == 1) ? 3'd5 : 3'(i);" || exit 1

# Run one SBY task and compare its status with the expected one
# A proof must end in PASS. A self-test, and a miter that shows an observable
# mutant, must end in FAIL with a trace from the base case, never in UNKNOWN,
# TIMEOUT or ERROR.
failures=0

run_job() {
  local job=$1
  local task=$2
  local expected=$3
  local workdir="$root/$out/${job}_${task}"
  local begin
  local status
  local seconds
  local result

  echo "Running $job $task, expecting $expected, log $out/${job}_${task}/logfile.txt"
  begin=$(date +%s)
  (cd formal && sby -f -d "$workdir" "$job.sby" "$task" > "$workdir.log" 2>&1)
  seconds=$(( $(date +%s) - begin ))
  status=$(cat "$workdir/status" 2>/dev/null | awk '{print $1}')
  status=${status:-ERROR}

  result=ok
  if [ "$status" != "$expected" ]; then
    result=WRONG
  elif [ "$expected" = FAIL ] && ! ls "$workdir"/engine_*/trace.vcd > /dev/null 2>&1; then
    result=WRONG
  fi

  if [ "$result" != ok ]; then
    failures=$((failures + 1))
  fi

  printf '%-17s %-15s expected %-5s got %-8s %5d s  %s\n' "$job" "$task" "$expected" "$status" "$seconds" "$result" \
    | tee -a "$summary"
  grep -h "failed assertion" "$workdir/logfile.txt" 2>/dev/null | sed 's/^.*summary: */    /' | tee -a "$summary"
}

# Drivers of the inputs that the C8 harness cuts
run_job drivers proof PASS
run_job drivers selftest_row3 FAIL
run_job drivers selftest_scale FAIL

# C7, stage 3's row_out_re
run_job c7_row_edge proof PASS
run_job c7_row_edge selftest FAIL

# C8, the renormalizer's exponent3
run_job c8_exponent3 proof PASS
run_job c8_exponent3 selftest FAIL

# C10, stage 1's tail event run
run_job c10_tail_cycle proof PASS
run_job c10_tail_cycle selftest FAIL

# C6, the power unit's group 4 position
# The miter must fail, since the mutant shows at the unit's outputs when E'
# saturates. The proof holds them equal in every other cycle.
run_job c6_group_position proof PASS
run_job c6_group_position selftest FAIL
run_job c6_group_position miter FAIL

if [ "$failures" -ne 0 ]; then
  echo "FORMAL FAIL: $failures of 12 jobs ended otherwise than expected (summary in $summary)"
  exit 1
fi
echo "FORMAL PASS: 5 proofs, 6 self-tests and 1 miter as expected (summary in $summary)"
