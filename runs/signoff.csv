name,figure,value
moreen_rob,bench_arbitrary_packet_bytes_per_cycle,30.67
moreen_rob,bench_cycles,4215
moreen_rob,bench_fabric_bytes_per_cycle,30.55
moreen_rob,bench_first_byte_cycles,32
moreen_rob,bench_fixed_128_bytes_per_cycle,32
moreen_rob,bench_fixed_192_bytes_per_cycle,32
moreen_rob,bench_fixed_256_bytes_per_cycle,32
moreen_rob,bench_fixed_64_bytes_per_cycle,32
moreen_rob,bench_fixed_80_bytes_per_cycle,32
moreen_rob,bench_packet_bytes_per_cycle,32
moreen_rob,bench_workload_fabric_bytes_per_cycle,32
moreen_rob,cell_area_um2,14688.8
moreen_rob,core_area_um2,46304.4
moreen_rob,die_area_um2,47294.8
moreen_rob,excepted_endpoints,676
moreen_rob,exceptions,20
moreen_rob,hold_slack_ns,0.006636
moreen_rob,max_delays_ns,0.941
moreen_rob,period_ns,0.941
moreen_rob,power_mw,108.133
moreen_rob,setup_slack_ns,0.011909
moreen_rob,synth_cells,94865
moreen_rob,timed_endpoints,72761
moreen_rob,wire_length_um,1.44442e+06
