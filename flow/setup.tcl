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
proc open_stage {stage} {
    puts "flow: reading $stage"
    read_db $::build/$stage.odb
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
}

# Save a stage as database and DEF
proc save_stage {stage} {
    puts "flow: writing $stage"
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}
