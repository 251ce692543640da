# Final layout at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set build [file normalize $::env(BUILD)]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(FINAL_CORNER)
set spef $::env(FINAL_SPEF)
set masters [list $sample_sram_master $estimate_master $posterior_master]

# Find a view in the platform first, then in the kit
proc view {pattern} {
    foreach folder [list $::platform $::sram_views] {
        set found [lsort [glob -nocomplain $folder/$pattern]]
        if {[llength $found]} {
            return [lindex $found 0]
        }
    }
    puts "final: FAIL no view $pattern"
    exit 1
}

# Read one corner, the final layout and its parasitics
set sram_corner [string map {m40C m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $masters {
    read_lef [view lef/$master.lef]
}
read_liberty [view lib/sg13g2_stdcell_$corner.lib]
foreach master $masters {
    read_liberty [view lib/${master}_$sram_corner.lib]
}
read_def $build/final.def
if {![file exists $spef]} {
    puts "final: FAIL no parasitics $spef"
    exit 1
}
# Refuse parasitics extracted before the layout was last written
if {[file mtime $spef] < [file mtime $build/final.def]} {
    puts "final: FAIL parasitics $spef are older than $build/final.def"
    exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
