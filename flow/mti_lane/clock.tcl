# Tile clock tree settings

# Hold margin at FF
# Flat timing across the levels reads hold inside a tile a few ps worse than the tile alone, so the tile keeps 10 ps.
set hold_margin 10
set repair_timing_options {-max_passes 200}

# Build the tree
# The tree is LVT from the east clock pin. Its wires are estimated on M5, whose resistance is a third of the kit's
# default clock wire, and each of the 18 CORDIC clock gates gets its own subtree.
proc build_clock_tree {} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 -balance_levels
  repair_clock_nets
}
