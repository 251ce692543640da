# Metal-only ECO from spare cells

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set ::clock_tree_built 1
set start_odb $::env(ECO_START)
set reports $build/reports
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]
set db [ord::get_db]

puts "flow: reading $start_odb"
read_db $start_odb
read_constraints
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $routing_layers -clock $clock_layers
source $::env(ECO_PATCH)

proc worst_slack {delay scene} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    get_property $path slack
}

# Time the start
# A routed start is timed on its extraction, a placed one on estimates.
proc time_design {} {
    if {$::trial} {
        estimate_parasitics -placement
    } else {
        extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    }
}
proc report_state {label} {
    report_margin_stages $::reports/${label}_margins.txt
    set output [open $::reports/eco_$label.txt w]
    puts $output "state $label"
    foreach {delay name} {max setup min hold} {
        foreach scene {slow fast} {
            puts $output [format "%s_%s %.3f" $name $scene [worst_slack $delay $scene]]
        }
    }
    set margins [open $::reports/${label}_margins.txt]
    foreach line [split [read $margins] \n] {
        if {[regexp {^(weight|posterior_add)\s+(\S+) ns} $line -> name slack]} {
            puts $output "$name $slack"
        }
    }
    close $margins
    close $output
    report_checks -path_delay max -scenes slow -group_path_count 3 > $::reports/${label}_setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 3 > $::reports/${label}_hold.txt
    puts [format "flow: %s: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" $label \
        [worst_slack max slow] [worst_slack min fast]]
}
time_design
report_state before

# Note every instance and wire of the start
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set start_wires [$net getName] [$wire getLength]
    }
}
if {!$trial} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc net_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}
proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

# The net in front of a net's repeater or inverter pair, or nothing
proc net_before {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return ""
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
        return [[$inst findITerm A] getNet]
    }
    if {[is_inverter $inst]} {
        set inner [[$inst findITerm A] getNet]
        set first [net_driver $inner]
        if {$first ne "" && [is_inverter [$first getInst]] && [llength [net_loads $inner]] == 1} {
            return [[[$first getInst] findITerm A] getNet]
        }
    }
    return ""
}

# Find the database net of each tap
# A source is the net at the head of the chain of buffers and hold delay
# cells in front of a macro pin; a register tap is the register's output.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}
proc head_net {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "no instance $instance"
    }
    set net [[$inst findITerm $pin] getNet]
    while {[set before [net_before $net]] ne ""} {
        set net $before
    }
    return $net
}
proc register_net {name pin} {
    foreach inst [$::block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            return [[$inst findITerm $pin] getNet]
        }
    }
    error "no register $name"
}
# The net whose loads a patch output takes over: the one nearest the macro
# pin that a hold delay cell drives, so that the patch, whose own delay
# outlasts the hold margin that those cells gave, bypasses them; without a
# delay cell in the chain, the head net
proc is_delay {inst} {
    string match sg13g2_dlygate* [[$inst getMaster] getName]
}
proc sink_net {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "no instance $instance"
    }
    set net [[$inst findITerm $pin] getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver ne "" && [is_delay [$driver getInst]]} {
            return $net
        }
        set before [net_before $net]
        if {$before eq ""} {
            return $net
        }
        set net $before
    }
}
# The macro pins that a head net reaches through repeaters and inverter
# pairs: the chains to both posterior SRAMs, which layout may have split
proc macro_pins_of {head} {
    set pins {}
    set queue [list $head]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach load [net_loads $net] {
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend pins [list [$inst getName] [[$load getMTerm] getName]]
            } elseif {[is_repeater $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[is_inverter $inst]} {
                set inner [[$inst findITerm Y] getNet]
                foreach second [net_loads $inner] {
                    if {[is_inverter [$second getInst]] && [llength [net_loads $inner]] == 1} {
                        lappend queue [[[$second getInst] findITerm Y] getNet]
                    }
                }
            }
        }
    }
    if {![llength $pins]} {
        error "no macro pin behind [$head getName]"
    }
    return $pins
}
set port_nets {}
set sinks {}
foreach tap $patch_taps {
    lassign $tap port kind instance pin
    switch $kind {
        source { dict set port_nets $port [head_net $instance $pin] }
        register { dict set port_nets $port [register_net $instance $pin] }
        sink {
            foreach target [macro_pins_of [head_net $instance $pin]] {
                set net [sink_net {*}$target]
                if {[lsearch -exact [expr {[dict exists $sinks $port] ? [dict get $sinks $port] : {}}] $net] < 0} {
                    dict lappend sinks $port $net
                }
            }
        }
    }
}

