# Top level, scan shift mode
# Times are in ps and loads in fF, the kit's Liberty units.

source /opt/signoff/sdc.tcl

# Both clocks at the 100 MHz shift rate
# The tester drives both clocks in phase while shifting, so they are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Propagate the clocks once the flow has built the trees
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since their Liberty is a typical view that stands for every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# Mode
# Hold test mode and scan shift on, so that the reset pins bypass their synchronizers, the tiles' among them, every
# flop loads from its chain and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# Timing views are written without the driving cell, which write_timing_model would add to every arc.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load -pin_load 10 [all_outputs]

# Port budgets
# The outside gets 4 ns of the 10 ns shift cycle on every port, counted from each clock's mean arrival at the
# registers.
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Range-FFT input
set_input_delay {*}$core_outside -max 4000 [get_ports {in_valid in_i[*] in_q[*] in_bin[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_i[*] in_q[*] in_bin[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Doppler output
set_input_delay {*}$core_outside -max 4000 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 4000 [get_ports {out_valid out_i[*] out_q[*] out_power[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_i[*] out_q[*] out_power[*]}]

# Register port
set_input_delay {*}$cfg_outside -max 4000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan chains
# Chains 0 to 47 are the tiles' own and run on core_clk, as do the top's core chains. The last chain holds the
# register clock's flops.
set last_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max 4000 [get_ports scan_in[$last_chain]]
set_input_delay {*}$cfg_outside -min 0 [get_ports scan_in[$last_chain]]
set_output_delay {*}$cfg_outside -max 4000 [get_ports scan_out[$last_chain]]
set_output_delay {*}$cfg_outside -min 0 [get_ports scan_out[$last_chain]]

# Resets
# The tester drives the reset pins in step with the shift clock, and through the test-mode bypasses they reach every
# synchronously reset flop and the handshake outputs directly, in the tiles too, so they are timed as inputs of their
# own clocks.
set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max 4000 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Find the reset pins of the tiles' synchronizers
# Only the flat timing, which reads the tiles as netlists, sees them. A tile's timing view is written in the
# functional mode and has no hold check on core_rst_n, so sign-off has nothing to drop there.
set tile_synchronizer_resets [get_pins -quiet {u_lane_*/u_reset_sync.*/RESETN}]

# Drop their removal check
if {[llength $tile_synchronizer_resets]} {
  # The tiles' test_mode pins follow the top's, so in this mode each tile's bypass does not select its
  # synchronizer's output, and the cycle in which the synchronizer releases reaches no other flop and no port, as
  # scripts/tile_reset_fanout.py shows on the tile netlist. The tile's own shift constraints drop the same check. The
  # bypass paths from core_rst_n into the tiles keep their hold checks.
  set_false_path -hold -from [get_ports core_rst_n] -to $tile_synchronizer_resets
}

# Crossings between the register and core clocks
# While shifting, every flop that a crossing reaches loads from its chain, and each chain stays within one clock, so
# the crossings carry no data. Bound them to one core cycle, without the clock trees, and drop their hold checks, as
# in the functional mode: the core clock's tree is over 600 ps longer than the register clock's.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
