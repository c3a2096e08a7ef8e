# lsq_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the spine and channels, M7 straps over the whole die, and the M8 and M9 mesh
# that carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch \
    -offset [expr {$m7_strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing -pitch $mesh_strap_pitch \
    -offset [expr {$mesh_strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing -pitch $mesh_strap_pitch \
    -offset [expr {$mesh_strap_pitch / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
# The stack from the rails to M7 gets the V6 pitch too: at the default pitch its V6 cuts stand 34 nm apart, and the
# deck wants 45 (V6.S.1-2-3).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# The banks' supply pins are their M6 straps, joined from the M7 straps above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {lsq_bank} -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
