# Top floorplan

set db [ord::get_db]
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]

# Find each pair's tiles and SRAMs
# The SRAMs of pair p are the ones whose read data reaches tile 2p's fac_rdata and his_rdata pins.
proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc driving_macro {inst pin} {
  set iterm [$inst findITerm $pin]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[[$source getMaster] isBlock]} {
      return $source
    }
    set inputs {}
    foreach term [$source getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set iterm [lindex $inputs 0]
  }
  error "no macro drives [$inst getName]/$pin"
}
set tiles 0
foreach inst [$chip_block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    incr tiles
  }
}
set pairs [expr {$tiles / 2}]
puts "Top: $tiles tiles in $pairs rows"
set rows {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west_tile [inst_named u_lane_[expr {2 * $pair}]]
  set east_tile [inst_named u_lane_[expr {2 * $pair + 1}]]
  set factor [driving_macro $west_tile {fac_rdata[0]}]
  set history [driving_macro $west_tile {his_rdata[0]}]
  if {[[$factor getMaster] getName] ne $factor_ram || [[$history getMaster] getName] ne $history_ram} {
    error "pair $pair reads from [$factor getName] and [$history getName]"
  }
  lappend rows [list $west_tile $factor $history $east_tile]
}

# Size the outline from the macros
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $factor_ram] factor_width row_height_macro
lassign [master_size $history_ram] history_width
set site_step [site_width $site]
set west_tile_x $band_width
set factor_x [snap [expr {$west_tile_x + $tile_width + $gap_width}] $site_step]
set history_x [expr {$factor_x + $factor_width}]
set east_tile_x [snap [expr {$history_x + $history_width + $gap_width}] $site_step]
set die_width [snap [expr {$east_tile_x + $tile_width + $band_width}] $site_step]
set row_pitch [expr {floor(($tile_height + $max_channel) / $macro_grid + 1e-6) * $macro_grid}]
set channel_height [expr {$row_pitch - $tile_height}]

# Centre each SRAM in its row on the macro grid, where the tile's memory pins expect it
set sram_offset [expr {round(($tile_height - $row_height_macro) / 2.0 / $macro_grid) * $macro_grid}]
puts [format "Top: SRAM origin %.3f um above the tile's" $sram_offset]
set die_height [expr {$register_band_height + $pairs * $row_pitch}]
puts [format "Top: die %.3f x %.3f um, row pitch %.3f um, channel %.3f um" \
  $die_width $die_height $row_pitch $channel_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_block_tracks 0
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the rows of tiles and SRAMs
# Tile 2p+1 and the history SRAM are mirrored, so both tiles face the SRAMs with their memory pins and the SRAM pins
# face the tiles.
set row_index 0
foreach row $rows {
  lassign $row west_tile factor history east_tile
  set y [expr {$register_band_height + $row_index * $row_pitch}]
  place_macro -macro_name [$west_tile getName] -location [list $west_tile_x $y] -orientation R0
  place_macro -macro_name [$factor getName] -location [list $factor_x [expr {$y + $sram_offset}]] -orientation R0
  place_macro -macro_name [$history getName] -location [list $history_x [expr {$y + $sram_offset}]] -orientation MY
  place_macro -macro_name [$east_tile getName] -location [list $east_tile_x $y] -orientation MY
  incr row_index
}

# Keep the channels plain
# The rows in each channel are cut back to the bands, so that no cell can sit between two rows of tiles and the
# channel carries wires alone.
set dbu_um [$chip_block getDbUnitsPerMicron]

# Cut a span out of a row
# The part west of x0 and the part east of x1, each a whole number of sites, stay as rows of their own.
proc cut_row_span {row x0 x1} {
  set chip_block [ord::get_db_block]
  set box [$row getBBox]
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($x0 - [$box xMin]) / $site_dbu}]
  set east_x [expr {[$box xMin] + (($x1 - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_dbu}]
  set y [$box yMin]
  set x [$box xMin]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $chip_block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_dbu
  }
  if {$east_sites > 0} {
    odb::dbRow_create $chip_block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_dbu
  }
}

