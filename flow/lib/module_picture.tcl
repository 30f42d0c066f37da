# Module dump for the tile picture

set block $::env(BLOCK)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_final"}]
set boxes_file [expr {[info exists ::env(BOXES)] ? $::env(BOXES) : "$build_dir/$stage.modules"}]
set_thread_count 1
read_db $build_dir/$stage.odb
set chip_block [ord::get_db_block]

# Read the loop register pattern from the block's settings
set settings [interp create]
$settings eval [list set platform_dir $::env(FLOW_HOME)/platforms/asap7]
$settings eval [list source flow/$block/setup.tcl]
set loop_pattern [$settings eval {expr {[info exists loop_register_pattern] ? $loop_register_pattern : ""}}]
interp delete $settings
if {$loop_pattern eq ""} {
  error "flow/$block/setup.tcl sets no loop_register_pattern"
}

# Modules drawn in colour besides the CORDIC units, by instance name
set module_patterns {
  scaler {^(u_stage_\d+\.u_scaler)\.}
  power  {^(u_power)\.}
}

# Ports that lead to the reset synchronizer and the scan chains, not to port registers
set skipped_ports {core_clk core_rst_n scan_en scan_in scan_out}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Tell synthesized cells from the flow's
# Yosys names its gates _N_ and its registers after their signals, with a $ suffix or a u_ hierarchy. Every other
# name was given by the flow: port, hold and repair buffers and the clock tree.
proc synthesized {name} {
  return [regexp {^_\d+_$|\$|^u_} $name]
}

# Find the CORDIC units
# A unit is the hierarchy that holds loop registers, as in the flat timing script.
set units {}
set cells {}
foreach inst [$chip_block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  lappend cells $inst
  set name [plain_name $inst]
  if {[regexp -- "^(?:$loop_pattern)\$" $name]} {
    set unit [regsub {\.[^.]*$} [lindex [split $name \$] 0] ""]
    if {$unit ni $units} {
      lappend units $unit
    }
  }
}
set units [lsort -dictionary $units]
puts "Module picture: [llength $units] CORDIC units matched by $loop_pattern"
if {![llength $units]} {
  error "no register matches the loop register pattern"
}

proc module_of {name} {
  global units module_patterns
  foreach unit $units {
    if {[string first "$unit." $name] == 0} {
      return cordic:$unit
    }
  }
  foreach {kind pattern} $module_patterns {
    if {[regexp -- $pattern $name -> instance]} {
      return $kind:$instance
    }
  }
  return logic
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

# Tell a register's data inputs from its clock and scan pins
proc data_input {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$iterm isInputSignal] && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {SE SI}}]
}

# Only the reset synchronizer has registers with an asynchronous reset
proc synchronizer {inst} {
  return [expr {[[$inst getMaster] findMTerm RESETN] ne "NULL" || [[$inst getMaster] findMTerm SETN] ne "NULL"}]
}

# Walk from a port to its registers
# The walk passes the flow's buffers and at most two synthesized gates: the reset AND, or the AND3 and AO21 of the
# read data's load enable.
set port_gates 2
proc port_registers {net direction gates} {
  global port_gates
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    if {[is_register $inst]} {
      if {($direction eq "out" || [data_input $iterm]) && ![synchronizer $inst]} {
        lappend found $inst
      }
      continue
    }
    set next_gates [expr {[synthesized [plain_name $inst]] ? $gates + 1 : $gates}]
    if {$next_gates > $port_gates} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || ($direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal])} {
        continue
      }
      lappend found {*}[port_registers $other_net $direction $next_gates]
    }
  }
  return $found
}

set port_count 0
foreach bterm [$chip_block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [regsub {\[\d+\]$} [$bterm getName] ""] in $skipped_ports ||
      $net eq "NULL"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach inst [port_registers $net $direction 0] {
    set port_register($inst) 1
  }
  incr port_count
}
puts "Module picture: [array size port_register] port registers behind $port_count ports"

# Give each register its module
# The frontier counts the paths into each net from each module.
set labels [dict create]
set frontier [dict create]
foreach inst $cells {
  if {![is_register $inst]} {
    continue
  }
  set module [module_of [plain_name $inst]]
  dict set labels $inst $module
  foreach iterm [$inst getITerms] {
    if {[data_input $iterm] && [$iterm getNet] ne "NULL"} {
      dict incr frontier [list [$iterm getNet] $module]
    }
  }
}

# Give each synthesized gate the module of the nearest register that it feeds
# The netlist is flat, so a gate's module is read from the registers downstream. The walk goes backward from every
# register's data inputs one gate level at a time, through the flow's buffers, and a gate reached from several
# modules in the same level takes the module with the most paths.
while {[dict size $frontier]} {
  set votes [dict create]
  dict for {key paths} $frontier {
    lassign $key net module
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![dict exists $labels $inst]} {
        set count [expr {[dict exists $votes $inst $module] ? [dict get $votes $inst $module] : 0}]
        dict set votes $inst $module [expr {$count + $paths}]
      }
    }
  }
  set frontier [dict create]
  dict for {inst counts} $votes {
    set module [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    dict set labels $inst $module
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict incr frontier [list [$iterm getNet] $module] [dict get $counts $module]
      }
    }
  }
}

# Write one box a line: the kind, then the corners in database units
# Registers next to the pins are drawn as port registers whatever their module, and the flow's cells as added.
set file [open $boxes_file w]
puts $file "# Generated by flow/lib/module_picture.tcl from $build_dir/$stage.odb"
puts $file "block $block"
puts $file "database $build_dir/$stage.odb"
set die [$chip_block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set counts [dict create]
foreach inst $cells {
  set box [$inst getBBox]
  if {[info exists port_register($inst)]} {
    set kind port
  } elseif {![synthesized [plain_name $inst]]} {
    set kind added
  } elseif {[dict exists $labels $inst]} {
    set kind [dict get $labels $inst]
  } else {
    set kind logic
  }
  dict incr counts [lindex [split $kind :] 0]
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
puts "Module picture: cells by kind: $counts"
puts "Module picture: wrote $boxes_file"
