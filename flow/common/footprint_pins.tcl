# Signal pins fixed from the level's footprint file, which the caller has sourced

set tech [ord::get_db_tech]
set die [$block getDieArea]
if {$dbu != $footprint_units} {
    error "pins: the database has $dbu units per um, the footprint $footprint_units"
}
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$die_box ne $footprint_die} {
    error "pins: die $die_box differs from the release $footprint_release footprint's $footprint_die"
}

# Each pin gets the release's shapes exactly, with no snapping, so that no later stage moves it.
set listed {}
set fixed 0
set supply_changed {}
foreach pin $footprint_pins {
    lassign $pin name direction use status shapes
    set bterm [$block findBTerm $name]
    if {$use in {POWER GROUND}} {
        set boxes {}
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {[lsort $boxes] ne [lsort [lmap shape $shapes {list {*}$shape}]]} {
            lappend supply_changed $name
        }
        continue
    }
    dict set listed $name 1
    if {$bterm eq "NULL"} {
        error "pins: $name of the release $footprint_release footprint is no port of [$block getName]"
    }
    if {[$bterm getIoType] ne $direction} {
        error "pins: $name is [$bterm getIoType] in the netlist, $direction in the footprint"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "pins: $name is on $layer, which the technology lacks"
        }
        odb::dbBox_create $bpin $tech_layer $x0 $y0 $x1 $y1
    }
    # The database calls FIRM what DEF writes as FIXED.
    $bpin setPlacementStatus FIRM
    incr fixed
}

set unlisted {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
        lappend unlisted [$bterm getName]
    }
}
if {$unlisted ne {}} {
    error "pins: [llength $unlisted] ports without a pin in the footprint: [lrange $unlisted 0 4]"
}

puts "pins: $fixed signal pins fixed as in release $footprint_release"
if {$supply_changed ne {}} {
    puts "pins: supply pins [join $supply_changed {, }] differ from release $footprint_release"
}
