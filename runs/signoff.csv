name,figure,value
branch_pair,bench_bist_cycles,5158
branch_pair,bench_fixed_latency_cycles,27
branch_pair,bench_output_interval_cycles,4
branch_pair,cell_area_um2,630958
branch_pair,core_area_um2,1.3608e+06
branch_pair,die_area_um2,1.41312e+06
branch_pair,excepted_endpoints,0
branch_pair,exceptions,7
branch_pair,hold_slack_ns,0.039056
branch_pair,period_ns,8.68
branch_pair,power_mw,41.4413
branch_pair,setup_slack_ns,0.041003
branch_pair,synth_cells,36962
branch_pair,timed_endpoints,48437
branch_pair,wire_length_um,1.78777e+06
dcb,bench_bist_cycles,5158
dcb,bench_fixed_latency_cycles,27
dcb,bench_output_interval_cycles,4
dcb,cell_area_um2,571162
dcb,core_area_um2,7.73884e+06
dcb,die_area_um2,7.76132e+06
dcb,excepted_endpoints,20
dcb,exceptions,10
dcb,hold_slack_ns,0.033148
dcb,max_delays_ns,2
dcb,period_ns,8.68
dcb,power_mw,201.823
dcb,setup_slack_ns,0.058833
dcb,synth_cells,25691
dcb,timed_endpoints,40889
dcb,wire_length_um,3.31707e+06
