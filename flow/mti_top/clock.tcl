# Top clock tree settings

# Hold margin at FF
# The tree is balanced again on the global routes before the routed repair, so both repairs hold 20 ps. Run 015
# balanced it on placement estimates alone: the leaf trees then spread by 62 to 86 ps on the global routes, and a
# 70 ps margin at the tree put 380 ps of hold cells on the dispatch's inputs. Run 017 held 10 ps on the global routes,
# and ten scan inputs of the merge missed hold by up to 5.1 ps at FF once extracted.
set hold_margin 20
set repair_timing_options {-max_passes 200}

# Hold margins at the tile boundary
# The tile's timing view gives each output one clock-to-output arc, from its latest path. The five handshake outputs
# are gated by the tile's synchronized reset, whose path is the later one, so the view reads their early arrival late
# by the spread between the gate's path and the data register's, and flat timing reads it later still: on run 014's
# tile, run 019 measured the view-to-flat gap 13.1 to 16.8 ps above that spread (runs/029_lane_gate_reset.rst). The
# data outputs and every input differ by at most 13.3 ps, which the 20 ps hold margin covers (runs/view_flat_gap.txt,
# run 019). Each margin is the output's spread in run 033's tile (scripts/tile_paths.tcl at FF, 33.9, 18.9, 53.5,
# 55.6 and 5.8 ps) plus 17 ps, rounded up, and binds only the paths from that output. A rebuilt tile needs them
# measured again.
set boundary_hold_margins {
  u_lane_*/bin_ready 51
  u_lane_*/res_valid 36
  u_lane_*/fac_req 71
  u_lane_*/his_req 73
  u_lane_*/sts_sat 23
}

# SRAM clock offset
# The SRAM clock pins are clocked early, so that their inputs meet the SRAMs' hold without delay cells. The lead is
# counted from the mean arrival at the registers of the pair access that drives the SRAM. Aimed at 70 ps on placement
# estimates, run 019's routed leads came to 47.7 ps on average, from -11.5 to 74.4 ps (runs/sram_clock_slack.txt), so
# the tree aims 30 ps further. Routed, every SRAM's lead must lie in the window below, which flat timing checks at
# SS: never after its registers, and no further ahead than the 141 ps at which run 019's worst SRAM paths (setup into
# the SRAMs at SS, hold out of their read data at FF) would keep only 10 ps of slack.
set sram_clock_lead 100
set sram_clock_lead_window {0 140}
set sram_masters {fakeram7_256x256 fakeram_256x128}
set tile_clock_pin core_clk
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

# Clock distribution
# core_clk enters at the middle of the west edge. A trunk buffer in the west band drives the spine's centre in the
# west gap of the SRAM column, where the clock splits into a tile spine and a register spine. Each spine has one
# buffer in the lower and one in the upper half of the die and one buffer a row. A tile row buffer drives the clock
# pins of the row's two tiles, which face the SRAM column, each through a buffer at the pin. The top's registers hang on strip buffers, driven by the
# register row buffers, and the tree builder builds only the trees below the strip buffers, so that it cannot buffer
# the spine again.
set trunk_buffer BUFx16f_ASAP7_75t_L
set spine_buffer BUFx16f_ASAP7_75t_L
set row_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

# Longest clock wire
# The strip trees in the bands reach registers in a line up to 104 um long, and those nets had up to 72.2 ps of clock
# slew at TT against 60 (run 017), so clock wires are cut at 50 um.
set clock_max_wire_length 50

# Place a clock buffer with a net of its own on its output
proc clock_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

# Connect a buffer's input to another buffer's output
proc clock_drive {driver inst} {
  [$inst findITerm A] connect [[$driver findITerm Y] getNet]
}

