#!/bin/sh
# Bump feed point self-test

# Run the generator on the real database, then on three copies spoiled in a scratch folder (without M9 straps,
# without VSS straps under VSS pads, with VSS renamed), and expect it to fail on exactly those faults.
set -u
database=${BUMP_DATABASE:-build/mti_top/6_final.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "bump_sources selftest: real database $database"
if ! BUMP_DATABASE="$database" BUMP_OUTPUT="$work"/good.toml \
    openroad -no_init -exit scripts/bump_sources.tcl > "$work"/good.log 2>&1; then
  grep 'bump_sources:' "$work"/good.log
  echo "bump_sources selftest: FAIL, the real database does not pass"
  exit 1
fi
grep -E 'bump_sources: (VDD|VSS):.*points' "$work"/good.log

# Spoil a copy of the database
# spoil(name, Tcl commands on $block)
spoil() {
  cat > "$work"/$1.tcl <<EOF
read_db $database
set block [ord::get_db_block]
$2
write_db $work/$1.odb
EOF
  if ! openroad -no_init -exit "$work"/$1.tcl > "$work"/$1_write.log 2>&1 || [ ! -f "$work"/$1.odb ]; then
    cat "$work"/$1_write.log
    echo "bump_sources selftest: could not write the spoiled database $1"
    exit 1
  fi
}

# Expect the generator to fail on a spoiled copy with a given message
expect_failure() {
  echo "bump_sources selftest: $1.odb, $2"
  if BUMP_DATABASE="$work"/$1.odb BUMP_OUTPUT="$work"/$1.toml \
      openroad -no_init -exit scripts/bump_sources.tcl > "$work"/$1.log 2>&1; then
    echo "bump_sources selftest: FAIL, the generator passed $1.odb"
    exit 1
  fi
  grep 'bump_sources: FAIL' "$work"/$1.log
  if ! grep -q "bump_sources: FAIL, $3" "$work"/$1.log || [ -f "$work"/$1.toml ]; then
    echo "bump_sources selftest: FAIL, the generator failed for another reason or still wrote $1.toml"
    exit 1
  fi
}

# Remove every M9 wire of both rails
spoil no_straps '
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}'
expect_failure no_straps "M9 wires of VDD and VSS removed" "net VDD has no M9 straps"

# Remove the VSS straps that pass under a VSS pad
spoil unfed_ground '
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    set centre [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && abs(fmod($centre, 50.0) - 25.0) >= 17.0} {
      odb::dbSBox_destroy $box
    }
  }
}'
expect_failure unfed_ground "VSS straps under its pads removed" "net VSS gets no feed point"

# Rename the ground net
spoil renamed_ground '[$block findNet VSS] rename VSS_CORE'
expect_failure renamed_ground "VSS renamed to VSS_CORE" "the database has no net VSS"

echo "bump_sources selftest: PASS, all three spoiled databases were refused"
