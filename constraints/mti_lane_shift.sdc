# Lane tile, scan shift mode
# Times are in ps and loads in fF, the kit's Liberty units.

source /opt/signoff/sdc.tcl

# Core clock at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Propagate the clock once the flow has built the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Hold test mode and scan shift on, so that the reset pin bypasses the tile's reset synchronizer, every flop loads
# from its chain and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# Timing views are written without the driving cell, which write_timing_model would add to every arc.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Load each class of outputs as the top loads it
# Each class takes the largest load that the top put on it before its ECO stage, with 30% to spare.
set_load -pin_load 32 [get_ports {fac_wdata[*] his_wdata[*]}]
set_load -pin_load 26 [get_ports {fac_req fac_we fac_addr[*] his_req his_we his_addr[*]}]
set_load -pin_load 48 [get_ports {res_valid res_i[*] res_q[*] res_power[*]}]
set_load -pin_load 41 [get_ports {bin_ready sts_sat scan_out[*]}]

# Port budgets
# The outside gets 4 ns of the 10 ns shift cycle on every port, as at the top, counted from the mean clock arrival at
# the tile's registers.
set outside [at_mean_arrival core_clk]

# Sample interface
set_input_delay {*}$outside -max 4000 [get_ports {bin_valid bin_i[*] bin_q[*] bin_addr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bin_valid bin_i[*] bin_q[*] bin_addr[*]}]
set_output_delay {*}$outside -max 4000 [get_ports bin_ready]
set_output_delay {*}$outside -min 0 [get_ports bin_ready]

# Result interface
set_input_delay {*}$outside -max 4000 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 4000 [get_ports {res_valid res_i[*] res_q[*] res_power[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_i[*] res_q[*] res_power[*]}]

# Factor memory interface
set_input_delay {*}$outside -max 4000 [get_ports {fac_gnt fac_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fac_gnt fac_rdata[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {fac_req fac_we fac_addr[*] fac_wdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fac_req fac_we fac_addr[*] fac_wdata[*]}]

# History memory interface
set_input_delay {*}$outside -max 4000 [get_ports {his_gnt his_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {his_gnt his_rdata[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {his_req his_we his_addr[*] his_wdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {his_req his_we his_addr[*] his_wdata[*]}]

# Control and status
set_input_delay {*}$outside -max 4000 [get_ports {ctl_k[*] ctl_enable}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_k[*] ctl_enable}]
set_output_delay {*}$outside -max 4000 [get_ports sts_sat]
set_output_delay {*}$outside -min 0 [get_ports sts_sat]

# Scan chains
set_input_delay {*}$outside -max 4000 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Reset
# Through the test-mode bypass the pin is the synchronous reset of every other flop and gates the handshake outputs
# directly. The tester drives it in step with the shift clock, so it is timed as an input, as at the top.
set_input_delay {*}$outside -max 4000 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Drop the removal check into the reset synchronizer
# The pin still clears the synchronizer's two flops, ahead of the clock tree, but with test_mode at 1 the bypass does
# not select their output, so the cycle in which they release reaches no other flop and no port. Their removal check
# guards nothing here, and delay cells for it would serve no function. The paths through the bypass keep theirs.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_reset_sync.*/RESETN}]
