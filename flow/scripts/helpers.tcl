# Procedures that several stages share

# Read a mode's constraints and stop if any name in them matches nothing.
proc read_checked_sdc {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-0(349|35[0-9]|36[0-9]|47[0-9])\].*$} $messages]
  if {$unmatched} {
    utl::error FLW 1 "$file: $unmatched constraints match nothing"
  }
}

# Stop on endpoints that no constraint reaches, and on any other complaint of
# check_setup, unless the level's settings name the endpoint.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set messages [utl::teeStringEnd]
  set faults 0
  foreach line [split $messages "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^(Warning|\[WARNING).*unconstrained endpoints} $line]} continue
    set name [string trim $line]
    set allowed 0
    foreach pattern $::unconstrained_allowed {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      incr faults
    }
  }
  if {$faults} {
    utl::error FLW 2 "check_setup found $faults unconstrained or unclocked items"
  }
}

# Pin sides from the settings: each edge lists name patterns.
proc constrain_pin_sides {} {
  set block [ord::get_db_block]
  foreach {edge patterns} $::pin_sides {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $name
          break
        }
      }
    }
    if {![llength $names]} {
      utl::error FLW 3 "no port matches the $edge edge's patterns $patterns"
    }
    if {$edge eq "left_spine"} {
      set region [format "left:%.3f-%.3f" {*}[spine_span]]
    } else {
      set region $edge:*
    }
    set_io_pin_constraint -pin_names $names -region $region
  }
}

# The spine is the gap between the two rows of tiles, in um.
proc spine_span {} {
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set bottom 0
  set top Inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::blocks} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
}

# Flops behind a clock gate over all flops.
proc report_gated_flops {} {
  set flops 0
  set gated 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFHQN)} $master]} continue
    incr flops
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      incr gated
    }
  }
  set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
  puts [format "flops %d, behind clock gates %d (%.1f%%)" $flops $gated $share]
  return $share
}

# Standard cells by threshold voltage, taps and fill aside.
proc report_vt_mix {} {
  array set count {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      incr count($tag)
      incr total
    }
  }
  foreach tag {L R SL} {
    puts [format "%-4s %7d cells %5.1f%%" $tag $count($tag) [expr {$total ? 100.0 * $count($tag) / $total : 0}]]
  }
  puts [format "all  %7d cells" $total]
  return [expr {$total ? 100.0 * $count(SL) / $total : 0.0}]
}

# Utilization as signoff counts it: cells, taps and macros over the core.
proc core_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# Macros must be placed and fixed, inside the core, on the manufacturing grid and
# clear of each other by their halos.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name is outside the core"
      incr faults
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[$a getId] >= [$b getId]} continue
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$p xMax] + $halo > [$q xMin] && [$q xMax] + $halo > [$p xMin] &&
          [$p yMax] + $halo > [$q yMin] && [$q yMax] + $halo > [$p yMin]} {
        puts "macros [$a getName] and [$b getName] overlap within their halos"
        incr faults
      }
    }
  }
  if {$faults} {
    utl::error FLW 8 "$faults macro faults"
  }
  puts "macros: [llength $macros] placed legally"
}
