# Flat timing across the tile and the top

# Load the common procs
set check_name flat_timing
set check_stop unjudged
source scripts/check_common.tcl

proc format_ps {value} {
  return [format %.1f $value]
}

# Refuse OpenROAD
# OpenROAD links a netlist only against LEF, so the tile could not be read as its netlist there.
if {[info commands ::ord::get_db] ne ""} {
  stop "run this script in sta (sta -no_init -exit scripts/flat_timing.tcl)"
}

# Loop units and annotation tolerance
# Every tile holds 18 CORDIC units. Every loaded driver must carry extracted parasitics; a SPEF that misses one tile
# instance leaves tens of thousands without.
set loop_unit_count 18
set annotation_tolerance 0

# Choose the corner and mode
set corner [string toupper [environment CORNER ""]]
set mode [string tolower [environment MODE ""]]
if {$corner ni {SS FF}} {
  stop "set CORNER to SS or FF (one corner a run), not '$corner'"
}
if {$mode ni {func shift}} {
  stop "set MODE to func or shift, not '$mode'"
}
set label "[string tolower $corner]_$mode"
set development [expr {[environment FLAT_NO_SPEF 0] eq "1"}]
set out_dir [environment FLAT_OUT build/flat_timing]
set record_dir [environment FLAT_RECORD [expr {$development ? $out_dir : "runs/flat_timing"}]]
file mkdir $out_dir $record_dir
set threads [environment FLAT_THREADS 2]
sta::set_thread_count $threads
progress "corner $corner, mode $mode, $threads threads"
if {$development} {
  progress "DEVELOPMENT RUN: FLAT_NO_SPEF=1 skips every read_spef, so wires have no delay and nothing is judged"
}

# Check the inputs
set platform_dir [environment FLOW_HOME /opt/orfs/flow]/platforms/asap7
set top_netlist [require_file [environment FLAT_TOP_NETLIST build/mti_top/6_final.v] "top netlist"]
set lane_netlist [require_file [environment FLAT_LANE_NETLIST build/mti_lane/6_final.v] "tile netlist"]
set top_spef [environment FLAT_TOP_SPEF build/mti_top/6_final.spef]
set lane_spef [environment FLAT_LANE_SPEF build/mti_lane/6_final.spef]
if {!$development} {
  require_file $top_spef "top SPEF"
  require_file $lane_spef "tile SPEF"
}
set sdc [require_file constraints/mti_top_$mode.sdc "top SDC"]
set settings_dir [environment SETTINGS_DIR flow]
set settings_file [require_file $settings_dir/mti_lane/setup.tcl "tile settings"]
set top_rtl [require_file rtl/mti_top.sv "top RTL"]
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

# Read the loop pattern and the lane count
set settings [interp create]
$settings eval [list set platform_dir $platform_dir]
$settings eval [list source $settings_file]
if {![$settings eval {info exists loop_register_pattern}] || [$settings eval {set loop_register_pattern}] eq ""} {
  stop "$settings_file sets no loop_register_pattern"
}
set loop_pattern [$settings eval {set loop_register_pattern}]
interp delete $settings
set file [open $top_rtl]
set text [read $file]
close $file
if {![regexp {parameter\s+int\s+LANES\s*=\s*(\d+)} $text -> lanes]} {
  stop "$top_rtl gives no LANES"
}
set pairs [expr {$lanes / 2}]
progress "$lanes tile instances expected, loop registers matched by $loop_pattern"

# Read the libraries and both netlists
# The tile is read as its netlist, not as its timing view, so that every path inside it is timed in place.
set start [clock seconds]
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
capture link_messages {link_design mti_top}
puts -nonewline $link_messages
set black_boxes {}
foreach {-> module} [regexp -all -inline {module (\S+) not found} $link_messages] {
  lappend black_boxes $module
}
set unknown [lsearch -all -inline -not -regexp $black_boxes {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$}]
verdict "netlist link" [expr {[llength $unknown] == 0}] \
  "mti_top linked in [expr {[clock seconds] - $start}] s, [llength $black_boxes] masters without Liberty, physical only: [lsort -unique [lmap module $black_boxes {regsub {x?[0-9p]*_ASAP7_75t_\w+$} $module ""}]]"
if {[llength $unknown]} {
  stop "cells or modules missing from the netlists: $unknown"
}

