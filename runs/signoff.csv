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
bilene_bsr_v2,bench_big_slice_bytes_per_cycle,15.196
bilene_bsr_v2,bench_cycles,18113
bilene_bsr_v2,bench_payload_bytes_per_cycle,15.203
bilene_bsr_v2,bench_window_end_ns,18632.8
bilene_bsr_v2,bench_window_start_ns,156.095
bilene_bsr_v2,cell_area_um2,15780.3
bilene_bsr_v2,core_area_um2,48653.5
bilene_bsr_v2,die_area_um2,50617.2
bilene_bsr_v2,excepted_endpoints,8430
bilene_bsr_v2,exceptions,12
bilene_bsr_v2,hold_slack_ns,-0.020378
bilene_bsr_v2,max_delays_ns,1
bilene_bsr_v2,period_ns,1.111
bilene_bsr_v2,power_mw,122.095
bilene_bsr_v2,setup_slack_ns,-0.005786
bilene_bsr_v2,synth_cells,112698
bilene_bsr_v2,timed_endpoints,61828
bilene_bsr_v2,wire_length_um,1.17078e+06
