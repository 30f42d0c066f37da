# Floorplan and scan check

# Targets from the specification (Targets) and the design plan (Floorplan; Clocks, resets and modes)
set targets {
  mti_lane {
    utilization 0.62 max_aspect 1.3 die_height 112.080 chain_length 2000 chains 4 max_slvt 0.25
    limits signoff/mti_lane.limits.toml
    sides {
      west {bin_valid bin_ready bin_i bin_q bin_addr res_valid res_ready res_i res_q res_power ctl_k ctl_enable sts_sat
        core_rst_n test_mode scan_en scan_in scan_out}
      east {fac_req fac_gnt fac_we fac_addr fac_wdata fac_rdata his_req his_gnt his_we his_addr his_wdata his_rdata
        core_clk}
    }
    middle {core_clk east}
  }
  mti_top {
    max_channel 10.0 chain_length 2000 max_slvt 0.25 limits signoff/mti_top.limits.toml
    sides {
      west {in_valid in_ready in_i in_q in_bin core_clk core_rst_n}
      east {out_valid out_ready out_i out_q out_power}
      south {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata cfg_clk cfg_rst_n test_mode scan_en scan_in scan_out}
    }
    middle {core_clk west}
  }
}

set checks 0
set failures {}
proc verdict {block item ok detail} {
  global checks failures
  incr checks
  if {$ok} {
    puts "check_floorplan: $block: ok    $item: $detail"
  } else {
    puts "check_floorplan: $block: FAIL  $item: $detail"
    lappend failures "$block $item"
  }
}

# Read a block's flow settings in an interpreter of their own
proc read_settings {block} {
  set settings_dir [expr {[info exists ::env(SETTINGS_DIR)] ? $::env(SETTINGS_DIR) : "flow"}]
  set file $settings_dir/$block/setup.tcl
  if {![file exists $file]} {
    error "no settings file $file"
  }
  set settings [interp create]
  $settings eval [list set platform_dir $::env(FLOW_HOME)/platforms/asap7]
  $settings eval [list source $file]
  return $settings
}

proc setting {settings name} {
  if {![$settings eval [list info exists $name]]} {
    error "the settings have no $name"
  }
  return [$settings eval [list set $name]]
}

# Read the specification's top layers from a limits file
proc limit_layer {file key} {
  if {![file exists $file]} {
    error "no limits file $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "\n$key = \"(M\\d)\"" $text -> layer]} {
    error "$file has no $key"
  }
  return $layer
}

proc layer_number {name} {
  if {![regexp {^M(\d)$} $name -> number]} {
    error "unexpected layer $name"
  }
  return $number
}

proc micron {value dbu} {
  return [expr {$value / double($dbu)}]
}

# Find a flop's clock port through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Follow a net through buffers and hold delay cells to the next scan flop's SI, a tile pin or a port
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend loads [list macro $inst]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[scan_loads $next]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

