# Functional ECO on a routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set ::clock_tree_built 1
set start_odb $::env(ECO_START)
set start_chains $::env(ECO_START_CHAINS)
set patch $::env(ECO_PATCH)
set spef_dir $::env(ECO_SPEF_DIR)
set reports $build/reports
set db [ord::get_db]

puts "flow: reading $start_odb"
read_db $start_odb
read_constraints
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $routing_layers -clock $clock_layers

proc worst_slack {delay scene} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    get_property $path slack
}

# List the five worst setup paths that run through start cells alone
# Before the change every path does.
proc report_unchanged_paths {file} {
    set output [open $file w]
    set count 0
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
        set unchanged 1
        if {[info exists ::start_places]} {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set cell [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
                if {![dict exists $::start_places $cell]} {
                    set unchanged 0
                    break
                }
            }
        }
        if {!$unchanged} continue
        puts $output [format "%.3f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        if {[incr count] == 5} break
    }
    close $output
}

# Write the margins of the two stages and the worst slacks at both corners,
# with the layout margins and with the functional constraints alone
proc report_timing_state {label file} {
    report_margin_stages $::reports/${label}_margins.txt
    set output [open $file w]
    puts $output "state $label"
    foreach {delay name} {max setup min hold} {
        foreach scene {slow fast} {
            puts $output [format "%s_%s %.3f" $name $scene [worst_slack $delay $scene]]
        }
    }
    set weight_cells [get_cells {u_lane*.u_weight.high_* u_lane*.u_weight.low_*}]
    unset_path_exceptions -setup -to $weight_cells
    unset_path_exceptions -setup -to [get_pins {u_combiner.u_posterior*.u_macro/A_DIN[*]}]
    foreach scene {slow fast} {
        puts $output [format "functional_setup_%s %.3f" $scene [worst_slack max $scene]]
    }
    report_unchanged_paths $::reports/${label}_unchanged.txt
    read_sdc $::env(MARGINS_SDC)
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

# Time the start on its sign-off parasitics
# Without them, as for a start that has not been signed off yet, the start
# is extracted with the platform's rules.
set spef_found 1
foreach file [list $spef_dir/slow_1p08V_125C.spef $spef_dir/fast_1p32V_m40C.spef] {
    if {![file exists $file] || [file mtime $file] < [file mtime $start_odb]} {
        set spef_found 0
    }
}
if {$spef_found} {
    puts "flow: timing the start on the parasitics in $spef_dir"
    read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
    read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
    report_timing_state before $reports/eco_before.txt
} else {
    puts "flow: no sign-off parasitics in $spef_dir newer than the start, so the start's timing is taken from extraction alone"
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco_start.spef
report_timing_state before_extracted $reports/eco_before_extracted.txt
if {!$spef_found} {
    file copy -force $reports/eco_before_extracted.txt $reports/eco_before.txt
}

# Give the start's nets their parasitics again after an estimate, so that
# repairs see the clock tree and the untouched wires as extracted
proc start_parasitics {} {
    if {$::spef_found} {
        read_spef -corner slow $::spef_dir/slow_1p08V_125C.spef
        read_spef -corner fast $::spef_dir/fast_1p32V_m40C.spef
    } else {
        read_spef $::reports/eco_start.spef
    }
}

# Record where every start instance stands
proc is_filler {inst} {
    expr {[[$inst getMaster] getName] in $::fill_cells}
}
set start_places {}
set start_masters {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
puts "flow: [dict size $start_places] start instances besides fillers"

# Note the wiring of every clock net
proc clock_wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set wiring {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            lappend wiring [list [$via getName] {*}[$shape getViaXY]]
        } else {
            set box [$shape getBox]
            lappend wiring [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $wiring
}
set start_clock_wiring {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set start_clock_wiring [$net getName] [clock_wiring $net]
    }
}
puts "flow: [dict size $start_clock_wiring] clock nets"

# Free the rows and open the incremental route
# The fillers are noted first, so that those clear of the new cells can
# stand again in their own places and under their own names.
set start_fillers {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

source $patch
set touched_nets {}
set new_insts {}

# Find the tapped start nets within the isolation window of the worst slack
# A new cone that loads such a net takes it through a buffer of its own, so
# that the paths already through the net keep their slack.
unset_path_exceptions -setup -to [get_cells {u_lane*.u_weight.high_* u_lane*.u_weight.low_*}]
unset_path_exceptions -setup -to [get_pins {u_combiner.u_posterior*.u_macro/A_DIN[*]}]
set worst_start_slack [worst_slack max slow]
set critical_nets {}
foreach entry [concat $eco_new_registers $eco_new_cells] {
    foreach connection [lindex $entry 3] {
        lassign $connection pin kind name other_pin
        if {$kind eq "db"} {
            set net [$block findNet $name]
        } elseif {$kind eq "new_pin"} {
            set inst [$block findInst $name]
            set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $other_pin] getNet]}]
        } else {
            continue
        }
        if {$net eq "NULL" || [dict exists $critical_nets [$net getName]]} continue
        set slack ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
            }
        }
        if {$slack ne "" && $slack < $worst_start_slack + $eco_isolation_window} {
            dict set critical_nets [$net getName] $slack
        }
    }
}
puts [format "flow: %d tapped nets within %.1f ns of the worst functional slack %.3f ns" [dict size $critical_nets] \
    $eco_isolation_window $worst_start_slack]
read_sdc $::env(MARGINS_SDC)

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] 1
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc must_find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc must_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    return $net
}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::lost_loads [$old getName]
    }
    $iterm connect $net
    touch $net
}

