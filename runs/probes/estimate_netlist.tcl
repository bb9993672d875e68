# Probe: a netlist and placement-estimated parasitics from a placed top database, for
# checks/power_shares.py before the layout is routed
# Not part of the flow. Run from the project's root:
#   FLOW_DIR=flow LEVEL=rtu_top OUT_DIR=DIR EST_DB=DATABASE EST_OUT=DIR \
#   openroad -no_init -exit runs/probes/estimate_netlist.tcl
# and give power_shares.py --top-netlist DIR/est.v --top-spef DIR/est_slow.spef.
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)_backend.tcl
read_db $::env(EST_DB)

# The names are made unique as the ECO stage makes them, with its own procedures,
# since Verilog gives nets and instances one namespace.
set script [open $::env(FLOW_DIR)/scripts/eco_top.tcl]
set text [read $script]
close $script
set first [string first "proc unique_name" $text]
set last [string first "proc place_fillers" $text]
if {$first < 0 || $last < $first} {
  error "the ECO stage's renaming procedures were not found"
}
eval [string range $text $first [expr {$last - 1}]]
puts "renamed [rename_objects]"

set_parasitic_estimates
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
estimate_parasitics -placement -spef_file $::env(EST_OUT)/est.spef
write_verilog -remove_cells [lmap cell {TAPCELL* FILLER* DECAP*} {set cell}] $::env(EST_OUT)/est.v
