# Scan stitching

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

# Trace a net back through buffers, inverters and clock gates to the port
# that drives it; returns the port and the count of inversions, or a tie
proc trace_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_tie* { return [list tie 0] }
            sg13g2_buf_* - sg13g2_dlygate* { set input A }
            sg13g2_inv_* { set input A; incr inversions }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
            default { return {} }
        }
        set net [[$inst findITerm $input] getNet]
    }
    return {}
}

proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock domain and find the synchronizers' first stages
# A first stage takes its data straight from a reset port, or a constant
# while a reset port clears it.
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    # Spare flops join no chain
    if {[string match ${spare_prefix}_* [$inst getName]]} continue
    set clock [trace_source [net_of $inst CLK]]
    if {[llength $clock] != 2 || [lindex $clock 0] ni $clock_pins} {
        error "flop [$inst getName] has no clock from a clock port"
    }
    if {[lindex $clock 1] % 2} {
        error "flop [$inst getName] is clocked on the falling edge, which the chains do not handle"
    }
    dict lappend domains [lindex $clock 0] $inst
    set data [lindex [trace_source [net_of $inst D]] 0]
    set reset [lindex [trace_source [net_of $inst RESET_B]] 0]
    if {$data in $reset_pins || ($data eq "tie" && $reset in $reset_pins)} {
        lappend first_stages $inst
    }
}
dict for {clock flops} $domains {
    puts "flow: [llength $flops] scan flops on $clock"
}
puts "flow: [llength $first_stages] synchronizer first stages"

# Order a set of flops as a snake through stripes, north to south or back
proc snake {flops stripe southward} {
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set row [expr {int(floor($y / $stripe))}]
        set key_x [expr {$row % 2 ? -$x : $x}]
        set key_y [expr {$southward ? -$row : $row}]
        lappend keyed [list $key_y $key_x $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Cut the core flops into upright slabs of balanced length
# Each chain runs south through the west half of its slab and back north
# through the east half, so that it starts and ends near its pins on the
# north edge. The register file's flops head the chains of the slabs nearest
# to them, each behind a lockup latch.
set core_clock [lindex $clock_pins 0]
set register_clock [lindex $clock_pins 1]
set core_flops [dict get $domains $core_clock]
set register_flops [expr {[dict exists $domains $register_clock] ? [dict get $domains $register_clock] : {}}]
set total [expr {[llength $core_flops] + [llength $register_flops]}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set register_x 0
foreach inst $register_flops {
    set register_x [expr {$register_x + [lindex [center $inst] 0]}]
}
set register_x [expr {[llength $register_flops] ? $register_x / [llength $register_flops] : 0}]
set die_width [[$block getDieArea] xMax]
set chain [expr {min($scan_chains - 1, int($register_x * $scan_chains / $die_width))}]
set register_order [snake $register_flops [expr {round($scan_stripe_height * $dbu)}] 1]
set register_parts [lrepeat $scan_chains {}]
while {[llength $register_order]} {
    set length [lindex $lengths $chain]
    lset register_parts $chain [lrange $register_order 0 [expr {$length - 1}]]
    set register_order [lrange $register_order $length end]
    set chain [expr {($chain + 1) % $scan_chains}]
}
set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [center $inst] 0] $inst}]] {lindex $item 1}]
set chains {}
set start 0
set stripe [expr {round($scan_stripe_height * $dbu)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set register_part [lindex $register_parts $chain]
    set length [expr {[lindex $lengths $chain] - [llength $register_part]}]
    set slab [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {[llength $slab] / 2}]
    set order [concat [snake [lrange $slab 0 [expr {$half - 1}]] $stripe 1] [snake [lrange $slab $half end] $stripe 0]]
    if {[llength $register_part] && [llength $order]} {
        set order [concat $register_part [list lockup] $order]
    } else {
        set order [concat $register_part $order]
    }
    lappend chains $order
}

# Keep the synchronizers' first stages off the chain ends
set chains [lmap order $chains {
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {[lindex $order $swap] in $first_stages || [lindex $order $swap] eq "lockup"} {
        incr swap -1
    }
    if {$swap != $last} {
        set moved [lindex $order $swap]
        set order [lreplace $order $swap $swap [lindex $order $last]]
        lset order $last $moved
    }
    set order
}]

# Give a pin a net, making one where it has none
proc pin_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Place a new cell where its chain passes
proc place_beside {inst other} {
    lassign [center $other] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Drop the tie that holds each scan output low
set scan_mode [$block findNet scan_mode]
if {$scan_mode eq "NULL"} {
    error "the netlist has no scan_mode net"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                incr loads
            }
        }
        if {!$loads} {
            set input [$driver findITerm A]
            set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $driver
            if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
                set tie [[lindex [$source getITerms] 0] getInst]
                if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
        }
    }
}

# Stitch each chain from its scan input to the gate of its scan output
set lockup_count 0
set list_file [open $build/scan_chains.txt w]
puts $list_file "# chain position clock kind instance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_inst ""
    set position 0
    foreach inst $order {
        if {$inst eq "lockup"} {
            # Latch the register file's last bit while its clock is low, so that
            # the core's first flop takes it safely on the shared edge. The tie
            # net is named apart from its cell, because a Verilog reader refuses
            # a net and a cell of one name.
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain"]
            set tie [odb::dbInst_create $block [$db findMaster $tie_high_master] "scan_lockup_tie_$chain"]
            set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [net_of $previous_inst CLK]
            [$latch findITerm D] connect $previous
            place_beside $latch $previous_inst
            place_beside $tie $previous_inst
            set previous [pin_net $latch Q "scan_lockup_q_$chain"]
            puts $list_file "$chain - $register_clock lockup [$latch getName]"
            incr lockup_count
            continue
        }
        [$inst findITerm SCD] connect $previous
        set clock [expr {$inst in $register_flops ? $register_clock : $core_clock}]
        puts $list_file "$chain $position $clock flop [string map {\\ ""} [$inst getName]]"
        set previous [pin_net $inst Q "scan_q_[$inst getId]"]
        set previous_inst $inst
        incr position
    }
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
    place_beside $gate $previous_inst
    puts [format "flow: chain %d has %d flops%s" $chain $position \
        [expr {"lockup" in $order ? " and a lockup latch" : ""}]]
}
close $list_file

# Connect the new cells' supplies
global_connect

# Write the stitched netlist and the chains
write_verilog $build/stitched.v
puts "flow: stitched netlist in $build/stitched.v, chains in $build/scan_chains.txt"

save_stage 5_scan_stitched
