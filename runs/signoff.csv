name,figure,value
iseq_slice,bench_issue_rate_pct,100
iseq_slice,bench_peak_end_ns,7819.94
iseq_slice,bench_peak_start_ns,6230.41
iseq_slice,bench_shift_window_end_ns,20200.9
iseq_slice,bench_shift_window_start_ns,10200.9
iseq_slice,bench_strobe_latency_cycles,9
iseq_slice,cell_area_um2,3019.9
iseq_slice,core_area_um2,12508.2
iseq_slice,die_area_um2,13200.8
iseq_slice,excepted_endpoints,0
iseq_slice,exceptions,8
iseq_slice,hold_slack_ns,0.011359
iseq_slice,period_ns,0.88889
iseq_slice,power_mw,24.6907
iseq_slice,setup_slack_ns,0.014428
iseq_slice,synth_cells,22203
iseq_slice,timed_endpoints,19728
iseq_slice,wire_length_um,231439
