# Final: database, netlist, DEF, parasitics and sign-off timing of the routed layout
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)_backend.tcl
read_db $out/eco.odb
set block [ord::get_db_block]

# outputs
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [lmap cell {TAPCELL* FILLER* DECAP*} {set cell}] $out/final.v

# parasitics
# The kit has one extraction corner, so every timing corner reads the same SPEF.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast typical} {
  file copy -force $out/final.spef $out/final_$corner.spef
}

# timing
# The parasitics go in before the constraints, whose port budgets take their reference
# register from the clock's mean arrival as it stands when they are read.
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $out/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $out/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
set slvt [report_vt_mix]
report_gated_flops
puts [format "utilization %.1f%%" [core_utilization]]
puts [format "SLVT share %.1f%%" $slvt]
report_design_area
