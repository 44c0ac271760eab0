name,figure,value
drx_tile,bench_coil_in_msps,374.998
drx_tile,bench_coil_out_msps,5
drx_tile,bench_event_latency_cycles,7
drx_tile,bench_lost_words,0
drx_tile,bench_sample_latency_cycles,22
drx_tile,cell_area_um2,5255.43
drx_tile,core_area_um2,7295.31
drx_tile,die_area_um2,7692.7
drx_tile,excepted_endpoints,0
drx_tile,exceptions,3
drx_tile,hold_slack_ns,0.008785
drx_tile,period_ns,0.66667
drx_tile,power_mw,17.8354
drx_tile,setup_slack_ns,0.027118
drx_tile,synth_cells,25787
drx_tile,timed_endpoints,46469
drx_tile,wire_length_um,105078
drx_top,bench_coil_in_msps,374.998
drx_top,bench_coil_out_msps,5
drx_top,bench_event_latency_cycles,7
drx_top,bench_lost_words,0
drx_top,bench_sample_latency_cycles,22
drx_top,cell_area_um2,5772.92
drx_top,core_area_um2,201724
drx_top,die_area_um2,204590
drx_top,excepted_endpoints,544
drx_top,exceptions,9
drx_top,hold_slack_ns,0.003836
drx_top,max_delays_ns,10.6667
drx_top,period_ns,0.66667
drx_top,power_mw,383.977
drx_top,setup_slack_ns,0.005643
drx_top,synth_cells,24353
drx_top,timed_endpoints,43710
drx_top,wire_length_um,697348
