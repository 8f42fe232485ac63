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
