# Dewberry layout margins after the LLR format change

# Read after the functional constraints by the ECO 2 stage only. Both
# planned changes have spent their reserves. The posterior add stage is
# still repaired to 0.5 ns, because the stage repairs on placement
# estimates and the routed wires of the new cones, 320 um between the two
# posterior SRAMs, cost up to 0.4 ns more.
set margin_period 7.25

# Posterior add and write
set posterior_data [get_pins -quiet {u_combiner.u_posterior*.u_macro/A_DIN[*]}]
set_max_delay [expr {$margin_period - 0.5}] -to $posterior_data
