# LLR format patch

# Bound the patch's own delay
# It sits between the posterior adders and the SRAM data pins. Wired from
# spare islands it costs about twice this estimate, 3.3 ns routed, within
# the 4.5 ns that the base keeps on that path.
set_max_delay 1.5 -from [all_inputs] -to [all_outputs]

# Load the outputs with the SRAM data pins (3.6 fF each at the slow corner)
# A post bit drives one pin of each posterior SRAM, and a sign drives the
# nine pins of bits 15:7 on both.
set_load 0.0072 [get_ports {post_i[*] post_q[*]}]
set_load 0.0645 [get_ports {sign_i sign_q}]