set cut_rows 0
set west_end [expr {round(($west_tile_x - $macro_halo) * $dbu_um)}]
set east_start [expr {round(($east_tile_x + $tile_width + $macro_halo) * $dbu_um)}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set channel_bottom [expr {round(($register_band_height + $pair * $row_pitch + $tile_height) * $dbu_um)}]
  set channel_top [expr {round(($register_band_height + ($pair + 1) * $row_pitch) * $dbu_um)}]
  foreach row [$chip_block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $channel_bottom || [$box yMin] >= $channel_top} {
      continue
    }
    cut_row_span $row $west_end $east_start
    incr cut_rows
  }
}
puts "Top: $cut_rows channel rows cut back to the bands"

# Keep cells off the rails at the SRAMs' edges
# The core straps stop at each SRAM's halo. A row whose edge lies within 0.2 um of the halo's meets the straps at their
# ends, where its rail gets no via, and is fed along the rail from the column's sides: in run 040 the first row above
# the north SRAMs read 21.3 mV (3.04% of VDD) at its middle, where the rows above it read 5 mV (design review C13).
# Each such row is cut back to the sides of the SRAMs' halos, before the taps go in.
set edge_reach [expr {round(0.2 * $dbu_um)}]
set edge_x0 [expr {round(($factor_x - $macro_halo) * $dbu_um)}]
set edge_x1 [expr {round(($history_x + $history_width + $macro_halo) * $dbu_um)}]
set edge_rows 0
for {set pair 0} {$pair < $pairs} {incr pair} {
  set row_y [expr {$register_band_height + $pair * $row_pitch}]
  set halo_bottom [expr {round(($row_y + $sram_offset - $macro_halo) * $dbu_um)}]
  set halo_top [expr {round(($row_y + $sram_offset + $row_height_macro + $macro_halo) * $dbu_um)}]
  foreach row [$chip_block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $edge_x0 || [$box xMin] >= $edge_x1} {
      continue
    }
    set above [expr {[$box yMin] >= $halo_top && [$box yMin] - $halo_top < $edge_reach}]
    set below [expr {[$box yMax] <= $halo_bottom && $halo_bottom - [$box yMax] < $edge_reach}]
    if {$above || $below} {
      cut_row_span $row $edge_x0 $edge_x1
      incr edge_rows
    }
  }
}
puts "Top: $edge_rows rows at the SRAMs' edges cut back to their sides"

# Insert taps and end caps
# Rows are cut under each macro and its halo, so no cell can sit over a macro, and the short rows in the gaps get
# their own taps. The placement blockages over the macros follow after global placement.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/lib/pdn.tcl

# Draw each module's region where its data flow puts it
# The pair access logic stands beside its SRAMs' pins, in the column between its row's two tiles: the gaps and the free
# rows above and below the SRAMs. The merge takes each row's two results in that row's column and the east band, joins
# the halves and keeps the order queue in the middle rows' columns, where the rows' results and the dispatch's order
# meet, and drives out_* from the east band. The dispatch takes in_* in the west band and sends the order to the
# merge from the middle rows' columns. The register port, status and clear logic stay in the south band.
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set core [$chip_block getCoreArea]
set rows_bottom [to_dbu [expr {$register_band_height - $macro_halo}]]
set column_x0 [to_dbu [expr {$west_tile_x + $tile_width + $macro_halo}]]
set column_x1 [to_dbu [expr {$east_tile_x - $macro_halo}]]
set sram_x0 [to_dbu [expr {$factor_x - $macro_halo}]]
set sram_x1 [to_dbu [expr {$history_x + $history_width + $macro_halo}]]
set column_boxes {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  # The gaps beside the tiles and the free rows below and above the SRAMs, with the SRAMs and their halos left out
  set row_y [expr {$register_band_height + $pair * $row_pitch}]
  set y0 [to_dbu $row_y]
  set y1 [to_dbu [expr {$row_y + $tile_height}]]
  set sram_y0 [to_dbu [expr {$row_y + $sram_offset - $macro_halo}]]
  set sram_y1 [to_dbu [expr {$row_y + $sram_offset + $row_height_macro + $macro_halo}]]
  lappend column_boxes [list [list $column_x0 $y0 $sram_x0 $y1] [list $sram_x1 $y0 $column_x1 $y1] \
    [list $sram_x0 $y0 $sram_x1 $sram_y0] [list $sram_x0 $sram_y1 $sram_x1 $y1]]
}
set middle_rows [list [expr {$pairs / 2 - 1}] [expr {$pairs / 2}]]
set band_boxes [dict create \
  west [concat [list [list [$core xMin] $rows_bottom [to_dbu [expr {$west_tile_x - $macro_halo}]] [$core yMax]]] \
    {*}[lmap row $middle_rows {lindex $column_boxes $row}]] \
  east [concat [list [list [to_dbu [expr {$east_tile_x + $tile_width + $macro_halo}]] $rows_bottom [$core xMax] \
    [$core yMax]]] {*}$column_boxes] \
  south [list [list [$core xMin] [$core yMin] [$core xMax] $rows_bottom]]]
