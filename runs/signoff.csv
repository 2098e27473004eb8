name,figure,value
fennel_scu,bench_lines_per_kcycle,490
fennel_scu,bench_order_entries,112
fennel_scu,bench_snoop_latency_cycles,5
fennel_scu,bench_workload_end_ns,73580
fennel_scu,bench_workload_start_ns,46914
fennel_scu,cell_area_um2,568036
fennel_scu,core_area_um2,9.08914e+06
fennel_scu,die_area_um2,9.1949e+06
fennel_scu,excepted_endpoints,628
fennel_scu,exceptions,12
fennel_scu,hold_slack_ns,0.039548
fennel_scu,max_delays_ns,6.6667
fennel_scu,period_ns,6.6667
fennel_scu,power_mw,38.616
fennel_scu,setup_slack_ns,0.031584
fennel_scu,synth_cells,20745
fennel_scu,throughput_margin,-10
fennel_scu,timed_endpoints,40949
fennel_scu,wire_length_um,3.05875e+06
