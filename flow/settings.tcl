# Layout settings

# Run
set threads 4
set top dewberry

# Floorplan outline
# The standard cell area is that of the first synthesis of the whole RTL
# (59,464 cells), and is frozen here at RTL freeze, so that the outline no
# longer follows each netlist.
set std_cell_area_um2 936235.0
set utilization 0.46
set aspect_ratio 1.25
set die_margin_x 23.52
set die_margin_y 18.9
set keepout_size 250.0

# Floorplan regions
set west_channel 80.0
set north_band 130.0
set sram_pair_gap 20.0
set combiner_band 200.0
set macro_halo 10.0
set row_min_width 30.0

# Macro roles
# Each regular expression captures the indices of one macro from its
# instance name: bank and lane of a sample SRAM, lane of an estimate store,
# and the buffer of a posterior SRAM (buffer 0 goes above the combiner).
set sample_sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set estimate_master RM_IHPSG13_1P_64x64_c2_bm_bist
set posterior_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sample_sram_name {u_bank(\d)_sram(\d)}
set estimate_name {u_lane(\d)\.}
set posterior_name {u_posterior(\d)}

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pins_west {s_axis_*}
set pins_east {m_axis_*}
set pins_north {clk axil_clk rst_n axil_rst_n s_axil_* scan_*}
set clock_pins {clk axil_clk}
set clock_pin_spacing 20.0
set east_pin_clearance 30.0

# Tracks, on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 37.8
set topmetal1_width 4.0
set topmetal1_pitch 100.8
set topmetal1_offset 20.0
set topmetal1_spacing 30.0
set stack_max_columns 4
set sram_stripe_offset 12.0

# Scan
set scan_chains 8
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1
set scan_out_gate sg13g2_and2_1
set tie_high_master sg13g2_tiehi
set scan_stripe_height 30.24
set reset_pins {rst_n axil_rst_n}

# Placement
set place_density 0.80
set routing_layers Metal2-Metal5