# Create the new registers, cells and nets
set scan_masters [dict values $scan_twins]
foreach entry $eco_new_registers {
    lassign $entry name master clock connections
    if {![dict exists $scan_twins $master]} {
        error "register $name ($master) has no scan twin in the settings"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    lappend new_insts $inst
}
foreach entry $eco_new_cells {
    lassign $entry name master origin connections
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        error "no master $master"
    }
    lappend new_insts [odb::dbInst_create $block $found $name]
}
set new_nets {}
proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::new_nets $name $net
    }
    return $net
}
puts "flow: [llength $eco_new_registers] new registers and [llength $eco_new_cells] new cells"

# Resolve a reference of the patch to a net; database nets wait for the
# placement, which picks the branch of their buffer tree
proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new { return [new_net $name] }
        new_pin {
            set iterm [[must_find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "${name}_$pin"]
                $iterm connect $net
            }
            return $net
        }
        db { return [must_find_net $name] }
        default { error "unknown reference $reference" }
    }
}

# Wire the new cones, database nets at their roots for now
set pending_branches {}
set lost_loads {}
foreach entry [concat $eco_new_registers $eco_new_cells] {
    lassign $entry name master - connections
    set inst [must_find_inst $name]
    foreach connection $connections {
        set pin [lindex $connection 0]
        set reference [lrange $connection 1 end]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "no pin $pin on $name"
        }
        set net [reference_net $reference]
        connect $iterm $net
        if {[lindex $reference 0] eq "db"} {
            lappend pending_branches [list $iterm $net]
        }
    }
}

# Follow an endpoint back through plain buffers that serve it alone, so that
# port and repair buffers in front of it stay. Hold delay cells are not
# followed: they were sized for the old cone, fall dead with it, and hold
# repair pads the new cone as it needs.
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}
proc is_antenna {inst} {
    expr {[[$inst getMaster] getName] eq $::antenna_cell}
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc chain_head {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [net_loads $net]] != 1} {
            return $iterm
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return $iterm
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $iterm
        }
        set iterm [$inst findITerm A]
    }
}

# Reconnect the changed endpoints
set rewired 0
foreach entry $eco_endpoints {
    set reference [lassign $entry name pin]
    if {$name eq "port"} {
        set bterm [$block findBTerm $pin]
        set net [$bterm getNet]
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "output port $pin has no driver"
        }
        set iterm [chain_head [[$driver getInst] findITerm A]]
        if {![is_buffer [$iterm getInst]]} {
            error "output port $pin has no port buffer"
        }
    } else {
        set iterm [chain_head [[must_find_inst $name] findITerm $pin]]
    }
    set net [reference_net $reference]
    connect $iterm $net
    if {[lindex $reference 0] eq "db"} {
        lappend pending_branches [list $iterm $net]
    }
    incr rewired
}
puts "flow: $rewired endpoints reconnected"

# Read the start's scan chains
# Each chain is a list of flop names and lockup latches, in shift order.
set chains {}
set chain_file [open $start_chains]
foreach line [split [read $chain_file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line chain position clock kind name
    dict lappend chains $chain [list $kind $name $clock]
}
close $chain_file
set escaped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters || $master eq $lockup_master} {
        dict set escaped [string map {\\ ""} [$inst getName]] $inst
    }
}

# The scan input of the element that follows a chain position: the next
# flop's SCD, the lockup latch's D or the scan output gate's A
proc next_scan_input {chain index} {
    set order [dict get $::chains $chain]
    if {$index + 1 < [llength $order]} {
        lassign [lindex $order [expr {$index + 1}]] kind name
        set inst [dict get $::escaped $name]
        return [$inst findITerm [expr {$kind eq "lockup" ? "D" : "SCD"}]]
    }
    set gate [must_find_inst "scan_out_gate_$chain"]
    return [$gate findITerm A]
}

# Take removed registers out of their chains
set removed 0
foreach name $eco_removed_registers {
    set plain [string map {\\ ""} $name]
    set inst [must_find_inst $name]
    dict for {chain order} $chains {
        set index [lsearch -index 1 -exact $order $plain]
        if {$index < 0} continue
        set source [[$inst findITerm SCD] getNet]
        connect [next_scan_input $chain $index] $source
        dict set chains $chain [lreplace $order $index $index]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
            lappend lost_loads [[$iterm getNet] getName]
        }
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    incr removed
}

# Sweep the gates that no longer drive anything, with their diodes and the
# repair buffers behind them
proc sweepable {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ${::spare_prefix}_* [$inst getName]]} {
        error "the sweep reached spare cell [$inst getName], which must stay in place unconnected"
    }
    if {[$inst isDoNotTouch] || [string match RM_* $master] || $master in $::scan_masters
        || $master eq $::lockup_master || [string match sg13g2_*lgcp* $master]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}
