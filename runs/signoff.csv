name,figure,value
szeged_rect,bench_line_cycles,640
szeged_rect,bench_line_latency,14
szeged_rect,cell_area_um2,908466
szeged_rect,core_area_um2,5.10464e+06
szeged_rect,die_area_um2,5.20589e+06
szeged_rect,excepted_endpoints,12694
szeged_rect,exceptions,8
szeged_rect,hold_slack_ns,0.028571
szeged_rect,max_delays_ns,51.76
szeged_rect,period_ns,11.76
szeged_rect,power_mw,21.4999
szeged_rect,setup_slack_ns,0.284409
szeged_rect,synth_cells,87510
szeged_rect,timed_endpoints,38664
szeged_rect,wire_length_um,3.55229e+06
szeged_rect_eco1,bench_line_cycles,640
szeged_rect_eco1,bench_line_latency,14
szeged_rect_eco1,cell_area_um2,931435
szeged_rect_eco1,core_area_um2,5.10464e+06
szeged_rect_eco1,die_area_um2,5.20589e+06
szeged_rect_eco1,excepted_endpoints,11644
szeged_rect_eco1,exceptions,8
szeged_rect_eco1,hold_slack_ns,0.048928
szeged_rect_eco1,max_delays_ns,51.76
szeged_rect_eco1,period_ns,11.76
szeged_rect_eco1,power_mw,36.0926
szeged_rect_eco1,setup_slack_ns,0.146594
szeged_rect_eco1,synth_cells,91219
szeged_rect_eco1,timed_endpoints,35782
szeged_rect_eco1,wire_length_um,3.48603e+06
