name,figure,value
dewberry,bench_pass_cycles,1088
dewberry,cell_area_um2,1.20577e+06
dewberry,core_area_um2,4.37658e+06
dewberry,die_area_um2,4.55479e+06
dewberry,excepted_endpoints,32
dewberry,exceptions,10
dewberry,hold_slack_ns,0.025971
dewberry,max_delays_ns,21.75
dewberry,period_ns,7.25
dewberry,power_mw,112.234
dewberry,setup_slack_ns,0.39517
dewberry,synth_cells,59542
dewberry,timed_endpoints,41166
dewberry,wire_length_um,3.90243e+06
