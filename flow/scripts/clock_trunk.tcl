# Clock trunk: repeaters along the spine with taps for each column
# Each column has a tap for the registers of the top that lie in it and, east of the
# west region, one for its two tiles, so that a tile's pin can be clocked early by its
# insertion delay without moving the registers near it. The spine's pipeline
# registers sit beside the tiles, so a single register tap spread its tree over the
# whole die. The tree builder grows a subtree below each tap only, and the taps are
# then balanced.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

# gated groups
# The stage's gate cloning groups registers in bands across the whole width, which
# at the top left a gate's registers up to 800 um apart. Such a gate was clocked
# from far away, and the tree builder then copied it onto a new net that got no
# tree (250 ps on that net alone). Each gate and its copies are regrouped here by
# halving their registers along the longer side until a group holds at most
# gate_fanout registers within gate_span um (half-perimeter), and each group's
# gate stands at the middle of its registers.
proc split_sinks {sinks} {
  set xs [lmap item $sinks {lindex $item 0}]
  set ys [lmap item $sinks {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::gate_fanout && $width + $height <= $::gate_span * $::dbu} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

set families {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set key [list [[$gate getMaster] getName] [[[$gate findITerm CLK] getNet] getName] \
    [[[$gate findITerm ENA] getNet] getName] [[[$gate findITerm SE] getNet] getName]]
  dict lappend families $key $gate
}
set regrouped 0
dict for {key gates} $families {
  set sinks {}
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
  }
  if {![llength $sinks]} continue
  set groups [split_sinks $sinks]
  set first [lindex $gates 0]
  set base [$first getName]
  for {set index 0} {$index < max([llength $groups], [llength $gates])} {incr index} {
    if {$index >= [llength $groups]} {
      set gate [lindex $gates $index]
      set net [[$gate findITerm GCLK] getNet]
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
      continue
    }
    if {$index < [llength $gates]} {
      set gate [lindex $gates $index]
      set net [[$gate findITerm GCLK] getNet]
    } else {
      set gate [odb::dbInst_create $block [$first getMaster] ${base}_group$index]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$first findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${base}_group${index}_gclk]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      incr regrouped
    }
    set group [lindex $groups $index]
    set x 0
    set y 0
    foreach item $group {
      lassign $item sx sy iterm
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      incr x $sx
      incr y $sy
    }
    $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $gate setPlacementStatus PLACED
  }
}
puts "clock gates regrouped: $regrouped more gates, [dict size $families] families"
detailed_placement

# column centres
set core [$block getCoreArea]
set centres [list [expr {[$core xMin] + round($west_width * $dbu / 2)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[lsearch -exact $centres $centre] < 0} {
    lappend centres $centre
  }
}
set centres [lsort -integer $centres]
set columns [llength $centres]
lassign [spine_span] spine_bottom spine_top
set spine_y [expr {round(($spine_bottom + $spine_top) / 2 * $dbu)}]

proc place_trunk_cell {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc nearest_column {x first} {
  set nearest $first
  for {set column $first} {$column < $::columns} {incr column} {
    if {abs([lindex $::centres $column] - $x) < abs([lindex $::centres $nearest] - $x)} {
      set nearest $column
    }
  }
  return $nearest
}

# trunk and taps
# Repeater c drives repeater c + 1 and the taps of column c. Taps 0 to 6 take the
# registers of columns 0 to 6, and taps 7 and up the tiles of columns 1 to 6.
set root [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set feed $root
set trunk_feeds {}
foreach centre $centres {
  set column [llength $trunk_feeds]
  set repeater [place_trunk_cell clk_trunk_$column $centre $spine_y]
  [$repeater findITerm A] connect $feed
  set feed [new_net clk_trunk_$column]
  [$repeater findITerm Y] connect $feed
  lappend trunk_feeds $feed
}

set taps {}
set tap_drivers {}
proc add_tap {column offset} {
  set index [llength $::taps]
  set driver [place_trunk_cell clk_tap_$index [lindex $::centres $column] [expr {$::spine_y + round($offset * $::dbu)}]]
  [$driver findITerm A] connect [lindex $::trunk_feeds $column]
  set tap [new_net clk_tap_$index]
  [$driver findITerm Y] connect $tap
  lappend ::taps $tap
  lappend ::tap_drivers $driver
}
for {set column 0} {$column < $columns} {incr column} {
  add_tap $column 2.16
}
for {set column 1} {$column < $columns} {incr column} {
  add_tap $column -2.16
}

foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[[$inst getMaster] getName] in $blocks} {
    set tap [expr {$columns - 1 + [nearest_column $x 1]}]
  } else {
    set tap [nearest_column $x 0]
  }
  $iterm disconnect
  $iterm connect [lindex $taps $tap]
}
puts "clock trunk: $columns columns, [llength $taps] taps for [llength $sinks] sinks"
set live_taps {}
foreach tap $taps driver $tap_drivers {
  set count [expr {[llength [$tap getITerms]] - 1}]
  puts "  [$tap getName]: $count sinks"
  if {$count} {
    lappend live_taps $tap
  } else {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tap
  }
}
detailed_placement

# Every net below a tap or on axi_clk, through the clock gates, gets a tree.
proc gated_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[gated_nets [[$inst findITerm GCLK] getNet]]
    }
  }
  return $found
}
set tree_nets {}
foreach net [concat $live_taps [list [[$block findBTerm axi_clk] getNet]]] {
  lappend tree_nets {*}[lmap item [gated_nets $net] {$item getName}]
}

