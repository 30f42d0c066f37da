# Top clock tree settings

# Hold margin at FF
set hold_margin 10
set repair_timing_options {-max_passes 200}

# SRAM clock offset
# The SRAM clock pins are clocked early, so that their inputs meet the SRAMs' hold without delay cells. The lead is
# counted from the mean arrival at the registers of the pair access that drives the SRAM.
set sram_clock_lead 70
set sram_masters {fakeram7_256x256 fakeram_256x128}
set tile_clock_pin core_clk
set tile_balance_buffer BUFx4_ASAP7_75t_L
set sram_clock_buffer BUFx4_ASAP7_75t_L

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

# Read the tile's insertion delay at SS from its Liberty view in ps
proc tile_insertion_delay {} {
  global tile_views tile_master tile_clock_pin
  set file [open $tile_views/${tile_master}_ss.lib]
  set text [read $file]
  close $file
  set pin_start [string first "pin(\"$tile_clock_pin\")" $text]
  set arc [string first max_clock_tree_path $text $pin_start]
  if {$pin_start < 0 || $arc < 0 ||
      ![regexp -start $arc {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "no max_clock_tree_path on $tile_clock_pin in the tile's SS view"
  }
  return $delay
}

# Build the tree
# The SRAM clock pins come off the core clock net before the tree is built, because the tree builder would put them
# on one macro tree with the tiles. The tiles' clock pins count with the tile's insertion delay from its Liberty view,
# but the builder balances the tiles' tree against the registers' tree coarsely: on a trial the tiles' registers came
# 90 to 140 ps after the top's, and hold repair took 9,800 buffers. The two trees are therefore balanced by hand, with
# delay buffers at the root of the earlier one, and the SRAM pins are then hung on the registers' tree.
proc build_clock_tree {} {
  global sram_masters tile_master
  set chip_block [ord::get_db_block]
  set_wire_rc -clock -layer M5

  # Take the SRAM clock pins off the core clock net
  set srams {}
  set tiles {}
  foreach inst [$chip_block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $sram_masters} {
      [$inst findITerm clk] disconnect
      lappend srams $inst
    } elseif {$master eq $tile_master} {
      lappend tiles $inst
    }
  }
  puts "Clock tree: [llength $srams] SRAM clock pins taken off the tree"

  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 50
  repair_clock_nets
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  balance_tile_tree $tiles
  hang_sram_clocks $srams
}

# Give the mean arrival at the tiles' registers, from their clock pins and the tile's insertion delay
proc mean_tile_arrival {tiles} {
  global tile_clock_pin
  set insertion [tile_insertion_delay]
  set total 0.0
  foreach tile $tiles {
    set total [expr {$total + [clock_arrival [$tile getName]/$tile_clock_pin] + $insertion}]
  }
  return [expr {$total / [llength $tiles]}]
}

# Balance the tiles' tree against the registers' tree
# Delay buffers go one at a time in front of the root buffer of the earlier tree, until the two means lie within
# 12 ps or ten buffers are in.
proc balance_tile_tree {tiles} {
  global tile_balance_buffer
  set step 0
  for {set added 0} {$added < 10} {incr added} {
    set tile_mean [mean_tile_arrival $tiles]
    set register_mean [mean_register_arrival *]
    set difference [expr {$tile_mean - $register_mean}]
    puts [format "Clock tree: tiles' registers at %.1f ps, top's registers at %.1f ps" $tile_mean $register_mean]
    if {abs($difference) < 12.0} {
      break
    }
    set root [expr {$difference > 0 ? "clkbuf_regs_0_core_clk" : "clkbuf_0_core_clk"}]
    if {[get_cells -quiet $root] eq ""} {
      error "no root buffer $root in the core clock's tree"
    }
    set input [get_pins $root/A]
    insert_buffer -buffer_cell $tile_balance_buffer -net [get_full_name [get_nets -of_objects $input]] \
      -load_pins [list [get_full_name $input]] -buffer_name clock_balance_$added -net_name clock_balance_net_$added
    estimate_parasitics -placement
  }
  puts "Clock tree: $added delay buffers balance the tiles against the top's registers"
}

# Hang each SRAM clock pin on the tree
# An SRAM's target is sram_clock_lead before the mean arrival at its pair access's registers (pair N's access is
# u_pair_access_N, beside u_factor_ram_N and u_history_ram_N). Each SRAM takes a buffer of its own beside its clock
# pin, since its 25 fF pin on a leaf net made that net 100 ps late on a trial. The taps within 100 um are tried in the
# order of their arrival's distance from the target less the buffer's delay, and the first whose measured arrival at
# the SRAM lies within 15 ps of the target, or else the best of eight, is kept.
proc hang_sram_clocks {srams} {
  global sram_clock_lead sram_clock_buffer
  set chip_block [ord::get_db_block]
  set master [[ord::get_db] findMaster $sram_clock_buffer]
  set taps [tree_taps]
  foreach sram $srams {
    if {![regexp {^u_(factor|history)_ram_(\d+)\.} [$sram getName] -> kind pair]} {
      error "[$sram getName] is in no pair's wrapper"
    }
    set target [expr {[mean_register_arrival u_pair_access_$pair.*] - $sram_clock_lead}]

    # Put the SRAM's own buffer beside its clock pin
    set clock_pin [$sram findITerm clk]
    set name sram_clock_[string map {. _} [$sram getName]]
    set buffer [odb::dbInst_create $chip_block $master $name]
    set net [odb::dbNet_create $chip_block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set box [$clock_pin getBBox]
    $buffer setLocation [expr {[$box xMin] - [$master getWidth]}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set buffer_input [$buffer findITerm A]

    # Try the taps nearest in time
    set best ""
    set best_error 1e9
    foreach tap [lrange [ranked_taps $taps $clock_pin [expr {$target - 25.0}] 100] 0 7] {
      $buffer_input connect [lindex $tap 0]
      estimate_parasitics -placement
      set arrival [clock_arrival [$sram getName]/clk]
      $buffer_input disconnect
      if {abs($arrival - $target) < $best_error} {
        set best [list [lindex $tap 0] $arrival]
        set best_error [expr {abs($arrival - $target)}]
      }
      if {$best_error < 15.0} {
        break
      }
    }
    if {$best eq ""} {
      error "no clock tap within 100 um of [$sram getName]"
    }
    $buffer_input connect [lindex $best 0]
    puts [format "Clock tree: %s on %s, clock at %.1f ps, target %.1f ps" [$sram getName] \
      [[lindex $best 0] getName] [lindex $best 1] $target]
  }
  global_connect
  estimate_parasitics -placement
}

# List the tree's buffer outputs with their arrival and place
proc tree_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend taps [list [$output getNet] [clock_arrival [$inst getName]/Y] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $taps
}

# List the taps within reach of a pin, the one whose arrival is nearest to a target first
proc ranked_taps {taps iterm target reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_box [$iterm getBBox]
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($dbu)}]
    if {$distance <= $reach} {
      lappend ranked [list $net $arrival [expr {abs($arrival - $target)}]]
    }
  }
  return [lsort -real -index 2 $ranked]
}

# Give the mean clock arrival at the core clock's registers whose names match a pattern
# Macros and the register clock's flops take no part.
proc mean_register_arrival {pattern} {
  global sram_masters tile_master
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[[$inst cell] name] in [concat $sram_masters $tile_master] ||
        ![string match $pattern [get_full_name $inst]]} {
      continue
    }
    set clocks [lmap clock [get_property [get_pins [get_full_name $pin]] clocks] {get_name $clock}]
    if {"core_clk" ni $clocks} {
      continue
    }
    lappend arrivals [clock_arrival [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    error "no registers match $pattern"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
