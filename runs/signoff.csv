name,figure,value
arundo,bench_cycles,1.09482e+06
arundo,bench_fit_cycles,43674
arundo,bench_pixel_rate,2
arundo,cell_area_um2,1.49244e+06
arundo,core_area_um2,3.62293e+06
arundo,die_area_um2,3.70834e+06
arundo,excepted_endpoints,26400
arundo,exceptions,12
arundo,hold_slack_ns,0.084528
arundo,max_delays_ns,8.333
arundo,period_ns,8.333
arundo,power_mw,51.2932
arundo,setup_slack_ns,0.509468
arundo,synth_cells,60445
arundo,timed_endpoints,105412
arundo,wire_length_um,6.44817e+06
