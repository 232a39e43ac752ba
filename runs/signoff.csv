name,figure,value
gilia_ras,bench_die_interval_cycles,36.19
gilia_ras,bench_ingest_die_interval_cycles,50.19
gilia_ras,bench_load_end_ns,31753
gilia_ras,bench_load_start_ns,15466
gilia_ras,bench_mbist_cycles,2578
gilia_ras,bench_mbist_end_ns,17822
gilia_ras,bench_mbist_start_ns,1747
gilia_ras,bench_preemptions,0
gilia_ras,bench_quarter_die_interval_cycles,97.79
gilia_ras,bench_quarter_slots,2
gilia_ras,bench_slots,6
gilia_ras,cell_area_um2,2.56584e+06
gilia_ras,core_area_um2,5.64429e+06
gilia_ras,die_area_um2,5.74986e+06
gilia_ras,die_interval_at_8_slots,27.1425
gilia_ras,excepted_endpoints,204
gilia_ras,exceptions,15
gilia_ras,hold_slack_ns,0.054141
gilia_ras,max_delays_ns,6.25
gilia_ras,outline_aspect,1.49396
gilia_ras,period_ns,6.25
gilia_ras,power_mw,112
gilia_ras,setup_slack_ns,0.055087
gilia_ras,synth_cells,108817
gilia_ras,timed_endpoints,163650
gilia_ras,wire_length_um,1.10291e+07
gilia_ras8,bench_die_interval_cycles,30.95
gilia_ras8,bench_ingest_die_interval_cycles,49.96
gilia_ras8,bench_load_end_ns,23334
gilia_ras8,bench_load_start_ns,15597
gilia_ras8,bench_mbist_cycles,5146
gilia_ras8,bench_mbist_end_ns,33872
gilia_ras8,bench_mbist_start_ns,1747
gilia_ras8,bench_preemptions,0
gilia_ras8,bench_quarter_die_interval_cycles,97.79
gilia_ras8,bench_quarter_slots,2
gilia_ras8,bench_slots,8
gilia_ras8,cell_area_um2,3.29626e+06
gilia_ras8,core_area_um2,6.91003e+06
gilia_ras8,die_area_um2,7.02677e+06
gilia_ras8,die_interval_at_8_slots,30.95
gilia_ras8,excepted_endpoints,212
gilia_ras8,exceptions,15
gilia_ras8,hold_slack_ns,0.045235
gilia_ras8,max_delays_ns,6.25
gilia_ras8,outline_aspect,1.49262
gilia_ras8,period_ns,6.25
gilia_ras8,power_mw,145.592
gilia_ras8,setup_slack_ns,0.095355
gilia_ras8,synth_cells,141799
gilia_ras8,timed_endpoints,210924
gilia_ras8,wire_length_um,1.25923e+07
gilia_ras_eco1,bench_die_interval_cycles,36.19
gilia_ras_eco1,bench_ingest_die_interval_cycles,50.19
gilia_ras_eco1,bench_load_end_ns,31753
gilia_ras_eco1,bench_load_start_ns,15466
gilia_ras_eco1,bench_mbist_cycles,5146
gilia_ras_eco1,bench_mbist_end_ns,33872
gilia_ras_eco1,bench_mbist_start_ns,1747
gilia_ras_eco1,bench_preemptions,0
gilia_ras_eco1,bench_quarter_die_interval_cycles,97.79
gilia_ras_eco1,bench_quarter_slots,2
gilia_ras_eco1,bench_slots,6
gilia_ras_eco1,cell_area_um2,2.56768e+06
gilia_ras_eco1,core_area_um2,5.64429e+06
gilia_ras_eco1,die_area_um2,5.74986e+06
gilia_ras_eco1,die_interval_at_8_slots,27.1425
gilia_ras_eco1,excepted_endpoints,204
gilia_ras_eco1,exceptions,15
gilia_ras_eco1,hold_slack_ns,0.054225
gilia_ras_eco1,max_delays_ns,6.25
gilia_ras_eco1,outline_aspect,1.49396
gilia_ras_eco1,period_ns,6.25
gilia_ras_eco1,power_mw,112.229
gilia_ras_eco1,setup_slack_ns,0.047576
gilia_ras_eco1,synth_cells,110861
gilia_ras_eco1,timed_endpoints,163650
gilia_ras_eco1,wire_length_um,1.10924e+07
