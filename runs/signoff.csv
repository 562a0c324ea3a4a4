name,figure,value
kestrel_dbf,bench_cycles,8081
kestrel_dbf,bench_idle_end_ns,31803.9
kestrel_dbf,bench_idle_start_ns,11811.9
kestrel_dbf,bench_latency_cycles,8
kestrel_dbf,bench_throughput_msps,480.19
kestrel_dbf,bench_workload_end_ns,64736.6
kestrel_dbf,bench_workload_start_ns,23161.6
kestrel_dbf,cell_area_um2,548553
kestrel_dbf,core_area_um2,2.30049e+06
kestrel_dbf,die_area_um2,2.34342e+06
kestrel_dbf,excepted_endpoints,2798
kestrel_dbf,exceptions,16
kestrel_dbf,hold_slack_ns,0.050841
kestrel_dbf,max_delays_ns,68.33
kestrel_dbf,period_ns,8.33
kestrel_dbf,power_mw,85.291
kestrel_dbf,setup_slack_ns,0.362895
kestrel_dbf,synth_cells,28830
kestrel_dbf,timed_endpoints,16437
kestrel_dbf,wire_length_um,2.14291e+06
kestrel_dbf_eco1,bench_cycles,8081
kestrel_dbf_eco1,bench_idle_end_ns,31803.9
kestrel_dbf_eco1,bench_idle_start_ns,11811.9
kestrel_dbf_eco1,bench_latency_cycles,8
kestrel_dbf_eco1,bench_throughput_msps,480.19
kestrel_dbf_eco1,bench_workload_end_ns,64736.6
kestrel_dbf_eco1,bench_workload_start_ns,23161.6
kestrel_dbf_eco1,cell_area_um2,548981
kestrel_dbf_eco1,core_area_um2,2.30049e+06
kestrel_dbf_eco1,die_area_um2,2.34342e+06
kestrel_dbf_eco1,excepted_endpoints,2796
kestrel_dbf_eco1,exceptions,16
kestrel_dbf_eco1,hold_slack_ns,0.05084
kestrel_dbf_eco1,max_delays_ns,68.33
kestrel_dbf_eco1,period_ns,8.33
kestrel_dbf_eco1,power_mw,85.3266
kestrel_dbf_eco1,setup_slack_ns,0.362895
kestrel_dbf_eco1,synth_cells,28624
kestrel_dbf_eco1,timed_endpoints,16435
kestrel_dbf_eco1,wire_length_um,2.14503e+06
kestrel_dbf_eco2,bench_cycles,8081
kestrel_dbf_eco2,bench_idle_end_ns,31803.9
kestrel_dbf_eco2,bench_idle_start_ns,11811.9
kestrel_dbf_eco2,bench_latency_cycles,8
kestrel_dbf_eco2,bench_throughput_msps,480.19
kestrel_dbf_eco2,bench_workload_end_ns,64736.6
kestrel_dbf_eco2,bench_workload_start_ns,23161.6
kestrel_dbf_eco2,cell_area_um2,568956
kestrel_dbf_eco2,core_area_um2,2.30049e+06
kestrel_dbf_eco2,die_area_um2,2.34342e+06
kestrel_dbf_eco2,excepted_endpoints,2796
kestrel_dbf_eco2,exceptions,16
kestrel_dbf_eco2,hold_slack_ns,0.050455
kestrel_dbf_eco2,max_delays_ns,68.33
kestrel_dbf_eco2,period_ns,8.33
kestrel_dbf_eco2,power_mw,85.335
kestrel_dbf_eco2,setup_slack_ns,0.362836
kestrel_dbf_eco2,synth_cells,28624
kestrel_dbf_eco2,timed_endpoints,16435
kestrel_dbf_eco2,wire_length_um,2.15462e+06
kestrel_dbf_eco3,bench_cycles,8081
kestrel_dbf_eco3,bench_idle_end_ns,31803.9
kestrel_dbf_eco3,bench_idle_start_ns,11811.9
kestrel_dbf_eco3,bench_latency_cycles,8
kestrel_dbf_eco3,bench_throughput_msps,480.19
kestrel_dbf_eco3,bench_workload_end_ns,64736.6
kestrel_dbf_eco3,bench_workload_start_ns,23161.6
kestrel_dbf_eco3,cell_area_um2,568956
kestrel_dbf_eco3,core_area_um2,2.30049e+06
kestrel_dbf_eco3,die_area_um2,2.34342e+06
kestrel_dbf_eco3,excepted_endpoints,2796
kestrel_dbf_eco3,exceptions,16
kestrel_dbf_eco3,hold_slack_ns,0.050455
kestrel_dbf_eco3,max_delays_ns,68.33
kestrel_dbf_eco3,period_ns,8.33
kestrel_dbf_eco3,power_mw,85.335
kestrel_dbf_eco3,setup_slack_ns,0.362836
kestrel_dbf_eco3,synth_cells,28624
kestrel_dbf_eco3,timed_endpoints,16435
kestrel_dbf_eco3,wire_length_um,2.15462e+06
kestrel_dbf_eco4,bench_cycles,8081
kestrel_dbf_eco4,bench_idle_end_ns,31803.9
kestrel_dbf_eco4,bench_idle_start_ns,11811.9
kestrel_dbf_eco4,bench_latency_cycles,8
kestrel_dbf_eco4,bench_throughput_msps,480.19
kestrel_dbf_eco4,bench_workload_end_ns,64736.6
kestrel_dbf_eco4,bench_workload_start_ns,23161.6
kestrel_dbf_eco4,cell_area_um2,568956
kestrel_dbf_eco4,core_area_um2,2.30049e+06
kestrel_dbf_eco4,die_area_um2,2.34342e+06
kestrel_dbf_eco4,excepted_endpoints,2804
kestrel_dbf_eco4,exceptions,16
kestrel_dbf_eco4,hold_slack_ns,0.049571
kestrel_dbf_eco4,max_delays_ns,68.33
kestrel_dbf_eco4,period_ns,8.33
kestrel_dbf_eco4,power_mw,85.4199
kestrel_dbf_eco4,setup_slack_ns,0.334764
kestrel_dbf_eco4,synth_cells,28981
kestrel_dbf_eco4,timed_endpoints,16459
kestrel_dbf_eco4,wire_length_um,2.1688e+06
kestrel_dbf_eco5,bench_cycles,8081
kestrel_dbf_eco5,bench_idle_end_ns,31803.9
kestrel_dbf_eco5,bench_idle_start_ns,11811.9
kestrel_dbf_eco5,bench_latency_cycles,8
kestrel_dbf_eco5,bench_throughput_msps,480.19
kestrel_dbf_eco5,bench_workload_end_ns,64736.6
kestrel_dbf_eco5,bench_workload_start_ns,23161.6
kestrel_dbf_eco5,cell_area_um2,568956
kestrel_dbf_eco5,core_area_um2,2.30049e+06
kestrel_dbf_eco5,die_area_um2,2.34342e+06
kestrel_dbf_eco5,excepted_endpoints,2764
kestrel_dbf_eco5,exceptions,16
kestrel_dbf_eco5,hold_slack_ns,0.049243
kestrel_dbf_eco5,max_delays_ns,68.33
kestrel_dbf_eco5,period_ns,8.33
kestrel_dbf_eco5,power_mw,85.4206
kestrel_dbf_eco5,setup_slack_ns,0.333065
kestrel_dbf_eco5,synth_cells,28921
kestrel_dbf_eco5,timed_endpoints,16418
kestrel_dbf_eco5,wire_length_um,2.16871e+06
