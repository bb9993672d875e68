# Tile views for the top: abstract LEF and Liberty at one corner
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $out/place.odb
apply_dont_use
set ::tile_timing_view 1
read_checked_sdc $::env(SDC_FUNC)
set_parasitic_estimates
estimate_parasitics -placement
set corner [lindex $corners 0]

write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
