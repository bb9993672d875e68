# rtu_top settings from scan to routing

# spine drops
# Each tile input on the spine gets a buffer in the spine above it, and each result
# output one in the strip below it. Drops stand from 2 um off the tiles' edge to 1 um
# short of the spine's middle, or 2 um short of the strip's far side.
set placed_db spine.odb
set drop_pattern work_*
set strip_patterns {node_* tri_*}
# Collector corner pockets (spine stage): width west of the first tile column's row
# ends, and depth into the collector's strip and along the tile's side. The eighth
# detailed pass left its violations within 9 um west of the tile, from 14 um into the
# strip to 2 um along the tile.
set pocket_width 12.0
set pocket_inside 14.0
set pocket_beside 6.0
# Collector merge logic (spine stage): drawn west into the first tile column's width
# when 1. Off, since the global route then did not converge (runs/top_route.rst).
set collector_merge_west 0
set drop_edge_gap 2.0
set drop_middle_gap 1.0

# hold buffers
# The input ports' minimum delay of 0 asks a chain of hold buffers of each input bit.
# The kit's HB cells, which the weak-drive rule bars, give more delay per cell, so from
# here on repair may use them and needs fewer cells beside the west edge.
set weak_cells [lsort -unique [lmap cell [get_lib_cells *xp*_ASAP7*] {get_name $cell}]]
set kit_dont_use [lsearch -all -inline -not [concat [lsearch -all -inline -not $kit_dont_use *xp*_ASAP7*] $weak_cells] HB*]

# scan
# Chains 0 to 11 run through the tiles and are joined in the RTL. The top's own flops
# take the other four, three on clk and one on axi_clk, so that no chain mixes clocks.
set scan_chains {
  {scan_in[12] scan_out[12] clk}
  {scan_in[13] scan_out[13] clk}
  {scan_in[14] scan_out[14] clk}
  {scan_in[15] scan_out[15] axi_clk}
}

# clock tree
# clk runs as a trunk of BUFx16f repeaters along the spine with a tap for each
# column, and the columns are balanced with BUFx4 ahead of their taps.
set clock_trunk 1
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_delay_buffer BUFx4_ASAP7_75t_L
set gate_fanout 24
# Registers behind one gate lie within gate_span um of half-perimeter.
set gate_span 50
set cts_cluster_size 20
set cts_cluster_diameter 40
set balanced_clocks {axi_clk}
set balance_tolerance 15
# A gate's balance delay goes below it when its enable has this much setup slack at
# SS on the placement estimate (ps). Port-fed enables lost 65 ps to extraction.
set gate_delay_slack 100
# Clock nets are split until every clock pin is under clock_slew_target at SS on the
# placement estimate, below the constraints' 60 ps since routed clock nets came out
# 1.2 to 1.6 times their estimate (runs/top_route.rst).
set clock_slew_target 40
set clock_slew_buffer BUFx12_ASAP7_75t_L
set hold_margin 10

# routing
# With 25% of each layer held back the global route still had overflow after 50
# rounds around the spine's mouth; with 5% it has none after 15 rounds, and the
# layers stay a fifth used on average (runs/top_route.rst).
set route_adjustment 0.05
# An input's first buffer farther than this from its pin is moved beside it (um).
set input_buffer_reach 20
set input_buffer BUFx4_ASAP7_75t_L
# setup and hold margins of the repair on the global route (ps)
set route_setup_margin 40
set route_hold_margin 15
set route_threads 12
