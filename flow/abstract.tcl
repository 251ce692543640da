# Block abstract

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set build $::env(BUILD)

# Write the abstract of the routed block
# Every layer that the block uses is blocked over the whole die, so the
# keep-out's routing blockage on Metal1 to TopMetal1 is part of it, and only
# TopMetal2 is left to the chip.
read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "views: abstract in $::env(VIEW_LEF)"
