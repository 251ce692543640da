# Abstract check

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top $::env(VIEW_TOP)

# Read the abstract back after the technology
read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(VIEW_LEF)
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "views: FAIL $::env(VIEW_LEF) has no macro $top"
    exit 1
}

# Count its pins and obstructions by layer
set layers {}
foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
}
puts [format "views: %s reads back, macro %s %.2f x %.2f um, %d pins, obstructions %s" $::env(VIEW_LEF) $top \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]] $layers]
