# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the views and the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef [macro_view lef/$master.lef]
}
puts "flow: reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the macro area and the netlist's own cell area
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "flow: macros %.0f um2, cells %.0f um2 in the netlist, %.0f um2 frozen in settings" \
    $macro_area $cell_area $std_cell_area_um2]

# Size the core from the frozen cell area
# The keep-out is outside the utilization, so it is added to the core.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($std_cell_area_um2 + $macro_area) / $utilization + $keepout_size ** 2}]
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $die_margin_x}]
set die_y1 [expr {$core_y1 + $die_margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "flow: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.4f" \
    $die_x1 $die_y1 $core_width $core_height [expr {$core_width / $core_height}]]

# Lay tracks on the cells' grid
# The platform's own tracks miss the cell pins, so every layer up to Metal5
# takes the site width across and a ninth of the row height upward.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
        -x_offset [expr {fmod($core_x0, $track_pitch_x)}] -y_offset [expr {fmod($core_y0, $track_pitch_y)}]
}

# Lay the top layers' tracks at the technology's own pitches
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.64 -y_offset 1.64
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0

# Snap positions to sites and rows
# The quotient is rounded to a millionth first, so that a position already on
# the grid stays there under floor and ceil.
proc snap_x {x {mode round}} {
    set sites [expr {round(($x - $::core_x0) / $::site_width * 1e6) / 1e6}]
    expr {$::core_x0 + [tcl::mathfunc::$mode $sites] * $::site_width}
}
proc snap_y {y {mode round}} {
    set rows [expr {round(($y - $::core_y0) / $::row_height * 1e6) / 1e6}]
    expr {$::core_y0 + [tcl::mathfunc::$mode $rows] * $::row_height}
}

# Sort the macros by role
# Names are matched without the escapes of the netlist.
set samples {}
set estimates {}
set posteriors {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq $sample_sram_master && [regexp $sample_sram_name $name -> bank lane]} {
        dict set samples $bank $lane $inst
    } elseif {$master eq $estimate_master && [regexp $estimate_name $name -> lane]} {
        dict set estimates $lane $inst
    } elseif {$master eq $posterior_master && [regexp $posterior_name $name -> buffer]} {
        dict set posteriors $buffer $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[dict size $samples] != 2 || [dict size $estimates] != 4 || [dict size $posteriors] != 2} {
    error "expected two banks of sample SRAMs, four estimate stores and two posterior SRAMs"
}

# Place one macro at a lower-left corner in microns
proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "flow: macro %-48s %-4s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

# Place the lane strips, lane 0 to the north
# The sample SRAMs sit on top of each strip with their pins facing down into
# the logic band, and the estimate store closes the band from below, mirrored
# so that its pins face up.
set sample_master [[dict get $samples 0 0] getMaster]
set sram_width [expr {[$sample_master getWidth] / double($dbu)}]
set sram_height [expr {[$sample_master getHeight] / double($dbu)}]
set estimate_width [expr {[[[dict get $estimates 0] getMaster] getWidth] / double($dbu)}]
set strip_height [expr {($core_height - $north_band) / 4.0}]
set ping_x [snap_x [expr {$core_x0 + $west_channel}]]
set pong_x [snap_x [expr {$ping_x + $sram_width + $sram_pair_gap}] ceil]
set estimate_x [snap_x [expr {$ping_x + ($pong_x + $sram_width - $ping_x - $estimate_width) / 2}]]
for {set lane 0} {$lane < 4} {incr lane} {
    set strip_top [expr {$core_y1 - $north_band - $lane * $strip_height}]
    set sample_y [snap_y [expr {$strip_top - $sram_height}] floor]
    set estimate_y [snap_y [expr {$strip_top - $strip_height}] ceil]
    put_macro [dict get $samples 0 $lane] $ping_x $sample_y R0
    put_macro [dict get $samples 1 $lane] $pong_x $sample_y R0
    put_macro [dict get $estimates $lane] $estimate_x $estimate_y MX
}

# Place the posterior SRAMs in the east column
# They face each other across the combiner at the middle of the lane strips,
# flush with the east edge, so that the channel west of them is as wide as
# the column allows.
set posterior_master_db [[dict get $posteriors 0] getMaster]
set posterior_width [expr {[$posterior_master_db getWidth] / double($dbu)}]
set posterior_height [expr {[$posterior_master_db getHeight] / double($dbu)}]
set posterior_x [snap_x [expr {$core_x1 - $posterior_width}] floor]
set middle [expr {$core_y0 + ($core_height - $north_band) / 2}]
set lower_posterior_y [snap_y [expr {$middle - $combiner_band / 2 - $posterior_height}] floor]
put_macro [dict get $posteriors 0] $posterior_x [snap_y [expr {$middle + $combiner_band / 2}] ceil] R0
put_macro [dict get $posteriors 1] $posterior_x $lower_posterior_y MX

# Block the southeast keep-out
# Placement is blocked on the core's corner, and routing on every layer from
# Metal1 to TopMetal1 out to the die edge, so that nothing of the block lies
# beside the process monitor.
set keepout_x0 [expr {$core_x1 - $keepout_size}]
set keepout_y1 [expr {$core_y0 + $keepout_size}]
odb::dbBlockage_create $block [expr {round($keepout_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($keepout_x0 * $dbu)}] 0 \
        [expr {round($die_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# Cut the rows under the macros and their halos
# Short pieces in narrow channels go too: they would hold cells that no
# TopMetal1 stripe reaches, and the channels are left to routing.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Shorten the rows that run into the keep-out
# cut_rows sees only the macros, so the keep-out would keep its rows and
# with them the rails of the power grid.
set keepout_x0_dbu [expr {round($keepout_x0 * $dbu)}]
set keepout_y1_dbu [expr {round($keepout_y1 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $keepout_x0_dbu || [$box yMin] >= $keepout_y1_dbu} continue
    set origin [$row getOrigin]
    set sites [expr {($keepout_x0_dbu - [lindex $origin 0]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}

# Place the pins
source [file join [file dirname [info script]] pins.tcl]

# Report the outline
set free_area [expr {$core_width * $core_height - $keepout_size ** 2}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "die_um %.2f %.2f" $die_x1 $die_y1]
puts $report [format "core_um %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "settings_cell_area_um2 %.1f" $std_cell_area_um2]
puts $report [format "netlist_cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_settings %.4f" [expr {($std_cell_area_um2 + $macro_area) / $free_area}]]
puts $report [format "utilization_netlist %.4f" [expr {($cell_area + $macro_area) / $free_area}]]
close $report
puts "flow: outline in $build/reports/floorplan.txt"

save_stage 1_floorplan
