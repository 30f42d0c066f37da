# Top settings

# Tiles and SRAMs
set tile_master mti_lane
set factor_ram fakeram7_256x256
set history_ram fakeram_256x128
set tile_views build/mti_lane/views
set macro_lefs [list $tile_views/$tile_master.lef $platform_dir/lef/$factor_ram.lef \
  $platform_dir/lef/$history_ram.lef]
set macro_libs [list $tile_views/${tile_master}_%CORNER%.lib $platform_dir/lib/NLDM/$factor_ram.lib \
  $platform_dir/lib/NLDM/$history_ram.lib]

# Outline
# Macro origins stand on a 0.192 um grid, a whole number of M4 and M6 tracks, so that the tile and SRAM pins stay on
# the tracks that they were drawn on. The row pitch is the largest multiple of the grid that leaves a channel of at most
# 10 um above each tile. The bands are twice the channel wide, so that their logic has room beside the tiles and the
# channels can carry wires alone (runs 011 and 012).
set macro_grid 0.192
set register_band_height 19.968
set max_channel 10.0
set band_width 20.088
set gap_width 10.044
set core_margin 0.540
set macro_halo 1.080

# Module placement
# Each group holds its modules' registers, found by name, and the floorplan draws its region.
set module_bands {
  west     {u_dispatch}
  east     {u_merge}
  south    {u_regs u_cfg_cdc u_cfg_reset_sync}
}
# The register band holds the register clock's side alone. The core side of the configuration crossing, the status
# collection and the clear control talk to every row, and drawn into the band they missed setup by up to 79 ps after
# the tree, from the far rows (run 021).
set band_clocks {south cfg_clk}
set pair_module_prefix u_pair_access_

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set pin_layers {M4 M6}
set south_pin_layers {M5 M7}

# Power grid
set rail_layers {M1 M2}
set power_pin_layers {M9}
set strap_layers {
  {M5 0.120 0.072 5.400 0.300}
  {M6 0.288 0.096 5.400 0.513}
  {M7 0.544 0.096 10.800 1.000}
  {M8 1.600 0.800 21.600 2.000}
  {M9 1.600 23.400 50.000 23.660}
}
set supply_connections {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 -cut_pitch {0.34 0.08}}
  {M7 M8}
  {M8 M9 -cut_pitch 0.114}
}
# The SRAM grid crosses the SRAMs' M4 rails with M5 and reaches M7 through a sparse M6, which leaves most M6 tracks
# over the SRAMs to the buses of the far tiles.
set macro_grids [list \
  [dict create name sram cells [list $factor_ram $history_ram] halo {1.08 1.08 1.08 1.08} \
    straps {{M5 0.120 0.072 2.700 0.600} {M6 0.288 0.096 10.800 2.000}} \
    connections {{M4 M5} {M5 M6} {M6 M7 -cut_pitch {0.34 0.08}}}] \
  [dict create name tile cells [list $tile_master] halo {1.08 1.08 1.08 1.08} \
    straps {} connections {{M6 M7 -cut_pitch {0.34 0.08}}}]]

# Scan
# Chains take the free scan ports in this order of clock domains, as the constraints expect them.
set scan_chains 3
set scan_max_length 2000
set scan_domain_order {core_clk cfg_clk}
set sync_first_stage_pattern {*.meta\$*}

# Placement
# Global placement at the top is driven by wirelength alone. Its routability mode counts the gcells over the tiles,
# where only M7 is free, as overflowed (68% of them), and its timing mode's second repair pass on the long wires ran
# for over 20 minutes; repair_design runs once after it instead.
set place_density 0.60
set global_placement_options {}

# Detailed placement may move a cell up to 300 um across and 100 um up or down. It brings the repair buffers out from
# over the tiles, which are up to 92 um wide, into the bands and gaps.
set detailed_placement_options {-max_displacement {300 100}}
# Draw the modules into their regions
# Fenced into their regions, global placement diverges (GPL-0305, runs 015 and 020), and the fenced legalizer searched
# for over ten minutes without ending. Global placement therefore runs unfenced, and each module register that it left
# outside its region is moved to the region's nearest point before legalization and again after it.
set fence_groups 0
set snap_groups 1

# Port buffers
# Every data input and every output gets a buffer of its own, as the port buffer check asks: run 016 left 48 ports,
# among them cfg_rst_n on the two flops of its synchronizer and reg_ack from a gate, without one. The clocks enter
# their trees' first buffers.
set port_buffer_cell BUFx2_ASAP7_75t_L
set unbuffered_ports {core_clk cfg_clk}
set buffer_outputs 1

# Tie cells
# Synthesis leaves one tie cell for each constant, and run 016's TIEHI drove the set pins of reset synchronizers
# 360 um apart, with 0.78 ns of slew. Each tie load gets its own tie cell beside it.
set tie_separation 2.0

# Hold repair in the shift mode
# Run 016 missed hold in the shift mode alone: the register reset synchronizer's removal from cfg_rst_n by 34 ps at
# SS, and one scan input by 18 ps.
set hold_repair_sdcs {constraints/mti_top_shift.sdc}

# Repair splits every wire longer than 100 um, with 20% of slew margin, and runs again after the tree's hold repair.
# Without a bound it left 300 um nets into the tiles' pins unbuffered, because the tiles' views set no slew limit on
# their inputs. At 160 um and no margin, the routed top had 336 pins over the slew limit at SS, most of them the
# inputs of the repair's own buffers (run 017).
set repair_design_options {-max_wire_length 100 -slew_margin 20 -cap_margin 10}
set repair_design_after_tree 1
set place_repair_timing 1

# Micro-rotation loop
# The loop lies inside the tiles, so the top reports none of its own.
set loop_register_pattern {}
