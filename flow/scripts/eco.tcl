# ECO: repair the last setup and hold misses on the routed layout
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)_backend.tcl
read_db $out/route.odb
apply_dont_use
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set block [ord::get_db_block]

# timing of the routed layout
# The extraction is written out and read back for each corner, as the final stage
# and sign-off read it. Used in place, it left wire delays out of the tile's fast
# corner and read hold at -9.0 ps where sign-off read +11.0 on the same layout.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco_routed.spef
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# repair
# Only real misses are repaired here, with no margin and scan_en held low as the
# functional constraints hold it: the earlier stages kept hold_margin with scan_en
# free, and a routed layout that meets timing is passed on unchanged. Cells
# that the repair adds or resizes lose their wires, and only those nets are routed
# again. Every other cell is locked while the new ones are legalised, since a
# legaliser free to move them all shifted 2,666 cells of the tile and its
# incremental global route then overflowed.
if {$setup < 0 || $hold < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin 0 -max_buffer_percent 5

  # The repair times the layout on its own estimates, and on the tile it found the
  # extracted misses gone and changed nothing. The routed database then stands as
  # it is, since a detailed route run for nothing took the whole tile up again.
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      incr changed
      puts "ECO: [$inst getName] [[$inst getMaster] getName] is new or resized"
    }
  }
  if {!$changed} {
    puts "ECO: repair changed no cell, routed layout passed on unchanged"
    file copy -force $out/route.odb $out/eco.odb
    file mtime $out/eco.odb [clock seconds]
    exit
  }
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
  set_thread_count $route_threads
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set fillers {}
  foreach vt $place_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt_tag($vt)
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
  write_db $out/eco.odb
} else {
  # Extraction drops the router's patches from the database in memory, so the
  # routed database is copied rather than written again.
  puts "ECO: no miss, routed layout passed on unchanged"
  # The copy keeps the routed database's date, which make would take as out of date.
  file copy -force $out/route.odb $out/eco.odb
  file mtime $out/eco.odb [clock seconds]
}
