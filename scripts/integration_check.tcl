# Integration check of the top's hand-off views

# Load the common procs
set check_name integration_check
set check_stop failures
source scripts/check_common.tcl

# Run a command and keep its warnings and errors
proc run_logged {variable command} {
  upvar 1 $variable findings
  if {[catch {tee -quiet -variable text [list uplevel #0 $command]} message]} {
    stop "$command failed: $message"
  }
  set findings [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR|Warning|Error}]
}

# Give at most ten names as text
proc some {names} {
  set text [join [lrange $names 0 9] {, }]
  if {[llength $names] > 10} {
    append text " and [expr {[llength $names] - 10}] more"
  }
  return $text
}

# Give a bus's range from its bit names, with the bit count where bits are missing
proc bus_range {bits} {
  set indices [lsort -integer [lmap bit $bits {regsub {^.*\[(\d+)\]$} $bit {\1}}]]
  set range "\[[lindex $indices end]:[lindex $indices 0]\]"
  if {[llength $indices] != [lindex $indices end] - [lindex $indices 0] + 1} {
    append range " with [llength $indices] bits"
  }
  return $range
}

# Refuse sta
# The LEF is read into OpenROAD's database, which sta does not have.
if {[info commands ::ord::get_db] eq ""} {
  stop "run this script in openroad (openroad -no_init -exit scripts/integration_check.tcl)"
}

# Choose the corner and the views
set corner [string toupper [environment CORNER ""]]
if {$corner ni {SS FF}} {
  stop "set CORNER to SS or FF (one corner a session), not '$corner'"
}
set suffix [string tolower $corner]
set views_dir [environment VIEWS_DIR build/views/mti_top]
set lef_file [require_file [environment INTEGRATION_LEF $views_dir/mti_top.lef] "top LEF"]
set lib_file [require_file [environment INTEGRATION_LIB $views_dir/mti_top_$suffix.lib] "top Liberty"]
set netlist [require_file [environment INTEGRATION_NETLIST $views_dir/mti_top.v] "top netlist"]
set supply_netlist [require_file [environment INTEGRATION_SUPPLY_NETLIST $views_dir/mti_top_pwr.v] \
  "top netlist with supplies"]
set sdc_file [require_file [environment INTEGRATION_SDC $views_dir/mti_top_func_$suffix.sdc] "top SDC of func"]
set out_dir [environment INTEGRATION_OUT build/views/integration]
file mkdir $out_dir
set_thread_count [environment INTEGRATION_THREADS 1]
set platform_dir [environment FLOW_HOME /opt/orfs/flow]/platforms/asap7
set tech_lef [require_file $platform_dir/lef/asap7_tech_1x_201209.lef "kit technology LEF"]
set buffer_lef [require_file $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef "kit LVT cell LEF"]
set buffer_lib [lindex [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_2*]] 0]
require_file $buffer_lib "kit buffer Liberty at $corner"
progress "corner $corner, views $lef_file, $lib_file, $netlist, $sdc_file"

# Port budgets of the specification (ps) and the clock of each group
# The outside gets these delays, counted from the top's clock arrival at its registers, as in the top's SDC.
set port_groups {
  {range-FFT input}   core_clk input  400  {in_valid in_i in_q in_bin}
  {range-FFT ready}   core_clk output 400  {in_ready}
  {Doppler ready}     core_clk input  450  {out_ready}
  {Doppler output}    core_clk output 450  {out_valid out_i out_q out_power}
  {register port in}  cfg_clk  input  2250 {reg_req reg_we reg_addr reg_wdata}
  {register port out} cfg_clk  output 2500 {reg_ack reg_rdata}
}
set clocks {core_clk cfg_clk}
set clock_periods {core_clk 1000 cfg_clk 5000}
set setup_uncertainty 30
set hold_uncertainty 10

# Inputs that no register reads
# The register file stores only bits 1 and 0 of a write, so write data bits 31 to 2 have no arcs.
set unread_inputs {}
for {set bit 2} {$bit < 32} {incr bit} {
  lappend unread_inputs "reg_wdata\[$bit\]"
}

# Read the kit's buffer for the input drivers, then the views
run_logged kit_findings [list read_lef $tech_lef]
run_logged kit_findings [list read_lef $buffer_lef]
run_logged kit_findings [list read_liberty $buffer_lib]
run_logged lef_findings [list read_lef $lef_file]
run_logged lib_findings [list read_liberty $lib_file]
set findings [concat $lef_findings $lib_findings]
foreach line [lrange $findings 0 9] {
  progress "  $line"
}
set master [[ord::get_db] findMaster mti_top]
set lib_cell [sta::find_liberty_cell mti_top]
verdict "views read" [expr {![llength $findings] && $master ne "NULL" && $lib_cell ne "NULL"}] \
  "[file tail $lef_file] and [file tail $lib_file], [llength $findings] warnings or errors,\
  LEF macro mti_top [expr {$master eq "NULL" ? "missing" : "found"}],\
  Liberty cell mti_top [expr {$lib_cell eq "NULL" ? "missing" : "found"}]"
if {$master eq "NULL" || $lib_cell eq "NULL"} {
  stop "the views hold no mti_top"
}

# Collect the pins of the LEF macro
# Supply pins are compared apart, with the netlist that has supplies.
set lef_pins [dict create]
set lef_supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies $name
    continue
  }
  dict set lef_pins $name [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
}
set lef_buses [dict create]
dict for {name direction} $lef_pins {
  if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
    dict lappend lef_bits $base $name
  }
}
if {[info exists lef_bits]} {
  dict for {base bits} $lef_bits {
    dict set lef_buses $base [bus_range $bits]
  }
}

