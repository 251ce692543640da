# Dewberry functional mode

# Clocks
# axil_clk rises with every other clk edge, so paths between the two are
# timed as ordinary single-cycle paths, with no clock groups.
create_clock -name clk -period 7.25 -waveform {0 3.625} [get_ports clk]
create_clock -name axil_clk -period 14.5 -waveform {0 7.25} [get_ports axil_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the scan multiplexers, clock gate test enables and reset bypasses in
# their functional position, which is how the chip drives them outside test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] dewberry_ports.tcl]
source /opt/signoff/sdc.tcl

# Ingress
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2.9 $ingress_inputs
set_input_delay {*}$outside -min 0.0 $ingress_inputs
set_output_delay {*}$outside -max 2.9 $ingress_outputs
set_output_delay {*}$outside -min 0.0 $ingress_outputs

# Egress
set_input_delay {*}$outside -max 3.6 $egress_inputs
set_input_delay {*}$outside -min 0.0 $egress_inputs
set_output_delay {*}$outside -max 3.6 $egress_outputs
set_output_delay {*}$outside -min 0.0 $egress_outputs

# Scan
# The chain inputs are static outside test, and reach flops only once layout
# has stitched the chains. A scan flop never takes SCD while scan_en is 0,
# but the timer keeps that check, so each chain input is bounded like an
# asynchronous input rather than cut. The chain outputs are held at 0 by
# scan_mode and need no delay.
set chain_heads [get_fanout -from $scan_inputs -endpoints_only]
if {[llength $chain_heads]} {
    set_max_delay 7.25 -ignore_clock_latency -from $scan_inputs
    set_false_path -hold -from $scan_inputs
}

# AXI4-Lite
set outside [at_mean_arrival axil_clk]
set_input_delay {*}$outside -max 6.5 $axil_inputs
set_input_delay {*}$outside -min 0.0 $axil_inputs
set_output_delay {*}$outside -max 6.5 $axil_outputs
set_output_delay {*}$outside -min 0.0 $axil_outputs

# Resets
# Both resets are asynchronous and reach only their synchronizers. Bound each
# to one period of its own clock, and drop the hold check, which needs a
# launching clock that the reset does not have.
set_max_delay 7.25 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 14.5 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
