# Power grid

source [file join [file dirname [info script]] setup.tcl]
puts "flow: reading 2_scan_replaced"
read_db $build/2_scan_replaced.odb
set block [ord::get_db_block]

# Connect the supplies
# Both SRAM supplies, the array's too, go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal5 runs across the whole core, over the SRAMs too, and TopMetal1 runs
# upright and carries the block's pins. A VDD and a VSS stripe of TopMetal1
# both fall within the west channel's rows. The stacks from the rails to
# TopMetal1 are kept narrow to leave tracks for Metal2 to Metal4.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -offset [expr {$metal5_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -spacing $topmetal1_spacing -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_max_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Join the SRAMs' upright Metal4 supply pins to the Metal5 stripes
# VDDARRAY! covers only the upper part of a pin row (lower when mirrored),
# 18.9 um of the 64x64 store, so the stripes are laid from each macro's own
# edge: an offset of 12 um puts a VDD stripe on both VDD pins in either
# orientation of every SRAM used here.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -offset $sram_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin reached the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "$open_pins supply pins are not connected"
}

save_stage 3_power_grid
