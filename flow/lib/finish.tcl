# Final stage

source flow/lib/setup.tcl
set start [clock seconds]
load_design $build_dir/5_route.odb SS

# Fill the rows with decaps first, then plain fillers
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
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
timing_summary "Final, extracted"
report_design_area
puts [format "Final: %d s" [expr {[clock seconds] - $start}]]