# Nets go through the queue by name, since a swept net's handle is gone.
set swept {}
set queue $lost_loads
if {[info exists ::env(ECO_SWEEP_PROBE)] && $::env(ECO_SWEEP_PROBE) ne ""} {
    set probe [must_find_inst $::env(ECO_SWEEP_PROBE)]
    set probe_net [odb::dbNet_create $block sweep_probe_net]
    $probe setDoNotTouch 0
    foreach iterm [$probe getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $probe_net
        }
    }
    lappend queue sweep_probe_net
    puts "flow: probe: the output of [$probe getName] is put among the nets that lost their loads"
}
while {[llength $queue]} {
    set queue [lassign $queue net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [net_loads $net]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![sweepable $inst]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {[$iterm isOutputSignal] && $other ne "NULL" && ($other ne $net)
            && ([llength [net_loads $other]] || [llength [$other getBTerms]])} {
            set busy 1
        }
    }
    if {$busy} continue
    foreach iterm [$net getITerms] {
        if {[is_antenna [$iterm getInst]]} {
            lappend swept [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$iterm isInputSignal] && [$other getSigType] ni {POWER GROUND}} {
            lappend queue [$other getName]
            touch $other
        }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}
puts "flow: [llength $swept] dead cells swept"

# Place each new cell at the median of its connections
# The median, unlike the mean, leaves a cell with the pins it has most of,
# so a cone that reads one far signal crosses the distance once. Database
# nets of more than 8 pins, such as resets and the roots of buffer trees,
# are left out. A few rounds settle cells that connect only to new cells.
set places {}
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::places [$inst getName]]} {
        return [dict get $::places [$inst getName]]
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        return {}
    }
    center $inst
}
proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}
foreach inst $new_insts {
    dict set places [$inst getName] {}
}
for {set round 0} {$round < 12} {incr round} {
    set moved {}
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            set pins [$net getITerms]
            if {![dict exists $::new_nets [$net getName]] && [llength $pins] > 8} continue
            foreach other $pins {
                if {[$other getInst] eq $inst} continue
                set point [pin_point $other]
                if {[llength $point]} {
                    lappend xs [lindex $point 0]
                    lappend ys [lindex $point 1]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            dict set moved [$inst getName] [list [median $xs] [median $ys]]
        }
    }
    set places [dict merge $places $moved]
}
set core [$block getCoreArea]
foreach inst $new_insts {
    set point [dict get $places [$inst getName]]
    if {![llength $point]} {
        error "new cell [$inst getName] has no placed connection"
    }
    lassign $point x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Nets that carry the same value as a net: itself and the outputs of the
# plain buffers behind it
proc branches {net} {
    set result [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [net_loads $current] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $result} {
                lappend result $output
                lappend queue $output
            }
        }
    }
    return $result
}

