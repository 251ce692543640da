# LLR format patch taps

# Unrounded posterior, from the SRAM data pins
sum_i[0] source u_combiner.u_posterior0.u_macro A_DIN[0]
sum_i[1] source u_combiner.u_posterior0.u_macro A_DIN[1]
sum_i[2] source u_combiner.u_posterior0.u_macro A_DIN[2]
sum_i[3] source u_combiner.u_posterior0.u_macro A_DIN[3]
sum_i[4] source u_combiner.u_posterior0.u_macro A_DIN[4]
sum_i[5] source u_combiner.u_posterior0.u_macro A_DIN[5]
sum_i[6] source u_combiner.u_posterior0.u_macro A_DIN[6]
sum_i[7] source u_combiner.u_posterior0.u_macro A_DIN[7]
sum_i[8] source u_combiner.u_posterior0.u_macro A_DIN[8]
sum_i[9] source u_combiner.u_posterior0.u_macro A_DIN[9]
sum_i[10] source u_combiner.u_posterior0.u_macro A_DIN[10]
sum_i[11] source u_combiner.u_posterior0.u_macro A_DIN[11]
sum_i[12] source u_combiner.u_posterior0.u_macro A_DIN[12]
sum_i[13] source u_combiner.u_posterior0.u_macro A_DIN[13]
sum_i[14] source u_combiner.u_posterior0.u_macro A_DIN[14]
sum_i[15] source u_combiner.u_posterior0.u_macro A_DIN[15]
sum_q[0] source u_combiner.u_posterior0.u_macro A_DIN[16]
sum_q[1] source u_combiner.u_posterior0.u_macro A_DIN[17]
sum_q[2] source u_combiner.u_posterior0.u_macro A_DIN[18]
sum_q[3] source u_combiner.u_posterior0.u_macro A_DIN[19]
sum_q[4] source u_combiner.u_posterior0.u_macro A_DIN[20]
sum_q[5] source u_combiner.u_posterior0.u_macro A_DIN[21]
sum_q[6] source u_combiner.u_posterior0.u_macro A_DIN[22]
sum_q[7] source u_combiner.u_posterior0.u_macro A_DIN[23]
sum_q[8] source u_combiner.u_posterior0.u_macro A_DIN[24]
sum_q[9] source u_combiner.u_posterior0.u_macro A_DIN[25]
sum_q[10] source u_combiner.u_posterior0.u_macro A_DIN[26]
sum_q[11] source u_combiner.u_posterior0.u_macro A_DIN[27]
sum_q[12] source u_combiner.u_posterior0.u_macro A_DIN[28]
sum_q[13] source u_combiner.u_posterior0.u_macro A_DIN[29]
sum_q[14] source u_combiner.u_posterior0.u_macro A_DIN[30]
sum_q[15] source u_combiner.u_posterior0.u_macro A_DIN[31]

# Nibble products, bits 7:4 of the scaled product
low_i[4] register u_combiner.product_low_i_q[4] Q
low_i[5] register u_combiner.product_low_i_q[5] Q
low_i[6] register u_combiner.product_low_i_q[6] Q
low_i[7] register u_combiner.product_low_i_q[7] Q
high_i[0] register u_combiner.product_high_i_q[0] Q
high_i[1] register u_combiner.product_high_i_q[1] Q
high_i[2] register u_combiner.product_high_i_q[2] Q
high_i[3] register u_combiner.product_high_i_q[3] Q
low_q[4] register u_combiner.product_low_q_q[4] Q
low_q[5] register u_combiner.product_low_q_q[5] Q
low_q[6] register u_combiner.product_low_q_q[6] Q
low_q[7] register u_combiner.product_low_q_q[7] Q
high_q[0] register u_combiner.product_high_q_q[0] Q
high_q[1] register u_combiner.product_high_q_q[1] Q
high_q[2] register u_combiner.product_high_q_q[2] Q
high_q[3] register u_combiner.product_high_q_q[3] Q

# Factors of the low nibble product, and the LLR signs
comb_i[0] register u_combiner.combined_i_q[0] Q
comb_i[1] register u_combiner.combined_i_q[1] Q
comb_i[2] register u_combiner.combined_i_q[2] Q
comb_i[3] register u_combiner.combined_i_q[3] Q
comb_q[0] register u_combiner.combined_q_q[0] Q
comb_q[1] register u_combiner.combined_q_q[1] Q
comb_q[2] register u_combiner.combined_q_q[2] Q
comb_q[3] register u_combiner.combined_q_q[3] Q
scale[0] register u_combiner.noise_scale_q[0] Q
scale[1] register u_combiner.noise_scale_q[1] Q
scale[2] register u_combiner.noise_scale_q[2] Q
scale[3] register u_combiner.noise_scale_q[3] Q
llr_sign_i register u_combiner.llr_i_q[15] Q
llr_sign_q register u_combiner.llr_q_q[15] Q

# Formatted posterior, onto the SRAM data pins; posterior1 shares these nets
post_i[0] sink u_combiner.u_posterior0.u_macro A_DIN[0]
post_i[1] sink u_combiner.u_posterior0.u_macro A_DIN[1]
post_i[2] sink u_combiner.u_posterior0.u_macro A_DIN[2]
post_i[3] sink u_combiner.u_posterior0.u_macro A_DIN[3]
post_i[4] sink u_combiner.u_posterior0.u_macro A_DIN[4]
post_i[5] sink u_combiner.u_posterior0.u_macro A_DIN[5]
post_i[6] sink u_combiner.u_posterior0.u_macro A_DIN[6]
sign_i sink u_combiner.u_posterior0.u_macro A_DIN[7]
sign_i sink u_combiner.u_posterior0.u_macro A_DIN[8]
sign_i sink u_combiner.u_posterior0.u_macro A_DIN[9]
sign_i sink u_combiner.u_posterior0.u_macro A_DIN[10]
sign_i sink u_combiner.u_posterior0.u_macro A_DIN[11]
sign_i sink u_combiner.u_posterior0.u_macro A_DIN[12]
sign_i sink u_combiner.u_posterior0.u_macro A_DIN[13]
sign_i sink u_combiner.u_posterior0.u_macro A_DIN[14]
sign_i sink u_combiner.u_posterior0.u_macro A_DIN[15]
post_q[0] sink u_combiner.u_posterior0.u_macro A_DIN[16]
post_q[1] sink u_combiner.u_posterior0.u_macro A_DIN[17]
post_q[2] sink u_combiner.u_posterior0.u_macro A_DIN[18]
post_q[3] sink u_combiner.u_posterior0.u_macro A_DIN[19]
post_q[4] sink u_combiner.u_posterior0.u_macro A_DIN[20]
post_q[5] sink u_combiner.u_posterior0.u_macro A_DIN[21]
post_q[6] sink u_combiner.u_posterior0.u_macro A_DIN[22]
sign_q sink u_combiner.u_posterior0.u_macro A_DIN[23]
sign_q sink u_combiner.u_posterior0.u_macro A_DIN[24]
sign_q sink u_combiner.u_posterior0.u_macro A_DIN[25]
sign_q sink u_combiner.u_posterior0.u_macro A_DIN[26]
sign_q sink u_combiner.u_posterior0.u_macro A_DIN[27]
sign_q sink u_combiner.u_posterior0.u_macro A_DIN[28]
sign_q sink u_combiner.u_posterior0.u_macro A_DIN[29]
sign_q sink u_combiner.u_posterior0.u_macro A_DIN[30]
sign_q sink u_combiner.u_posterior0.u_macro A_DIN[31]