# Collect the pins of the Liberty cell bit by bit, and its bus ranges
set lib_pins [dict create]
set lib_buses [dict create]
set lib_supplies {}
foreach pin [get_lib_pins -of_objects [get_lib_cells [get_name [$lib_cell liberty_library]]/mti_top]] {
  set name [get_name $pin]
  if {[$pin is_bus]} {
    set bits {}
    set members [$pin member_iterator]
    while {[$members has_next]} {
      lappend bits [[$members next] name]
    }
    $members finish
    dict set lib_buses $name [bus_range $bits]
  } elseif {$name in $lef_supplies} {
    lappend lib_supplies $name
  } else {
    dict set lib_pins $name [get_property $pin direction]
  }
}

# Collect the ports of a netlist's mti_top bit by bit, and its bus ranges
proc netlist_ports {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -indices {module\s+mti_top\M} $text span]} {
    stop "$file has no module mti_top"
  }
  set body [string range $text [lindex $span 0] [string first endmodule $text [lindex $span 0]]]
  set ports [dict create]
  set buses [dict create]
  foreach {match direction range msb lsb names} [regexp -all -inline -lineanchor \
      {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);} $body] {
    foreach name [regexp -all -inline {[^\s,]+} $names] {
      if {$range eq ""} {
        dict set ports $name $direction
        continue
      }
      dict set buses $name "\[$msb:$lsb\]"
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  if {![dict size $ports]} {
    stop "$file declares no ports of mti_top"
  }
  return [list $ports $buses]
}
lassign [netlist_ports $netlist] net_pins net_buses
lassign [netlist_ports $supply_netlist] supply_net_pins supply_net_buses

# Compare the pin names
set views [list netlist $net_pins LEF $lef_pins Liberty $lib_pins]
set names [lsort -dictionary -unique [concat [dict keys $net_pins] [dict keys $lef_pins] [dict keys $lib_pins]]]
set missing {}
foreach {view pins} $views {
  set absent [lmap name $names {expr {[dict exists $pins $name] ? [continue] : $name}}]
  if {[llength $absent]} {
    lappend missing "missing in the $view: [some $absent]"
  }
}
verdict "pin names" [expr {![llength $missing]}] \
  "[dict size $net_pins] netlist, [dict size $lef_pins] LEF and [dict size $lib_pins] Liberty signal\
  pins[expr {[llength $missing] ? ", [join $missing {; }]" : " agree"}]"

# Compare the directions
set differing {}
foreach name $names {
  set directions {}
  foreach {view pins} $views {
    if {[dict exists $pins $name]} {
      dict set directions $view [dict get $pins $name]
    }
  }
  if {[llength [lsort -unique [dict values $directions]]] > 1} {
    lappend differing "$name ([join [lmap {view direction} $directions {expr {"$view $direction"}}] {, }])"
  }
}
verdict "pin directions" [expr {![llength $differing]}] \
  "[expr {[llength $differing] ? "differ: [some $differing]" : "agree on every pin"}]"

# Compare the bus widths
set bus_names [lsort -unique [concat [dict keys $net_buses] [dict keys $lef_buses] [dict keys $lib_buses]]]
set differing {}
foreach bus $bus_names {
  set ranges {}
  foreach {view buses} [list netlist $net_buses LEF $lef_buses Liberty $lib_buses] {
    dict set ranges $view [expr {[dict exists $buses $bus] ? [dict get $buses $bus] : "none"}]
  }
  if {[llength [lsort -unique [dict values $ranges]]] > 1} {
    lappend differing "$bus ([join [lmap {view range} $ranges {expr {"$view $range"}}] {, }])"
  }
}
verdict "bus widths" [expr {![llength $differing]}] \
  "[llength $bus_names] buses[expr {[llength $differing] ? ", differ: [some $differing]" : " agree"}]"

# Compare the supply pins
# write_timing_model gives the supplies as plain input pins without arcs, which the timer leaves alone.
set supply_ports [lsort [lmap name [dict keys $supply_net_pins] {
  expr {[dict exists $net_pins $name] ? [continue] : $name}
}]]
set signals_differ [expr {[llength [dict keys $supply_net_pins]] != [dict size $net_pins] + [llength $supply_ports]}]
verdict "supply pins" [expr {[llength $lef_supplies] && [lsort $lef_supplies] eq $supply_ports && !$signals_differ}] \
  "LEF [lsort $lef_supplies], netlist with supplies [expr {[llength $supply_ports] ? $supply_ports : "none"}],\
  Liberty [expr {[llength $lib_supplies] ? "[lsort $lib_supplies] as plain pins" : "none"}][expr {$signals_differ ? ",\
  and the two netlists differ in their signal ports" : ""}]"

# Write the wrapper with two instances of the top
# Both instances share core_clk and cfg_clk. Every other port gets a wrapper port of its own, a_ for u_a and b_ for u_b.
set wrapper_file $out_dir/mti_top_pair.v
set ports {}
set declarations {}
set connections {a {} b {}}
set scalars [lmap name [dict keys $net_pins] {expr {[regexp {\[} $name] ? [continue] : $name}}]
foreach name [lsort -dictionary [concat [dict keys $net_buses] $scalars]] {
  if {[dict exists $net_buses $name]} {
    set range "[dict get $net_buses $name] "
    set direction [dict get $net_pins "$name\[[regsub {^\[(\d+):.*$} $range {\1}]\]"]
  } else {
    set range ""
    set direction [dict get $net_pins $name]
  }
  if {$name in $clocks} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
    dict lappend connections a ".${name}(${name})"
    dict lappend connections b ".${name}(${name})"
    continue
  }
  foreach instance {a b} {
    lappend ports ${instance}_$name
    lappend declarations "  $direction $range${instance}_$name;"
    dict lappend connections $instance ".${name}(${instance}_${name})"
  }
}
set handle [open $wrapper_file w]
puts $handle "// Two instances of mti_top for the integration check"
puts $handle "// Generated by scripts/integration_check.tcl from the port list of $netlist"
puts $handle "module mti_top_pair ([join $ports {, }]);"
puts $handle [join $declarations \n]
foreach instance {a b} {
  puts $handle "  mti_top u_$instance ([join [dict get $connections $instance] {, }]);"
}
puts $handle "endmodule"
close $handle
run_logged link_findings [list read_verilog $wrapper_file]
if {[catch {tee -quiet -variable text {link_design mti_top_pair}} message]} {
  stop "the wrapper does not link against the views: $message"
}
set link_findings [concat $link_findings [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR}]]
set instances [get_cells -quiet {u_a u_b}]
set unconnected {}
foreach port [get_ports *] {
  set name [get_name $port]
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
  if {[llength $pins] != ($name in $clocks ? 2 : 1)} {
    lappend unconnected $name
  }
}
verdict "wrapper" [expr {[llength $instances] == 2 && ![llength $link_findings] && ![llength $unconnected]}] \
  "$wrapper_file linked, [llength $instances] instances of mti_top[expr {[llength $link_findings] ? ",\
  [some $link_findings]" : ""}][expr {[llength $unconnected] ? ", ports on no instance pin: [some $unconnected]" : \
  ", every port on its instance pins"}]"

