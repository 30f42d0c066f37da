# Top level, functional mode
# Times are in ps and loads in fF, the kit's Liberty units.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Register clock
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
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
# Hold the test pins off, so that the reset synchronizers, the tiles' among them, are in use and every flop loads its
# functional data. A flow that needs the shift paths for hold repair sets ::sdc_test_pins_free, and then both pins are
# timed as inputs.
if {![info exists ::sdc_test_pins_free] || !$::sdc_test_pins_free} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written without the driving cell, which write_timing_model would add to every arc.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load -pin_load 10 [all_outputs]

# Port budgets, counted from each clock's mean arrival at the registers
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Range-FFT input
set_input_delay {*}$core_outside -max 400 [get_ports {in_valid in_i[*] in_q[*] in_bin[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_i[*] in_q[*] in_bin[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Doppler output
set_input_delay {*}$core_outside -max 450 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {out_valid out_i[*] out_q[*] out_power[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_i[*] out_q[*] out_power[*]}]

# Register port
set_input_delay {*}$cfg_outside -max 2250 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan chains
# Chains 0 to 47 are the tiles' own and run on core_clk, as do the top's core chains. The last chain holds the
# register clock's flops. The chains carry nothing in this mode, and get half the core cycle or the register port's
# budgets.
set last_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
set_input_delay {*}$core_outside -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max 2250 [get_ports scan_in[$last_chain]]
set_input_delay {*}$cfg_outside -min 0 [get_ports scan_in[$last_chain]]
set_output_delay {*}$cfg_outside -max 2500 [get_ports scan_out[$last_chain]]
set_output_delay {*}$cfg_outside -min 0 [get_ports scan_out[$last_chain]]
# Drop the chains' paths in this mode
# scan_en is held at 0, so every scan flop loads its functional input and no value from scan_in reaches a register,
# and scan_out is read by no one outside scan. The chains run from the south edge to tiles up to 740 um away, and are
# timed in the shift mode. The top bench drives scan_in at random in every functional run, and the gate-level runs on
# the final netlist show that the results do not depend on it.
set_false_path -from [get_ports scan_in[*]]
set_false_path -to [get_ports scan_out[*]]
if {[info exists ::sdc_test_pins_free] && $::sdc_test_pins_free} {
  set_input_delay {*}$core_outside -max 500 [get_ports {test_mode scan_en}]
  set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]
}

# Resets
# Bound each asynchronous reset to one core cycle from its pin to the reset synchronizers, the tiles' reset pins and
# the handshake outputs that it gates, and drop its hold check, because its assertion is asynchronous and its release
# is synchronized.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Crossings between the register and core clocks
# CTRL and FORGET cross as held data under a four-phase handshake, and the status and counters come back the same
# way, so the data is stable for several cycles before its synchronized request is seen. Bound every crossing path to
# one core cycle, without the clock trees, and drop the hold checks, which do not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
