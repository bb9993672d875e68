# Power grid
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $out/floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connection $grid_connections {
  lassign $connection lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# macro grids
foreach {name cells lower upper cut_pitch} $macro_grids {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells \
    -halo [lrepeat 4 $macro_halo]
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid $name -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

pdngen

# checks
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 4 "$unconnected supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
