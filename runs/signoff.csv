name,figure,value
zoom_channelizer,bench_lost_samples,0
zoom_channelizer,bench_output_interval_cycles,256
zoom_channelizer,cell_area_um2,1.11739e+06
zoom_channelizer,core_area_um2,3.4266e+06
zoom_channelizer,die_area_um2,3.6604e+06
zoom_channelizer,excepted_endpoints,3750
zoom_channelizer,exceptions,12
zoom_channelizer,hold_slack_ns,0.014922
zoom_channelizer,max_delays_ns,7.5
zoom_channelizer,period_ns,7.518
zoom_channelizer,power_mw,103.693
zoom_channelizer,setup_slack_ns,-0.591394
zoom_channelizer,synth_cells,107578
zoom_channelizer,timed_endpoints,38726
zoom_channelizer,wire_length_um,4.02157e+06
