# Routing stage

# The stage runs in two sessions (ROUTE_STEP global, then detail), each saving its database.
source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/$block/clock.tcl
source flow/$block/route.tcl
set start [clock seconds]
set step $::env(ROUTE_STEP)
set ::clock_tree_built 1

if {$step eq "global"} {
  load_design_corners $build_dir/4_cts.odb {SS FF}
  read_constraints $::env(SDC)
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Route globally with the block's layer adjustments
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  if {![info exists global_route_options]} {
    set global_route_options {-congestion_iterations 50}
  }
  global_route {*}$global_route_options -congestion_report_file $build_dir/reports/5_congestion.rpt -verbose
  set incremental_options [lsearch -all -inline $global_route_options -allow_congestion]
  estimate_parasitics -global_routing
  # Read the constraints again on the routed estimates, from which the port budgets pick their reference register
  read_constraints $::env(SDC)
  corner_summary "Global route"

  # Balance the clock again on the routed estimates, where the block asks for it
  if {[info exists rebalance_clock] && $rebalance_clock} {
    rebalance_clock_tree
    read_constraints $::env(SDC)
    set_dont_use $dont_use_cells
    estimate_parasitics -global_routing
    corner_summary "Clock balanced"
  }

  # Repair on the routed estimates, where the block asks for it
  if {[info exists global_route_repair] && !$global_route_repair} {
    write_db $build_dir/5_1_grt.odb
    puts [format "Global route: %d s, not repaired" [expr {[clock seconds] - $start}]]
    exit
  }
  if {![info exists global_route_repair_design] || $global_route_repair_design} {
    repair_design {*}$repair_design_options
    global_route -start_incremental
    detailed_placement {*}$detailed_placement_options
    global_route -end_incremental {*}$incremental_options \
      -congestion_report_file $build_dir/reports/5_congestion_repair_design.rpt
    estimate_parasitics -global_routing
  }
  if {![info exists global_route_hold_repair]} {
    set global_route_hold_repair repair
  }
  repair_setup_and_hold -global_routing $global_route_hold_repair
  global_route -start_incremental
  legalize_in_regions
  global_route -end_incremental {*}$incremental_options \
    -congestion_report_file $build_dir/reports/5_congestion_repair_timing.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  corner_summary "Global route repaired"
  report_design_area
  write_db $build_dir/5_1_grt.odb
  pad_reset_pins_other_modes -global_routing $build_dir/5_1_grt.odb
  puts [format "Global route: %d s" [expr {[clock seconds] - $start}]]
  exit
}

load_design_corners $build_dir/5_1_grt.odb {SS FF}
read_constraints $::env(SDC)
if {![grt::have_routes]} {
  error "the database has no global routes"
}

# Route in detail
route_in_detail $build_dir/reports/5_route_drc.rpt $build_dir/reports/5_antennas.txt
write_db $build_dir/5_route.odb
puts [format "Detailed route: %d s" [expr {[clock seconds] - $start}]]
