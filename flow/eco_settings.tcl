# ECO settings

# Isolation of critical taps
# A new cone taps a start net within this window of the worst setup slack
# through a buffer of its own. At 0.5 ns a far tap on a register output
# 0.85 ns from the worst slack still cost its paths 0.68 ns.
set eco_isolation_window 1.0
set eco_isolation_buffer sg13g2_buf_1

# A tap whose new loads lie further than this from the tapped net's nearest
# pin, in um, is isolated as well
set eco_isolation_reach 40.0

# Setup margin of the repair on the routed wires, in ns, and the share by
# which their late capacitance is raised for it
set eco_routed_setup_margin 0.25
set eco_late_capacitance 0.12

# Held clock wires
# A route with the clock wires held stops after this many seconds while it
# has violations, and the clock nets in their way are given up to the next
# of at most this many attempts. The stage lists each net given up, and the
# clock wire check of the ECO's sign-off fails on it.
set eco_held_route_limit 300
set eco_clock_attempts 3

# A held clock net whose wires come within this reach of a violation, in
# um, is given up with those that the violation names
set eco_clock_reach 2.0

# Metal-only changes
# The changed nets keep to the signal layers, and a new load further than
# the reach from its driver, in um, goes behind a spare buffer.
set eco_spare_layers Metal2-Metal5
set eco_spare_reach 150.0
