# ECO 2, LLR format

set eco_name eco2
set eco_move_limit 400
set eco_max_wire_length 0
source [file join [file dirname [info script]] eco_steps.tcl]
