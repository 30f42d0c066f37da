# Placement dump for the layout picture

set block $::env(BLOCK)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
# The placed database by default; PICTURE_STAGE names a later one, such as 6_final
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db $build_dir/$stage.odb
set chip_block [ord::get_db_block]

# Write one box a line: the kind, then the corners in database units
# A cell's kind is its group, else its register's module, else plain logic. The ECO stage's buffers are a kind of
# their own, and fill and decap cells are left out.
set file [open $build_dir/$stage.boxes w]
set die [$chip_block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$chip_block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match eco_buffer* [$inst getName]]} {
    set kind eco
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
puts "Picture: wrote $build_dir/$stage.boxes"
