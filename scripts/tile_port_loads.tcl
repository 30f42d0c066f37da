# Tile port loads at the top

# Load the common procs
set check_name tile_port_loads
source scripts/check_common.tcl

# Tile pins by interface class
# A pin that no class matches stops the script, so that a new port is not left out.
set classes {
  output {
    bin_ready {bin_ready}
    results {res_valid res_i res_q res_power}
    fac_request {fac_req fac_we fac_addr}
    fac_wdata {fac_wdata}
    his_request {his_req his_we his_addr}
    his_wdata {his_wdata}
    status {sts_sat}
    scan_out {scan_out}
  }
  input {
    sample {bin_valid bin_i bin_q bin_addr}
    res_ready {res_ready}
    fac_gnt {fac_gnt}
    fac_rdata {fac_rdata}
    his_gnt {his_gnt}
    his_rdata {his_rdata}
    control {ctl_k ctl_enable}
    reset {core_rst_n}
    scan {scan_en scan_in}
    clock {core_clk}
  }
}
set tile_budget_ff 10.0
set work_dir [environment LOADS_WORK build/tile_port_loads]
set report [environment LOADS_REPORT runs/tile_port_loads.txt]
set platform_dir [environment FLOW_HOME /opt/orfs/flow]/platforms/asap7
set tile_lib build/mti_lane/views/mti_lane_ss.lib
set sdc constraints/mti_top_func.sdc

# The databases measured, each in an OpenROAD session of its own
# Run 019's sign-off extraction is read: it is the one that sign-off timed, and the script compares it with the final
# stage's own extraction of the same database.
set runs [list \
  019 [environment LOADS_DB_019 build/mti_top/6_final.odb] \
    [environment LOADS_SPEF_019 build/signoff/mti_top/parasitics/SS.spef] \
  018 [environment LOADS_DB_018 build/run018_mti_top/6_final.odb] \
    [environment LOADS_SPEF_018 build/run018_mti_top/6_final.spef]]

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc class_of {direction pin_name} {
  global classes
  set base [regsub {\[\d+\]$} $pin_name ""]
  foreach {class bases} [dict get $classes $direction] {
    if {$base in $bases} {
      return $class
    }
  }
  return ""
}

