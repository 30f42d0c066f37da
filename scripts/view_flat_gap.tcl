# Tile boundary timing, view against netlist

# Load the common procs
set check_name view_flat_gap
source scripts/check_common.tcl

# Write a time in ps, or inf where the timer has none
proc value {time} {
  if {![string is double -strict $time] || abs($time) > 1e9} {
    return inf
  }
  return [format %.2f $time]
}

# Take the least or the greatest finite time of a list
proc finite {times} {
  return [lmap time $times {expr {[value $time] eq "inf" ? [continue] : $time}}]
}

proc least {times} {
  set times [finite $times]
  if {![llength $times]} {
    return inf
  }
  return [value [tcl::mathfunc::min {*}$times]]
}

proc greatest {times} {
  set times [finite $times]
  if {![llength $times]} {
    return inf
  }
  return [value [tcl::mathfunc::max {*}$times]]
}

proc early_arrival {pins} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
  }
  return [least $times]
}

# Refuse OpenROAD, which links the tile only as its abstract
if {[info commands ::ord::get_db] ne ""} {
  stop "run this script in sta (sta -no_init -exit scripts/view_flat_gap.tcl)"
}

# Choose the corner, mode and tile model
set corner [string toupper [environment CORNER ""]]
set mode [string tolower [environment MODE func]]
set view [environment VIEW ""]
if {$corner ni {SS FF}} {
  stop "set CORNER to SS or FF, not '$corner'"
}
if {$mode ni {func shift}} {
  stop "set MODE to func or shift, not '$mode'"
}
if {$view ni {0 1}} {
  stop "set VIEW to 1 (tile as its Liberty view) or 0 (tile as its netlist), not '$view'"
}
set model [expr {$view ? "view" : "flat"}]
set threads [environment GAP_THREADS 3]
sta::set_thread_count $threads
set out_dir [environment GAP_OUT build/view_flat_gap]
file mkdir $out_dir
progress "corner $corner, mode $mode, tile as its [expr {$view ? "Liberty view" : "netlist"}], $threads threads"

# Check the inputs
# Both models read the same top SPEF, so the tile model is the only difference.
set platform_dir [environment FLOW_HOME /opt/orfs/flow]/platforms/asap7
set top_dir [environment GAP_TOP_DIR build/mti_top]
set lane_dir [environment GAP_LANE_DIR build/mti_lane]
set top_netlist [require_file $top_dir/6_final.v "top netlist"]
set top_spef [require_file $top_dir/6_final.spef "top SPEF"]
if {$view} {
  set tile_files [list [require_file $lane_dir/views/mti_lane_[string tolower $corner].lib "tile view"]]
} else {
  set tile_files [list [require_file $lane_dir/6_final.v "tile netlist"] \
    [require_file $lane_dir/6_final.spef "tile SPEF"]]
}
# GAP_SDC_DIR names another release's constraints, for a top built before they changed
set sdc [require_file [environment GAP_SDC_DIR constraints]/mti_top_$mode.sdc "top SDC"]
set libraries {}
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_2*]]
    if {![llength $found]} {
      stop "missing $group ${tag}VT Liberty at $corner in $platform_dir/lib/NLDM"
    }
    lappend libraries [lindex $found 0]
  }
}
foreach ram {fakeram7_256x256 fakeram_256x128} {
  lappend libraries [require_file $platform_dir/lib/NLDM/$ram.lib "SRAM Liberty"]
}

# Read the libraries and netlists
set start [clock seconds]
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
if {$view} {
  read_liberty [lindex $tile_files 0]
} else {
  read_verilog [lindex $tile_files 0]
}
read_verilog $top_netlist
capture link_messages {link_design mti_top}
set unknown {}
foreach {-> module} [regexp -all -inline {module (\S+) not found} $link_messages] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$} $module]} {
    lappend unknown $module
  }
}
if {[llength $unknown]} {
  stop "cells or modules missing from the netlists: [lsort -unique $unknown]"
}
set tiles [lmap tile [get_cells -quiet -filter "ref_name == mti_lane" u_lane_*] {get_full_name $tile}]
set tiles [lsort -dictionary $tiles]
if {![llength $tiles]} {
  stop "no mti_lane instance in $top_netlist"
}
foreach tile $tiles {
  if {[get_property [get_cells $tile] is_hierarchical] == $view} {
    stop "$tile is [expr {$view ? "a hierarchical instance" : "a leaf cell"}], not the $model model"
  }
}
progress "linked [llength $tiles] tile instances in [expr {[clock seconds] - $start}] s"

