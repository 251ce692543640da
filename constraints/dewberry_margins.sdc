# Dewberry layout margins

# These bounds are read after the functional constraints by synthesis and
# layout, never by sign-off. Each is the clk period less the setup slack that
# its stage keeps for planned changes, so meeting the bound leaves at least
# that slack in the functional mode. Every path into these endpoints starts
# at a register.
set margin_period 7.25

# Lane weight multiply
# Keep 0.8 ns into the product registers of every lane. The layout's flat
# names are tried first, then the hierarchical names that synthesis sees.
set weight_products [get_cells -quiet {u_lane*.u_weight.high_* u_lane*.u_weight.low_*}]
if {![llength $weight_products]} {
    set weight_products [get_cells -quiet {u_lane*/u_weight/high_* u_lane*/u_weight/low_*}]
}
set_max_delay [expr {$margin_period - 0.8}] -to $weight_products

# Posterior add and write
# Keep 4.5 ns from the capture and LLR registers through the adders into the
# write data of both posterior SRAMs. The LLR format change needs about 3.1 ns
# of it when it is wired from spare cells as a metal-only change.
set posterior_data [get_pins -quiet {u_combiner.u_posterior*.u_macro/A_DIN[*]}]
if {![llength $posterior_data]} {
    set posterior_data [get_pins -quiet {u_combiner/u_posterior*/u_macro/A_DIN[*]}]
}
set_max_delay [expr {$margin_period - 4.5}] -to $posterior_data
