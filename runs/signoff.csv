name,figure,value
alewife_cmt,bench_cycles_per_word,4
alewife_cmt,cell_area_um2,1.00645e+06
alewife_cmt,core_area_um2,4.76314e+06
alewife_cmt,die_area_um2,4.85708e+06
alewife_cmt,excepted_endpoints,16760
alewife_cmt,exceptions,20
alewife_cmt,hold_slack_ns,0.059989
alewife_cmt,max_delays_ns,8
alewife_cmt,period_ns,8.695
alewife_cmt,power_mw,67.0924
alewife_cmt,setup_slack_ns,1.30593
alewife_cmt,synth_cells,41093
alewife_cmt,timed_endpoints,52218
alewife_cmt,wire_length_um,3.2624e+06
alewife_cmt_r3,bench_cycles_per_word,4
alewife_cmt_r3,cell_area_um2,1.11866e+06
alewife_cmt_r3,core_area_um2,4.76314e+06
alewife_cmt_r3,die_area_um2,4.85708e+06
alewife_cmt_r3,excepted_endpoints,18196
alewife_cmt_r3,exceptions,20
alewife_cmt_r3,hold_slack_ns,0.060614
alewife_cmt_r3,max_delays_ns,8
alewife_cmt_r3,period_ns,8.695
alewife_cmt_r3,power_mw,70.105
alewife_cmt_r3,setup_slack_ns,1.26317
alewife_cmt_r3,synth_cells,44684
alewife_cmt_r3,timed_endpoints,56526
alewife_cmt_r3,wire_length_um,3.75747e+06
alewife_cmt_veto,bench_cycles_per_word,4
alewife_cmt_veto,cell_area_um2,1.11866e+06
alewife_cmt_veto,core_area_um2,4.76314e+06
alewife_cmt_veto,die_area_um2,4.85708e+06
alewife_cmt_veto,excepted_endpoints,18196
alewife_cmt_veto,exceptions,20
alewife_cmt_veto,hold_slack_ns,0.060614
alewife_cmt_veto,max_delays_ns,8
alewife_cmt_veto,period_ns,8.695
alewife_cmt_veto,power_mw,70.1054
alewife_cmt_veto,setup_slack_ns,1.26318
alewife_cmt_veto,synth_cells,44710
alewife_cmt_veto,timed_endpoints,56526
alewife_cmt_veto,wire_length_um,3.75735e+06
