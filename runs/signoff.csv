name,figure,value
fde_branch,bench_block_cycles,4608
fde_branch,cell_area_um2,234780
fde_branch,core_area_um2,968940
fde_branch,die_area_um2,999763
fde_branch,excepted_endpoints,2636
fde_branch,exceptions,10
fde_branch,hold_slack_ns,0.081822
fde_branch,max_delays_ns,30.8169
fde_branch,period_ns,7.2338
fde_branch,power_mw,8.30499
fde_branch,setup_slack_ns,0.244277
fde_branch,synth_cells,15173
fde_branch,timed_endpoints,8225
fde_branch,wire_length_um,752422
fde_top,bench_block_cycles,4608
fde_top,cell_area_um2,843865
fde_top,core_area_um2,6.56488e+06
fde_top,die_area_um2,6.65019e+06
fde_top,excepted_endpoints,11012
fde_top,exceptions,20
fde_top,hold_slack_ns,0.100852
fde_top,max_delays_ns,34.4338
fde_top,period_ns,7.2338
fde_top,power_mw,80.2604
fde_top,setup_slack_ns,0.083274
fde_top,synth_cells,46400
fde_top,timed_endpoints,32565
fde_top,wire_length_um,4.49886e+06
