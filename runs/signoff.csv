name,figure,value
kingklip_roi,bench_track_cycles,392
kingklip_roi,cell_area_um2,9278.78
kingklip_roi,core_area_um2,115273
kingklip_roi,die_area_um2,117580
kingklip_roi,excepted_endpoints,4
kingklip_roi,exceptions,6
kingklip_roi,hold_slack_ns,0.008891
kingklip_roi,max_delays_ns,0.678
kingklip_roi,period_ns,0.678
kingklip_roi,power_mw,90.6878
kingklip_roi,setup_slack_ns,0.009382
kingklip_roi,synth_cells,42588
kingklip_roi,timed_endpoints,53210
kingklip_roi,wire_length_um,706317
kingklip_roi_compact,bench_track_cycles,392
kingklip_roi_compact,cell_area_um2,9308.89
kingklip_roi_compact,core_area_um2,76978.2
kingklip_roi_compact,die_area_um2,78513.1
kingklip_roi_compact,excepted_endpoints,4
kingklip_roi_compact,exceptions,6
kingklip_roi_compact,hold_slack_ns,0.009298
kingklip_roi_compact,max_delays_ns,0.678
kingklip_roi_compact,period_ns,0.678
kingklip_roi_compact,power_mw,97.0382
kingklip_roi_compact,setup_slack_ns,0.017382
kingklip_roi_compact,synth_cells,42588
kingklip_roi_compact,timed_endpoints,53210
kingklip_roi_compact,wire_length_um,638315
kingklip_roi_compact_fast,bench_track_cycles,392
kingklip_roi_compact_fast,cell_area_um2,9916.56
kingklip_roi_compact_fast,core_area_um2,76978.2
kingklip_roi_compact_fast,die_area_um2,78513.1
kingklip_roi_compact_fast,excepted_endpoints,4
kingklip_roi_compact_fast,exceptions,6
kingklip_roi_compact_fast,hold_slack_ns,0.010442
kingklip_roi_compact_fast,max_delays_ns,0.625
kingklip_roi_compact_fast,period_ns,0.625
kingklip_roi_compact_fast,power_mw,100.803
kingklip_roi_compact_fast,setup_slack_ns,0.008633
kingklip_roi_compact_fast,synth_cells,46120
kingklip_roi_compact_fast,timed_endpoints,54340
kingklip_roi_compact_fast,wire_length_um,663571
