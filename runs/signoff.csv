name,figure,value
koshi_iex,bench_issues_per_cycle,4
koshi_iex,bench_steady_end_ns,3878
koshi_iex,bench_steady_start_ns,1654
koshi_iex,cell_area_um2,8101.89
koshi_iex,core_area_um2,19037.5
koshi_iex,die_area_um2,19606.7
koshi_iex,excepted_endpoints,1088
koshi_iex,exceptions,22
koshi_iex,hold_slack_ns,0.017507
koshi_iex,max_delays_ns,3.611
koshi_iex,period_ns,1.111
koshi_iex,power_mw,102.79
koshi_iex,setup_slack_ns,0.040706
koshi_iex,synth_cells,47735
koshi_iex,timed_endpoints,36285
koshi_iex,wire_length_um,708554
koshi_iex_eco1,bench_issues_per_cycle,4
koshi_iex_eco1,bench_steady_end_ns,3878
koshi_iex_eco1,bench_steady_start_ns,1654
koshi_iex_eco1,cell_area_um2,8101.89
koshi_iex_eco1,core_area_um2,19037.5
koshi_iex_eco1,die_area_um2,19606.7
koshi_iex_eco1,excepted_endpoints,1090
koshi_iex_eco1,exceptions,22
koshi_iex_eco1,hold_slack_ns,0.017437
koshi_iex_eco1,max_delays_ns,3.611
koshi_iex_eco1,period_ns,1.111
koshi_iex_eco1,power_mw,102.792
koshi_iex_eco1,setup_slack_ns,0.040706
koshi_iex_eco1,synth_cells,47761
koshi_iex_eco1,timed_endpoints,36291
koshi_iex_eco1,wire_length_um,708736
