# ECO stage on the routed database
#
# Reads 5_route.odb, extracts it with the kit's rules, and buffers every signal net whose slew at SS is over the
# block's ECO target (eco_max_slew_ps) at one of its pins. A net driven by a tile or SRAM output pin gets a buffer for
# all its loads just outside the macro's edge nearest the pin, and so does a net whose standard-cell driver's own
# output slew is over eco_resistive_share of the worst (a weak driver), beside the cell. Any other net's wire is
# resistive: it gets a repeater halfway to its farthest load, which takes the loads farther than that from the
# driver. The changed nets are routed again in the global router's incremental mode, and the detailed route is done
# again (see below). Where the block sets eco_hold_margin_ps, each endpoint under that hold slack at FF gets delay
# cells on its hold path, where setup has room for them. The stage writes 5_3_eco.odb, which the final
# stage reads, and the nets over the target before and after it to reports/5_3_eco_before.rpt and
# reports/5_3_eco_after.rpt.
#
# Blocks that set no eco_max_slew_ps pass 5_route.odb through unchanged.
#
# With ECO_PASS=hold the script runs again on 5_3_eco.odb and writes 5_4_hold.odb. It buffers nothing, and pads only
# the hold misses that remain on the extraction of the ECO's route, then routes again. A slew buffer changes the paths
# through its net, also a scan path that shares it, and the search before the buffers cannot see that: in run 040 a
# buffer shortened one scan path into u_merge.half_result[37] by about 17 ps, and the top missed hold at FF by 15.3 ps
# after the ECO (design review C12). Blocks that set no eco_hold_margin_ps, or whose ECO left no miss, pass
# 5_3_eco.odb through unchanged.

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/$block/route.tcl
set start [clock seconds]
set ::clock_tree_built 1

# Choose the pass
set hold_pass [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) eq "hold"}]
set eco_input [expr {$hold_pass ? "5_3_eco.odb" : "5_route.odb"}]
set eco_output [expr {$hold_pass ? "5_4_hold.odb" : "5_3_eco.odb"}]
set eco_stem [expr {$hold_pass ? "5_4_hold" : "5_3_eco"}]
set eco_label [expr {$hold_pass ? "Hold ECO" : "ECO"}]

load_design_corners $build_dir/$eco_input {SS FF}
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]
read_constraints $::env(SDC)
set_dont_use $dont_use_cells

if {![info exists eco_max_slew_ps]} {
  puts "$eco_label: the block sets no ECO target; $eco_input passes through unchanged"
  write_db $build_dir/$eco_output
  exit
}
if {$hold_pass && ![info exists eco_hold_margin_ps]} {
  puts "$eco_label: the block sets no hold margin; $eco_input passes through unchanged"
  write_db $build_dir/$eco_output
  exit
}

# Extract the routed database as the final stage does, and read the constraints again on it
proc eco_extract {label} {
  global platform_dir build_dir eco_stem
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/reports/${eco_stem}_$label.spef
  read_spef $build_dir/reports/${eco_stem}_$label.spef
  read_constraints $::env(SDC)
}

# Signal nets with a pin over the target at SS, worst first
# Clock nets are left to the tree: one over the target stops the stage.
proc eco_slew_nets {target} {
  set clock_pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set rows {}
  foreach net [get_nets *] {
    set worst 0.0
    set worst_pin ""
    set pins [get_pins -quiet -of_objects $net]
    foreach pin $pins {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst <= $target} {
      continue
    }
    foreach pin $pins {
      if {[dict exists $clock_pins [get_full_name $pin]]} {
        error "ECO: clock net [get_full_name $net] has [format %.1f $worst] ps at $worst_pin"
      }
    }
    lappend rows [list $worst [get_full_name $net] $worst_pin [sta::sta_to_db_net $net]]
  }
  return [lsort -real -decreasing -index 0 $rows]
}

proc eco_report {label rows} {
  global build_dir eco_stem
  set file [open $build_dir/reports/${eco_stem}_$label.rpt w]
  puts $file [format "%-10s %-50s %s" "slew (ps)" net pin]
  foreach row $rows {
    puts $file [format "%-10.1f %-50s %s" {*}[lrange $row 0 2]]
  }
  close $file
}

eco_extract before
corner_summary [expr {$hold_pass ? "ECO routed, extracted" : "Routed, extracted"}]
set rows [eco_slew_nets $eco_max_slew_ps]
eco_report before $rows
puts [format "$eco_label: %d nets over %.0f ps at SS before the ECO" [llength $rows] $eco_max_slew_ps]
if {$hold_pass} {
  set rows {}
} elseif {![llength $rows]} {
  write_db $build_dir/$eco_output
  puts [format "ECO: nothing to do, %d s" [expr {[clock seconds] - $start}]]
  exit
}

