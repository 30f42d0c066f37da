# Bump feed points of the top

# Bump arrays of each rail, in um
# A bump's current enters the M9 straps of its own net under its pad, so every strap of the net that the pad covers
# gets a row of points along its centre line, one every point_pitch. A single point per bump reads about twice the
# drop of a real pad on the thin M9.
set rails {VSS {25.0 25.0} VDD {50.0 50.0}}
set bump_pitch 50.0
set pad_size 16.0
set point_pitch 2.0
set layer_name M9

proc progress {text} {
  puts "bump_sources: $text"
  flush stdout
}

proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc micron {value dbu} {
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Collect the layer's wires of one special net
proc net_wires {block net_name layer_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "the database has no net $net_name"
  }
  if {![$net isSpecial]} {
    error "net $net_name is not a special net"
  }
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $wires
}

# Place points along each strap that a pad covers
# A strap counts when its centre line lies within the pad, and gets points at the centres of point_pitch steps of
# its length under the pad.
proc pad_points {wires left bottom right top step} {
  set points {}
  foreach wire $wires {
    lassign $wire x_min y_min x_max y_max
    if {$x_max - $x_min <= $y_max - $y_min} {
      set centre [expr {($x_min + $x_max) / 2}]
      set low [expr {max($bottom, $y_min)}]
      set high [expr {min($top, $y_max)}]
      if {$centre < $left || $centre > $right || $high <= $low} {
        continue
      }
      set count [expr {max(1, int(($high - $low) / $step))}]
      for {set k 0} {$k < $count} {incr k} {
        lappend points [list $centre [expr {$low + (2 * $k + 1) * ($high - $low) / (2 * $count)}]]
      }
    } else {
      set centre [expr {($y_min + $y_max) / 2}]
      set low [expr {max($left, $x_min)}]
      set high [expr {min($right, $x_max)}]
      if {$centre < $bottom || $centre > $top || $high <= $low} {
        continue
      }
      set count [expr {max(1, int(($high - $low) / $step))}]
      for {set k 0} {$k < $count} {incr k} {
        lappend points [list [expr {$low + (2 * $k + 1) * ($high - $low) / (2 * $count)}] $centre]
      }
    }
  }
  return [lsort -unique -dictionary $points]
}

proc on_wires {wires x y} {
  foreach wire $wires {
    lassign $wire x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

proc generate {} {
  global rails bump_pitch pad_size point_pitch layer_name

  # Read the database
  set database [environment BUMP_DATABASE build/mti_top/6_final.odb]
  set output [environment BUMP_OUTPUT signoff/mti_top.power.toml]
  progress "reading $database"
  if {![file isfile $database]} {
    error "no database $database"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  progress "die [micron [$die dx] $dbu] x [micron [$die dy] $dbu] um"

  # Find the straps of each rail
  set wires [dict create]
  foreach net_name [dict keys $rails] {
    set net_wires [net_wires $block $net_name $layer_name]
    if {![llength $net_wires]} {
      error "net $net_name has no $layer_name straps in $database"
    }
    dict set wires $net_name $net_wires
    progress "$net_name: [llength $net_wires] $layer_name straps"
  }

  # Lay out each rail's bumps and feed its straps
  set pitch [expr {round($bump_pitch * $dbu)}]
  set half_pad [expr {round($pad_size * $dbu / 2)}]
  set step [expr {round($point_pitch * $dbu)}]
  set sources [dict create]
  foreach {net_name origin} $rails {
    lassign $origin origin_x origin_y
    set net_wires [dict get $wires $net_name]
    set points {}
    set bumps 0
    set fed 0
    for {set y [expr {round($origin_y * $dbu)}]} {$y + $half_pad <= [$die yMax]} {incr y $pitch} {
      for {set x [expr {round($origin_x * $dbu)}]} {$x + $half_pad <= [$die xMax]} {incr x $pitch} {
        if {$x - $half_pad < [$die xMin] || $y - $half_pad < [$die yMin]} {
          continue
        }
        incr bumps
        set pad [pad_points $net_wires [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] \
          [expr {$y + $half_pad}] $step]
        if {[llength $pad]} {
          incr fed
          lappend points {*}$pad
        }
      }
    }
    if {![llength $points]} {
      error "net $net_name gets no feed point: none of its $bumps bumps covers a strap on $layer_name"
    }
    progress "$net_name: $fed of $bumps bumps in the die cover a strap, [llength $points] points"
    dict set sources $net_name $points
  }

  # Check each written point against the wires of its own net and the other rails
  set faults {}
  dict for {net_name points} $sources {
    foreach point $points {
      lassign $point x y
      set x_written [expr {round([micron $x $dbu] * $dbu)}]
      set y_written [expr {round([micron $y $dbu] * $dbu)}]
      if {![on_wires [dict get $wires $net_name] $x_written $y_written]} {
        lappend faults "$net_name point ([micron $x $dbu], [micron $y $dbu]) is off its wires on $layer_name"
      }
      dict for {other other_wires} $wires {
        if {$other ne $net_name && [on_wires $other_wires $x_written $y_written]} {
          lappend faults "$net_name point ([micron $x $dbu], [micron $y $dbu]) is on a wire of $other"
        }
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] bad points: [join [lrange $faults 0 9] {; }]"
  }
  progress "every point lies on a wire of its own net on $layer_name"

  # Write the fragment
  set text "# IR drop feed points of the top, generated by scripts/bump_sources.tcl from $database\n"
  append text "# Regenerate with: BUMP_DATABASE=$database openroad -no_init -exit scripts/bump_sources.tcl\n"
  append text [format "# %.0f um pads of a %.0f um bump array per rail over the %s x %s um die, points every %.0f um on the\n" \
    $pad_size $bump_pitch [micron [$die dx] $dbu] [micron [$die dy] $dbu] $point_pitch]
  append text "# $layer_name straps of each rail under its pads\n"
  append text "\[power\]\n"
  dict for {net_name points} $sources {
    set entries [lmap point $points {
      format {["%s", %s, %s]} $layer_name [micron [lindex $point 0] $dbu] [micron [lindex $point 1] $dbu]
    }]
    append text "sources.$net_name = \[\n"
    for {set k 0} {$k < [llength $entries]} {incr k 4} {
      append text "  [join [lrange $entries $k [expr {$k + 3}]] {, }]"
      append text [expr {$k + 4 < [llength $entries] ? ",\n" : "\n"}]
    }
    append text "\]\n"
  }
  set channel [open $output w]
  puts -nonewline $channel $text
  close $channel
  progress "wrote $output"
}

if {[catch generate message]} {
  progress "FAIL, $message"
  exit 1
}
progress PASS
