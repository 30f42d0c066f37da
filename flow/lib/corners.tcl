# Multi-corner loading and reports

# Read libraries of several corners and a database
# Repair after the placement times setup at SS and hold at FF in one session. Views and sign-off read one corner a
# session.
proc load_design_corners {source corners} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  global loaded_corners
  set loaded_corners [lmap corner $corners {string tolower $corner}]
  define_corners {*}$loaded_corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
  read_db $source
  source $platform_dir/setRC.tcl
}

# Report setup and hold in one line for each corner
proc corner_summary {label} {
  global loaded_corners
  foreach corner $loaded_corners {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "%-24s %-3s setup WNS %8.1f ps   hold WNS %8.1f ps" $label [string toupper $corner] $setup $hold]
  }
  puts [format "%-24s     setup TNS %10.1f ps" $label [sta::total_negative_slack -max]]
}

# Pad the hold endpoints that repair left behind with delay cells
# repair_timing -hold stops on some input-port paths after a few buffers (RSZ-0064). Each endpoint still short of the
# margin at the fast corner gets one delay cell in front of its pin, round after round, unless its setup slack is
# under 60 ps.
proc pad_hold_endpoints {corner margin cell estimate} {
  set padded 0
  for {set round 0} {$round < 4} {incr round} {
    # Collect the endpoints first, because a slack query frees the path list
    set candidates {}
    foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $margin -group_path_count 5000 \
        -endpoint_path_count 1] {
      lappend candidates [get_full_name [get_property $path endpoint]]
    }
    set endpoints {}
    foreach name $candidates {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin slack_max] < 60} {
        continue
      }
      lappend endpoints $name
    }
    if {![llength $endpoints]} {
      break
    }
    foreach pin $endpoints {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] -buffer_name hold_pad_$padded \
        -net_name hold_pad_net_$padded
      incr padded
    }
    estimate_parasitics $estimate
  }
  puts "Hold padding: $padded delay cells ($cell)"
}

# Repair setup at SS, then hold at FF with the block's margin
# estimate is -placement or -global_routing, the parasitics of the stage.
# The HB delay cells are barred with the other xp cells. Hold repair reaches a given delay with far fewer of them than
# with buffers, so they are freed for this repair only. A second pass picks up endpoints that the first left.
proc repair_setup_and_hold {estimate} {
  global hold_margin repair_timing_options dont_use_cells
  repair_timing -setup -repair_tns 100 {*}$repair_timing_options
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options
  repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options
  pad_hold_endpoints ff $hold_margin HB4xp67_ASAP7_75t_L $estimate
  set_dont_use $dont_use_cells
}
