name,figure,value
drx_tile,bench_coil_in_msps,374.998
drx_tile,bench_coil_out_msps,5
drx_tile,bench_event_latency_cycles,7
drx_tile,bench_lost_words,0
drx_tile,bench_sample_latency_cycles,22
drx_tile,cell_area_um2,5255.7
drx_tile,core_area_um2,7185.02
drx_tile,die_area_um2,7579.27
drx_tile,excepted_endpoints,0
drx_tile,exceptions,3
drx_tile,hold_slack_ns,0.008811
drx_tile,period_ns,0.66667
drx_tile,power_mw,16.7461
drx_tile,setup_slack_ns,0.033596
drx_tile,synth_cells,22736
drx_tile,timed_endpoints,46730
drx_tile,wire_length_um,107687
drx_top,bench_coil_in_msps,374.998
drx_top,bench_coil_out_msps,5
drx_top,bench_event_latency_cycles,7
drx_top,bench_loss_count_cycles,3
drx_top,bench_lost_words,0
drx_top,bench_sample_latency_cycles,22
drx_top,cell_area_um2,6062.16
drx_top,core_area_um2,199286
drx_top,die_area_um2,202135
drx_top,excepted_endpoints,544
drx_top,exceptions,8
drx_top,hold_slack_ns,0.010099
drx_top,max_delays_ns,10.6667
drx_top,period_ns,0.66667
drx_top,power_mw,327.742
drx_top,setup_slack_ns,0.00323
drx_top,synth_cells,24404
drx_top,timed_endpoints,52687
drx_top,wire_length_um,680190
