name,figure,value
kingklip_roi,bench_track_cycles,392
kingklip_roi,cell_area_um2,9209.7
kingklip_roi,core_area_um2,115273
kingklip_roi,die_area_um2,117580
kingklip_roi,excepted_endpoints,4
kingklip_roi,exceptions,6
kingklip_roi,hold_slack_ns,0.008835
kingklip_roi,max_delays_ns,0.678
kingklip_roi,period_ns,0.678
kingklip_roi,power_mw,87.8989
kingklip_roi,setup_slack_ns,0.008654
kingklip_roi,synth_cells,42659
kingklip_roi,timed_endpoints,53204
kingklip_roi,wire_length_um,676744
