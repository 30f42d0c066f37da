# SRAM clock lead at the top

# Load the common procs
set check_name sram_clock_slack
source scripts/check_common.tcl

# Margin and plan
# Every slack must keep the margin after the SRAM clock is moved; the design plan (Clock trees) asks for a lead of
# 100 ps over the pair access registers (70 ps until run 019).
set margin 10.0
# The lead that the clock tree aims at (plan, Clocks), and the runs that made the databases
set planned_lead [environment SRAM_SLACK_PLANNED_LEAD 100.0]
set input_buses {addr_in we_in ce_in wd_in}
set work_dir [environment SRAM_SLACK_WORK build/sram_clock_slack]
set report [environment SRAM_SLACK_REPORT runs/sram_clock_slack.txt]
set platform_dir [environment FLOW_HOME /opt/orfs/flow]/platforms/asap7
set top_dir [environment SRAM_SLACK_TOP_DIR build/mti_top]
set lane_dir [environment SRAM_SLACK_LANE_DIR build/mti_lane]
set top_netlist [environment SRAM_SLACK_NETLIST $top_dir/6_final.v]
set tile_views $lane_dir/views
set sdc constraints/mti_top_func.sdc
set top_run [environment SRAM_SLACK_RUN ""]
set lane_run [environment SRAM_SLACK_LANE_RUN ""]

# Take each corner's SPEF from the sign-off folder where one is named, else the final stage's extraction
# Sign-off extracts the final database once, with the final stage's rules, and writes it for every corner (run 024:
# SS.spef, FF.spef and 6_final.spef alike apart from their date lines).
set spef_dir [environment SRAM_SLACK_SPEF_DIR ""]
proc spef_of {corner} {
  global spef_dir top_dir
  return [expr {$spef_dir eq "" ? "$top_dir/6_final.spef" : "$spef_dir/$corner.spef"}]
}

# Time one corner
# The tile is read by its timing view, as sign-off reads it, and setup and hold are both kept at each corner.
if {[info exists ::env(SRAM_SLACK_CORNER)]} {
  set corner $::env(SRAM_SLACK_CORNER)
  sta::set_thread_count [environment SRAM_SLACK_THREADS 2]
  set spef [require_file [spef_of $corner] "$corner SPEF"]
  suppress_msg 1212
  foreach tag {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_2*]]
      if {![llength $found]} {
        stop "missing $group ${tag}VT Liberty at $corner in $platform_dir/lib/NLDM"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach ram {fakeram7_256x256 fakeram_256x128} {
    read_liberty [require_file $platform_dir/lib/NLDM/$ram.lib "SRAM Liberty"]
  }
  read_liberty [require_file $tile_views/mti_lane_[string tolower $corner].lib "tile timing view"]

  # Link the top, with only physical cells left without Liberty
  read_verilog [require_file $top_netlist "top netlist"]
  capture link_messages {link_design mti_top}
  set unknown {}
  foreach {-> module} [regexp -all -inline {module (\S+) not found} $link_messages] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$} $module]} {
      lappend unknown $module
    }
  }
  if {[llength $unknown]} {
    stop "modules without Liberty: [lsort -unique $unknown]"
  }

  # Read the parasitics and the functional constraints
  capture spef_messages {read_spef $spef}
  set warnings [lsearch -all -inline -regexp [split $spef_messages \n] {Warning|Error}]
  if {[llength $warnings]} {
    stop "[llength $warnings] warnings from read_spef $spef, first: [lindex $warnings 0]"
  }
  set ::clock_tree_built 1
  foreach switch {sdc_for_views sdc_test_pins_free} {
    if {[info exists ::$switch]} {
      unset ::$switch
    }
  }
  capture sdc_messages {read_sdc [require_file $sdc "top SDC"]}
  set warnings [lsearch -all -inline -regexp [split $sdc_messages \n] {Warning|Error}]
  if {[llength $warnings]} {
    stop "[llength $warnings] warnings from read_sdc $sdc, first: [lindex $warnings 0]"
  }
  progress "$corner: read $top_netlist, $spef and $sdc"

  # Find the SRAMs of every pair
  set srams [lsort -dictionary [lmap cell [get_cells -quiet {u_factor_ram_*.u_sram u_history_ram_*.u_sram}] {
    get_full_name $cell
  }]]
  if {![llength $srams]} {
    stop "no SRAM instance u_factor_ram_*.u_sram or u_history_ram_*.u_sram in $top_netlist"
  }

  # Take each SRAM's worst paths in and out, its clock arrival and its pair access registers' arrival
  # Arrivals are the late rising edge, as scripts/flat_timing.tcl gives them. The worst path of each kind is the worst
  # of every pin of the kind; a kind without a timed path stops the script.
  set scene [sta::cmd_scene]
  set table $work_dir/srams_$corner.tsv
  set file [open $table w]
  foreach sram $srams {
    set clock_pins [lmap pin [get_pins -of_objects [get_cells $sram]] {
      expr {[get_property $pin is_clock] ? $pin : [continue]}
    }]
    if {[llength $clock_pins] != 1} {
      stop "$sram has [llength $clock_pins] clock pins in its Liberty, not one"
    }
    set clock_arrival [get_property [lindex $clock_pins 0] arrival_max_rise]
    set inputs {}
    foreach bus $input_buses {
      set pins [get_pins -quiet $sram/$bus*]
      if {![llength $pins]} {
        stop "$sram has no pin $bus"
      }
      lappend inputs {*}$pins
    }
    set outputs [get_pins -quiet $sram/rd_out*]
    if {![llength $outputs]} {
      stop "$sram has no read data pins rd_out"
    }

    # Check that every net on the SRAM's pins carries extracted parasitics
    # An unused read data bit has a net without a load, which has no wire to extract.
    foreach pin [get_pins -of_objects [get_cells $sram]] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -of_objects $net]] > 1 && [$net wire_capacitance $scene max] <= 0} {
        stop "$corner: net [get_full_name $net] at [get_full_name $pin] has no parasitics in $spef"
      }
    }

    set row [list $corner $sram [format %.1f $clock_arrival]]
    foreach {kind side} {input max input min read max read min} {
      if {$kind eq "input"} {
        set path [lindex [find_timing_paths -to $inputs -path_delay $side -group_path_count 1] 0]
      } else {
        set path [lindex [find_timing_paths -through $outputs -path_delay $side -group_path_count 1] 0]
      }
      if {$path eq ""} {
        stop "$corner: no $kind path ($side) at $sram"
      }
      lappend row [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
    }
    set registers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[regexp {^u_pair_access_\d+\.} [get_full_name $pin]]} {
        lappend registers [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $registers]} {
      stop "$corner: no pair access register drives $sram"
    }
    lappend row [llength $registers] [format %.1f [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
    puts $file [join $row \t]
    progress "$corner: $sram clock [lindex $row 2] ps, setup in [lindex $row 3] and out [lindex $row 9] ps, hold in\
      [lindex $row 6] and out [lindex $row 12] ps"
  }
  close $file
  exit 0
}

