# Threshold-voltage swaps on a routed layout
# The kit's LVT, RVT and SLVT libraries draw every cell alike: the three LEFs differ
# only in the cells' names and their implant obstructions (compared line by line
# with the names and implant layers made equal). A swap between flavours of one cell
# therefore keeps every pin and wire where it is, and needs no new routing.
# Faster to slower: SLVT, LVT, RVT.

set vt_order {SL L R}

proc vt_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base tag]} {
    return [list $base $tag]
  }
  return {}
}

# The master of the next flavour in a direction (faster or slower), or "" if none
# is allowed: only the flavours that the placement offers, and no dont_use cell.
proc vt_neighbour {master direction} {
  set parts [vt_flavour $master]
  if {![llength $parts]} { return "" }
  lassign $parts base tag
  set allowed {}
  foreach vt $::place_vts {
    lappend allowed $::vt_tag($vt)
  }
  set order $::vt_order
  set index [lsearch -exact $order $tag]
  set step [expr {$direction eq "faster" ? -1 : 1}]
  for {set i [expr {$index + $step}]} {$i >= 0 && $i < [llength $order]} {incr i $step} {
    set candidate ${base}_ASAP7_75t_[lindex $order $i]
    if {[lindex $order $i] ni $allowed} continue
    if {[[ord::get_db] findMaster $candidate] eq "NULL"} continue
    set cells [get_lib_cells -quiet */$candidate]
    if {![llength $cells]} continue
    if {[get_property [lindex $cells 0] dont_use]} continue
    return $candidate
  }
  return ""
}

# Instances that drive a pin on the worst paths to each failing endpoint, each with
# that output pin. The pins are all read before any timing query, which would free
# the paths; pins themselves stay valid.
proc vt_path_instances {delay count} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -slack_max 0]
  set drivers {}
  foreach path_end $ends {
    # A path's pins come from its endpoint back to its launch clock's source; the
    # data path ends at the first clock pin (USE CLOCK in the cells' LEF), the
    # launching register's.
    set data {}
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} break
      if {![$iterm isOutputSignal]} continue
      lappend data $iterm $pin
    }
    foreach {iterm pin} $data {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} continue
      dict lappend drivers [$inst getName] $pin
    }
  }
  return $drivers
}