# Give an instance's centre in um
proc inst_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Give an instance's box in um
proc inst_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc build_clock_tree {} {
  global sram_masters tile_master tile_clock_pin trunk_buffer spine_buffer row_buffer clock_max_wire_length
  global clock_spine clock_leaves
  set chip_block [ord::get_db_block]
  set dbu [$chip_block getDbUnitsPerMicron]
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

  # Find the rows from the tiles
  set rows {}
  for {set pair 0} {[$chip_block findInst u_lane_[expr {2 * $pair}]] ne "NULL"} {incr pair} {
    set west_tile [$chip_block findInst u_lane_[expr {2 * $pair}]]
    set east_tile [$chip_block findInst u_lane_[expr {2 * $pair + 1}]]
    set factor [$chip_block findInst u_factor_ram_$pair.u_sram]
    set history [$chip_block findInst u_history_ram_$pair.u_sram]
    if {$east_tile eq "NULL" || $factor eq "NULL" || $history eq "NULL"} {
      error "row $pair lacks a tile or an SRAM"
    }
    lappend rows [list $west_tile $factor $history $east_tile]
  }
  set core [$chip_block getCoreArea]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
  lassign [inst_box [lindex $rows 0 0]] west_tile_x0 rows_bottom west_tile_x1
  lassign [inst_box [lindex $rows 0 1]] factor_x0
  lassign [inst_box [lindex $rows 0 2]] - - history_x1
  lassign [inst_box [lindex $rows 0 3]] east_tile_x0 - east_tile_x1
  set west_band_x [expr {([lindex $core_box 0] + $west_tile_x0) / 2}]
  set east_band_x [expr {($east_tile_x1 + [lindex $core_box 2]) / 2}]
  set west_gap_x [expr {($west_tile_x1 + $factor_x0) / 2}]
  set east_gap_x [expr {($history_x1 + $east_tile_x0) / 2}]
  set centres [lmap row $rows {lindex [inst_centre [lindex $row 0]] 1}]
  set last_row [expr {[llength $rows] - 1}]
  set lower_row [expr {$last_row / 4}]
  set upper_row [expr {$last_row - $lower_row}]
  set middle_row [expr {$last_row / 2}]

  # Place the trunk at the west pin
  set clock_net [$chip_block findNet core_clk]
  set pin_box [lindex [[lindex [[$chip_block findBTerm core_clk] getBPins] 0] getBoxes] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set loads {}
  foreach iterm [$clock_net getITerms] {
    lappend loads $iterm
  }
  set trunk [clock_buffer clock_trunk $trunk_buffer $west_band_x $pin_y]
  [$trunk findITerm A] connect $clock_net

  # Split the spine at its centre
  set centre [clock_buffer clock_spine_centre $spine_buffer $west_gap_x [expr {[lindex $centres $middle_row] + 40.0}]]
  clock_drive $trunk $centre
  set tile_root [clock_buffer clock_tile_root $spine_buffer $west_gap_x [expr {[lindex $centres $middle_row] + 36.0}]]
  set register_root [clock_buffer clock_register_root $spine_buffer $west_gap_x \
    [expr {[lindex $centres $middle_row] + 44.0}]]
  clock_drive $centre $tile_root
  clock_drive $centre $register_root
  set clock_spine [dict create tile_root $tile_root register_root $register_root]

  # Build both spines' halves and rows
  foreach {half row} [list lower $lower_row upper $upper_row] {
    set y [lindex $centres $row]
    set tile_half [clock_buffer clock_tile_$half $spine_buffer $west_gap_x [expr {$y + 4.0}]]
    set register_half [clock_buffer clock_register_$half $spine_buffer $west_gap_x [expr {$y - 4.0}]]
    clock_drive $tile_root $tile_half
    clock_drive $register_root $register_half
    dict set clock_spine tile_$half $tile_half
    dict set clock_spine register_$half $register_half
  }
  set tile_pins 0
  for {set pair 0} {$pair <= $last_row} {incr pair} {
    set half [expr {$pair <= $middle_row ? "lower" : "upper"}]
    set y [lindex $centres $pair]
    set tile_row [clock_buffer clock_tile_row_$pair $row_buffer $west_gap_x [expr {$y + 12.0}]]
    set register_row [clock_buffer clock_register_row_$pair $row_buffer $west_gap_x [expr {$y - 12.0}]]
    clock_drive [dict get $clock_spine tile_$half] $tile_row
    clock_drive [dict get $clock_spine register_$half] $register_row
    dict set clock_spine tile_row_$pair $tile_row
    dict set clock_spine register_row_$pair $register_row
    # Each tile clock pin has a buffer of its own at the pin: driven straight from the row buffer, the far tile's
    # pin, across the SRAM column, had 113 ps of slew at TT (a trial on run 017's placement).
    foreach tile [list [lindex $rows $pair 0] [lindex $rows $pair 3]] {
      set pin [$tile findITerm $tile_clock_pin]
      set box [$pin getBBox]
      set tile_pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set tile_pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set pin_buffer [clock_buffer clock_tile_pin_[$tile getName] $row_buffer $tile_pin_x $tile_pin_y]
      clock_drive $tile_row $pin_buffer
      $pin disconnect
      $pin connect [[$pin_buffer findITerm Y] getNet]
      incr tile_pins
    }
  }

  # Hang each register on a strip buffer of its row
  # A row's registers stand in three strips, the west band, the SRAM column and the east band, with the register
  # band below the first row in three more. Each strip gets a buffer at the centre of its registers, driven by the
  # register row buffer, and the tree builder builds one tree below each strip buffer. One tree a row (a trial on run
  # 015's placement) spanned the tiles: its buffers were pushed to the bands, and leaf nets of 25 registers on both
  # sides of a tile reached 470 ps of slew at SS.
  set strips [dict create]
  set registers 0
  set middle_x0 [expr {($west_tile_x0 + $west_tile_x1) / 2}]
  set middle_x1 [expr {($east_tile_x0 + $east_tile_x1) / 2}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tile_master} {
      continue
    }
    lassign [inst_centre $inst] x y
    set nearest 0
    for {set pair 1} {$pair <= $last_row} {incr pair} {
      if {abs($y - [lindex $centres $pair]) < abs($y - [lindex $centres $nearest])} {
        set nearest $pair
      }
    }
    set strip [expr {$x < $middle_x0 ? "west" : ($x > $middle_x1 ? "east" : "middle")}]
    if {$y < $rows_bottom} {
      set strip south_$strip
    }
    dict lappend strips "$nearest $strip" [list $iterm $x $y]
    incr registers
  }
  set clock_leaves {}
  foreach key [lsort [dict keys $strips]] {
    lassign $key pair strip
    set points [dict get $strips $key]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set leaf [clock_buffer clock_strip_${pair}_$strip $row_buffer [expr {$sum_x / [llength $points]}] \
      [expr {$sum_y / [llength $points]}]]
    clock_drive [dict get $clock_spine register_row_$pair] $leaf
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach point $points {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend clock_leaves $leaf
  }
  if {[llength [$clock_net getITerms]] != 1} {
    error "core_clk still drives [expr {[llength [$clock_net getITerms]] - 1}] pins besides the trunk"
  }
  puts "Clock tree: trunk and spines built, $tile_pins tile clock pins on the tile rows, $registers\
    registers on [llength $clock_leaves] strip buffers"

  # Build the strip trees and the register clock's tree
  set leaf_nets [lmap leaf $clock_leaves {[[$leaf findITerm Y] getNet] getName}]
  clock_tree_synthesis -clk_nets [concat $leaf_nets cfg_clk] -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 50 -no_obstruction_aware
  repair_clock_nets -max_wire_length $clock_max_wire_length
  set ::clock_tree_built 1
  legalize_clock_buffers
  read_constraints $::env(SDC)
  balance_clock_tree $rows
  hang_sram_clocks $srams
}

# Legalize the new clock buffers and time them where they stand
# The balance is measured on legal places, since the delay buffers that stand on one spot move apart in
# legalization, which made some branches 100 ps later than measured on a trial. On the global routes the changed nets
# are routed again before they are timed.
set clock_estimate -placement
proc legalize_clock_buffers {} {
  global detailed_placement_options clock_estimate
  detailed_placement {*}$detailed_placement_options
  if {$clock_estimate eq "-global_routing"} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# Balance the spine again on the global routes
# Balanced on placement estimates, run 015's leaf trees spread over 86 ps once their wires were routed globally, and hold
# repair then had over 1,200 endpoints to mend (run 015).
proc rebalance_clock_tree {} {
  global clock_spine clock_leaves clock_estimate
  set block [ord::get_db_block]
  set rows {}
  set clock_spine [dict create tile_root [$block findInst clock_tile_root]]
  for {set pair 0} {[$block findInst u_lane_[expr {2 * $pair}]] ne "NULL"} {incr pair} {
    lappend rows [list [$block findInst u_lane_[expr {2 * $pair}]] {} {} [$block findInst u_lane_[expr {2 * $pair + 1}]]]
    dict set clock_spine tile_row_$pair [$block findInst clock_tile_row_$pair]
  }
  set clock_leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_strip_\d+_\w+$} [$inst getName]]} {
      lappend clock_leaves $inst
    }
  }
  puts "Clock tree: balancing [llength $rows] tile rows and [llength $clock_leaves] strip trees on the global routes"
  set clock_estimate -global_routing
  global_route -start_incremental

  # Legalize once before the first insertion
  # insert_buffer legalizes each new buffer, and it stopped on a division by zero (signal 8 in pointOffMacro) in a
  # session whose detailed placer had not run yet.
  detailed_placement {*}$::detailed_placement_options
  balance_clock_tree $rows
  retime_sram_clocks
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set clock_estimate -placement
}

