# Probe: where the clock power goes in one bench window at TT
# Not part of the flow. Run with sta from the checkout, with the environment that
# checks/power_shares.py gives checks/power_shares.tcl (TILE_NETLIST, TOP_NETLIST,
# TILE_SPEF, TOP_SPEF, SAIF of build/gatesim/power/NAME_pins.saif, SAIF_SCOPE, REPORT).
# Leaf cells are summed by level (inside a tile or at the top) and by kind.
source checks/power_shares.tcl

proc kind_of {cell} {
  set name [get_full_name $cell]
  set leaf [lindex [split $name /] end]
  set ref [get_property $cell ref_name]
  if {[string match ICG* $ref]} { return "clock gate" }
  if {[string match fakeram* $ref]} { return "SRAM" }
  if {[regexp {^(clk|clkbuf|clkload|clk_)} $leaf]} { return "clock buffer" }
  if {[string match *DFF* $ref] || [string match SDF* $ref]} { return "register" }
  return "logic"
}

set totals [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set name [get_full_name $cell]
  set level [expr {[string match */* $name] ? "tile" : "top"}]
  set key "$level [kind_of $cell]"
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  dict incr counts $key
  if {![dict exists $totals $key]} { dict set totals $key 0.0 }
  dict set totals $key [expr {[dict get $totals $key] + $power}]
}
foreach key [lsort [dict keys $totals]] {
  puts [format "%-20s %7d cells %8.3f mW" $key [dict get $counts $key] [expr {1e3 * [dict get $totals $key]}]]
}
