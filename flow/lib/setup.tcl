# Flow setup and design loading

set block $::env(BLOCK)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
file mkdir $build_dir/reports

# Pin the thread count
# The machine is shared, so every run takes the same fixed share.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_tags {L R SL}
set cell_lefs {}
foreach tag $threshold_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set site asap7sc7p5t
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Block settings
set macro_lefs {}
set macro_libs {}
set macro_halo 0
set fence_groups 0
set repair_design_options {}
set detailed_placement_options {}
source flow/$block/setup.tcl

# List the Liberty files of one corner
proc corner_libraries {corner} {
  global platform_dir threshold_tags macro_libs
  set files {}
  foreach tag $threshold_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_2*]] 0]
    }
  }
  foreach lib $macro_libs {
    lappend files [string map [list %CORNER% [string tolower $corner]] $lib]
  }
  return [lsort -unique $files]
}

# Read libraries and the design
# A stage gives a netlist (floorplan) or a database (later stages), and the corner to time at.
proc load_design {source corner} {
  global tech_lef cell_lefs macro_lefs block platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $source
    link_design $block
  }
  source $platform_dir/setRC.tcl
}

# Report setup timing in one line
proc timing_summary {label} {
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  if {abs($wns) > 1e12} {
    puts [format "%-24s no constrained paths" $label]
  } else {
    puts [format "%-24s WNS %8.1f ps   TNS %10.1f ps" $label $wns $tns]
  }
}

# Give a site's width in um
proc site_width {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return [expr {[$site getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    }
  }
  error "no site $name"
}

# Sum the synthesized cell area in um2
proc design_cell_area {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Make routing tracks with the row-bound grids moved up with the rows
# The kit's M1 and M2 grids assume rows that start at y = 0; every other grid stays as the kit draws it.
proc make_block_tracks {row_origin} {
  global platform_dir
  set file [open $platform_dir/openRoad/make_tracks.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {![regexp {^make_tracks\s+(\S+)\s+(.*)$} $line -> layer options]} {
      continue
    }
    if {$layer in {M1 M2}} {
      set y_offset [expr {[dict get $options -y_offset] + $row_origin}]
      dict set options -y_offset [format %.3f $y_offset]
    }
    make_tracks $layer {*}$options
  }
}

# List the ports of a bus, lowest bit first
proc bus_ports {bus} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus || ([regexp {^(.*)\[\d+\]$} $name -> base] && $base eq $bus)} {
      lappend ports $name
    }
  }
  if {![llength $ports]} {
    error "no port matches $bus"
  }
  return [lsort -command compare_ports $ports]
}

proc port_index {port} {
  if {[regexp {\[(\d+)\]$} $port -> index]} {
    return $index
  }
  return ""
}

proc compare_ports {a b} {
  set index_a [port_index $a]
  set index_b [port_index $b]
  if {$index_a eq "" || $index_b eq ""} {
    return [string compare $a $b]
  }
  return [expr {$index_a - $index_b}]
}