# Time each corner in its own session
if {$top_run eq "" || $lane_run eq ""} {
  stop "set SRAM_SLACK_RUN and SRAM_SLACK_LANE_RUN to the runs that made the top and the tile"
}
require_file $top_netlist "top netlist"
foreach corner {SS FF} {
  require_file [spef_of $corner] "$corner SPEF"
  require_file $tile_views/mti_lane_[string tolower $corner].lib "tile timing view"
}
require_file $sdc "top SDC"
file mkdir $work_dir
set tables [dict create]
foreach corner {SS FF} {
  file delete $work_dir/srams_$corner.tsv
  set start [clock seconds]
  progress "$corner: timing $top_netlist"
  if {[catch {exec env SRAM_SLACK_CORNER=$corner SRAM_SLACK_WORK=$work_dir [info nameofexecutable] -no_init -exit \
      [info script] >@ stdout 2>@ stderr} message]} {
    stop "$corner: the timing session failed: $message"
  }
  set table [require_file $work_dir/srams_$corner.tsv "$corner SRAM table"]
  set file [open $table]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 17} {
      stop "unexpected line in $table: $line"
    }
    dict set tables [lindex $fields 1] $corner [lrange $fields 2 end]
  }
  close $file
  progress "$corner: timed in [expr {[clock seconds] - $start}] s"
}

