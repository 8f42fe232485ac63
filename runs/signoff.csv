name,figure,value
koshi_iex,bench_issues_per_cycle,4
koshi_iex,bench_steady_end_ns,3641
koshi_iex,bench_steady_start_ns,1641
koshi_iex,cell_area_um2,7860.72
koshi_iex,core_area_um2,19037.5
koshi_iex,die_area_um2,19606.7
koshi_iex,excepted_endpoints,1090
koshi_iex,exceptions,27
koshi_iex,hold_slack_ns,0.008986
koshi_iex,max_delays_ns,3.5
koshi_iex,period_ns,1
koshi_iex,power_mw,120.68
koshi_iex,setup_slack_ns,0.045322
koshi_iex,synth_cells,49212
koshi_iex,timed_endpoints,41877
koshi_iex,wire_length_um,704408
koshi_iex_b,bench_issues_per_cycle,4
koshi_iex_b,bench_steady_end_ns,3641
koshi_iex_b,bench_steady_start_ns,1641
koshi_iex_b,cell_area_um2,7803.6
koshi_iex_b,core_area_um2,19041.2
koshi_iex_b,die_area_um2,19591.8
koshi_iex_b,excepted_endpoints,1090
koshi_iex_b,exceptions,27
koshi_iex_b,hold_slack_ns,0.00915
koshi_iex_b,max_delays_ns,3.5
koshi_iex_b,period_ns,1
koshi_iex_b,power_mw,120.104
koshi_iex_b,setup_slack_ns,0.027998
koshi_iex_b,synth_cells,49212
koshi_iex_b,timed_endpoints,41877
koshi_iex_b,wire_length_um,645756
