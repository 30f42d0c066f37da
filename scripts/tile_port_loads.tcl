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
    test {scan_en scan_in test_mode}
    clock {core_clk}
  }
}
set work_dir [environment LOADS_WORK build/tile_port_loads]
set report [environment LOADS_REPORT runs/tile_port_loads.txt]
set platform_dir [environment FLOW_HOME /opt/orfs/flow]/platforms/asap7
set tile_lib [environment LOADS_TILE_LIB build/mti_lane/views/mti_lane_ss.lib]
set tile_sdc [environment LOADS_TILE_SDC constraints/mti_lane_func.sdc]
set sdc [environment LOADS_TOP_SDC constraints/mti_top_func.sdc]

# The databases measured, each in an OpenROAD session of its own
# Before is the routed top that the ECO stage reads, with the ECO stage's own extraction of it, and after is the final
# top with the final stage's extraction, both from a top build folder. BEFORE_DB, BEFORE_SPEF, AFTER_DB and AFTER_SPEF
# name other files, for the sign-off extraction or for two runs of their own.
set stages [dict create]
foreach {stage database spef} {
  before 5_route.odb reports/5_3_eco_before.spef
  after 6_final.odb 6_final.spef
} {
  set prefix [string toupper $stage]
  set folder [environment ${prefix}_DIR build/mti_top]
  dict set stages $stage [dict create run [environment ${prefix}_RUN ""] folder $folder \
    database [environment ${prefix}_DB $folder/$database] spef [environment ${prefix}_SPEF $folder/$spef]]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc base_of {pin_name} {
  return [regsub {\[\d+\]$} $pin_name ""]
}

proc class_of {direction pin_name} {
  global classes
  set base [base_of $pin_name]
  foreach {class bases} [dict get $classes $direction] {
    if {$base in $bases} {
      return $class
    }
  }
  return ""
}

# Read each output's budget from the tile's set_load lines
# A later line overrides an earlier one for the same port, as it does in the SDC. A bus takes the load of its last
# line, whatever bits that line names.
proc read_budgets {sdc_file} {
  global classes
  set outputs [concat {*}[dict values [dict get $classes output]]]
  set budgets [dict create]
  set file [open $sdc_file]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {![regexp {^\s*set_load\M} $line]} {
      continue
    }
    set form {^\s*set_load\s+-pin_load\s+([0-9.]+)\s+\[(all_outputs|get_ports\s+(?:\{([^\}]*)\}|([^\s\]]+)))\]\s*$}
    if {![regexp $form $line -> load command braced bare]} {
      close $file
      stop "$sdc_file:$number: unparsed set_load line: [string trim $line]"
    }
    if {$command eq "all_outputs"} {
      set bases $outputs
    } else {
      set bases {}
      foreach name [expr {$braced ne "" ? $braced : $bare}] {
        set base [regsub {\[(\*|\d+)\]$} $name ""]
        if {$base ni $outputs} {
          close $file
          stop "$sdc_file:$number: set_load on $name, which is no tile output of a class"
        }
        lappend bases $base
      }
    }
    foreach base $bases {
      dict set budgets $base $load
    }
  }
  close $file
  foreach base $outputs {
    if {![dict exists $budgets $base]} {
      stop "$sdc_file gives no set_load for the tile output $base"
    }
  }
  return $budgets
}

