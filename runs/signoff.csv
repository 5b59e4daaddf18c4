name,figure,value
watton_sf,bench_cycles_per_crossing,3
watton_sf,bench_hit_to_stub_clocks,15.343
watton_sf,cell_area_um2,861677
watton_sf,core_area_um2,3.19265e+06
watton_sf,die_area_um2,6.1504e+06
watton_sf,excepted_endpoints,1108
watton_sf,exceptions,18
watton_sf,hold_slack_ns,0.062203
watton_sf,max_delays_ns,8.333
watton_sf,period_ns,8.333
watton_sf,power_mw,42.3794
watton_sf,setup_slack_ns,0.190855
watton_sf,synth_cells,40160
watton_sf,timed_endpoints,69920
watton_sf,wire_length_um,3.79247e+06
watton_sf-eco,bench_cycles_per_crossing,3
watton_sf-eco,bench_hit_to_stub_clocks,15.343
watton_sf-eco,cell_area_um2,861677
watton_sf-eco,core_area_um2,3.19265e+06
watton_sf-eco,die_area_um2,6.1504e+06
watton_sf-eco,excepted_endpoints,1108
watton_sf-eco,exceptions,18
watton_sf-eco,hold_slack_ns,0.062203
watton_sf-eco,max_delays_ns,8.333
watton_sf-eco,period_ns,8.333
watton_sf-eco,power_mw,42.3798
watton_sf-eco,setup_slack_ns,0.190855
watton_sf-eco,synth_cells,40186
watton_sf-eco,timed_endpoints,69920
watton_sf-eco,wire_length_um,3.79358e+06
