# Abstract and timing views

source flow/lib/setup.tcl
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Take the routed tile with its extracted parasitics, or the placed one with estimates for an early top
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
load_design $build_dir/$stage.odb $corner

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
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  read_spef $build_dir/6_final.spef
} else {
  read_constraints $::env(SDC)
  estimate_parasitics -placement
}

# Write the Liberty view of this corner
# Only this corner is loaded, so its clock-to-output arcs are its own.
set_clock_latency -source 0 [all_clocks]
set lib_file $views_dir/${block}_[string tolower $corner].lib
write_timing_model -library_name ${block}_[string tolower $corner] -cell_name $block $lib_file
puts "Views: wrote $lib_file"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$block.lef
  puts "Views: wrote $views_dir/$block.lef"
}