# The patch's own nets
set patch_nets {}
proc patch_net {name} {
    if {[dict exists $::port_nets $name]} {
        return [dict get $::port_nets $name]
    }
    if {![dict exists $::patch_nets $name]} {
        set clean [string map {[ _ ] "" \\ ""} $name]
        dict set ::patch_nets $name [odb::dbNet_create $::block eco2_patch_net_[string trim $clean _]]
    }
    dict get $::patch_nets $name
}

# Free spares by type, with their places
set free {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}_(combiner|scaler)\\d+_" [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master in [list $spare_tie_low $spare_tie_high $spare_flop]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free $master $inst
    }
}

# Free spare buffers of every island, for the repairs
set free_buffers {}
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4}} continue
    if {[[$inst findITerm X] getNet] eq "NULL"} {
        lappend free_buffers $inst
    }
}

# Take the free spare buffer nearest to a point, the stronger one first
# within the given reach
proc take_buffer {x y reach} {
    set best ""
    foreach inst $::free_buffers {
        lassign [center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {[[$inst getMaster] getName] ne "sg13g2_buf_4"} {
            set distance [expr {$distance + $reach}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare buffer left"
    }
    set ::free_buffers [lsearch -all -inline -not -exact $::free_buffers $best]
    return $best
}

# Points that a patch gate wants to stand at: the median of the places of
# what its nets connect, over a few rounds that settle gates between gates
proc median {values} {
    lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}
set gate_nets {}
set net_gates {}
foreach gate $patch_gates {
    lassign $gate name master pins
    foreach pin $pins {
        lassign $pin pin_name net
        dict lappend gate_nets $name $net
        dict lappend net_gates $net $name
    }
}
proc net_points {net} {
    set points {}
    if {[dict exists $::port_nets $net]} {
        set db_net [dict get $::port_nets $net]
        set driver [net_driver $db_net]
        if {$driver ne ""} {
            lappend points [center [$driver getInst]]
        }
    }
    if {[dict exists $::sinks $net]} {
        foreach db_net [dict get $::sinks $net] {
            foreach load [net_loads $db_net] {
                lappend points [center [$load getInst]]
            }
        }
    }
    return $points
}
set places {}
for {set round 0} {$round < 10} {incr round} {
    foreach gate $patch_gates {
        set name [lindex $gate 0]
        set xs {}
        set ys {}
        foreach net [dict get $gate_nets $name] {
            foreach point [net_points $net] {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
            foreach other [dict get $net_gates $net] {
                if {$other ne $name && [dict exists $places $other]} {
                    lappend xs [lindex [dict get $places $other] 0]
                    lappend ys [lindex [dict get $places $other] 1]
                }
            }
        }
        if {[llength $xs]} {
            dict set places $name [list [median $xs] [median $ys]]
        }
    }
}

# Give the gates spares of their types
# Each round matches gates and free spares of a type by distance from the
# gate's point, shortest pairs first, then moves each gate's point to the
# median of its connections with the other gates at their spares.
proc match_spares {} {
    set ::assigned {}
    set by_master {}
    foreach gate $::patch_gates {
        dict lappend by_master [lindex $gate 1] [lindex $gate 0]
    }
    dict for {master names} $by_master {
        set candidates [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}]
        if {[llength $candidates] < [llength $names]} {
            error "[llength $names] patch gates of $master and [llength $candidates] free spares"
        }
        set pairs {}
        foreach name $names {
            lassign [dict get $::places $name] x y
            foreach inst $candidates {
                lassign [center $inst] sx sy
                lappend pairs [list [expr {abs($sx - $x) + abs($sy - $y)}] $name $inst]
            }
        }
        set taken {}
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair - name inst
            if {[dict exists $::assigned $name] || [dict exists $taken $inst]} continue
            dict set ::assigned $name $inst
            dict set taken $inst 1
        }
    }
}
foreach gate $patch_gates {
    if {![dict exists $places [lindex $gate 0]]} {
        error "patch gate [lindex $gate 0] has no placed connection"
    }
}
for {set round 0} {$round < 4} {incr round} {
    match_spares
    set spare_places {}
    dict for {name inst} $assigned {
        dict set spare_places $name [center $inst]
    }
    foreach gate $patch_gates {
        set name [lindex $gate 0]
        set xs {}
        set ys {}
        foreach net [dict get $gate_nets $name] {
            foreach point [net_points $net] {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
            foreach other [dict get $net_gates $net] {
                if {$other ne $name} {
                    lappend xs [lindex [dict get $spare_places $other] 0]
                    lappend ys [lindex [dict get $spare_places $other] 1]
                }
            }
        }
        dict set places $name [list [median $xs] [median $ys]]
    }
}
match_spares
set used_spares {}
dict for {name inst} $assigned {
    lappend used_spares $inst
    set master [[$inst getMaster] getName]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
}

# Wire the spares
# Tie nets and used spares are dont_touch, so the hold is lifted while the
# pins move and set again after.
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        touch $old
    }
    $iterm connect $net
    touch $net
}
foreach gate $patch_gates {
    lassign $gate name master pins
    set inst [dict get $assigned $name]
    $inst setDoNotTouch 0
    foreach pin $pins {
        lassign $pin pin_name net
        rewire [$inst findITerm $pin_name] [patch_net $net]
    }
}

# Move the old loads to the patch outputs
dict for {port heads} $sinks {
    set net [patch_net $port]
    foreach head $heads {
        foreach load [net_loads $head] {
            if {[string match ${spare_prefix}_* [[$load getInst] getName]]} continue
            rewire $load $net
        }
    }
}

# Split nets over the fanout limit with spare buffers
# The loads furthest from the driver go behind the nearest free buffer.
set split_buffers {}
foreach net [dict values $patch_nets] {
    set loads [net_loads $net]
    if {[llength $loads] <= $clock_max_fanout} continue
    set driver [net_driver $net]
    lassign [center [$driver getInst]] dx dy
    set keyed [lmap load $loads {
        lassign [center [$load getInst]] lx ly
        list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load
    }]
    set far [lmap item [lrange [lsort -integer -decreasing -index 0 $keyed] 0 [expr {[llength $loads] / 2 - 1}]] {lindex $item 1}]
    set xs [lmap load $far {lindex [center [$load getInst]] 0}]
    set ys [lmap load $far {lindex [center [$load getInst]] 1}]
    set best [take_buffer [median $xs] [median $ys] [expr {50 * $dbu}]]
    lappend used_spares $best
    lappend split_buffers $best
    $best setDoNotTouch 0
    set branch [odb::dbNet_create $block [$net getName]_split]
    dict set patch_nets [$net getName]_split $branch
    rewire [$best findITerm A] $net
    rewire [$best findITerm X] $branch
    foreach load $far {
        rewire $load $branch
    }
}

# Drive long new wires and overloaded taps through spare buffers
# A driver whose new loads lie beyond the reach gets a spare buffer beside
# it, which takes over those loads, and a start net that the new loads would
# take past the fanout limit hands all of them to such a buffer. Start nets
# keep their own loads.
set reach [expr {$eco_spare_reach * $dbu}]
set long_buffers {}

# A net behind a plain buffer of a start net, with room for one more load
proc branch_with_room {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach load [net_loads $current] {
            set inst [$load getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            if {[llength [net_loads $output]] < $::clock_max_fanout} {
                return $output
            }
            lappend queue $output
        }
    }
    return ""
}
set drivers {}
foreach net [concat [dict values $patch_nets] [dict values $port_nets]] {
    if {[lsearch -exact $drivers $net] < 0} {
        lappend drivers $net
    }
}
foreach net $drivers {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [center [$driver getInst]] dx dy
    set far {}
    set new_loads {}
    set loads [net_loads $net]
    foreach load $loads {
        if {[lsearch -exact $used_spares [$load getInst]] < 0} continue
        lappend new_loads $load
        lassign [center [$load getInst]] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > $reach} {
            lappend far $load
        }
    }
    set source $net
    if {[llength $loads] > $clock_max_fanout} {
        set far $new_loads
        # A full start net gives the buffer a branch of its own buffer tree
        # with room, or else hands the buffer its farthest old load
        if {[llength $loads] - [llength $new_loads] + 1 > $clock_max_fanout} {
            set source [branch_with_room $net]
            if {$source eq ""} {
                set source $net
                set old_loads [lmap load $loads {expr {[lsearch -exact $new_loads $load] < 0 ? $load : [continue]}}]
                set keyed [lmap load $old_loads {
                    lassign [center [$load getInst]] lx ly
                    list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load
                }]
                lappend far [lindex [lsort -integer -decreasing -index 0 $keyed] 0 1]
            } else {
                lassign [center [[net_driver $source] getInst]] dx dy
            }
        }
    }
    if {![llength $far]} continue
    set buffer [take_buffer $dx $dy $reach]
    lappend used_spares $buffer
    lappend long_buffers $buffer
    $buffer setDoNotTouch 0
    set branch [odb::dbNet_create $block eco2_patch_net_long_[llength $long_buffers]]
    dict set patch_nets [$branch getName] $branch
    rewire [$buffer findITerm A] $source
    rewire [$buffer findITerm X] $branch
    foreach load $far {
        rewire $load $branch
    }
}
# Drive loads that a spare gate cannot through spare buffers
# A patch output takes over the loads of a start net that a stronger cell
# drove. Where a load's slew passes its limit by the placement estimate,
# the free spare buffer nearest the gate takes over all the net's loads.
# An SRAM data pin allows less slew than the cells, so a weak gate that
# drives such pins beside buffers misses there first.
estimate_parasitics -placement
report_check_types -max_slew -violators > $reports/eco_wired_slew.txt
set slow_nets {}
set in_slew 0
foreach line [split [read [set slew_file [open $reports/eco_wired_slew.txt]]] \n] {
    if {[string match "max slew*" $line]} {
        set in_slew 1
        continue
    }
    if {$in_slew && [regexp {^max } $line]} {
        set in_slew 0
    }
    if {!$in_slew || ![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} continue
    set sta_net [get_nets -of_objects [get_pins $pin_name]]
    set net [$block findNet [get_full_name $sta_net]]
    if {$net eq "NULL"} {
        error "no net at $pin_name, which misses its slew limit"
    }
    if {[lsearch -exact [dict values $patch_nets] $net] < 0} continue
    if {[lsearch -exact $slow_nets $net] < 0} {
        lappend slow_nets $net
    }
}
close $slew_file
set slew_buffers {}
foreach net $slow_nets {
    set driver [net_driver $net]
    lassign [center [$driver getInst]] dx dy
    set loads [net_loads $net]
    set buffer [take_buffer $dx $dy $reach]
    lappend used_spares $buffer
    lappend slew_buffers $buffer
    $buffer setDoNotTouch 0
    set branch [odb::dbNet_create $block [$net getName]_drive]
    dict set patch_nets [$branch getName] $branch
    rewire [$buffer findITerm A] $net
    rewire [$buffer findITerm X] $branch
    foreach load $loads {
        rewire $load $branch
    }
    puts "flow: [$net getName] drives [llength $loads] loads through [$buffer getName], as a load missed its slew limit"
}
foreach inst $used_spares {
    $inst setDoNotTouch 1
}
puts "flow: [llength $patch_gates] patch gates, [llength $split_buffers] split buffers, [llength $long_buffers] buffers on long wires and [llength $slew_buffers] for slew, from spare cells"

# Report the spares used by type and island
set use [open $reports/eco_spares_used.txt w]
set by_type {}
foreach inst $used_spares {
    regexp "^${spare_prefix}_(\[a-z\]+\\d+)_" [$inst getName] -> island
    dict incr by_type "[[$inst getMaster] getName] $island"
}
foreach key [lsort [dict keys $by_type]] {
    puts $use "$key [dict get $by_type $key]"
}
close $use

time_design
report_state wired
if {$trial} {
    puts "flow: trial ends before routing"
    exit
}

# Write the patched design for the route
# The changed nets lose their wires. The router works on a copy in which
# every other signal net is a special net, so that none of their wires can
# move (scripts/def_hold.py), and its wiring of the changed nets is spliced
# back into this design.
set changed_nets {}
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend changed_nets [string map {\\ ""} $name]
}
set list_file [open $build/eco_changed_nets.txt w]
puts $list_file [join [lsort $changed_nets] \n]
close $list_file
write_def $build/eco_patched.def
puts "flow: [llength $changed_nets] changed nets to route, written with the patched design"
