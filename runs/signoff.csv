name,figure,value
fennel_dma,bench_lines_per_kcycle,500
fennel_dma,bench_order_entries,112
fennel_dma,bench_snoop_latency_cycles,5
fennel_dma,bench_workload_end_ns,73580
fennel_dma,bench_workload_start_ns,46914
fennel_dma,cell_area_um2,3.65968e+06
fennel_dma,core_area_um2,7.10182e+06
fennel_dma,die_area_um2,7.19525e+06
fennel_dma,excepted_endpoints,0
fennel_dma,exceptions,5
fennel_dma,hold_slack_ns,0.088175
fennel_dma,period_ns,6.6667
fennel_dma,power_mw,204.884
fennel_dma,setup_slack_ns,0.01775
fennel_dma,synth_cells,149659
fennel_dma,timed_endpoints,131569
fennel_dma,wire_length_um,1.73294e+07
fennel_scu,bench_lines_per_kcycle,500
fennel_scu,bench_order_entries,112
fennel_scu,bench_snoop_latency_cycles,5
fennel_scu,bench_workload_end_ns,73580
fennel_scu,bench_workload_start_ns,46914
fennel_scu,cell_area_um2,524592
fennel_scu,core_area_um2,9.08914e+06
fennel_scu,die_area_um2,9.1949e+06
fennel_scu,excepted_endpoints,460
fennel_scu,exceptions,16
fennel_scu,hold_slack_ns,0.090759
fennel_scu,max_delays_ns,22.3334
fennel_scu,period_ns,6.6667
fennel_scu,power_mw,258.795
fennel_scu,setup_slack_ns,0.251276
fennel_scu,synth_cells,19075
fennel_scu,throughput_margin,0
fennel_scu,timed_endpoints,31620
fennel_scu,wire_length_um,2.42542e+06
