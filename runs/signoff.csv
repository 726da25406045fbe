name,figure,value
fde_branch,bench_block_cycles,4608
fde_branch,cell_area_um2,256235
fde_branch,core_area_um2,1.00368e+06
fde_branch,die_area_um2,1.03504e+06
fde_branch,excepted_endpoints,2796
fde_branch,exceptions,12
fde_branch,hold_slack_ns,0.111763
fde_branch,max_delays_ns,30.8169
fde_branch,period_ns,7.2338
fde_branch,power_mw,8.65261
fde_branch,setup_slack_ns,0.290458
fde_branch,synth_cells,15941
fde_branch,timed_endpoints,8859
fde_branch,wire_length_um,880389
fde_top,bench_block_cycles,4608
fde_top,cell_area_um2,899220
fde_top,core_area_um2,6.84537e+06
fde_top,die_area_um2,6.93258e+06
fde_top,excepted_endpoints,11518
fde_top,exceptions,20
fde_top,hold_slack_ns,0.132391
fde_top,max_delays_ns,34.4338
fde_top,period_ns,7.2338
fde_top,power_mw,81.5331
fde_top,setup_slack_ns,0.164348
fde_top,synth_cells,48537
fde_top,timed_endpoints,34487
fde_top,wire_length_um,4.95032e+06
