# Lane tile floorplan

set db [ord::get_db]
set chip_block [ord::get_db_block]

# Size the core from the synthesized cell area
if {[info exists ::env(LANE_CELL_AREA)]} {
  set cell_area $::env(LANE_CELL_AREA)
} elseif {$frozen_cell_area ne ""} {
  set cell_area $frozen_cell_area
} else {
  set cell_area [design_cell_area]
}
set site_width [site_width $site]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_area [expr {$area_growth * $cell_area / $target_utilization}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
puts [format "Cell area %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
  $cell_area $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

# Draw the outline
set core_box [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] \
  [expr {$core_margin_y + $core_height}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box

# Redraw the rows 15 nm above the die's edge
# initialize_floorplan snaps the core to whole rows counted from the die's origin, which drops a row.
set dbu [$chip_block getDbUnitsPerMicron]
set site_object [[lindex [$chip_block getRows] 0] getSite]
foreach row [$chip_block getRows] {
  odb::dbRow_destroy $row
}
set row_x [expr {round($core_margin_x * $dbu)}]
set sites_per_row [expr {round($core_width / $site_width)}]
for {set i 0} {$i < $core_rows} {incr i} {
  set row_y [expr {round(($core_margin_y + $i * $row_height) * $dbu)}]
  set orientation [expr {$i % 2 ? "MX" : "R0"}]
  odb::dbRow_create $chip_block ROW_$i $site_object $row_x $row_y $orientation HORIZONTAL $sites_per_row \
    [$site_object getWidth]
}
$chip_block setCoreArea [odb::new_Rect {*}[lmap value $core_box {expr {round($value * $dbu)}}]]
make_block_tracks $core_margin_y

set_routing_layers -signal $signal_layers -clock $clock_layers

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/lib/pdn.tcl

# Centre the SRAMs on the tile
# The top stands both SRAMs in the tile's row, centred on it. Their offset is rounded to the top's macro grid, which
# is a whole number of M4 and M6 tracks, so that the SRAM pins stay on the tracks that the tile pins take.
set sram_height [expr {[[$db findMaster $factor_ram] getHeight] / double($dbu)}]
if {[[$db findMaster $history_ram] getHeight] != [[$db findMaster $factor_ram] getHeight]} {
  error "$factor_ram and $history_ram differ in height"
}
set sram_offset [expr {round(($die_height - $sram_height) / 2 / $macro_grid) * $macro_grid}]
puts [format "Floorplan: SRAM origin %.3f um above the tile's, %d steps of %.3f um" \
  $sram_offset [expr {round($sram_offset / $macro_grid)}] $macro_grid]

# Face the memory pins to the SRAMs
# Each factor pin takes the M4 track of its SRAM pin, so a tile placed beside the factor SRAM meets it with straight
# wires. History pins take the nearest free M4 track to their SRAM pin, next to a factor pin. Every pin stays on M4,
# the tile's own signal layer, because pins on M6 could be reached only through V5 stubs, which left shorts and
# minimum-area markers between neighbouring pins (run 010).
set pin_slots [dict create]
reserve_pin_slot east M4 [expr {$die_height / 2}] core_clk 2

set factor_pins {
  rd_out  fac_rdata
  wd_in   fac_wdata
  addr_in fac_addr
  we_in   fac_we
  ce_in   fac_req
  clk     fac_gnt
}
set history_pins {
  rd_out  his_rdata
  wd_in   his_wdata
  addr_in his_addr
  we_in   his_we
  ce_in   his_req
  clk     his_gnt
}
foreach {ram layer pin_map} [list $factor_ram M4 $factor_pins $history_ram M4 $history_pins] {
  set master [$db findMaster $ram]
  foreach {ram_pin tile_bus} $pin_map {
    foreach port [bus_ports $tile_bus] {
      set index [port_index $port]
      set ram_name [expr {$index eq "" ? $ram_pin : "$ram_pin\[$index\]"}]
      reserve_pin_slot east $layer [expr {$sram_offset + [master_pin_y $master $ram_name]}] $port 0
    }
  }
}

# Stack the sample and result pins at the top of the west edge
# They sit next to the channel above the row, which carries a west tile's results and an east tile's samples.
set west_order {
  bin_valid bin_ready bin_addr bin_i bin_q
  res_valid res_ready res_i res_q res_power
  ctl_enable ctl_k sts_sat
  core_rst_n test_mode scan_en scan_in scan_out
}
set y [expr {$die_height - 1.0}]
set layer_index 0
foreach bus $west_order {
  foreach port [bus_ports $bus] {
    set layer [lindex $pin_layers [expr {$layer_index % [llength $pin_layers]}]]
    reserve_pin_slot west $layer $y $port 1
    incr layer_index
    set y [expr {$y - 0.192}]
  }
  set y [expr {$y - 0.576}]
}

place_reserved_pins $die_width
