name,figure,value
jute_rsp,bench_clutter_latency,6
jute_rsp,bench_gap_cycles,3424
jute_rsp,bench_lanes,2
jute_rsp,bench_snapshot_cycles,8192
jute_rsp,cell_area_um2,735612
jute_rsp,core_area_um2,2.15476e+06
jute_rsp,die_area_um2,2.22078e+06
jute_rsp,excepted_endpoints,20
jute_rsp,exceptions,7
jute_rsp,hold_slack_ns,0.029974
jute_rsp,max_delays_ns,8.695
jute_rsp,period_ns,8.695
jute_rsp,power_mw,14.4643
jute_rsp,setup_slack_ns,0.143019
jute_rsp,snapshot_lane_cycles,16384
jute_rsp,synth_cells,46985
jute_rsp,timed_endpoints,25644
jute_rsp,wire_length_um,2.41754e+06
jute_rsp-eco1,bench_clutter_latency,6
jute_rsp-eco1,bench_gap_cycles,3424
jute_rsp-eco1,bench_lanes,2
jute_rsp-eco1,bench_snapshot_cycles,8192
jute_rsp-eco1,cell_area_um2,794379
jute_rsp-eco1,core_area_um2,2.15476e+06
jute_rsp-eco1,die_area_um2,2.22078e+06
jute_rsp-eco1,excepted_endpoints,20
jute_rsp-eco1,exceptions,7
jute_rsp-eco1,hold_slack_ns,0.071643
jute_rsp-eco1,max_delays_ns,8.695
jute_rsp-eco1,period_ns,8.695
jute_rsp-eco1,power_mw,15.1742
jute_rsp-eco1,setup_slack_ns,0.018581
jute_rsp-eco1,snapshot_lane_cycles,16384
jute_rsp-eco1,synth_cells,47351
jute_rsp-eco1,timed_endpoints,25612
jute_rsp-eco1,wire_length_um,2.38014e+06
