# Design checks on the stitched layout

source [file join [file dirname [info script]] setup.tcl]
puts "flow: reading 5_scan_stitched"
read_db $build/5_scan_stitched.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Read the constraints, noting each pattern that matches nothing
# Every query of the SDC passes through a wrapper that asks again for each
# of its patterns alone, unless the SDC itself allowed an empty answer.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
proc checked_query {command args} {
    set result [uplevel 1 [list ::unchecked_$command {*}$args]]
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set arg [lindex $args $i]
        switch -glob -- $arg {
            -quiet - -of_objects { return $result }
            -filter { lappend options $arg [lindex $args [incr i]] }
            -* { lappend options $arg }
            default { lappend patterns {*}$arg }
        }
    }
    foreach pattern $patterns {
        if {![llength [uplevel 1 [list ::unchecked_$command -quiet {*}$options $pattern]]]} {
            lappend ::unmatched "$command $pattern"
        }
    }
    return $result
}
foreach command $queries {
    rename ::$command ::unchecked_$command
    interp alias {} ::$command {} checked_query $command
}
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach command $queries {
    interp alias {} ::$command {}
    rename ::unchecked_$command ::$command
}
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}
puts "flow: [llength $unmatched] constraint patterns match nothing"

# Find endpoints without a constraint in any mode
# The functional mode cuts the chain inputs on purpose, so an endpoint fails
# only where no mode times it.
define_scene shift_slow -mode shift -liberty $slow_libs
set unconstrained {}
foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set endpoints [lmap line [split $text \n] {
        if {![string match "  *" $line]} continue
        string trim $line
    }]
    puts "flow: [llength $endpoints] endpoints unconstrained in mode $mode"
    dict set unconstrained $mode $endpoints
}
set report [open $build/reports/unconstrained.txt w]
foreach endpoint [dict get $unconstrained func] {
    if {$endpoint in [dict get $unconstrained shift]} {
        puts $report $endpoint
        lappend failures "endpoint $endpoint is constrained in no mode"
    }
}
close $report
set_mode func

# Check the macros: on the grid, inside the core, upright or mirrored, apart
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name is not inside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend failures "macro $name is off the site grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "flow: [llength $macros] macros checked"

# Check that every supply pin is connected and the grid reaches it
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Cells are not yet legal here, so only the grid and the macros are traced.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid of $net: $message"
    }
}

# Report
foreach failure $failures {
    puts "flow: FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] design checks failed"
}
puts "flow: design checks passed"
