name,figure,value
rtu_tile,bench_cycles,25581
rtu_tile,bench_items_per_kcycle,856
rtu_tile,bench_load_end_ns,17641.2
rtu_tile,bench_load_start_ns,5111.2
rtu_tile,bench_tri_share_pct,20
rtu_tile,cell_area_um2,6533.47
rtu_tile,core_area_um2,10376.3
rtu_tile,die_area_um2,10827
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,1
rtu_tile,hold_slack_ns,0.010976
rtu_tile,period_ns,1.25
rtu_tile,power_mw,10.6707
rtu_tile,setup_slack_ns,0.001772
rtu_tile,synth_cells,41206
rtu_tile,timed_endpoints,35365
rtu_tile,wire_length_um,230708
rtu_top,bench_cycles,25581
rtu_top,bench_idle_end_ns,3936.2
rtu_top,bench_idle_start_ns,96.2
rtu_top,bench_items_per_kcycle,856
rtu_top,bench_load_end_ns,17641.2
rtu_top,bench_load_start_ns,5111.2
rtu_top,bench_partial_end_ns,20552.5
rtu_top,bench_partial_items_per_kcycle,243
rtu_top,bench_partial_start_ns,100
rtu_top,bench_tri_share_pct,20
rtu_top,cell_area_um2,14408.2
rtu_top,core_area_um2,297202
rtu_top,die_area_um2,302816
rtu_top,excepted_endpoints,0
rtu_top,exceptions,1
rtu_top,hold_slack_ns,-0.11585
rtu_top,period_ns,1.25
rtu_top,power_mw,226.221
rtu_top,setup_slack_ns,-0.083752
rtu_top,synth_cells,57399
rtu_top,timed_endpoints,87212
rtu_top,wire_length_um,2.90916e+06
