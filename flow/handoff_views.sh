#!/usr/bin/env bash
# Hand-off views of one level
# handoff_views.sh LEVEL RUN BUILD_DIR GDS
set -euo pipefail
level=$1
run=$2
build=$3
gds=$4
views=build/views/$level
logs=build/views/logs
jobs=${VIEWS_JOBS:-3}
python=${PYTHON_EXE:-python3}
openroad=${OPENROAD:-openroad}

# Start from an empty folder
rm -rf "$views"
mkdir -p "$views" "$logs"
echo "Views: $level from run $run into $views"

# Copy the flow's abstract, timing views, layout and netlist
sources=()
copy() {
  if [ ! -f "$1" ]; then
    echo "Views: FAIL, missing $1"
    exit 1
  fi
  cp "$1" "$views/$2"
  sources+=(--source "$2=$1")
}
copy "$build/views/$level.lef" "$level.lef"
for corner in ss tt ff; do
  copy "$build/views/${level}_$corner.lib" "${level}_$corner.lib"
done
copy "$gds" "$level.gds"
copy "$build/6_final.v" "$level.v"

# Copy sign-off's parasitics of every corner that it times
corners=$("$python" scripts/views_manifest.py corners "signoff/$level.toml")
echo "Views: sign-off corners of $level: $corners"
for corner in $corners; do
  copy "build/signoff/$level/parasitics/$corner.spef" "${level}_${corner,,}.spef"
done

# Take the constraints from the working tree, or from a commit (CONSTRAINTS_REV)
constraints=constraints
if [ -n "${CONSTRAINTS_REV:-}" ]; then
  constraints=$logs/constraints_$level
  mkdir -p "$constraints"
  for mode in func shift; do
    git show "$CONSTRAINTS_REV:constraints/${level}_$mode.sdc" > "$constraints/${level}_$mode.sdc"
  done
  echo "Views: constraints of $level from $CONSTRAINTS_REV"
fi

# Check that the database, layout and constraints are those that sign-off read
"$python" scripts/views_manifest.py signed "signoff/$level.toml" "build/signoff/$level/report.json" --level "$level" \
  --build "$build" --constraints "$constraints"

# Write the netlist with supplies and each mode's SDC at each corner, a few OpenROAD sessions at a time
# Each session takes one thread. The first one also writes the netlist with supply pins.
sessions=()
for mode in func shift; do
  for corner in $corners; do
    sessions+=("$mode $corner")
    sdc="${level}_${mode}_${corner,,}.sdc"
    origin="constraints/${level}_$mode.sdc${CONSTRAINTS_REV:+ of $CONSTRAINTS_REV}"
    sources+=(--source "$sdc=write_sdc of $origin on $build/6_final.odb, $corner SPEF")
  done
done
sources+=(--source "${level}_pwr.v=write_verilog -include_pwr_gnd of $build/6_final.odb")
first=${sessions[0]}
export level run build views logs openroad first constraints CONSTRAINTS_REV
printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -L 1 bash -c '
  mode=$0 corner=$1
  log=$logs/${level}_${mode}_${corner,,}.log
  extra=()
  if [ "$mode $corner" = "$first" ]; then
    extra=(SUPPLY_NETLIST=$views/${level}_pwr.v)
  fi
  if ! env BLOCK=$level BUILD_DIR=$build THREADS=1 MODE=$mode CORNER=$corner RUN=$run \
      SPEF=build/signoff/$level/parasitics/$corner.spef SDC_IN=$constraints/${level}_$mode.sdc \
      SDC_ORIGIN="constraints/${level}_$mode.sdc${CONSTRAINTS_REV:+ of $CONSTRAINTS_REV}" \
      SDC_OUT=$views/${level}_${mode}_${corner,,}.sdc "${extra[@]}" \
      $openroad -no_init -exit flow/handoff_views.tcl > $log 2>&1; then
    grep -E "^Views: FAIL|ERROR" $log | head -3
    echo "Views: FAIL, $level $mode at $corner, log $log"
    exit 1
  fi
  grep -E "^Views: wrote" $log
'
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  if [ ! -s "$views/${level}_${mode}_${corner,,}.sdc" ]; then
    echo "Views: FAIL, no SDC of $mode at $corner"
    exit 1
  fi
done
if [ ! -s "$views/${level}_pwr.v" ]; then
  echo "Views: FAIL, no netlist with supplies"
  exit 1
fi

# List every file with its run, commit and checksum
"$python" scripts/views_manifest.py write "$views" --level "$level" --run "$run" "${sources[@]}"
