name,figure,value
gilia_ras,bench_die_interval_cycles,36.67
gilia_ras,bench_ingest_die_interval_cycles,50.24
gilia_ras,bench_load_end_ns,31872
gilia_ras,bench_load_start_ns,15372
gilia_ras,bench_mbist_cycles,5145
gilia_ras,bench_mbist_end_ns,34209
gilia_ras,bench_mbist_start_ns,2084
gilia_ras,bench_preemptions,0
gilia_ras,bench_quarter_die_interval_cycles,97.79
gilia_ras,bench_quarter_slots,2
gilia_ras,bench_slots,6
gilia_ras,cell_area_um2,2.5715e+06
gilia_ras,core_area_um2,5.64429e+06
gilia_ras,die_area_um2,5.74986e+06
gilia_ras,die_interval_at_8_slots,27.5025
gilia_ras,excepted_endpoints,358
gilia_ras,exceptions,15
gilia_ras,hold_slack_ns,0.068613
gilia_ras,max_delays_ns,6.25
gilia_ras,outline_aspect,1.49396
gilia_ras,period_ns,6.25
gilia_ras,power_mw,112.528
gilia_ras,setup_slack_ns,0.063918
gilia_ras,synth_cells,108771
gilia_ras,timed_endpoints,163565
gilia_ras,wire_length_um,1.0864e+07
gilia_ras8,bench_die_interval_cycles,33
gilia_ras8,bench_ingest_die_interval_cycles,49.59
gilia_ras8,bench_load_end_ns,24722
gilia_ras8,bench_load_start_ns,15647
gilia_ras8,bench_mbist_cycles,5145
gilia_ras8,bench_mbist_end_ns,34209
gilia_ras8,bench_mbist_start_ns,2084
gilia_ras8,bench_preemptions,0
gilia_ras8,bench_quarter_die_interval_cycles,97.79
gilia_ras8,bench_quarter_slots,2
gilia_ras8,bench_slots,8
gilia_ras8,cell_area_um2,3.29948e+06
gilia_ras8,core_area_um2,6.91003e+06
gilia_ras8,die_area_um2,7.02677e+06
gilia_ras8,die_interval_at_8_slots,33
gilia_ras8,excepted_endpoints,374
gilia_ras8,exceptions,15
gilia_ras8,hold_slack_ns,0.019632
gilia_ras8,max_delays_ns,6.25
gilia_ras8,outline_aspect,1.49262
gilia_ras8,period_ns,6.25
gilia_ras8,power_mw,142.922
gilia_ras8,setup_slack_ns,0.139489
gilia_ras8,synth_cells,141650
gilia_ras8,timed_endpoints,210835
gilia_ras8,wire_length_um,1.3861e+07
