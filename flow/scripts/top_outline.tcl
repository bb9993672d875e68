# Top outline from the tile's size, the spine and strip tracks and the west region
set tile_master [$db findMaster [lindex $blocks 0]]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set row_tiles [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] [$tile_master getName]]] / 2}]

# spine and strips
set usable_per_um [expr {$track_use * $bus_tracks_per_um}]
set spine_height [snap [expr {$spine_wires / $usable_per_um}] $y_grid]
foreach {strip wires} $strip_wires {
  set needed [expr {$wires / $usable_per_um}]
  puts [format "%s strip: %d wires need %.1f um of %.2f um" $strip $wires $needed $strip_height]
  if {$needed > $strip_height} {
    utl::error FLW 5 "the $strip strip is too low for its wires"
  }
}
puts [format "spine: %d wires at %.1f a um need %.2f um" $spine_wires $usable_per_um $spine_height]

# outline
set row_length [expr {$row_tiles * $tile_width + ($row_tiles - 1) * $channel_width}]
set die_width [snap [expr {$west_width + $row_length + $east_width}] $x_grid]
set die_height [snap [expr {2 * ($core_margin + $strip_height + $tile_height) + $spine_height}] $y_grid]
set south_row_y [expr {$core_margin + $strip_height}]
set spine_bottom [expr {$south_row_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set north_row_y $spine_top
puts [format "tile %.3f x %.3f um, %d a row, row %.1f um" $tile_width $tile_height $row_tiles $row_length]
puts [format "spine %.2f to %.2f um" $spine_bottom $spine_top]
