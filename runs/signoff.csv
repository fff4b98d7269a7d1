name,figure,value
arundo,bench_cycles,1.09507e+06
arundo,bench_fit_cycles,43674
arundo,bench_pixel_rate,2
arundo,cell_area_um2,1.58928e+06
arundo,core_area_um2,3.62293e+06
arundo,die_area_um2,3.70834e+06
arundo,excepted_endpoints,28323
arundo,exceptions,12
arundo,hold_slack_ns,0.099862
arundo,max_delays_ns,48.333
arundo,period_ns,8.333
arundo,power_mw,55.4325
arundo,setup_slack_ns,0.687106
arundo,synth_cells,60445
arundo,timed_endpoints,120383
arundo,wire_length_um,6.50113e+06
arundo_density,bench_cycles,1.09507e+06
arundo_density,bench_fit_cycles,43674
arundo_density,bench_pixel_rate,2
arundo_density,cell_area_um2,1.58928e+06
arundo_density,core_area_um2,3.62293e+06
arundo_density,die_area_um2,3.70834e+06
arundo_density,excepted_endpoints,28323
arundo_density,exceptions,12
arundo_density,hold_slack_ns,0.099862
arundo_density,max_delays_ns,48.333
arundo_density,period_ns,8.333
arundo_density,power_mw,55.4325
arundo_density,setup_slack_ns,0.687106
arundo_density,synth_cells,60445
arundo_density,timed_endpoints,120383
arundo_density,wire_length_um,6.50113e+06
arundo_reva1,bench_cycles,1.09507e+06
arundo_reva1,bench_fit_cycles,43674
arundo_reva1,bench_pixel_rate,2
arundo_reva1,cell_area_um2,1.58928e+06
arundo_reva1,core_area_um2,3.62293e+06
arundo_reva1,die_area_um2,3.70834e+06
arundo_reva1,excepted_endpoints,28323
arundo_reva1,exceptions,12
arundo_reva1,final_utilization_pct,61.096
arundo_reva1,hold_slack_ns,0.099902
arundo_reva1,max_delays_ns,48.333
arundo_reva1,period_ns,8.333
arundo_reva1,power_mw,55.4352
arundo_reva1,setup_slack_ns,0.683162
arundo_reva1,synth_cells,60414
arundo_reva1,timed_endpoints,120383
arundo_reva1,wire_length_um,6.50611e+06
arundo_reva1_density,bench_cycles,1.09507e+06
arundo_reva1_density,bench_fit_cycles,43674
arundo_reva1_density,bench_pixel_rate,2
arundo_reva1_density,cell_area_um2,1.58928e+06
arundo_reva1_density,core_area_um2,3.62293e+06
arundo_reva1_density,die_area_um2,3.70834e+06
arundo_reva1_density,excepted_endpoints,28323
arundo_reva1_density,exceptions,12
arundo_reva1_density,final_utilization_pct,61.096
arundo_reva1_density,hold_slack_ns,0.099902
arundo_reva1_density,max_delays_ns,48.333
arundo_reva1_density,period_ns,8.333
arundo_reva1_density,power_mw,55.4352
arundo_reva1_density,setup_slack_ns,0.683162
arundo_reva1_density,synth_cells,60414
arundo_reva1_density,timed_endpoints,120383
arundo_reva1_density,wire_length_um,6.50611e+06
arundo_revb,bench_cycles,1.09707e+06
arundo_revb,bench_fit_cycles,43866
arundo_revb,bench_pixel_rate,2
arundo_revb,cell_area_um2,1.70617e+06
arundo_revb,core_area_um2,3.62293e+06
arundo_revb,die_area_um2,3.70834e+06
arundo_revb,excepted_endpoints,31707
arundo_revb,exceptions,12
arundo_revb,final_utilization_pct,64.8868
arundo_revb,hold_slack_ns,0.083634
arundo_revb,max_delays_ns,48.333
arundo_revb,period_ns,8.333
arundo_revb,power_mw,45.8641
arundo_revb,setup_slack_ns,1.00978
arundo_revb,synth_cells,66587
arundo_revb,timed_endpoints,128970
arundo_revb,wire_length_um,6.81359e+06
arundo_revb_140,bench_cycles,1.09707e+06
arundo_revb_140,bench_fit_cycles,43866
arundo_revb_140,bench_pixel_rate,2
arundo_revb_140,cell_area_um2,1.71596e+06
arundo_revb_140,core_area_um2,3.62293e+06
arundo_revb_140,die_area_um2,3.70834e+06
arundo_revb_140,excepted_endpoints,31862
arundo_revb_140,exceptions,12
arundo_revb_140,final_utilization_pct,66.0896
arundo_revb_140,hold_slack_ns,0.097198
arundo_revb_140,max_delays_ns,77.142
arundo_revb_140,period_ns,7.142
arundo_revb_140,power_mw,53.8918
arundo_revb_140,setup_slack_ns,0.383561
arundo_revb_140,synth_cells,66818
arundo_revb_140,timed_endpoints,129350
arundo_revb_140,wire_length_um,6.48151e+06
arundo_revb_140_density,bench_cycles,1.09707e+06
arundo_revb_140_density,bench_fit_cycles,43866
arundo_revb_140_density,bench_pixel_rate,2
arundo_revb_140_density,cell_area_um2,1.71596e+06
arundo_revb_140_density,core_area_um2,3.62293e+06
arundo_revb_140_density,die_area_um2,3.70834e+06
arundo_revb_140_density,excepted_endpoints,31862
arundo_revb_140_density,exceptions,12
arundo_revb_140_density,final_utilization_pct,65.9658
arundo_revb_140_density,hold_slack_ns,0.097198
arundo_revb_140_density,max_delays_ns,77.142
arundo_revb_140_density,period_ns,7.142
arundo_revb_140_density,power_mw,53.8918
arundo_revb_140_density,setup_slack_ns,0.383561
arundo_revb_140_density,synth_cells,66818
arundo_revb_140_density,timed_endpoints,129350
arundo_revb_140_density,wire_length_um,6.48151e+06
arundo_revb_density,bench_cycles,1.09707e+06
arundo_revb_density,bench_fit_cycles,43866
arundo_revb_density,bench_pixel_rate,2
arundo_revb_density,cell_area_um2,1.70617e+06
arundo_revb_density,core_area_um2,3.62293e+06
arundo_revb_density,die_area_um2,3.70834e+06
arundo_revb_density,excepted_endpoints,31707
arundo_revb_density,exceptions,12
arundo_revb_density,final_utilization_pct,65.5897
arundo_revb_density,hold_slack_ns,0.083634
arundo_revb_density,max_delays_ns,48.333
arundo_revb_density,period_ns,8.333
arundo_revb_density,power_mw,45.8641
arundo_revb_density,setup_slack_ns,1.00978
arundo_revb_density,synth_cells,66587
arundo_revb_density,timed_endpoints,128970
arundo_revb_density,wire_length_um,6.81359e+06
