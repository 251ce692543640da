# Finish

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage 9_route
set reports $build/reports

# Fill the rows and connect the new cells' supplies
filler_placement $fill_cells
global_connect
check_placement -report_file_name $reports/final_placement.txt
report_design_area

# Write the final views
# The router's patches are dropped by extraction, so the views come first.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
puts "flow: wrote final.odb, final.def and final.v"

# Time the extracted layout in the functional mode
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -scenes slow -group_path_count 3 > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 3 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_margin_stages $reports/final_margins.txt
puts [format "flow: functional setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns -max
report_tns -min
