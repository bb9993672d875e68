# Top ECO: repair on the extracted routed layout
# The stage has two modes (eco_mode below):
#   swap   threshold-voltage swaps only (flow/scripts/vt_swap.tcl): drivers of pins
#          over the slew limit and cells on failing setup paths one flavour faster,
#          then gates and buffers on failing hold paths one flavour slower where their
#          setup slack allows. The kit draws the three flavours alike, so no wire
#          moves and nothing is routed again; the router's last violations stay.
#   route  net, setup and hold repair with new buffers and resized cells, and a
#          detailed route of every net that they touch (below). Its route works over
#          the whole die like a first route (runs/top_route.rst, "The router's last
#          violations in the ECO stage" and "The current flow, routed"): hours on the
#          top, more than a session has after the detailed route.
# The route mode runs in parts, each an OpenROAD session of its own (ECO_TOP_PART):
#   extract  reads the routed database and writes its extracted parasitics. It is a
#            session of its own because extraction drops the router's patches from
#            the database in memory, so nothing is written from that session.
#   repair   reads the routed database and those parasitics, repairs slew and
#            capacitance, setup and hold, legalises the new and resized cells with
#            every other cell locked, takes the wires off each net that it touched,
#            and ends the incremental global route (eco_placed.odb).
#   route    routes the touched nets again, fills and writes eco_routed.odb.
# The part without a name drives them and names the nets and instances (below).
# A detailed route on a routed top once stopped in its first pass with DRT-1231 (a
# pin without an access point) on a net that no repair had touched. The driver then
# takes that pin's net's wires off too and routes again, up to eight times; a route
# that stops for any other reason fails the stage.
# The repair runs on a layout that the detailed router left clean or with at most
# fix_limit violations. Those last violations are the ECO's too: each net that the
# router's report names gets its wires taken off in the route part and is routed
# again with the repaired nets. On a layout with more violations, the routed database
# is passed on unchanged, the miss stands in the router's report, and the timing is
# read at the final stage.
set out $::env(OUT_DIR)
# The route of commit c05a8df ended its 64 passes with one violation, an M2 spacing
# between a wire and the first tile's edge; a route stalled at a congested corner
# left 1,232. A handful is the router's to finish, hundreds are a floorplan's miss.
set fix_limit 20
set eco_mode swap
# A setup swap pass may not take the SLVT share past the specification's 25% cap.
set slvt_cap 25.0
set part [expr {[info exists ::env(ECO_TOP_PART)] ? $::env(ECO_TOP_PART) : ""}]

# names
# The clock trunk named each repeater's output net after the repeater. Verilog gives
# nets and instances one namespace, so the written netlist failed to parse. The scan
# stage named its port buffers and their nets after the port, with a bare bus index
# inside the name (scan_in[13]_buffer), which the sign-off command's parasitics no
# longer matched to the netlist. Both kinds are renamed here.
proc unique_name {block kind name} {
  set find [expr {$kind eq "net" ? "findNet" : "findInst"}]
  set candidate $name
  for {set index 1} {[$block $find $candidate] ne "NULL"} {incr index} {
    set candidate $name$index
  }
  return $candidate
}

proc rename_objects {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    if {[regexp {^(.*[^\\])\[(\d+)\](.+)$} [$inst getName] -> head index tail]} {
      $inst rename [unique_name $block inst ${head}_${index}$tail]
      incr renamed
    }
  }
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(.*[^\\])\[(\d+)\](.+)$} $name -> head index tail]} {
      set name ${head}_${index}$tail
    } elseif {![dict exists $instances $name]} {
      continue
    } else {
      set name ${name}_net
    }
    $net rename [unique_name $block net $name]
    incr renamed
  }
  return $renamed
}

proc place_fillers {} {
  # Each gap takes a filler of its neighbours' threshold flavour, so all three are offered.
  set fillers {}
  foreach vt $::place_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$::vt_tag($vt)
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
}

# The parasitics go in before the constraints, whose port budgets take their reference
# register from the clock's mean arrival as it stands when they are read.
proc timing_setup {spef} {
  apply_dont_use
  # Every timing corner reads the kit's one extraction corner, as the final stage does.
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_checked_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  set_parasitic_estimates
  set_routing_layers -signal M2-$::top_signal_layer -clock M4-$::top_signal_layer
}

proc slew_violators {file} {
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $file
  set count 0
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    if {[string match "*(VIOLATED)*" $line]} { incr count }
  }
  close $fh
  return $count
}