# Hold misses short of the ECO's hold margin at FF, in the block's functional constraints
# The registers that take a tile's handshake outputs get the boundary margins first (corners.tcl). Each miss gets its
# delay cells in front of the last input pin on its worst hold path whose setup slack at SS can take them (about
# eco_hold_cell_setup_ps each and 20 ps to spare), so that a register whose hold path shares its last gates with a
# setup-critical path (run 022: out_ready into the merge's output registers, -3.8 ps of setup with the cell at the D
# pin) is padded on the short branch alone. Gives pin names with the number of delay cells for each; a miss without
# such a pin is reported and left.
proc eco_hold_pins {margin} {
  global eco_hold_cell_ps eco_hold_cell_setup_ps
  apply_boundary_hold_margins

  # Collect each miss's path before any slack query, which frees the path list
  set misses {}
  foreach path [find_timing_paths -corner ff -path_delay min -slack_max $margin -group_path_count 10000 \
      -endpoint_path_count 1] {
    set inputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input" && [llength [get_cells -quiet -of_objects $pin]] &&
          ![get_property [get_cells -of_objects $pin] is_hierarchical]} {
        lappend inputs [get_full_name $pin]
      }
    }
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $inputs]
  }

  # Choose the pin of each miss, from its endpoint back
  set needs [dict create]
  foreach miss $misses {
    lassign $miss endpoint slack inputs
    set cells [expr {int(ceil(($margin - $slack) / $eco_hold_cell_ps))}]
    set chosen ""
    foreach name [lreverse $inputs] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      if {[get_property $pin slack_max] >= $cells * $eco_hold_cell_setup_ps + 20.0} {
        set chosen $name
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "ECO: hold endpoint %s (%.1f ps) has no pin on its path with setup slack for %d delay cells; left \
as it is" $endpoint $slack $cells]
      continue
    }
    if {![dict exists $needs $chosen] || [dict get $needs $chosen] < $cells} {
      dict set needs $chosen $cells
    }
  }
  return $needs
}

# Where a buffer for this driver goes, in database units
# A pin on a macro's edge gets its buffer 2 um outside the edge nearest the pin.
proc eco_buffer_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set gap [expr {2 * $dbu}]
    set moves [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Find the hold misses on the routed extraction, before any change
if {[info exists eco_hold_margin_ps]} {
  set hold_endpoints [eco_hold_pins $eco_hold_margin_ps]
} else {
  set hold_endpoints {}
}
puts [format "$eco_label: %d pins to pad for hold misses short of %s ps at FF" [expr {[llength $hold_endpoints] / 2}] \
  [expr {[info exists eco_hold_margin_ps] ? $eco_hold_margin_ps : "no margin"}]]
if {$hold_pass && ![llength $hold_endpoints]} {
  write_db $build_dir/$eco_output
  puts [format "$eco_label: nothing to do, %d s" [expr {[clock seconds] - $start}]]
  exit
}

# Record every cell's place, to find any cell that legalization moves
set places [dict create]
foreach inst [$chip_block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Insert the buffers
global_route -start_incremental
set changed_nets {}
set targets {}
set buffered 0
set beside 0
set halfway 0
if {![info exists eco_resistive_share]} {
  set eco_resistive_share 0.6
}
foreach row $rows {
  lassign $row slew net_name pin_name net
  set net_name [$net getName]
  set driver ""
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $pin $iterm]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    puts "ECO: $net_name has no cell driver or no cell load ([format %.1f $slew] ps at $pin_name); left as it is"
    continue
  }
  if {[[[$driver getInst] getMaster] isBlock] || $driver_slew > $eco_resistive_share * $slew} {
    # The driver is weak for its load: a macro's output pin, or a cell whose own output is already slow. The buffer
    # takes every load, beside the driver (for a macro pin, just outside its edge).
    lassign [eco_buffer_location $driver] x y
    set load_pins {}
    incr beside
  } else {
    # The wire is resistive: the driver's output is fast but its far loads are slow. A repeater halfway to the
    # farthest load takes the loads beyond it.
    incr halfway
    lassign [$driver getAvgXY] found dx dy
    set far 0
    foreach load $loads {
      lassign [[lindex $load 1] getAvgXY] found lx ly
      set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
      if {$distance >= $far} {
        set far $distance
        set x [expr {($dx + $lx) / 2}]
        set y [expr {($dy + $ly) / 2}]
      }
    }
    set load_pins {}
    foreach load $loads {
      lassign [[lindex $load 1] getAvgXY] found lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > $far / 2} {
        lappend load_pins [lindex $load 0]
      }
    }
  }
  set options [list -buffer_cell $eco_buffer_cell -net $net_name \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_buffer -net_name eco_net]
  if {[llength $load_pins]} {
    lappend options -load_pins $load_pins
  }
  insert_buffer {*}$options
  lappend changed_nets $net_name [[$driver getNet] getName]
  lappend targets [list $x $y]
  incr buffered
}
puts "ECO: $buffered buffers inserted, $beside beside their drivers and $halfway halfway along resistive wires"

