# Dewberry synthesis

set top dewberry
set out $::env(SYNTH_DIR)
set sdc $::env(SYNTH_SDC)
set files $::env(RTL_FILES)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)
puts "synth: $top from [llength $files] files, $::env(SYNTH_THREADS) threads, into $out"

# Find each view in the platform first and in the kit second, as layout does
set view_folders [list $::env(FLOW_HOME)/platforms/ihp-sg13g2 $kit/sg13g2_stdcell $kit/sg13g2_sram]
proc view {pattern} {
    foreach folder $::view_folders {
        set found [lsort [glob -nocomplain $folder/$pattern]]
        if {[llength $found]} {
            return [lindex $found 0]
        }
    }
    error "no view $pattern in the platform or the kit"
}

# Read the slow corner, standard cells first so that they set the units
read_liberty [view lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    read_liberty [view lib/${macro}_slow_1p08V_125C.lib]
}

# Read the layout views for the wire estimate
read_lef [view lef/sg13g2_tech.lef]
read_lef [view lef/sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [view lef/$macro.lef]
}

# Bar physical cells, and scan flops, which the scan step places itself
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_sdf*}

# Keep every register of the RTL with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Keep module paths in cell names, so that layout finds each unit by prefix
set_keep_hierarchy -all -across

# Build each lane data path unit once, within its own ports, so that an ECO's
# re-synthesis can rebuild an unchanged unit cell for cell at the times that
# the start's build gave its ports. The lane level itself is flattened into
# the top (a kept lane is one module for all four lanes, named by a hash of
# its text), so that the units' places stay u_laneN.u_* whatever an ECO
# changes in the lane.
set_keep_hierarchy -ports dwb_weight dwb_correlator dwb_rotator dwb_estimate_update
set_keep_hierarchy -as_named {u_lane0.u_correlator/c u_lane1.u_correlator/c u_lane2.u_correlator/c u_lane3.u_correlator/c}

# Read the design and the functional constraints
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc
foreach margins $::env(SYNTH_MARGINS) {
    read_sdc $margins
}

# Keep the instantiated clock gates, even where one is always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Build. A revision made as an ECO follows its start's build (SYNTH_START,
# that build's folder): the same operator choices, and the same times at the
# ports of the units built once, so that what its text leaves unchanged comes
# out as the start's cells and the patch holds only what the revision changes.
set follow {}
if {[info exists ::env(SYNTH_START)] && $::env(SYNTH_START) ne ""} {
    foreach {option name} {-like choices.txt -borders borders.txt} {
        set file $::env(SYNTH_START)/$name
        if {![file exists $file]} {
            error "no $name in the start's build $::env(SYNTH_START)"
        }
        lappend follow $option $file
    }
    puts "synth: following the build in $::env(SYNTH_START)"
}
puts "synth: mapping"
synthesize -effort high -stages $out/stages {*}$follow

# How the operators were built and the times at the units' ports, for the
# builds of later revisions
report_choices > $out/choices.txt
report_borders > $out/borders.txt

# Write the netlist and register record
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# Report results and the worst paths
report_results > $out/results.txt
report_design_area >> $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/paths.txt
report_checks -path_count 5 >> $out/paths.txt
report_check_types > $out/limits.txt
report_cell_usage -flat > $out/cell_usage.txt

# Count cells and area per top-level unit from the written netlist
set cell_area {}
foreach lib_cell [get_lib_cells *] {
    dict set cell_area [get_name $lib_cell] [get_property $lib_cell area]
}
set units {}
set netlist [open $out/$top.v r]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?([^\s(]+)\s*\(} $line -> master instance]} continue
    if {![dict exists $cell_area $master]} continue
    set unit [lindex [split $instance .] 0]
    if {$unit eq $instance} {
        set unit "(top)"
    }
    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 macros 0 area 0.0}
    }
    if {[string match RM_* $master]} {
        dict set units $unit macros [expr {[dict get $units $unit macros] + 1}]
    } else {
        dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
        dict set units $unit area [expr {[dict get $units $unit area] + [dict get $cell_area $master]}]
    }
}
close $netlist

# Write the unit table
set report [open $out/units.txt w]
set row "%-18s %8s %7s %12s"
puts $report [format $row unit cells macros cell_um2]
set total {cells 0 macros 0 area 0.0}
foreach unit [lsort [dict keys $units]] {
    set counts [dict get $units $unit]
    puts $report [format $row $unit [dict get $counts cells] [dict get $counts macros] [format %.1f [dict get $counts area]]]
    foreach key {cells macros area} {
        dict set total $key [expr {[dict get $total $key] + [dict get $counts $key]}]
    }
}
puts $report [format $row total [dict get $total cells] [dict get $total macros] [format %.1f [dict get $total area]]]
close $report
puts "synth: [dict get $total cells] cells and [dict get $total macros] macros, by unit in $out/units.txt"