# Check the tile instances
set tiles [get_cells -quiet -filter "ref_name == mti_lane" *]
set tile_names [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]
set expected {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend expected u_lane_$lane
}
set missing {}
foreach name $expected {
  set tile [get_cells -quiet $name]
  if {![llength $tile] || [get_property $tile ref_name] ne "mti_lane" || ![get_property $tile is_hierarchical] ||
      [llength [get_cells -quiet $name/*]] == 0} {
    lappend missing $name
  }
}
set extra [lmap name $tile_names {expr {$name in $expected ? [continue] : $name}}]
verdict "tile instances" [expr {![llength $missing] && ![llength $extra]}] \
  "[llength $tile_names] instances of mti_lane linked from the tile netlist[expr {[llength $missing] ? ", missing: $missing" : ""}][expr {[llength $extra] ? ", unexpected: $extra" : ""}]"
if {[llength $missing]} {
  stop "tile instances missing: $missing"
}

# Find the SRAM clock pins
set sram_clock_pins {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  foreach name [list u_factor_ram_$pair.u_sram u_history_ram_$pair.u_sram] {
    set sram [get_cells -quiet $name]
    if {![llength $sram]} {
      stop "SRAM instance $name missing"
    }
    set clocks [lmap pin [get_pins -of_objects $sram] {expr {[get_property $pin is_clock] ? $pin : [continue]}}]
    if {[llength $clocks] != 1} {
      stop "$name ([get_property $sram ref_name]) has [llength $clocks] clock pins in its Liberty, not one"
    }
    lappend sram_clock_pins [get_full_name [lindex $clocks 0]]
  }
}
progress "[llength $sram_clock_pins] SRAM clock pins, pin [lsort -unique [lmap pin $sram_clock_pins {lindex [split $pin /] end}]]"

# Collect the loop registers of each unit in each instance
set loop_units [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![regexp {^(u_lane_\d+)/(.*)$} $name -> instance local] || ![regexp -- $loop_pattern $local]} {
    continue
  }
  set unit [regsub {\.[^.]*$} [lindex [split $local \$] 0] ""]
  if {![info exists loop_cells($instance/$unit)]} {
    dict lappend loop_units $instance $unit
  }
  lappend loop_cells($instance/$unit) $cell
}
set short {}
foreach instance $expected {
  set count [expr {[dict exists $loop_units $instance] ? [llength [dict get $loop_units $instance]] : 0}]
  if {$count != $loop_unit_count} {
    lappend short "$instance $count"
  }
}
set registers 0
foreach key [array names loop_cells] {
  incr registers [llength $loop_cells($key)]
}
verdict "loop registers" [expr {![llength $short]}] \
  "[array size loop_cells] units with $registers registers in $lanes instances[expr {[llength $short] ? ", units per instance where $loop_unit_count are expected: $short" : ""}]"
if {[llength $short]} {
  stop "the loop pattern does not find the $loop_unit_count CORDIC units in every tile instance"
}

# Read the parasitics, the top's first and then the tile's into each instance
if {$development} {
  progress "DEVELOPMENT RUN: no SPEF read"
  set annotation "not read (development run)"
} else {
  set start [clock seconds]
  capture spef_messages {read_spef $top_spef}
  foreach name $expected {
    capture messages {read_spef -path $name $lane_spef}
    append spef_messages $messages
  }
  set spef_warnings [lsearch -all -inline -regexp [split $spef_messages \n] {Warning|Error}]
  progress "read $top_spef and $lane_spef into $lanes instances in [expr {[clock seconds] - $start}] s,\
    [llength $spef_warnings] warnings"
  foreach line [lrange $spef_warnings 0 9] {
    progress "  $line"
  }
  verdict "SPEF names" [expr {[llength $spef_warnings] == 0}] \
    "[llength $spef_warnings] warnings from read_spef (a net or pin that the netlist lacks)"

  # Check that every driver with a load is annotated
  # A driver whose net has no load, such as an unused input bit or SRAM output, has no wire to extract.
  capture annotation_text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation_text] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation_text]} {
    stop "report_parasitic_annotation gave no counts: [string range $annotation_text 0 200]"
  }
  set listed [dict create unannotated {} partial {}]
  set section ""
  foreach line [split $annotation_text \n] {
    if {[string match "Found * partially unannotated drivers*" $line]} {
      set section partial
    } elseif {[string match "Found * unannotated drivers*" $line]} {
      set section unannotated
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend listed $section $name
    }
  }
  set unloaded 0
  set loaded {}
  set unannotated [dict get $listed unannotated]

  # Skip tracing the loads of a list this long, which fails in any case
  if {[llength $unannotated] > 20000} {
    set loaded $unannotated
    set unannotated {}
  }
  foreach name $unannotated {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$loads > 0} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  set partial [dict get $listed partial]
  set per_instance [dict create]
  foreach name [concat $loaded $partial] {
    set owner [expr {[regexp {^(u_lane_\d+)/} $name -> instance] ? $instance : "top"}]
    dict incr per_instance $owner
  }
  set annotation "[llength $loaded] loaded drivers unannotated, [llength $partial] partially,\
    $unloaded drivers without a load left out"
  verdict "parasitic annotation" [expr {[llength $loaded] + [llength $partial] <= $annotation_tolerance}] \
    "$annotation, at most $annotation_tolerance allowed[expr {[dict size $per_instance] ? ", by level: $per_instance" : ""}]"
  foreach name [lrange [concat $loaded $partial] 0 9] {
    progress "  not annotated: $name"
  }
  if {[llength $loaded] + [llength $partial] > $annotation_tolerance} {
    stop "the parasitics do not cover the design, so it is not timed"
  }
}

# Find the pins that scan_en reaches
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift every register behind a clock
# gate would have no clock. scan_en is held at 1 on the scan flops' SE pins instead, and left free at the clock
# gates, which pass the clock either way. The SDC places the port budgets before this, against the registers that
# have a clock then.
if {$mode eq "shift"} {
  set scan_enables {}
  set gates 0
  set others {}
  foreach cell [get_fanout -from [get_ports scan_en] -flat -only_cells] {
    set type [get_property $cell ref_name]
    if {$type eq "mti_top" || [string match BUF* $type] || [string match HB* $type]} {
      continue
    }
    set pins [lmap pin [get_pins -of_objects $cell] {
      expr {[get_property $pin lib_pin_name] eq "SE" ? $pin : [continue]}
    }]
    if {[string match SDFH* $type] && [llength $pins] == 1} {
      lappend scan_enables {*}$pins
    } elseif {[string match ICG* $type] && [llength $pins] == 1} {
      incr gates
    } else {
      lappend others "[get_full_name $cell] ($type)"
    }
  }
  if {[llength $others] || ![llength $scan_enables]} {
    stop "scan_en reaches [llength $scan_enables] scan flops and other cells ([lrange $others 0 4]), so its case\
      analysis can't be moved to the flops"
  }
}

# Read the constraints of the mode
# Clocks are propagated as after the tree, and the SDC keeps the driving cells and, in func, holds the test pins.
set ::clock_tree_built 1
foreach switch {sdc_for_views sdc_test_pins_free} {
  if {[info exists ::$switch]} {
    unset ::$switch
  }
}
set start [clock seconds]
capture sdc_messages {read_sdc $sdc}
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_messages \n] {Warning|Error}]
foreach line [lrange $sdc_warnings 0 9] {
  progress "  $line"
}
verdict "constraints" [expr {[llength $sdc_warnings] == 0}] \
  "$sdc read in [expr {[clock seconds] - $start}] s, [llength $sdc_warnings] warnings"

# Hold the scan enable on the flops in shift
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  progress "shift: scan_en held at 1 on [llength $scan_enables] scan flop SE pins instead of its port, and left free at\
    $gates clock gates"
}

# Check the tiles' test mode
# Every tile's test_mode pin must follow the top's, 0 in the functional mode and 1 in the shift mode, where the SDC
# drops the removal check into the tiles' reset synchronizers because their bypass is on. The SDC finds those by
# name, two reset pins in each tile.
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set wrong_tiles {}
foreach name $expected {
  set values {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/test_mode]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend values [sta::pin_sim_logic_value $pin]
    }
  }
  if {[lsort -unique $values] ne $test_value} {
    lappend wrong_tiles "$name {[lsort -unique $values]}"
  }
}
set synchronizer_resets [llength [get_pins -quiet {u_lane_*/u_reset_sync.*/RESETN}]]
verdict "tile test mode" [expr {![llength $wrong_tiles] && $synchronizer_resets == 2 * $lanes}] \
  "test_mode at $test_value in [expr {$lanes - [llength $wrong_tiles]}] of $lanes tile instances, $synchronizer_resets reset synchronizer pins found where [expr {2 * $lanes}] are expected[expr {[llength $wrong_tiles] ? ", not held: [lrange $wrong_tiles 0 3]" : ""}]"

# Report setup and hold over the whole design
set start [clock seconds]
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
progress "timed in [expr {[clock seconds] - $start}] s"
set paths_file $out_dir/flat_paths_$label.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 >> $paths_file
set setup_summary "WNS [format_ps $setup_wns] ps, TNS [format_ps $setup_tns] ps"
set hold_summary "WNS [format_ps $hold_wns] ps, TNS [format_ps $hold_tns] ps"
verdict "setup, flat" [expr {$setup_wns >= 0}] "$setup_summary at $corner in $mode"
verdict "hold, flat" [expr {$hold_wns >= 0}] "$hold_summary at $corner in $mode"

# Time each unit's loop from its registers to their D pins
# The scan input is left out as an endpoint, so that a chain hop between two registers of a unit is not taken for
# the loop.
set start [clock seconds]
set rows {}
set worst_setup ""
set worst_hold ""
foreach instance $expected {
  set units [expr {[dict exists $loop_units $instance] ? [dict get $loop_units $instance] : {}}]
  set registers 0
  set setup [list "" "" ""]
  set hold [list "" "" ""]
  set unmatched {}
  foreach unit $units {
    set cells $loop_cells($instance/$unit)
    incr registers [llength $cells]
    set data_pins {}
    foreach cell $cells {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
          lappend data_pins $pin
        }
      }
    }
    foreach side {max min} {
      set path [lindex [find_timing_paths -from $cells -to $data_pins -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} {
        lappend unmatched "$unit ($side)"
        continue
      }
      set slack [get_property $path slack]
      set found [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      if {$side eq "max"} {
        if {[lindex $setup 0] eq "" || $slack < [lindex $setup 0]} {
          set setup $found
        }
      } elseif {[lindex $hold 0] eq "" || $slack < [lindex $hold 0]} {
        set hold $found
      }
    }
  }
  set problems {}
  if {[llength $units] != $loop_unit_count} {
    lappend problems "[llength $units] units matched, not $loop_unit_count"
  }
  if {[llength $unmatched]} {
    lappend problems "no loop path in [join [lrange $unmatched 0 3] {, }][expr {[llength $unmatched] > 4 ? ", ..." : ""}]"
  }
  foreach {kind result} [list setup $setup hold $hold] {
    if {[lindex $result 0] ne "" && [lindex $result 0] < 0} {
      lappend problems "negative $kind slack"
    }
  }
  if {[lindex $setup 0] ne "" && ($worst_setup eq "" || [lindex $setup 0] < [lindex $worst_setup 0])} {
    set worst_setup [list {*}$setup $instance]
  }
  if {[lindex $hold 0] ne "" && ($worst_hold eq "" || [lindex $hold 0] < [lindex $worst_hold 0])} {
    set worst_hold [list {*}$hold $instance]
  }
  lappend rows [list $instance [llength $units] $registers {*}$setup {*}$hold]
  set shown [list [expr {[lindex $setup 0] eq "" ? "none" : "[format_ps [lindex $setup 0]] ps"}] \
    [expr {[lindex $hold 0] eq "" ? "none" : "[format_ps [lindex $hold 0]] ps"}]]
  verdict "loop $instance" [expr {![llength $problems]}] \
    "[llength $units] units, $registers registers, setup [lindex $shown 0], hold [lindex $shown 1][expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"
}
progress "loop paths timed in [expr {[clock seconds] - $start}] s"

# Report the worst loop paths in full
foreach {side worst} [list max $worst_setup min $worst_hold] {
  if {$worst eq ""} {
    continue
  }
  report_checks -from [get_pins [lindex $worst 1]] -to [get_pins [lindex $worst 2]] -path_delay $side \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths_file
}

# Measure the clock arrival at each group of sinks
# The arrival is the late one of the rising edge, with the SDC's derates, at each register's clock pin.
set clock_groups [dict create]
set clocked {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    lappend clocked $name
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      dict lappend clock_groups "$clock no arrival" $name
      continue
    }
    if {[regexp {^(u_lane_\d+)/} $name -> instance]} {
      set group "$clock tile registers $instance"
      dict lappend clock_groups "$clock tile registers, all instances" $arrival
    } elseif {$name in $sram_clock_pins} {
      set group "$clock SRAM clock pins"
    } else {
      set group "$clock top registers"
    }
    dict lappend clock_groups $group $arrival
    dict lappend clock_groups "$clock all sinks" $arrival
  }
}
set all_clock_pins [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
set clocked [lsort -unique $clocked]
set unclocked [lmap name $all_clock_pins {expr {[lsearch -sorted $clocked $name] < 0 ? $name : [continue]}}]
set without_arrival {}
dict for {group names} $clock_groups {
  if {[string match "* no arrival" $group]} {
    lappend without_arrival {*}$names
  }
}
verdict "clocked registers" [expr {![llength $unclocked] && ![llength $without_arrival]}] \
  "[llength $all_clock_pins] register and SRAM clock pins, [llength $unclocked] without a clock,\
  [llength $without_arrival] without an arrival[expr {[llength $unclocked] ? ", first: [lrange $unclocked 0 2]" : ""}]"
set missing_srams [lmap pin $sram_clock_pins {expr {[lsearch -sorted $clocked $pin] < 0 ? $pin : [continue]}}]
verdict "SRAM clocks" [expr {![llength $missing_srams]}] \
  "[expr {[llength $sram_clock_pins] - [llength $missing_srams]}] of [llength $sram_clock_pins] SRAM clock pins clocked"

# Hold each SRAM's clock lead to the plan
# The lead is the mean late arrival at the registers of the SRAM's pair access less the arrival at the SRAM's clock
# pin, the figure that the tree aims at, and the plan's window for it is in the top's clock settings. It is judged at
# SS in the functional mode, where the window was measured.
set clock_settings [require_file $settings_dir/mti_top/clock.tcl "top clock settings"]
set file [open $clock_settings]
set text [read $file]
close $file
if {![regexp -line {^set sram_clock_lead_window \{(-?[0-9.]+) (-?[0-9.]+)\}} $text -> lead_low lead_high]} {
  stop "$clock_settings gives no sram_clock_lead_window"
}
set sram_leads {}
set lead_faults {}
foreach pin $sram_clock_pins {
  if {![regexp {^u_(factor|history)_ram_(\d+)\.} $pin -> kind pair]} {
    stop "SRAM clock pin $pin is in no pair's wrapper"
  }
  set arrivals {}
  foreach register [all_registers -clock_pins] {
    if {[string match "u_pair_access_$pair.*" [get_full_name $register]]} {
      lappend arrivals [get_property $register arrival_max_rise]
    }
  }
  set sram_arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![llength $arrivals] || ![string is double -strict $sram_arrival]} {
    stop "no clock arrival for $pin or the registers of u_pair_access_$pair"
  }
  set lead [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $sram_arrival}]
  lappend sram_leads [list $pin $lead]
  if {$lead < $lead_low || $lead > $lead_high} {
    lappend lead_faults [format "%s %.1f ps" $pin $lead]
  }
}
set lead_values [lmap row $sram_leads {lindex $row 1}]
set lead_summary [format "from %.1f to %.1f ps, mean %.1f ps, over %d SRAMs, window %s to %s ps" \
  [tcl::mathfunc::min {*}$lead_values] [tcl::mathfunc::max {*}$lead_values] \
  [expr {[tcl::mathop::+ {*}$lead_values] / double([llength $lead_values])}] [llength $lead_values] $lead_low $lead_high]
