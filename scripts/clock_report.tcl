# Clock arrival check

source [file join [file dirname [info script]] load_final.tcl]
set report $::env(CLOCK_REPORT)
set skew_limit $::env(CLOCK_SKEW_LIMIT_NS)
set latency_gap_limit $::env(CLOCK_GAP_LIMIT_NS)

# Arrival of the rising clock edge at a pin
proc pin_arrival {pin min_max} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} {
        puts "clock: FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Collect the arrival at every clock pin of a register or macro, and list
# each pin's arrivals for comparisons between layouts
set out [open $report w]
set arrivals [open [file rootname $report].arrivals.tsv w]
puts $arrivals "clock\tpin\tearly_ns\tlate_ns"
puts $out "corner $corner"
set means {}
set failed 0
foreach clock {clk axil_clk} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    if {[llength $pins] == 0} {
        puts "clock: FAIL no register pins on $clock"
        exit 1
    }
    set low 1e9
    set high -1e9
    set sum 0.0
    foreach pin $pins {
        set arrival [pin_arrival $pin max]
        set early [pin_arrival $pin min]
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $arrival)}]
        set sum [expr {$sum + $arrival}]
        puts $arrivals [format "%s\t%s\t%.4f\t%.4f" $clock [get_full_name $pin] $early $arrival]
    }
    set mean [expr {$sum / [llength $pins]}]
    dict set means $clock $mean
    set spread [expr {$high - $low}]
    puts $out [format "%-9s pins %6d  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
        $clock [llength $pins] $low $mean $high $spread]
    if {$spread > $skew_limit} {
        puts $out [format "%-9s FAIL spread above %.3f ns" $clock $skew_limit]
        set failed 1
    }
}

# Compare the two trees, which meet on single-cycle paths
set gap [expr {abs([dict get $means clk] - [dict get $means axil_clk])}]
puts $out [format "mean insertion gap %.3f ns" $gap]
if {$gap > $latency_gap_limit} {
    puts $out [format "FAIL mean insertion gap above %.3f ns" $latency_gap_limit]
    set failed 1
}
close $out
close $arrivals
puts [exec cat $report]
if {$failed} {
    puts "clock: FAIL at $corner"
    exit 1
}
puts "clock: PASS at $corner"
