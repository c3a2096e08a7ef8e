# lsq_bank layout settings, by stage

# floorplan
set utilization      0.60
# cell area added to the scan netlist for repair and hold buffers
set repair_growth    0.15
set core_margin      1.08
set size_step        1.08
set macro_halo       {2.16 1.08}
# macros nearest the spine first, so the store-data reads sit closest to the result and drain outputs
set macro_order      {*store_data* *}
set tap_distance     25

# pins
set pin_layer        M5
set pin_spacing      0.096
set clock_port       core_clk

# power: rails on M1 and M2, straps on M5 and M6, supply pins on M6
set rail_pitch       0.54
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   5.4
set m6_strap_width   0.576
set m6_strap_spacing 1.2
set macro_strap_pitch 1.92
set macro_strap_width 0.216

# A third of M6 is kept free over the bank for the L1 buses: bands of 60 of every
# 180 tracks (3.84 um of 11.52 um), starting at the bank's south edge.
set m6_reserve_period 11.52
set m6_reserve_height 3.84

# routing
set signal_layers    M2-M6
set clock_layers     M4-M6

# placement
set place_density    0.68

# Spare cells: a cluster at each point of a grid over the standard-cell area, west of the
# macro column. Gates take the design's RVT, flops the LVT of its own registers. The kit
# has no MUX2, so AO22 with a spare inverter on the select serves as one.
set spare_grid       {3 3}
set spare_cells {
    sdff  SDFHx1_ASAP7_75t_L  4
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    and2  AND2x2_ASAP7_75t_R  2
    or2   OR2x2_ASAP7_75t_R   2
    xor2  XOR2x2_ASAP7_75t_R  2
    aoi21 AOI21x1_ASAP7_75t_R 2
    aoi22 AOI22x1_ASAP7_75t_R 2
    oai21 OAI21x1_ASAP7_75t_R 2
    oai22 OAI22x1_ASAP7_75t_R 2
    ao22  AO22x1_ASAP7_75t_R  2
    inv2  INVx2_ASAP7_75t_R   2
    inv4  INVx4_ASAP7_75t_R   2
    buf2  BUFx2_ASAP7_75t_R   2
    buf4  BUFx4_ASAP7_75t_R   2
}
set spare_tie        TIELOx1_ASAP7_75t_R
set spare_tie_inputs 40
# every spare lies within this distance (um) of its cluster's centre
set spare_radius     6.0

# clock tree: the levels above the leaves in SLVT, leaves of up to 64 registers within 60 um,
# clock gates in SLVT at the centre of their registers (doc/plan.rst, Clock tree)
set cts_buffers      {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_root_buffer  BUFx24_ASAP7_75t_SL
set cts_wire_layer   M5
set cts_max_skew     25
set cts_leaf_fanout  64
set cts_leaf_diameter 60
set cts_max_slew     70
set gate_cell        ICGx2_ASAP7_75t_SL
set gate_large_cell  ICGx4_ASAP7_75t_SL
set leaf_threshold   L
set middle_buffer    BUFx16f_ASAP7_75t_SL
set middle_threshold L
# Macro clock pins driven straight from the clock port stay off the tree while it is
# built, and are then clocked from a leaf buffer of their own.
set macro_clock_pins {wclk rclk}

# timing repair after the tree and at global route (ps)
set setup_margin     10
set hold_margin      16

# global and detailed routing
set route_adjustment 0.20
set route_bottom     M2
set route_top        M6

# ECO repair on extracted wires (ps)
set eco_setup_margin 5
set eco_hold_margin  14

# scan
set scan_chains      8
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_enable_port scan_en
set scan_out_buffer  BUFx2_ASAP7_75t_L

# power recovery
# Each step swaps cells to the twin of a higher threshold voltage, which has the same outline and pins, so that no
# net is routed again. Registers, clock cells, spares and the fan-in of the output ports keep their flavour.
set power_steps        {SL L L R}
set power_keep_paths   {ports output}
# setup slack (ps, SS, on sign-off's extraction) that a path through a swapped cell keeps, above release 1.1's +23.1 ps
set power_setup_margin 30
