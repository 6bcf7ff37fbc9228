name,figure,value
iseq_slice,bench_issue_rate_pct,100
iseq_slice,bench_peak_end_ns,7839.5
iseq_slice,bench_peak_start_ns,6249.97
iseq_slice,bench_shift_window_end_ns,20210.9
iseq_slice,bench_shift_window_start_ns,10210.9
iseq_slice,bench_strobe_latency_cycles,9
iseq_slice,cell_area_um2,3000.71
iseq_slice,core_area_um2,12508.2
iseq_slice,die_area_um2,13200.8
iseq_slice,excepted_endpoints,0
iseq_slice,exceptions,8
iseq_slice,hold_slack_ns,0.01172
iseq_slice,period_ns,0.88889
iseq_slice,power_mw,24.6993
iseq_slice,setup_slack_ns,0.002387
iseq_slice,synth_cells,22203
iseq_slice,timed_endpoints,19728
iseq_slice,wire_length_um,230948
iseq_top,bench_issue_rate_pct,100
iseq_top,bench_peak_end_ns,7839.5
iseq_top,bench_peak_start_ns,6249.97
iseq_top,bench_shift_window_end_ns,20210.9
iseq_top,bench_shift_window_start_ns,10210.9
iseq_top,bench_strobe_latency_cycles,9
iseq_top,cell_area_um2,1807.37
iseq_top,core_area_um2,127654
iseq_top,die_area_um2,129221
iseq_top,excepted_endpoints,6678
iseq_top,exceptions,25
iseq_top,hold_slack_ns,0.003717
iseq_top,max_delays_ns,15.8889
iseq_top,multicycles,1
iseq_top,period_ns,0.88889
iseq_top,power_mw,208.388
iseq_top,setup_slack_ns,0.016111
iseq_top,synth_cells,7472
iseq_top,timed_endpoints,43043
iseq_top,wire_length_um,144117
