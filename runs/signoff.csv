name,figure,value
synp,bench_cycles_per_header,2
synp,bench_latency_cycles,23
synp,cell_area_um2,18621
synp,core_area_um2,73503
synp,die_area_um2,75912.3
synp,die_aspect,1.48995
synp,excepted_endpoints,8
synp,exceptions,7
synp,hold_slack_ns,0.009819
synp,max_delays_ns,12.4999
synp,period_ns,0.8333
synp,power_mw,175.474
synp,setup_slack_ns,0.00512
synp,synth_cells,86525
synp,timed_endpoints,100286
synp,wire_length_um,1.53926e+06
synp_b0,bench_cycles_per_header,2
synp_b0,bench_latency_cycles,23
synp_b0,cell_area_um2,18643.9
synp_b0,core_area_um2,73503
synp_b0,die_area_um2,75912.3
synp_b0,die_aspect,1.48995
synp_b0,eco_cells_touched_pct,0.230258
synp_b0,excepted_endpoints,8
synp_b0,exceptions,7
synp_b0,hold_slack_ns,0.005659
synp_b0,max_delays_ns,12.4999
synp_b0,period_ns,0.8333
synp_b0,power_mw,175.478
synp_b0,setup_slack_ns,0.005083
synp_b0,synth_cells,86525
synp_b0,timed_endpoints,100286
synp_b0,wire_length_um,1.53799e+06
synp_b1,bench_cycles_per_header,2
synp_b1,bench_latency_cycles,23
synp_b1,cell_area_um2,18643.9
synp_b1,core_area_um2,73503
synp_b1,die_area_um2,75912.3
synp_b1,die_aspect,1.48995
synp_b1,excepted_endpoints,8
synp_b1,exceptions,7
synp_b1,hold_slack_ns,0.005659
synp_b1,max_delays_ns,12.4999
synp_b1,period_ns,0.8333
synp_b1,power_mw,175.491
synp_b1,setup_slack_ns,0.005083
synp_b1,synth_cells,85775
synp_b1,timed_endpoints,100288
synp_b1,wire_length_um,1.53871e+06
synp_c0,bench_cycles_per_header,2
synp_c0,bench_latency_cycles,23
synp_c0,cell_area_um2,20429.7
synp_c0,core_area_um2,73503
synp_c0,die_area_um2,75912.3
synp_c0,die_aspect,1.48995
synp_c0,excepted_endpoints,8
synp_c0,exceptions,7
synp_c0,hold_slack_ns,0.006724
synp_c0,max_delays_ns,12.4
synp_c0,period_ns,0.8
synp_c0,power_mw,191.271
synp_c0,setup_slack_ns,-0.004868
synp_c0,synth_cells,87069
synp_c0,timed_endpoints,100734
synp_c0,wire_length_um,1.62693e+06
