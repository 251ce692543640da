# Clock tree

source [file join [file dirname [info script]] setup.tcl]
open_stage 6_placed
set_routing_layers -signal $routing_layers -clock $clock_layers
set reports $build/reports
set block [ord::get_db_block]

# Rename nets that share a name with a cell
# The lockup latches' tie nets are named like their tie cells, and a Verilog
# reader refuses a net and a cell of one name in the final netlist.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "flow: net $name renamed ${name}_net"
    }
}

# Put a buffer on every port that switches
# buffer_ports passes over the ports that case analysis holds constant in
# the functional mode, so the scan controls and the gated scan outputs get
# theirs by name.
buffer_ports
foreach port [get_ports {scan_en scan_mode scan_out[*]}] {
    set name [string map {[ _ ] ""} [get_name $port]]
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
        -buffer_name ${name}_port -net_name ${name}_buffered
}

# Buffer scan_en and the other high-fanout nets
# Case analysis holds scan_en at 0 in the functional mode, so its net is
# buffered only when named.
set_max_fanout $clock_max_fanout [current_design]
estimate_parasitics -placement
repair_design -case_ports

# Build one tree for each clock, through the clock gates
puts "flow: building the clock trees"
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew
report_cts -out_file $reports/cts_tree.txt

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_constraints

# Hold the SRAMs' clock pins to a wider hold margin
set sram_clock_pins [get_pins */A_CLK]
puts "flow: [llength $sram_clock_pins] SRAM clock pins"
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_extra}] $sram_clock_pins

# Report the tree's arrivals at the registers and the SRAMs
report_clock_skew -scenes slow > $reports/cts_skew.txt
report_clock_latency -scenes slow > $reports/cts_latency.txt
report_clock_latency -scenes fast >> $reports/cts_latency.txt
set arrivals [open $reports/cts_sram_arrival.txt w]
foreach pin $sram_clock_pins {
    with_output_to_variable text {report_arrival -scene slow $pin}
    puts $arrivals "[get_full_name $pin] $text"
}
close $arrivals

# Repair slew, then setup and hold on the tree
estimate_parasitics -placement
repair_design
puts "flow: repairing setup"
repair_timing -setup -setup_margin $setup_margin
puts "flow: repairing hold"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report the functional mode
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 3 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 3 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_margin_stages $reports/cts_margins.txt
puts [format "flow: functional setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns -max
report_tns -min

# Repair hold in the shift mode
# The scan paths are short flop-to-flop paths that only the shift mode
# times. Switching the mode drops the functional constraints for the rest of
# this session.
puts "flow: repairing hold in the shift mode"
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_extra}] $sram_clock_pins
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_checks -path_delay min -scenes fast -group_path_count 3 > $reports/cts_shift_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 1 > $reports/cts_shift_setup.txt
puts [format "flow: shift setup %.3f ns, hold %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

save_stage 7_cts