# The branch nearest to a point with a load to spare
# A port's own net is taken only where it has no buffer behind it, so that
# port buffers keep their place.
proc nearest_branch {net point limit} {
    lassign $point x y
    set best ""
    set best_distance 0
    set candidates [branches $net]
    if {[llength $candidates] > 1 && [llength [[lindex $candidates 0] getBTerms]]} {
        set candidates [lrange $candidates 1 end]
    }
    foreach branch $candidates {
        if {[llength [net_loads $branch]] >= $limit} continue
        set driver [net_driver $branch]
        if {$driver ne ""} {
            lassign [center [$driver getInst]] bx by
        } else {
            set box [[lindex [$branch getBTerms] 0] getBBox]
            set bx [expr {([$box xMin] + [$box xMax]) / 2}]
            set by [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $branch
            set best_distance $distance
        }
    }
    return $best
}

# Isolate the new loads of critical nets
# The buffer stands beside the pin of the net's nearest branch to the new
# loads, so that the net itself gains only a short stub and one input.
set isolated 0
set isolated_nets {}
set by_net {}
foreach pending $pending_branches {
    lassign $pending iterm net
    if {[$iterm getNet] ne $net} continue
    dict lappend by_net [$net getName] $iterm
}
# A net far from its new loads is isolated too, whatever its slack, since
# the long branch would load a driver that was sized without it
set far_reach [expr {$eco_isolation_reach * $dbu}]
dict for {name iterms} $by_net {
    if {[dict exists $critical_nets $name]} continue
    set net [$block findNet $name]
    set x [median [lmap iterm $iterms {lindex [center [$iterm getInst]] 0}]]
    set y [median [lmap iterm $iterms {lindex [center [$iterm getInst]] 1}]]
    set branch [nearest_branch $net [list $x $y] $clock_max_fanout]
    set nearest ""
    foreach iterm [[expr {$branch eq "" ? $net : $branch}] getITerms] {
        lassign [center [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq "" || $nearest <= $far_reach} {
        dict unset by_net $name
    }
}
foreach name [dict keys $by_net] {
    if {![dict exists $critical_nets $name]} {
        dict set critical_nets $name far
    }
}
set kept {}
foreach pending $pending_branches {
    lassign $pending iterm net
    if {![dict exists $by_net [$net getName]]} {
        lappend kept $pending
    }
}
set pending_branches $kept
set isolation_master [$db findMaster $eco_isolation_buffer]
dict for {name iterms} $by_net {
    set net [$block findNet $name]
    set x [median [lmap iterm $iterms {lindex [center [$iterm getInst]] 0}]]
    set y [median [lmap iterm $iterms {lindex [center [$iterm getInst]] 1}]]
    set branch [nearest_branch $net [list $x $y] $clock_max_fanout]
    if {$branch eq ""} {
        set branch $net
    }
    set best ""
    foreach iterm [$branch getITerms] {
        lassign [center [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $isolation_master ${eco_name}_isolate_$isolated]
    set output [new_net ${eco_name}_isolate_net_$isolated]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $output
    lassign $best px py
    $buffer setLocation [expr {$px - [$isolation_master getWidth] / 2}] [expr {$py - [$isolation_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    touch $branch
    touch $output
    dict set isolated_nets [$branch getName] 1
    incr isolated
    puts "flow: $name isolated from [llength $iterms] new loads ([dict get $critical_nets $name])"
}
puts "flow: $isolated isolation buffers"

# Move each database connection to the branch nearest its pin
# A net that already carries its fanout limit everywhere keeps the root.
set branch_moves 0
foreach pending $pending_branches {
    lassign $pending iterm net
    if {[$iterm getNet] ne $net} continue
    $iterm disconnect
    set branch [nearest_branch $net [center [$iterm getInst]] $clock_max_fanout]
    if {$branch eq ""} {
        set branch $net
    }
    $iterm connect $branch
    touch $branch
    if {$branch ne $net} {
        incr branch_moves
    }
}
puts "flow: $branch_moves database connections moved to a nearer branch"

# Hang each new flop on a leaf of its own clock
# The leaves are the nets of the clock's tree that drive flops, lockup
# latches or clock gates, all of which take the clock in the flops' own
# polarity; the nearest with fewer loads than the fanout limit takes the
# flop. The register file's tree has few free loads, most of them on the
# lockup latch's own leaf.
proc clock_leaves {root} {
    set leaves {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst] || [string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm [expr {[is_buffer $inst] ? "X" : "Y"}]] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {$master in $::scan_masters || $master eq $::lockup_master
                      || [string match sg13g2_*lgcp* $master]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}
# A leaf that clocks a lockup latch serves no new flop: the latch's leaf
# stands apart from the registers' leaves and would widen the clock's spread
proc leaf_of_registers {leaf} {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::lockup_master} {
            return 0
        }
    }
    return 1
}
set scan_enable [[$block findBTerm scan_en] getNet]
set grown_clock_nets {}
foreach entry $eco_new_registers {
    lassign $entry name master clock connections
    set inst [must_find_inst $name]
    lassign $clock kind root_name pin
    if {$kind eq "port"} {
        set root [[$block findBTerm $root_name] getNet]
    } elseif {$kind eq "gate"} {
        set root [[[must_find_inst $root_name] findITerm $pin] getNet]
    } else {
        error "register $name has a clock from $clock"
    }
    lassign [center $inst] x y
    set best ""
    foreach leaf [clock_leaves $root] {
        if {[llength [$leaf getITerms]] - 1 >= $clock_max_fanout || ![leaf_of_registers $leaf]} continue
        set driver [net_driver $leaf]
        if {$driver eq ""} continue
        lassign [center [$driver getInst]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of $root_name has room for $name"
    }
    [$inst findITerm CLK] connect $best
    touch $best
    set branch [nearest_branch $scan_enable [center $inst] $clock_max_fanout]
    [$inst findITerm SCE] connect [expr {$branch eq "" ? $scan_enable : $branch}]
    touch [[$inst findITerm SCE] getNet]
    puts [format "flow: %s on %s, %.1f um from its leaf buffer" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Join each new flop to a chain beside its nearest flop of the same clock
# It goes in after that flop when the next element has the same clock, and
# before it otherwise, so that no chain changes clock at a new flop.
proc clock_of_register {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[is_buffer $source] || [string match sg13g2_inv_* $master]} {
            set net [[$source findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$source findITerm CLK] getNet]
        } else {
            break
        }
    }
    error "no clock port behind [$inst getName]"
}
foreach entry $eco_new_registers {
    set name [lindex $entry 0]
    set plain [string map {\\ ""} $name]
    set inst [must_find_inst $name]
    set clock [clock_of_register $inst]
    lassign [center $inst] x y
    set best ""
    dict for {chain order} $chains {
        set index 0
        foreach element $order {
            lassign $element kind other other_clock
            if {$kind eq "flop" && $other_clock eq $clock} {
                lassign [center [dict get $escaped $other]] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $chain $index]
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "no chain has a flop on $clock for $name"
    }
    lassign $best chain index
    set order [dict get $chains $chain]
    set next [lindex $order [expr {$index + 1}]]
    if {$next ne "" && [lindex $next 0] eq "flop" && [lindex $next 2] eq $clock} {
        set after $index
    } else {
        set after [expr {$index - 1}]
    }
    if {$after >= 0} {
        set follower [next_scan_input $chain $after]
    } else {
        lassign [lindex $order 0] kind first
        set follower [[dict get $escaped $first] findITerm [expr {$kind eq "lockup" ? "D" : "SCD"}]]
    }
    set source [$follower getNet]
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [new_net "${name}_Q"]
        [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $source
    connect $follower $output
    touch $source
    dict set chains $chain [linsert $order [expr {$after + 1}] [list flop $plain $clock]]
    dict set escaped $plain $inst
    puts "flow: $plain joins chain $chain at position [expr {$after + 1}]"
}

# Write the chains
set list_file [open $build/scan_chains.txt w]
puts $list_file "# chain position clock kind instance"
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
    set position 0
    foreach element $order {
        lassign $element kind name clock
        if {$kind eq "lockup"} {
            puts $list_file "$chain - $clock lockup $name"
        } else {
            puts $list_file "$chain $position $clock flop $name"
            incr position
        }
    }
    puts "flow: chain $chain has $position flops"
}
close $list_file
global_connect

# Legalize with every start instance locked
# Only new cells move, so the legalizer fits them into the free sites
# around the places given above.
proc lock_start {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
proc place_new_cells {locked} {
    set blockages [clock_blockages]
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Keep new cells off the clock wires on Metal1 and Metal2
# The clock wires stay where they are through the route, so a new cell under
# a clock net's Metal1 wire or via would short it, and one under a Metal2
# wire or a via from Metal1 or Metal2 may have no way into its pins: with
# Metal1 alone kept clear, the held route of ECO 1 stopped at 10 violations
# at new cells' pins under clock wires on Metal2. Each such shape is a
# placement blockage while new cells are legalized.
proc clock_blockages {} {
    set blockages {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set layer [[$shape getTechVia] getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getName] ni {Metal1 Metal2}} continue
            set box [$shape getBox]
            lappend blockages [odb::dbBlockage_create $::block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $blockages
}
place_new_cells [lock_start]
check_placement -report_file_name $reports/eco_placement.txt

# Count what moved
proc count_changes {} {
    set moved 0
    set resized 0
    set removed 0
    dict for {name place} $::start_places {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            incr removed
            continue
        }
        if {[concat [$inst getLocation] [$inst getOrient]] ne $place} {
            if {$moved < 5} {
                puts "flow: [$inst getName] moved from $place to [concat [$inst getLocation] [$inst getOrient]]"
            }
            incr moved
        }
        if {[[$inst getMaster] getName] ne [dict get $::start_masters $name]} {
            incr resized
        }
    }
    list $moved $resized $removed
}
lassign [count_changes] moved resized removed_count
set added [llength $new_insts]
puts "flow: after placement $added cells added, $removed_count removed, $resized resized, $moved start instances moved"

# Repair the new nets only
# Every start instance and every net that the ECO did not touch is held by
# dont_touch for the repair, so that only new cells are sized and only new
# or rewired nets buffered. The SRAMs' clock pins keep the wider hold
# margin of the base's repairs.
proc hold_start {flag} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_places [$inst getName]] && ![dict exists $::start_dont_touch [$inst getName]]} {
            $inst setDoNotTouch $flag
        }
    }
    foreach net [$::block getNets] {
        if {![dict exists $::new_nets [$net getName]] && ![dict exists $::touched_nets [$net getName]]
            && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch $flag
        }
    }
}
set start_dont_touch {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set start_dont_touch [$inst getName] 1
    }
}
set sram_clock_pins [get_pins */A_CLK]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_extra}] $sram_clock_pins
# Hold repair shifts neighbours to make room for its buffers, even under
# dont_touch, so the start stays locked through the repair as well. A new
# gate may serve registers far apart, so new wires are buffered beyond a
# length. Setup
# is repaired with the global route's margin, since the placement's
# estimates of the new wires run short of the routed ones.
# Repair the new nets' slew and capacitance with a margin of 20%, because
# sign-off's extraction read 314 fF on a new wire that this stage's
# extraction kept under the limit of 300 fF
set eco_limit_margin 20
estimate_parasitics -placement
start_parasitics
hold_start 1
set locked [lock_start]
repair_design -max_wire_length $eco_max_wire_length -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin -case_ports
puts "flow: repairing setup and hold on the new nets"
repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
hold_start 0
set_clock_uncertainty -hold 0.05 $sram_clock_pins

# Legalize what the repair added, the start still locked
place_new_cells $locked
check_placement -report_file_name $reports/eco_placement.txt
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![is_filler $inst]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
lassign [count_changes] moved resized removed_count
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        incr added
    }
}
puts "flow: after repair $added cells added, $removed_count removed, $resized resized, $moved start instances moved"

# Reroute the touched nets
# Each net whose pins changed loses its wires, and the incremental route
# gives it new guides; the detailed router keeps every other wire.
set wire_lengths {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wire_lengths [$net getName] [$wire getLength]
    }
}
set rerouted 0
# A critical net that only gained an isolation buffer keeps its wires, and
# the router adds the buffer's branch to them, so that its paths keep their
# route. A clock net that took a new sink (a leaf with a new flop, or a
# branch of the core reset tree with an isolation buffer) keeps its wires
# in the same way.
set kept_wires 0
dict for {name -} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && ([dict exists $isolated_nets $name] || [$net getSigType] eq "CLOCK")} {
        incr kept_wires
    } elseif {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "flow: $rerouted nets to route, $kept_wires of them on their own wires"

# Keep the incremental route off the clock nets that took new sinks
# The incremental route plans every net that it saw change anew, and the
# detailed router then keeps only the parts of the old wires that lie in the
# new plan; on 12 of the 15 leaves that took a new flop, up to 20 of some 30
# wires and vias went so. The new sinks are therefore taken off these nets
# while the incremental route closes and put back after it: the route plans
# them with their start sinks, and the detailed router keeps their wires and
# joins each new sink to them.
set new_clock_sinks {}
dict for {name -} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    dict set grown_clock_nets $name 1
    foreach iterm [$net getITerms] {
        if {![dict exists $start_places [[$iterm getInst] getName]]} {
            lappend new_clock_sinks $iterm $net
        }
    }
}
foreach {iterm net} $new_clock_sinks {
    $iterm disconnect
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
foreach {iterm net} $new_clock_sinks {
    $iterm connect $net
}
puts "flow: [expr {[llength $new_clock_sinks] / 2}] new sinks of [dict size $grown_clock_nets] clock nets\
    are joined to their wires by the detailed router"

# Hold the clock wires for the detailed route
# Every clock net that the ECO left alone becomes a special net for the
# route, with a special copy of its wires, so that the router routes round
# them and moves none; otherwise it shifts clock wires beside the nets it
# reroutes, and the arrivals at untouched registers move. The net's own wire
# is detached meanwhile, because the router reads both and reports every
# held via twice as a cut short. The clock nets that took new sinks are left
# to the router in the first route, which keeps their wires and adds the new
# branches. A later route holds them like the others where they still have
# their wires; the incremental route of a timing round may take them off,
# and the detailed router then goes on from them. The list of clock wires
# at the end of the stage, and the clock wire check of the ECO's sign-off,
# tell whether every start wire stayed.
set yielded_clock_nets {}
set open_clock_nets $grown_clock_nets
proc hold_clock_wires {} {
    set held {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [dict exists $::open_clock_nets [$net getName]]
            || [dict exists $::yielded_clock_nets [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set copy [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                odb::dbSBox_create $copy [$shape getTechVia] {*}[$shape getViaXY] NONE
                continue
            }
            set box [$shape getBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            if {[$shapes isPatch]} {
                # Grow a patch whose sides are both odd by a grid step, since
                # a special box of that shape is refused
                if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
                    incr x2 5
                }
                odb::dbSBox_create $copy [$shape getTechLayer] $x1 $y1 $x2 $y2 NONE
            } elseif {$x2 - $x1 >= $y2 - $y1} {
                odb::dbSBox_create $copy [$shape getTechLayer] $x1 $y1 $x2 $y2 NONE 1 [expr {$y2 - $y1}]
            } else {
                odb::dbSBox_create $copy [$shape getTechLayer] $x1 $y1 $x2 $y2 NONE 2 [expr {$x2 - $x1}]
            }
        }
        lappend ::spacing_strips {*}[rule_spacing_strips $net $wire]
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    return $held
}

# Keep the rule's spacing beside a held wire
# A special net has no non-default rule, so the router would lay other wires
# at the layer's default spacing beside a held trunk. Every ruled segment of
# a held net is ringed on its own layer by obstructions that reach out to the
# rule's spacing less the default, so that other wires keep the rule's
# spacing from the wire. The ring starts at the default spacing from the
# wire and is cut back to that spacing from the net's other shapes, since the
# router counts a held wire that touches an obstruction as a short. The
# tapered pieces at the pins keep the default spacing, as in the start.
set spacing_strips {}
proc rule_spacing_strips {net wire} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return {}
    }
    set extras {}
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$extra > [$layer getSpacing]} {
            dict set extras [$layer getName] $extra
        }
    }

    # Grow the net's own shapes by the default spacing
    set keep_clear {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            foreach box [[$shape getTechVia] getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set space [$layer getSpacing]
                dict lappend keep_clear [$layer getName] [list [expr {$x + [$box xMin] - $space}] \
                    [expr {$y + [$box yMin] - $space}] [expr {$x + [$box xMax] + $space}] [expr {$y + [$box yMax] + $space}]]
            }
        } else {
            set box [$shape getBox]
            set space [[$shape getTechLayer] getSpacing]
            dict lappend keep_clear [[$shape getTechLayer] getName] [list [expr {[$box xMin] - $space}] \
                [expr {[$box yMin] - $space}] [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        }
    }

    # Ring every ruled segment
    set strips {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ruled 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set ruled 0
            set last {}
            continue
        }
        if {$opcode == $odb::dbWireDecoder_RULE} {
            set ruled 1
            continue
        }
        if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
        set point [lrange [$decoder getPoint] 0 1]
        set layer [$decoder getLayer]
        set name [$layer getName]
        if {$ruled && [llength $last] && $point ne $last && [dict exists $extras $name]} {
            set space [$layer getSpacing]
            set extra [dict get $extras $name]
            set half [expr {[$layer getWidth] / 2}]
            lassign $last x1 y1
            lassign $point x2 y2
            set left [expr {min($x1, $x2) - $half}]
            set bottom [expr {min($y1, $y2) - $half}]
            set right [expr {max($x1, $x2) + $half}]
            set top [expr {max($y1, $y2) + $half}]
            set ring [list \
                [list [expr {$left - $extra}] [expr {$bottom - $extra}] [expr {$right + $extra}] [expr {$bottom - $space}]] \
                [list [expr {$left - $extra}] [expr {$top + $space}] [expr {$right + $extra}] [expr {$top + $extra}]] \
                [list [expr {$left - $extra}] $bottom [expr {$left - $space}] $top] \
                [list [expr {$right + $space}] $bottom [expr {$right + $extra}] $top]]
            foreach strip $ring {
                foreach piece [clear_strip $strip [dict get $keep_clear $name]] {
                    lappend strips [odb::dbObstruction_create $::block $layer {*}$piece]
                }
            }
        }
        set last $point
    }
    return $strips
}

