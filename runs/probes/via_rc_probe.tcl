# Probe: the routed top extracted with and without the kit's via resistances
# Not part of the flow. Run from the checkout with FLOW_DIR=flow LEVEL=rtu_top
# BUILD_DIR=build OUT_DIR=<folder> SDC_FUNC=flow/constraints/rtu_top_func.sdc and
# PROBE_DB (a final database). The kit's technology LEF gives its cut layers no
# resistance, and the platform's RC settings give the values set here.
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)_backend.tcl
read_db $::env(PROBE_DB)
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/via_rc.spef
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(OUT_DIR)/via_rc.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