# Give the y of a macro pin's first shape in um
proc master_pin_y {master pin} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "[$master getName] has no pin $pin"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Reserve the free track nearest to a position for a pin
# West and east pins take horizontal tracks at a y, south and north pins vertical tracks at an x. A track is free when
# no pin holds it or its neighbours within gap tracks, and no supply wire of that layer covers it, so that a pin never
# sits in line with a strap.
proc reserve_pin_slot {side layer position port gap} {
  global pin_slots
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set vertical [expr {$side in {south north}}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set count [llength $tracks]
  set nearest [expr {round(($position * $dbu - $first) / double($pitch))}]
  set blocked [supply_spans $layer $vertical]
  set best ""
  for {set step 0} {$step < $count && $best eq ""} {incr step} {
    foreach i [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
      if {$i < 0 || $i >= $count || [dict exists $pin_slots $side $layer $i]} {
        continue
      }
      set track [lindex $tracks $i]
      set free 1
      foreach span $blocked {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best $i
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free $layer track on the $side edge for $port"
  }
  for {set i [expr {$best - $gap}]} {$i <= $best + $gap} {incr i} {
    dict set pin_slots $side $layer $i ""
  }
  dict set pin_slots $side $layer $best $port
  dict set pin_slots ports $port [list $side $layer [lindex $tracks $best]]
}

# Give the spans of supply wires on a layer across its tracks, widened by the layer's clearance
proc supply_spans {layer vertical} {
  global supply_span_cache
  if {[info exists supply_span_cache($layer)]} {
    return $supply_span_cache($layer)
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set clearance [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} {
          continue
        }
        if {$vertical} {
          lappend spans [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        } else {
          lappend spans [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
        }
      }
    }
  }
  set supply_span_cache($layer) [lsort -unique $spans]
  return $supply_span_cache($layer)
}

# Place every reserved pin on its edge
proc place_reserved_pins {die_width {die_height 0}} {
  global pin_slots
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0.240
  dict for {port slot} [dict get $pin_slots ports] {
    lassign $slot side layer track
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set track [expr {$track / double($dbu)}]
    switch $side {
      west {
        set location [list [expr {$length / 2}] $track]
        set size [list $length $width]
      }
      east {
        set location [list [expr {$die_width - $length / 2}] $track]
        set size [list $length $width]
      }
      south {
        set location [list $track [expr {$length / 2}]]
        set size [list $width $length]
      }
      north {
        set location [list $track [expr {$die_height - $length / 2}]]
        set size [list $width $length]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# Read the SDC and catch constraints that match nothing
# The timer only warns about a name that matches nothing. In a strict run (FLOW_STRICT=1) any such warning stops the
# stage; otherwise it is listed in reports/sdc_warnings.txt.
proc read_constraints {sdc} {
  global build_dir
  tee -variable messages [list read_sdc $sdc]
  set warnings [lsearch -all -inline -regexp [split $messages \n] {(WARNING|ERROR) STA}]
  set file [open $build_dir/reports/sdc_warnings.txt w]
  puts $file [join $warnings \n]
  close $file
  puts "SDC $sdc: [llength $warnings] warnings"
  if {[llength $warnings] && [info exists ::env(FLOW_STRICT)] && $::env(FLOW_STRICT)} {
    error "the SDC has [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Check that every supply pin is on a supply net and that each grid holds together
proc check_supplies {{mode placed}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    if {$mode eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "Supplies: every supply pin connected, VDD and VSS grids checked"
}

# Check the constraints for unconstrained endpoints, unclocked registers and loops
# In a strict run (FLOW_STRICT=1) any finding stops the stage.
proc check_timing_setup {} {
  global build_dir
  tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}
  set file [open $build_dir/reports/check_setup.txt w]
  puts $file $messages
  close $file
  set findings [lsearch -all -inline -regexp [split $messages \n] {\S}]
  puts "check_setup: [llength $findings] lines, see $build_dir/reports/check_setup.txt"
  if {[llength $findings] && [info exists ::env(FLOW_STRICT)] && $::env(FLOW_STRICT)} {
    error "check_setup is not clean: [lindex $findings 0]"
  }
}

# Check that every macro is fixed inside the core, on the manufacturing grid, and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
      lappend faults "[$macro getName] leaves the core"
    }
    if {[$box xMin] % max($grid, 1) || [$box yMin] % max($grid, 1)} {
      lappend faults "[$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
          [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend faults "[$macro getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join [lrange $faults 0 9] {; }]"
  }
  puts "Macros: [llength $macros] fixed in the core, on grid and apart"
}

# Draw the module groups into their regions
# Each member of a group that stands outside its group's region is moved to the nearest point of the region that holds
# the whole cell. Gives the number of cells moved and their distance in um.
proc snap_groups_into_regions {{inset_um 0}} {
  set chip_block [ord::get_db_block]
  set inset [expr {round($inset_um * [$chip_block getDbUnitsPerMicron])}]
  # The site grid, so that a moved cell lands on a site inside its region and legalization keeps it there
  set row [lindex [$chip_block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set origin_x [[$row getBBox] xMin]
  set origin_y [[$row getBBox] yMin]
  set moved 0
  set moved_distance 0.0
  foreach group [$chip_block getGroups] {
    set region [$chip_block findRegion [$group getName]]
    if {$region eq "NULL"} {
      continue
    }
    set boxes [$region getBoundaries]
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set width [$box getDX]
      set height [$box getDY]
      set best ""
      set best_distance -1
      foreach region_box $boxes {
        # The nearest site origin that puts the whole cell inside this box, inset from its edges where it is wide
        # enough, so that legalization, looking for a free site nearby, finds one inside
        set x0 [expr {[$region_box xMin] + $inset}]
        set x1 [expr {[$region_box xMax] - $inset}]
        set y0 [expr {[$region_box yMin] + $inset}]
        set y1 [expr {[$region_box yMax] - $inset}]
        if {$x1 - $x0 < $width} {
          set x0 [$region_box xMin]
          set x1 [$region_box xMax]
        }
        if {$y1 - $y0 < $height} {
          set y0 [$region_box yMin]
          set y1 [$region_box yMax]
        }
        set x_low [expr {$origin_x + int(ceil(($x0 - $origin_x) / double($site_width))) * $site_width}]
        set x_high [expr {$origin_x + int(floor(($x1 - $width - $origin_x) / double($site_width))) * $site_width}]
        set y_low [expr {$origin_y + int(ceil(($y0 - $origin_y) / double($row_height))) * $row_height}]
        set y_high [expr {$origin_y + int(floor(($y1 - $height - $origin_y) / double($row_height))) * $row_height}]
        if {$x_low > $x_high || $y_low > $y_high} {
          continue
        }
        set x [expr {min(max([$box xMin], $x_low), $x_high)}]
        set y [expr {min(max([$box yMin], $y_low), $y_high)}]
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
      # A cell inside its region stays where it is, even off the site grid
      set inside 0
      foreach region_box $boxes {
        if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
            [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
          set inside 1
        }
      }
      if {!$inside && $best ne ""} {
        $inst setLocation {*}$best
        incr moved
        set moved_distance [expr {$moved_distance + $best_distance / double([$chip_block getDbUnitsPerMicron])}]
      }
    }
  }
  return [list $moved $moved_distance]
}

# Legalize, and where the block draws its groups into their regions without fences, draw in the members that
# legalization pushed out and legalize again, up to three rounds, each further inside the regions (0, 1 and 3 um)
proc legalize_in_regions {} {
  detailed_placement {*}$::detailed_placement_options
  if {[info exists ::env(SNAP_GROUPS)]} {
    set ::snap_groups $::env(SNAP_GROUPS)
  }
  if {$::fence_groups || ![info exists ::snap_groups] || !$::snap_groups} {
    return
  }
  foreach inset {0 1 3} {
    lassign [snap_groups_into_regions $inset] moved distance
    puts [format "Placed: %d group cells drawn into their regions, %.0f um in all" $moved $distance]
    if {!$moved} {
      break
    }
    detailed_placement {*}$::detailed_placement_options
  }
}