# The tree builder copies a gate or a tap driver whose net has a long edge, and the
# copy's net gets no tree. It copies no fixed cell, so gates and trunk cells are
# locked until the tree stands.
set held_cells {}
foreach inst [$block getInsts] {
  if {([string match ICG* [[$inst getMaster] getName]] || [regexp {^clk_(tap|trunk)_\d+$} [$inst getName]])
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_cells $inst
  }
}

# tap balance
# Once the tree stands, each tap is timed at the slow corner over all its registers,
# and every tap but the latest gets buffers ahead of its driver until its mean
# arrival is within balance_tolerance of the latest. A tile counts as one register
# clocked at its pin's arrival plus the insertion delay that its slow view gives,
# the middle of its minimum and maximum clock-tree paths.
proc block_insertion {block} {
  set file [open $::env(BUILD_DIR)/$block/${block}_slow.lib]
  set text [read $file]
  close $file
  set total 0.0
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 40 "no $kind clock-tree path in the slow view of $block"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

proc column_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm clk]
  }
  if {$pin eq "NULL"} {
    return -1
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set gate [$driver getInst]
    if {[regexp {(?:^|_)clk_tap_(\d+)$} [$gate getName] -> column]} {
      return $column
    }
    set master [[$gate getMaster] getName]
    set net [[$gate findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return -1
}

proc column_arrivals {} {
  sta::worst_slack_cmd max
  set sums {}
  set counts {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set insertion 0.0
      set pin CLK
    } elseif {$master in $::blocks} {
      set insertion $::block_insertion($master)
      set pin clk
    } else {
      continue
    }
    set column [column_of $inst]
    if {$column < 0} continue
    set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $arrivals clk]} continue
    set arrival [expr {[dict get $arrivals clk slow] * 1e12 + $insertion}]
    dict incr counts $column
    dict set sums $column [expr {([dict exists $sums $column] ? [dict get $sums $column] : 0) + $arrival}]
  }
  set means {}
  foreach column [lsort -integer [dict keys $counts]] {
    dict set means $column [expr {[dict get $sums $column] / [dict get $counts $column]}]
  }
  return $means
}

foreach master $blocks {
  set block_insertion($master) [block_insertion $master]
  puts [format "%s insertion delay %.1f ps at SS" $master $block_insertion($master)]
}

# clock-path slew
# The tree builder and the trunk leave clock nets that span 100 to 230 um: the upper
# nets of the west region's tap, the trunk's segments between columns, the port's
# wire to the first repeater, SRAM clock pins hung on a far register leaf, and the
# wire from a weak clock gate to its subtree's root. At the global route they reached
# 240 ps at SS, and routed nets were 1.2 to 1.6 times their estimate. Each clock net
# whose slowest load is over clock_slew_target at SS on the placement estimate is
# split: loads that stand together far from the driver get a repeater half-way to
# them, and loads spread wide are halved along the longer side, each half with a
# buffer at its middle. Rounds go on until no net is over the target.
proc load_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc points_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc points_centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc clock_net_slews {} {
  sta::find_delays
  set over {}
  set worst 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set net_worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      foreach vertex [$pin vertices] {
        set net_worst [expr {max($net_worst, [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]])}]
      }
    }
    set worst [expr {max($worst, $net_worst)}]
    if {$net_worst > $::clock_slew_target} {
      lappend over $net
    }
  }
  return [list $over $worst]
}

