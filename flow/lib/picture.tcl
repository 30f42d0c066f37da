# Placement dump for the layout picture

set block $::env(BLOCK)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
read_db $build_dir/3_place.odb
set chip_block [ord::get_db_block]

# Write one box a line: the kind, then the corners in database units
# A cell's kind is its group, else its register's module, else plain logic.
set file [open $build_dir/3_place.boxes w]
set die [$chip_block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$chip_block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind tap
  } elseif {[$inst getGroup] ne "NULL"} {
    set kind [[$inst getGroup] getName]
  } elseif {[regexp {^(u_[a-z_]+(_\d)?)\.} [$inst getName] -> module]} {
    set kind $module
  } else {
    set kind logic
  }
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$chip_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file
puts "Picture: wrote $build_dir/3_place.boxes"
