# Spare cells
# Sourced by the global placement stage once the cells have their places.
# Each region of the floorplan gets islands of spare gates at points spread
# over its logic, with the region's mix of cell types (doc/floorplan.rst,
# section Spare cells). The detailed placement stage legalizes them with the
# rest of the cells.
#
# A spare gate has each input on a tie-low cell, at most 8 inputs to a tie
# cell, and its output open; gates, tie cells and tie nets are dont_touch,
# so that no repair sizes, buffers or removes them. The spare flop of an
# island takes its region's clock from the clock port, so that the tree
# builder clocks it on one of the clock's own leaves, and is left free of
# dont_touch, which would keep it off the tree. Its data, scan data and scan
# enable are tied low and its reset high; it joins no scan chain.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]

# Centre of an instance
proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The cells that a region's islands are spread over
# A region names instances by pattern, or the cone of a macro pin pattern:
# the cells within a depth of gates in front of those pins.
proc spare_region_cells {kind pattern depth} {
    set cells {}
    if {$kind eq "instances"} {
        foreach inst [$::spare_block getInsts] {
            if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
                lappend cells $inst
            }
        }
        return $cells
    }
    set seen {}
    set frontier {}
    foreach inst [$::spare_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[string match $pattern "[$inst getName]/[[$iterm getMTerm] getName]"] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                lappend cells $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"
                        && [[$input getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $cells
}

# Island points of a region: a grid over the middle 90% of its cells'
# spread, each point moved to the nearest cell of the region, so that
# islands stand among its logic and not in a channel or on a macro
proc spare_points {cells count} {
    set xs {}
    set ys {}
    set centers {}
    foreach inst $cells {
        set point [spare_center $inst]
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
        lappend centers $point
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set n [llength $xs]
    if {$n == 0} {
        error "a spare region has no cells"
    }
    set x0 [lindex $xs [expr {$n / 20}]]
    set x1 [lindex $xs [expr {$n - 1 - $n / 20}]]
    set y0 [lindex $ys [expr {$n / 20}]]
    set y1 [lindex $ys [expr {$n - 1 - $n / 20}]]
    set width [expr {max(1.0, $x1 - $x0)}]
    set height [expr {max(1.0, $y1 - $y0)}]
    set columns [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    set points {}
    for {set k 0} {$k < $count} {incr k} {
        set row [expr {$k / $columns}]
        set column [expr {$k % $columns}]
        set in_row [expr {min($columns, $count - $row * $columns)}]
        set gx [expr {$x0 + ($column + 0.5) * $width / $in_row}]
        set gy [expr {$y0 + ($row + 0.5) * $height / $rows}]
        set best ""
        foreach point $centers {
            set distance [expr {abs([lindex $point 0] - $gx) + abs([lindex $point 1] - $gy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        lappend points $best
    }
    return $points
}

# Create one island at a point
# Its cells stand in a block of rows around the point, which the detailed
# placement spreads into the free sites nearby.
proc spare_island {island point mix clock} {
    set block $::spare_block
    lassign $point px py
    set site_height [[lindex [$block getRows] 0] getSite]
    set row_height [$site_height getHeight]
    set cells {}
    foreach {master count} $mix {
        for {set k 0} {$k < $count} {incr k} {
            set type [string map {sg13g2_ ""} $master]
            lappend cells [list ${::spare_prefix}_${island}_${type}_$k $master]
        }
    }
    set ties {}
    set tie_net ""
    set tie_loads $::spare_tie_fanout
    set tie_count 0
    set placed {}
    # A tie-low net for the next input, with a new tie cell every 8 inputs
    proc next_tie {island} {
        upvar 1 tie_net tie_net tie_loads tie_loads tie_count tie_count placed placed
        if {$tie_loads >= $::spare_tie_fanout} {
            set name ${::spare_prefix}_${island}_tielo_$tie_count
            set inst [odb::dbInst_create $::spare_block [$::spare_db findMaster $::spare_tie_low] $name]
            set tie_net [odb::dbNet_create $::spare_block ${name}_L]
            [$inst findITerm L_LO] connect $tie_net
            $inst setDoNotTouch 1
            lappend placed $inst
            set tie_loads 0
            incr tie_count
        }
        incr tie_loads
        return $tie_net
    }
    foreach cell $cells {
        lassign $cell name master
        set found [$::spare_db findMaster $master]
        if {$found eq "NULL"} {
            error "no master $master for spare cells"
        }
        set inst [odb::dbInst_create $block $found $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [next_tie $island]
            }
        }
        $inst setDoNotTouch 1
        lappend placed $inst
    }
    # The island's flop, on its region's clock
    set name ${::spare_prefix}_${island}_flop
    set flop [odb::dbInst_create $block [$::spare_db findMaster $::spare_flop] $name]
    foreach pin {D SCD SCE} {
        [$flop findITerm $pin] connect [next_tie $island]
    }
    set high [odb::dbInst_create $block [$::spare_db findMaster $::spare_tie_high] ${::spare_prefix}_${island}_tiehi_0]
    set high_net [odb::dbNet_create $block ${::spare_prefix}_${island}_tiehi_0_H]
    [$high findITerm L_HI] connect $high_net
    [$flop findITerm RESET_B] connect $high_net
    $high setDoNotTouch 1
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    lappend placed $flop $high

    # Hold the tie nets once they are wired
    foreach inst $placed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                $net setDoNotTouch 1
            }
        }
    }
    # Stand the cells in rows of about 40 um around the point
    set x $px
    set y $py
    set row_width 0
    set start_x [expr {$px - 20 * [$block getDbUnitsPerMicron]}]
    set x $start_x
    foreach inst $placed {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $start_x + 40 * [$block getDbUnitsPerMicron]} {
            set x $start_x
            set y [expr {$y + $row_height}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }
    return [llength $placed]
}

set spare_total 0
set spare_islands 0
foreach {region kind pattern depth mix_name count clock} $spare_regions {
    set cells [spare_region_cells $kind $pattern $depth]
    set points [spare_points $cells $count]
    set index 0
    foreach point $points {
        incr spare_total [spare_island $region$index $point [set $mix_name] $clock]
        incr spare_islands
        incr index
    }
    puts "flow: spare region $region: $count islands of the $mix_name mix over [llength $cells] cells"
}
puts "flow: $spare_total spare cells in $spare_islands islands"
