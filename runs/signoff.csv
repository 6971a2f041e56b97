name,figure,value
uvite_ctc,bench_bank_pairs_after_refresh,92
uvite_ctc,bench_contested_activates,0
uvite_ctc,bench_contested_precharges,0
uvite_ctc,bench_core_rate_switch_pause_cycles,3
uvite_ctc,bench_deep_busy_activates_hi,257
uvite_ctc,bench_deep_busy_activates_lo,383
uvite_ctc,bench_deep_in_cycles_per_sample_hi,1.312
uvite_ctc,bench_deep_in_cycles_per_sample_lo,1.281
uvite_ctc,bench_deep_out_cycles_per_sample_hi,1.312
uvite_ctc,bench_deep_out_cycles_per_sample_lo,1.304
uvite_ctc,bench_deep_waiting_bursts_max_hi,54
uvite_ctc,bench_deep_waiting_bursts_max_lo,64
uvite_ctc,bench_dr3_west_stall_cycles,2857
uvite_ctc,bench_enable_resets_high,4
uvite_ctc,bench_frames,9
uvite_ctc,bench_group_change_contested_activates,31
uvite_ctc,bench_in_cycles_per_sample_hi,1.135
uvite_ctc,bench_in_cycles_per_sample_lo,1.117
uvite_ctc,bench_mem_rate_switch_pause_cycles,3
uvite_ctc,bench_out_cycles_per_sample_hi,1.406
uvite_ctc,bench_out_cycles_per_sample_lo,1.414
uvite_ctc,bench_out_start_latency_cycles,2
uvite_ctc,bench_refresh_gap_min_ns_hi,650
uvite_ctc,bench_refresh_gap_min_ns_lo,660
uvite_ctc,bench_refresh_interval_max_ns,8100
uvite_ctc,bench_refresh_to_activate_min_ns_hi,630
uvite_ctc,bench_refresh_to_activate_min_ns_lo,640
uvite_ctc,bench_refreshes,112
uvite_ctc,bench_tight_read_precharges_15,5
uvite_ctc,bench_tight_read_precharges_2,5
uvite_ctc,bench_tight_write_recoveries_15,18
uvite_ctc,bench_tight_write_recoveries_2,17
uvite_ctc,bench_withheld_west_stall_cycles,5181
uvite_ctc,bench_write_start_after_half_full_ns,200
uvite_ctc,bench_write_stream_refreshes_64_hi,32
uvite_ctc,bench_write_stream_refreshes_64_lo,59
uvite_ctc,bench_write_stream_refreshes_780_hi,5
uvite_ctc,bench_write_stream_refreshes_780_lo,9
uvite_ctc,cell_area_um2,455384
uvite_ctc,core_area_um2,3.00105e+06
uvite_ctc,die_area_um2,3.08178e+06
uvite_ctc,excepted_endpoints,956
uvite_ctc,exceptions,34
uvite_ctc,hold_slack_ns,0.025677
uvite_ctc,max_delays_ns,8
uvite_ctc,period_ns,8.333
uvite_ctc,power_mw,31.5993
uvite_ctc,setup_slack_ns,0.63409
uvite_ctc,synth_cells,18704
uvite_ctc,timed_endpoints,28691
uvite_ctc,wire_length_um,1.81978e+06
uvite_ctc-eco11,bench_bank_pairs_after_refresh,92
uvite_ctc-eco11,bench_contested_activates,0
uvite_ctc-eco11,bench_contested_precharges,0
uvite_ctc-eco11,bench_core_rate_switch_pause_cycles,3
uvite_ctc-eco11,bench_deep_busy_activates_hi,257
uvite_ctc-eco11,bench_deep_busy_activates_lo,383
uvite_ctc-eco11,bench_deep_in_cycles_per_sample_hi,1.312
uvite_ctc-eco11,bench_deep_in_cycles_per_sample_lo,1.281
uvite_ctc-eco11,bench_deep_out_cycles_per_sample_hi,1.312
uvite_ctc-eco11,bench_deep_out_cycles_per_sample_lo,1.304
uvite_ctc-eco11,bench_deep_waiting_bursts_max_hi,54
uvite_ctc-eco11,bench_deep_waiting_bursts_max_lo,64
uvite_ctc-eco11,bench_dr3_west_stall_cycles,2857
uvite_ctc-eco11,bench_enable_resets_high,4
uvite_ctc-eco11,bench_frames,9
uvite_ctc-eco11,bench_group_change_contested_activates,31
uvite_ctc-eco11,bench_in_cycles_per_sample_hi,1.135
uvite_ctc-eco11,bench_in_cycles_per_sample_lo,1.117
uvite_ctc-eco11,bench_mem_rate_switch_pause_cycles,3
uvite_ctc-eco11,bench_out_cycles_per_sample_hi,1.406
uvite_ctc-eco11,bench_out_cycles_per_sample_lo,1.416
uvite_ctc-eco11,bench_out_start_latency_cycles,2
uvite_ctc-eco11,bench_refresh_gap_min_ns_hi,650
uvite_ctc-eco11,bench_refresh_gap_min_ns_lo,660
uvite_ctc-eco11,bench_refresh_interval_max_ns,8100
uvite_ctc-eco11,bench_refresh_to_activate_min_ns_hi,630
uvite_ctc-eco11,bench_refresh_to_activate_min_ns_lo,640
uvite_ctc-eco11,bench_refreshes,112
uvite_ctc-eco11,bench_tight_read_precharges_15,5
uvite_ctc-eco11,bench_tight_read_precharges_2,5
uvite_ctc-eco11,bench_tight_write_recoveries_15,18
uvite_ctc-eco11,bench_tight_write_recoveries_2,17
uvite_ctc-eco11,bench_withheld_west_stall_cycles,5143
uvite_ctc-eco11,bench_write_start_after_half_full_ns,200
uvite_ctc-eco11,bench_write_stream_refreshes_64_hi,32
uvite_ctc-eco11,bench_write_stream_refreshes_64_lo,59
uvite_ctc-eco11,bench_write_stream_refreshes_780_hi,5
uvite_ctc-eco11,bench_write_stream_refreshes_780_lo,9
uvite_ctc-eco11,cell_area_um2,458816
uvite_ctc-eco11,core_area_um2,3.00105e+06
uvite_ctc-eco11,die_area_um2,3.08178e+06
uvite_ctc-eco11,excepted_endpoints,948
uvite_ctc-eco11,exceptions,34
uvite_ctc-eco11,hold_slack_ns,0.052974
uvite_ctc-eco11,max_delays_ns,8
uvite_ctc-eco11,period_ns,8.333
uvite_ctc-eco11,power_mw,21.1665
uvite_ctc-eco11,setup_slack_ns,0.733891
uvite_ctc-eco11,synth_cells,19564
uvite_ctc-eco11,timed_endpoints,28755
uvite_ctc-eco11,wire_length_um,1.8062e+06
uvite_ctc_lo,bench_bank_pairs_after_refresh,92
uvite_ctc_lo,bench_contested_activates,0
uvite_ctc_lo,bench_contested_precharges,0
uvite_ctc_lo,bench_core_rate_switch_pause_cycles,3
uvite_ctc_lo,bench_deep_busy_activates_hi,257
uvite_ctc_lo,bench_deep_busy_activates_lo,383
uvite_ctc_lo,bench_deep_in_cycles_per_sample_hi,1.312
uvite_ctc_lo,bench_deep_in_cycles_per_sample_lo,1.281
uvite_ctc_lo,bench_deep_out_cycles_per_sample_hi,1.312
uvite_ctc_lo,bench_deep_out_cycles_per_sample_lo,1.304
uvite_ctc_lo,bench_deep_waiting_bursts_max_hi,54
uvite_ctc_lo,bench_deep_waiting_bursts_max_lo,64
uvite_ctc_lo,bench_dr3_west_stall_cycles,2857
uvite_ctc_lo,bench_enable_resets_high,4
uvite_ctc_lo,bench_frames,9
uvite_ctc_lo,bench_group_change_contested_activates,31
uvite_ctc_lo,bench_in_cycles_per_sample_hi,1.135
uvite_ctc_lo,bench_in_cycles_per_sample_lo,1.117
uvite_ctc_lo,bench_mem_rate_switch_pause_cycles,3
uvite_ctc_lo,bench_out_cycles_per_sample_hi,1.406
uvite_ctc_lo,bench_out_cycles_per_sample_lo,1.414
uvite_ctc_lo,bench_out_start_latency_cycles,2
uvite_ctc_lo,bench_refresh_gap_min_ns_hi,650
uvite_ctc_lo,bench_refresh_gap_min_ns_lo,660
uvite_ctc_lo,bench_refresh_interval_max_ns,8100
uvite_ctc_lo,bench_refresh_to_activate_min_ns_hi,630
uvite_ctc_lo,bench_refresh_to_activate_min_ns_lo,640
uvite_ctc_lo,bench_refreshes,112
uvite_ctc_lo,bench_tight_read_precharges_15,5
uvite_ctc_lo,bench_tight_read_precharges_2,5
uvite_ctc_lo,bench_tight_write_recoveries_15,18
uvite_ctc_lo,bench_tight_write_recoveries_2,17
uvite_ctc_lo,bench_withheld_west_stall_cycles,5181
uvite_ctc_lo,bench_write_start_after_half_full_ns,200
uvite_ctc_lo,bench_write_stream_refreshes_64_hi,32
uvite_ctc_lo,bench_write_stream_refreshes_64_lo,59
uvite_ctc_lo,bench_write_stream_refreshes_780_hi,5
uvite_ctc_lo,bench_write_stream_refreshes_780_lo,9
uvite_ctc_lo,cell_area_um2,455384
uvite_ctc_lo,core_area_um2,3.00105e+06
uvite_ctc_lo,die_area_um2,3.08178e+06
uvite_ctc_lo,excepted_endpoints,956
uvite_ctc_lo,exceptions,34
uvite_ctc_lo,hold_slack_ns,0.025677
uvite_ctc_lo,max_delays_ns,8
uvite_ctc_lo,period_ns,8.333
uvite_ctc_lo,power_mw,16.57
uvite_ctc_lo,setup_slack_ns,0.63409
uvite_ctc_lo,synth_cells,18704
uvite_ctc_lo,timed_endpoints,28691
uvite_ctc_lo,wire_length_um,1.81978e+06
