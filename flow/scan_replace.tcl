# Scan flop replacement

source [file join [file dirname [info script]] setup.tcl]
puts "flow: reading 1_floorplan"
read_db $build/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en net"
}

# Find every flop and check that it has a scan twin
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        lappend flops $inst
    } elseif {[string match sg13g2_df* $master]} {
        error "flop [$inst getName] ($master) has no scan twin in the settings"
    }
}
puts "flow: [llength $flops] flops to replace"

# Swap each flop for its twin
# The twin has two more pins, so the master cannot be swapped in place: a
# new instance takes the flop's connections and then its name.
set count {}
foreach inst $flops {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    dict incr count $master
}
dict for {master number} $count {
    puts "flow: $number $master -> [dict get $scan_twins $master]"
}

save_stage 2_scan_replaced