if {$part eq "extract"} {
  source $::env(FLOW_DIR)/scripts/setup.tcl
  source $::env(FLOW_DIR)/$::env(LEVEL)_backend.tcl
  read_db $out/route.odb
  # The nets that the router's report names are found before the names change.
  set violation_nets {}
  if {[file exists $out/eco_report_nets.txt]} {
    set fh [open $out/eco_report_nets.txt]
    while {[gets $fh name] >= 0} {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        puts "ERROR: no net $name, which the router's report names"
        exit 1
      }
      lappend violation_nets $net
    }
    close $fh
  }
  # The names are made unique first: the parasitics of nets that share a name with
  # an instance (the clock trunk's) did not read back, and the layout read 170 ps
  # worse at hold than the final stage read it.
  puts "ECO: [rename_objects] nets and instances renamed"
  write_db $out/eco_named.odb
  set fh [open $out/eco_nets.txt w]
  foreach net $violation_nets {
    puts $fh [$net getName]
  }
  close $fh
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out/eco_routed.spef
  exit
}

if {$part eq "swap"} {
  source $::env(FLOW_DIR)/scripts/setup.tcl
  source $::env(FLOW_DIR)/$::env(LEVEL)_backend.tcl
  source $::env(FLOW_DIR)/scripts/vt_swap.tcl
  read_db $out/eco_named.odb
  timing_setup $out/eco_routed.spef
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  puts [format "ECO routed: setup %.1f ps (TNS %.3f ns), hold %.1f ps (TNS %.3f ns), %d slew and\
    capacitance pins" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e9}] [slew_violators $out/eco_checks_before.txt]]
  # A driver with under 10 ps of hold slack keeps its flavour.
  puts "ECO: [vt_repair_slew $out/eco_slew_drivers.txt 10] drivers of slew and capacitance misses faster"
  puts "ECO: [vt_repair_setup 6 10] setup swaps kept"
  # 20 ps of setup slack covers a few cells made slower on one path.
  puts "ECO: [vt_repair_hold 6 20] hold swaps kept"
  puts [format "ECO swapped: setup %.1f ps (TNS %.3f ns), hold %.1f ps (TNS %.3f ns), %d slew and\
    capacitance pins" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e9}] [slew_violators $out/eco_checks_after.txt]]
  set slvt [report_vt_mix]
  if {$slvt > $::slvt_cap} {
    puts [format "ERROR: the swaps take SLVT to %.1f%% of the cells, over the %.0f%% cap" $slvt $::slvt_cap]
    exit 1
  }
  # The list of swaps, for the run record.
  set fh [open $out/eco_swaps.txt w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      puts "ERROR: $name is new; the swap mode adds no cell"
      exit 1
    }
    set old [dict get $before $name]
    if {$old ne $master} {
      if {[lindex [vt_flavour $old] 0] ne [lindex [vt_flavour $master] 0]} {
        puts "ERROR: $name went from $old to $master, not a flavour of the same cell"
        exit 1
      }
      puts $fh "$name $old $master"
      incr count
    }
  }
  close $fh
  puts "ECO: $count cells swapped (eco_swaps.txt)"
  write_db $out/eco_swapped.odb
  exit
}

if {$part eq "repair"} {
  source $::env(FLOW_DIR)/scripts/setup.tcl
  source $::env(FLOW_DIR)/$::env(LEVEL)_backend.tcl
  read_db $out/eco_named.odb
  timing_setup $out/eco_routed.spef
  set block [ord::get_db_block]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [slew_violators $out/eco_checks_before.txt]
  puts [format "ECO routed: setup %.1f ps, hold %.1f ps, %d slew and capacitance pins" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew]
  set fh [open $out/eco_nets.txt]
  set violation_nets [split [string trim [read $fh]] "\n"]
  close $fh
  if {$setup >= 0 && $hold >= 0 && $slew == 0 && ![llength $violation_nets]} {
    puts "ECO: no miss, routed layout passed on unchanged"
    close [open $out/eco_unchanged w]
    exit
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  # The top's long buses left the global-route stage's net repair, on wire estimates,
  # with 1,237 pins over the slew limit at the slow corner after the route (the
  # dispatcher's hit-data bus the worst, at 707 ps): they are repaired here on the
  # extracted wires. The clock tree's buffers stay do-not-touch, as the global-route
  # stage marked them. Setup repair keeps every repeater, so it cannot undo net repair.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal
  # The last routed layout lost 14 ps of hold between the global route and sign-off
  # (-3.5 ps against -17.5 ps at the fast corner); the extracted wires leave less to
  # lose, so the margin here is smaller than the earlier stages' 10 ps.
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  puts [format "ECO repaired, on the extracted wires and estimates for new nets: setup %.1f ps,\
    hold %.1f ps, %d slew and capacitance pins" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [slew_violators $out/eco_checks_after.txt]]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  puts "ECO: $changed cells new or resized"
  if {!$changed && ![llength $violation_nets]} {
    puts "ECO: repair changed no cell, routed layout passed on unchanged"
    close [open $out/eco_unchanged w]
    exit
  }
  # Every cell but the new and resized ones is locked while those are legalised.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr touched
  }
  puts "ECO: $touched cells added, resized or moved"
  # The incremental route leaves an overflow of one or two tracks beside the new
  # cells, which the detailed router resolves.
  global_route -end_incremental -allow_congestion -verbose
  write_db $out/eco_placed.odb
  exit
}

