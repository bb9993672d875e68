# Scan: stitch the swapped flops into chains by location
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)_backend.tcl
read_db $out/[expr {[info exists placed_db] ? $placed_db : "place.odb"}]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set primary $vt_tag([lindex $place_vts 0])
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary]

# clock domains
# Each flop's clock is traced back through clock gates and buffers to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

array set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 20 "no clock port found for [$inst getName]"
  }
  lappend flops($root) $inst
}
foreach root [array names flops] {
  puts "$root: [llength $flops($root)] flops"
}

# order
# Flops are taken in bands across the core, up the west half and down the east
# half, so that a chain starts and ends near the bottom edge where its ports are.
proc band_order {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  set band [expr {max(1, int(4 * sqrt($area / max(1, [llength $insts]))))}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    if {$x < $middle} {
      set half 0
      set along [expr {$row % 2 ? -$x : $x}]
    } else {
      set half 1
      set row [expr {-$row}]
      set along [expr {$row % 2 ? -$x : $x}]
    }
    lappend keyed [list $half $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 2 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 3}]
}

# Flops behind one clock gate are kept together, in the order above, so that
# neighbours on a chain share a clock branch and need few hold buffers.
proc gate_groups {ordered} {
  set rank {}
  set keyed {}
  foreach inst $ordered {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $rank $net]} {
      dict set rank $net [dict size $rank]
    }
    lappend keyed [list [dict get $rank $net] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# port ends
# A chain's input comes through the port's input buffer, and its last flop drives the
# port's output buffer. Where synthesis left a port unused, a buffer is added beside it.
proc port_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

proc add_port_buffer {name location input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc remove_dead_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {![string match TIE* [[$inst getMaster] getName]]} return
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc chain_input {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set inner [odb::dbNet_create $block ${port}_chain]
  add_port_buffer ${port}_buffer [port_location $bterm] $net $inner
  return $inner
}

proc chain_output {port last} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set tail [[$last findITerm QN] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $tail
    remove_dead_driver $old
    return
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    $driver disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  add_port_buffer ${port}_buffer [port_location $bterm] $tail $net
}

# stitch
# SDFH has only QN, so every stage inverts. No chain ends on a synchronizer, since
# neither level has one.
set report [open $out/scan_chains.txt w]
foreach root [lsort [array names flops]] {
  set chains {}
  foreach chain $scan_chains {
    if {[lindex $chain 2] eq $root} {
      lappend chains $chain
    }
  }
  if {![llength $chains]} {
    utl::error FLW 21 "no scan chain is assigned to clock $root"
  }
  set ordered [gate_groups [band_order $flops($root)]]
  set count [llength $chains]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] port_in port_out clock
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    set previous [chain_input $port_in]
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    chain_output $port_out [lindex $members end]
    puts $report "chain $port_in in=$port_in out=$port_out clock=$clock length=[llength $members]"
    # Names are written as the netlist's escaped identifiers read them.
    foreach inst $members {
      puts $report "  [string map {\\\[ \[ \\\] \]} [$inst getName]]"
    }
    puts "chain $port_in -> $port_out: [llength $members] flops on $clock"
  }
}
close $report

# legalize
# Added port buffers stand on the pins, so they are moved into the rows.
detailed_placement
check_placement

write_db $out/scan.odb
write_verilog $out/scan.v