# Delay the SRAM clocks that are early against their target again
# The SRAM clocks keep the taps that they were hung on at the tree, and fall early by as much as the registers were
# delayed in the balance.
proc retime_sram_clocks {} {
  global sram_masters sram_clock_lead
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend srams $inst
    }
  }
  for {set round 0} {$round < 12} {incr round} {
    set targets [dict create]
    set delayed 0
    set errors {}
    foreach sram $srams {
      regexp {^u_(factor|history)_ram_(\d+)\.} [$sram getName] -> kind pair
      if {![dict exists $targets $pair]} {
        dict set targets $pair [expr {[mean_register_arrival u_pair_access_$pair.*] - $sram_clock_lead}]
      }
      set error [expr {[clock_arrival [$sram getName]/clk] - [dict get $targets $pair]}]
      lappend errors $error
      if {$error < -15.0} {
        delay_clock_input [$block findInst sram_clock_[string map {. _} [$sram getName]]]
        incr delayed
      }
    }
    puts [format "Clock tree: SRAM clocks from %.1f to %.1f ps about their targets, %d delay buffers added" \
      [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $delayed]
    if {!$delayed} {
      break
    }
    legalize_clock_buffers
  }
}

# Put a delay buffer in front of a clock buffer's input
# The delay buffer stands beside the buffer that it delays, so that the long wire keeps its strong driver.
proc delay_clock_input {inst} {
  global delay_buffer clock_delays
  if {![info exists clock_delays]} {
    set clock_delays 0
  }
  set input [get_pins [$inst getName]/A]
  lassign [inst_centre $inst] x y
  insert_buffer -buffer_cell $delay_buffer -net [get_full_name [get_nets -of_objects $input]] \
    -load_pins [list [get_full_name $input]] -location [list $x [expr {$y + 0.54}]] \
    -buffer_name clock_delay_$clock_delays -net_name clock_delay_net_$clock_delays
  incr clock_delays
}

