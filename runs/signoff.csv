name,figure,value
cob_slice,bench_cycles_per_order,1.998
cob_slice,bench_first_report_cycles,15
cob_slice,cell_area_um2,14315.7
cob_slice,core_area_um2,73496.4
cob_slice,die_area_um2,81201.5
cob_slice,excepted_endpoints,196
cob_slice,exceptions,12
cob_slice,hold_slack_ns,0.012772
cob_slice,max_delays_ns,0.851
cob_slice,period_ns,0.851
cob_slice,power_mw,227.468
cob_slice,setup_slack_ns,0.045871
cob_slice,synth_cells,79461
cob_slice,timed_endpoints,70328
cob_slice,wire_length_um,1.18166e+06
cob_slice_reduced,bench_cycles_per_order,1.998
cob_slice_reduced,bench_first_report_cycles,15
cob_slice_reduced,cell_area_um2,14315.7
cob_slice_reduced,core_area_um2,73496.4
cob_slice_reduced,die_area_um2,74707.6
cob_slice_reduced,excepted_endpoints,196
cob_slice_reduced,exceptions,12
cob_slice_reduced,hold_slack_ns,0.012772
cob_slice_reduced,max_delays_ns,0.851
cob_slice_reduced,period_ns,0.851
cob_slice_reduced,power_mw,227.467
cob_slice_reduced,setup_slack_ns,0.045871
cob_slice_reduced,synth_cells,79461
cob_slice_reduced,timed_endpoints,70328
cob_slice_reduced,wire_length_um,1.18103e+06
