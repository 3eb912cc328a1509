name,figure,value
dnr_tile,bench_cycles,48377
dnr_tile,bench_cycles_per_pixel,39.69
dnr_tile,bench_workload_from_ns,12449.3
dnr_tile,bench_workload_to_ns,23025.8
dnr_tile,cell_area_um2,2387.66
dnr_tile,core_area_um2,3563.94
dnr_tile,die_area_um2,3833.72
dnr_tile,excepted_endpoints,0
dnr_tile,exceptions,2
dnr_tile,hold_slack_ns,0.005653
dnr_tile,period_ns,0.694
dnr_tile,power_mw,7.06238
dnr_tile,setup_slack_ns,0.023943
dnr_tile,synth_cells,13687
dnr_tile,timed_endpoints,11338
dnr_tile,wire_length_um,63596.4
