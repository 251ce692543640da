# Dewberry scan shift mode

# Clocks
# Both ports carry the scan clock in phase. Each keeps its own clock so that
# the two chains' domains stay apart.
create_clock -name clk -period 40 -waveform {0 20} [get_ports clk]
create_clock -name axil_clk -period 40 -waveform {0 20} [get_ports axil_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select the chains and bypass the reset synchronizers, as the tester does
# for the whole of a shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] dewberry_ports.tcl]
source /opt/signoff/sdc.tcl

# Core ports, scan and core reset
set outside [at_mean_arrival clk]
set core_inputs [concat $ingress_inputs $egress_inputs $scan_controls $scan_inputs [get_ports rst_n]]
set core_outputs [concat $ingress_outputs $egress_outputs $scan_outputs]
set_input_delay {*}$outside -max 10.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 10.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# AXI4-Lite and its reset
set outside [at_mean_arrival axil_clk]
set axil_all_inputs [concat $axil_inputs [get_ports axil_rst_n]]
set_input_delay {*}$outside -max 10.0 $axil_all_inputs
set_input_delay {*}$outside -min 0.0 $axil_all_inputs
set_output_delay {*}$outside -max 10.0 $axil_outputs
set_output_delay {*}$outside -min 0.0 $axil_outputs