for {set pair 0} {$pair < $pairs} {incr pair} {
  dict set band_boxes pair_$pair [lindex $column_boxes $pair]
}

# Gather each module's registers
# In the flat netlist only the registers keep their module's name, and the groups hold those. The logic between them
# carries no module's name and is placed by wirelength alone: joined to the group that most of its nets' cells belong
# to, as the plan once had it, gates of the merge's output queue joined the register band's group and were drawn
# 350 um south, which cost 670 ps at placement (run 020).
set module_groups [dict create]
dict for {band modules} $module_bands {
  foreach module $modules {
    dict set module_groups $module $band
  }
}
for {set pair 0} {$pair < $pairs} {incr pair} {
  dict set module_groups $pair_module_prefix$pair pair_$pair
}
set group_of [dict create]
foreach inst [$chip_block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set prefix [lindex [split [$inst getName] .] 0]
  if {![dict exists $module_groups $prefix]} {
    continue
  }
  set band [dict get $module_groups $prefix]
  if {[dict exists $band_clocks $band]} {
    # Take only the registers on the band's clock
    set clock ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        set clock [[$iterm getNet] getName]
      }
    }
    if {$clock ne [dict get $band_clocks $band]} {
      continue
    }
  }
  dict set group_of $inst $band
}
puts "Top: [dict size $group_of] registers named by their modules"

# Draw the regions and gather the groups
# The groups join their regions only where placement is asked to fence them, since global placement diverges with
# the regions (GPL-0305).
set groups [dict create]
dict for {group boxes} $band_boxes {
  set region [odb::dbRegion_create $chip_block $group]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  dict set groups $group [odb::dbGroup_create $chip_block $group]
}
set group_counts [dict create]
dict for {inst group} $group_of {
  [dict get $groups $group] addInst $inst
  dict incr group_counts $group
}
dict for {group count} $group_counts {
  puts [format "Top: group %-8s %6d cells" $group $count]
}

# Block the channels
# Hard blockages keep the repair and clock buffers out of the channels too.
for {set pair 0} {$pair < $pairs} {incr pair} {
  set y0 [expr {$register_band_height + $pair * $row_pitch + $tile_height + $macro_halo}]
  set y1 [expr {$y0 + $channel_height - 2 * $macro_halo}]
  create_blockage -region [list [expr {$west_tile_x - $macro_halo}] $y0 \
    [expr {$east_tile_x + $tile_width + $macro_halo}] $y1]
}

# Place the top pins
# The range-FFT input sits around core_clk at the middle of the west edge, the Doppler output at the middle of the
# east edge, and the register port, cfg_clk and test pins along the south edge.
set pin_slots [dict create]
set middle [expr {$die_height / 2}]
reserve_pin_slot west M6 $middle core_clk 2
set west_pins {core_rst_n in_valid in_ready in_bin in_i in_q}
set east_pins {out_valid out_ready out_i out_q out_power}
foreach {side buses} [list west $west_pins east $east_pins] {
  set ports [concat {*}[lmap bus $buses {bus_ports $bus}]]
  set y [expr {$middle - 0.192 * [llength $ports] / 2}]
  set layer_index 0
  foreach port $ports {
    reserve_pin_slot $side [lindex $pin_layers [expr {$layer_index % 2}]] $y $port 1
    incr layer_index
    set y [expr {$y + 0.192}]
  }
}
set south_pins {cfg_clk cfg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata test_mode scan_en scan_in scan_out}
set x [expr {$band_width + 1.0}]
set layer_index 0
foreach bus $south_pins {
  foreach port [bus_ports $bus] {
    reserve_pin_slot south [lindex $south_pin_layers [expr {$layer_index % 2}]] $x $port 1
    incr layer_index
    set x [expr {$x + 0.768}]
  }
}
place_reserved_pins $die_width $die_height

