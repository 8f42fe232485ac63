# One spare inverter of island 11 before the D pin of
# u_execute.g_cluster[0].u_cluster.g_lane[0].u_lane.writeback_data[1]$_DFF_P_,
# which changes the function
net eco_trial_out
connect spare_11_inv_0 A net11387
connect spare_11_inv_0 Y eco_trial_out
connect u_execute.g_cluster\[0\].u_cluster.g_lane\[0\].u_lane.writeback_data\[1\]$_DFF_P_ D eco_trial_out