# Read the clock arrivals that the top's port budgets count from
# The top's SDC counts each budget from a reference register near the mean clock arrival at its registers. The
# hand-off SDC of this corner gives that register's early and late arrival in its header.
set handle [open $sdc_file]
set text [read $handle]
close $handle
set arrivals [dict create]
foreach {match clock mean pin early late} [regexp -all -inline -line \
    {^#\s+clock (\S+) mean ([-0-9.]+) reference (\S+) early ([-0-9.]+) late ([-0-9.]+)$} $text] {
  dict set arrivals $clock [dict create early $early late $late]
  progress "$clock at $corner: mean arrival $mean ps, reference $pin at $early to $late ps"
}
foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    stop "$sdc_file gives no arrival of $clock"
  }
}

# Constrain the wrapper as the top's SDC constrains the top
# The clocks are propagated from the wrapper's ports, so the Liberty arcs count from each instance's clock pin as the
# top's own timing counts from its clock port. Every port delay then gets the reference register's arrival that the
# timer gives it there: the late one where the outside launches for setup or captures for hold, the early one
# otherwise. Derates stay out, since the arcs already hold the top's 5% on-chip variation.
foreach clock $clocks {
  create_clock -name $clock -period [dict get $clock_periods $clock] [get_ports $clock]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
  set_propagated_clock [get_clocks $clock]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [lmap port [all_inputs] {
  expr {[get_name $port] in $clocks ? [continue] : $port}
}]
set_load 10 [all_outputs]
foreach instance {a b} {
  set_case_analysis 0 [get_ports "${instance}_test_mode ${instance}_scan_en"]
  set_false_path -from [get_ports "${instance}_scan_in*"]
  set_false_path -to [get_ports "${instance}_scan_out*"]
  foreach {group clock direction budget buses} $port_groups {
    set early [dict get $arrivals $clock early]
    set late [dict get $arrivals $clock late]
    set group_ports [get_ports [lmap bus $buses {expr {"${instance}_$bus*"}}]]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$late + $budget}] $group_ports
      set_input_delay -clock $clock -min $early $group_ports
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $early}] $group_ports
      set_output_delay -clock $clock -min [expr {-$late}] $group_ports
    }
  }
}
progress "left out as in the top's SDC: test_mode and scan_en (held at 0), scan_in and scan_out (timed in the shift\
  mode, which has no Liberty view), core_rst_n and cfg_rst_n (asynchronous, bounded inside the top)"

