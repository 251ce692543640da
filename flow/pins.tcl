# Pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Sort the ports by edge
proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set west [ports_matching $pins_west]
set east [ports_matching $pins_east]
set north [ports_matching $pins_north]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni [concat $west $east $north]} {
        error "port [$bterm getName] has no edge in the pin plan"
    }
}

# Put the clocks at the middle of the north edge, on Metal4 tracks
set clock_x [expr {$die_x1 / 2 - $clock_pin_spacing * ([llength $clock_pins] - 1) / 2}]
foreach name $clock_pins {
    set x [expr {round($clock_x / $track_pitch_x) * $track_pitch_x}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_y1] \
        -pin_size {0.3 1.0} -force_to_die_boundary
    set clock_x [expr {$clock_x + $clock_pin_spacing}]
}

# Keep the egress pins between the keep-out and the lower posterior SRAM,
# beside the egress logic
set lower_posterior_y $die_y1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $posterior_master} {
        set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
        set lower_posterior_y [expr {min($lower_posterior_y, $y)}]
    }
}
set east_y0 [expr {$core_y0 + $keepout_size + $east_pin_clearance}]
set east_y1 [expr {$lower_posterior_y - $macro_halo}]

# Spread the other pins on their edges
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:$east_y0-$east_y1
set_io_pin_constraint -pin_names [lmap name $north {if {$name in $clock_pins} continue; set name}] -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
