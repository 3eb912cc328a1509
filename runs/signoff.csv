name,figure,value
dnr_tile,bench_cycles,48377
dnr_tile,bench_cycles_per_pixel,39.69
dnr_tile,bench_workload_from_ns,12449.3
dnr_tile,bench_workload_to_ns,23025.8
dnr_tile,cell_area_um2,2349.61
dnr_tile,core_area_um2,3563.94
dnr_tile,die_area_um2,3833.72
dnr_tile,excepted_endpoints,0
dnr_tile,exceptions,2
dnr_tile,hold_slack_ns,0.00735
dnr_tile,period_ns,0.694
dnr_tile,power_mw,7.03673
dnr_tile,setup_slack_ns,0.026833
dnr_tile,synth_cells,13687
dnr_tile,timed_endpoints,11338
dnr_tile,wire_length_um,68996.6
dnr_top,bench_cycles,48377
dnr_top,bench_cycles_per_pixel,39.69
dnr_top,bench_halfrate_from_ns,9523.37
dnr_top,bench_halfrate_to_ns,16629.9
dnr_top,bench_idle_from_ns,5204.22
dnr_top,bench_idle_to_ns,6591.92
dnr_top,bench_workload_from_ns,12449.3
dnr_top,bench_workload_to_ns,23025.8
dnr_top,cell_area_um2,6006.92
dnr_top,core_area_um2,149318
dnr_top,die_area_um2,152882
dnr_top,excepted_endpoints,716
dnr_top,exceptions,16
dnr_top,hold_slack_ns,0.009364
dnr_top,max_delays_ns,10.694
dnr_top,period_ns,0.694
dnr_top,power_mw,192.377
dnr_top,setup_slack_ns,0.030035
dnr_top,synth_cells,25668
dnr_top,timed_endpoints,43619
dnr_top,wire_length_um,761997