# Measure one database
if {[info exists ::env(LOADS_RUN)]} {
  set run $::env(LOADS_RUN)
  set database [require_file $::env(LOADS_DB) "run $run database"]
  set spef [require_file $::env(LOADS_SPEF) "run $run SPEF"]
  set_thread_count [environment LOADS_THREADS 2]

  # Read the SS libraries, the tile's timing view and the database
  source $platform_dir/liberty_suppressions.tcl
  foreach tag {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_2*]]
      if {![llength $found]} {
        stop "missing $group ${tag}VT Liberty at SS in $platform_dir/lib/NLDM"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty [require_file $platform_dir/lib/NLDM/fakeram7_256x256.lib "SRAM Liberty"]
  read_liberty [require_file $platform_dir/lib/NLDM/fakeram_256x128.lib "SRAM Liberty"]
  read_liberty [require_file $tile_lib "tile timing view"]
  read_db $database
  capture spef_messages {read_spef $spef}
  set warnings [lsearch -all -inline -regexp -nocase [split $spef_messages \n] {warning|error}]
  if {[llength $warnings]} {
    stop "[llength $warnings] warnings from read_spef $spef, first: [lindex $warnings 0]"
  }

  # Read the functional constraints with the test pins free, so that scan_en and the chains carry a slew too
  set ::clock_tree_built 1
  set ::sdc_test_pins_free 1
  read_sdc [require_file $sdc "top SDC"]
  progress "run $run: read $database and $spef"

  # Find the tiles and check their orientation
  # Even tiles are the near tiles of their pair (R0, west of the SRAMs) and odd tiles the far ones (MY, east).
  set block [ord::get_db_block]
  set lanes [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "mti_lane" ? $inst : [continue]}
  }]]
  if {$lanes == 0} {
    stop "run $run has no instance of mti_lane"
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set inst [$block findInst u_lane_$lane]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mti_lane"} {
      stop "run $run has $lanes tiles but no tile instance u_lane_$lane"
    }
    set expected [expr {$lane % 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      stop "u_lane_$lane is placed [$inst getOrient], not $expected"
    }
  }

  # Measure each signal pin of each tile
  # The load is the extracted wire, its coupling taken as grounded, and the Liberty capacitance of every load pin,
  # the larger of rise and fall; the tile's own output pin is not counted.
  set scene [sta::cmd_scene]
  set rows {}
  set net_names {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach pin [get_pins u_lane_$lane/*] {
      set name [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {$name in {VDD VSS}} {
        continue
      }
      set class [class_of $direction $name]
      if {$class eq ""} {
        stop "u_lane_$lane/$name ($direction) is in no interface class"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        lappend rows [list $run u_lane_$lane $direction $class $name - 0 0 0 0 -]
        continue
      }
      set net_name [get_full_name $net]
      set load_pins {}
      set eco_loads 0
      set pin_cap 0.0
      foreach other [get_pins -of_objects $net] {
        if {[get_full_name $other] eq "u_lane_$lane/$name" || ![sta::Pin_is_load $other]} {
          continue
        }
        set port [$other liberty_port]
        if {$port eq "NULL" || $port eq ""} {
          stop "load [get_full_name $other] of $net_name has no Liberty pin"
        }
        set pin_cap [expr {$pin_cap + [$port capacitance $scene max] * 1e15}]
        lappend load_pins $other
        set cell [get_full_name [get_cells -of_objects $other]]
        if {[string match eco_buffer* $cell]} {
          incr eco_loads
        }
      }
      if {[llength [get_ports -quiet -of_objects $net]]} {
        stop "$net_name of u_lane_$lane/$name reaches a top port, whose load this script does not model"
      }
      set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
      set slew -
      if {$direction eq "input"} {
        set slew [format %.1f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
      }
      lappend rows [list $run u_lane_$lane $direction $class $name $net_name [llength $load_pins] $wire_cap $pin_cap \
        $eco_loads $slew]
      lappend net_names $net_name
    }
  }

  # Time the input slews again, each load pin with its own wire
  # The default delay calculator, which the flow and its ECO stage time with, gives all the loads of a net nearly the
  # same slew, however far along the wire they lie. Arnoldi reduction gives each load pin its own.
  set_delay_calculator arnoldi
  set rows [lmap row $rows {
    lassign $row run instance direction class name net_name
    set slew -
    if {$direction eq "input" && $net_name ne "-"} {
      set pin [get_pins $instance/$name]
      set slew [format %.1f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    }
    list {*}$row $slew
  }]

  # Take the routed length of every net from the database
  suppress_message GRT 240
  set length_file $work_dir/wire_length_$run.txt
  report_wire_length -net $net_names -detailed_route -file $length_file
  set lengths [dict create]
  set file [open $length_file]
  gets $file
  while {[gets $file line] >= 0} {
    if {![regexp {^drt: (\S+) ([0-9.]+) (\d+)} $line -> name length]} {
      stop "unexpected line in $length_file: $line"
    }
    dict set lengths [string map {\\ ""} $name] $length
  }
  close $file

  # Write one line a pin
  # A driven net with a routed wire must carry extracted parasitics.
  set table $work_dir/pins_$run.tsv
  set file [open $table w]
  set unannotated {}
  foreach row $rows {
    lassign $row run instance direction class name net_name loads wire_cap pin_cap eco_loads slew arnoldi_slew
    set length 0.0
    if {$net_name ne "-"} {
      if {![dict exists $lengths $net_name]} {
        stop "no routed length for $net_name of $instance/$name"
      }
      set length [dict get $lengths $net_name]
    }
    if {$length > 0 && $wire_cap <= 0} {
      lappend unannotated $net_name
    }
    puts $file [join [list $run $instance $direction $class $name $net_name $loads [format %.3f $wire_cap] \
      [format %.3f $pin_cap] [format %.3f [expr {$wire_cap + $pin_cap}]] [format %.2f $length] $eco_loads $slew \
      $arnoldi_slew] \t]
  }
  close $file
  if {[llength $unannotated]} {
    stop "[llength $unannotated] routed tile nets without parasitics in $spef, first: [lrange $unannotated 0 2]"
  }
  progress "run $run: [llength $rows] tile pins measured, written to $table"
  exit 0
}

# Measure each run in its own session
foreach {run database spef} $runs {
  require_file $database "run $run database"
  require_file $spef "run $run SPEF"
}
require_file $tile_lib "tile timing view"
require_file $sdc "top SDC"
file mkdir $work_dir
set tables [dict create]
set inputs [dict create]
foreach {run database spef} $runs {
  file delete $work_dir/pins_$run.tsv
  set start [clock seconds]
  progress "run $run: measuring $database with $spef"
  if {[catch {exec env LOADS_RUN=$run LOADS_DB=$database LOADS_SPEF=$spef LOADS_WORK=$work_dir \
      [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr} message]} {
    stop "run $run: the measuring session failed: $message"
  }
  dict set tables $run [require_file $work_dir/pins_$run.tsv "run $run pin table"]
  dict set inputs $run "$database, $spef"
  progress "run $run: measured in [expr {[clock seconds] - $start}] s"
}

# Compare run 019's sign-off extraction with the final stage's, without their date lines
set spef_019 [lindex $runs 2]
set final_spef_019 [file dirname [lindex $runs 1]]/6_final.spef
set spef_note "not compared (no $final_spef_019)"
if {[file isfile $final_spef_019]} {
  set texts {}
  foreach file_name [list $spef_019 $final_spef_019] {
    set file [open $file_name]
    lappend texts [regsub -line {^\*DATE .*$} [read $file] ""]
    close $file
  }
  set spef_note [expr {[lindex $texts 0] eq [lindex $texts 1] ? "identical to" : "differs from"}]
  set spef_note "$spef_note $final_spef_019 apart from the date line"
  unset texts
}

# Read the pin tables
# Rows by run, direction, class and side; a pin without a net or load is counted apart.
set rows [dict create]
set unloaded [dict create]
foreach run [dict keys $tables] {
  set file [open [dict get $tables $run]]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 14} {
      stop "unexpected line in [dict get $tables $run]: $line"
    }
    lassign $fields run instance direction class name net loads wire_cap pin_cap total length eco slew arnoldi_slew
    set side [expr {[regsub {^u_lane_} $instance ""] % 2 ? "far" : "near"}]
    if {$net eq "-" || ($direction eq "output" && $loads == 0)} {
      dict lappend unloaded $run "$instance/$name"
      continue
    }
    dict lappend rows [list $run $direction $class $side] [list $instance $name $total $length $eco $slew $arnoldi_slew]
  }
  close $file
}

proc column {key index} {
  global rows
  if {![dict exists $rows $key]} {
    return {}
  }
  return [lmap row [dict get $rows $key] {lindex $row $index}]
}

proc spread {values format} {
  if {![llength $values]} {
    return [format "%8s %8s %8s" - - -]
  }
  return [format "$format $format $format" [tcl::mathfunc::min {*}$values] [median $values] \
    [tcl::mathfunc::max {*}$values]]
}

# Write the report
set file [open $report w]
puts $file "Generated by scripts/tile_port_loads.tcl in OpenROAD [ord::openroad_version]; do not edit."
puts $file "Run 019, the routed top with the ECO buffers: [dict get $inputs 019]."
puts $file "Run 018, the routed top before the ECO stage: [dict get $inputs 018]."
paragraph $file "Run 019's SPEF is the sign-off extraction, which sign-off timed; it is $spef_note. The tile\
  (run 014) is read by its timing view $tile_lib, with the ASAP7 Liberty at SS, and $sdc gives the input slews."
puts $file ""
paragraph $file "A tile pin's load is its net at the top up to the first cell: the extracted wire (coupling taken as\
  grounded) and the Liberty capacitance of every load pin, the larger of rise and fall, without the tile's own pin. In\
  run 019 that net ends at the ECO buffer where there is one. Run 018 has the same placement, clock tree and repair\
  buffers without the ECO buffers, and its own detailed route. Wire length is the detailed route in each database.\
  Near tiles are the even ones (R0, west of the SRAMs), far tiles the odd ones (MY, east). The tile's SDC budgets\
  $tile_budget_ff fF on every output."
puts $file ""
puts $file "Output loads (fF)"
puts $file [format "%-12s %-4s %5s | %8s %8s %8s %5s %5s | %8s %8s %8s %5s" class side pins min median max \
  "over" "ECO" min median max "over"]
puts $file [format "%-23s | %-36s | %-30s" "" "run 019" "run 018"]
foreach {class bases} [dict get $classes output] {
  foreach side {near far} {
    set now [column [list 019 output $class $side] 2]
    set before [column [list 018 output $class $side] 2]
    set eco [tcl::mathop::+ 0 {*}[lmap count [column [list 019 output $class $side] 4] {expr {$count > 0}}]]
    set over_now [llength [lmap value $now {expr {$value > $tile_budget_ff ? 1 : [continue]}}]]
    set over_before [llength [lmap value $before {expr {$value > $tile_budget_ff ? 1 : [continue]}}]]
    puts $file [format "%-12s %-4s %5d | %s %5d %5d | %s %5d" $class $side [llength $now] [spread $now %8.2f] \
      $over_now $eco [spread $before %8.2f] $over_before]
  }
}
puts $file "over: pins over $tile_budget_ff fF; ECO: pins whose net drives an ECO buffer"
puts $file ""
puts $file "Output wire length (um)"
puts $file [format "%-12s %-4s %5s | %8s %8s %8s | %8s %8s %8s" class side pins min median max min median max]
puts $file [format "%-23s | %-26s | %-26s" "" "run 019" "run 018"]
foreach {class bases} [dict get $classes output] {
  foreach side {near far} {
    set now [column [list 019 output $class $side] 3]
    puts $file [format "%-12s %-4s %5d | %s | %s" $class $side [llength $now] [spread $now %8.1f] \
      [spread [column [list 018 output $class $side] 3] %8.1f]]
  }
}
puts $file ""
puts $file "Largest output load of each instance (fF), run 019 / run 018"
set header [format "%-10s" instance]
foreach {class bases} [dict get $classes output] {
  append header [format " %13s" $class]
}
puts $file $header
set instances {}
dict for {key members} $rows {
  lappend instances {*}[lmap member $members {lindex $member 0}]
}
foreach instance [lsort -unique -dictionary $instances] {
  set lane [regsub {^u_lane_} $instance ""]
  set line [format "%-10s" $instance]
  set side [expr {$lane % 2 ? "far" : "near"}]
  foreach {class bases} [dict get $classes output] {
    set cells {}
    foreach run {019 018} {
      set values {}
      if {[dict exists $rows [list $run output $class $side]]} {
        foreach row [dict get $rows [list $run output $class $side]] {
          if {[lindex $row 0] eq $instance} {
            lappend values [lindex $row 2]
          }
        }
      }
      lappend cells [expr {[llength $values] ? [format %.1f [tcl::mathfunc::max {*}$values]] : "-"}]
    }
    append line [format " %13s" [join $cells /]]
  }
  puts $file $line
}
puts $file ""
paragraph $file "Input slew at the tile pins at SS (ps), the larger of rise and fall, by the default delay calculator,\
  which gives all the loads of a net nearly the same slew, and by Arnoldi reduction, which gives each pin its own"
puts $file [format "%-12s %-4s %5s | %8s %8s %8s | %8s %8s %8s | %8s" class side pins min median max min median max max]
puts $file [format "%-23s | %-26s | %-26s | %s" "" "run 019, default" "run 019, Arnoldi" "run 018"]
foreach {class bases} [dict get $classes input] {
  foreach side {near far} {
    set key [list 019 input $class $side]
    set before [column [list 018 input $class $side] 5]
    puts $file [format "%-12s %-4s %5d | %s | %s | %8s" $class $side [llength [column $key 5]] \
      [spread [column $key 5] %8.1f] [spread [column $key 6] %8.1f] \
      [expr {[llength $before] ? [format %.1f [tcl::mathfunc::max {*}$before]] : "-"}]]
  }
}
puts $file ""
foreach run [dict keys $tables] {
  set names [expr {[dict exists $unloaded $run] ? [dict get $unloaded $run] : {}}]
  set shown [expr {[llength $names] ? ": [lrange $names 0 7][expr {[llength $names] > 8 ? " ..." : ""}]" : ""}]
  paragraph $file "Run $run: [llength $names] tile pins without a net or load at the top$shown"
}
close $file
progress "wrote $report"
puts "tile_port_loads: DONE"
