# Patch mapping onto spare cell types

set top $::env(PATCH_TOP)
set out $::env(PATCH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out
set_thread_count $::env(PATCH_THREADS)

# Read the spare mix and its islands from the layout settings, which are
# plain set commands
set settings {}
set command ""
set channel [open $::env(PATCH_SETTINGS) r]
while {[gets $channel line] >= 0} {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[lindex $command 0] eq "set" && [llength $command] == 3} {
        dict set settings [lindex $command 1] [lindex $command 2]
    }
    set command ""
}
close $channel
if {![dict exists $settings $::env(PATCH_MIX)]} {
    error "map_patch: no $::env(PATCH_MIX) in $::env(PATCH_SETTINGS)"
}
set mix [dict get $settings $::env(PATCH_MIX)]
set islands 0
foreach {region kind pattern depth region_mix count clock} [dict get $settings spare_regions] {
    if {$region_mix eq $::env(PATCH_MIX)} {
        incr islands $count
    }
}
set allowed [dict keys $mix]
puts "map_patch: $top onto [llength $allowed] cell types of $::env(PATCH_MIX), $islands islands"

# Find each view in the platform first and in the kit second, as layout does
set view_folders [list $::env(FLOW_HOME)/platforms/ihp-sg13g2 $kit/sg13g2_stdcell]
proc view {pattern} {
    foreach folder $::view_folders {
        set found [lsort [glob -nocomplain $folder/$pattern]]
        if {[llength $found]} {
            return [lindex $found 0]
        }
    }
    error "no view $pattern in the platform or the kit"
}

# Read the slow corner and the layout views
read_liberty [view lib/sg13g2_stdcell_slow_1p08V_125C.lib]
read_lef [view lef/sg13g2_tech.lef]
read_lef [view lef/sg13g2_stdcell.lef]

# Bar every cell outside the mix, tie cells among them
set barred {}
foreach lib_cell [get_lib_cells *] {
    set name [get_name $lib_cell]
    if {[lsearch -exact $allowed $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred
puts "map_patch: [llength $barred] cell types barred"

# Leave ports unbuffered, as the patch is wired into an existing netlist
set_port_buffer -none
set_layout_estimate -no_port_buffers

# Build for area under the delay bound of the constraints
read_rtl -top $top {*}$::env(PATCH_RTL)
foreach sdc $::env(PATCH_SDC) {
    read_sdc $sdc
}
synthesize -effort max -goal area -tries 8
write_netlist -flat $out/mapped.v

# Report cells, area and the worst paths
report_cell_usage -flat > $out/cell_usage.txt
report_design_area >> $out/cell_usage.txt
report_results > $out/results.txt
report_checks -path_count 4 > $out/paths.txt

# Count cells by type from the written netlist, against the spare mix
set counts {}
set netlist [open $out/mapped.v r]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(sg13g2_\S+)\s+\S+\s*\(} $line -> master]} {
        dict incr counts $master
    }
}
close $netlist
set report [open $out/counts.txt w]
set row "%-16s %6s %10s %7s"
puts $report [format $row type cells per_island islands]
set total 0
set short {}
foreach master [lsort [dict keys $counts]] {
    if {![dict exists $mix $master]} {
        error "map_patch: $master is no spare cell type"
    }
    set count [dict get $counts $master]
    set supply [expr {[dict get $mix $master] * $islands}]
    puts $report [format $row $master $count [dict get $mix $master] $supply]
    if {$count > $supply} {
        lappend short $master
    }
    incr total $count
}
set island 0
foreach count [dict values $mix] {
    incr island $count
}
puts $report [format $row total $total $island [expr {$island * $islands}]]
close $report
if {[llength $short]} {
    puts "map_patch: more cells than all islands hold of $short"
}
puts "map_patch: $total cells, by type in $out/counts.txt"
