name,figure,value
dvdec,bench_segment_cycles,581
dvdec,bench_spill_hop_cycles,1
dvdec,cell_area_um2,1.71558e+06
dvdec,core_area_um2,3.57294e+06
dvdec,die_area_um2,3.65783e+06
dvdec,excepted_endpoints,24952
dvdec,exceptions,10
dvdec,hold_slack_ns,0.049893
dvdec,max_delays_ns,41
dvdec,period_ns,7
dvdec,power_mw,144.999
dvdec,setup_slack_ns,-0.279713
dvdec,synth_cells,68285
dvdec,timed_endpoints,76861
dvdec,wire_length_um,6.4352e+06