# A register's slower flavour has a larger clock pin, which delays the clock at its
# neighbours, and a longer hold time of its own: hold swaps leave registers alone.
proc vt_is_sequential {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc vt_swap_to {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc vt_worst {delay} {
  return [sta::worst_slack_cmd $delay]
}

# Setup: every cell that drives a pin on a failing path is made one flavour faster,
# pass by pass, while the worst slack or the total negative slack improves; a cell
# whose output has under hold_guard (ps) of hold slack keeps its flavour.
proc vt_repair_setup {max_passes hold_guard} {
  set block [ord::get_db_block]
  set swapped 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set wns [vt_worst max]
    set tns [sta::total_negative_slack_cmd max]
    if {$wns >= 0} break
    set moves {}
    set held 0
    dict for {name pins} [vt_path_instances max 10000] {
      set inst [$block findInst $name]
      set target [vt_neighbour [[$inst getMaster] getName] faster]
      if {$target eq ""} continue
      set hold $hold_guard
      foreach pin $pins {
        set pin_hold [get_property $pin slack_min]
        if {$pin_hold ne "" && $pin_hold < $hold} { set hold $pin_hold }
      }
      if {$hold < $hold_guard} {
        incr held
        continue
      }
      lappend moves [list $inst [[$inst getMaster] getName] $target]
    }
    if {![llength $moves]} break
    foreach move $moves {
      vt_swap_to [lindex $move 0] [lindex $move 2]
    }
    set new_wns [vt_worst max]
    set new_tns [sta::total_negative_slack_cmd max]
    puts [format "VT setup pass %d: %d cells faster (%d left for their hold slack), setup %.1f to %.1f ps, TNS %.3f to %.3f ns" \
      $pass [llength $moves] $held [expr {$wns * 1e12}] [expr {$new_wns * 1e12}] [expr {$tns * 1e9}] \
      [expr {$new_tns * 1e9}]]
    if {$new_wns < $wns || ($new_wns == $wns && $new_tns <= $tns)} {
      foreach move $moves {
        vt_swap_to [lindex $move 0] [lindex $move 1]
      }
      puts "VT setup pass $pass taken back: no gain"
      break
    }
    incr swapped [llength $moves]
  }
  return $swapped
}

# Hold: a gate or buffer on a failing hold path is made one flavour slower where the setup
# slack at its output is at least guard (ps). A pass that worsens the worst setup
# slack, or the setup TNS by more than 10 ps, or leaves the hold TNS no better, is
# taken back.
proc vt_repair_hold {max_passes guard} {
  set block [ord::get_db_block]
  set swapped 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set hold [vt_worst min]
    set setup [vt_worst max]
    set hold_tns [sta::total_negative_slack_cmd min]
    set setup_tns [sta::total_negative_slack_cmd max]
    if {$hold >= 0} break
    set moves {}
    dict for {name pins} [vt_path_instances min 10000] {
      set inst [$block findInst $name]
      if {[vt_is_sequential $inst]} continue
      set target [vt_neighbour [[$inst getMaster] getName] slower]
      if {$target eq ""} continue
      set slack $guard
      foreach pin $pins {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
      }
      # slack_max is in the SDC's time unit, ps.
      if {$slack >= $guard} {
        lappend moves [list $inst [[$inst getMaster] getName] $target]
      }
    }
    if {![llength $moves]} break
    foreach move $moves {
      vt_swap_to [lindex $move 0] [lindex $move 2]
    }
    set new_hold [vt_worst min]
    set new_setup [vt_worst max]
    set new_tns [sta::total_negative_slack_cmd min]
    set new_setup_tns [sta::total_negative_slack_cmd max]
    puts [format "VT hold pass %d: %d cells slower, hold %.1f to %.1f ps (TNS %.3f to %.3f ns),\
      setup %.1f to %.1f ps" $pass [llength $moves] [expr {$hold * 1e12}] [expr {$new_hold * 1e12}] \
      [expr {$hold_tns * 1e9}] [expr {$new_tns * 1e9}] [expr {$setup * 1e12}] [expr {$new_setup * 1e12}]]
    if {$new_setup < $setup || $new_setup_tns < $setup_tns - 1e-11 || $new_tns <= $hold_tns} {
      foreach move $moves {
        vt_swap_to [lindex $move 0] [lindex $move 1]
      }
      puts "VT hold pass $pass taken back"
      break
    }
    incr swapped [llength $moves]
  }
  return $swapped
}

# Slew: the driver of each pin over its slew or capacitance limit is made one
# flavour faster, unless its output's hold slack is under hold_guard (ps): a faster
# driver shortens every hold path through it. The pins are read from
# report_check_types; a name that matches no pin stops the stage.
proc vt_repair_slew {file hold_guard} {
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $file
  set drivers {}
  set held 0
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    if {![string match "*(VIOLATED)*" $line]} continue
    set name [lindex [split [string trim $line]] 0]
    set pins [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {[llength $pins]} {
      set nets [get_nets -quiet -of_objects [lindex $pins 0]]
    } elseif {[llength [get_ports -quiet [string map {[ \[ ] \]} $name]]]} {
      # A port's net has the port's name.
      set nets [get_nets -quiet [string map {[ \[ ] \]} $name]]
    } else {
      puts "ERROR: no pin or port $name, which the slew report names"
      exit 1
    }
    foreach net $nets {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm eq "NULL" || [[$iterm getInst] isDoNotTouch]} continue
        set hold [get_property $driver slack_min]
        if {$hold ne "" && $hold < $hold_guard} {
          incr held
          continue
        }
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  close $fh
  set swapped 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set target [vt_neighbour [[$inst getMaster] getName] faster]
    if {$target ne ""} {
      vt_swap_to $inst $target
      incr swapped
    }
  }
  puts "VT slew: $swapped drivers faster, $held left for their hold slack"
  return $swapped
}