# Fix the output gate's reset synchronizer next to out_valid
# out_valid is gated by the merge's own reset synchronizer. The synchronizer's reset comes from the west edge, and left
# to the placer its output crossed the die to the east pin (-149 ps at placement). Its flops stand fixed in the band
# beside the pin, in the row that the pin's height falls in, 6 um in from the core's edge. The top's core synchronizer
# stands beside in_ready in the same way, since in_ready is gated by its output (-6.3 ps at placement in run 035 with
# the synchronizer left to the placer in the SRAM column).
proc fix_beside_pin {pattern pin_name side site_step} {
  set chip_block [ord::get_db_block]
  set core [$chip_block getCoreArea]
  set dbu [$chip_block getDbUnitsPerMicron]
  set pin_box [lindex [[lindex [[$chip_block findBTerm $pin_name] getBPins] 0] getBoxes] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set site_dbu [expr {round($site_step * $dbu)}]
  set inset [expr {round(6.0 * $dbu) / $site_dbu * $site_dbu}]
  set reach [expr {round(8.0 * $dbu)}]
  set placed 0
  foreach row [$chip_block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] > $pin_y || [$row_box yMax] <= $pin_y} {
      continue
    }
    if {$side eq "east" && [$row_box xMax] < [$core xMax] - $reach} {
      continue
    }
    if {$side eq "west" && [$row_box xMin] > [$core xMin] + $reach} {
      continue
    }
    set row_y [$row_box yMin]
    if {$side eq "east"} {
      set x [expr {[$row_box xMin] + ([$core xMax] - $inset - [$row_box xMin]) / $site_dbu * $site_dbu}]
    } else {
      set x [expr {[$row_box xMin] + ([$core xMin] + $inset - [$row_box xMin]) / $site_dbu * $site_dbu}]
    }
    foreach inst [$chip_block getInsts] {
      if {![string match $pattern [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      if {$side eq "east"} {
        set x [expr {$x - [[$inst getMaster] getWidth] - $site_dbu}]
      } else {
        set x [expr {$x + [[$inst getMaster] getWidth] + $site_dbu}]
      }
      incr placed
    }
  }
  if {$placed != 2} {
    error "placed $placed flops of $pattern beside $pin_name, expected 2"
  }
  puts "Top: [string trimright $pattern .*] fixed beside $pin_name"
}

fix_beside_pin u_merge.u_gate_reset_sync.* out_valid east $site_step
fix_beside_pin u_core_reset_sync.* in_ready west $site_step

# Fix the core reset's bypass mux beside its synchronizer
# Left to the placer, the mux and its buffer sat in the SRAM column with the centre of the reset's loads, and the
# in_ready gate took the reset back across 160 um of repeaters (-27.2 ps at the tree in run 032). The driver of
# core_reset_n, and the cells ahead of it up to and including the mux, stand fixed in the synchronizer's row, east of
# its flops. Rooted there, the core reset drew the status collection's reset copy west, and its synchronous resets,
# which synthesis had merged into the last gate of each event from the far bands, crossed the die (run 034); the
# status collection's first stage now has no reset (design review C11).
proc fix_driver_chain {net_name anchor_pattern site_step} {
  set chip_block [ord::get_db_block]
  set dbu [$chip_block getDbUnitsPerMicron]
  set site_dbu [expr {round($site_step * $dbu)}]
  set net [$chip_block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name to fix the driver of"
  }
  set chain {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [llength $chain] >= 4} {
      break
    }
    lappend chain $driver
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {![llength $chain]} {
    error "$net_name has no combinational driver to fix"
  }
  set east 0
  set row_y ""
  set orient ""
  foreach inst [$chip_block getInsts] {
    if {[string match $anchor_pattern [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      set box [$inst getBBox]
      set east [expr {max($east, [$box xMax])}]
      set row_y [$box yMin]
      set orient [$inst getOrient]
    }
  }
  if {$row_y eq ""} {
    error "no fixed cell matches $anchor_pattern"
  }
  # The mux goes next to the flops and the net's driver last, since repair may widen it. Four sites apart, the cells
  # keep the placement padding.
  set gap [expr {4 * $site_dbu}]
  set x [expr {$east + $gap}]
  foreach inst [lreverse $chain] {
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
  }
  puts "Top: [join [lmap inst $chain {[$inst getMaster] getName}] {, }] driving $net_name fixed beside $anchor_pattern"
}

fix_driver_chain core_reset_n u_core_reset_sync.* $site_step
