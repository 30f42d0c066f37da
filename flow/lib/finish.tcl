# Final stage

source flow/lib/setup.tcl
set start [clock seconds]
load_design $build_dir/5_4_hold.odb SS

# Fill the rows with decaps first, then plain fillers
# Each threshold's implant needs fillers of its own flavour beside the cells of that flavour.
set fill_cells {}
foreach tag $threshold_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Save the final database and its netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_power.v

# Extract parasitics with the kit's rules and report the routed timing at SS
set ::clock_tree_built 1
read_constraints $::env(SDC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
# Read the constraints again on the extracted parasitics, from which the port budgets pick their reference register
read_constraints $::env(SDC)
timing_summary "Final, extracted"
report_design_area
puts [format "Final: %d s" [expr {[clock seconds] - $start}]]