if {$part eq "route"} {
  source $::env(FLOW_DIR)/scripts/setup.tcl
  source $::env(FLOW_DIR)/$::env(LEVEL)_backend.tcl
  read_db $out/eco_placed.odb
  set block [ord::get_db_block]
  if {[file exists $out/eco_pins.txt]} {
    set fh [open $out/eco_pins.txt]
    while {[gets $fh pin] >= 0} {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        puts "ERROR: no instance for the pin $pin that the router named"
        exit 1
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "ERROR: no net on the pin $pin that the router named"
        exit 1
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "ECO: wires of [$net getName] taken off for the router's pin $pin"
      }
    }
    close $fh
  }
  set fh [open $out/eco_nets.txt]
  foreach name [split [string trim [read $fh]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "ERROR: no net $name of the router's last violations"
      exit 1
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: wires of $name taken off for the router's violation"
  }
  close $fh
  # The ECO route runs alone on the machine, as the detailed route does.
  set_thread_count 14
  detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
  place_fillers
  write_db $out/eco_routed.odb
  exit
}

set report $out/route_drc.rpt
if {![file exists $report]} {
  puts "ERROR: the detailed router's violation report $report is missing"
  exit 1
}
set violations 0
set report_nets {}
set fh [open $report]
while {[gets $fh line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    # The names keep the report's backslashes, so they are split as text, not as a list.
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $report_nets} {
        lappend report_nets $name
      }
    }
  }
}
close $fh

proc run_part {name log} {
  set ::env(ECO_TOP_PART) $name
  set failed [catch {exec openroad -no_init -exit $::env(FLOW_DIR)/scripts/eco_top.tcl > $log 2>@1}]
  unset ::env(ECO_TOP_PART)
  return $failed
}

if {$eco_mode eq "swap"} {
  file delete -force $out/eco_named.odb $out/eco_swapped.odb $out/eco_nets.txt $out/eco_report_nets.txt
  if {$violations} {
    puts "ECO: the detailed route left $violations violations (report $report); the swap mode leaves them"
  }
  foreach name {extract swap} {
    if {[run_part $name $out/eco_$name.log]} {
      puts "ERROR: the ECO's $name part failed (log $out/eco_$name.log)"
      exit 1
    }
  }
  read_db $out/eco_swapped.odb
} elseif {$violations <= $fix_limit} {
  file delete -force $out/eco_unchanged $out/eco_pins.txt $out/eco_named.odb $out/eco_placed.odb \
    $out/eco_routed.odb $out/eco_nets.txt
  set fh [open $out/eco_report_nets.txt w]
  puts -nonewline $fh [join $report_nets "\n"]
  close $fh
  if {$violations} {
    puts "ECO: the detailed route left $violations violations on [llength $report_nets] nets; they are routed again"
  }
  foreach name {extract repair} {
    if {[run_part $name $out/eco_$name.log]} {
      puts "ERROR: the ECO's $name part failed (log $out/eco_$name.log)"
      exit 1
    }
  }
  if {[file exists $out/eco_unchanged]} {
    read_db $out/route.odb
  } else {
    set routed 0
    for {set attempt 1} {$attempt <= 8 && !$routed} {incr attempt} {
      set log $out/eco_route_$attempt.log
      if {![run_part route $log]} {
        set routed 1
        break
      }
      set fh [open $log]
      set text [read $fh]
      close $fh
      if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        puts "ERROR: the ECO's detailed route failed without DRT-1231 (log $log)"
        exit 1
      }
      puts "ECO: route attempt $attempt stopped with DRT-1231 on $pin"
      set fh [open $out/eco_pins.txt a]
      puts $fh $pin
      close $fh
    }
    if {!$routed} {
      puts "ERROR: the ECO's detailed route stopped with DRT-1231 eight times"
      exit 1
    }
    read_db $out/eco_routed.odb
  }
} else {
  puts "ECO: the detailed route left $violations violations (report $report), more than $fix_limit;\
        no repair, routed layout passed on unchanged"
  read_db $out/route.odb
}

puts "ECO: [rename_objects] nets and instances renamed"
write_db $out/eco.odb
