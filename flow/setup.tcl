# Layout setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters [list $sample_sram_master $estimate_master $posterior_master]
file mkdir $build/reports

# Views are taken from the platform first and from the kit's SRAM folder
# second, the same order in which sign-off looks for them.
proc macro_view {pattern} {
    foreach folder [list $::platform $::sram_views] {
        set found [lsort [glob -nocomplain $folder/$pattern]]
        if {[llength $found]} {
            return [lindex $found 0]
        }
    }
    error "no view $pattern in the platform or the kit"
}

# Read the slow and fast corners
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
define_corners slow fast
foreach {corner cell_corner sram_corner} {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    set libs [list [macro_view lib/sg13g2_stdcell_$cell_corner.lib]]
    foreach master $macro_masters {
        lappend libs [macro_view lib/${master}_$sram_corner.lib]
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
    set ${corner}_libs $libs
}

# Open the saved database of a stage, with constraints and wire values
# The margins file tightens two stages for layout only, after the functional
# constraints. Behind the clock tree the port budgets follow the tree.
proc open_stage {stage} {
    puts "flow: reading $stage"
    read_db $::build/$stage.odb
    read_constraints
    source $::platform/setRC.tcl
}

# Read the functional constraints and the layout margins
proc read_constraints {} {
    read_sdc $::env(SDC)
    if {[info exists ::env(MARGINS_SDC)] && $::env(MARGINS_SDC) ne ""} {
        read_sdc $::env(MARGINS_SDC)
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Save a stage as database and DEF
proc save_stage {stage} {
    puts "flow: writing $stage"
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}

# Report the two stages that keep setup margins, with the functional
# constraints alone
# The margins' bounds are lifted for the report and read again after it.
proc report_margin_stages {file} {
    set weight_cells [get_cells {u_lane*.u_weight.high_* u_lane*.u_weight.low_*}]
    set weight [get_pins -of_objects $weight_cells -filter "name == D"]
    set posterior [get_pins {u_combiner.u_posterior*.u_macro/A_DIN[*]}]
    unset_path_exceptions -setup -to $weight_cells
    unset_path_exceptions -setup -to $posterior
    set report [open $file w]
    foreach {name pins needed} [list weight $weight 0.8 posterior_add $posterior 4.5] {
        set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pins -group_path_count 1] 0]
        set slack [get_property $path slack]
        puts $report [format "%-14s %7.3f ns  needed %.1f ns  %s -> %s" $name $slack $needed \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts [format "flow: %s stage slack %.3f ns with the functional constraints, %.1f ns needed" $name $slack $needed]
    }
    close $report
    report_checks -path_delay max -scenes slow -to $weight >> $file
    report_checks -path_delay max -scenes slow -to $posterior >> $file
    read_sdc $::env(MARGINS_SDC)
}