# Read the parasitics, the top's and then the tile's into each instance
set start [clock seconds]
capture spef_messages {read_spef $top_spef}
if {!$view} {
  foreach tile $tiles {
    capture messages {read_spef -path $tile [lindex $tile_files 1]}
    append spef_messages $messages
  }
}
set spef_warnings [lsearch -all -inline -regexp [split $spef_messages \n] {Warning|Error}]
if {[llength $spef_warnings]} {
  stop "read_spef gave [llength $spef_warnings] warnings, first: [lindex $spef_warnings 0]"
}
progress "read the parasitics in [expr {[clock seconds] - $start}] s"

# Find the scan flops' enables in shift
# As in scripts/flat_timing.tcl, scan_en is held at 1 on the scan flops' SE pins and left free at the clock gates,
# which would pass no rising edge with SE held at 1.
if {$mode eq "shift"} {
  set scan_enables {}
  foreach cell [get_fanout -from [get_ports scan_en] -flat -only_cells] {
    set type [get_property $cell ref_name]
    if {$type in {mti_top mti_lane} || [string match BUF* $type] || [string match HB* $type]} {
      continue
    }
    set pins [lmap pin [get_pins -of_objects $cell] {
      expr {[get_property $pin lib_pin_name] eq "SE" ? $pin : [continue]}
    }]
    if {[string match SDFH* $type] && [llength $pins] == 1} {
      lappend scan_enables {*}$pins
    } elseif {![string match ICG* $type]} {
      stop "scan_en reaches [get_full_name $cell] ($type), so its case analysis can't be moved to the flops"
    }
  }
}

# Read the constraints of the mode
set ::clock_tree_built 1
foreach switch {sdc_for_views sdc_test_pins_free} {
  if {[info exists ::$switch]} {
    unset ::$switch
  }
}
capture sdc_messages {read_sdc $sdc}
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_messages \n] {Warning|Error}]
if {[llength $sdc_warnings]} {
  stop "read_sdc gave [llength $sdc_warnings] warnings, first: [lindex $sdc_warnings 0]"
}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  progress "shift: scan_en held at 1 on [llength $scan_enables] scan flop SE pins"
}

# Time the design
set start [clock seconds]
set hold_wns [worst_slack -min]
progress "hold WNS [value $hold_wns] ps, timed in [expr {[clock seconds] - $start}] s"

# Collect the top loads of each tile output
# A load's arrival and slack come only from the tile, because the tile drives its net.
set outputs {}
set loads {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == output"] {
    set port [lindex [split [get_full_name $pin] /] end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property $load is_hierarchical] || [regexp {^u_lane_\d+/} [get_full_name $load]]} {
        stop "[get_full_name $pin] drives another tile's pin [get_full_name $load] directly"
      }
      lappend outputs [list $tile $port $load]
      lappend loads $load
    }
  }
}

# Collect the driver and the tile side of each tile input
# In the netlist the tile side is the first load of the input's net inside the tile. The view lists its supply pins
# as inputs, and the top leaves them unconnected.
set inputs {}
set tile_sides {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == input"] {
    set name [get_full_name $pin]
    set port [lindex [split $name /] end]
    set net [get_nets -quiet -of_objects $pin]
    set connected [expr {[llength $net] && $net ne "NULL"}]
    if {$port eq "core_clk" || ($view && $port in {VDD VSS} && !$connected)} {
      continue
    }
    if {!$connected} {
      stop "$name is not connected on the top"
    }
    set drivers [lmap driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      expr {[get_property $driver is_hierarchical] ? [continue] : $driver}
    }]
    if {[llength $drivers] != 1} {
      stop "$name has [llength $drivers] drivers on the top, not one"
    }
    set tile_side $pin
    if {!$view} {
      set tile_side [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
    }
    if {![llength $tile_side]} {
      stop "$name has no load inside the tile"
    }
    lappend inputs [list $tile $port [lindex $drivers 0] $tile_side]
    lappend tile_sides {*}$tile_side
  }
}
progress "[llength $loads] top loads of tile outputs and [llength $inputs] tile inputs"