if {$corner eq "SS" && $mode eq "func"} {
  verdict "SRAM clock lead" [expr {![llength $lead_faults]}] \
    "$lead_summary[expr {[llength $lead_faults] ? ", outside: [join $lead_faults {, }]" : ""}]"
} else {
  progress "SRAM clock lead $lead_summary (judged at SS in the functional mode)"
}

set latency_rows {}
foreach group [lsort -dictionary [dict keys $clock_groups]] {
  if {[string match "* no arrival" $group]} {
    continue
  }
  set values [dict get $clock_groups $group]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend latency_rows [list $group [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [expr {$high - $low}]]
}

# Compare the levels' mean arrivals on the core clock
set level_means {}
foreach row $latency_rows {
  lassign $row group count low high average
  if {$group in {"core_clk tile registers, all instances" "core_clk SRAM clock pins" "core_clk top registers"}} {
    dict set level_means $group $average
  }
}
set level_spread ""
if {[dict size $level_means] == 3} {
  set means [dict values $level_means]
  set level_spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
}

# Write the reports
set header [list "Generated by scripts/flat_timing.tcl (CORNER=$corner MODE=$mode) in OpenSTA [sta::version]." \
  "Inputs: $top_netlist, $lane_netlist, [expr {$development ? "no SPEF (development run)" : "$top_spef, $lane_spef"}], $sdc."]
set csv_file $record_dir/loop_slack_$label.csv
set file [open $csv_file w]
foreach line $header {
  puts $file "# $line"
}
puts $file "# Micro-rotation loop: paths from a unit's x and y registers to the D pins of the same unit's registers."
puts $file "instance,units,registers,setup_slack_ps,setup_startpoint,setup_endpoint,hold_slack_ps,hold_startpoint,hold_endpoint"
foreach row $rows {
  lassign $row instance units registers setup_slack setup_from setup_to hold_slack hold_from hold_to
  set setup_slack [expr {$setup_slack eq "" ? "none" : [format_ps $setup_slack]}]
  set hold_slack [expr {$hold_slack eq "" ? "none" : [format_ps $hold_slack]}]
  puts $file [join [list $instance $units $registers $setup_slack $setup_from $setup_to $hold_slack $hold_from \
    $hold_to] ,]
}
close $file

set summary_file $record_dir/flat_timing_$label.txt
set file [open $summary_file w]
foreach line $header {
  puts $file $line
}
puts $file ""
puts $file "Parasitics: $annotation"
puts $file "Setup: $setup_summary"
puts $file "Hold: $hold_summary"
puts $file ""
puts $file "Micro-rotation loop, worst slack per instance (ps)"
if {$mode eq "shift"} {
  puts $file "In shift, scan_en selects every flop's scan input, so the loop carries no data and is timed here only as the"
  puts $file "timer sees it, at the shift clock."
}
puts $file [format "%-10s %5s %9s %9s %9s  %s" instance units registers setup hold "setup endpoint / hold endpoint"]
foreach row $rows {
  lassign $row instance units registers setup_slack setup_from setup_to hold_slack hold_from hold_to
  puts $file [format "%-10s %5d %9d %9s %9s  %s / %s" $instance $units $registers \
    [expr {$setup_slack eq "" ? "none" : [format_ps $setup_slack]}] \
    [expr {$hold_slack eq "" ? "none" : [format_ps $hold_slack]}] \
    [expr {$setup_to eq "" ? "none" : $setup_to}] [expr {$hold_to eq "" ? "none" : $hold_to}]]
}
puts $file ""
puts $file "Clock arrival at the sinks, late rising edge (ps)"
puts $file [format "%-44s %6s %8s %8s %8s %8s" group sinks min max mean spread]
foreach row $latency_rows {
  lassign $row group count low high average spread
  puts $file [format "%-44s %6d %8.1f %8.1f %8.1f %8.1f" $group $count $low $high $average $spread]
}
if {$level_spread ne ""} {
  puts $file [format "Spread of the core clock's level means (tiles, SRAMs, top): %.1f ps" $level_spread]
}
puts $file ""
puts $file "Clock arrival at each SRAM, late rising edge (ps)"
foreach name $sram_clock_pins {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  set lead [lindex [lsearch -inline -index 0 $sram_leads $name] 1]
  puts $file [format "%-30s %8s   lead %8s" $name [expr {[string is double -strict $arrival] ? [format_ps $arrival] : "none"}] \
    [format_ps $lead]]
}
puts $file "SRAM clock lead, mean arrival at the pair access's registers less the SRAM's: $lead_summary"
close $file

# Show the results
foreach row $latency_rows {
  lassign $row group count low high average spread
  if {![string match "*tile registers u_lane_*" $group]} {
    progress [format "clock %-40s %6d sinks, min %7.1f max %7.1f mean %7.1f spread %6.1f ps" $group $count $low \
      $high $average $spread]
  }
}
if {$level_spread ne ""} {
  progress [format "core clock level means spread over %.1f ps" $level_spread]
}
progress "wrote $csv_file, $summary_file and $paths_file"

# Give the verdict
puts "flat_timing: $checks checks, [llength $failures] failed"
if {[llength $failures]} {
  puts "flat_timing: FAIL ([join $failures {, }])"
  exit 1
}
if {$development} {
  puts "flat_timing: NOT JUDGED, a development run without parasitics is never a pass"
  exit 2
}
puts "flat_timing: PASS"
