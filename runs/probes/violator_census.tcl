# Probe: census of the routed top's setup, hold and slew violators
# Not part of the flow. Run from the checkout with FLOW_DIR=flow LEVEL=rtu_top
# OUT_DIR=<any> SDC_FUNC=flow/constraints/rtu_top_func.sdc, PROBE_DB (a final
# database) and PROBE_SPEF (its extracted parasitics, read at every corner).
# Endpoints are grouped by their instance name with bus indices and digits taken out.
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)_backend.tcl
read_db $::env(PROBE_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(PROBE_SPEF)
}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
proc group_of {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {[0-9]+} $name {#} name
  return $name
}
proc census {kind corner} {
  set min_max [expr {$kind eq "setup" ? "max" : "min"}]
  set groups [dict create]
  set count 0
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set key "[group_of [get_full_name $pin]] <- [group_of $start]"
    incr count
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 0.0 0.0]
    }
    lassign [dict get $groups $key] n worst total
    dict set groups $key [list [incr n] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
  puts "== $kind at $corner: $count endpoints below zero"
  set rows {}
  dict for {key value} $groups {
    lappend rows [list $key {*}$value]
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row key n worst total
    puts [format "%5d %8.1f %9.1f  %s" $n $worst $total $key]
  }
}
census setup slow
census hold slow
census hold fast
report_check_types -max_slew -max_capacitance -violators
