# Layout pictures

source [file join [file dirname [info script]] settings.tcl]
set build [file normalize $::env(BUILD)]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stage $::env(PICTURE_STAGE)

# Read the views and the stage's DEF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master [list $sample_sram_master $estimate_master $posterior_master] {
    set views [concat [glob -nocomplain $platform/lef/$master.lef] [glob -nocomplain $sram_views/lef/$master.lef]]
    read_lef [lindex $views 0]
}
read_def $build/$stage.def
file mkdir $build/pictures

# Draw the whole block, then the upper grid over the macros
save_image -resolution 2.0 $build/pictures/$stage.png
save_image -resolution 2.0 -display_option {{Nets/Signal} false} -display_option {{Layers/Metal1} false} \
    -display_option {{Instances/StdCells/Sequential} false} $build/pictures/${stage}_grid.png
puts "flow: pictures of $stage in $build/pictures"
