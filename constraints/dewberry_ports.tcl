# Dewberry port groups, drivers and loads

# Ingress stream
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set ingress_outputs [get_ports s_axis_tready]

# Egress stream
set egress_inputs [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

# Scan
set scan_controls [get_ports {scan_en scan_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads
set_load 0.010 [concat $ingress_outputs $axil_outputs $scan_outputs]
set_load 0.030 $egress_outputs
