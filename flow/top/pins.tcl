# lsq_top pins: West and East at the spine's ends, North and South over the middle of the die

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set middle [expr {$die_width / 2.0}]

# the spine lies between the two rows of banks
set spine_bottom 0.0
set spine_top $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $bank_pattern [$inst getName]]} {
        set box [$inst getBBox]
        if {[$box yMax] / double($dbu) < $die_height / 2.0} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
        }
    }
}
set spine [format "%.3f-%.3f" $spine_bottom $spine_top]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$name ni [list $::north_clock $::south_clock]} {
                lappend group $name
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# clocks at the middle of their edges
place_pin -pin_name $north_clock -layer $edge_pin_layer -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name $south_clock -layer $edge_pin_layer -location [list $middle 0] -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names $west_ports] -region left:$spine
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:$spine

# North and South pins spread evenly over their window, one bus after another, so that
# each drops straight down to the spine on its own M7 track over the banks
foreach {edge patterns y} [list top $north_ports $die_height bottom $south_ports 0] {
    set names [port_names $patterns]
    set step [expr {$edge_pin_window / [llength $names]}]
    set x [expr {$middle - $edge_pin_window / 2.0 + $step / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

place_pins -hor_layers $side_pin_layers -ver_layers $edge_pin_layer -min_distance $pin_spacing