# Cut a thin strip back along its length wherever a box overlaps it
proc clear_strip {strip boxes} {
    lassign $strip x1 y1 x2 y2
    set across [expr {$x2 - $x1 >= $y2 - $y1}]
    if {$across} {
        set pieces [list [list $x1 $x2]]
    } else {
        set pieces [list [list $y1 $y2]]
    }
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} continue
        lassign [expr {$across ? [list $bx1 $bx2] : [list $by1 $by2]}] low high
        set kept {}
        foreach piece $pieces {
            lassign $piece start end
            if {$low > $start} {
                lappend kept [list $start [expr {min($end, $low)}]]
            }
            if {$high < $end} {
                lappend kept [list [expr {max($start, $high)}] $end]
            }
        }
        set pieces [lmap piece $kept {expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]}}]
    }
    lmap piece $pieces {
        lassign $piece start end
        expr {$across ? [list $start $y1 $end $y2] : [list $x1 $start $x2 $end]}
    }
}

# Give the held nets back their own wires
proc release_clock_wires {held} {
    foreach {net wire} $held {
        foreach copy [$net getSWires] {
            odb::dbSWire_destroy $copy
        }
        $net clearSpecial
        $wire attach $net
    }
    foreach strip $::spacing_strips {
        odb::dbObstruction_destroy $strip
    }
    set ::spacing_strips {}
}

