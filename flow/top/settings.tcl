# lsq_top layout settings, by stage

# floorplan
set bank_pattern      u_bank*
set bank_columns      4
# at most 12 um, on the 0.54 um step of two rows and ten sites
set channel_width     11.88
set spine_height      44.28
set core_margin       1.08
set bank_halo         {1.08 1.08}
set tap_distance      25

# pins
set side_pin_layers   {M4 M6}
set edge_pin_layer    M7
set pin_spacing       0.128
# North and South pins share a window over the middle of the die
set edge_pin_window   120.0
set west_ports        {ld0_* ld1_* st_* sd_* res0_* res1_*}
set east_ports        {snp_* drn_* ack_*}
set north_ports       {rob_* fence_* flush_*}
set south_ports       {ring_* test_mode scan_* core_rst_n}
set north_clock       core_clk
set south_clock       ring_clk

# power: rails on M1 and M2, M7 straps down to the banks' M6 pins, M8 and M9 mesh
set rail_pitch        0.54
set m7_strap_width    0.544
set m7_strap_spacing  0.544
set m7_strap_pitch    10.8
set mesh_strap_width  1.6
set mesh_strap_spacing 1.6
set mesh_strap_pitch  25.0
set m6_m7_cut_pitch   0.078
set m8_m9_cut_pitch   0.114

# routing
set signal_layers     M2-M7
set clock_layers      M4-M7

# placement
set place_density     0.60
# West and East port registers stay within this distance of their end of the spine
set port_region_depth 20.0

# scan
set scan_chains       4
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_enable_port  scan_en
set scan_out_buffer   BUFx2_ASAP7_75t_L
# first stage of every two-flop synchronizer, which no chain may end on
set sync_first_stage  *.meta*
