# lsq_top floorplan: die from the bank's size, two rows of four banks, pins, power grid, scan flops

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_twins [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]

# banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $bank_pattern [$inst getName]]} {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 2 * $bank_columns} {
    error "floorplan: [llength $banks] banks, [expr {2 * $bank_columns}] expected"
}
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# The row whose spine lies on the far side of the bank's pin edge is mirrored (MX),
# so that every bank's pins face the spine.
set pin_y 0.0
set pin_count 0
foreach mterm [$bank_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$mterm getBBox]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr pin_count
}
if {$pin_y / $pin_count < $bank_height / 2.0} {
    set row_orientation {MX R0}
} else {
    set row_orientation {R0 MX}
}

# The bank's pins lie on its own M5 tracks. The banks therefore start on a common step of
# the M5 pitch and the site width, where the top's M5 tracks meet their pins.
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        set site_width [$site getWidth]
    }
}
set grid_step [expr {$m5_pitch * $site_width / [gcd $m5_pitch $site_width] / double($dbu)}]
set side_margin [expr {ceil($core_margin / $grid_step - 1e-9) * $grid_step}]

# die
set core_width [expr {$bank_columns * $bank_width + ($bank_columns - 1) * $channel_width}]
set core_height [expr {2 * $bank_height + $spine_height}]
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side_margin $core_margin [expr {$die_width - $side_margin}] [expr {$die_height - $core_margin}]]
source $::env(MAKE_TRACKS)

set spine_bottom [expr {$core_margin + $bank_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "floorplan: bank %.3f x %.3f um, die %.3f x %.3f um, spine %.3f to %.3f um, rows %s" \
    $bank_width $bank_height $die_width $die_height $spine_bottom $spine_top $row_orientation]

# Banks by name, west to east, the first row south of the spine.
set index 0
foreach inst $banks {
    set row [expr {$index / $bank_columns}]
    set column [expr {$index % $bank_columns}]
    set x [expr {$side_margin + $column * ($bank_width + $channel_width)}]
    set y [expr {$row == 0 ? $core_margin : $spine_top}]
    set orientation [lindex $row_orientation $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr index
}

# No top cell over a bank: the spine and the channels take them all.
foreach inst $banks {
    set box [$inst getBBox]
    create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# The bank's abstract leaves its M6 reserve bands open for buses crossing the array.
# The top keeps its own wires out of them, in the channels and margins between the banks too,
# so that a bus can cross a whole row of banks.
set m6 [[ord::get_db_tech] findLayer M6]
set closed {}
foreach obstruction [$bank_master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M6"} {
        lappend closed [list [$obstruction yMin] [$obstruction yMax]]
    }
}
set closed [lsort -integer -index 0 $closed]
set bands {}
set bottom 0
foreach span $closed {
    if {[lindex $span 0] > $bottom} {
        lappend bands [list $bottom [lindex $span 0]]
    }
    set bottom [expr {max($bottom, [lindex $span 1])}]
}
if {$bottom < [$bank_master getHeight]} {
    lappend bands [list $bottom [$bank_master getHeight]]
}
set die [$block getDieArea]
set row_bands {}
foreach inst $banks {
    set box [$inst getBBox]
    foreach band $bands {
        lassign $band low high
        if {[$inst getOrient] eq "MX"} {
            lassign [list [expr {[$box yMax] - $high}] [expr {[$box yMax] - $low}]] low high
        } else {
            lassign [list [expr {[$box yMin] + $low}] [expr {[$box yMin] + $high}]] low high
        }
        dict set row_bands [list $low $high] 1
    }
}
foreach band [dict keys $row_bands] {
    lassign $band low high
    odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
}
puts "floorplan: [llength $bands] M6 reserve bands kept over each bank, [dict size $row_bands] across the die"

# rows, taps
tapcell -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x [lindex $bank_halo 0] -halo_width_y [lindex $bank_halo 1]

# power grid
source $::env(FLOW_DIR)/top/pdn.tcl

# pins
source $::env(FLOW_DIR)/top/pins.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops
puts "floorplan: [swap_scan_flops $scan_twins $scan_enable_port] flops swapped to scan flops"

source $::env(FLOW_DIR)/common/save.tcl