# The held clock nets that the route's violations name, or whose wires lie
# within the reach of a violation, since a violation between signal nets
# beside a held clock wire often lacks the track that the wire holds. An
# open net counts with all its pins, because the router reports an open at
# the end it reached, while a held wire may cover the pin at the other end.
proc clock_nets_in_way {} {
    set reach [expr {round($::eco_clock_reach * $::dbu)}]
    set found {}
    set boxes {}
    set type ""
    set report [open $::reports/eco_route_drc.rpt]
    foreach line [split [read $report] \n] {
        regexp {violation type: (.*)} $line -> type
        if {[regexp {bbox = \(\s*([-\d.]+), ([-\d.]+)\s*\) - \(\s*([-\d.]+), ([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list [expr {round($x1 * $::dbu) - $reach}] [expr {round($y1 * $::dbu) - $reach}] \
                [expr {round($x2 * $::dbu) + $reach}] [expr {round($y2 * $::dbu) + $reach}]]
        }
        if {![string match *srcs:* $line]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$::block findNet $name]
            if {$net eq "NULL"} continue
            if {[$net getSigType] eq "CLOCK"} {
                dict set found $name 1
            }
            if {[string trim $type] ne "Open"} continue
            foreach iterm [$net getITerms] {
                set pin [$iterm getBBox]
                lappend boxes [list [expr {[$pin xMin] - $reach}] [expr {[$pin yMin] - $reach}] \
                    [expr {[$pin xMax] + $reach}] [expr {[$pin yMax] + $reach}]]
            }
        }
    }
    close $report
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [dict exists $found [$net getName]]} continue
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            foreach near $boxes {
                lassign $near x1 y1 x2 y2
                if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                    dict set found [$net getName] 1
                    break
                }
            }
            if {[dict exists $found [$net getName]]} break
        }
    }
    set in_way {}
    foreach name [dict keys $found] {
        if {![dict exists $::open_clock_nets $name] && ![dict exists $::yielded_clock_nets $name]} {
            lappend in_way $name
        }
    }
    return $in_way
}