proc check_block {block database} {
  global targets
  puts "check_floorplan: $block: reading $database"
  if {![file exists $database]} {
    error "no database $database"
  }
  set target [dict get $targets $block]
  set settings [read_settings $block]
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set chip_block [[$db getChip] getBlock]
  set dbu [$chip_block getDbUnitsPerMicron]
  set die [$chip_block getDieArea]
  set core [$chip_block getCoreArea]
  set die_width [micron [$die dx] $dbu]
  set die_height [micron [$die dy] $dbu]

  # Utilization
  # Standard cells, taps and end caps included, over the core area less the macros. Fillers and decaps of a routed
  # database fill what is left and take no part.
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  set cells {}
  set logic_cells 0
  set slvt_cells 0
  foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth] $dbu] * [micron [$master getHeight] $dbu]}]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } else {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
      if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr logic_cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
          incr slvt_cells
        }
      }
    }
  }
  set core_area [expr {[micron [$core dx] $dbu] * [micron [$core dy] $dbu]}]
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  if {[dict exists $target utilization]} {
    # The specification's utilization holds die cost: the core may be no larger than the cells over the figure give.
    # The floorplan sizes the core for it (target_utilization); the routed database, with the clock tree, repair and
    # ECO buffers that placement does not know yet, must fill at least that share of it. A placed database is only
    # reported, since the tree and repair still add to it.
    set limit [dict get $target utilization]
    verdict $block "utilization setting" [expr {abs([setting $settings target_utilization] - $limit) < 1e-9}] \
      "target_utilization [setting $settings target_utilization], specification $limit"
    set routed 0
    foreach net [$chip_block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    set figure [format "cell area %.1f um2 over free core %.1f um2 is %.1f%%" $cell_area \
      [expr {$core_area - $macro_area}] [expr {100 * $utilization}]]
    set floor [format "%.0f%%" [expr {100 * $limit}]]
    if {$routed} {
      verdict $block utilization [expr {$utilization >= $limit}] \
        "routed $figure, at least $floor, so that the die is no larger than the specification's utilization gives"
    } else {
      puts "check_floorplan: $block: note  utilization: placed $figure (held at least to $floor once routed)"
    }
  } else {
    puts [format "check_floorplan: $block: note  utilization %.1f%% of the free core (no target at this level)" \
      [expr {100 * $utilization}]]
  }

  # Threshold voltage share
  # Counted over the logic cells, without taps, end caps and fill.
  set slvt_share [expr {$slvt_cells / double(max($logic_cells, 1))}]
  verdict $block "SLVT share" [expr {$logic_cells > 0 && $slvt_share <= [dict get $target max_slvt]}] \
    [format "%d of %d cells SLVT, %.1f%%, limit %.0f%%" $slvt_cells $logic_cells [expr {100 * $slvt_share}] \
    [expr {100 * [dict get $target max_slvt]}]]

  # Outline
  if {[dict exists $target max_aspect]} {
    set limit [dict get $target max_aspect]
    set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
    verdict $block "aspect ratio setting" [expr {[setting $settings max_aspect_ratio] <= $limit}] \
      "max_aspect_ratio [setting $settings max_aspect_ratio], specification $limit"
    verdict $block "aspect ratio" [expr {$aspect <= $limit}] \
      [format "die %.3f x %.3f um, %.2f:1, limit %.1f:1" $die_width $die_height $aspect $limit]
    verdict $block height [expr {abs($die_height - [dict get $target die_height]) < 0.001}] \
      [format "die height %.3f um, tile row height %.3f um" $die_height [dict get $target die_height]]
  }

  # Keep-outs and legal macros
  set overlaps 0
  set boxes [lmap macro $macros {$macro getBBox}]
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    foreach macro_box $boxes {
      if {[$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin] &&
          [$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin]} {
        incr overlaps
      }
    }
  }
  verdict $block keep-outs [expr {$overlaps == 0}] "$overlaps standard cells over [llength $macros] macros"
  set illegal {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER} || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend illegal [$macro getName]
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
          [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend illegal [$macro getName]
      }
    }
  }
  verdict $block macros [expr {[llength $illegal] == 0}] \
    "[llength $macros] fixed inside the die without overlap[expr {[llength $illegal] ? ", not: [lsort -unique $illegal]" : ""}]"

  # Macro rows, orientation and channels
  set tiles [llength [lsearch -all [lmap macro $macros {[$macro getMaster] getName}] mti_lane]]
  set pairs [expr {$tiles / 2}]
  if {[dict exists $target max_channel]} {
    set row_boxes {}
    set faults {}
    for {set pair 0} {$pair < $pairs} {incr pair} {
      set west [$chip_block findInst u_lane_[expr {2 * $pair}]]
      set east [$chip_block findInst u_lane_[expr {2 * $pair + 1}]]
      if {$west eq "NULL" || $east eq "NULL"} {
        error "no tiles for pair $pair"
      }
      set factor ""
      set history ""
      foreach macro $macros {
        if {[$macro getName] eq "u_factor_ram_$pair.u_sram"} {
          set factor $macro
        } elseif {[$macro getName] eq "u_history_ram_$pair.u_sram"} {
          set history $macro
        }
      }
      if {$factor eq "" || $history eq ""} {
        error "no SRAMs for pair $pair"
      }
      set row [list $west R0 $factor R0 $history MY $east MY]
      set previous_x ""
      set row_y [[$west getBBox] yMin]
      foreach {inst orientation} $row {
        if {[$inst getOrient] ne $orientation} {
          lappend faults "[$inst getName] is [$inst getOrient], not $orientation"
        }
        set box [$inst getBBox]
        if {$previous_x ne "" && [$box xMin] < $previous_x} {
          lappend faults "[$inst getName] is out of the west-to-east order"
        }
        if {[$box yMin] < $row_y || [$box yMax] > [[$west getBBox] yMax]} {
          lappend faults "[$inst getName] is off its row"
        }
        set previous_x [$box xMax]
      }
      lappend row_boxes [list $row_y [[$west getBBox] yMax]]
    }
    if {$tiles < 12 || $tiles > 16 || $tiles % 2} {
      lappend faults "$tiles tiles, not an even 12 to 16"
    }
    verdict $block "macro rows" [expr {[llength $faults] == 0}] \
      "$pairs rows of tile R0, factor SRAM R0, history SRAM MY, tile MY[expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"
    set widest 0.0
    for {set pair 1} {$pair < $pairs} {incr pair} {
      set channel [micron [expr {[lindex $row_boxes $pair 0] - [lindex $row_boxes [expr {$pair - 1}] 1]}] $dbu]
      set widest [expr {max($widest, $channel)}]
      if {$channel < 0} {
        set widest 1e9
      }
    }
    verdict $block channels [expr {$widest <= [dict get $target max_channel]}] \
      [format "widest channel between rows %.3f um, limit %.1f um" $widest [dict get $target max_channel]]
  }

  # Modules in their bands and gaps
  if {[dict exists $target max_channel]} {
    set strays {}
    set grouped 0
    foreach group [$chip_block getGroups] {
      set region [$chip_block findRegion [$group getName]]
      if {$region eq "NULL"} {
        error "group [$group getName] has no region"
      }
      set outside 0
      foreach inst [$group getInsts] {
        incr grouped
        set box [$inst getBBox]
        set inside 0
        foreach region_box [$region getBoundaries] {
          if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
              [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          incr outside
        }
      }
      if {$outside} {
        lappend strays "[$group getName] $outside"
      }
    }
    verdict $block "module bands" [expr {$grouped > 0 && [llength $strays] == 0}] \
      "$grouped registers of the dispatch, merge, register side and pair access in their regions[expr {[llength $strays] ? ", outside: $strays" : ""}]"
  }

  # Pin sides and layers
  set limit_layer [layer_number [limit_layer [dict get $target limits] top_layer]]
  set supply_layer [layer_number [limit_layer [dict get $target limits] top_supply_layer]]
  set side_of [dict create]
  dict for {side buses} [dict get $target sides] {
    foreach bus $buses {
      dict set side_of $bus $side
    }
  }
  set wrong {}
  set high {}
  set placed 0
  foreach bterm [$chip_block getBTerms] {
    set name [$bterm getName]
    set bus [regsub {\[\d+\]$} $name ""]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin $pins {
        foreach box [$pin getBoxes] {
          if {[layer_number [[$box getTechLayer] getName]] > $supply_layer} {
            lappend high $name
          }
        }
      }
      continue
    }
    if {![dict exists $side_of $bus]} {
      error "port $name belongs to no interface"
    }
    if {![llength $pins]} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[layer_number $layer] > $limit_layer} {
      lappend high $name
    }
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } else {
      set side inside
    }
    if {$side ne [dict get $side_of $bus]} {
      lappend wrong "$name on $side"
    }
    incr placed
  }
  verdict $block "pin sides" [expr {[llength $wrong] == 0}] \
    "$placed signal pins on their interfaces' edges[expr {[llength $wrong] ? ", not: [lrange $wrong 0 9]" : ""}]"
  lassign [dict get $target middle] clock_port clock_side
  set box [lindex [[lindex [[$chip_block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
  set clock_y [micron [expr {([$box yMin] + [$box yMax]) / 2}] $dbu]
  verdict $block "clock pin" [expr {abs($clock_y - $die_height / 2) <= 0.05 * $die_height}] \
    [format "$clock_port at y %.3f um of %.3f um on the $clock_side edge" $clock_y $die_height]

  # Routing layers
  set signal_top [layer_number [lindex [split [setting $settings signal_layers] -] 1]]
  set clock_top [layer_number [lindex [split [setting $settings clock_layers] -] 1]]
  set block_top [$chip_block getMaxRoutingLayer]
  verdict $block "routing layers" \
    [expr {$signal_top <= $limit_layer && $clock_top <= $limit_layer && $block_top <= $limit_layer}] \
    "signal [setting $settings signal_layers], clock [setting $settings clock_layers], database M$block_top, specification M$limit_layer"
  verdict $block "pin layers" [expr {[llength $high] == 0}] \
    "signal pins up to M$limit_layer, supply pins up to M$supply_layer[expr {[llength $high] ? ", not: [lrange [lsort -unique $high] 0 9]" : ""}]"

  # Scan chains
  set chains {}
  set in_tiles 0
  foreach bterm [$chip_block getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [scan_loads $net]
    if {[llength $loads] == 1 && [lindex $loads 0 0] eq "macro"} {
      incr in_tiles
      continue
    }
    if {[llength $loads] == 0} {
      continue
    }
    set order {}
    set end ""
    while {1} {
      if {[llength $loads] != 1} {
        error "scan chain from [$bterm getName] branches or breaks after [llength $order] flops"
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {$kind ne "flop"} {
        error "scan chain from [$bterm getName] runs into [$object getName]"
      }
      lappend order $object
      set loads [scan_loads [[$object findITerm QN] getNet]]
      if {[llength $order] > 100000} {
        error "scan chain from [$bterm getName] loops"
      }
    }
    lappend chains [list [$bterm getName] $end $order]
  }
  set scan_flops 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set lengths [lmap chain $chains {llength [lindex $chain 2]}]
  set stitched [tcl::mathop::+ 0 {*}$lengths]
  set longest 0
  foreach length $lengths {
    set longest [expr {max($longest, $length)}]
  }
  set limit [dict get $target chain_length]
  set expected [expr {[dict exists $target chains] ? [dict get $target chains] : [setting $settings scan_chains]}]
  verdict $block "scan chain count" [expr {[llength $chains] == $expected && $stitched == $scan_flops}] \
    "[llength $chains] chains of lengths {$lengths} hold $stitched of $scan_flops scan flops, $expected chains expected"
  verdict $block "scan chain length" [expr {$longest <= $limit && [setting $settings scan_max_length] <= $limit}] \
    "longest $longest flops, setting [setting $settings scan_max_length], limit $limit"
  set mixed {}
  set bad_ends {}
  set pattern [setting $settings sync_first_stage_pattern]
  foreach chain $chains {
    lassign $chain start end order
    set domains [lsort -unique [lmap inst $order {clock_root [$inst findITerm CLK]}]]
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
      lappend mixed "$start: {$domains}"
    }
    set last [lindex $order end]
    set source [[[$last findITerm D] getNet] getFirstOutput]
    set source_domain ""
    if {$source ne "NULL" && [[[$source getInst] getMaster] isSequential]} {
      set source_domain [clock_root [[$source getInst] findITerm CLK]]
    }
    if {[string match $pattern [$last getName]] ||
        ($source_domain ne "" && $source_domain ne [clock_root [$last findITerm CLK]])} {
      lappend bad_ends "$start ends on [$last getName]"
    }
  }
  verdict $block "scan domains" [expr {[llength $mixed] == 0}] \
    "every chain within one clock domain[expr {[llength $mixed] ? ", not: $mixed" : ""}]"
  verdict $block "scan chain ends" [expr {[llength $bad_ends] == 0}] \
    "no chain ends on a synchronizer's first stage[expr {[llength $bad_ends] ? ", not: $bad_ends" : ""}]"
  if {[dict exists $target max_channel]} {
    verdict $block "tile chains" [expr {$in_tiles == 4 * $tiles}] \
      "$in_tiles top scan inputs feed the chains of $tiles tiles"
  }
  set gates 0
  set loose {}
  set scan_enable [[$chip_block findBTerm scan_en] getNet]
  foreach inst $cells {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_enable} {
      lappend loose [$inst getName]
    }
  }
  verdict $block "clock gate test enables" [expr {[llength $loose] == 0}] \
    "$gates clock gates with SE on scan_en[expr {[llength $loose] ? ", not: [lrange $loose 0 4]" : ""}]"
  interp delete $settings
}

# Check each placed database
set databases [expr {[info exists ::env(CHECK_DATABASES)] ? $::env(CHECK_DATABASES) :
  "mti_lane:build/mti_lane/3_place.odb mti_top:build/mti_top/3_place.odb"}]
foreach entry $databases {
  lassign [split $entry :] block database
  if {![dict exists $targets $block]} {
    error "no targets for $block"
  }
  check_block $block $database
}
puts "check_floorplan: $checks checks, [llength $failures] failed"
if {[llength $failures]} {
  puts "check_floorplan: FAIL ([join $failures {, }])"
  exit 1
}
puts "check_floorplan: PASS"
