name,figure,value
drumlin_rast,bench_cycles,29158
drumlin_rast,bench_lanes,3
drumlin_rast,bench_steady_end_ns,19573
drumlin_rast,bench_steady_start_ns,2453
drumlin_rast,bench_sweep_cycles,1024
drumlin_rast,bench_sweep_period,1024
drumlin_rast,bench_updates_per_cycle,1.493
drumlin_rast,cell_area_um2,11804.9
drumlin_rast,core_area_um2,41852.8
drumlin_rast,die_area_um2,43677
drumlin_rast,excepted_endpoints,1192
drumlin_rast,exceptions,10
drumlin_rast,hold_slack_ns,0.002312
drumlin_rast,max_delays_ns,1
drumlin_rast,period_ns,1
drumlin_rast,power_mw,91.2861
drumlin_rast,setup_slack_ns,0.010631
drumlin_rast,synth_cells,71386
drumlin_rast,timed_endpoints,71638
drumlin_rast,update_rate_share,0.995333
drumlin_rast,wire_length_um,547244
drumlin_rast_wrap,bench_cycles,29178
drumlin_rast_wrap,bench_lanes,3
drumlin_rast_wrap,bench_steady_end_ns,19465
drumlin_rast_wrap,bench_steady_start_ns,2361
drumlin_rast_wrap,bench_sweep_cycles,1024
drumlin_rast_wrap,bench_updates_per_cycle,1.494
drumlin_rast_wrap,cell_area_um2,14073.3
drumlin_rast_wrap,core_area_um2,46294.4
drumlin_rast_wrap,die_area_um2,48212
drumlin_rast_wrap,excepted_endpoints,1188
drumlin_rast_wrap,exceptions,10
drumlin_rast_wrap,hold_slack_ns,0.00635
drumlin_rast_wrap,max_delays_ns,1
drumlin_rast_wrap,period_ns,1
drumlin_rast_wrap,power_mw,108.453
drumlin_rast_wrap,setup_slack_ns,0.012569
drumlin_rast_wrap,synth_cells,92951
drumlin_rast_wrap,timed_endpoints,61198
drumlin_rast_wrap,update_rate_share,0.996
drumlin_rast_wrap,wire_length_um,611829
