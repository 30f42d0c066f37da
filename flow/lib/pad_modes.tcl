# Pad the reset and set pins for a block's other modes, in a session of their own
#
# Their removal checks, such as the reset synchronizers' in the shift mode, are dropped in the functional mode. Each
# reset and set pin short of the hold margin in another mode, at SS or FF, gets delay cells in front of it. Only those
# pins are padded: hold repair over the whole shift mode, whose setup has ten times the period, would put delay on
# paths that the functional mode needs. The session reads the other mode's SDC alone, since a second SDC read into a
# session adds to the first: read after the functional one, the shift mode kept the functional mode's dropped hold
# checks on the reset pins and found nothing to pad.
#
# PAD_DB names the database, which is rewritten; PAD_ESTIMATE is -placement or -global_routing.
source flow/lib/setup.tcl
source flow/lib/corners.tcl
source flow/$block/clock.tcl
if {[file exists flow/$block/route.tcl]} {
  source flow/$block/route.tcl
}
set estimate $::env(PAD_ESTIMATE)
set ::clock_tree_built 1
load_design_corners $::env(PAD_DB) {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists routing_adjustments]} {
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# On placement estimates the clock wires count as M5, as the tree was built
if {$estimate eq "-placement"} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics $estimate
foreach sdc $hold_repair_sdcs {
  read_constraints $sdc
  corner_summary "Before padding, [file rootname [file tail $sdc]]"
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
  foreach corner {ss ff} {
    pad_hold_endpoints $corner $hold_margin HB4xp67_ASAP7_75t_L $estimate {*/RESETN */SETN}
  }
  set_dont_use $dont_use_cells
  if {$estimate eq "-placement"} {
    legalize_in_regions
    estimate_parasitics $estimate
  }
  corner_summary "Reset pins padded, [file rootname [file tail $sdc]]"
}
write_db $::env(PAD_DB)