# Put delay cells in front of the hold endpoints
# Each goes beside its endpoint pin; a chain of them for an endpoint that needs more than one. The delay cells are
# barred with the other xp cells, so they are freed for this alone.
set delay_cells 0
set hold_targets {}
if {[llength $hold_endpoints]} {
  unset_dont_use [get_lib_cells */$eco_hold_cell]
}
foreach {name cells} $hold_endpoints {
  for {set cell 0} {$cell < $cells} {incr cell} {
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [eco_buffer_location $iterm] x y
    }
    insert_buffer -buffer_cell $eco_hold_cell -net $net -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_hold -net_name eco_hold_net
    lappend changed_nets $net
    lappend hold_targets [list $x $y]
    incr delay_cells
  }
}
set_dont_use $dont_use_cells
puts "ECO: $delay_cells delay cells in front of [expr {[llength $hold_endpoints] / 2}] pins"

# Legalize the buffers into free sites
# Every placed cell is held (FIRM) while the buffers are legalized, so that the clock tree and the routed logic stay
# where they are; a cell that moves anyway has its nets counted as changed.
set held {}
foreach inst [$chip_block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement {*}$detailed_placement_options
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$chip_block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets [$net getName]
    }
  }
}
puts "ECO: $moved placed cells moved by legalization"

# How far legalization took each buffer from its planned place
# The buffers are named in the order they were inserted.
set buffers {}
set hold_cells {}
foreach inst [$chip_block getInsts] {
  if {![dict exists $places [$inst getName]] && [string match eco_buffer* [$inst getName]]} {
    lappend buffers [list [regsub {^eco_buffer} [$inst getName] {}] $inst]
  }
  if {![dict exists $places [$inst getName]] && [string match eco_hold* [$inst getName]]} {
    lappend hold_cells [list [regsub {^eco_hold} [$inst getName] {}] $inst]
  }
}
set hold_distances {}
foreach cell [lsort -integer -index 0 $hold_cells] target $hold_targets {
  lassign $target x y
  lassign [[lindex $cell 1] getLocation] bx by
  lappend hold_distances [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
}
if {[llength $hold_cells] != [llength $hold_targets]} {
  error "ECO: [llength $hold_cells] delay cells found for [llength $hold_targets] inserted"
}
if {[llength $hold_distances]} {
  set hold_distances [lsort -real $hold_distances]
  puts [format "ECO: delay cells legalized %.1f um from their pins at the median, %.1f um at most" \
    [lindex $hold_distances [expr {[llength $hold_distances] / 2}]] [lindex $hold_distances end]]
}
set distances {}
foreach buffer [lsort -integer -index 0 $buffers] target $targets {
  lassign $target x y
  lassign [[lindex $buffer 1] getLocation] bx by
  lappend distances [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
}
if {[llength $buffers] != [llength $targets]} {
  error "ECO: [llength $buffers] buffers found for [llength $targets] inserted"
}
if {[llength $distances]} {
  set distances [lsort -real $distances]
  puts [format "ECO: buffers legalized %.1f um from their planned places at the median, %.1f um at most" \
    [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
}
check_placement -verbose

# Drop the detailed wires and route again
# The global router reroutes the changed nets alone and keeps every other net's guides. The detailed router of this
# OpenROAD routes every net of the design when it starts, whether or not it has wires: with the other nets' wires
# kept, its first pass on run 018's database stood at 350,732 violations by 20%. Every signal net's detailed wires are
# therefore removed and the detailed route starts again from the guides, the placement and the clock tree unchanged
# but for the ECO buffers and the cells that legalization moved.
set changed_nets [lsort -unique $changed_nets]
set unrouted 0
foreach net [$chip_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "ECO: [llength $changed_nets] nets changed; detailed wires removed from $unrouted signal nets"
global_route -end_incremental
route_in_detail $build_dir/reports/${eco_stem}_drc.rpt $build_dir/reports/${eco_stem}_antennas.txt

# Save the routed database before the extraction, which drops the router's patches from the wires
write_db $build_dir/$eco_output

# Judge the result on a new extraction
eco_extract after
corner_summary "$eco_label, extracted"
set rows [eco_slew_nets $eco_max_slew_ps]
eco_report after $rows
puts [format "$eco_label: %d nets over %.0f ps at SS after the ECO" [llength $rows] $eco_max_slew_ps]
puts [format "$eco_label: %d s" [expr {[clock seconds] - $start}]]
