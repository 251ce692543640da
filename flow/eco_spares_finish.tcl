# Finish of the metal-only ECO

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef [macro_view lef/$master.lef]
}
read_def $build/eco_spliced.def
read_constraints
source $platform/setRC.tcl
set reports $build/reports
set block [ord::get_db_block]

# Mend what the spliced wires leave against the held ones
# The changed nets were routed beside copies of the held wires, so a last
# pass of the router on the whole design clears the few markers between
# them. Its changes are counted, and a cell that it adds stops the stage.
set wires {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wires [$net getName] [[$net getWire] getLength]
    }
}
set cells [llength [$block getInsts]]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_thread_count $routing_threads
detailed_route -output_drc $reports/eco_final_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set_thread_count $threads
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_final_antennas.txt]

# Cure antennas with metal bridges alone
# The router leaves wires read from a file as they are, so a long changed
# net that breaks the antenna rule is bridged here, with no diode.
set bridged 0
if {$antennas} {
    puts "flow: $antennas antenna violations, bridged with metal"
    repair_antennas $antenna_cell -jumper_only
    set_thread_count $routing_threads
    detailed_route -output_drc $reports/eco_final_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    set_thread_count $threads
    set violations [detailed_route_num_drvs]
    set bridged $antennas
    set antennas [check_antennas -report_file $reports/eco_final_antennas.txt]
}
if {[llength [$block getInsts]] != $cells} {
    error "the last route pass changed the cells, which a metal-only change must not"
}
set changed [split [string trim [read [open $build/eco_route_nets.txt]]] \n]
set mended {}
set moved {}
foreach net [$block getNets] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? "" : [$wire getLength]}]
    set before [expr {[dict exists $wires [$net getName]] ? [dict get $wires [$net getName]] : ""}]
    if {$length ne $before} {
        if {[string map {\\ ""} [$net getName]] in $changed} {
            lappend mended [$net getName]
        } else {
            lappend moved [$net getName]
        }
    }
}
puts "flow: last route pass: $violations router violations, $antennas antenna violations, $bridged bridged, [llength $mended] changed nets mended, [llength $moved] held nets moved"
set moved_file [open $reports/eco_final_moved.txt w]
puts $moved_file [join $moved \n]
close $moved_file
write_def $build/final.def
write_db $build/final.odb
write_verilog -remove_cells $fill_cells $build/final.v
puts "flow: wrote final.def, final.odb and final.v"

proc worst_slack {delay scene} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    get_property $path slack
}

# Time the extracted layout
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/parasitics
write_spef $build/parasitics/slow_1p08V_125C.spef
foreach corner {typ_1p20V_25C fast_1p32V_m40C} {
    file copy -force $build/parasitics/slow_1p08V_125C.spef $build/parasitics/$corner.spef
}
report_margin_stages $reports/after_margins.txt
set output [open $reports/eco_after.txt w]
puts $output "state after"
foreach {delay name} {max setup min hold} {
    foreach scene {slow fast} {
        puts $output [format "%s_%s %.3f" $name $scene [worst_slack $delay $scene]]
    }
}
set margins [open $reports/after_margins.txt]
foreach line [split [read $margins] \n] {
    if {[regexp {^(weight|posterior_add)\s+(\S+) ns} $line -> name slack]} {
        puts $output "$name $slack"
    }
}
close $margins
close $output
report_checks -path_delay max -scenes slow -group_path_count 3 > $reports/after_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 3 > $reports/after_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
puts [format "flow: after: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
    [worst_slack max slow] [worst_slack min fast]]

# Time the shift mode's hold last, since the mode drops the functional
# constraints for the rest of the session
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
puts [format "flow: shift hold %.3f ns at the fast corner" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -scenes fast -group_path_count 3 > $reports/eco_shift_hold.txt

# Summary
set summary [open $reports/eco_finish.txt w]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "antenna_nets_bridged $bridged"
puts $summary "nets_mended [llength $mended]"
puts $summary "held_nets_moved [llength $moved]"
close $summary
