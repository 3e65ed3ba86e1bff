name,figure,value
nantahala_dql,bench_cycles,5610
nantahala_dql,bench_descriptors_beyond_credit,1
nantahala_dql,bench_fill_beats_during_transposed_int8,118
nantahala_dql,bench_fill_credit1_window_beats,6
nantahala_dql,bench_fill_credit4_window_beats,12
nantahala_dql,bench_first_row_latency_align0_cycles,9
nantahala_dql,bench_first_row_latency_align1_cycles,9
nantahala_dql,bench_first_row_latency_align2_cycles,9
nantahala_dql,bench_first_row_latency_align3_cycles,9
nantahala_dql,bench_first_row_latency_cycles,9
nantahala_dql,bench_old_or_new_lines_new,112
nantahala_dql,bench_old_or_new_lines_old,250
nantahala_dql,bench_old_or_new_pairs_new,24
nantahala_dql,bench_old_or_new_pairs_old,120
nantahala_dql,bench_rows_checked,3317
nantahala_dql,bench_sustained_end_ns,4950
nantahala_dql,bench_sustained_interval_pct,100
nantahala_dql,bench_sustained_max_gap_cycles,0
nantahala_dql,bench_sustained_rows,3035
nantahala_dql,bench_sustained_start_ns,2103
nantahala_dql,bench_tile_switch_idle_cycles,0
nantahala_dql,bench_untransposed_to_transposed_idle_cycles,0
nantahala_dql,cell_area_um2,9841.11
nantahala_dql,core_area_um2,31513.6
nantahala_dql,die_area_um2,33097.5
nantahala_dql,excepted_endpoints,1448
nantahala_dql,exceptions,11
nantahala_dql,hold_slack_ns,0.005223
nantahala_dql,max_delays_ns,10.9375
nantahala_dql,period_ns,0.9375
nantahala_dql,power_mw,55.6889
nantahala_dql,setup_slack_ns,0.006405
nantahala_dql,synth_cells,50877
nantahala_dql,timed_endpoints,69117
nantahala_dql,wire_length_um,456316
nantahala_dql_1066,bench_cycles,5610
nantahala_dql_1066,bench_descriptors_beyond_credit,1
nantahala_dql_1066,bench_fill_beats_during_transposed_int8,118
nantahala_dql_1066,bench_fill_credit1_window_beats,6
nantahala_dql_1066,bench_fill_credit4_window_beats,12
nantahala_dql_1066,bench_first_row_latency_align0_cycles,9
nantahala_dql_1066,bench_first_row_latency_align1_cycles,9
nantahala_dql_1066,bench_first_row_latency_align2_cycles,9
nantahala_dql_1066,bench_first_row_latency_align3_cycles,9
nantahala_dql_1066,bench_first_row_latency_cycles,9
nantahala_dql_1066,bench_old_or_new_lines_new,112
nantahala_dql_1066,bench_old_or_new_lines_old,250
nantahala_dql_1066,bench_old_or_new_pairs_new,24
nantahala_dql_1066,bench_old_or_new_pairs_old,120
nantahala_dql_1066,bench_rows_checked,3317
nantahala_dql_1066,bench_sustained_end_ns,4950
nantahala_dql_1066,bench_sustained_interval_pct,100
nantahala_dql_1066,bench_sustained_max_gap_cycles,0
nantahala_dql_1066,bench_sustained_rows,3035
nantahala_dql_1066,bench_sustained_start_ns,2103
nantahala_dql_1066,bench_tile_switch_idle_cycles,0
nantahala_dql_1066,bench_untransposed_to_transposed_idle_cycles,0
nantahala_dql_1066,cell_area_um2,10312.9
nantahala_dql_1066,core_area_um2,31513.6
nantahala_dql_1066,die_area_um2,33097.5
nantahala_dql_1066,excepted_endpoints,1520
nantahala_dql_1066,exceptions,11
nantahala_dql_1066,hold_slack_ns,0.005206
nantahala_dql_1066,max_delays_ns,10.9375
nantahala_dql_1066,period_ns,0.9375
nantahala_dql_1066,power_mw,56.0688
nantahala_dql_1066,setup_slack_ns,0.005821
nantahala_dql_1066,synth_cells,53900
nantahala_dql_1066,timed_endpoints,69937
nantahala_dql_1066,wire_length_um,459376
nantahala_dql_1200,bench_cycles,5643
nantahala_dql_1200,bench_descriptors_beyond_credit,1
nantahala_dql_1200,bench_fill_beats_during_transposed_int8,118
nantahala_dql_1200,bench_fill_credit1_window_beats,6
nantahala_dql_1200,bench_fill_credit4_window_beats,12
nantahala_dql_1200,bench_first_row_latency_align0_cycles,9
nantahala_dql_1200,bench_first_row_latency_align1_cycles,9
nantahala_dql_1200,bench_first_row_latency_align2_cycles,9
nantahala_dql_1200,bench_first_row_latency_align3_cycles,9
nantahala_dql_1200,bench_first_row_latency_cycles,9
nantahala_dql_1200,bench_old_or_new_lines_new,105
nantahala_dql_1200,bench_old_or_new_lines_old,257
nantahala_dql_1200,bench_old_or_new_pairs_new,20
nantahala_dql_1200,bench_old_or_new_pairs_old,124
nantahala_dql_1200,bench_rows_checked,3317
nantahala_dql_1200,bench_sustained_end_ns,4405
nantahala_dql_1200,bench_sustained_interval_pct,100
nantahala_dql_1200,bench_sustained_max_gap_cycles,0
nantahala_dql_1200,bench_sustained_rows,3035
nantahala_dql_1200,bench_sustained_start_ns,1874
nantahala_dql_1200,bench_tile_switch_idle_cycles,0
nantahala_dql_1200,bench_untransposed_to_transposed_idle_cycles,0
nantahala_dql_1200,cell_area_um2,10340.9
nantahala_dql_1200,core_area_um2,31513.6
nantahala_dql_1200,die_area_um2,33097.5
nantahala_dql_1200,excepted_endpoints,1852
nantahala_dql_1200,exceptions,11
nantahala_dql_1200,hold_slack_ns,0.003824
nantahala_dql_1200,max_delays_ns,10.8333
nantahala_dql_1200,period_ns,0.8333
nantahala_dql_1200,power_mw,63.5947
nantahala_dql_1200,setup_slack_ns,0.017752
nantahala_dql_1200,synth_cells,54300
nantahala_dql_1200,timed_endpoints,71585
nantahala_dql_1200,wire_length_um,502860
nantahala_dql_eco,bench_cycles,5610
nantahala_dql_eco,bench_descriptors_beyond_credit,1
nantahala_dql_eco,bench_fill_beats_during_transposed_int8,118
nantahala_dql_eco,bench_fill_credit1_window_beats,6
nantahala_dql_eco,bench_fill_credit4_window_beats,12
nantahala_dql_eco,bench_first_row_latency_align0_cycles,9
nantahala_dql_eco,bench_first_row_latency_align1_cycles,9
nantahala_dql_eco,bench_first_row_latency_align2_cycles,9
nantahala_dql_eco,bench_first_row_latency_align3_cycles,9
nantahala_dql_eco,bench_first_row_latency_cycles,9
nantahala_dql_eco,bench_old_or_new_lines_new,112
nantahala_dql_eco,bench_old_or_new_lines_old,250
nantahala_dql_eco,bench_old_or_new_pairs_new,24
nantahala_dql_eco,bench_old_or_new_pairs_old,120
nantahala_dql_eco,bench_rows_checked,3317
nantahala_dql_eco,bench_sustained_end_ns,4950
nantahala_dql_eco,bench_sustained_interval_pct,100
nantahala_dql_eco,bench_sustained_max_gap_cycles,0
nantahala_dql_eco,bench_sustained_rows,3035
nantahala_dql_eco,bench_sustained_start_ns,2103
nantahala_dql_eco,bench_tile_switch_idle_cycles,0
nantahala_dql_eco,bench_untransposed_to_transposed_idle_cycles,0
nantahala_dql_eco,cell_area_um2,9851.47
nantahala_dql_eco,core_area_um2,31513.6
nantahala_dql_eco,die_area_um2,33097.5
nantahala_dql_eco,excepted_endpoints,1448
nantahala_dql_eco,exceptions,11
nantahala_dql_eco,hold_slack_ns,0.004883
nantahala_dql_eco,max_delays_ns,10.9375
nantahala_dql_eco,period_ns,0.9375
nantahala_dql_eco,power_mw,55.6962
nantahala_dql_eco,setup_slack_ns,0.005396
nantahala_dql_eco,synth_cells,50890
nantahala_dql_eco,timed_endpoints,69117
nantahala_dql_eco,wire_length_um,457216