# Measure one database
if {[info exists ::env(LOADS_STAGE)]} {
  set stage $::env(LOADS_STAGE)
  set run [dict get $stages $stage run]
  set label "$stage (run $run)"
  set database [require_file [dict get $stages $stage database] "$label database"]
  set spef [require_file [dict get $stages $stage spef] "$label SPEF"]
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
  progress "$label: read $database and $spef"

  # Find the tiles and check their orientation
  # Even tiles are the near tiles of their pair (R0, west of the SRAMs) and odd tiles the far ones (MY, east).
  set block [ord::get_db_block]
  set lanes [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "mti_lane" ? $inst : [continue]}
  }]]
  if {$lanes == 0} {
    stop "$label has no instance of mti_lane"
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set inst [$block findInst u_lane_$lane]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mti_lane"} {
      stop "$label has $lanes tiles but no tile instance u_lane_$lane"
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
        lappend rows [list $stage u_lane_$lane $direction $class $name - 0 0 0 0 -]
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
      lappend rows [list $stage u_lane_$lane $direction $class $name $net_name [llength $load_pins] $wire_cap $pin_cap \
        $eco_loads $slew]
      lappend net_names $net_name
    }
  }

  # Time the input slews again, each load pin with its own wire
  # The default delay calculator, which the flow and its ECO stage time with, gives all the loads of a net nearly the
  # same slew, however far along the wire they lie. Arnoldi reduction gives each load pin its own.
  set_delay_calculator arnoldi
  set rows [lmap row $rows {
    lassign $row stage instance direction class name net_name
    set slew -
    if {$direction eq "input" && $net_name ne "-"} {
      set pin [get_pins $instance/$name]
      set slew [format %.1f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    }
    list {*}$row $slew
  }]

  # Take the routed length of every net from the database
  suppress_message GRT 240
  set length_file $work_dir/wire_length_$stage.txt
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
  set table $work_dir/pins_$stage.tsv
  set file [open $table w]
  set unannotated {}
  foreach row $rows {
    lassign $row stage instance direction class name net_name loads wire_cap pin_cap eco_loads slew arnoldi_slew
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
    puts $file [join [list $stage $instance $direction $class $name $net_name $loads [format %.3f $wire_cap] \
      [format %.3f $pin_cap] [format %.3f [expr {$wire_cap + $pin_cap}]] [format %.2f $length] $eco_loads $slew \
      $arnoldi_slew] \t]
  }
  close $file
  if {[llength $unannotated]} {
    stop "[llength $unannotated] routed tile nets without parasitics in $spef, first: [lrange $unannotated 0 2]"
  }
  progress "$label: [llength $rows] tile pins measured, written to $table"

  # Count the ECO cells by what they serve
  # A slew buffer is counted by the driver of its input net: a tile pin, an SRAM pin or a cell. On a tile's net it is
  # beside the pin when it is the net's only load. A delay cell is counted at a tile pin when it drives one.
  set census [dict create buffers 0 tile 0 beside_tile 0 sram 0 cell 0 delay_cells 0 delay_tile 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_buffer* $name]} {
      dict incr census buffers
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} {
        stop "$label: ECO buffer $name has no input net"
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq ""} {
        stop "$label: the input net [$net getName] of ECO buffer $name has no cell driver"
      }
      set master [$driver getMaster]
      if {[$master getName] eq "mti_lane"} {
        dict incr census tile
        if {$loads == 1} {
          dict incr census beside_tile
        }
      } elseif {[$master isBlock]} {
        dict incr census sram
      } else {
        dict incr census cell
      }
    } elseif {[string match eco_hold* $name]} {
      dict incr census delay_cells
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq "mti_lane"} {
            dict incr census delay_tile
            break
          }
        }
      }
    }
  }
  set file [open $work_dir/eco_$stage.tsv w]
  dict for {key count} $census {
    puts $file "$key\t$count"
  }
  close $file
  progress "$label: [dict get $census buffers] ECO buffers, [dict get $census tile] on tile nets,\
    [dict get $census delay_cells] ECO delay cells"
  exit 0
}

# Check the inputs
foreach stage {before after} {
  set run [dict get $stages $stage run]
  if {$run eq ""} {
    stop "set [string toupper $stage]_RUN to the run that made [dict get $stages $stage database]"
  }
  require_file [dict get $stages $stage database] "$stage (run $run) database"
  require_file [dict get $stages $stage spef] "$stage (run $run) SPEF"
}
require_file $tile_lib "tile timing view"
require_file $sdc "top SDC"
set budgets [read_budgets [require_file $tile_sdc "tile SDC"]]
progress "budgets from $tile_sdc: [join [lmap {base load} $budgets {expr {"$base $load"}}] {, }] fF"

