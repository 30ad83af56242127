name,figure,value
xchg_slice,bench_cycles,5364
xchg_slice,bench_rows_per_kcycle,1000
xchg_slice,bench_seal_to_egress_cycles,17
xchg_slice,cell_area_um2,6559.44
xchg_slice,core_area_um2,26335.1
xchg_slice,die_area_um2,27083.4
xchg_slice,excepted_endpoints,0
xchg_slice,exceptions,3
xchg_slice,hold_slack_ns,0.006948
xchg_slice,period_ns,0.943
xchg_slice,power_mw,171.274
xchg_slice,setup_slack_ns,-0.060936
xchg_slice,synth_cells,42837
xchg_slice,timed_endpoints,59557
xchg_slice,wire_length_um,464796
