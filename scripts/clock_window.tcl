# Clock window at the pins
#
# Registers on clk feed registers on axil_clk and the other way round, and
# the block times these paths with both clocks aligned at their pins. This
# report gives the worst setup and hold slack of the paths in each direction
# at one corner, and from them how far axil_clk may arrive at its pin after
# or before clk: a later axil_clk takes from the hold slack of paths into
# axil_clk and from the setup slack of paths out of it, and an earlier one
# the other two. The slacks already allow for the constraints' clock
# uncertainty.

source [file join [file dirname [info script]] load_final.tcl]
set report $::env(WINDOW_REPORT)

# Worst path between the registers of two clocks
proc worst_crossing {from_clock to_clock min_max} {
    set from [all_registers -clock [get_clocks $from_clock] -clock_pins]
    set to [all_registers -clock [get_clocks $to_clock] -data_pins]
    if {[llength $from] == 0 || [llength $to] == 0} {
        puts "window: FAIL no registers from $from_clock to $to_clock"
        exit 1
    }
    set path [lindex [find_timing_paths -path_delay $min_max -from $from -to $to -group_path_count 1] 0]
    if {$path eq ""} {
        puts "window: FAIL no $min_max path from $from_clock to $to_clock"
        exit 1
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        puts "window: FAIL no slack on the $min_max path from $from_clock to $to_clock"
        exit 1
    }
    return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out [open $report w]
puts $out "corner $corner"
foreach {from to} {clk axil_clk axil_clk clk} {
    foreach {check min_max} {setup max hold min} {
        lassign [worst_crossing $from $to $min_max] slack start end
        set slacks($from,$check) $slack
        puts $out [format "%-8s -> %-8s %-5s %7.3f ns  %s -> %s" $from $to $check $slack $start $end]
    }
}
set late [expr {min($slacks(clk,hold), $slacks(axil_clk,setup))}]
set early [expr {min($slacks(clk,setup), $slacks(axil_clk,hold))}]
puts $out [format "axil_clk may arrive at its pin up to %.3f ns after clk and up to %.3f ns before it" $late $early]
close $out
puts [exec cat $report]
if {$late < 0 || $early < 0} {
    puts "window: FAIL the clocks as constrained lie outside the window at $corner"
    exit 1
}
