name,figure,value
fdp_slice-a0,bench_ingress_latency_cycles,10
fdp_slice-a0,bench_mreq_per_kcycle,1000
fdp_slice-a0,bench_one_slice_mreq_per_kcycle,766
fdp_slice-a0,bench_one_slice_read_cpl_per_kcycle,281
fdp_slice-a0,cell_area_um2,10138.7
fdp_slice-a0,core_area_um2,24676.6
fdp_slice-a0,die_area_um2,25400.7
fdp_slice-a0,excepted_endpoints,3548
fdp_slice-a0,exceptions,6
fdp_slice-a0,hold_slack_ns,0.007754
fdp_slice-a0,max_delays_ns,10
fdp_slice-a0,period_ns,1
fdp_slice-a0,power_mw,44.1322
fdp_slice-a0,setup_slack_ns,0.011108
fdp_slice-a0,synth_cells,50285
fdp_slice-a0,timed_endpoints,58060
fdp_slice-a0,wire_length_um,533157
fdp_slice-a1,bench_ingress_latency_cycles,10
fdp_slice-a1,bench_mreq_per_kcycle,1000
fdp_slice-a1,bench_one_slice_mreq_per_kcycle,766
fdp_slice-a1,bench_one_slice_read_cpl_per_kcycle,281
fdp_slice-a1,cell_area_um2,10180.4
fdp_slice-a1,core_area_um2,24676.6
fdp_slice-a1,die_area_um2,25400.7
fdp_slice-a1,eco_changed_pct,1.02166
fdp_slice-a1,excepted_endpoints,3550
fdp_slice-a1,exceptions,6
fdp_slice-a1,hold_slack_ns,0.002029
fdp_slice-a1,max_delays_ns,10
fdp_slice-a1,period_ns,1
fdp_slice-a1,power_mw,44.1466
fdp_slice-a1,setup_slack_ns,0.016452
fdp_slice-a1,synth_cells,50285
fdp_slice-a1,timed_endpoints,58061
fdp_slice-a1,wire_length_um,534355
