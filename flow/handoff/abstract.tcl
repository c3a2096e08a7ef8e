# lsq_top LEF abstract: pins by edge and layer, M1 to M7 closed but for the M6 reserve bands, M8 and M9 as drawn

read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

proc rect_line {box} {
    lassign $box x0 y0 x1 y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]
}

# pin depth on each layer and edge
set depth [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} {
                set edge west
                set reach [expr {[$box xMax] - [$die xMin]}]
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set reach [expr {[$die xMax] - [$box xMin]}]
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set reach [expr {[$box yMax] - [$die yMin]}]
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
                set reach [expr {[$die yMax] - [$box yMin]}]
            } else {
                error "abstract: pin [$bterm getName] lies on no edge"
            }
            if {![dict exists $depth $layer $edge] || [dict get $depth $layer $edge] < $reach} {
                dict set depth $layer $edge $reach
            }
        }
    }
}

# The top keeps its M6 routing blockages over the banks free for the L1 buses. They stay open here too, so that
# the buses can be routed across the block.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$bands eq {}} {
    error "abstract: no M6 reserve bands in $::env(HANDOFF_DB)"
}

# area left of a box once the holes are taken out, as slabs between the holes' y edges
proc subtract {box holes} {
    lassign $box x0 y0 x1 y1
    set edges [list $y0 $y1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hy0 > $y0 && $hy0 < $y1} { lappend edges $hy0 }
        if {$hy1 > $y0 && $hy1 < $y1} { lappend edges $hy1 }
    }
    set edges [lsort -integer -unique $edges]
    set pieces {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 <= $low && $hy1 >= $high && $hx1 > $x0 && $hx0 < $x1} {
                lappend spans [list [expr {max($hx0, $x0)}] [expr {min($hx1, $x1)}]]
            }
        }
        set left $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span from to
            if {$from > $left} {
                lappend pieces [list $left $low $from $high]
            }
            set left [expr {max($left, $to)}]
        }
        if {$left < $x1} {
            lappend pieces [list $left $low $x1 $high]
        }
    }
    return $pieces
}

set obs ""
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lassign $die_box x0 y0 x1 y1
    if {[dict exists $depth $layer]} {
        dict for {edge reach} [dict get $depth $layer] {
            switch $edge {
                west  { set x0 [expr {[$die xMin] + $reach}] }
                east  { set x1 [expr {[$die xMax] - $reach}] }
                south { set y0 [expr {[$die yMin] + $reach}] }
                north { set y1 [expr {[$die yMax] - $reach}] }
            }
        }
    }
    set pieces [list [list $x0 $y0 $x1 $y1]]
    if {$layer eq "M6"} {
        set pieces [subtract [lindex $pieces 0] $bands]
    }
    append obs "    LAYER $layer ;\n"
    foreach piece $pieces {
        append obs [rect_line $piece]
    }
}

# power mesh: the M9 straps are the supply pins, the M8 straps obstructions
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set m8_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                set shape [list M9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                if {$shape ni $supply_pins} {
                    error "abstract: an M9 shape of [$net getName] at [lrange $shape 1 end] is no supply pin"
                }
            }
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
                if {$m8_shapes == 0} {
                    append obs "    LAYER M8 ;\n"
                }
                append obs [rect_line [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
                incr m8_shapes
            }
        }
    }
}

set channel [open $::env(LEF_FILE) r]
set text [read $channel]
close $channel

# Implant layers stay as the tool wrote them, every metal is replaced.
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text - body]} {
    error "abstract: no OBS section in $::env(LEF_FILE)"
}
set kept ""
foreach {- layer rects} [regexp -all -inline {    LAYER (\S+) ;\n((?:     RECT [^\n]*\n)+)} \
        "[string range $text {*}$body]\n"] {
    if {![regexp {^M\d$} $layer]} {
        append kept "    LAYER $layer ;\n$rects"
    }
}
set text "[string range $text 0 [expr {[lindex $body 0] - 1}]]$kept$obs[string range $text [expr {[lindex $body 1] + 2}] end]"

set channel [open $::env(LEF_FILE) w]
puts -nonewline $channel $text
close $channel

set pin_layers {}
dict for {layer edges} $depth {
    lappend pin_layers "$layer [join [dict keys $edges] /]"
}
puts [format "abstract: %s %.3f x %.3f um, signal pins on %s, %d M6 bands open, %d M8 shapes" \
    [$block getName] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [join $pin_layers ", "] [llength $bands] $m8_shapes]
