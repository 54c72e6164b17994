# Ruian-SCB flow settings

# Cells kept out of repair: probes, low-power cells, and flops without a scan twin
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
  sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfstp_* sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
}

# Floorplan
set utilisation 0.45
set aspect 2.0
set core_margin_y 5.44
set core_margin_x [expr {$aspect * $core_margin_y}]
set macro_band 40.0
set macro_channel_min 60.0
set macro_halo 10.0
set macro_edge_pitch 6.9
set macro_edge_offset 0.8
set pin_margin 20.0

# Routing layers
set min_layer met1
set max_layer met5
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Taps
set tap_distance 14

# Power grid
set rail_width 0.48
set met4_width 1.6
set met4_pitch 40.48
set met5_width 3.2
set met5_pitch 60.0

# Scan
set sample_chains 7
set fabric_chains 1

# Placement
set place_density 0.35
set place_padding 1
set gate_clock_lead 1.5
set port_path_margin 0.0
set port_path_detour 1.5

# Placement repair
set fanout_limit 32
set fanout_buffer sky130_fd_sc_hd__buf_4
set setup_margin 0.1
