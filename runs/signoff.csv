name,figure,value
xchg_slice,bench_accept_to_egress_cycles,17
xchg_slice,bench_cycles,5311
xchg_slice,bench_rows_per_kcycle,1000
xchg_slice,bench_seal_to_egress_cycles,12
xchg_slice,cell_area_um2,6256
xchg_slice,core_area_um2,26335.1
xchg_slice,die_area_um2,27083.4
xchg_slice,excepted_endpoints,0
xchg_slice,exceptions,3
xchg_slice,hold_slack_ns,0.006136
xchg_slice,period_ns,0.943
xchg_slice,power_mw,170.804
xchg_slice,setup_slack_ns,0.01087
xchg_slice,synth_cells,42704
xchg_slice,timed_endpoints,59557
xchg_slice,wire_length_um,509526
xchg_top,bench_accept_to_egress_cycles,17
xchg_top,bench_cycles,5311
xchg_top,bench_rows_per_kcycle,1000
xchg_top,bench_seal_to_egress_cycles,12
xchg_top,cell_area_um2,10421.6
xchg_top,core_area_um2,247105
xchg_top,die_area_um2,249320
xchg_top,excepted_endpoints,3442
xchg_top,exceptions,26
xchg_top,hold_slack_ns,-0.010339
xchg_top,max_delays_ns,57.943
xchg_top,period_ns,0.943
xchg_top,power_mw,734.561
xchg_top,setup_slack_ns,0.035953
xchg_top,synth_cells,57853
xchg_top,timed_endpoints,111138
xchg_top,wire_length_um,845366
