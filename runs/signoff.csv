name,figure,value
dvdec,bench_segment_cycles,577
dvdec,bench_spill_hop_cycles,1
dvdec,cell_area_um2,1.70725e+06
dvdec,core_area_um2,3.57294e+06
dvdec,die_area_um2,3.65783e+06
dvdec,excepted_endpoints,25186
dvdec,exceptions,10
dvdec,hold_slack_ns,0.051253
dvdec,max_delays_ns,41
dvdec,period_ns,7
dvdec,power_mw,144.485
dvdec,setup_slack_ns,-0.534902
dvdec,synth_cells,67876
dvdec,timed_endpoints,76836
dvdec,wire_length_um,6.31875e+06
