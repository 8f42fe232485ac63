# Two spare inverters of island 28 in series before the D pin of
# u_execute.g_cluster[0].u_cluster.g_lane[1].u_lane.writeback_data[63]$_DFF_P_,
# which keeps the function
net eco_trial_mid
net eco_trial_out
connect spare_28_inv_0 A net703
connect spare_28_inv_0 Y eco_trial_mid
connect spare_28_inv_1 A eco_trial_mid
connect spare_28_inv_1 Y eco_trial_out
connect u_execute.g_cluster\[0\].u_cluster.g_lane\[1\].u_lane.writeback_data\[63\]$_DFF_P_ D eco_trial_out