# Measure each database in its own session
file mkdir $work_dir
set tables [dict create]
set censuses [dict create]
foreach stage {before after} {
  set label "$stage (run [dict get $stages $stage run])"
  file delete $work_dir/pins_$stage.tsv $work_dir/eco_$stage.tsv
  set start [clock seconds]
  progress "$label: measuring [dict get $stages $stage database] with [dict get $stages $stage spef]"
  if {[catch {exec env LOADS_STAGE=$stage LOADS_WORK=$work_dir [info nameofexecutable] -no_init -exit \
      [info script] >@ stdout 2>@ stderr} message]} {
    stop "$label: the measuring session failed: $message"
  }
  dict set tables $stage [require_file $work_dir/pins_$stage.tsv "$label pin table"]
  set file [open [require_file $work_dir/eco_$stage.tsv "$label ECO census"]]
  while {[gets $file line] >= 0} {
    dict set censuses $stage {*}[split $line \t]
  }
  close $file
  progress "$label: measured in [expr {[clock seconds] - $start}] s"
}

# Compare the final top's SPEF with the final stage's own, without their date lines
set after_spef [dict get $stages after spef]
set final_spef [file dirname [dict get $stages after database]]/6_final.spef
set spef_note ""
if {[file normalize $after_spef] ne [file normalize $final_spef]} {
  set spef_note "not compared (no $final_spef)"
  if {[file isfile $final_spef]} {
    set texts {}
    foreach file_name [list $after_spef $final_spef] {
      set file [open $file_name]
      lappend texts [regsub -line {^\*DATE .*$} [read $file] ""]
      close $file
    }
    set spef_note [expr {[lindex $texts 0] eq [lindex $texts 1] ? "identical to" : "differs from"}]
    set spef_note "$spef_note $final_spef apart from the date line"
    unset texts
  }
}

# Read the pin tables
# Rows by stage, direction, class and side; a pin without a net or load is counted apart.
set rows [dict create]
set unloaded [dict create]
foreach stage [dict keys $tables] {
  set file [open [dict get $tables $stage]]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 14} {
      stop "unexpected line in [dict get $tables $stage]: $line"
    }
    lassign $fields stage instance direction class name net loads wire_cap pin_cap total length eco slew arnoldi_slew
    set side [expr {[regsub {^u_lane_} $instance ""] % 2 ? "far" : "near"}]
    if {$net eq "-" || ($direction eq "output" && $loads == 0)} {
      dict lappend unloaded $stage "$instance/$name"
      continue
    }
    dict lappend rows [list $stage $direction $class $side] \
      [list $instance $name $total $length $eco $slew $arnoldi_slew]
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

# Count the pins of a key over their own budget
proc over_budget {key} {
  global rows budgets
  if {![dict exists $rows $key]} {
    return 0
  }
  set count 0
  foreach row [dict get $rows $key] {
    if {[lindex $row 2] > [dict get $budgets [base_of [lindex $row 1]]]} {
      incr count
    }
  }
  return $count
}

proc spread {values format} {
  if {![llength $values]} {
    return [format "%8s %8s %8s" - - -]
  }
  return [format "$format $format $format" [tcl::mathfunc::min {*}$values] [median $values] \
    [tcl::mathfunc::max {*}$values]]
}

# Name each stage in the tables
set after_title "after, run [dict get $stages after run]"
set before_title "before, run [dict get $stages before run]"

# Write the report
set file [open $report w]
puts $file "Generated by scripts/tile_port_loads.tcl in OpenROAD [ord::openroad_version]; do not edit."
puts $file "After the ECO stage, run [dict get $stages after run]: [dict get $stages after database],\
  [dict get $stages after spef]."
puts $file "Before the ECO stage, run [dict get $stages before run]: [dict get $stages before database],\
  [dict get $stages before spef]."
paragraph $file "[expr {$spef_note eq "" ? "" : "The final top's SPEF is $spef_note. "}]The tile is read by its\
  timing view $tile_lib, with the ASAP7 Liberty at SS, and $sdc gives the input slews. Each output's budget is its\
  set_load in $tile_sdc."
puts $file ""
paragraph $file "A tile pin's load is its net at the top up to the first cell: the extracted wire (coupling taken as\
  grounded) and the Liberty capacitance of every load pin, the larger of rise and fall, without the tile's own pin.\
  After the ECO stage that net ends at the ECO buffer where there is one. Before it, the routed top has the same\
  placement, clock tree and repair buffers without the ECO buffers, and its own detailed route. Wire length is the\
  detailed route in each database. Near tiles are the even ones (R0, west of the SRAMs), far tiles the odd ones (MY,\
  east)."
