# Top macros: two rows of tiles about the spine, SRAMs in the west region

# Return the one macro whose instance name begins with the given name.
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 6 "[llength $found] macros match $name"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# tiles
# Row 0 takes fill 0 and stands north, R0 with its spine edge down. Row 1 is
# mirrored about the spine.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$tile_master getName]} continue
  if {![regexp $tile_name_pattern [string map {\\ {}} [$inst getName]] -> row column]} {
    utl::error FLW 7 "tile [$inst getName] has no row and column in its name"
  }
  lassign [dict get $tile_rows $row] side orientation
  set x [expr {$west_width + $column * ($tile_width + $channel_width)}]
  set y [expr {$side eq "north" ? $north_row_y : $south_row_y}]
  place_at $inst $x $y $orientation
}

# ray and hit SRAMs
# They stand in pairs with their pin edges facing across a channel, centred on the
# spine and ending a gap short of the first tile column.
set ram_master [$db findMaster fakeram_256x128]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set spine_rams [expr {[llength $spine_srams] / 2}]
set group_width [expr {$spine_rams * $ram_width + $spine_rams / 2 * $sram_channel + ($spine_rams / 2 - 1) * $sram_gap}]
set x [snap [expr {$west_width - $sram_gap - $group_width}] $x_grid]
set y [snap [expr {($spine_bottom + $spine_top - $ram_height) / 2}] $y_grid]
set index 0
foreach {name orientation} $spine_srams {
  place_at [find_macro $name] $x $y $orientation
  set x [snap [expr {$x + $ram_width + ($index % 2 == 0 ? $sram_channel : $sram_gap)}] $x_grid]
  incr index
}

# stack banks
# Each half's two banks face each other in the corner beside its strip, east-aligned
# with the ray SRAMs.
set stack_master [$db findMaster fakeram7_64x256]
set stack_width [expr {[$stack_master getWidth] / double($dbu)}]
set stack_height [expr {[$stack_master getHeight] / double($dbu)}]
set stack_x [snap [expr {$west_width - $sram_gap - 2 * $stack_width - $sram_channel}] $x_grid]
set north_y [expr {floor(($die_height - $core_margin - $y_grid - $stack_height) / $y_grid) * $y_grid}]
set south_y [expr {$core_margin + $y_grid}]
foreach {stacks y} [list $north_stacks $north_y $south_stacks $south_y] {
  set x $stack_x
  foreach {name orientation} $stacks {
    place_at [find_macro $name] $x $y $orientation
    set x [snap [expr {$x + $stack_width + $sram_channel}] $x_grid]
  }
}
check_macros

# collector fences
# Each row's collector registers, and the stack unit's copies of its results, stand
# at the west end of the row's strip, beside the stack bank that they address. Left
# free, the placer spread the arrival and result registers between the tiles and the
# stack unit, and the stack write data missed setup by 460 ps at placement. The fence
# takes a group, since the placers ignore a region's own members.
foreach {row stacks y_low y_high} [list \
    0 $north_stacks [expr {$north_row_y + $tile_height}] $core_top \
    1 $south_stacks $core_margin $south_row_y] {
  set x_low 0
  foreach {name orientation} $stacks {
    set x_low [expr {max($x_low, [[[find_macro $name] getBBox] xMax] / double($dbu) + $macro_halo)}]
  }
  set region [odb::dbRegion_create $block collector_fence_$row]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round(($west_width + $collector_fence_width) * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region collector_$row]
  set patterns [list "g_row\\\[$row\\\].collector.*" "g_half\\\[$row\\\].stack_unit.*_result_*"]
  set members 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "collector %d fence: %.1f to %.1f um by %.1f to %.1f um, %d registers" \
    $row $x_low [expr {$west_width + $collector_fence_width}] $y_low $y_high $members]
}