# Work out each SRAM's clock window
# Moving the SRAM clock later by d raises the input setup and read hold slacks by d and lowers the input hold and read
# setup slacks by d. Setup is taken at SS and hold at FF; a move made at SS is scaled to FF by the ratio of the SRAM
# clock's arrivals at the two corners, since the delay that makes it scales as the tree does.
set rows {}
set windows {}
set window_lines {}
set path_lines {}
foreach sram [lsort -dictionary [dict keys $tables]] {
  if {![dict exists $tables $sram SS] || ![dict exists $tables $sram FF]} {
    stop "$sram was not timed at both corners"
  }
  lassign [dict get $tables $sram SS] clock_ss setup_in setup_in_from setup_in_to - - - setup_read setup_read_from \
    setup_read_to - - - registers_ss mean_ss
  lassign [dict get $tables $sram FF] clock_ff - - - hold_in hold_in_from hold_in_to - - - hold_read hold_read_from \
    hold_read_to registers_ff mean_ff
  set lead_ss [expr {$mean_ss - $clock_ss}]
  set lead_ff [expr {$mean_ff - $clock_ff}]
  set scale [expr {$clock_ff / $clock_ss}]
  set bounds_late [list [list [expr {$setup_read - $margin}] "setup out" $setup_read_from $setup_read_to] \
    [list [expr {($hold_in - $margin) / $scale}] "hold in" $hold_in_from $hold_in_to]]
  set bounds_early [list [list [expr {$setup_in - $margin}] "setup in" $setup_in_from $setup_in_to] \
    [list [expr {($hold_read - $margin) / $scale}] "hold out" $hold_read_from $hold_read_to]]
  set late [lindex [lsort -real -index 0 $bounds_late] 0]
  set early [lindex [lsort -real -index 0 $bounds_early] 0]
  set lead_low [expr {$lead_ss - [lindex $late 0]}]
  set lead_high [expr {$lead_ss + [lindex $early 0]}]
  set equal_low [expr {$lead_ss - min($setup_read - $margin, $hold_in - $margin)}]
  set equal_high [expr {$lead_ss + min($setup_in - $margin, $hold_read - $margin)}]
  set fits [expr {$lead_high < $lead_low ? "no window" :
    ($planned_lead >= $lead_low && $planned_lead <= $lead_high ? "yes" : "no")}]
  lappend windows [list $lead_low $lead_high $equal_low $equal_high]
  lappend rows [list $sram $clock_ss $registers_ss $mean_ss $lead_ss $clock_ff $mean_ff $lead_ff $setup_in $setup_read \
    $hold_in $hold_read]
  lappend window_lines [format "%-26s %5.3f %8.1f %-9s %8.1f %-9s %8.1f %8.1f %8.1f %8.1f  %s" $sram $scale \
    [lindex $late 0] [lindex $late 1] [lindex $early 0] [lindex $early 1] $lead_low $lead_high $equal_low $equal_high \
    $fits]
  lappend path_lines "$sram later by at most [format %.1f [lindex $late 0]] ps ([lindex $late 1]):\
    [lindex $late 2] -> [lindex $late 3]"
  lappend path_lines "$sram earlier by at most [format %.1f [lindex $early 0]] ps ([lindex $early 1]):\
    [lindex $early 2] -> [lindex $early 3]"
}

# Write the report
set file [open $report w]
puts $file "Generated by scripts/sram_clock_slack.tcl in OpenSTA [sta::version]; do not edit."
paragraph $file "Run $top_run: $top_netlist with [spef_of SS] at SS and [spef_of FF] at FF, $sdc\
  (functional mode), the tile (run $lane_run) by its timing views $tile_views/mti_lane_ss.lib and mti_lane_ff.lib,\
  one corner a session."
puts $file ""
paragraph $file "Paths into an SRAM end at its address, write enable, chip enable and write data pins; paths out\
  start at its clock and pass its read data pins. Setup is at SS and hold at FF. Arrivals are the late rising edge of\
  core_clk at the SRAM clock pin and, on average, at the pair access registers that drive the SRAM's inputs; the lead\
  is the registers' mean arrival less the SRAM's."
puts $file ""
puts $file "Arrivals and worst slacks (ps)"
puts $file [format "%-26s %7s %5s %7s %6s | %7s %7s %6s | %8s %8s | %8s %8s" SRAM clock regs mean lead clock mean lead \
  "in" out "in" out]
puts $file [format "%-26s %-28s | %-22s | %-17s | %s" "" SS FF "setup, SS" "hold, FF"]
foreach row $rows {
  puts $file [format "%-26s %7.1f %5d %7.1f %6.1f | %7.1f %7.1f %6.1f | %8.1f %8.1f | %8.1f %8.1f" {*}$row]
}
set leads [lmap row $rows {lindex $row 4}]
puts $file [format "Mean lead at SS over the %d SRAMs: %.1f ps, from %.1f to %.1f ps" [llength $leads] \
  [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] [tcl::mathfunc::min {*}$leads] \
  [tcl::mathfunc::max {*}$leads]]
puts $file ""
puts $file "Clock window for a margin of $margin ps on all four slacks (ps at SS)"
paragraph $file "The SRAM clock could move later by up to the first figure and earlier by up to the second, and the\
  lead over the pair access registers could then lie from the lower to the upper bound. A move at SS is scaled to FF by\
  the ratio of the SRAM clock's arrivals (FF/SS); the two bounds after them are for a move of the same size at both\
  corners. The 5% OCV on a delay added or taken out is not counted. The last column says whether the planned lead\
  fits."
puts $file [format "%-26s %5s %8s %-9s %8s %-9s %8s %8s %8s %8s  %s" SRAM FF/SS later "bound" earlier "bound" \
  "lead min" "lead max" "same min" "same max" "${planned_lead} ps"]
foreach line $window_lines {
  puts $file $line
}
set common {}
foreach index {0 1 2 3} pick {max min max min} {
  lappend common [tcl::mathfunc::$pick {*}[lmap window $windows {lindex $window $index}]]
}
paragraph $file [format "Lead common to all %d SRAMs: %.1f to %.1f ps, or %.1f to %.1f ps for the same move at both\
  corners" [llength $windows] {*}$common]
puts $file ""
puts $file "Paths that bound each window"
foreach line $path_lines {
  puts $file $line
}
close $file
progress "wrote $report"
puts "sram_clock_slack: DONE"
