# SINR floor change: the delta's paths within one core clock period
set_max_delay 6.0 -from [all_inputs] -to [all_outputs]
set_load 0.02 [all_outputs]
