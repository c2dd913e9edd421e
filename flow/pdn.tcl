# Power grid: rails, straps and supply pins, then the grids over macros

source flow/load.tcl
open_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -pins $PDN_PIN_LAYER
foreach layer $PDN_RAILS {
  add_pdn_stripe -grid core -layer $layer -width $PDN_RAIL_WIDTH -followpins
}
# A strap reaches the die edge, where it also makes a pin, unless its sixth
# field gives other extension options.
foreach strap $PDN_STRAPS {
  lassign $strap layer width spacing pitch offset
  set extension [expr {[llength $strap] > 5 ? [lindex $strap 5] : "-extend_to_boundary"}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset {*}$extension
}
foreach connect $PDN_CONNECTS {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# macros
foreach {name masters halo straps connects} $PDN_MACRO_GRIDS {
  define_pdn_grid -macro -name $name -cells $masters -halo $halo
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset
  }
  foreach connect $connects {
    add_pdn_connect -grid $name -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
  }
}

pdngen

save_stage 3_pdn
