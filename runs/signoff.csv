name,figure,value
synp,bench_cycles_per_header,2
synp,bench_latency_cycles,23
synp,cell_area_um2,19136.2
synp,core_area_um2,73503
synp,die_area_um2,75912.3
synp,die_aspect,1.48995
synp,excepted_endpoints,8
synp,exceptions,7
synp,hold_slack_ns,0.008122
synp,max_delays_ns,12.4999
synp,period_ns,0.8333
synp,power_mw,201.512
synp,setup_slack_ns,0.00291
synp,synth_cells,85252
synp,timed_endpoints,99786
synp,wire_length_um,1.60401e+06