# Give the mean clock arrival at the tiles' registers in a list of tiles
proc mean_tile_arrival {tiles} {
  global tile_clock_pin
  set insertion [tile_insertion_delay]
  set total 0.0
  foreach tile $tiles {
    set total [expr {$total + [clock_arrival [$tile getName]/$tile_clock_pin] + $insertion}]
  }
  return [expr {$total / [llength $tiles]}]
}

# Balance the spine by measurement
# Delay buffers go in front of the earlier branches: first in front of the tile rows that are early against the
# latest row, then in front of the strip buffers whose trees are early against the latest tree or the tiles,
# and last in front of the tile spine if the tiles are then early. The target of each step is fixed when the step starts. A branch takes
# a buffer only while it is early by more than half of the delay that its own last buffer was measured to add, so
# that no branch overshoots the target by more than half a buffer. Run 015 raised the target every round to the
# latest branch, and the branches that overshot drove it from 707 to 907 ps in twelve rounds.
proc balance_clock_tree {rows} {
  global clock_spine clock_leaves clock_delays
  set clock_delays 0
  set tiles [concat {*}[lmap row $rows {list [lindex $row 0] [lindex $row 3]}]]

  # Align the tile rows
  set arrivals [lmap row $rows {mean_tile_arrival [list [lindex $row 0] [lindex $row 3]]}]
  set branches {}
  for {set pair 0} {$pair < [llength $rows]} {incr pair} {
    lappend branches [dict get $clock_spine tile_row_$pair]
  }
  set arrivals [align_branches $branches $arrivals [tcl::mathfunc::max {*}$arrivals] "tile rows" tile_row_arrivals]
  set tile_mean [tcl::mathfunc::max {*}$arrivals]

  # Align the strip trees with the latest tree and the tiles
  set arrivals [lmap leaf $clock_leaves {leaf_register_arrival $leaf}]
  set target [tcl::mathfunc::max $tile_mean {*}$arrivals]
  align_branches $clock_leaves $arrivals $target "strip trees" leaf_arrivals

  # Bring the tiles up to the registers
  set register_mean [mean_register_arrival *]
  set step 25.0
  for {set round 0} {$round < 12} {incr round} {
    set tile_mean [mean_tile_arrival $tiles]
    puts [format "Clock tree: tiles' registers at %.1f ps, top's registers at %.1f ps" $tile_mean $register_mean]
    if {$tile_mean > $register_mean - 0.5 * $step} {
      break
    }
    delay_clock_input [dict get $clock_spine tile_root]
    legalize_clock_buffers
    set step [expr {[mean_tile_arrival $tiles] - $tile_mean}]
  }
  puts "Clock tree: $clock_delays delay buffers balance the spine"
}

