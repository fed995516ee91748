name,figure,value
namaka_sds,bench_cycles,27000
namaka_sds,bench_drain_window_end_ns,189502
namaka_sds,bench_drain_window_start_ns,50043
namaka_sds,bench_drain_words_per_kcycle,375
namaka_sds,bench_fill_words_per_kcycle,1000
namaka_sds,cell_area_um2,1.00838e+06
namaka_sds,core_area_um2,4.18545e+06
namaka_sds,die_area_um2,4.27641e+06
namaka_sds,excepted_endpoints,1626
namaka_sds,exceptions,11
namaka_sds,hold_slack_ns,0.071984
namaka_sds,max_delays_ns,8.51
namaka_sds,period_ns,8.51
namaka_sds,power_mw,22.5809
namaka_sds,setup_slack_ns,1.0119
namaka_sds,synth_cells,32436
namaka_sds,timed_endpoints,65315
namaka_sds,wire_length_um,4.65297e+06
namaka_sds-eco1,bench_cycles,27000
namaka_sds-eco1,bench_drain_window_end_ns,189502
namaka_sds-eco1,bench_drain_window_start_ns,50043
namaka_sds-eco1,bench_drain_words_per_kcycle,375
namaka_sds-eco1,bench_fill_words_per_kcycle,1000
namaka_sds-eco1,cell_area_um2,1.04449e+06
namaka_sds-eco1,core_area_um2,4.18545e+06
namaka_sds-eco1,die_area_um2,4.27641e+06
namaka_sds-eco1,excepted_endpoints,1536
namaka_sds-eco1,exceptions,11
namaka_sds-eco1,hold_slack_ns,0.104184
namaka_sds-eco1,max_delays_ns,8.51
namaka_sds-eco1,period_ns,8.51
namaka_sds-eco1,power_mw,28.6278
namaka_sds-eco1,setup_slack_ns,0.875505
namaka_sds-eco1,synth_cells,34377
namaka_sds-eco1,timed_endpoints,65132
namaka_sds-eco1,wire_length_um,5.40374e+06
