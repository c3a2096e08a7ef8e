# lsq_bank pins: the spine edge west of the macro column, the clock pin in the middle

set macro_west [expr {[[$block getDieArea] xMax]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
    }
}
set pin_end [expr {$macro_west / double($dbu) - [lindex $macro_halo 0]}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

set clock_pin [$block findBTerm $clock_port]
if {[$clock_pin getFirstPinPlacementStatus] eq "NONE"} {
    place_pin -pin_name $clock_port -layer $pin_layer -location [list [expr {$pin_end / 2.0}] 0] -force_to_die_boundary
}
place_pins -hor_layers M6 -ver_layers $pin_layer -min_distance $pin_spacing \
    -exclude left:* -exclude right:* -exclude top:* -exclude bottom:$pin_end-$die_width
