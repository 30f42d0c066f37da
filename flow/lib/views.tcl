# Abstract and timing views

source flow/lib/setup.tcl
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Take the routed tile with its extracted parasitics, or an earlier stage with estimates for an early top
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
load_design $build_dir/$stage.odb $corner

# Replace a layer's whole obstruction in an abstract with the block's supply wires on it
proc open_abstract_layers {lef_file layers} {
  set chip_block [ord::get_db_block]
  set dbu [$chip_block getDbUnitsPerMicron]
  set file [open $lef_file]
  set lines [split [read $file] \n]
  close $file
  set output {}
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {$layer in $layers}]
      if {$skip} {
        lappend output "    LAYER $layer ;"
        set straps 0
        foreach net [$chip_block getNets] {
          if {![$net isSpecial]} {
            continue
          }
          foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
              if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                continue
              }
              lappend output [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {[$wire xMin] / double($dbu)}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
                [expr {[$wire yMax] / double($dbu)}]]
              incr straps
            }
          }
        }
        puts "Views: $layer obstructed under $straps supply wires only"
        continue
      }
    }
    if {$in_obstruction && $skip && [regexp {^\s*RECT} $line]} {
      continue
    }
    lappend output $line
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $output \n]
  close $file
}


# Read the constraints without driving cells
# write_timing_model would count the clock port's driver into every arc (about 25 ps on ASAP7), which the top then
# adds again. The SDC leaves set_driving_cell out when ::sdc_for_views is set.
set file [open $::env(SDC)]
set text [read $file]
close $file
if {![string match *sdc_for_views* $text]} {
  error "$::env(SDC) has no switch for views without driving cells"
}
set ::sdc_for_views 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints $::env(SDC)
if {$stage eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

# Write the Liberty view of this corner
# Only this corner is loaded, so its clock-to-output arcs are its own.
set_clock_latency -source 0 [all_clocks]
set lib_file $views_dir/${block}_[string tolower $corner].lib
write_timing_model -library_name ${block}_[string tolower $corner] -cell_name $block $lib_file
puts "Views: wrote $lib_file"

# Write the abstract once
# Layers that the block routes on are obstructed whole. A layer that carries only supply straps and pins (open_layers)
# is obstructed only under its straps, so that the level above can route between them.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$block.lef
  if {[info exists open_layers] && [llength $open_layers]} {
    open_abstract_layers $views_dir/$block.lef $open_layers
  }
  puts "Views: wrote $views_dir/$block.lef"
}
