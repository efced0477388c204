name,figure,value
alewife_cmt,bench_cycles_per_word,4
alewife_cmt,cell_area_um2,952509
alewife_cmt,core_area_um2,4.76314e+06
alewife_cmt,die_area_um2,4.85708e+06
alewife_cmt,excepted_endpoints,16704
alewife_cmt,exceptions,20
alewife_cmt,hold_slack_ns,0.082545
alewife_cmt,max_delays_ns,8
alewife_cmt,period_ns,8.695
alewife_cmt,power_mw,80.8106
alewife_cmt,setup_slack_ns,1.66486
alewife_cmt,synth_cells,44881
alewife_cmt,timed_endpoints,51884
alewife_cmt,wire_length_um,3.01832e+06