puts $file ""
puts $file "Output loads (fF)"
puts $file [format "%-12s %-4s %5s %6s | %8s %8s %8s %5s %5s | %8s %8s %8s %5s" class side pins budget min median \
  max "over" "ECO" min median max "over"]
puts $file [format "%-30s | %-36s | %-30s" "" $after_title $before_title]
set totals [dict create pins 0 after 0 before 0]
foreach {class bases} [dict get $classes output] {
  set budget [join [lsort -unique -real [lmap base $bases {dict get $budgets $base}]] /]
  foreach side {near far} {
    set now [column [list after output $class $side] 2]
    set before [column [list before output $class $side] 2]
    set eco [tcl::mathop::+ 0 {*}[lmap count [column [list after output $class $side] 4] {expr {$count > 0}}]]
    set over_now [over_budget [list after output $class $side]]
    set over_before [over_budget [list before output $class $side]]
    dict incr totals pins [llength $now]
    dict incr totals after $over_now
    dict incr totals before $over_before
    puts $file [format "%-12s %-4s %5d %6s | %s %5d %5d | %s %5d" $class $side [llength $now] $budget \
      [spread $now %8.2f] $over_now $eco [spread $before %8.2f] $over_before]
  }
}
puts $file "budget: the class's set_load (fF); over: pins over their budget; ECO: pins whose net drives an ECO buffer"
puts $file "Output pins over their budget: [dict get $totals after] of [dict get $totals pins] after the ECO stage,\
  [dict get $totals before] before it"
puts $file ""
foreach stage {after before} {
  set census [dict get $censuses $stage]
  paragraph $file "ECO cells $stage the ECO stage (run [dict get $stages $stage run]):\
    [dict get $census buffers] slew buffers, [dict get $census tile] of them on tile output nets\
    ([dict get $census beside_tile] the net's only load, beside the pin), [dict get $census sram] on SRAM output\
    nets and [dict get $census cell] on nets of cells, and [dict get $census delay_cells] delay cells,\
    [dict get $census delay_tile] of them driving a tile input pin."
}
puts $file ""
puts $file "Output wire length (um)"
puts $file [format "%-12s %-4s %5s | %8s %8s %8s | %8s %8s %8s" class side pins min median max min median max]
puts $file [format "%-23s | %-26s | %-26s" "" $after_title $before_title]
foreach {class bases} [dict get $classes output] {
  foreach side {near far} {
    set now [column [list after output $class $side] 3]
    puts $file [format "%-12s %-4s %5d | %s | %s" $class $side [llength $now] [spread $now %8.1f] \
      [spread [column [list before output $class $side] 3] %8.1f]]
  }
}
puts $file ""
puts $file "Largest output load of each instance (fF), after / before the ECO stage"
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
    foreach stage {after before} {
      set values {}
      if {[dict exists $rows [list $stage output $class $side]]} {
        foreach row [dict get $rows [list $stage output $class $side]] {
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
puts $file [format "%-23s | %-26s | %-26s | %s" "" "$after_title, default" "$after_title, Arnoldi" $before_title]
foreach {class bases} [dict get $classes input] {
  foreach side {near far} {
    set key [list after input $class $side]
    set before [column [list before input $class $side] 5]
    puts $file [format "%-12s %-4s %5d | %s | %s | %8s" $class $side [llength [column $key 5]] \
      [spread [column $key 5] %8.1f] [spread [column $key 6] %8.1f] \
      [expr {[llength $before] ? [format %.1f [tcl::mathfunc::max {*}$before]] : "-"}]]
  }
}
puts $file ""
foreach stage {after before} {
  set names [expr {[dict exists $unloaded $stage] ? [dict get $unloaded $stage] : {}}]
  set shown [expr {[llength $names] ? ": [lrange $names 0 7][expr {[llength $names] > 8 ? " ..." : ""}]" : ""}]
  paragraph $file "[string totitle $stage] the ECO stage (run [dict get $stages $stage run]): [llength $names] tile\
    pins without a net or load at the top$shown"
}
close $file
progress "output pins over their budget: [dict get $totals after] of [dict get $totals pins] after the ECO stage,\
  [dict get $totals before] before it"
progress "wrote $report"
puts "tile_port_loads: DONE"
