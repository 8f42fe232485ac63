# Fault: an inverter of an island that no layout has
net eco_trial_out
connect spare_999_inv_0 A spare_999_low
connect spare_999_inv_0 Y eco_trial_out
