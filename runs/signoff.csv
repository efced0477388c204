name,figure,value
alewife_cmt,bench_cycles_per_word,4
alewife_cmt,cell_area_um2,998778
alewife_cmt,core_area_um2,4.76314e+06
alewife_cmt,die_area_um2,4.85708e+06
alewife_cmt,excepted_endpoints,16704
alewife_cmt,exceptions,20
alewife_cmt,hold_slack_ns,0.101408
alewife_cmt,max_delays_ns,8
alewife_cmt,period_ns,8.695
alewife_cmt,power_mw,83.8717
alewife_cmt,setup_slack_ns,1.38777
alewife_cmt,synth_cells,44881
alewife_cmt,timed_endpoints,52140
alewife_cmt,wire_length_um,3.40288e+06
alewife_cmt_veto,bench_cycles_per_word,4
alewife_cmt_veto,cell_area_um2,1.10719e+06
alewife_cmt_veto,core_area_um2,4.76314e+06
alewife_cmt_veto,die_area_um2,4.85708e+06
alewife_cmt_veto,excepted_endpoints,18140
alewife_cmt_veto,exceptions,20
alewife_cmt_veto,hold_slack_ns,0.056481
alewife_cmt_veto,max_delays_ns,8
alewife_cmt_veto,period_ns,8.695
alewife_cmt_veto,power_mw,88.3675
alewife_cmt_veto,setup_slack_ns,0.637877
alewife_cmt_veto,synth_cells,48497
alewife_cmt_veto,timed_endpoints,56448
alewife_cmt_veto,wire_length_um,4.032e+06
