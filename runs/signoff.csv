name,figure,value
alewife_cmt,bench_cycles_per_word,4
alewife_cmt,cell_area_um2,1.00738e+06
alewife_cmt,core_area_um2,4.76314e+06
alewife_cmt,die_area_um2,4.85708e+06
alewife_cmt,excepted_endpoints,16776
alewife_cmt,exceptions,20
alewife_cmt,hold_slack_ns,0.070666
alewife_cmt,max_delays_ns,8
alewife_cmt,period_ns,8.695
alewife_cmt,power_mw,66.7975
alewife_cmt,setup_slack_ns,0.984199
alewife_cmt,synth_cells,40864
alewife_cmt,timed_endpoints,52250
alewife_cmt,wire_length_um,3.30393e+06
alewife_cmt_f130,bench_cycles_per_word,4
alewife_cmt_f130,cell_area_um2,1.08834e+06
alewife_cmt_f130,core_area_um2,4.76314e+06
alewife_cmt_f130,die_area_um2,4.85708e+06
alewife_cmt_f130,excepted_endpoints,18212
alewife_cmt_f130,exceptions,20
alewife_cmt_f130,hold_slack_ns,0.081363
alewife_cmt_f130,max_delays_ns,7
alewife_cmt_f130,period_ns,7.692
alewife_cmt_f130,power_mw,77.5394
alewife_cmt_f130,setup_slack_ns,0.232226
alewife_cmt_f130,synth_cells,44525
alewife_cmt_f130,timed_endpoints,56558
alewife_cmt_f130,wire_length_um,3.50479e+06
alewife_cmt_r3,bench_cycles_per_word,4
alewife_cmt_r3,cell_area_um2,1.12005e+06
alewife_cmt_r3,core_area_um2,4.76314e+06
alewife_cmt_r3,die_area_um2,4.85708e+06
alewife_cmt_r3,excepted_endpoints,18212
alewife_cmt_r3,exceptions,20
alewife_cmt_r3,hold_slack_ns,0.010527
alewife_cmt_r3,max_delays_ns,8
alewife_cmt_r3,period_ns,8.695
alewife_cmt_r3,power_mw,69.8281
alewife_cmt_r3,setup_slack_ns,0.887559
alewife_cmt_r3,synth_cells,44492
alewife_cmt_r3,timed_endpoints,56558
alewife_cmt_r3,wire_length_um,3.81468e+06
alewife_cmt_veto,bench_cycles_per_word,4
alewife_cmt_veto,cell_area_um2,1.12005e+06
alewife_cmt_veto,core_area_um2,4.76314e+06
alewife_cmt_veto,die_area_um2,4.85708e+06
alewife_cmt_veto,excepted_endpoints,18212
alewife_cmt_veto,exceptions,20
alewife_cmt_veto,hold_slack_ns,0.010527
alewife_cmt_veto,max_delays_ns,8
alewife_cmt_veto,period_ns,8.695
alewife_cmt_veto,power_mw,69.8285
alewife_cmt_veto,setup_slack_ns,0.887559
alewife_cmt_veto,synth_cells,44507
alewife_cmt_veto,timed_endpoints,56558
alewife_cmt_veto,wire_length_um,3.81456e+06
