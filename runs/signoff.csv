name,figure,value
dewberry,bench_pass_cycles,1088
dewberry,cell_area_um2,1.30902e+06
dewberry,core_area_um2,4.37658e+06
dewberry,die_area_um2,4.55479e+06
dewberry,excepted_endpoints,32
dewberry,exceptions,10
dewberry,hold_slack_ns,0.031769
dewberry,max_delays_ns,21.75
dewberry,period_ns,7.25
dewberry,power_mw,88.4876
dewberry,setup_slack_ns,0.114754
dewberry,synth_cells,65416
dewberry,timed_endpoints,42828
dewberry,wire_length_um,4.32392e+06
dewberry_eco1,bench_pass_cycles,1088
dewberry_eco1,cell_area_um2,1.31434e+06
dewberry_eco1,core_area_um2,4.37658e+06
dewberry_eco1,die_area_um2,4.55479e+06
dewberry_eco1,excepted_endpoints,32
dewberry_eco1,exceptions,10
dewberry_eco1,hold_slack_ns,0.035051
dewberry_eco1,max_delays_ns,21.75
dewberry_eco1,period_ns,7.25
dewberry_eco1,power_mw,89.0545
dewberry_eco1,setup_slack_ns,0.115017
dewberry_eco1,synth_cells,65804
dewberry_eco1,timed_endpoints,43336
dewberry_eco1,wire_length_um,4.45802e+06
dewberry_eco2,bench_pass_cycles,1088
dewberry_eco2,cell_area_um2,1.31434e+06
dewberry_eco2,core_area_um2,4.37658e+06
dewberry_eco2,die_area_um2,4.55479e+06
dewberry_eco2,excepted_endpoints,32
dewberry_eco2,exceptions,10
dewberry_eco2,hold_slack_ns,0.035194
dewberry_eco2,max_delays_ns,21.75
dewberry_eco2,period_ns,7.25
dewberry_eco2,power_mw,89.1094
dewberry_eco2,setup_slack_ns,0.032167
dewberry_eco2,synth_cells,65940
dewberry_eco2,timed_endpoints,43336
dewberry_eco2,wire_length_um,4.47001e+06