# Route in detail on the routing threads, with the clock wires held
# A held attempt that has not closed within the limit gives the clock nets
# in the way of its violations up to the next attempt, whose router may move
# them. The next attempt goes on from the wires even where no clock net is in
# the way, and the last attempt has no limit.
proc route_changes {} {
    set attempt 1
    while 1 {
        set held [hold_clock_wires]
        puts "flow: route attempt $attempt with [expr {[llength $held] / 2}] clock nets held,\
            [llength $::spacing_strips] obstructions keep their rule's spacing"
        set limit [expr {$attempt < $::eco_clock_attempts ? "-droute_time_limit $::eco_held_route_limit" : ""}]
        set_thread_count $::routing_threads
        detailed_route -output_drc $::reports/eco_route_drc.rpt -bottom_routing_layer Metal1 \
            -top_routing_layer Metal5 -verbose 1 {*}$limit
        set_thread_count $::threads
        release_clock_wires $held
        set violations [detailed_route_num_drvs]
        if {$violations == 0 || $attempt >= $::eco_clock_attempts} break
        set in_way [clock_nets_in_way]
        foreach name $in_way {
            dict set ::yielded_clock_nets $name 1
        }
        puts "flow: $violations router violations, [llength $in_way] held clock nets in their way are given up: $in_way"
        incr attempt
    }
    return $violations
}
puts "flow: detailed routing on $routing_threads threads"
set violations [route_changes]
set open_clock_nets {}
puts "flow: $violations router violations"

# Mend what the routed wires miss, on extracted parasitics
# A round repairs hold and setup on the new nets as before the route, and
# routes what it changed. The late capacitance is raised by 12% and setup is
# repaired to a margin, because sign-off's slow corner takes 1.12 times this
# extraction's capacitance: a lane 3 path of ECO 1 that met here by 0.24 ns
# missed by 0.175 ns there. The scan enable's
# branches, which case analysis holds, are repaired too, since two new
# flops broke the slew limit on one of them.
set timing_rounds 0
while {$timing_rounds < 2} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules -roughly $eco_late_capacitance
    set hold_misses [expr {min([worst_slack min fast], [worst_slack min slow]) < 0}]
    set setup_misses [expr {[worst_slack max slow] < $eco_routed_setup_margin}]
    if {!$hold_misses && !$setup_misses} break
    incr timing_rounds
    puts "flow: timing round $timing_rounds on the routed wires"
    set present {}
    foreach inst [$block getInsts] {
        dict set present [$inst getName] 1
    }
    global_route -start_incremental
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_extra}] $sram_clock_pins
    hold_start 1
    set locked [lock_start]
    repair_design -max_wire_length $eco_max_wire_length -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin -case_ports
    if {$setup_misses} {
        repair_timing -setup -setup_margin $eco_routed_setup_margin -skip_cell_moves -skip_placing_again
    }
    if {$hold_misses} {
        repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
    }
    hold_start 0
    set_clock_uncertainty -hold 0.05 $sram_clock_pins
    place_new_cells $locked
    foreach inst [$block getInsts] {
        if {[dict exists $present [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental
    set violations [route_changes]
    puts "flow: $violations router violations after timing round $timing_rounds"
}

# Repair antennas while any are left
set antenna_rounds 0
while 1 {
    set antennas [check_antennas -report_file $reports/eco_antennas.txt]
    puts "flow: $antennas antenna violations"
    if {$antennas == 0 || $antenna_rounds >= $antenna_iterations} break
    incr antenna_rounds
    set locked [lock_start]
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    place_new_cells $locked
    set violations [route_changes]
    puts "flow: $violations router violations after antenna round $antenna_rounds"
}

# Count the nets whose wiring changed
set rewired_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? "" : [$wire getLength]}]
    set before [expr {[dict exists $wire_lengths [$net getName]] ? [dict get $wire_lengths [$net getName]] : ""}]
    if {$length ne $before} {
        incr rewired_nets
    }
}

