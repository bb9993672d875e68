# Probe: clock gates against the registers behind them
# Not part of the flow: on a placed database with placement estimates, for one
# corner a session, it lists each clock gate whose enable has a setup slack under
# SLACK_PS, with the clock's arrival at the gate, the mean arrival at the registers
# behind it, their count, and whether the enable's fan-in reaches an input port.
# Run from the project's root:
#   FLOW_DIR=flow BUILD_DIR=build LEVEL=rtu_top OUT_DIR=DIR CORNERS=slow SLACK_PS=50 \
#   SDC_FUNC=flow/constraints/rtu_top_func.sdc PROBE_DB=DATABASE openroad -no_init -exit runs/probes/icg_probe.tcl
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)_backend.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::find_delays
set limit [expr {$::env(SLACK_PS) * 1.0}]

proc behind {gclk_pin} {
  # registers reached from a gate's output through buffers and inverters
  set regs {}
  set todo [list [get_nets -of_objects $gclk_pin]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set ref [get_property $inst ref_name]
      if {[string match *DF* $ref] || [string match ICG* $ref] || [string match fakeram* $ref] || $ref eq "rtu_tile"} {
        lappend regs $inst
      } else {
        foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          lappend todo [get_nets -of_objects $out]
        }
      }
    }
  }
  return $regs
}

proc fanin_ports {pin} {
  # input ports reached backward from a pin through combinational cells
  set ports {}
  set seen {}
  set todo [list [get_nets -of_objects $pin]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} { lappend ports [get_full_name $port] }
    }
    foreach drv [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $drv]
      set ref [get_property $inst ref_name]
      if {[string match *DF* $ref] || [string match ICG* $ref] || [string match fakeram* $ref] || $ref eq "rtu_tile"} continue
      foreach in [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        lappend todo [get_nets -of_objects $in]
      }
    }
  }
  return [lsort -unique $ports]
}

set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
set listed 0
set checked 0
foreach gate $gates {
  set ena [get_pins [get_full_name $gate]/ENA]
  set slack [get_property $ena slack_max]
  if {$slack eq "" || $slack eq "INF"} continue
  incr checked
  if {$slack >= $limit} continue
  set ck [get_property [get_pins [get_full_name $gate]/CLK] arrival_max_rise]
  set regs [behind [get_pins [get_full_name $gate]/GCLK]]
  set sum 0.0
  foreach reg $regs {
    set ckpin [get_pins -quiet [get_full_name $reg]/CLK]
    if {$ckpin eq ""} { set ckpin [get_pins -quiet [get_full_name $reg]/clk] }
    set sum [expr {$sum + [get_property $ckpin arrival_max_rise]}]
  }
  set mean [expr {[llength $regs] ? $sum / [llength $regs] : 0.0}]
  set ports [llength [fanin_ports $ena]]
  puts [format "%-40s ENA slack %7.1f ps, CLK %7.1f ps, %3d registers at %7.1f ps (gate %+6.1f ps), %d input ports in the fan-in" \
    [get_full_name $gate] $slack $ck [llength $regs] $mean [expr {$ck - $mean}] $ports]
  incr listed
}
if {$checked == 0} {
  puts "ERROR: no clock gate with a timed enable"
  exit 1
}
puts "$listed of $checked clock gates with a timed enable have a slack under $limit ps"
