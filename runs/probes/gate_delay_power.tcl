# Probe: the power of the top's clock buffers by kind, and of the delay buffers ahead of each
# module's clock gates, in one bench window at TT
# Not part of the flow. Run with sta from the checkout, with the environment of
# runs/probes/idle_clock_power.tcl. The delay buffers ahead of a gate are the chain of
# clk_gate_delay buffers that ends at its clock pin. A gate belongs to the module of the
# first register found below it.
source checks/power_shares.tcl

proc power_of {cell} {
  return [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
}

proc first_register_module {pin} {
  set todo [list [get_nets -of_objects $pin]]
  for {set step 0} {$step < 200 && [llength $todo]} {incr step} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {[string match *DF* $ref] || [string match SDF* $ref]} {
        set parts [split [get_full_name $cell] .]
        if {[llength $parts] < 2} { return top }
        set module [lindex $parts 0]
        if {[string match g_* $module]} { set module [lindex $parts 1] }
        return $module
      }
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend todo [get_nets -of_objects $out]
      }
    }
  }
  return unknown
}

# top clock buffers by kind
set kinds [dict create]
foreach cell [get_cells -filter "ref_name =~ BUF*" *] {
  set name [get_full_name $cell]
  if {![regexp {^(clk|axi_clk)} $name]} continue
  regsub {[0-9_]+$} $name {} kind
  regsub {^clk_tap_[0-9]+_delay.*} $kind {clk_tap_delay} kind
  regsub {^clk_tap_[0-9]+.*} $kind {clk_tap} kind
  regsub {^clk_trunk_[0-9]+.*} $kind {clk_trunk} kind
  regsub {^clkbuf.*} $kind {clkbuf} kind
  regsub {^clkload.*} $kind {clkload} kind
  dict incr counts $kind
  if {![dict exists $kinds $kind]} { dict set kinds $kind 0.0 }
  dict set kinds $kind [expr {[dict get $kinds $kind] + [power_of $cell]}]
}
foreach kind [lsort [dict keys $kinds]] {
  puts [format "kind %-18s %6d cells %8.3f mW" $kind [dict get $counts $kind] [expr {1e3 * [dict get $kinds $kind]}]]
}

# gates and the delay ahead of them, by module
set modules [dict create]
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set module [first_register_module [get_pins [get_full_name $gate]/GCLK]]
  set chain 0
  set chain_power 0.0
  set pin [get_pins [get_full_name $gate]/CLK]
  for {set step 0} {$step < 40} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match clk_gate_delay* [get_full_name $cell]]} break
    incr chain
    set chain_power [expr {$chain_power + [power_of $cell]}]
    set pin [get_pins [get_full_name $cell]/A]
  }
  dict incr gate_counts $module
  dict incr chain_counts $module $chain
  if {![dict exists $modules $module]} { dict set modules $module [list 0.0 0.0] }
  lassign [dict get $modules $module] gate_power delay_power
  dict set modules $module [list [expr {$gate_power + [power_of $gate]}] [expr {$delay_power + $chain_power}]]
}
foreach module [lsort [dict keys $modules]] {
  lassign [dict get $modules $module] gate_power delay_power
  puts [format "gates %-14s %5d gates %8.3f mW, %5d delay buffers ahead %8.3f mW" $module \
    [dict get $gate_counts $module] [expr {1e3 * $gate_power}] [dict get $chain_counts $module] [expr {1e3 * $delay_power}]]
}