proc split_clock_net {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  set origin [load_point $driver]
  set master [[[$driver getInst] getMaster] getName]
  set cell [expr {$master eq $::trunk_buffer ? $::trunk_buffer : $::clock_slew_buffer}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[load_point $iterm] $iterm]
    }
  }
  # Loads that stand together go as one group, otherwise the two halves.
  set points [lmap load $loads {lrange $load 0 1}]
  set centre [points_centre $points]
  set distance [expr {abs([lindex $centre 0] - [lindex $origin 0]) + abs([lindex $centre 1] - [lindex $origin 1])}]
  if {[llength $loads] == 1 || [points_span $points] < $distance} {
    set groups [list $loads]
  } else {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  set added 0
  foreach group $groups {
    set points [lmap load $group {lrange $load 0 1}]
    set centre [points_centre $points]
    set distance [expr {abs([lindex $centre 0] - [lindex $origin 0]) + abs([lindex $centre 1] - [lindex $origin 1])}]
    # A lone load beside the driver gains nothing from a buffer.
    if {[llength $group] == 1 && $distance < 10 * $dbu} continue
    if {[llength $group] == 1 || [points_span $points] < $distance} {
      set centre [list [expr {([lindex $centre 0] + [lindex $origin 0]) / 2}] [expr {([lindex $centre 1] + [lindex $origin 1]) / 2}]]
    }
    set pins [lmap load $group {get_pins [[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]}]
    insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name clk_slew_buffer \
      -location [lmap value $centre {expr {$value / double($dbu)}}]
    incr added
  }
  return $added
}

proc repair_clock_slew {when} {
  for {set round 0} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    lassign [clock_net_slews] over worst
    puts [format "clock slew %s, round %d: %d nets over %.1f ps at SS, worst %.1f ps" \
      $when $round [llength $over] $::clock_slew_target $worst]
    if {![llength $over]} break
    # Eight rounds of splits is the most; what is left over stands in the log.
    if {$round == 8} {
      puts "clock slew $when: [llength $over] nets left over the target after eight rounds"
      break
    }
    set added 0
    foreach net $over {
      incr added [split_clock_net $net]
    }
    puts "  $added buffers"
    if {!$added} break
  }
  detailed_placement
}

proc balance_taps {} {
  foreach inst $::held_cells {
    $inst setPlacementStatus PLACED
  }
  repair_clock_slew "before balance"
  # The target is the latest tap's mean in the first round and stays fixed, since
  # a tolerance below one buffer's delay otherwise raised it round by round.
  set target ""
  for {set round 0} {$round < 8} {incr round} {
    set means [column_arrivals]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    puts "tap arrivals: [dict map {column mean} $means {format %.1f $mean}]"
    set moved 0
    dict for {column mean} $means {
      set gap [expr {$target - $mean}]
      if {$gap < $::balance_tolerance} continue
      # The tree builder's net repair clones a heavily loaded tap driver, and the
      # clone takes the same delay as its original.
      set loads {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^(?:clone_\\d+_)*clk_tap_${column}\$" [$inst getName]]} {
          lappend loads [get_pins [$inst getName]/A]
        }
      }
      # One buffer is about 26 ps at SS, so a wide gap takes several at once. A
      # clone may hang on another trunk net, so each driver gets its own chain.
      foreach load $loads {
        for {set count 0} {$count < max(1, round($gap / 26.0))} {incr count} {
          insert_buffer -load_pins $load -buffer_cell $::tap_delay_buffer \
            -buffer_name clk_tap_${column}_delay
        }
      }
      incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
  }
  balance_leaves
  detailed_placement
  repair_clock_slew "after balance"
}

# leaf balance
# Inside a tap, registers behind a gate arrive later than those on the tap's own
# tree, by the gate and its subtree. Each leaf net, the last net ahead of a group of
# registers or a tile pin, is timed at SS as the mean of its loads, and early leaves
# get buffers ahead of their loads up to the 99th percentile of all leaves. The
# latest percent are left late rather than raise every other leaf.
# Where every leaf below a gate is early, the delay they share goes ahead of the
# gate if its enable needs the time. Below it, the delay leaves the gate's own clock
# that much earlier than its registers, and the enables of the slot-state and
# stack-unit gates once missed setup by up to 130 ps after the global route. Ahead
# of it, the delay runs at idle too: 4,153 such buffers drew 8.8 of the 31.5 mW of
# idle power at the routed top. So a gate whose enable has gate_delay_slack ps or
# more of setup slack at SS gets its delay below, where it stops with the gate.
proc leaf_gate {name} {
  set net [[ord::get_db_block] findNet $name]
  for {set depth 0} {$depth < 80} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc leaf_loads {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set pin CLK
      set insertion 0.0
    } elseif {$master in $::blocks} {
      set pin clk
      set insertion $::block_insertion($master)
    } else {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict lappend leaves [$net getName] [list [$inst getName]/$pin $insertion]
    }
  }
  return $leaves
}

