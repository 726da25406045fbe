name,figure,value
fde_branch,bench_block_cycles,4608
fde_branch,cell_area_um2,259093
fde_branch,core_area_um2,1.00368e+06
fde_branch,die_area_um2,1.03504e+06
fde_branch,excepted_endpoints,2796
fde_branch,exceptions,12
fde_branch,hold_slack_ns,0.111028
fde_branch,max_delays_ns,30.8169
fde_branch,period_ns,7.2338
fde_branch,power_mw,8.68077
fde_branch,setup_slack_ns,0.338305
fde_branch,synth_cells,15941
fde_branch,timed_endpoints,8859
fde_branch,wire_length_um,866041
fde_top,bench_block_cycles,4608
fde_top,cell_area_um2,909096
fde_top,core_area_um2,6.84537e+06
fde_top,die_area_um2,6.93258e+06
fde_top,excepted_endpoints,11518
fde_top,exceptions,20
fde_top,hold_slack_ns,0.061471
fde_top,max_delays_ns,34.4338
fde_top,period_ns,7.2338
fde_top,power_mw,82.6707
fde_top,setup_slack_ns,0.121275
fde_top,synth_cells,48537
fde_top,timed_endpoints,34487
fde_top,wire_length_um,4.98e+06
