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

# Every horizontal wire along the spine crosses every M7 strap pair, and a stack from each rail up to M7 at each pair
# took 17% of the M4 tracks and 27% of the M6 tracks there. A spine rail keeps its stack at every other pair, staggered
# between neighbouring rails, so that each pair blocks half as many tracks and each rail is still fed every 21.6 um.
# Rails in the channels and margins, and the spine's rows within the banks' halo, which the halo cuts into short
# pieces, are only a strap pitch or two long and keep all of theirs.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set rail_step [expr {round($rail_pitch * $dbu)}]
set pair_step [expr {round($m7_strap_pitch * $dbu)}]
set halo_step [expr {round([lindex $bank_halo 1] * $dbu)}]
set die [[ord::get_db_block] getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }
}
set removed 0
foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![regexp {^(VIA23|VIA34|VIA45|via5_6|via6_7)_} [$via getName]]} {
                    continue
                }
                lassign [$box getViaXY] x y
            } elseif {[[$box getTechLayer] getName] in {M3 M4 M5 M6}} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                continue
            }
            if {$y % ($rail_step / 2) != 0 || $y <= $spine_bottom + $halo_step || $y >= $spine_top - $halo_step} {
                continue
            }
            if {(($y / $rail_step) + ($x / $pair_step)) % 2 == 1} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "floorplan: $removed pieces of the spine's rail stacks taken off at alternate strap pairs"
