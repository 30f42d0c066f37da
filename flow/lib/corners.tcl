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
proc pad_hold_endpoints {corner margin cell estimate {patterns *}} {
  set padded 0
  set prefix [expr {$estimate eq "-global_routing" ? "hold_pad_routed" : "hold_pad"}]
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
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      lappend endpoints $name
    }
    if {![llength $endpoints]} {
      break
    }
    # On the global routes the new nets are routed incrementally, legalized first: insert_buffer stopped on a
    # division by zero in a session whose detailed placer had not run.
    if {$estimate eq "-global_routing"} {
      detailed_placement {*}$::detailed_placement_options
      global_route -start_incremental
    }
    foreach pin $endpoints {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] -buffer_name ${prefix}_$padded \
        -net_name ${prefix}_net_$padded
      incr padded
    }
    if {$estimate eq "-global_routing"} {
      detailed_placement {*}$::detailed_placement_options
      global_route -end_incremental -allow_congestion
    }
    estimate_parasitics $estimate
  }
  puts "Hold padding: $padded delay cells ($cell)"
}

# Widen the hold check on the paths from a hardened block's outputs
# A block's timing view has one clock-to-output arc a pin, from its latest path, so a level timed through the view
# reads the block's outputs as arriving later than they can, and its hold repair falls short of flat timing. Each
# entry of boundary_hold_margins names block pins and the gap between the view and flat timing for them. The paths
# from those pins to the registers and macro pins that they reach take the gap on top of the hold check, as a minimum
# delay through the pins, for the repair only: sign-off reads the constraints as they are. A minimum delay binds only
# the paths through the block's pins, so that other paths into the same registers, such as their synchronous resets,
# get no delay cells for it (run 027 put a 77 ps cell on the far tile's bin_ready path that way). With propagated
# clocks, the timer adds the value to the usual hold requirement, clock uncertainty included.
proc apply_boundary_hold_margins {} {
  global boundary_hold_margins
  if {![info exists boundary_hold_margins]} {
    return
  }
  set counts [dict create]
  set endpoint_total 0
  foreach {pattern margin} $boundary_hold_margins {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      error "boundary hold margin: no pins match $pattern"
    }
    # Walk forward through the combinational cells to the clocked cells, whose input pins end the paths
    set front $pins
    set seen [dict create]
    set endpoints {}
    for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
      set next {}
      foreach driver $front {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          set clocked 0
          set outputs {}
          foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
              set clocked 1
            } elseif {[get_property $pin direction] eq "output"} {
              lappend outputs $pin
            }
          }
          if {$clocked} {
            lappend endpoints $load
            continue
          }
          set cell_name [get_full_name $cell]
          if {[dict exists $seen $cell_name]} {
            continue
          }
          dict set seen $cell_name 1
          lappend next {*}$outputs
        }
      }
      set front $next
    }
    if {![llength $endpoints]} {
      error "boundary hold margin: the pins of $pattern reach no clocked cell"
    }
    set endpoints [lsort -unique $endpoints]
    set_min_delay -through $pins -to $endpoints $margin
    dict set counts $pattern [list [llength $pins] [llength $endpoints] $margin]
    incr endpoint_total [llength $endpoints]
  }
  puts "Boundary hold margins: $endpoint_total endpoints,[join [lmap {pattern count} $counts \
    {format " %s (%d pins to %d endpoints) +%d ps" $pattern {*}$count}] ,]"
}

# Repair setup at SS, then hold at FF with the block's margin
# estimate is -placement or -global_routing, the parasitics of the stage. With hold_mode pad, hold is mended by the
# delay cells alone, without repair_timing, which on the global routes reroutes every change it makes.
# The HB delay cells are barred with the other xp cells. Hold repair reaches a given delay with far fewer of them than
# with buffers, so they are freed for this repair only. A second pass picks up endpoints that the first left.
proc repair_setup_and_hold {estimate {hold_mode repair}} {
  global hold_margin repair_timing_options dont_use_cells
  repair_timing -setup -repair_tns 100 {*}$repair_timing_options
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
  apply_boundary_hold_margins
  if {$hold_mode eq "repair"} {
    repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options
    repair_timing -hold -hold_margin $hold_margin {*}$repair_timing_options
  }
  pad_hold_endpoints ff $hold_margin HB4xp67_ASAP7_75t_L $estimate
  set_dont_use $dont_use_cells
}

# Pad the reset and set pins for the block's other modes
# The database is written, and a session of its own (pad_modes.tcl) pads it and writes it again, so this comes last in
# a stage.
proc pad_reset_pins_other_modes {estimate db} {
  global hold_repair_sdcs
  if {![info exists hold_repair_sdcs]} {
    return
  }
  write_db $db
  exec env PAD_DB=$db PAD_ESTIMATE=$estimate openroad -no_init -exit flow/lib/pad_modes.tcl >@ stdout 2>@ stderr
}

# Route in detail, check the antennas and stop on any unrouted net
proc route_in_detail {drc_report antenna_report} {
  global signal_layers clock_layers detailed_route_iterations
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {![info exists detailed_route_iterations]} {
    set detailed_route_iterations 64
  }
  detailed_route -output_drc $drc_report -droute_end_iter $detailed_route_iterations -drc_report_iter_step 10 \
    -verbose 1
  check_antennas -report_file $antenna_report
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
}
