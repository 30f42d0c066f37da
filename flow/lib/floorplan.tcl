# Floorplan stage

source flow/lib/setup.tcl
set start [clock seconds]

load_design $::env(NETLIST) SS
read_constraints $::env(SDC)

source flow/$block/floorplan.tcl
source flow/lib/scan_swap.tcl

# Check the macros and the supplies
check_macros
check_supplies floorplan

# Report the floorplan
report_design_area
puts [format "Floorplan: %d s" [expr {[clock seconds] - $start}]]
write_db $build_dir/2_floorplan.odb
