# Lane tile settings

# Outline
# The core keeps the 415 rows (112.050 um) around which the top's rows and the SRAM-facing pins are built. The area
# rule below then gives a width of 90.396 um, an aspect ratio of 1.24. Scan, the clock tree and repair grew the
# routed tile of run 010 to 1.10 times its synthesized area, so a growth of 1.08 places it at about 60% and routes it
# at the specification's 62% or a little above. The die (112.080 um) keeps 15 nm above and below the core, which holds
# the 18 nm rails on the outer row edges inside it.
set core_rows 415
set core_margin_y 0.015
set core_margin_x 0.540
set area_growth 1.08
set target_utilization 0.62
set max_aspect_ratio 1.3

# Synthesized cell area that sizes the core
# The outline is frozen on the netlist of run 010, so later netlists leave it as it is.
set frozen_cell_area 5814.5

# Layers
# Signals stay below M6, which carries only the supply straps and the edge pins. The abstract leaves M6 open between
# the straps, so that the top can route across the tiles horizontally: its channels alone overflowed (run 006).
set signal_layers M2-M5
set clock_layers M4-M5
set top_signal_layer M5
set pin_layers {M4}
set open_layers {M6}

# SRAMs that the memory pins face
# In the top's row the SRAMs stand centred beside the tile, with their origin on the top's 0.192 um macro grid.
set factor_ram fakeram7_256x256
set history_ram fakeram_256x128
set macro_grid 0.192
set macro_lefs [list $platform_dir/lef/$factor_ram.lef $platform_dir/lef/$history_ram.lef]

# Power grid
set rail_layers {M1 M2}
set power_pin_layers {M6}
set strap_layers {
  {M5 0.120 0.072 5.400 0.300}
  {M6 0.288 0.096 5.400 0.513}
}
set supply_connections {
  {M1 M2}
  {M2 M5}
  {M5 M6}
}
set macro_grids {}

# Scan
set scan_chains 4
set scan_max_length 2000
set scan_domain_order {core_clk}
set sync_first_stage_pattern {*.meta\$*}

# Placement
set place_density 0.70
set port_buffer_cell BUFx2_ASAP7_75t_L
set unbuffered_ports {core_clk}
set global_placement_options {-timing_driven -routability_driven}

# Output drive
# Every output gets a buffer at its pin, sized for the load of its class in the SDC, so that the top needs no buffer
# beside the tile's pins. Each class takes the smallest buffer whose slew at SS at that load is at most 90 ps, under
# 30% of the kit's 320 ps limit, which leaves room for the top's wire: its longest net from a tile pin before the ECO
# stage (144 um, run 018) adds about 100 ps and stays well under the 220 ps at which the top's ECO stage buffers.
# At SS the buffers give 82 ps at 32 fF (BUFx5), 83 ps at 26 fF (BUFx4), 80 ps at 48 fF (BUFx8) and 86 ps at
# 41 fF (BUFx6f). The next size down gives 98, 105, 99 and 103 ps.
set output_buffers {
  {fac_wdata his_wdata}                             BUFx5_ASAP7_75t_L
  {fac_req fac_we fac_addr his_req his_we his_addr} BUFx4_ASAP7_75t_L
  {res_valid res_i res_q res_power}                 BUFx8_ASAP7_75t_L
  {bin_ready sts_sat scan_out}                      BUFx6f_ASAP7_75t_L
}

# Micro-rotation loop
# The x and y registers of the 18 CORDIC units, found by name in the flattened netlist.
set loop_register_pattern {u_stage_\d\.(g_column\[\d+\]\.)?u_(vector|gamma|column_a|column_b)\.(x|y)\[\d+\]\$.*}
