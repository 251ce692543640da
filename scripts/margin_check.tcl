# Stage margin check

source [file join [file dirname [info script]] load_final.tcl]
set report $::env(MARGIN_REPORT)

# Find the endpoints of the two stages that keep room for later changes
set weight_cells [get_cells -quiet {u_lane*.u_weight.high_* u_lane*.u_weight.low_*}]
set weight [get_pins -quiet -of_objects $weight_cells -filter "direction == input && name == D"]
set posterior [get_pins -quiet {u_combiner.u_posterior*.u_macro/A_DIN[*]}]

# Take the reserves that this level still keeps for later changes
# The base keeps 0.8 ns for beam exclusion and 1.5 ns for the LLR format. A
# change that has been made has spent its reserve, so its stage needs only
# to meet timing.
set weight_needed [expr {[info exists ::env(WEIGHT_RESERVE_NS)] ? $::env(WEIGHT_RESERVE_NS) : 0.8}]
set posterior_needed [expr {[info exists ::env(POSTERIOR_RESERVE_NS)] ? $::env(POSTERIOR_RESERVE_NS) : 4.5}]

set out [open $report w]
set failed 0
foreach {name pins needed} [list weight $weight $weight_needed posterior_add $posterior $posterior_needed] {
    if {[llength $pins] == 0} {
        puts "margin: FAIL no endpoints for the $name stage"
        exit 1
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    if {$path eq ""} {
        puts "margin: FAIL no timed path into the $name stage"
        exit 1
    }
    set slack [get_property $path slack]
    set verdict [expr {$slack >= $needed ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts $out [format "%-14s %s %7.3f ns, needed %.1f ns, %d endpoints, %s -> %s" $name $verdict $slack $needed \
        [llength $pins] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
puts [exec cat $report]
if {$failed} {
    puts "margin: FAIL at $corner"
    exit 1
}
puts "margin: PASS at $corner"
