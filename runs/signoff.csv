name,figure,value
zoom_channelizer,bench_lost_samples,0
zoom_channelizer,bench_output_interval_cycles,256
zoom_channelizer,cell_area_um2,1.13653e+06
zoom_channelizer,core_area_um2,3.4266e+06
zoom_channelizer,die_area_um2,3.6604e+06
zoom_channelizer,die_aspect,1.57738
zoom_channelizer,excepted_endpoints,3468
zoom_channelizer,exceptions,10
zoom_channelizer,hold_slack_ns,0.024443
zoom_channelizer,max_delays_ns,7.5
zoom_channelizer,period_ns,7.518
zoom_channelizer,power_mw,108.136
zoom_channelizer,setup_slack_ns,0.058807
zoom_channelizer,synth_cells,107467
zoom_channelizer,timed_endpoints,38761
zoom_channelizer,wire_length_um,4.04397e+06
zoom_channelizer_1_1,bench_lost_samples,0
zoom_channelizer_1_1,bench_output_interval_cycles,256
zoom_channelizer_1_1,cell_area_um2,1.1213e+06
zoom_channelizer_1_1,core_area_um2,3.4266e+06
zoom_channelizer_1_1,die_area_um2,3.6604e+06
zoom_channelizer_1_1,die_aspect,1.57738
zoom_channelizer_1_1,excepted_endpoints,3623
zoom_channelizer_1_1,exceptions,12
zoom_channelizer_1_1,hold_slack_ns,0.046511
zoom_channelizer_1_1,max_delays_ns,7.5
zoom_channelizer_1_1,period_ns,7.518
zoom_channelizer_1_1,power_mw,103.944
zoom_channelizer_1_1,setup_slack_ns,0.045151
zoom_channelizer_1_1,synth_cells,107642
zoom_channelizer_1_1,timed_endpoints,38750
zoom_channelizer_1_1,wire_length_um,3.99862e+06