# Check the clock pins of both instances
set clock_faults {}
foreach instance {a b} {
  foreach clock $clocks {
    set pin [get_pins u_$instance/$clock]
    set arriving [lmap found [get_property $pin clocks] {get_name $found}]
    if {![get_property $pin is_clock]} {
      lappend clock_faults "u_$instance/$clock is no clock pin in the Liberty"
    }
    if {$arriving ne $clock} {
      lappend clock_faults "u_$instance/$clock gets [expr {[llength $arriving] ? $arriving : "no clock"}]"
    }
  }
}
verdict "clock pins" [expr {![llength $clock_faults]}] [expr {[llength $clock_faults] ? [join $clock_faults {; }] :
  "core_clk and cfg_clk are clock pins of u_a and u_b, reached by the wrapper's core_clk and cfg_clk"}]

# Give a port's worst slack on one side, or nothing where no path meets its clock
proc port_slack {port direction clock side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  if {[get_name [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]] ne
      $clock} {
    return ""
  }
  return [get_property $path slack]
}

# Find each port's arcs and each group's worst slack
# An input needs a setup and a hold check against its clock at the instance's pin, an output a clock-to-output path
# from it timed both ways.
set report_file $out_dir/paths_$suffix.rpt
file delete $report_file
foreach {group clock direction budget buses} $port_groups {
  set without {}
  set counted 0
  set summary {}
  set negative {}
  set untimed {}
  foreach instance {a b} {
    set worst [dict create max {} min {}]
    foreach port [get_ports [lmap bus $buses {expr {"${instance}_$bus*"}}]] {
      set name [get_name $port]
      set found 0
      foreach side {max min} {
        set slack [port_slack $port $direction $clock $side]
        if {$slack eq ""} {
          continue
        }
        incr found
        if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
          dict set worst $side [list $slack $name]
        }
      }
      if {$found == 2} {
        incr counted
      } elseif {[string range $name 2 end] ni $unread_inputs} {
        lappend without $name
      }
    }
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      lassign [dict get $worst $side] slack port
      if {$slack eq ""} {
        lappend summary "u_$instance $check none"
        lappend untimed "u_$instance $check"
        continue
      }
      lappend summary [format "u_%s %s %.1f ps (%s)" $instance $check $slack $port]
      if {$slack < 0} {
        lappend negative [format "u_%s %s %.1f ps at %s" $instance $check $slack $port]
      }
      report_checks [expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $port] -path_delay $side \
        -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $report_file
    }
  }
  set kind [expr {$direction eq "input" ? "setup and hold checks" : "clock-to-output paths"}]
  verdict "arcs, $group" [expr {![llength $without]}] \
    "$counted ports with $kind against $clock[expr {[llength $without] ? ", none at: [some $without]" : ""}]"
  set detail "$budget ps outside, [join $summary {, }]"
  if {[llength $negative]} {
    append detail ". NEGATIVE SLACK: [join $negative {; }]"
  }
  if {[llength $untimed]} {
    append detail ". Not timed: [join $untimed {, }]"
  }
  verdict "slack, $group" [expr {![llength $negative] && ![llength $untimed]}] $detail
}
progress "worst path of each group and side in $report_file"

# Give the verdict
puts "integration_check: $checks checks at $corner, [llength $failures] failed"
if {[llength $failures]} {
  puts "integration_check: FAIL ([join $failures {, }])"
  exit 1
}
puts "integration_check: PASS"