# Open the dump
set dump_file $out_dir/view_flat_gap_[string tolower $corner]_${mode}_$model.tsv
set dump [open $dump_file w]
puts $dump "# Generated by scripts/view_flat_gap.tcl (CORNER=$corner MODE=$mode VIEW=$view) in OpenSTA [sta::version]."
puts $dump "# Inputs: $top_netlist, $top_spef, [join $tile_files {, }],\
  $sdc (modified [clock format [file mtime $sdc] -format {%Y-%m-%d %H:%M}])."
puts $dump "# Times in ps; inf where the timer has no arrival or no check."
puts $dump "model\t$model\ncorner\t$corner\nmode\t$mode\nhold_wns\t[value $hold_wns]"

# Dump the clock arrival at each tile
# The view's clock pin is a leaf pin. In the netlist it is hierarchical and has no arrival, so the tile's first
# clock loads stand in for it.
foreach tile $tiles {
  set clock_pins [get_pins $tile/core_clk]
  if {!$view} {
    set clock_pins [get_pins -of_objects [get_nets $tile/core_clk] -filter "direction == input"]
  }
  set early [least [lmap pin $clock_pins {get_property $pin arrival_min_rise}]]
  set late [greatest [lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
  puts $dump "clock\t$tile\t$early\t$late"
}

# Dump the worst path from a tile to each top endpoint
# Each path is walked back to the tile output load that it passes.
set start [clock seconds]
set load_names [dict create]
foreach load $loads {
  dict set load_names [get_full_name $load] 1
}
set paths [find_timing_paths -path_delay min -through $loads -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
foreach path $paths {
  set crossing ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[dict exists $load_names $name]} {
      set crossing $name
      break
    }
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  if {$crossing eq ""} {
    stop "the path to $endpoint passes no tile output load"
  }
  puts $dump [join [list endpoint $endpoint [value [get_property $path slack]] $crossing \
    [get_full_name [get_property $path startpoint]]] \t]
}
progress "walked the worst paths from the tiles to [llength $paths] endpoints in [expr {[clock seconds] - $start}] s"

# Keep each pin's own slack
foreach output $outputs {
  set load [lindex $output 2]
  set crpr_slack([get_full_name $load]) [value [get_property $load slack_min]]
}
foreach input $inputs {
  set tile_side [lindex $input 3]
  set crpr_slack([lindex $input 0]/[lindex $input 1]) [least [lmap pin $tile_side {get_property $pin slack_min}]]
}

# Time the design again without CRPR
# With CRPR, a pin's slack_min can be tens of ps off the worst path through it where paths from other launch points
# share its fanout (the view's u_lane_0/bin_ready load at FF: 167.3 ps, against 125.5 ps from report_checks
# -through). Without CRPR it is the worst path's slack less that path's credit (114.0 ps there). The credit comes
# from the top clock tree above the tile pin, so it is the same in both models and leaves the gap unchanged.
sta::set_crpr_enabled 0
set start [clock seconds]
set hold_wns [worst_slack -min]
progress "hold WNS without CRPR [value $hold_wns] ps, timed in [expr {[clock seconds] - $start}] s"

# Dump each load of a tile output
foreach output $outputs {
  lassign $output tile port load
  set name [get_full_name $load]
  puts $dump [join [list output $tile $port $name [value [get_property $load arrival_min_rise]] \
    [value [get_property $load arrival_min_fall]] $crpr_slack($name) [value [get_property $load slack_min]]] \t]
}

# Dump each tile input
foreach input $inputs {
  lassign $input tile port driver tile_side
  puts $dump [join [list input $tile $port [get_full_name $driver] [value [get_property $driver slack_min]] \
    [early_arrival $tile_side] $crpr_slack($tile/$port) [least [lmap pin $tile_side {get_property $pin slack_min}]]] \t]
}
close $dump
progress "wrote $dump_file"
