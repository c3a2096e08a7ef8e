# lsq_bank floorplan: die, macro column, power grid, M6 reserve, pins fixed from the footprint, scan flops

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/bank/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_twins [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]

# size from the scan netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * (1.0 + $repair_growth) + $macro_area) / $utilization}]
set side [expr {$size_step * ceil(sqrt($core_area) / $size_step)}]
set die [expr {$side + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 as scan netlist, macros %.1f um2, core %.2f x %.2f um, die %.2f um" \
    $cell_area $macro_area $side $side $die]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die $die] \
    -core_area [list $core_margin $core_margin [expr {$die - $core_margin}] [expr {$die - $core_margin}]]
source $::env(MAKE_TRACKS)

# macro column against the east edge, from the spine corner up, pins facing west
set ordered {}
foreach pattern $macro_order {
    foreach name [lsort [lmap inst $macros {$inst getName}]] {
        if {[string match $pattern $name] && $name ni $ordered} {
            lappend ordered $name
        }
    }
}
set core [$block getCoreArea]
set y [expr {[$core yMin] / double($dbu)}]

# The macro's signal pins are M4 stubs on its west edge. Each macro is raised onto the
# M4 track grid, or the router finds no access point on any of them.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin - track_step
proc pin_centre_y {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                return [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    error "no signal pin on [$master getName]"
}

foreach name $ordered {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {[$core xMax] / double($dbu) - $width}]
    set pin_y [expr {round($y * $dbu) + [pin_centre_y $master]}]
    set lift [expr {($track_step - ($pin_y - $track_origin) % $track_step) % $track_step}]
    set y [expr {$y + $lift / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f" [$inst getName] $x $y]
    set y [expr {$y + $height}]
}

# rows, taps
tapcell -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# power grid
source $::env(FLOW_DIR)/bank/pdn.tcl

# M6 reserve: routing blockages in bands over the whole bank
set m6 [[ord::get_db_tech] findLayer M6]
set die_top [expr {round($die * $dbu)}]
set period [expr {round($m6_reserve_period * $dbu)}]
set height [expr {round($m6_reserve_height * $dbu)}]
set bands 0
for {set bottom 0} {$bottom < $die_top} {incr bottom $period} {
    odb::dbObstruction_create $block $m6 0 $bottom $die_top [expr {min($bottom + $height, $die_top)}]
    incr bands
}
puts "floorplan: $bands M6 reserve bands"

# pins
source $::env(FLOW_DIR)/bank/pins.tcl

# scan flops
puts "floorplan: [swap_scan_flops $scan_twins $scan_enable_port] flops swapped to scan flops"

source $::env(FLOW_DIR)/common/save.tcl
