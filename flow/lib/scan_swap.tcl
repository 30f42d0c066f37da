# Scan flop swap

set chip_block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$chip_block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# Swap every plain flop for its scan twin
# SDFH keeps the D, CLK and QN pins of DFFHQN, so only SE and SI are new. Flops with an asynchronous reset (the reset
# synchronizers' DFFASRHQN) have no scan twin in the kit and stay out of the chains.
set swapped [dict create]
set kept [dict create]
foreach inst [$chip_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $chip_block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped $master_name
}
global_connect

# Report the swap
dict for {master count} $swapped {
  puts [format "Scan swap: %6d %s" $count $master]
}
dict for {master count} $kept {
  puts [format "Not scanned: %6d %s" $count $master]
}
