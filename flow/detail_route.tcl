# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $routing_threads
set ::clock_tree_built 1
open_stage 8_global_route
set_routing_layers -signal $routing_layers -clock $clock_layers
read_guides $build/8_global_route.guide
set reports $build/reports

# Route on Metal1 to Metal5, leaving the top metals to the grid
puts "flow: detailed routing on $routing_threads threads"
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: $violations router violations"
check_antennas -report_file $reports/route_antennas.txt

save_stage 9_route
