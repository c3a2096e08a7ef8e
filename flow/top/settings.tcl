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
# North pins share a window over the middle of the die. The South window spans the
# middle three quarters, so that each bank column's scan ports lie below that column.
set edge_pin_window   120.0
set south_pin_window  300.0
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
set mesh_strap_pitch  12.5
set m6_m7_cut_pitch   0.078
set m8_m9_cut_pitch   0.114

# routing: signals on M2-M7, M8 and M9 for power alone
set signal_layers     M2-M7
set clock_layers      M4-M7
set route_adjustment  0.20
# Global routing holds back a share of each layer's tracks for detailed routing. With 0.20 on every layer it ended
# 6,169 tracks over the held-back capacity along the spine, and detailed routing still routed every net clean, so the
# share was more than detailed routing needed. With the rail stacks thinned and the cells padded, the top holds back
# nothing on M2 to M6, and global routing ends without overflow. M7, which crosses the banks, keeps its share.
set layer_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0}
set route_bottom      M2
set route_top         M7

# placement
set place_density     0.60
# sites kept free on each side of every cell in global placement
set place_padding     1
# West and East port registers stay within this distance of their end of the spine
set port_region_depth 20.0

# Spare cells: a cluster on the spine beside each unit, clocked like most of the unit's
# registers. Gates take the design's RVT, flops the LVT of its own registers. The kit has
# no MUX2, so AO22 with a spare inverter on the select serves as one.
set spare_units       {u_steer u_fence_tracker u_drain_seq u_return u_ring_node}
set spare_cells {
    sdff  SDFHx1_ASAP7_75t_L  6
    nand2 NAND2x1_ASAP7_75t_R 4
    nor2  NOR2x1_ASAP7_75t_R  4
    and2  AND2x2_ASAP7_75t_R  4
    or2   OR2x2_ASAP7_75t_R   4
    xor2  XOR2x2_ASAP7_75t_R  4
    aoi21 AOI21x1_ASAP7_75t_R 4
    aoi22 AOI22x1_ASAP7_75t_R 4
    oai21 OAI21x1_ASAP7_75t_R 4
    oai22 OAI22x1_ASAP7_75t_R 4
    ao22  AO22x1_ASAP7_75t_R  4
    inv2  INVx2_ASAP7_75t_R   4
    inv4  INVx4_ASAP7_75t_R   4
    buf2  BUFx2_ASAP7_75t_R   4
    buf4  BUFx4_ASAP7_75t_R   4
}
set spare_tie         TIELOx1_ASAP7_75t_R
set spare_tie_inputs  40
# every spare lies within this distance (um) of its cluster's centre
set spare_radius      8.0
# clusters keep this far (um) from the banks' halos and from each other
set spare_clearance   3.0
set spare_spacing     14.0

# clock tree: SLVT trunk from the North pin to one tap per bank column, register trees
# below, delayed to the banks' mean (doc/plan.rst, Clock tree)
set clock_port        core_clk
set trunk_buffer      BUFx24_ASAP7_75t_SL
set trunk_repeaters   0
# the root sits this far (um) below the North pin, on the top row of the middle channel
set trunk_root_offset 5.4
set trunk_layers      M6-M7
set cts_buffers       {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_root_buffer   BUFx24_ASAP7_75t_SL
set cts_wire_layer    M5
set cts_max_skew      25
set cts_leaf_fanout   64
set cts_leaf_diameter 60
set cts_max_slew      70
set gate_cell         ICGx2_ASAP7_75t_SL
set gate_large_cell   ICGx4_ASAP7_75t_SL
set small_gate_cell   ICGx2_ASAP7_75t_L
set gate_direct_fanout 8
set leaf_threshold    L
set ring_clock_mux    u_ring_clock_mux.u_mux
# Delay buffers in front of a tap's register trees that come early, until they are within
# half a buffer's delay (ps) of their aim. The delay cell has the input of the trees' root,
# so that every tap drives the same load and its two bank pins arrive with the others.
set clock_delay_buffer BUFx16f_ASAP7_75t_L
# ps by which the routed register trees come later than the tree's placed estimate (15 to 33 ps on the 1.3 tops,
# against 0 to 3 ps at the bank pins)
set register_routing_allowance 15
set clock_delay_steps 12
set clock_tolerance   12

# timing repair after the tree and at global route (ps)
set setup_margin      10
set hold_margin       10

# ECO: paths with less setup slack than this (ps) get SLVT cells. On the spine-crossing paths into the far banks
# sign-off reads about 20 ps less than the flow (+10.4 ps against +30.0 ps on the first 1.3 top), so the ECO aims at
# 50 ps to keep release 1.1's +29.2 ps at sign-off.
set eco_swap_margin   50
# The swap stops at this SLVT share of the logic cells (%), a point under the specification's 25%
set eco_slvt_cap      24.0
# setup slack (ps) that the ECO's routed repair aims at, on the router's extraction and the layout's budgets. Sign-off
# gives port paths the 12 ps of the port allowance back, and the router reads a long wire from a pin a few ps faster
# than sign-off, so 30 ps here keeps release 1.1's +29.2 ps there.
set eco_setup_target  30

# scan
set scan_chains       4
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_enable_port  scan_en
set scan_out_buffer   BUFx2_ASAP7_75t_L
# first stage of every two-flop synchronizer, which no chain may end on
set sync_first_stage  *.meta*

# power recovery
# Each step swaps cells to the twin of a higher threshold voltage, which has the same outline and pins, so that no
# net is routed again. Registers, clock cells, spares and the cells from the banks' outputs to the next register or
# port keep their flavour.
set power_steps        {SL L L R}
set power_keep_paths   {lsq_bank output}
# Setup slack (ps, SS, on sign-off's extraction and the layout's port budgets) that a path through a swapped cell
# keeps. The flat run reads a path into a bank up to 27 ps worse than the top does on the bank's view, because it
# counts the bank's own registers (u_steer.retire_pointer[4] into u_bank3 after a trial at 30 ps: +33.6 ps at the
# top, +6.9 ps flat), so 50 ps keeps such paths above release 1.1's flat +18.5 ps.
set power_setup_margin 50
