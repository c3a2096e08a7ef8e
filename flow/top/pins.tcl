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

# South pins in column groups, west to east: each group holds the scan ports of one bank
# column's two banks and of the top chain in that quarter, so that a bank's chains reach
# their pins by the shortest way. The ring, reset and test pins sit between the middle
# two groups. The scan paths of the far banks have no time for a detour in the
# functional mode.
set column_xs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $bank_pattern [$inst getName]]} {
        set x [[$inst getBBox] xMin]
        if {[lsearch -exact $column_xs $x] < 0} {
            lappend column_xs $x
        }
    }
}
set column_xs [lsort -integer $column_xs]
set groups [lrepeat [llength $column_xs] {}]

# a scan port joins the group of the bank that its net reaches, or the group of its chain
foreach name [port_names {scan_in* scan_out*}] {
    set column -1
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "BLOCK"} {
                set column [lsearch -exact $column_xs [[$inst getBBox] xMin]]
            }
        }
    }
    if {$column < 0} {
        regexp {\[(\d+)\]} $name - chain
        set column [expr {$chain * [llength $column_xs] / $scan_chains}]
    }
    lset groups $column [concat [lindex $groups $column] [list $name]]
}
set others [lsearch -all -inline -not -regexp [port_names $south_ports] {^scan_(in|out)\[}]
set half [expr {[llength $groups] / 2}]
set south_names [concat {*}[lrange $groups 0 [expr {$half - 1}]] $others {*}[lrange $groups $half end]]

# North and South pins spread evenly over their window, one bus after another, so that
# each drops straight down to the spine on its own M7 track over the banks
foreach {edge names y window} [list top [port_names $north_ports] $die_height $edge_pin_window \
        bottom $south_names 0 $south_pin_window] {
    set step [expr {$window / [llength $names]}]
    set x [expr {$middle - $window / 2.0 + $step / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

place_pins -hor_layers $side_pin_layers -ver_layers $edge_pin_layer -min_distance $pin_spacing
