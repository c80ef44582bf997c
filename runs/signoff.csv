name,figure,value
kampala_bdt,bench_cycles,280673
kampala_bdt,bench_events_held_max,3
kampala_bdt,bench_events_held_stall_10,23
kampala_bdt,bench_events_held_stall_60,21
kampala_bdt,bench_lanes,4
kampala_bdt,bench_mhits_per_s,62.57
kampala_bdt,bench_mhits_per_s_error,0.2
kampala_bdt,bench_pass_fill,1.0011
kampala_bdt,bench_rate_from_ns,244147
kampala_bdt,bench_rate_to_ns,276047
kampala_bdt,bench_traffic_from_ns,240673
kampala_bdt,bench_traffic_to_ns,279873
kampala_bdt,cell_area_um2,10285.6
kampala_bdt,core_area_um2,32949.2
kampala_bdt,die_area_um2,34566.7
kampala_bdt,excepted_endpoints,340
kampala_bdt,exceptions,13
kampala_bdt,hold_slack_ns,0.008781
kampala_bdt,max_delays_ns,1
kampala_bdt,mhits_per_s_per_lane,15.6425
kampala_bdt,period_ns,1
kampala_bdt,power_mw,59.0629
kampala_bdt,setup_slack_ns,0.098165
kampala_bdt,synth_cells,50786
kampala_bdt,timed_endpoints,61720
kampala_bdt,wire_length_um,562941
kampala_bdt_6lanes,bench_cycles,267873
kampala_bdt_6lanes,bench_events_held_max,3
kampala_bdt_6lanes,bench_events_held_stall_10,25
kampala_bdt_6lanes,bench_events_held_stall_60,26
kampala_bdt_6lanes,bench_lanes,6
kampala_bdt_6lanes,bench_mhits_per_s,93.68
kampala_bdt_6lanes,bench_mhits_per_s_error,0.44
kampala_bdt_6lanes,bench_pass_fill,0.9992
kampala_bdt_6lanes,bench_rate_from_ns,243147
kampala_bdt_6lanes,bench_rate_to_ns,264347
kampala_bdt_6lanes,bench_traffic_from_ns,240673
kampala_bdt_6lanes,bench_traffic_to_ns,267073
kampala_bdt_6lanes,cell_area_um2,11661.1
kampala_bdt_6lanes,core_area_um2,35047.1
kampala_bdt_6lanes,die_area_um2,36715.5
kampala_bdt_6lanes,excepted_endpoints,340
kampala_bdt_6lanes,exceptions,13
kampala_bdt_6lanes,hold_slack_ns,0.008827
kampala_bdt_6lanes,max_delays_ns,1
kampala_bdt_6lanes,mhits_per_s_per_lane,15.6133
kampala_bdt_6lanes,period_ns,1
kampala_bdt_6lanes,power_mw,61.8579
kampala_bdt_6lanes,setup_slack_ns,0.116283
kampala_bdt_6lanes,synth_cells,57704
kampala_bdt_6lanes,timed_endpoints,65316
kampala_bdt_6lanes,wire_length_um,746180
kampala_bdt_6lanes_1g2,bench_cycles,316554
kampala_bdt_6lanes_1g2,bench_events_held_max,3
kampala_bdt_6lanes_1g2,bench_events_held_stall_10,25
kampala_bdt_6lanes_1g2,bench_events_held_stall_60,26
kampala_bdt_6lanes_1g2,bench_lanes,6
kampala_bdt_6lanes_1g2,bench_mhits_per_s,112.84
kampala_bdt_6lanes_1g2,bench_mhits_per_s_error,0.65
kampala_bdt_6lanes_1g2,bench_pass_fill,1.0014
kampala_bdt_6lanes_1g2,bench_rate_from_ns,242746
kampala_bdt_6lanes_1g2,bench_rate_to_ns,260346
kampala_bdt_6lanes_1g2,bench_traffic_from_ns,240673
kampala_bdt_6lanes_1g2,bench_traffic_to_ns,262573
kampala_bdt_6lanes_1g2,cell_area_um2,11644
kampala_bdt_6lanes_1g2,core_area_um2,35047.1
kampala_bdt_6lanes_1g2,die_area_um2,36715.5
kampala_bdt_6lanes_1g2,excepted_endpoints,340
kampala_bdt_6lanes_1g2,exceptions,13
kampala_bdt_6lanes_1g2,hold_slack_ns,0.009197
kampala_bdt_6lanes_1g2,max_delays_ns,0.832
kampala_bdt_6lanes_1g2,mhits_per_s_per_lane,18.8067
kampala_bdt_6lanes_1g2,period_ns,0.832
kampala_bdt_6lanes_1g2,power_mw,71.0675
kampala_bdt_6lanes_1g2,setup_slack_ns,0.044303
kampala_bdt_6lanes_1g2,synth_cells,58503
kampala_bdt_6lanes_1g2,timed_endpoints,65360
kampala_bdt_6lanes_1g2,wire_length_um,693520
kampala_bdt_6lanes_1g2_eco2,bench_cycles,316554
kampala_bdt_6lanes_1g2_eco2,bench_events_held_max,3
kampala_bdt_6lanes_1g2_eco2,bench_events_held_stall_10,25
kampala_bdt_6lanes_1g2_eco2,bench_events_held_stall_60,26
kampala_bdt_6lanes_1g2_eco2,bench_lanes,6
kampala_bdt_6lanes_1g2_eco2,bench_mhits_per_s,112.84
kampala_bdt_6lanes_1g2_eco2,bench_mhits_per_s_error,0.65
kampala_bdt_6lanes_1g2_eco2,bench_pass_fill,1.0014
kampala_bdt_6lanes_1g2_eco2,bench_rate_from_ns,242746
kampala_bdt_6lanes_1g2_eco2,bench_rate_to_ns,260346
kampala_bdt_6lanes_1g2_eco2,bench_traffic_from_ns,240673
kampala_bdt_6lanes_1g2_eco2,bench_traffic_to_ns,262573
kampala_bdt_6lanes_1g2_eco2,cell_area_um2,11637.8
kampala_bdt_6lanes_1g2_eco2,core_area_um2,35047.1
kampala_bdt_6lanes_1g2_eco2,die_area_um2,36715.5
kampala_bdt_6lanes_1g2_eco2,excepted_endpoints,340
kampala_bdt_6lanes_1g2_eco2,exceptions,13
kampala_bdt_6lanes_1g2_eco2,hold_slack_ns,0.008925
kampala_bdt_6lanes_1g2_eco2,max_delays_ns,0.832
kampala_bdt_6lanes_1g2_eco2,mhits_per_s_per_lane,18.8067
kampala_bdt_6lanes_1g2_eco2,period_ns,0.832
kampala_bdt_6lanes_1g2_eco2,power_mw,70.7678
kampala_bdt_6lanes_1g2_eco2,setup_slack_ns,0.051197
kampala_bdt_6lanes_1g2_eco2,synth_cells,58358
kampala_bdt_6lanes_1g2_eco2,timed_endpoints,65368
kampala_bdt_6lanes_1g2_eco2,wire_length_um,704180
kampala_bdt_6lanes_eco1,bench_cycles,267873
kampala_bdt_6lanes_eco1,bench_events_held_max,3
kampala_bdt_6lanes_eco1,bench_events_held_stall_10,25
kampala_bdt_6lanes_eco1,bench_events_held_stall_60,26
kampala_bdt_6lanes_eco1,bench_lanes,6
kampala_bdt_6lanes_eco1,bench_mhits_per_s,93.68
kampala_bdt_6lanes_eco1,bench_mhits_per_s_error,0.44
kampala_bdt_6lanes_eco1,bench_pass_fill,0.9992
kampala_bdt_6lanes_eco1,bench_rate_from_ns,243147
kampala_bdt_6lanes_eco1,bench_rate_to_ns,264347
kampala_bdt_6lanes_eco1,bench_traffic_from_ns,240673
kampala_bdt_6lanes_eco1,bench_traffic_to_ns,267073
kampala_bdt_6lanes_eco1,cell_area_um2,11679.3
kampala_bdt_6lanes_eco1,core_area_um2,35047.1
kampala_bdt_6lanes_eco1,die_area_um2,36715.5
kampala_bdt_6lanes_eco1,excepted_endpoints,340
kampala_bdt_6lanes_eco1,exceptions,13
kampala_bdt_6lanes_eco1,hold_slack_ns,0.008826
kampala_bdt_6lanes_eco1,max_delays_ns,1
kampala_bdt_6lanes_eco1,mhits_per_s_per_lane,15.6133
kampala_bdt_6lanes_eco1,period_ns,1
kampala_bdt_6lanes_eco1,power_mw,61.8821
kampala_bdt_6lanes_eco1,setup_slack_ns,0.096357
kampala_bdt_6lanes_eco1,synth_cells,57717
kampala_bdt_6lanes_eco1,timed_endpoints,65360
kampala_bdt_6lanes_eco1,wire_length_um,752297
kampala_bdt_eco1,bench_cycles,280673
kampala_bdt_eco1,bench_events_held_max,3
kampala_bdt_eco1,bench_events_held_stall_10,23
kampala_bdt_eco1,bench_events_held_stall_60,21
kampala_bdt_eco1,bench_lanes,4
kampala_bdt_eco1,bench_mhits_per_s,62.57
kampala_bdt_eco1,bench_mhits_per_s_error,0.2
kampala_bdt_eco1,bench_pass_fill,1.0011
kampala_bdt_eco1,bench_rate_from_ns,244147
kampala_bdt_eco1,bench_rate_to_ns,276047
kampala_bdt_eco1,bench_traffic_from_ns,240673
kampala_bdt_eco1,bench_traffic_to_ns,279873
kampala_bdt_eco1,cell_area_um2,10306.2
kampala_bdt_eco1,core_area_um2,32949.2
kampala_bdt_eco1,die_area_um2,34566.7
kampala_bdt_eco1,excepted_endpoints,340
kampala_bdt_eco1,exceptions,13
kampala_bdt_eco1,hold_slack_ns,0.008784
kampala_bdt_eco1,max_delays_ns,1
kampala_bdt_eco1,mhits_per_s_per_lane,15.6425
kampala_bdt_eco1,period_ns,1
kampala_bdt_eco1,power_mw,59.0767
kampala_bdt_eco1,setup_slack_ns,0.082398
kampala_bdt_eco1,synth_cells,50884
kampala_bdt_eco1,timed_endpoints,61764
kampala_bdt_eco1,wire_length_um,567963
