name,figure,value
sf_bank,bench_bank_lookups_per_kcycle,500
sf_bank,bench_lookups_per_kcycle,1000
sf_bank,bench_workload_end_ns,29998
sf_bank,bench_workload_start_ns,21031
sf_bank,cell_area_um2,3699.18
sf_bank,core_area_um2,21737.7
sf_bank,die_area_um2,22152
sf_bank,excepted_endpoints,0
sf_bank,exceptions,4
sf_bank,hold_slack_ns,0.006871
sf_bank,period_ns,1.111
sf_bank,power_mw,35.2076
sf_bank,setup_slack_ns,0.002539
sf_bank,synth_cells,20518
sf_bank,timed_endpoints,16432
sf_bank,wire_length_um,217443
sf_remap,bench_bank_lookups_per_kcycle,500
sf_remap,bench_lookups_per_kcycle,1000
sf_remap,bench_workload_end_ns,29998
sf_remap,bench_workload_start_ns,21031
sf_remap,cell_area_um2,2549.53
sf_remap,core_area_um2,4583.31
sf_remap,die_area_um2,4740
sf_remap,excepted_endpoints,3630
sf_remap,exceptions,6
sf_remap,hold_slack_ns,0.008357
sf_remap,multicycles,3
sf_remap,period_ns,1.111
sf_remap,power_mw,1.80211
sf_remap,setup_slack_ns,0.030499
sf_remap,synth_cells,17992
sf_remap,timed_endpoints,8274
sf_remap,wire_length_um,127130
sf_remap_respin,bench_bank_lookups_per_kcycle,500
sf_remap_respin,bench_lookups_per_kcycle,1000
sf_remap_respin,bench_workload_end_ns,29998
sf_remap_respin,bench_workload_start_ns,21031
sf_remap_respin,cell_area_um2,2549.53
sf_remap_respin,core_area_um2,4583.31
sf_remap_respin,die_area_um2,4740
sf_remap_respin,excepted_endpoints,3630
sf_remap_respin,exceptions,6
sf_remap_respin,hold_slack_ns,0.008381
sf_remap_respin,multicycles,3
sf_remap_respin,period_ns,1.111
sf_remap_respin,power_mw,1.8038
sf_remap_respin,setup_slack_ns,0.028648
sf_remap_respin,synth_cells,18077
sf_remap_respin,timed_endpoints,8274
sf_remap_respin,wire_length_um,128068
sf_slice,bench_bank_lookups_per_kcycle,500
sf_slice,bench_lookups_per_kcycle,1000
sf_slice,bench_workload_end_ns,29998
sf_slice,bench_workload_start_ns,21031
sf_slice,cell_area_um2,3218.32
sf_slice,core_area_um2,125446
sf_slice,die_area_um2,125637
sf_slice,excepted_endpoints,1402
sf_slice,exceptions,28
sf_slice,hold_slack_ns,0.005058
sf_slice,max_delays_ns,11.111
sf_slice,multicycles,3
sf_slice,period_ns,1.111
sf_slice,power_mw,146.45
sf_slice,setup_slack_ns,0.028117
sf_slice,synth_cells,13827
sf_slice,timed_endpoints,20008
sf_slice,wire_length_um,288014
sf_slice_respin,bench_bank_lookups_per_kcycle,500
sf_slice_respin,bench_lookups_per_kcycle,1000
sf_slice_respin,bench_workload_end_ns,29998
sf_slice_respin,bench_workload_start_ns,21031
sf_slice_respin,cell_area_um2,3218.32
sf_slice_respin,core_area_um2,125446
sf_slice_respin,die_area_um2,125637
sf_slice_respin,excepted_endpoints,1402
sf_slice_respin,exceptions,28
sf_slice_respin,hold_slack_ns,0.005058
sf_slice_respin,max_delays_ns,11.111
sf_slice_respin,multicycles,3
sf_slice_respin,period_ns,1.111
sf_slice_respin,power_mw,146.452
sf_slice_respin,setup_slack_ns,0.011678
sf_slice_respin,synth_cells,13742
sf_slice_respin,timed_endpoints,20008
sf_slice_respin,wire_length_um,288297
