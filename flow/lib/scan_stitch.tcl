# Scan chain stitching by location

set chip_block [ord::get_db_block]
set db [ord::get_db]
set dbu [$chip_block getDbUnitsPerMicron]
set scan_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Find the free scan ports
# A scan_in bit that drives nothing and a scan_out bit that a tie cell drives, directly or through a buffer, are free;
# at the top the others already carry the tiles' chains.
proc tied_driver {net} {
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return $inst
  }
  if {[string match BUF* $master]} {
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [tied_driver $input] ne ""} {
      return $inst
    }
  }
  return ""
}
set free_inputs {}
foreach port [bus_ports scan_in] {
  set net [[$chip_block findBTerm $port] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free_inputs $port
  }
}
set free_outputs {}
foreach port [bus_ports scan_out] {
  set net [[$chip_block findBTerm $port] getNet]
  if {$net eq "NULL" || [tied_driver $net] ne ""} {
    lappend free_outputs $port
  }
}

# Group the scan flops by clock domain
# The domain is the set of clocks that reach the flop's clock pin, through clock gates and buffers.
set domains [dict create]
foreach inst [$chip_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lsort [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
  if {![llength $clocks]} {
    error "scan flop [$inst getName] has no clock"
  }
  dict lappend domains [join $clocks +] $inst
}

# Order the domains as the constraints give their chains the ports
set ordered [dict create]
foreach domain $scan_domain_order {
  if {[dict exists $domains $domain]} {
    dict set ordered $domain [dict get $domains $domain]
  }
}
foreach domain [dict keys $domains] {
  if {![dict exists $ordered $domain]} {
    error "scan flops on $domain, which scan_domain_order does not list"
  }
}
set domains $ordered

# Mark the first stages of synchronizers
# A flop whose D input comes, through buffers and inverters alone, from a flop of another domain is a first stage,
# and so is one that the synchronizer wrapper names as such. No chain may end on one.
proc source_flop {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set iterm [lindex $inputs 0]
  }
  return NULL
}
set domain_of [dict create]
dict for {domain insts} $domains {
  foreach inst $insts {
    dict set domain_of $inst $domain
  }
}
set first_stages [dict create]
dict for {domain insts} $domains {
  foreach inst $insts {
    set source [source_flop [$inst findITerm D]]
    set other [expr {$source ne "NULL" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain}]
    if {$other || [string match $sync_first_stage_pattern [$inst getName]]} {
      dict set first_stages $inst 1
    }
  }
}

# Share the free ports out among the domains
# Each domain first gets the fewest chains that keep every chain within the limit. The remaining ports then go, one
# at a time, to the domain with the longest chains, so that every free port carries a chain.
set chain_counts [dict create]
set needed 0
dict for {domain insts} $domains {
  set count [expr {int(ceil([llength $insts] / double($scan_max_length)))}]
  dict set chain_counts $domain $count
  incr needed $count
}
set available [expr {min([llength $free_inputs], [llength $free_outputs])}]
if {$needed > $available} {
  error "$needed chains need scan ports, [llength $free_inputs] inputs and [llength $free_outputs] outputs are free"
}
while {[dict size $domains] && $needed < $available} {
  set longest ""
  dict for {domain insts} $domains {
    set length [expr {[llength $insts] / double([dict get $chain_counts $domain])}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_counts $longest
  incr needed
}

# Order each domain's flops along a serpentine
# The flops are cut into horizontal strips, one a chain. Each chain runs east through the lower half of its strip in
# columns of alternating direction and comes back west through the upper half, so that it starts and ends near the
# west edge, where the scan pins are.
proc inst_location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
proc serpentine {insts column_width reverse} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_location $inst] x y
    set column [expr {$x / $column_width}]
    set column_key [expr {$reverse ? -$column : $column}]
    set y_key [expr {($column % 2) ? -$y : $y}]
    lappend keyed [list $column_key $y_key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
set column_width [expr {round(2.0 * $dbu)}]
set chains {}
dict for {domain insts} $domains {
  set count [dict get $chain_counts $domain]
  set by_height [lmap item [lsort -integer -index 0 [lmap inst $insts {list [lindex [inst_location $inst] 1] $inst}]] \
    {lindex $item 1}]
  set total [llength $by_height]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $by_height $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $column_width 0] \
      [serpentine [lrange $strip $half end] $column_width 1]]

    # Keep a synchronizer's first stage off the chain's end
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [dict exists $first_stages [lindex $order $end]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set moved [lindex $order $end]
      set order [concat [lreplace $order $end $end] [list $moved]]
    }
    lappend chains [list $domain $order]
  }
}

# Stitch the chains
# SDFH has only QN, so each flop feeds the next one inverted. The chain table gives every flop's inversion count.
set table [open $build_dir/scan_chains.tsv w]
puts $table "# Scan chains of $block, written by flow/lib/scan_stitch.tcl"
puts $table "# Q of the flop at position k holds the bit shifted in k cycles earlier, inverted k times. scan_out is the"
puts $table "# last flop's QN, so a chain of n flops inverts the data n times."
puts $table "chain\tdomain\tscan_in\tscan_out\tposition\tinstance"
set index 0
foreach chain $chains {
  lassign $chain domain order
  set in_port [lindex $free_inputs $index]
  set out_port [lindex $free_outputs $index]
  set previous [[$chip_block findBTerm $in_port] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $chip_block $in_port]
    [$chip_block findBTerm $in_port] connect $previous
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $chip_block [$inst getName]_scan]
      $output connect $previous
    }
    puts $table "$index\t$domain\t$in_port\t$out_port\t$position\t[$inst getName]"
    incr position
  }

  # Drive scan_out through a buffer beside the last flop
  # The buffer that synthesis put between the tie cell and the port is reused. A tie cell left without loads is
  # removed in the next session, because the timer keeps a stale vertex for a cell destroyed under it.
  set out_term [$chip_block findBTerm $out_port]
  set out_net [$out_term getNet]
  set driver [tied_driver $out_net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set buffer $driver
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne ""} {
      $out_term disconnect
    }
    set out_net [odb::dbNet_create $chip_block scan_out_net_$index]
    $out_term connect $out_net
    set buffer [odb::dbInst_create $chip_block $scan_buffer scan_out_buffer_$index]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] connect $previous
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Scan chain %d: %-14s %5d flops  %s -> %s%s" $index $domain [llength $order] $in_port $out_port \
    [expr {[dict exists $first_stages [lindex $order end]] ? "  (ends on a first stage)" : ""}]]
  incr index
}
close $table
global_connect
puts "Scan: [llength $chains] chains, [dict size $first_stages] synchronizer first stages kept off the chain ends"
