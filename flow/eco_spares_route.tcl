# Route of the changed nets

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef [macro_view lef/$master.lef]
}
read_def $build/eco_scratch.def
set_routing_layers -signal $routing_layers -clock $clock_layers
source $platform/setRC.tcl

# Route the changed nets
# Every other signal net is special in this copy, so its wires stand as
# they are.
set changed [split [string trim [read [open $build/eco_route_nets.txt]]] \n]
set_net_routing -layers $eco_spare_layers [get_nets $changed]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/eco_congestion.rpt
set_thread_count $routing_threads
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
set_thread_count $threads
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
puts "flow: $violations router violations, $antennas antenna violations on the changed nets"
set summary [open $build/reports/eco_route.txt w]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
write_def $build/eco_scratch_routed.def
