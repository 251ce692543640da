# Parasitics of the routed block

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Extract with the platform's rules
# The platform has rules for one process corner only, so every corner's
# view carries the same parasitics.
read_db $build/final.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
puts "views: parasitics in $::env(VIEW_SPEF)"