# List the clock nets whose wiring changed
# A net keeps a start wire where the wires of the same layer now cover it:
# the router splits a wire where a new branch joins it, and the two pieces
# cover the one. A via is kept where the same via stands at the same point.
# A net that took a new sink is grown where it kept every start wire and
# via; any other change counts as changed.
proc wire_covered {shape wiring} {
    if {[llength $shape] != 5} {
        return [expr {[lsearch -sorted -exact $wiring $shape] >= 0}]
    }
    lassign $shape layer x1 y1 x2 y2
    set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
    set spans {}
    foreach other $wiring {
        if {[llength $other] != 5 || [lindex $other 0] ne $layer} continue
        lassign $other - ox1 oy1 ox2 oy2
        if {$along_x && $oy1 <= $y1 && $oy2 >= $y2} {
            lappend spans [list $ox1 $ox2]
        } elseif {!$along_x && $ox1 <= $x1 && $ox2 >= $x2} {
            lappend spans [list $oy1 $oy2]
        }
    }
    set reach [expr {$along_x ? $x1 : $y1}]
    set end [expr {$along_x ? $x2 : $y2}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $reach} break
        set reach [expr {max($reach, $high)}]
    }
    expr {$reach >= $end}
}
set clock_changes {same 0 grown 0 changed 0}
set clock_file [open $reports/eco_clock_wires.txt w]
dict for {name start_wiring} $start_clock_wiring {
    set wiring [clock_wiring [must_find_net $name]]
    if {$wiring eq $start_wiring} {
        dict incr clock_changes same
        continue
    }
    set lost 0
    foreach shape $start_wiring {
        if {![wire_covered $shape $wiring]} {
            incr lost
        }
    }
    set kind [expr {$lost || ![dict exists $grown_clock_nets $name] ? "changed" : "grown"}]
    dict incr clock_changes $kind
    puts $clock_file [format "%s %s %d of %d start wires and vias lost, %d now%s" $kind $name $lost \
        [llength $start_wiring] [llength $wiring] [expr {[dict exists $grown_clock_nets $name] ? ", new sinks" : ""}]]
}
close $clock_file
puts "flow: clock nets: [dict get $clock_changes same] with the start's wiring, [dict get $clock_changes grown] grown\
    by new branches alone, [dict get $clock_changes changed] changed"

# Put back the fillers that no new cell overlaps, fill the rest of the
# rows and connect the new cells' supplies
set new_boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
foreach filler $start_fillers {
    lassign $filler name master x y orient
    set width [[$db findMaster $master] getWidth]
    set clear 1
    if {[dict exists $new_boxes $y]} {
        foreach span [dict get $new_boxes $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "flow: [expr {[llength $start_fillers] - $restored}] of [llength $start_fillers] fillers give way to new cells"
filler_placement -prefix [string toupper $eco_name]_FILLER_ $fill_cells
global_connect
check_placement -report_file_name $reports/eco_final_placement.txt
lassign [count_changes] moved resized removed_count
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![is_filler $inst]} {
        incr added
    }
}

# Write the final views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
puts "flow: wrote final.odb, final.def and final.v"

# Time the extracted layout
# The extraction is kept under each corner's name, as sign-off writes its
# own, so that the clock and margin checks can run before sign-off.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/parasitics
write_spef $build/parasitics/slow_1p08V_125C.spef
foreach corner {typ_1p20V_25C fast_1p32V_m40C} {
    file copy -force $build/parasitics/slow_1p08V_125C.spef $build/parasitics/$corner.spef
}
report_timing_state after $reports/eco_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt

# Time the shift mode's hold last, since the mode drops the functional
# constraints for the rest of the session
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay min -scenes fast -group_path_count 3 > $reports/eco_shift_hold.txt
puts [format "flow: shift hold %.3f ns at the fast corner" $shift_hold]

# Summary
set summary [open $reports/eco_summary.txt w]
puts $summary "cells_added $added"
puts $summary "cells_removed $removed_count"
puts $summary "cells_swept [llength $swept]"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "endpoints_rewired $rewired"
puts $summary "registers_added [llength $eco_new_registers]"
puts $summary "registers_removed $removed"
puts $summary "nets_rerouted $rerouted"
puts $summary "nets_rewired $rewired_nets"
puts $summary "clock_nets_grown [dict get $clock_changes grown]"
puts $summary "clock_nets_changed [dict get $clock_changes changed]"
puts $summary "clock_nets_given_up [dict size $yielded_clock_nets]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "timing_rounds $timing_rounds"
puts $summary [format "shift_hold %.3f" $shift_hold]
close $summary
# List the start cells that changed and the new registers
# The sign-off's frozen check names these, and its exceptions are written
# from this list.
set changes [open $reports/eco_changes.txt w]
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts $changes "removed $name"
    } elseif {[concat [$inst getLocation] [$inst getOrient]] ne $place} {
        puts $changes "moved $name"
    } elseif {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
        puts $changes "resized $name"
    }
}
foreach entry $eco_new_registers {
    puts $changes "register [lindex $entry 0]"
}
close $changes

puts "flow: $added cells added, $removed_count removed, $resized resized, $moved start instances moved"
puts "flow: $rerouted nets rerouted, wiring changed on $rewired_nets nets"
if {$moved > $eco_move_limit} {
    error "$moved start instances moved, over the limit of $eco_move_limit"
}
