name,figure,value
kerrera_rdp,bench_cycles,36431
kerrera_rdp,bench_line_bits_per_cycle,12
kerrera_rdp,cell_area_um2,1.18267e+06
kerrera_rdp,core_area_um2,5.17743e+06
kerrera_rdp,die_area_um2,5.28385e+06
kerrera_rdp,excepted_endpoints,11042
kerrera_rdp,exceptions,10
kerrera_rdp,hold_slack_ns,0.046777
kerrera_rdp,max_delays_ns,48.331
kerrera_rdp,period_ns,8.331
kerrera_rdp,power_mw,97.4343
kerrera_rdp,setup_slack_ns,0.042035
kerrera_rdp,synth_cells,53326
kerrera_rdp,timed_endpoints,40250
kerrera_rdp,wire_length_um,4.80029e+06
kerrera_rdp_eco,bench_cycles,36431
kerrera_rdp_eco,bench_line_bits_per_cycle,12
kerrera_rdp_eco,cell_area_um2,1.19255e+06
kerrera_rdp_eco,core_area_um2,5.17743e+06
kerrera_rdp_eco,die_area_um2,5.28385e+06
kerrera_rdp_eco,excepted_endpoints,11052
kerrera_rdp_eco,exceptions,10
kerrera_rdp_eco,hold_slack_ns,0.017366
kerrera_rdp_eco,max_delays_ns,48.331
kerrera_rdp_eco,period_ns,8.331
kerrera_rdp_eco,power_mw,97.7465
kerrera_rdp_eco,setup_slack_ns,0.18241
kerrera_rdp_eco,synth_cells,53326
kerrera_rdp_eco,timed_endpoints,40255
kerrera_rdp_eco,wire_length_um,4.80936e+06
