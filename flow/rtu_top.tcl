# rtu_top settings by stage

# synthesis
set top rtu_top
set blackboxes {rtu_tile}
set blocks {rtu_tile}
set kit_macros {fakeram_256x128 fakeram7_64x256}
# Logic is mapped to LVT, which alone met the period on the tile's multiply-add. The
# resizer may then use SLVT where repair needs it, within the 25% cap.
set synth_vts {LVT}
set gate_min_flops 4

# floorplan
# The spine and the strips are sized from horizontal tracks at no more than 75% use.
# The buses take M6 and half of M4, and the other half of M4 is left to the spine's
# repeaters and pipeline register and to the collectors.
set x_grid 0.432
set y_grid 2.16
set core_margin 2.16
set macro_halo 2.0
set track_use 0.75
set bus_tracks_per_um [expr {0.5 / 0.048 + 1.0 / 0.064}]
set spine_wires [expr {2 * 670}]
set strip_wires {north 344 south 280}
set strip_height 25.92
set channel_width 8.64
# The west region is wider than the 130 um first planned. With 13 um between the west
# ports and the first SRAM and 12 um channels between facing SRAM pin edges, the
# cells there filled 85 to 100% of the rows and the detailed router left nearly all
# of its violations in them. The ports now get about 40 um and each channel 24 um.
# The collector fences' wires turn north between the east stack bank and the first
# tile column. With 19 um there, that corner held 1,864 of the 2,482 violations
# left after the fourth detailed pass. The tiles stand 19.44 um further east and
# the gap beside the east SRAMs is doubled, which doubles the corridor and the
# spine's mouth; the gap between the SRAM pairs doubles too, so the first pair
# moves 19.44 um west and the ports get about 21 um.
set west_width 213.84
set east_width 10.8
set tile_rows {0 {north R0} 1 {south MX}}
set tile_name_pattern {g_row\[(\d+)\]\.g_tile\[(\d+)\]\.tile}
set sram_gap 38.88
set sram_channel 24.192
set spine_srams {ray0 MY ray1 R0 ray2 MY hit R0}
# Both stack banks of a half face west. Facing each other across one channel, their
# pin edges held the densest detailed-route violations of the layout, 90 to 123 per
# 100 um2 after the second pass against 1 to 3 in the open west corners.
set north_stacks {stack0 R0 stack1 R0}
set south_stacks {stack2 R0 stack3 R0}
# Each row's collector registers are fenced into the west end of its strip.
set collector_fence_width 40
set pin_sides {
  left       {ray_* fetch* fill*}
  left_spine {clk rst_n}
  right      {hit_*}
  bottom     {axi_* scan_*}
}
array set pin_layers {horizontal {M4 M6} vertical {M5 M7}}
# Pins four tracks apart spread each west bus over two to six times its packed length,
# which leaves room for the hold buffers beside them.
set pin_spacing {-min_distance 4 -min_distance_in_tracks}

# power grid
# M8 and M9 carry the mesh. M7 straps join it to the tiles' M6 pins, and the core's
# M5 straps reach the SRAMs' M4 pins.
set supply_pin_layer M9
set grid_straps {
  {M5 0.12 0.072 10.8 0.3}
  {M6 0.288 0.096 10.8 0.513}
  {M7 0.544 0.256 10.8 1.0}
  {M8 1.6 0.4 21.6 2.0}
  {M9 1.6 0.4 21.6 2.0}
}
# The kit's via arrays break the cut spacing on V6 and V8 without a wider pitch.
set grid_connections {
  {M1 M2 {}}
  {M2 M5 {}}
  {M5 M6 {}}
  {M6 M7 0.078}
  {M7 M8 {}}
  {M8 M9 0.114}
}
set macro_grids {
  tiles rtu_tile M6 M7 0.078
  srams {fakeram_256x128 fakeram7_64x256} M4 M5 {}
}

# placement
set place_vts {LVT RVT SLVT}
# Hold buffers, the clock tree and repair add about a quarter to the placed area in
# the west region, which at 0.65 ended 85 to 100% full.
set place_density 0.55
# The tiles' chains are stitched later, and until then the tile's view has no arc
# to scan_out.
set unconstrained_allowed {scan_out*}
set top_signal_layer M7
