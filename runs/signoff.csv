name,figure,value
foehn_roi,bench_candidate_cycles,1702
foehn_roi,bench_steady_from_ns,119985
foehn_roi,bench_steady_to_ns,179225
foehn_roi,cell_area_um2,12214.4
foehn_roi,core_area_um2,48599.2
foehn_roi,die_area_um2,50563.4
foehn_roi,excepted_endpoints,6472
foehn_roi,exceptions,16
foehn_roi,hold_slack_ns,0.005995
foehn_roi,max_delays_ns,6.943
foehn_roi,period_ns,0.943
foehn_roi,power_mw,105.392
foehn_roi,setup_slack_ns,0.028475
foehn_roi,synth_cells,72476
foehn_roi,timed_endpoints,62246
foehn_roi,wire_length_um,792414
foehn_roi_eco1,bench_candidate_cycles,1702
foehn_roi_eco1,bench_steady_from_ns,119985
foehn_roi_eco1,bench_steady_to_ns,179225
foehn_roi_eco1,cell_area_um2,12267.5
foehn_roi_eco1,core_area_um2,48599.2
foehn_roi_eco1,die_area_um2,50563.4
foehn_roi_eco1,excepted_endpoints,6610
foehn_roi_eco1,exceptions,16
foehn_roi_eco1,hold_slack_ns,0.006
foehn_roi_eco1,max_delays_ns,6.943
foehn_roi_eco1,period_ns,0.943
foehn_roi_eco1,power_mw,105.421
foehn_roi_eco1,setup_slack_ns,0.027682
foehn_roi_eco1,synth_cells,72639
foehn_roi_eco1,timed_endpoints,62420
foehn_roi_eco1,wire_length_um,800136
