# lsq_top after ECO 1: the 1.1 settings and the spare cells that the ECO connected

source [file join [file dirname [info script]] .. top settings.tcl]

# Used spares keep their cell and place but leave their ties. The spare check passes over their pins, and the scan
# checks count the used flops as scan flops, which must sit on a chain.
set spare_used {
    spare_ring_node_sdff_1
    spare_ring_node_inv4_4
    spare_ring_node_and2_1
    spare_ring_node_ao22_1
    spare_ring_node_sdff_2
    spare_ring_node_inv2_2
    spare_ring_node_and2_2
    spare_ring_node_ao22_2
    spare_ring_node_aoi22_1
    spare_ring_node_nand2_1
    spare_ring_node_oai21_2
    spare_ring_node_inv2_1
    spare_drain_seq_sdff_2
    spare_drain_seq_inv2_1
    spare_drain_seq_inv2_3
    spare_drain_seq_ao22_3
    spare_drain_seq_sdff_3
    spare_drain_seq_and2_4
    spare_drain_seq_nand2_3
    spare_drain_seq_nor2_1
    spare_drain_seq_buf4_4
    spare_ring_node_or2_2
}
