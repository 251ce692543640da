# Timing view at one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(VIEW_CORNER)

# Find a view in the platform first, then in the kit
proc macro_view {pattern} {
    foreach folder [list $::platform $::sram_views] {
        set found [lsort [glob -nocomplain $folder/$pattern]]
        if {[llength $found]} {
            return [lindex $found 0]
        }
    }
    error "no view $pattern in the platform or the kit"
}

# Read this corner alone
# With several corners loaded, every view would take the slow corner's
# clock-to-output. The SRAMs' fast view is characterized at -55 C.
read_liberty [macro_view lib/sg13g2_stdcell_$corner.lib]
foreach master [list $sample_sram_master $estimate_master $posterior_master] {
    read_liberty [macro_view lib/${master}_[string map {m40C m55C} $corner].lib]
}
read_db $build/final.odb

# Time the routed block with its parasitics
# The constraints have no driving cells, which the model would otherwise
# count into every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
puts [format "views: %s setup %.3f ns, hold %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the model
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEW_LIB)
puts "views: timing view in $::env(VIEW_LIB)"
