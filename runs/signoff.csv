name,figure,value
cob_slice,bench_cycles_per_order,1.994
cob_slice,bench_first_report_cycles,15
cob_slice,cell_area_um2,12879.1
cob_slice,core_area_um2,79950
cob_slice,die_area_um2,81201.5
cob_slice,excepted_endpoints,196
cob_slice,exceptions,12
cob_slice,hold_slack_ns,0.008563
cob_slice,max_delays_ns,0.851
cob_slice,period_ns,0.851
cob_slice,power_mw,218.077
cob_slice,setup_slack_ns,0.055372
cob_slice,synth_cells,72286
cob_slice,timed_endpoints,64478
cob_slice,wire_length_um,1.02647e+06