# Give the mean arrival at the tiles' registers below each tile row buffer, or at the registers below each strip
# buffer
proc tile_row_arrivals {branches} {
  global tile_clock_pin
  set block [ord::get_db_block]
  set arrivals {}
  foreach inst $branches {
    set tiles {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clock_tile_pin_* [$load getName]]} {
        foreach pin_iterm [[[$load findITerm Y] getNet] getITerms] {
          if {[$pin_iterm isInputSignal] && [[$pin_iterm getMTerm] getName] eq $tile_clock_pin} {
            lappend tiles [$pin_iterm getInst]
          }
        }
      }
    }
    if {![llength $tiles]} {
      error "no tile clock pin below [$inst getName]"
    }
    lappend arrivals [mean_tile_arrival $tiles]
  }
  return $arrivals
}
proc leaf_arrivals {branches} {
  return [lmap leaf $branches {leaf_register_arrival $leaf}]
}

# Delay branches up to a fixed target
# measure is the command that gives the branches' arrivals. Each branch's step starts at 25 ps and is then the delay
# that its own last buffer added. The arrivals are returned.
proc align_branches {branches arrivals target label measure} {
  set steps [lrepeat [llength $branches] 25.0]
  for {set round 0} {$round < 12} {incr round} {
    set delayed {}
    set index 0
    foreach branch $branches arrival $arrivals step $steps {
      if {$arrival < $target - 0.5 * $step} {
        delay_clock_input $branch
        lappend delayed $index
      }
      incr index
    }
    puts [format "Clock tree: %s from %.1f to %.1f ps, target %.1f ps, %d delay buffers added" $label \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target [llength $delayed]]
    if {![llength $delayed]} {
      break
    }
    legalize_clock_buffers
    set previous $arrivals
    set arrivals [$measure $branches]
    foreach index $delayed {
      lset steps $index [expr {max(5.0, [lindex $arrivals $index] - [lindex $previous $index])}]
    }
  }
  return $arrivals
}

# Give the mean clock arrival at the registers below a strip buffer
# The walk follows the tree's buffers down from the leaf and times every other input that it meets.
proc leaf_register_arrival {leaf} {
  set arrivals {}
  set pending [list [[$leaf findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } else {
        lappend arrivals [clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {![llength $arrivals]} {
    error "no registers below [$leaf getName]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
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
    set candidates [ranked_taps $taps $clock_pin [expr {$target - 25.0}] 100]
    if {![llength $candidates]} {
      set candidates [ranked_taps $taps $clock_pin [expr {$target - 25.0}] 250]
    }
    foreach tap [lrange $candidates 0 7] {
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
    estimate_parasitics -placement

    # Delay an early SRAM clock up to its target
    set arrival [lindex $best 1]
    set step 25.0
    for {set round 0} {$round < 10 && $arrival < $target - 0.6 * $step} {incr round} {
      delay_clock_input $buffer
      legalize_clock_buffers
      set previous $arrival
      set arrival [clock_arrival [$sram getName]/clk]
      set step [expr {$arrival - $previous}]
    }
    puts [format "Clock tree: %s on %s and %d delay buffers, clock at %.1f ps, target %.1f ps" [$sram getName] \
      [[lindex $best 0] getName] $round $arrival $target]
  }
  global_connect
  estimate_parasitics -placement
}

# List the tree's buffer outputs with their arrival and place
proc tree_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clock_* [$inst getName]]} {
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
