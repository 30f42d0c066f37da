# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layers
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
}
foreach strap $strap_layers {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connection $supply_connections {
  add_pdn_connect -grid core -layers [lrange $connection 0 1] {*}[lrange $connection 2 end]
}

# Build the macro grids
foreach macro_grid $macro_grids {
  dict with macro_grid {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo
    foreach strap $straps {
      lassign $strap layer width spacing pitch offset
      add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
    foreach connection $connections {
      add_pdn_connect -grid $name -layers [lrange $connection 0 1] {*}[lrange $connection 2 end]
    }
  }
}

pdngen
