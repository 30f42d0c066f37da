# Clock tree stage

source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/$block/clock.tcl
set start [clock seconds]

# Time setup at SS and hold at FF
load_design_corners $build_dir/3_place.odb {SS FF}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the test pins' nets
# Placement held the test pins constant, so their nets are still unbuffered. They are freed for this repair only:
# timed as inputs at the functional period, scan_en would draw setup repair that the shift period never needs. The
# scan flops' hold check on SI has no condition, so hold repair covers the shift paths with the pins held.
set ::sdc_test_pins_free 1
read_constraints $::env(SDC)
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement {*}$detailed_placement_options
set ::sdc_test_pins_free 0
read_constraints $::env(SDC)
estimate_parasitics -placement
corner_summary "Placed, ideal clock"

# Build the tree
build_clock_tree

# Read the constraints again with the clock propagated
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as it is read, so it
# is read once the tree's wires are estimated. Read before, it picked a register 60 ps early on the global routes.
set ::clock_tree_built 1
set_dont_use $dont_use_cells
detailed_placement {*}$detailed_placement_options
estimate_parasitics -placement
read_constraints $::env(SDC)
corner_summary "Clock tree"
tee -file $build_dir/reports/4_clock_skew.txt {report_clock_skew -setup}
tee -append -file $build_dir/reports/4_clock_skew.txt {report_clock_skew -hold}

# Repair setup, then hold at FF with a margin, then the slew and capacitance of the nets that hold repair lengthened
repair_setup_and_hold -placement
if {[info exists repair_design_after_tree] && $repair_design_after_tree} {
  repair_design {*}$repair_design_options
}

legalize_in_regions
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
corner_summary "Clock tree repaired"
report_design_area

write_db $build_dir/4_cts.odb
pad_reset_pins_other_modes -placement $build_dir/4_cts.odb
puts [format "Clock tree: %d s" [expr {[clock seconds] - $start}]]
