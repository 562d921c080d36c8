name,figure,value
kingklip_roi,bench_track_cycles,392
kingklip_roi,cell_area_um2,9315.86
kingklip_roi,core_area_um2,115273
kingklip_roi,die_area_um2,117580
kingklip_roi,excepted_endpoints,4
kingklip_roi,exceptions,6
kingklip_roi,hold_slack_ns,0.00822
kingklip_roi,max_delays_ns,0.678
kingklip_roi,period_ns,0.678
kingklip_roi,power_mw,105.829
kingklip_roi,setup_slack_ns,0.005804
kingklip_roi,synth_cells,43266
kingklip_roi,timed_endpoints,54726
kingklip_roi,wire_length_um,714312
