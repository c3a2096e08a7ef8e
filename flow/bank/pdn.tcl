# lsq_bank power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps, and M6 straps that stay out of the reserve bands.
# Each M6 pair sits in the middle of the open part of its period.
set m6_offset [expr {$m6_reserve_height + ($m6_reserve_period - $m6_reserve_height - 2 * $m6_strap_width - $m6_strap_spacing) / 2.0 - $core_margin}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_reserve_period \
    -offset $m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps across each macro reach its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing $m5_strap_spacing -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The register file has no layout, so in the merged GDS the M4 enclosure of each via onto its supply pins stands
# alone, and at the pin's 96 nm it is an even multiple of the M4 width (M4.W.3). Those vias keep one row of cuts
# and take a 24 nm enclosure, 72 nm in all, inside the pin.
foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4"} {
        continue
    }
    set height [expr {2 * [$params getYBottomEnclosure] + [$params getNumCutRows] * [$params getYCutSize] \
                      + ([$params getNumCutRows] - 1) * [$params getYCutSpacing]}]
    if {$height % 48 == 0} {
        $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] - 12}]
        $via setViaParams $params
        puts "floorplan: via [$via getName] takes an M4 enclosure [expr {$height - 24}] nm high"
    }
}
