# Dewberry layout margins after beam exclusion

# Read after the functional constraints by the ECO 1 stage only. Beam
# exclusion has spent the lane weight stage's reserve, and the posterior add
# stage still keeps 4.5 ns for the LLR format change.
set margin_period 7.25

# Posterior add and write
set posterior_data [get_pins -quiet {u_combiner.u_posterior*.u_macro/A_DIN[*]}]
set_max_delay [expr {$margin_period - 4.5}] -to $posterior_data
