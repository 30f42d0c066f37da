# Placement reports

set reports $build_dir/reports
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]

# Measure utilization
# Placed standard-cell area, taps and end caps included, over the core area less the macros' area.
set cell_area 0.0
set macro_area 0.0
set slvt_cells 0
set cells 0
foreach inst [$chip_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![string match *WELLTAP* [$master getType]] && ![string match *ENDCAP* [$master getType]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$chip_block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "Placed: %d cells, %.1f um2 of cells over %.1f um2 free core: %.1f%% utilization, SLVT %.1f%%" \
  $cells $cell_area [expr {$core_area - $macro_area}] $utilization [expr {100.0 * $slvt_cells / max($cells, 1)}]]

# Report how the groups sit in their regions
foreach group [$chip_block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set inside 0
  set members [$group getInsts]
  foreach inst $members {
    set box [$inst getBBox]
    foreach region_box [$region getBoundaries] {
      if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
          [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
        incr inside
        break
      }
    }
  }
  puts [format "Placed: group %-8s %6d of %6d cells inside its region" [$group getName] $inside [llength $members]]
}

# Report setup timing at the slow corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $reports/3_place_setup.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
timing_summary "Detailed placement"

# Report the output drive
# For each output buffer cell: the worst slew at the pins at the SDC's loads, and how far the first cell ahead of the
# buffers, the port register or its gate, stands from its pin.
if {[info exists output_buffers]} {
  foreach {buses cell} $output_buffers {
    set worst_slew 0.0
    set worst_port ""
    set distances {}
    foreach bus $buses {
      foreach port [bus_ports $bus] {
        set object [get_ports $port]
        set slew [expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_port $port
        }
        set bterm [$chip_block findBTerm $port]
        set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set driver [[$bterm getNet] getFirstOutput]
        while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
          set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL"} {
          continue
        }
        set box [[$driver getInst] getBBox]
        lappend distances [expr {(abs(([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2) +
          abs(([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2)) / double($dbu)}]
      }
    }
    set distances [lsort -real $distances]
    set median [lindex $distances [expr {[llength $distances] / 2}]]
    puts [format "Port buffers: %s on %s, worst slew %.1f ps at %s, first cells ahead within %.1f um of their pins\
      (median %.1f um)" $cell $buses $worst_slew $worst_port [lindex $distances end] $median]
  }
}

# Report the micro-rotation loop
# Paths from and to the CORDIC x and y registers, through the shifter and the adder.
set loop_flops [expr {$loop_register_pattern eq "" ? {} : [get_cells -regexp $loop_register_pattern]}]
if {$loop_register_pattern eq ""} {
  puts "Micro-rotation loop: not at this level"
} elseif {[llength $loop_flops]} {
  set loop_paths [find_timing_paths -from $loop_flops -to $loop_flops -path_delay max -group_path_count 1]
  set loop_slack [get_property [lindex $loop_paths 0] slack]
  report_checks -from $loop_flops -to $loop_flops -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/3_place_loop.rpt
  puts [format "Micro-rotation loop: %d registers, worst slack %.1f ps" [llength $loop_flops] $loop_slack]
} else {
  puts "Micro-rotation loop: no register matches $loop_register_pattern"
}

# Estimate congestion by a trial global route
# The routes are thrown away; only the overflow report is kept. Five rounds of rip-up are enough to judge a
# placement, and the top took over a minute a round.
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/3_place_congestion.rpt \
  -verbose
