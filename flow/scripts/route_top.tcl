# Top detailed route and fill, from the global-route stage's database
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)_backend.tcl
read_db $out/groute.odb

# detailed route
# The router writes a violation report after each pass from the second on
# (route_drc.rpt-N.rpt, N counting from 0), and a database after each pass into
# route_snapshots (drt_iterN.odb), so that a run stopped early still shows where
# the router struggles and leaves a routed layout to read.
# With the west region at 142.56 um the router left 71,420, 36,858 and 34,841
# violations after its first three passes, nearly all in the crowded rows at the
# spine's west end, and that layout went to GDS after three passes (iterations 0
# to 2, -droute_end_iter 2) as a miss. The widened west region is routed uncapped.
# The detailed route is the longest stage and runs alone on the machine's 15 cores,
# so it takes 14 threads rather than the 12 of the other routing stages. Its result
# repeats at a fixed thread count.
set_thread_count 14
file mkdir $out/route_snapshots
# The router writes its snapshots only at the debug level below. On a small test
# block every pass's violations were the same with and without it.
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $out/route_snapshots
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
write_db $out/droute.odb

# fill
# Each gap takes a filler of its neighbours' threshold flavour, so all three are offered.
set fillers {}
foreach vt $place_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt_tag($vt)
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $out/route.odb
