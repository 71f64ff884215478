name,figure,value
dvdec,bench_segment_cycles,581
dvdec,bench_spill_hop_cycles,1
dvdec,cell_area_um2,1.7235e+06
dvdec,core_area_um2,3.57294e+06
dvdec,die_area_um2,3.65783e+06
dvdec,excepted_endpoints,24956
dvdec,exceptions,10
dvdec,hold_slack_ns,0.049109
dvdec,max_delays_ns,41
dvdec,period_ns,7
dvdec,power_mw,145.937
dvdec,setup_slack_ns,-0.455169
dvdec,synth_cells,68350
dvdec,timed_endpoints,76946
dvdec,wire_length_um,6.50819e+06
