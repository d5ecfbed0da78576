name,figure,value
jute_rsp,bench_clutter_latency,6
jute_rsp,bench_gap_cycles,3424
jute_rsp,bench_lanes,2
jute_rsp,bench_snapshot_cycles,8192
jute_rsp,cell_area_um2,793600
jute_rsp,core_area_um2,2.15476e+06
jute_rsp,die_area_um2,2.22078e+06
jute_rsp,excepted_endpoints,20
jute_rsp,exceptions,7
jute_rsp,hold_slack_ns,0.071516
jute_rsp,max_delays_ns,8.695
jute_rsp,period_ns,8.695
jute_rsp,power_mw,15.1572
jute_rsp,setup_slack_ns,0.020956
jute_rsp,snapshot_lane_cycles,16384
jute_rsp,synth_cells,46949
jute_rsp,timed_endpoints,25584
jute_rsp,wire_length_um,2.37054e+06
