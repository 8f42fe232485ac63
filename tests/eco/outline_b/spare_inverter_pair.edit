# Two spare inverters of island 10 in series before the D pin of
# u_execute.g_cluster[0].u_cluster.g_lane[0].u_lane.writeback_data[7]$_DFF_P_,
# which keeps the function
net eco_trial_mid
net eco_trial_out
connect spare_10_inv_0 A net4187
connect spare_10_inv_0 Y eco_trial_mid
connect spare_10_inv_1 A eco_trial_mid
connect spare_10_inv_1 Y eco_trial_out
connect u_execute.g_cluster\[0\].u_cluster.g_lane\[0\].u_lane.writeback_data\[7\]$_DFF_P_ D eco_trial_out
