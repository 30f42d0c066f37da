# Placement stage

# The stage runs in two sessions (PLACE_STEP global, then detail). Scan stitching edits the netlist under the timer,
# and the repair that follows needs a timing graph built afresh from the stitched database.
source flow/lib/setup.tcl
set start [clock seconds]
set step $::env(PLACE_STEP)

if {$step eq "global"} {
  load_design $build_dir/2_floorplan.odb SS
  read_constraints $::env(SDC)
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Empty the groups for global placement
  # Global placement leaves every cell of a group without a region where it stands, as a fixed cell, so the groups
  # are emptied first and filled again after it. Before this, the top's logic was never placed globally (run 015).
  set chip_block [ord::get_db_block]
  set group_members [dict create]
  if {[info exists ::env(FENCE_GLOBAL)]} {
    set fence_global $::env(FENCE_GLOBAL)
  }
  if {[info exists fence_global] && $fence_global} {
    # Fence the groups into their regions for global placement too
    foreach group [$chip_block getGroups] {
      set region [$chip_block findRegion [$group getName]]
      if {$region ne "NULL"} {
        $region addGroup $group
      }
    }
  } else {
    foreach group [$chip_block getGroups] {
      set members [$group getInsts]
      dict set group_members [$group getName] $members
      foreach inst $members {
        $group removeInst $inst
      }
    }
  }

  # Place globally
  global_placement {*}$global_placement_options -density $place_density
  dict for {name members} $group_members {
    set group [$chip_block findGroup $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
  source flow/lib/scan_stitch.tcl
  check_timing_setup
  estimate_parasitics -placement
  timing_summary "Global placement"
  report_design_area
  write_db $build_dir/3_1_global.odb
  puts [format "Global placement: %d s" [expr {[clock seconds] - $start}]]
  exit
}

load_design $build_dir/3_1_global.odb SS
set chip_block [ord::get_db_block]

# Remove tie cells that the stitching left without loads
foreach inst [$chip_block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    puts "Removing unloaded tie cell [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fence the groups into their regions, or draw them in
# Global placement runs without the fences, since its regions diverge (GPL-0305). Each cell that it left outside its
# group's region is moved to the nearest point of the region that holds the whole cell (setup.tcl). With fence_groups
# the groups then fence every legalization; the fenced legalizer's search for group cells took over ten minutes at the
# top, so there the groups are drawn in by this move alone, before and after each legalization that ends a stage.
if {[info exists ::env(FENCE_GROUPS)]} {
  set fence_groups $::env(FENCE_GROUPS)
}
if {[info exists ::env(SNAP_GROUPS)]} {
  set snap_groups $::env(SNAP_GROUPS)
}
foreach group [$chip_block getGroups] {
  set region [$chip_block findRegion [$group getName]]
  if {$fence_groups && $region ne "NULL"} {
    $region addGroup $group
  }
}
if {$fence_groups || ([info exists snap_groups] && $snap_groups)} {
  lassign [snap_groups_into_regions] moved distance
  puts [format "Placed: %d cells moved into their regions before legalization, %.0f um in all" $moved $distance]
}

# Block the macros and their halos
# The blockages come only now, because global placement counts every blockage as fixed area inside each region and
# then diverges (GPL-0302, GPL-0304).
set halo [expr {round($macro_halo * [$chip_block getDbUnitsPerMicron])}]
foreach inst [$chip_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $chip_block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# Legalize the global placement into the regions
# Where the groups are drawn in without fences, legalization pushes some cells out of the narrow regions again: they
# are drawn in once more and legalized again.
legalize_in_regions

# Give every tie load a tie cell of its own nearby, where the block asks for it
if {[info exists tie_separation]} {
  foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation $tie_separation -max_fanout 1 [get_lib_pins */$port]
  }
}

# Drive each class of outputs for its load
# Where the block gives a buffer for each class of outputs, every output gets one at its pin before repair, so that
# repair sees the outputs driven as the top loads them. buffer_ports leaves a port that a buffer drives already, such
# as a constant's, and that buffer is sized and moved instead. An output in no class stops the stage.
if {[info exists output_buffers]} {
  set class_cells [dict create]
  foreach {buses cell} $output_buffers {
    foreach bus $buses {
      foreach port [bus_ports $bus] {
        dict set class_cells $port $cell
      }
    }
  }
  set unclassed {}
  foreach port [get_ports -filter "direction == output"] {
    if {![dict exists $class_cells [get_full_name $port]]} {
      lappend unclassed [get_full_name $port]
    }
  }
  if {[llength $unclassed]} {
    error "[llength $unclassed] outputs in no output buffer class: [lrange $unclassed 0 9]"
  }
  buffer_ports -outputs -buffer_cell [lindex $output_buffers 1]

  # Size each port's buffer for its class and stand it at the core's edge beside the pin
  set core [$chip_block getCoreArea]
  set class_counts [dict create]
  dict for {port cell} $class_cells {
    set bterm [$chip_block findBTerm $port]
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [llength [$net getITerms]] != 1} {
      error "$port is not driven by a buffer of its own"
    }
    set buffer [$driver getInst]
    if {[[$buffer getMaster] getName] ne $cell} {
      replace_cell [$buffer getName] $cell
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {[$pin_box xMin] <= [$core xMin] ? [$core xMin] : [$core xMax] - $width}]
    set y [expr {max([$core yMin], min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax] - $height))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict incr class_counts $cell
  }
  dict for {cell count} $class_counts {
    puts "Port buffers: $count outputs driven by $cell at their pins"
  }
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design {*}$repair_design_options
estimate_parasitics -placement

# Buffer the ports
# Every input but the clocks gets a buffer of its own in front of its loads, as the port buffer check asks, and so
# does every output where the block asks for it. Hold repair gave most inputs one, but not the reset, which meets the
# two flops of the reset synchronizer (run 010), or the read data bits that meet a gate (run 013).
if {[info exists port_buffer_cell]} {
  set buffered 0
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $unbuffered_ports} {
      continue
    }
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -load_pins $loads -buffer_name input_buffer \
      -net_name input_buffered
    incr buffered
  }
  puts "Port buffers: $buffered inputs buffered"
  if {[info exists buffer_outputs] && $buffer_outputs} {
    buffer_ports -outputs -buffer_cell $port_buffer_cell
  }
  estimate_parasitics -placement
}

# Move repair buffers off the macros
# repair_design puts buffers along the wires, over the tiles too. Each one is moved to the nearest edge of the
# macro's blockage first, so that legalization searches only nearby.
set blocked [lmap blockage [$chip_block getBlockages] {$blockage getBBox}]
set moved 0
foreach inst [$chip_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area $blocked {
    if {$x <= [$area xMin] || $x >= [$area xMax] || $y <= [$area yMin] || $y >= [$area yMax]} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$area xMin]}] [expr {[$area xMin] - [$box getDX]}] [$box yMin]] \
      [list [expr {[$area xMax] - $x}] [$area xMax] [$box yMin]] \
      [list [expr {$y - [$area yMin]}] [$box xMin] [expr {[$area yMin] - [$box getDY]}]] \
      [list [expr {[$area yMax] - $y}] [$box xMin] [$area yMax]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
    break
  }
}
puts "Repair buffers moved off the macros: $moved"

# Repair setup where the block asks for it
# The top's long nets between the bands and the tiles need sizing and buffering for timing, not only for slew.
if {[info exists place_repair_timing] && $place_repair_timing} {
  repair_timing -setup -repair_tns 100 -max_passes 100
}

# Legalize the repair buffers
legalize_in_regions
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
write_db $build_dir/3_place.odb
puts [format "Detailed placement: %d s" [expr {[clock seconds] - $start}]]

source flow/lib/report_place.tcl
