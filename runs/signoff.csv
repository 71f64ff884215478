name,figure,value
dvdec,bench_segment_cycles,581
dvdec,bench_spill_hop_cycles,1
dvdec,cell_area_um2,1.68691e+06
dvdec,core_area_um2,3.57294e+06
dvdec,die_area_um2,3.65783e+06
dvdec,excepted_endpoints,24952
dvdec,exceptions,10
dvdec,hold_slack_ns,0.048337
dvdec,max_delays_ns,41
dvdec,period_ns,7
dvdec,power_mw,142.55
dvdec,setup_slack_ns,0.04361
dvdec,synth_cells,68350
dvdec,timed_endpoints,76944
dvdec,wire_length_um,5.99284e+06
