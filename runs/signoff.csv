name,figure,value
alewife_cmt,bench_cycles_per_word,4
alewife_cmt,cell_area_um2,958613
alewife_cmt,core_area_um2,4.76314e+06
alewife_cmt,die_area_um2,4.85708e+06
alewife_cmt,excepted_endpoints,16706
alewife_cmt,exceptions,20
alewife_cmt,hold_slack_ns,0.098476
alewife_cmt,max_delays_ns,8
alewife_cmt,period_ns,8.695
alewife_cmt,power_mw,81.958
alewife_cmt,setup_slack_ns,1.79529
alewife_cmt,synth_cells,44881
alewife_cmt,timed_endpoints,51885
alewife_cmt,wire_length_um,3.31389e+06
alewife_cmt_veto,bench_cycles_per_word,4
alewife_cmt_veto,cell_area_um2,1.06722e+06
alewife_cmt_veto,core_area_um2,4.76314e+06
alewife_cmt_veto,die_area_um2,4.85708e+06
alewife_cmt_veto,excepted_endpoints,18142
alewife_cmt_veto,exceptions,20
alewife_cmt_veto,hold_slack_ns,0.019073
alewife_cmt_veto,max_delays_ns,8
alewife_cmt_veto,period_ns,8.695
alewife_cmt_veto,power_mw,85.3285
alewife_cmt_veto,setup_slack_ns,1.02118
alewife_cmt_veto,synth_cells,48550
alewife_cmt_veto,timed_endpoints,56193
alewife_cmt_veto,wire_length_um,3.87725e+06