proc balance_leaves {} {
  set target ""
  for {set round 0} {$round < 4} {incr round} {
    sta::worst_slack_cmd max
    set leaves [leaf_loads]
    set means {}
    dict for {net loads} $leaves {
      set sum 0.0
      set count 0
      foreach load $loads {
        lassign $load pin insertion
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $arrivals clk]} continue
        set sum [expr {$sum + [dict get $arrivals clk slow] * 1e12 + $insertion}]
        incr count
      }
      if {$count} {
        dict set means $net [expr {$sum / $count}]
      }
    }
    set sorted [lsort -real [dict values $means]]
    if {$target eq ""} {
      set target [lindex $sorted [expr {int([llength $sorted] * 0.99)}]]
    }
    set added 0
    set early 0
    set gates {}
    dict for {net mean} $means {
      set gate [leaf_gate $net]
      if {$gate ne ""} {
        dict lappend gates $gate $net
      }
    }
    # Enable slacks are read before any buffer goes in, so that no insertion waits
    # for a timing update.
    set enable_slacks {}
    dict for {gate nets} $gates {
      dict set enable_slacks $gate [get_property [get_pins [$gate getName]/ENA] slack_max]
    }
    set shifted {}
    set gates_moved 0
    set gates_below 0
    dict for {gate nets} $gates {
      set gap [tcl::mathfunc::min {*}[lmap net $nets {expr {$target - [dict get $means $net]}}]]
      if {$gap < $::balance_tolerance} continue
      incr gates_moved
      set slack [dict get $enable_slacks $gate]
      if {$slack ne "" && $slack ne "INF" && $slack >= $::gate_delay_slack} {
        set pins {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          }
        }
        set name clk_gate_below
        incr gates_below
      } else {
        set pins [get_pins [$gate getName]/CLK]
        set name clk_gate_delay
      }
      for {set count 0} {$count < max(1, round($gap / 26.0))} {incr count} {
        insert_buffer -load_pins $pins -buffer_cell $::tap_delay_buffer -buffer_name $name
        incr added
      }
      foreach net $nets {
        dict set shifted $net 1
      }
    }
    dict for {net mean} $means {
      if {[dict exists $shifted $net]} continue
      set gap [expr {$target - $mean}]
      if {$gap < $::balance_tolerance} continue
      incr early
      # The delay goes ahead of the leaf's own driver, which keeps driving the
      # leaf. Put ahead of the loads, a BUFx4 drove whole leaves, SRAM clock pins
      # included, and the clock-path slew reached 261 ps at sign-off.
      set driver [[[ord::get_db_block] findNet $net] getFirstOutput]
      set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
      set own_master $master
      foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
          set master ""
        }
      }
      set steps [expr {max(1, round($gap / 26.0))}]
      if {[string match BUF* $master]} {
        set pins [get_pins [[$driver getInst] getName]/A]
      } elseif {[string match ICG* $master]} {
        set pins [get_pins [[$driver getInst] getName]/CLK]
      } else {
        # SRAM clock pins hung on a leaf move with its registers.
        set pins [lmap load [dict get $leaves $net] {get_pins [lindex $load 0]}]
        foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
          if {[[[$iterm getInst] getMaster] getName] in $::kit_macros} {
            lappend pins [get_pins [[$iterm getInst] getName]/clk]
          }
        }
        # Where the leaf also feeds a gate or a buffer, its registers get a driver of
        # their own, of the leaf driver's size, and the delay goes ahead of it. A
        # BUFx4 at the end of the delay drove up to 19 registers and an SRAM clock
        # pin at a slew of 180 ps.
        if {[string match BUF* $own_master]} {
          set first [lindex $pins 0 0]
          insert_buffer -load_pins $pins -buffer_cell $own_master -buffer_name clk_leaf_driver
          foreach pin [get_pins -of_objects [get_nets -of_objects $first]] {
            if {[get_property $pin direction] eq "output"} {
              regsub {/Y$} [get_full_name $pin] {/A} input
            }
          }
          set pins [get_pins $input]
          incr added
          set steps [expr {max(0, round(($gap - 30.0) / 26.0))}]
        }
      }
      for {set count 0} {$count < $steps} {incr count} {
        insert_buffer -load_pins $pins -buffer_cell $::tap_delay_buffer -buffer_name clk_leaf_delay
        incr added
      }
    }
    puts [format "leaf balance round %d: %d leaves from %.1f to %.1f ps, target %.1f, %d gates (%d delayed below) and %d leaves early, %d buffers" \
      $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target $gates_moved $gates_below $early $added]
    if {!$added} break
    estimate_parasitics -placement
  }
}
