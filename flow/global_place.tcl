# Global placement

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_power_grid
set_routing_layers -signal $routing_layers

# Place the cells once without the pins, then place the pins beside their
# logic and place again
puts "flow: placing without pins"
global_placement -skip_io -density $place_density
puts "flow: placing pins"
source [file join [file dirname [info script]] pins.tcl]
puts "flow: placing with pins"
global_placement -density $place_density -timing_driven -routability_driven

# Repair slew, load and fanout on the placed wires
# The placer's own repair sized drivers for wires it had not yet drawn out.
estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns -max

# Put in the spare cells among the placed logic
source [file join [file dirname [info script]] spares.tcl]

save_stage 4_global_place
