# Lane tile, functional mode
# Times are in ps and loads in fF, the kit's Liberty units.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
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
# Hold test mode and scan shift off, so that the reset goes through the tile's reset synchronizer and the functional
# paths are timed through the scan flops' data inputs. A flow that needs the shift paths for hold repair sets
# ::sdc_test_pins_free, and then both pins are timed as inputs.
if {![info exists ::sdc_test_pins_free] || !$::sdc_test_pins_free} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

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
# Every port is registered next to its pin, and the outside gets 500 ps of the cycle, counted from the mean clock
# arrival at the tile's registers. The five outputs that the tile's reset gates give the outside 650 ps: the top
# carries them across the die (run 027: 630 ps from the far tile's bin_ready to the dispatch; run 032: 626 ps from its
# sts_sat to the status collection), and their gate's path, through the test-mode bypass, must not run much later than
# their register's, since the timing view keeps only the later one (design review C9).
set outside [at_mean_arrival core_clk]

# Sample interface
set_input_delay {*}$outside -max 500 [get_ports {bin_valid bin_i[*] bin_q[*] bin_addr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bin_valid bin_i[*] bin_q[*] bin_addr[*]}]
set_output_delay {*}$outside -max 650 [get_ports bin_ready]
set_output_delay {*}$outside -min 0 [get_ports bin_ready]

# Result interface
set_input_delay {*}$outside -max 500 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 500 [get_ports {res_i[*] res_q[*] res_power[*]}]
set_output_delay {*}$outside -max 650 [get_ports res_valid]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_i[*] res_q[*] res_power[*]}]

# Factor memory interface
set_input_delay {*}$outside -max 500 [get_ports {fac_gnt fac_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fac_gnt fac_rdata[*]}]
set_output_delay {*}$outside -max 500 [get_ports {fac_we fac_addr[*] fac_wdata[*]}]
set_output_delay {*}$outside -max 650 [get_ports fac_req]
set_output_delay {*}$outside -min 0 [get_ports {fac_req fac_we fac_addr[*] fac_wdata[*]}]

# History memory interface
set_input_delay {*}$outside -max 500 [get_ports {his_gnt his_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {his_gnt his_rdata[*]}]
set_output_delay {*}$outside -max 500 [get_ports {his_we his_addr[*] his_wdata[*]}]
set_output_delay {*}$outside -max 650 [get_ports his_req]
set_output_delay {*}$outside -min 0 [get_ports {his_req his_we his_addr[*] his_wdata[*]}]

# Control and status
set_input_delay {*}$outside -max 500 [get_ports {ctl_k[*] ctl_enable}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_k[*] ctl_enable}]
set_output_delay {*}$outside -max 650 [get_ports sts_sat]
set_output_delay {*}$outside -min 0 [get_ports sts_sat]

# Scan chains
set_input_delay {*}$outside -max 500 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
if {[info exists ::sdc_test_pins_free] && $::sdc_test_pins_free} {
  set_input_delay {*}$outside -max 500 [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
}

# Reset
# Bound the asynchronous reset to one cycle from the pin to the reset synchronizer and to the handshake outputs that
# it gates, and drop its hold check, because its assertion is asynchronous and its release is synchronized. With
# test_mode at 0 the bypass passes only the synchronizer's output.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
