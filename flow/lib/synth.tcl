# Synthesis for the lane tile and the top

yosys -import
package require json

# Block settings
set design $::env(DESIGN)
set vt_list [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT"}]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set delay_target [expr {[info exists ::env(SYNTH_DELAY_PS)] ? $::env(SYNTH_DELAY_PS) : 600}]
set blackboxes {}
set macro_libs {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
if {[file exists flow/$design/synth.tcl]} {
  source flow/$design/synth.tcl
}
set out_dir build/synth/$design
file mkdir $out_dir

# Unpack the slow-corner Liberty
# The kit ships most views compressed, and ABC reads only plain files.
set lib_dir build/synth/lib
file mkdir $lib_dir
set cell_libs {}
set seq_libs {}
foreach vt $vt_list {
  foreach source [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
    set target $lib_dir/[file rootname [file tail $source]]
    if {[file extension $source] ne ".gz"} {
      set target $lib_dir/[file tail $source]
    }
    if {![file exists $target]} {
      set partial $target.[pid]
      if {[file extension $source] eq ".gz"} {
        exec gzip -dc $source > $partial
      } else {
        file copy -force $source $partial
      }
      file rename -force $partial $target
    }
    lappend cell_libs $target
    if {[string match *_SEQ_* $target]} {
      lappend seq_libs $target
    }
  }
}
set primary_vt [string map {VT ""} [lindex $vt_list 0]]

# Read cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Elaborate the RTL
set sources [json::json2dict [read [open designs/$design.json]]]
set slang_args [list --top $design --keep-hierarchy --threads $threads --ignore-assertions]
foreach dir [dict get $sources inc] {
  lappend slang_args -I $dir
}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[dict get $sources files]
hierarchy -check -top $design

# Mark register outputs
# Flattening leaves each register net with the names of every port that it passes, and the netlist keeps the
# alias with the most attributes, so the mark keeps the register's own name for its flops.
synth -top $design -run :coarse
yosys proc
setattr -set register_output 1 t:\$*dff* %co:+\[Q\] w:* %i

# Optimize word-level logic
# FSM extraction stays off. It recoded the tile's sample bit length, a register loaded from a priority encoder, one-hot
# into 15 flops, which sign-off's register-by-register comparison with the RTL could not match (run 026).
synth -top $design -flatten -nofsm -run coarse:fine

# Map arithmetic to parallel-prefix adders without the kit's full adders
# The kit's FAx1 and HAxp5 are slow at the slow corner, so carries are built from plain gates.
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops
set dff_args {}
foreach lib $seq_libs {
  lappend dff_args -liberty $lib
}
foreach cell $dont_use {
  lappend dff_args -dont_use $cell
}
dfflibmap {*}$dff_args
opt

# Map logic
setundef -zero
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $file "set_load 3.898"
close $file
set abc_args [list -constr $constraints -D $delay_target]
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use {
  lappend abc_args -dont_use $cell
}

# Map for a delay target well inside the period, then buffer and size
# A 600 ps target left the micro-rotation loops about 175 ps of slack with ideal clocks, for less area than ABC's
# default delay script, which missed them by 70 ps.
abc -script "+strash;dch;map {D};topo;stime -c;buffer -c;upsize -c;dnsize -c" {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feed-through wires
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
check -assert -mapped

# Write the netlist and the black boxes that timing needs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
if {[llength $blackboxes]} {
  select -module {*}$blackboxes
  write_verilog -noattr -blackboxes -selected $out_dir/blackboxes.v
  select -clear
}

# Report cells
tee -q -o $out_dir/stat.txt stat {*}[concat {*}[lmap lib [concat $cell_libs $macro_libs] {list -liberty $lib}]]
tee -q -o $out_dir/stat.json stat -json
set counts [dict get [json::json2dict [read [open $out_dir/stat.json]]] modules \\$design num_cells_by_type]
set total 0
set buffers 0
set ties 0
set flops 0
set gates 0
set others {}
dict for {type count} $counts {
  incr total $count
  if {[regexp {^(BUF|HB)} $type]} {
    incr buffers $count
  } elseif {[regexp {^TIE} $type]} {
    incr ties $count
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $type]} {
    incr flops $count
  } elseif {[regexp {^ICG} $type]} {
    incr gates $count
  } elseif {![regexp {_ASAP7_75t_} $type]} {
    dict set others $type $count
  }
}
set report [open $out_dir/cells.txt w]
puts $report "design        $design"
puts $report "threshold     $vt_list"
puts $report "delay target  $delay_target ps"
puts $report "all cells     $total"
puts $report "buffers       $buffers"
puts $report "ties          $ties"
puts $report "logic cells   [expr {$total - $buffers - $ties - [tcl::mathop::+ 0 {*}[dict values $others]]}]"
puts $report "flops         $flops"
puts $report "clock gates   $gates"
dict for {type count} $others {
  puts $report "macro         $type $count"
}
close $report
puts [read [open $out_dir/cells.txt]]
