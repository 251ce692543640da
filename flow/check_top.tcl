# Top-level timing of the block's views

# Read the cells and the block's timing view of one corner
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design chip_top
read_sdc $::env(TOP_SDC)
set_propagated_clock [get_clocks {clk axil_clk}]

# Report every timed port's worst path
report_checks -path_delay max -group_path_count 4 -format end
report_checks -path_delay min -group_path_count 4 -format end
report_checks -path_delay max
report_checks -path_delay min
foreach {kind delay} {setup max hold min} {
    puts [format "views: slack %s %.3f ns at %s" $kind \
        [sta::time_sta_ui [sta::worst_slack_cmd $delay]] $::env(TOP_CORNER)]
}
