source [file dirname [info script]]/common.tcl

read_db $out_dir/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies, named as the cells name their pins
set supplies {}
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      dict set supplies [$mterm getName] $type
    }
  }
}
set power_nets {}
set ground_nets {}
dict for {name type} $supplies {
  if {$type eq "POWER"} {
    add_global_connection -net $name -pin_pattern "^$name\$" -power
    lappend power_nets $name
  } else {
    add_global_connection -net $name -pin_pattern "^$name\$" -ground
    lappend ground_nets $name
  }
}
if {[llength $power_nets] != 1 || [llength $ground_nets] != 1} {
  error "expected one power and one ground net, found $power_nets and $ground_nets"
}
global_connect
set_voltage_domain -name CORE -power $power_nets -ground $ground_nets

# rails follow the rows, with the width of the cells' own rails
set row [lindex [$block getRows] 0]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]
set rail_width {}
foreach inst [$block getInsts] {
  set mterm [[$inst getMaster] findMTerm $power_nets]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq [lindex $rail_layers 0]} {
        set rail_width [expr {double([$box yMax] - [$box yMin]) / $dbu}]
      }
    }
  }
  if {$rail_width ne {}} {
    break
  }
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
}
foreach layer $strap_layers width $strap_widths spacing $strap_spacings offset $strap_offsets {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
}
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers $strap_layers
pdngen

foreach net [concat $power_nets $ground_nets] {
  check_power_grid -net $net -floorplanning
}

write_db $out_dir/pdn.odb
