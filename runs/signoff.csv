name,figure,value
bilene_bsr,bench_big_slice_bytes_per_cycle,13.831
bilene_bsr,bench_cycles,22190
bilene_bsr,bench_payload_bytes_per_cycle,12.21
bilene_bsr,bench_window_end_ns,23161.8
bilene_bsr,bench_window_start_ns,156.095
bilene_bsr,cell_area_um2,10906.6
bilene_bsr,core_area_um2,40827.1
bilene_bsr,die_area_um2,42627.6
bilene_bsr,excepted_endpoints,7806
bilene_bsr,exceptions,12
bilene_bsr,hold_slack_ns,0.008093
bilene_bsr,max_delays_ns,1
bilene_bsr,period_ns,1.111
bilene_bsr,power_mw,109.17
bilene_bsr,setup_slack_ns,0.005989
bilene_bsr,synth_cells,75814
bilene_bsr,timed_endpoints,45118
bilene_bsr,wire_length_um,711434
