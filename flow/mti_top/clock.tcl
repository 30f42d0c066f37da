# Top clock tree settings

# Hold margin at FF
set hold_margin 10
set repair_timing_options {-max_passes 200}

# SRAM clock offset
# The SRAM clock pins are clocked early, so that their inputs meet the SRAMs' hold without delay cells. The lead is
# counted from the mean arrival at the registers of the pair access that drives the SRAM.
set sram_clock_lead 70
set sram_masters {fakeram7_256x256 fakeram_256x128}

# Give the latest rising clock arrival at a pin in ps
# The timer keeps arrivals only after a search, which the slack query starts when the timing is stale.
proc clock_arrival {pin} {
  sta::worst_slack -max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $pin"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Build the tree
# The SRAM clock pins come off the core clock net before the tree is built, because the tree builder would put them
# on one tree with the tiles and balance it coarsely. Each tile's clock pin counts with the tile's insertion delay
# from its Liberty view.
proc build_clock_tree {} {
  global sram_masters
  set chip_block [ord::get_db_block]
  set_wire_rc -clock -layer M5

  # Take the SRAM clock pins off the core clock net
  set srams {}
  foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      [$inst findITerm clk] disconnect
      lappend srams $inst
    }
  }
  puts "Clock tree: [llength $srams] SRAM clock pins taken off the tree"

  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 50 -balance_levels
  repair_clock_nets
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  hang_sram_clocks $srams
}

# Hang each SRAM clock pin on the tree
# The SRAM takes the output net of the tree buffer within 120 um whose arrival is nearest to the lead below the mean
# arrival at its pair access's registers. Pair N's access is u_pair_access_N, beside u_factor_ram_N and u_history_ram_N.
proc hang_sram_clocks {srams} {
  global sram_clock_lead
  set chip_block [ord::get_db_block]
  set dbu [$chip_block getDbUnitsPerMicron]

  # List the tree buffers with their outputs' arrival and place
  set buffers {}
  foreach inst [$chip_block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend buffers [list $net [clock_arrival [$inst getName]/Y] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  foreach sram $srams {
    # Find the SRAM's pair access from its wrapper's pair number
    if {![regexp {^u_(factor|history)_ram_(\d+)\.} [$sram getName] -> kind pair]} {
      error "[$sram getName] is in no pair's wrapper"
    }
    set module u_pair_access_$pair
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[string match $module.* [get_full_name [$pin instance]]]} {
        lappend arrivals [clock_arrival [get_full_name $pin]]
      }
    }
    if {![llength $arrivals]} {
      error "$module has no registers"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$mean - $sram_clock_lead}]

    # Choose the nearby buffer output closest to the target
    set pin_box [[$sram findITerm clk] getBBox]
    set best ""
    set best_error 1e9
    foreach buffer $buffers {
      lassign $buffer net arrival x y
      set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($dbu)}]
      if {$distance > 120} {
        continue
      }
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best $buffer
        set best_error $error
      }
    }
    if {$best eq ""} {
      error "no clock buffer within 120 um of [$sram getName]"
    }
    [$sram findITerm clk] connect [lindex $best 0]
    puts [format "Clock tree: %s on %s, %.1f ps against a target of %.1f ps" [$sram getName] \
      [[lindex $best 0] getName] [lindex $best 1] $target]
  }
  estimate_parasitics -placement
}
