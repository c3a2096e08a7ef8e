# Via resistance for extraction
#
# The technology LEF gives the cut layers no resistance, so extraction would count every via as 0 ohm, while sign-off's
# extraction takes the kit's values from the platform's RC settings (set_layer_rc -via). The database keeps the LEF's
# values: save.tcl restores them around write_db, and sets them again for the extraction that follows.

proc cut_resistance_set {} {
    global cut_resistance_saved
    set channel [open $::env(SET_RC_TCL)]
    set text [read $channel]
    close $channel
    set tech [ord::get_db_tech]
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
            continue
        }
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "cut_resistance: $::env(SET_RC_TCL) names $name, which the technology lacks"
        }
        if {![info exists cut_resistance_saved($name)]} {
            set cut_resistance_saved($name) [$layer getResistance]
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr count
    }
    if {$count == 0} {
        error "cut_resistance: no via resistance in $::env(SET_RC_TCL)"
    }
    return $count
}

proc cut_resistance_restore {} {
    global cut_resistance_saved
    set tech [ord::get_db_tech]
    foreach {name ohms} [array get cut_resistance_saved] {
        [$tech findLayer $name] setResistance $ohms
    }
}
